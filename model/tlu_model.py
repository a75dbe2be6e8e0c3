#!/usr/bin/env python3
"""Reference model of the Grimma-TLU gather unit: address map, replay, fill layout and counters."""

import argparse
import random

LANES = 32
NUM_BANKS = 16
ROWS = 256
INDEX_BITS = 13
WORD_MASK = 0xFFFFFFFF
COUNTER_MASK = 0xFFFFFFFF

# MODE.COPIES code to (copies, table entries)
MODES = {
    0: (1, 8192),
    1: (4, 2048),
    2: (16, 512),
}

# Pipeline edges, counted from the request edge
MAP_EDGE = 1
ISSUE_EDGE = 3
RESPONSE_AFTER_ISSUE = 5
LATENCY = ISSUE_EDGE + RESPONSE_AFTER_ISSUE
FILL_WAIT_LIMIT = 64

# APB register offsets
MODE_OFFSET = 0x000
FILL_BASE_OFFSET = 0x004
STATUS_OFFSET = 0x008
GATHER_COUNT_OFFSET = 0x00C
REPLAY_COUNT_OFFSET = 0x010
FILL_COUNT_OFFSET = 0x014
FILL_BASE_FIELD = 0x1FF8


def table_size(code):
    return MODES[code][1]


def map_lane(index, lane, code):
    """Bank, row and half of one lane's index in the given mode."""
    entry = index % table_size(code)
    word = entry >> 1
    half = entry & 1
    if code == 0:
        row = (word >> 4) & 0xFF
        bank = ((word & 0xF) + ((word >> 4) & 0xF)) % 16
    elif code == 1:
        row = (word >> 2) & 0xFF
        copy = lane // 8
        bank = 4 * copy + ((word & 0x3) + ((word >> 2) & 0x3)) % 4
    else:
        row = word & 0xFF
        bank = lane // 2
    return bank, row, half


def pair_matrices(places):
    """Same-bank and conflict (same bank, other word) flags for lane pairs j < i."""
    same_bank = {}
    conflict = {}
    for lane in range(LANES):
        for other in range(lane):
            same_bank[lane, other] = places[lane][0] == places[other][0]
            conflict[lane, other] = same_bank[lane, other] and places[lane][1] != places[other][1]
    return same_bank, conflict


def replay_passes(indices, mask, code):
    """Lanes served in each pass, by the scheduler's leader, stays and last rule."""
    places = [map_lane(indices[lane], lane, code) for lane in range(LANES)]
    same_bank, conflict = pair_matrices(places)
    remaining = mask & 0xFFFFFFFF
    passes = []

    while True:
        # A lane stays when the lowest remaining lane of its bank holds another word
        stays = 0
        for lane in range(LANES):
            lowest = next((other for other in range(lane)
                           if remaining >> other & 1 and same_bank[lane, other]), None)
            if lowest is not None and conflict[lane, lowest]:
                stays |= 1 << lane
        served = remaining & ~stays
        passes.append(served)

        last = not any(remaining >> lane & 1 and remaining >> other & 1 and conflict[lane, other]
                       for lane in range(LANES) for other in range(lane))
        if last:
            return passes
        remaining &= stays


def pass_count(indices, mask, code):
    """Largest number of distinct words that one bank must read, at least 1."""
    words = {}
    for lane in range(LANES):
        if mask >> lane & 1:
            bank, row, _ = map_lane(indices[lane], lane, code)
            words.setdefault(bank, set()).add(row)
    return max([1] + [len(rows) for rows in words.values()])


def pack_request(indices):
    """req_index bus value, lane l at bits 13l+12..13l."""
    value = 0
    for lane, index in enumerate(indices):
        value |= (index & 0x1FFF) << (INDEX_BITS * lane)
    return value


def pack_response(results):
    """rsp_data bus value, lane l at bits 16l+15..16l."""
    value = 0
    for lane, result in enumerate(results):
        value |= (result & 0xFFFF) << (16 * lane)
    return value


def fill_writes(entry, tdata, code):
    """Write cycles of one beat starting at entry: a dict of bank to (row, word) per cycle."""
    copies, size = MODES[code]
    first_word = (entry % size) >> 1
    words = [(tdata >> (32 * slot)) & WORD_MASK for slot in range(4)]
    if copies == 16:
        return [{bank: ((first_word + slot) & 0xFF, words[slot]) for bank in range(NUM_BANKS)}
                for slot in range(4)]
    cycle = {}
    for slot in range(4):
        for copy in range(copies):
            bank, row, _ = map_lane((first_word + slot) << 1, copy * (LANES // copies), code)
            cycle[bank] = (row, words[slot])
    return [cycle]


def response_edges(requests):
    """Edge at which rsp_valid is sampled high, for (accept edge, passes) in request order.

    A vector enters the map register at edge m and the schedule stage at edge s, and its passes issue at
    s+1 to s+p. The map register frees when its vector moves on, and the schedule stage takes the next
    vector at the edge of the last pass.
    """
    edges = []
    schedule = None
    passes_before = 0
    for accept, passes in requests:
        if schedule is None:
            map_edge = accept + MAP_EDGE
            schedule = map_edge + 1
        else:
            map_edge = max(accept + MAP_EDGE, schedule)
            schedule = max(map_edge + 1, schedule + passes_before)
        passes_before = passes
        edges.append(schedule + passes + RESPONSE_AFTER_ISSUE)
    return edges


def fill_hold_edges(accept, last_write):
    """Edges at which accept_hold rises and req_ready falls for a beat, or None if its writes were in time."""
    if last_write <= accept + FILL_WAIT_LIMIT:
        return None
    return accept + FILL_WAIT_LIMIT, accept + FILL_WAIT_LIMIT + 1


def write_cycles(code):
    return 4 if MODES[code][0] == 16 else 1


class FillPort:
    """Fill buffer, entry position and the request-port holds, one clk edge at a time.

    step() takes the fill inputs at an edge and whether a gather pass issues at that edge. Afterwards
    fill_tready and req_open hold the values the two ready registers take at that edge (req_open leaves out
    the queue-full and mode rules).
    """

    BUFFER_SLOTS = 2

    def __init__(self, code=0, base=0):
        self.code = code
        self.base = base
        self.position = base
        self.slots = []
        self.fill_tready = True
        self.req_open = True
        self.force_hold = False

    def step(self, edge, beat=None, gather_issue=False):
        """Returns (beat accepted, slot whose last write issued or None); beat is (tdata, tlast) or None."""
        accepted = beat is not None and self.fill_tready
        written = None

        # A write issues only at an edge with no gather pass
        if self.slots and not gather_issue:
            head = self.slots[0]
            head["writes_left"] -= 1
            if head["writes_left"] == 0:
                written = self.slots.pop(0)
        waited = bool(self.slots) and edge - self.slots[0]["accept"] >= FILL_WAIT_LIMIT

        if accepted:
            tdata, tlast = beat
            self.slots.append({"entry": self.position, "tdata": tdata, "tlast": tlast, "accept": edge,
                               "writes_left": write_cycles(self.code)})
            if tlast:
                self.position = self.base
            else:
                self.position = (self.position + 8) % table_size(self.code)

        # The 64-cycle hold closes req_ready one edge after it is set, the packet hold at this edge
        packet_hold = any(slot["tlast"] for slot in self.slots)
        self.req_open = not (packet_hold or self.force_hold)
        self.force_hold = waited
        self.fill_tready = len(self.slots) < self.BUFFER_SLOTS
        return accepted, written

    def core_reset(self):
        """Buffered beats are dropped, and the ports stay closed until the fetched mode is applied."""
        self.slots = []
        self.force_hold = False
        self.fill_tready = False
        self.req_open = False

    def apply(self, code, base):
        self.code = code
        self.base = base
        self.position = base
        self.fill_tready = True
        self.req_open = True


def packet_stream(code, beats, offer_edge, edges, base=0):
    """Conflict-free gathers offered at every edge while the beats are offered back to back from offer_edge.

    Returns the edges that accepted a gather, accepted a beat (edge, tlast) and issued a beat's last write.
    A gather accepted at edge a issues its one pass at a + ISSUE_EDGE.
    """
    port = FillPort(code, base)
    offered = list(beats)
    gathers = []
    accepted_beats = []
    writes = []
    req_ready = True
    for edge in range(edges):
        if req_ready:
            gathers.append(edge)
        issue = edge - ISSUE_EDGE in gathers
        beat = offered[0] if offered and edge >= offer_edge else None
        accepted, written = port.step(edge, beat, issue)
        if accepted:
            accepted_beats.append((edge, beat[1]))
            offered.pop(0)
        if written is not None:
            writes.append(edge)
        req_ready = port.req_open
    return gathers, accepted_beats, writes


class TluModel:
    """Architectural state: bank contents, applied mode, fill position and counters."""

    def __init__(self):
        self.banks = [[0] * ROWS for _ in range(NUM_BANKS)]
        self.mode_register = 0
        self.fill_base_register = 0
        self.applied_code = 0
        self.applied_base = 0
        self.fill_entry = 0
        self.gather_count = 0
        self.replay_count = 0
        self.fill_count = 0
        self.core_held = False

    # Core side
    def apply(self, code, base):
        self.applied_code = code
        self.applied_base = base
        self.fill_entry = base

    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    def core_reset_assert(self):
        self.core_held = True
        self.gather_count = 0
        self.replay_count = 0
        self.fill_count = 0

    def core_reset_release(self):
        # The fetch after reset brings MODE and FILL_BASE as the APB side holds them then
        self.core_held = False
        self.apply(self.mode_register, self.fill_base_register)

    def gather(self, indices, mask):
        code = self.applied_code
        passes = replay_passes(indices, mask, code)
        results = []
        for lane in range(LANES):
            if mask >> lane & 1:
                bank, row, half = map_lane(indices[lane], lane, code)
                results.append(self.banks[bank][row] >> (16 * half) & 0xFFFF)
            else:
                results.append(0)
        self.gather_count = (self.gather_count + 1) & COUNTER_MASK
        self.replay_count = (self.replay_count + len(passes) - 1) & COUNTER_MASK
        return results, len(passes)

    def fill_beat(self, tdata, tlast):
        size = table_size(self.applied_code)
        cycles = fill_writes(self.fill_entry, tdata, self.applied_code)
        for cycle in cycles:
            for bank, (row, word) in cycle.items():
                self.banks[bank][row] = word
        self.fill_count = (self.fill_count + 1) & COUNTER_MASK
        if tlast:
            self.fill_entry = self.applied_base
        else:
            self.fill_entry = (self.fill_entry + 8) % size
        return cycles

    def read_entry(self, entry):
        """Entry as gather lane 0 would see it in the applied mode."""
        bank, row, half = map_lane(entry, 0, self.applied_code)
        return self.banks[bank][row] >> (16 * half) & 0xFFFF

    # APB side, with a MODE or FILL_BASE write applied at once as after a drain, or fetched after a core reset
    def apb_write(self, offset, value):
        if offset == MODE_OFFSET:
            code = value & 0x3
            if code not in MODES:
                return True
            self.mode_register = code
        elif offset == FILL_BASE_OFFSET:
            self.fill_base_register = value & FILL_BASE_FIELD
        else:
            return True
        if not self.core_held:
            self.apply(self.mode_register, self.fill_base_register)
        return False

    def apb_read(self, offset):
        """(prdata, pslverr) with the core idle."""
        status = 0x3 | self.applied_code << 2
        values = {
            MODE_OFFSET: self.mode_register,
            FILL_BASE_OFFSET: self.fill_base_register,
            STATUS_OFFSET: status,
            GATHER_COUNT_OFFSET: self.gather_count,
            REPLAY_COUNT_OFFSET: self.replay_count,
            FILL_COUNT_OFFSET: self.fill_count,
        }
        if offset not in values:
            return 0, True
        if self.core_held and offset >= STATUS_OFFSET:
            return 0, True
        return values[offset], False


def print_mapping_example():
    print("Address mapping of index 0x0A53 (entry 2643) on lane 13")
    for code, (copies, size) in MODES.items():
        bank, row, half = map_lane(0x0A53, 13, code)
        entry = 0x0A53 % size
        print(f"  {copies:2} copies: entry {entry:4} word {entry >> 1:4} -> bank {bank:2} row {row:3} half {half}")


def print_replay_example():
    print("Replay in 1-copy mode, indices 62, 0, 63, 92, 2 on lanes 0 to 4")
    indices = [0] * LANES
    indices[0:5] = [62, 0, 63, 92, 2]
    mask = 0x1F
    for number, served in enumerate(replay_passes(indices, mask, 0)):
        lanes = [lane for lane in range(LANES) if served >> lane & 1]
        places = [map_lane(indices[lane], lane, 0) for lane in lanes]
        print(f"  pass {number}: lanes {lanes} at bank, row, half {places}")
    print(f"  passes {pass_count(indices, mask, 0)}")


def print_fill_example():
    print("Fill beat at FILL_BASE 0x1F8 with words 0x11110000, 0x33332222, 0x55554444, 0x77776666")
    tdata = 0x77776666_55554444_33332222_11110000
    for code, (copies, _) in MODES.items():
        cycles = fill_writes(0x1F8, tdata, code)
        print(f"  {copies:2} copies: {len(cycles)} write cycle(s)")
        for number, cycle in enumerate(cycles):
            banks = ", ".join(f"{bank}:{row}" for bank, (row, _) in sorted(cycle.items()))
            print(f"    cycle {number} bank:row {banks}")


def print_random_example(seed):
    model = TluModel()
    generator = random.Random(seed)
    model.apb_write(MODE_OFFSET, 2)
    for beat in range(64):
        model.fill_beat(generator.getrandbits(128), beat == 63)
    indices = [generator.randrange(1 << INDEX_BITS) for _ in range(LANES)]
    mask = generator.getrandbits(LANES)
    results, passes = model.gather(indices, mask)
    print(f"Random 16-copy gather (seed {seed}): mask 0x{mask:08X}, {passes} pass(es)")
    print(f"  rsp_data 0x{pack_response(results):0128X}")
    print(f"  GATHER_COUNT {model.gather_count} REPLAY_COUNT {model.replay_count} FILL_COUNT {model.fill_count}")


def main():
    parser = argparse.ArgumentParser(description="Grimma-TLU reference model examples")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    print_mapping_example()
    print_replay_example()
    print_fill_example()
    print_random_example(arguments.seed)


if __name__ == "__main__":
    main()
