# Unit tests of the reference model
import random
import unittest

from tlu_model import (FILL_WAIT_LIMIT, ISSUE_EDGE, LANES, LATENCY, MODES, NUM_BANKS, ROWS, FILL_BASE_OFFSET,
                       FILL_COUNT_OFFSET, MODE_OFFSET, STATUS_OFFSET, FillPort, TluModel, fill_hold_edges,
                       fill_writes, map_lane, packet_stream, pair_matrices, pass_count, replay_passes,
                       response_edges, write_cycles)


def one_bank_indices():
    # Row a of bank 0 holds word 16a + (-a mod 16)
    return [2 * (16 * row + (-row) % 16) for row in range(LANES)]


class AddressMapTest(unittest.TestCase):

    def test_each_entry_placed_once_per_copy(self):
        for code, (copies, size) in MODES.items():
            with self.subTest(code=code):
                lanes_per_copy = LANES // copies
                for copy in range(copies):
                    lane = copy * lanes_per_copy
                    places = {map_lane(entry, lane, code) for entry in range(size)}
                    self.assertEqual(len(places), size)
                    self.assertEqual(len({bank for bank, _, _ in places}), NUM_BANKS // copies)
                    self.assertTrue(all(row < ROWS for _, row, _ in places))

    def test_worked_example(self):
        self.assertEqual(map_lane(0x0A53, 13, 0), (11, 82, 1))
        self.assertEqual(map_lane(0x0A53, 13, 1), (7, 74, 1))
        self.assertEqual(map_lane(0x0A53, 13, 2), (6, 41, 1))

    def test_aligned_run_and_row_stride_are_conflict_free(self):
        self.assertEqual(pass_count(list(range(64, 96)), 0xFFFFFFFF, 0), 1)
        # One bank row apart is 32 entries, and the skew spreads consecutive rows across banks
        stride = [32 * lane for lane in range(16)] * 2
        self.assertEqual(pass_count(stride, 0xFFFFFFFF, 0), 1)


class ReplayTest(unittest.TestCase):

    def test_every_lane_served_once(self):
        for code in MODES:
            generator = random.Random(code)
            for _ in range(150):
                span = generator.choice([16, 64, 8192])
                indices = [generator.randrange(span) for _ in range(LANES)]
                mask = generator.getrandbits(LANES)
                passes = replay_passes(indices, mask, code)
                self.assertEqual(len(passes), pass_count(indices, mask, code))
                seen = 0
                for served in passes:
                    self.assertEqual(served & seen, 0)
                    words = {}
                    for lane in range(LANES):
                        if served >> lane & 1:
                            bank, row, _ = map_lane(indices[lane], lane, code)
                            words.setdefault(bank, set()).add(row)
                    self.assertTrue(all(len(rows) == 1 for rows in words.values()))
                    seen |= served
                self.assertEqual(seen, mask)
                if code == 2:
                    self.assertLessEqual(len(passes), 2)

    def test_stays_rule_matches_same_word_rule(self):
        # served[i] = R[i] and (leader[i] or OR over j of leader[j] and SW[i][j])
        generator = random.Random(11)
        for _ in range(200):
            indices = [generator.randrange(64) for _ in range(LANES)]
            mask = generator.getrandbits(LANES)
            places = [map_lane(indices[lane], lane, 0) for lane in range(LANES)]
            remaining = mask
            for served in replay_passes(indices, mask, 0):
                leaders = [lane for lane in range(LANES) if remaining >> lane & 1
                           and not any(remaining >> other & 1 and places[other][0] == places[lane][0]
                                       for other in range(lane))]
                expected = 0
                for lane in range(LANES):
                    if remaining >> lane & 1 and any(places[lane][:2] == places[leader][:2] for leader in leaders):
                        expected |= 1 << lane
                self.assertEqual(served, expected)
                remaining &= ~served

    def test_masked_lane_on_second_word(self):
        # Lane 0 on bank 0 row 1, lane 1 on bank 0 row 0, lane 2 masked on lane 1's word
        indices = [0] * LANES
        indices[0:3] = [62, 0, 1]
        self.assertEqual([map_lane(index, 0, 0)[:2] for index in indices[0:3]], [(0, 1), (0, 0), (0, 0)])
        passes = replay_passes(indices, 0b011, 0)
        self.assertEqual(passes, [0b001, 0b010])

        # The plan's served term without R[i] serves the masked lane in the second pass
        places = [map_lane(index, lane, 0) for lane, index in enumerate(indices)]
        served_without_mask = [lane for lane in range(LANES) if places[lane][:2] == places[1][:2]]
        self.assertIn(2, served_without_mask)

    def test_masked_lane_on_replayed_row(self):
        # Lanes 0 and 1 on bank 0 rows 0 and 16, lane 2 masked with lane 1's index
        indices = [0] * LANES
        indices[0:3] = [0, 512, 512]
        self.assertEqual([map_lane(index, 0, 0)[:2] for index in indices[0:3]], [(0, 0), (0, 16), (0, 16)])
        self.assertEqual(replay_passes(indices, 0b011, 0), [0b001, 0b010])

        model = TluModel()
        model.fill_beat(0x1111, True)
        model.apb_write(FILL_BASE_OFFSET, 512)
        model.fill_beat(0x2222, True)
        model.gather([512] * LANES, 0xFFFFFFFF)
        results, passes = model.gather(indices, 0b011)
        self.assertEqual((results[0:3], passes), ([0x1111, 0x2222, 0], 2))

    def test_worst_case_and_empty_mask(self):
        one_bank = one_bank_indices()
        self.assertEqual({map_lane(index, 0, 0)[0] for index in one_bank}, {0})
        self.assertEqual(len(replay_passes(one_bank, 0xFFFFFFFF, 0)), 32)
        self.assertEqual(replay_passes(one_bank, 0, 0), [0])
        self.assertEqual(replay_passes([5] * LANES, 0xFFFFFFFF, 0), [0xFFFFFFFF])

    def test_conflict_matrix_holds_only_same_bank_pairs(self):
        places = [map_lane(index, 0, 0) for index in one_bank_indices()]
        same_bank, conflict = pair_matrices(places)
        self.assertTrue(all(same_bank[pair] for pair in conflict if conflict[pair]))
        self.assertTrue(all(conflict.values()))


class ResponseTimingTest(unittest.TestCase):

    def test_conflict_free_stream(self):
        self.assertEqual(response_edges([(10, 1), (11, 1), (12, 1)]), [10 + LATENCY, 19, 20])

    def test_replay_backlog(self):
        self.assertEqual(response_edges([(10, 3), (11, 1)]), [20, 21])
        self.assertEqual(response_edges([(10, 2), (30, 1)]), [19, 38])
        self.assertEqual(response_edges([(0, 3), (1, 1), (2, 1), (3, 2)]), [10, 11, 12, 14])

    def test_closed_form(self):
        # r = max(a + 7 + p, previous r + p)
        generator = random.Random(3)
        accept = 0
        requests = []
        for _ in range(300):
            accept += generator.choice([1, 1, 1, 2, 5, 40])
            requests.append((accept, generator.choice([1, 1, 2, 3, 32])))
        previous = None
        for (accept, passes), edge in zip(requests, response_edges(requests)):
            expected = accept + 7 + passes if previous is None else max(accept + 7 + passes, previous + passes)
            self.assertEqual(edge, expected)
            previous = edge


class FillTest(unittest.TestCase):

    def test_fill_then_gather(self):
        for code, (copies, size) in MODES.items():
            with self.subTest(code=code):
                model = TluModel()
                self.assertFalse(model.apb_write(MODE_OFFSET, code))
                generator = random.Random(7)
                table = {}
                for beat in range(size // 8):
                    tdata = generator.getrandbits(128)
                    cycles = model.fill_beat(tdata, beat == size // 8 - 1)
                    self.assertEqual(len(cycles), 4 if copies == 16 else 1)
                    self.assertTrue(all(len(cycle) == (NUM_BANKS if copies > 1 else 4) for cycle in cycles))
                    for slot in range(8):
                        table[8 * beat + slot] = tdata >> (16 * slot) & 0xFFFF
                for _ in range(20):
                    indices = [generator.randrange(8192) for _ in range(LANES)]
                    mask = generator.getrandbits(LANES)
                    results, _ = model.gather(indices, mask)
                    for lane in range(LANES):
                        expected = table[indices[lane] % size] if mask >> lane & 1 else 0
                        self.assertEqual(results[lane], expected)

    def test_fill_base_wrap_and_last(self):
        model = TluModel()
        model.apb_write(MODE_OFFSET, 2)
        model.apb_write(FILL_BASE_OFFSET, 0x1F8 | 0x7 | 1 << 13)
        self.assertEqual(model.apb_read(FILL_BASE_OFFSET), (0x1F8, False))
        model.fill_beat(0x1111, False)
        model.fill_beat(0x2222, False)
        self.assertEqual(model.read_entry(0x1F8), 0x1111)
        self.assertEqual(model.read_entry(0), 0x2222)
        model.fill_beat(0x3333, True)
        model.fill_beat(0x4444, False)
        self.assertEqual(model.read_entry(0x8), 0x3333)
        self.assertEqual(model.read_entry(0x1F8), 0x4444)
        self.assertEqual(model.fill_count, 4)

    def test_fill_base_above_table_wraps(self):
        writes = fill_writes(0x1FF8, 0, 1)
        self.assertEqual({row for row, _ in writes[0].values()}, {0x7F8 >> 3})

    def test_sixteen_copy_words_ascend(self):
        tdata = 0x77776666_55554444_33332222_11110000
        cycles = fill_writes(0x1F8, tdata, 2)
        self.assertEqual([cycle[0] for cycle in cycles],
                         [(252, 0x11110000), (253, 0x33332222), (254, 0x55554444), (255, 0x77776666)])

    def test_hold_edges(self):
        self.assertIsNone(fill_hold_edges(100, 164))
        self.assertEqual(fill_hold_edges(100, 165), (164, 165))


class PacketOrderTest(unittest.TestCase):

    def test_last_beat_closes_request_port(self):
        for code in MODES:
            for count in (1, 2):
                with self.subTest(code=code, beats=count):
                    beats = [(beat, beat == count - 1) for beat in range(count)]
                    gathers, accepted, writes = packet_stream(code, beats, 5, 60)
                    last_accept = accepted[-1][0]
                    last_write = writes[-1]
                    self.assertTrue(accepted[-1][1])
                    # No free issue cycle until the port closes, then the queue and pipeline drain
                    self.assertEqual(last_write, last_accept + ISSUE_EDGE + count * write_cycles(code))
                    self.assertIn(last_accept, gathers)
                    self.assertFalse([edge for edge in gathers if last_accept < edge <= last_write])
                    self.assertIn(last_write + 1, gathers)
                    # Every later gather issues after the packet's last write
                    later = [edge for edge in gathers if edge > last_accept]
                    self.assertTrue(all(edge + ISSUE_EDGE > last_write for edge in later))

    def test_gather_at_last_beat_edge_keeps_free_order(self):
        gathers, accepted, writes = packet_stream(0, [(0, True)], 5, 40)
        self.assertEqual(accepted, [(5, True)])
        self.assertIn(5, gathers)
        self.assertLess(5 + ISSUE_EDGE, writes[0])

    def test_next_packet_extends_hold(self):
        gathers, accepted, writes = packet_stream(0, [(1, True), (2, True)], 5, 40)
        self.assertEqual([edge for edge, _ in accepted], [5, 6])
        self.assertFalse([edge for edge in gathers if 5 < edge <= writes[-1]])
        self.assertIn(writes[-1] + 1, gathers)

    def test_beats_without_last_keep_port_open(self):
        gathers, accepted, writes = packet_stream(0, [(1, False), (2, False)], 5, 100)
        self.assertEqual(len(accepted), 2)
        # Only the 64-cycle rule closes the port. req_ready falls at a + 65, which still accepts a gather.
        hold = fill_hold_edges(5, writes[0])
        self.assertEqual(hold, (5 + FILL_WAIT_LIMIT, 5 + FILL_WAIT_LIMIT + 1))
        self.assertEqual([edge for edge in range(100) if edge not in gathers][0], hold[1] + 1)
        self.assertEqual(writes, [hold[1] + ISSUE_EDGE + 1, hold[1] + ISSUE_EDGE + 2])


class CoreResetTest(unittest.TestCase):

    def test_reset_in_mid_packet(self):
        port = FillPort(0, 0x300)
        for edge, beat in enumerate([(0xA, False), (0xB, False)]):
            self.assertEqual(port.step(edge, beat, gather_issue=True), (True, None))
        self.assertEqual(port.position, 0x310)
        port.core_reset()
        self.assertEqual(port.step(2, (0xC, False)), (False, None))
        port.apply(0, 0x300)
        self.assertEqual(port.step(3, (0xD, False)), (True, None))
        accepted, written = port.step(4)
        self.assertFalse(accepted)
        self.assertEqual((written["entry"], written["tdata"]), (0x300, 0xD))
        self.assertEqual(port.slots, [])

    def test_reset_restarts_position_at_fill_base(self):
        model = TluModel()
        model.apb_write(FILL_BASE_OFFSET, 0x300)
        model.fill_beat(0x1111, False)
        model.fill_beat(0x2222, False)
        self.assertEqual(model.fill_entry, 0x310)
        model.core_reset()
        self.assertEqual(model.fill_entry, 0x300)
        model.fill_beat(0x3333, False)
        self.assertEqual((model.read_entry(0x300), model.read_entry(0x308)), (0x3333, 0x2222))

    def test_writes_while_core_held_in_reset(self):
        model = TluModel()
        model.core_reset_assert()
        self.assertFalse(model.apb_write(MODE_OFFSET, 2))
        self.assertFalse(model.apb_write(FILL_BASE_OFFSET, 0x40))
        self.assertFalse(model.apb_write(MODE_OFFSET, 1))
        self.assertFalse(model.apb_write(FILL_BASE_OFFSET, 0x80))
        self.assertEqual((model.applied_code, model.applied_base), (0, 0))
        self.assertEqual(model.apb_read(FILL_COUNT_OFFSET), (0, True))
        self.assertEqual(model.apb_read(MODE_OFFSET), (1, False))
        model.core_reset_release()
        self.assertEqual((model.applied_code, model.applied_base, model.fill_entry), (1, 0x80, 0x80))
        self.assertEqual(model.apb_read(STATUS_OFFSET), (0x7, False))


class RegisterTest(unittest.TestCase):

    def test_counters_and_core_reset(self):
        model = TluModel()
        model.apb_write(MODE_OFFSET, 2)
        model.fill_beat(0xABCD, True)
        one_bank = [0, 2] * 16
        model.gather(one_bank, 0xFFFFFFFF)
        model.gather(one_bank, 0)
        self.assertEqual((model.gather_count, model.replay_count, model.fill_count), (2, 1, 1))
        model.core_reset()
        self.assertEqual((model.gather_count, model.replay_count, model.fill_count), (0, 0, 0))
        self.assertEqual(model.applied_code, 2)
        self.assertEqual(model.read_entry(0), 0xABCD)

    def test_apb_errors(self):
        model = TluModel()
        self.assertTrue(model.apb_write(MODE_OFFSET, 3))
        self.assertEqual(model.apb_read(MODE_OFFSET), (0, False))
        self.assertTrue(model.apb_write(STATUS_OFFSET, 0))
        self.assertEqual(model.apb_read(0x018), (0, True))
        self.assertEqual(model.apb_read(0x001), (0, True))
        self.assertEqual(model.apb_read(STATUS_OFFSET), (0x3, False))


if __name__ == "__main__":
    unittest.main()
