#!/usr/bin/env python3
"""Hold a placed database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import shutil
import sys

ASPECT = 1.2
UTILIZATION = 0.46
SRAM_MASTER = "fakeram7_256x32"
BANKS = 16
CHANNEL_UM = (8.0, 12.0)
EAST_OPENING_UM = 40.0
MACRO_HALO_UM = 1.0
CHANNEL_DENSITY_MAX = 50.0
M7_PERIOD = 3
M7_RESERVED_PHASE = 2
MAX_ROUTING_LAYER = "M7"
SCAN_CHAINS = 8
LANES = 32


def restart_under_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: FAIL, openroad not found")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
             + sys.argv[1:])


try:
    import odb
except ImportError:
    restart_under_openroad()

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")


def make_variable(text, name):
    value = None
    for match in re.finditer(rf"^\s*(?:override\s+)?(?:export\s+)?{name}\s*[:?]?=\s*(.*?)\s*$", text, re.M):
        value = match.group(1)
    return value


def bank_numbers(insts):
    """Bank index of each SRAM: the number field that runs 0 to 15 across the names."""
    fields = [re.findall(r"[0-9]+", inst.getName()) for inst in insts]
    for position in range(min(len(field) for field in fields)):
        values = [int(field[position]) for field in fields]
        if sorted(values) == list(range(len(insts))):
            return values
    return None


def ports_by_bus(block):
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.*)\[([0-9]+)\]", bterm.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)
        buses.setdefault(base, []).append((bit, bterm.getName()))
    return {base: [name for _, name in sorted(bits)] for base, bits in buses.items()}


def pin_box(bterm):
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() != "NONE":
            return bpin.getBBox()
    return None


def check_settings(path):
    if not os.path.exists(path):
        report("settings", False, f"{path} does not exist")
        return
    text = open(path).read()
    values = dict(re.findall(r"^set ::floorplan_(utilization|aspect) ([0-9.]+)", text, re.M))
    utilization = float(values.get("utilization", "nan"))
    aspect = float(values.get("aspect", "nan"))
    report("settings", utilization == UTILIZATION and aspect == ASPECT,
           f"{path}: utilization {utilization}, aspect {aspect}")


def check_outline(block, dbu, start_db):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("aspect", abs(aspect - ASPECT) <= 0.02 * ASPECT,
           f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1)")
    if start_db is None:
        report("utilization", False, "no floorplan database (2_1_floorplan.odb) to measure the start")
        return
    start = start_db.getChip().getBlock()
    core = start.getCoreArea()
    insts = [inst for inst in start.getInsts() if not scan_tie(inst)]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = area / (core.dx() * core.dy())
    ties = len(list(start.getInsts())) - len(insts)
    report("utilization", abs(utilization - UTILIZATION) <= 0.015,
           f"{100 * utilization:.1f}% of the core at the start (target {100 * UTILIZATION:.0f}%), "
           f"without {ties} tie cells held on scan inputs until the chains are stitched")


def scan_tie(inst):
    """A tie cell whose only loads are scan inputs: a placeholder that stitching removes."""
    if not inst.getMaster().getName().startswith("TIE"):
        return False
    loads = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            loads += [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
    return bool(loads) and all(load.getMTerm().getName() == "SI"
                               and load.getInst().getMaster().getName().startswith("SDF") for load in loads)


def check_macros(block, dbu):
    core = block.getCoreArea()
    row_height = min(row.getSite().getHeight() for row in block.getRows())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    report("sram count", len(srams) == BANKS, f"{len(srams)} {SRAM_MASTER} (target {BANKS})")
    if len(srams) != BANKS:
        return srams
    numbers = bank_numbers(srams)
    report("bank names", numbers is not None, "bank index found in every SRAM name" if numbers
           else "no number field runs 0 to 15 across the SRAM names")
    if numbers is None:
        return srams

    problems = []
    rows = {"south": [], "north": []}
    for inst, bank in zip(srams, numbers):
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            problems.append(f"bank {bank} is {orient}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"bank {bank} is {inst.getPlacementStatus()}, not fixed")
        if 0 <= box.yMin() - core.yMin() < row_height:
            rows["south"].append((box.xMin(), bank, orient, box))
        elif 0 <= core.yMax() - box.yMax() < row_height:
            rows["north"].append((box.xMin(), bank, orient, box))
        else:
            problems.append(f"bank {bank} is not flush with the north or south core edge")
    for side, first_bank in (("south", 0), ("north", 8)):
        row = sorted(rows[side])
        if len(row) != 8:
            problems.append(f"{len(row)} SRAMs in the {side} row")
            continue
        order = [bank for _, bank, _, _ in row]
        if order != list(range(first_bank, first_bank + 8)):
            problems.append(f"{side} row holds banks {order}")
        for slot, (_, bank, orient, box) in enumerate(row):
            if orient != ("R0" if slot % 2 == 0 else "MY"):
                problems.append(f"bank {bank} in {side} slot {slot} is {orient}, its pins do not face a channel")
        for slot in (0, 2, 4, 6):
            gap = (row[slot + 1][3].xMin() - row[slot][3].xMax()) / dbu
            if not 0 <= gap < 0.2:
                problems.append(f"{side} pair at slot {slot} is {gap:.3f} um apart, not back to back")
        channel = (row[2][3].xMin() - row[1][3].xMax()) / dbu
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            problems.append(f"{side} channel after slot 1 is {channel:.2f} um")
        # The east pair stands one channel from the core's east edge
        east_channel = (block.getCoreArea().xMax() - row[7][3].xMax()) / dbu
        if not CHANNEL_UM[0] <= east_channel <= CHANNEL_UM[1]:
            problems.append(f"{side} east pair is {east_channel:.2f} um from the east edge")
        opening = (row[6][3].xMin() - row[5][3].xMax()) / dbu
        if opening < EAST_OPENING_UM:
            problems.append(f"{side} opening after slot 5 is {opening:.2f} um (at least {EAST_OPENING_UM})")
        centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
        if not row[3][3].xMax() < centre < row[4][3].xMin():
            problems.append(f"{side} row is not split at the centre")
    report("sram rows", not problems, "; ".join(problems[:6]) if problems else
           "two rows of eight, flush north and south, R0/MY back-to-back pairs, banks 0-7 south, 8-15 north, "
           "east pair one channel from the east edge")
    return srams


def check_keepouts(block, dbu, srams):
    halo = round(MACRO_HALO_UM * dbu)
    problems = []
    boxes = [inst.getBBox() for inst in srams]
    for row in block.getRows():
        rect = row.getBBox()
        for box in boxes:
            if (rect.xMin() < box.xMax() + halo and rect.xMax() > box.xMin() - halo
                    and rect.yMin() < box.yMax() and rect.yMax() > box.yMin()):
                problems.append(f"row {row.getName()} within {MACRO_HALO_UM} um of an SRAM")
                break
    # Cells are held to the halos once legalized: a global placement still overlaps the SRAMs
    row_ys = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legalized = all(inst.getLocation()[1] in row_ys for inst in cells)
    for inst in cells if legalized else []:
        rect = inst.getBBox()
        for box in boxes:
            if (rect.xMin() < box.xMax() + halo and rect.xMax() > box.xMin() - halo
                    and rect.yMin() < box.yMax() + halo and rect.yMax() > box.yMin() - halo):
                problems.append(f"cell {inst.getName()} in an SRAM halo")
                break
    channels = [blockage for blockage in block.getBlockages()
                if blockage.getMaxDensity() and blockage.getMaxDensity() <= CHANNEL_DENSITY_MAX]
    if len(channels) < 2:
        problems.append(f"{len(channels)} partial blockages over the SRAM channels (2 wanted)")
    halo_blockages = sum(1 for blockage in block.getBlockages() if not blockage.getMaxDensity())
    if halo_blockages < len(srams):
        problems.append(f"{halo_blockages} hard placement blockages for {len(srams)} SRAM halos")
    clear = "rows and cells" if legalized else "rows (cells not legalized yet)"
    report("keep-outs", not problems, "; ".join(problems[:4]) if problems else
           f"{MACRO_HALO_UM} um SRAM halos clear of {clear}, {halo_blockages} halo and {len(channels)} "
           f"channel blockages (at most {CHANNEL_DENSITY_MAX:.0f}%)")


def row_band(block, srams):
    """Inner edges of the south and north SRAM rows: the band the lane pins must keep to."""
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    south = [inst.getBBox().yMax() for inst in srams if inst.getBBox().yMax() < middle]
    north = [inst.getBBox().yMin() for inst in srams if inst.getBBox().yMin() > middle]
    if not south or not north:
        return None
    return max(south), min(north)


def check_pins(block, dbu, srams):
    buses = ports_by_bus(block)
    die = block.getDieArea()
    needed = ["req_valid", "req_ready", "req_tag", "req_mask", "req_index", "rsp_valid", "rsp_tag", "rsp_data"]
    missing = [name for name in needed if name not in buses]
    if missing:
        report("pins", False, f"ports missing: {missing}")
        return
    index_bits = len(buses["req_index"]) // LANES
    data_bits = len(buses["rsp_data"]) // LANES
    west = buses["req_valid"] + buses["req_ready"] + buses["req_tag"]
    east = buses["rsp_valid"] + buses["rsp_tag"]
    for lane in range(LANES):
        west += [buses["req_mask"][lane]] + buses["req_index"][lane * index_bits:(lane + 1) * index_bits]
        east += buses["rsp_data"][lane * data_bits:(lane + 1) * data_bits]
    south = set()
    for base in buses:
        if base.split("_")[0] in ("fill", "apb", "scan") or base in ("clk", "rst_n", "pclk", "presetn"):
            south.update(buses[base])
    problems = []
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            problems.append(f"{bterm.getName()} not placed")
            continue
        if box.xMin() == die.xMin():
            sides.setdefault("west", []).append((box.yMin(), bterm.getName()))
        elif box.xMax() == die.xMax():
            sides.setdefault("east", []).append((box.yMin(), bterm.getName()))
        elif box.yMin() == die.yMin():
            sides.setdefault("south", []).append((box.xMin(), bterm.getName()))
        else:
            sides.setdefault("north", []).append((box.xMin(), bterm.getName()))
    if [name for _, name in sorted(sides.get("west", []))] != west:
        problems.append("west edge order differs from req_valid, req_ready, req_tag, lanes 0-31 (mask, index)")
    if [name for _, name in sorted(sides.get("east", []))] != east:
        problems.append("east edge order differs from rsp_valid, rsp_tag, lanes 0-31 (data)")
    if {name for _, name in sides.get("south", [])} != south:
        problems.append("south edge does not hold exactly the fill, APB, clock, reset and scan pins")
    if sides.get("north"):
        problems.append(f"{len(sides['north'])} pins on the north edge")
    south_x = dict((name, x) for x, name in sides.get("south", []))
    centre = (die.xMin() + die.xMax()) / 2
    for name in ("clk", "rst_n", "pclk", "presetn"):
        if name in south_x and abs(south_x[name] - centre) > 5 * dbu:
            problems.append(f"{name} is {abs(south_x[name] - centre) / dbu:.1f} um from the centre")
    heights = {}
    for side in ("west", "east"):
        for y, name in sides.get(side, []):
            heights[name] = y
    band = row_band(block, srams)
    if band is None:
        problems.append("no band between a south and a north SRAM row")
        band = (die.yMin(), die.yMax())
    else:
        outside = [name for name, y in heights.items() if not band[0] < y < band[1]]
        if outside:
            problems.append(f"{len(outside)} west or east pins beside an SRAM row, outside the band "
                            f"{band[0] / dbu:.1f} to {band[1] / dbu:.1f} um (e.g. {outside[0]})")
    worst = 0
    for lane in range(LANES):
        west_y = [heights.get(name, 0) for name in [buses["req_mask"][lane]]
                  + buses["req_index"][lane * index_bits:(lane + 1) * index_bits]]
        east_y = [heights.get(name, 0) for name in buses["rsp_data"][lane * data_bits:(lane + 1) * data_bits]]
        worst = max(worst, abs(sum(west_y) / len(west_y) - sum(east_y) / len(east_y)))
    if worst > (band[1] - band[0]) / (LANES + 1):
        problems.append(f"a lane enters and leaves {worst / dbu:.1f} um apart")
    report("pins", not problems, "; ".join(problems[:4]) if problems else
           f"{len(west)} west, {len(east)} east, {len(south)} south in order; west and east between "
           f"the SRAM rows ({band[0] / dbu:.1f} to {band[1] / dbu:.1f} um), lanes within "
           f"{worst / dbu:.2f} um of their response height")


def check_layers(block, dbu, settings):
    tech = block.getDataBase().getTech()
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report("routing layers", top == MAX_ROUTING_LAYER and bottom in ("M1", "M2"),
           f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top} (signals on M1 to {MAX_ROUTING_LAYER})")

    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridX() if grid else []
    reserved = {x for index, x in enumerate(tracks) if index % M7_PERIOD == M7_RESERVED_PHASE}
    half = layer.getWidth() // 2
    die = block.getDieArea()
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if (centre in reserved and box.xMax() - box.xMin() == 2 * half
                and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()):
            covered.add(centre)
    report("m7 reservation", bool(reserved) and covered == reserved,
           f"{len(covered)} of {len(reserved)} reserved M7 tracks obstructed over the full height")


def check_scan(block, require_chains):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    scan_in = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[[0-9]+\]", bterm.getName())),
                     key=lambda bterm: bterm.getName())
    lengths = []
    for bterm in scan_in:
        lengths.append(chain_length(bterm))
    chains = sum(1 for length in lengths if length > 0)
    if chains == 0:
        report("scan", not require_chains,
               f"{len(flops)} scan flops, chains not yet stitched (target {SCAN_CHAINS} chains)")
        return
    passed = chains == SCAN_CHAINS and max(lengths) - min(lengths) <= max(2, max(lengths) // 20)
    report("scan", passed, f"{chains} chains of {min(lengths)} to {max(lengths)} flops, "
           f"{sum(lengths)} of {len(flops)} scan flops (target {SCAN_CHAINS} near-equal chains)")


def chain_length(bterm):
    """Scan flops reached from a scan input, through buffers and lockup latches."""
    net = bterm.getNet()
    length = 0
    seen = set()
    while net is not None:
        next_net = None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in seen:
                continue
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                length += 1
            elif master.startswith("SDF") or iterm.isClocked():
                continue
            seen.add(inst.getName())
            outputs = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
            if outputs:
                next_net = outputs[0].getNet()
                break
        net = next_net
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed database (.odb), e.g. 3_place.odb")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization "
                        "(default: 2_1_floorplan.odb beside the placed one)")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's design configuration")
    parser.add_argument("--settings", default="flow/floorplan/settings.tcl", help="the floorplan settings")
    parser.add_argument("--platform-config", help="platform config.mk for the defaults "
                        "(default: $FLOW_HOME/platforms/asap7/config.mk)")
    parser.add_argument("--require-chains", action="store_true",
                        help="fail while the scan chains are not stitched")
    args = parser.parse_args()

    for path in (args.database, args.config):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: FAIL, {path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: FAIL, cannot read {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    start_path = args.floorplan or os.path.join(os.path.dirname(args.database), "2_1_floorplan.odb")
    start_db = odb.read_db(odb.dbDatabase.create(), start_path) if os.path.exists(start_path) else None

    platform = args.platform_config or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/config.mk")
    settings = {}
    for path in (platform, args.config):
        if os.path.exists(path):
            text = open(path).read()
            for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
                value = make_variable(text, name)
                if value is not None:
                    settings[name] = value

    print(f"Floorplan check of {args.database}")
    check_settings(args.settings)
    check_outline(block, dbu, start_db)
    srams = check_macros(block, dbu)
    check_keepouts(block, dbu, srams)
    check_pins(block, dbu, srams)
    check_layers(block, dbu, settings)
    check_scan(block, args.require_chains)

    failed = results.count(False)
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} checks failed")
    sys.exit(1 if failed else 0)


main()
