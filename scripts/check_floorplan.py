import argparse
import json
import re
import sys
import tomllib

import odb

UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.01
ASPECT = 3.5
ASPECT_TOLERANCE = 0.05
PLACED_UTILIZATION_LIMIT = 0.70
BAND_SHARE = 0.75
SCAN_CHAINS = 4
TAP_DISTANCE_UM = 30.0
LANE_BITS = 32

WEST = re.compile(r"psum_in(\[\d+\])?|psum_in_valid|scan_in\[\d+\]")
EAST = re.compile(r"psum_out(\[\d+\])?|psum_out_valid|scan_out\[\d+\]")


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def settings_of(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (TILE_\w+) := (.*)", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def plain(name):
    return name.replace("\\", "")


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="hold the placed tile and the flow settings to the floorplan targets")
    parser.add_argument("--db", required=True, help="placed tile")
    parser.add_argument("--floorplan", required=True, help="tile at the floorplan, before any repair")
    parser.add_argument("--bands", required=True, help="band table written by tile_floorplan.py")
    parser.add_argument("--settings", required=True, help="the flow's settings (make file)")
    parser.add_argument("--limits", required=True, help="the locked limits of the tile")
    args = parser.parse_args()

    check = Check()
    settings = settings_of(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    db = odb.read_db(odb.dbDatabase.create(), args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # settings
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings.get("TILE_MAX_ROUTING_LAYER") == top_layer,
                 f"flow routes up to {settings.get('TILE_MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    check.expect(float(settings.get("TILE_UTILIZATION", 0)) == UTILIZATION,
                 f"flow utilization {settings.get('TILE_UTILIZATION')} against {UTILIZATION}")
    check.expect(float(settings.get("TILE_ASPECT", 0)) == ASPECT, f"flow aspect {settings.get('TILE_ASPECT')}")
    check.expect(int(settings.get("TILE_SCAN_CHAINS", 0)) == SCAN_CHAINS,
                 f"flow scan chains {settings.get('TILE_SCAN_CHAINS')}")
    check.expect(float(settings.get("TILE_TAP_DISTANCE", 1e9)) <= TAP_DISTANCE_UM,
                 f"flow tap distance {settings.get('TILE_TAP_DISTANCE')} um")

    # outline and utilization
    # The starting utilization is the scan netlist over the core at the floorplan, before repair resizes cells.
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    core_area = core_width * core_height
    check.expect(abs(core_height / core_width - ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {core_height / core_width:.3f}, target {ASPECT}")
    start_db = odb.read_db(odb.dbDatabase.create(), args.floorplan)
    start_block = start_db.getChip().getBlock()
    start_core = start_block.getCoreArea()
    check.expect((start_core.xMin(), start_core.yMin(), start_core.xMax(), start_core.yMax())
                 == (core.xMin(), core.yMin(), core.xMax(), core.yMax()), "the core changed after the floorplan")
    start = sum(inst.getMaster().getArea() for inst in start_block.getInsts()
                if inst.getMaster().getType() == "CORE") / dbu ** 2 / core_area
    # fill and decap cells of a routed database are left out, so the figure stays that of the placed cells
    all_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                   if inst.getMaster().getType() != "CORE_SPACER") / dbu ** 2
    with open(args.bands) as handle:
        bands = json.load(handle)["bands"]
    named = [band for band in bands if band["prefix"] != "*"]
    check.expect(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {start:.3f}, target {UTILIZATION}")
    check.expect(all_area / core_area <= PLACED_UTILIZATION_LIMIT,
                 f"placed utilization {all_area / core_area:.3f} above {PLACED_UTILIZATION_LIMIT}")

    # keep-outs: nothing in the ring between die and core; column bands
    # Cells are judged by their centres, since global placement leaves them off the rows. A column's cells start
    # in its band and may spill over its edges, so most of them, and their median, must stay inside, and the
    # bands must keep their order from south to north.
    outside = 0
    placed = 0
    heights = {band["name"]: [] for band in named}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        placed += 1
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            outside += 1
        for band in named:
            if plain(inst.getName()).startswith(band["prefix"]):
                heights[band["name"]].append(y / dbu)
    check.expect(placed == len(block.getInsts()), f"{len(block.getInsts()) - placed} cells are not placed")
    check.expect(outside == 0, f"{outside} cells lie outside the core")
    shares = []
    medians = []
    for band in named:
        values = sorted(heights[band["name"]])
        if not check.expect(values, f"band {band['name']} has no cells"):
            continue
        share = sum(band["y0"] <= value <= band["y1"] for value in values) / len(values)
        shares.append(round(share, 2))
        check.expect(share >= BAND_SHARE, f"band {band['name']} holds {share:.2f} of its cells")
        medians.append(values[len(values) // 2])
        check.expect(band["y0"] <= medians[-1] <= band["y1"], f"band {band['name']} median outside")
    check.expect(medians == sorted(medians), "column bands are out of order")

    # taps, by the row nearest to each cell's centre
    row_height = block.getRows()[0].getSite().getHeight()

    def row_of(box):
        return int(((box.yMin() + box.yMax()) / 2 - core.yMin()) // row_height)

    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps.setdefault(row_of(box), []).append((box.xMin() + box.xMax()) / 2)
    far = 0
    worst_tap = 0.0
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        row = taps.get(row_of(box), [])
        x = (box.xMin() + box.xMax()) / 2
        distance = min(abs(x - tap) for tap in row) / dbu if row else float("inf")
        worst_tap = max(worst_tap, distance)
        if distance > TAP_DISTANCE_UM:
            far += 1
    check.expect(far == 0, f"{far} cells lie more than {TAP_DISTANCE_UM} um from a tap in their row")

    # pin sides, layers and order
    side_layer = tech.findLayer(settings["TILE_SIDE_PIN_LAYER"])
    south_layer = tech.findLayer(settings["TILE_SOUTH_PIN_LAYER"])
    top = tech.findLayer(top_layer)
    pins = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            check.expect(boxes and all(box.getTechLayer() == top for box in boxes),
                         f"supply pin {name} is not on {top_layer} alone")
            continue
        if not check.expect(len(boxes) == 1, f"port {name} has {len(boxes)} pin shapes"):
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "inside"
        pins[name] = (side, box.getTechLayer(), (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if WEST.fullmatch(name):
            expected, layer = "west", side_layer
        elif EAST.fullmatch(name):
            expected, layer = "east", side_layer
        else:
            expected, layer = "south", south_layer
        check.expect(side == expected, f"port {name} on the {side} edge, expected {expected}")
        check.expect(box.getTechLayer() == layer, f"port {name} on {box.getTechLayer().getName()}")
        check.expect(box.getTechLayer().getRoutingLevel() <= top.getRoutingLevel(), f"port {name} above {top_layer}")
    check.expect(not any(pin[0] == "north" for pin in pins.values()), "a pin stands on the north edge")

    # partial sums: bit i leaves east at the height where it enters west, lane j inside band j, rising bit order
    by_name = {band["name"]: band for band in bands}
    for pair in (("psum_in", "psum_out"), ("scan_in", "scan_out"), ("psum_in_valid", "psum_out_valid")):
        inputs = sorted((name for name in pins if re.fullmatch(rf"{pair[0]}(\[\d+\])?", name)), key=bit)
        for name in inputs:
            partner = pair[1] + name[len(pair[0]):]
            check.expect(partner in pins and abs(pins[partner][3] - pins[name][3]) < 1e-3,
                         f"{partner} is not at the height of {name}")
    lanes = sorted((name for name in pins if re.fullmatch(r"psum_in\[\d+\]", name)), key=bit)
    for lane in range(len(lanes) // LANE_BITS):
        band = by_name.get(f"column{lane}")
        if not check.expect(band is not None, f"no band column{lane}"):
            continue
        lane_heights = [pins[name][3] for name in lanes[lane * LANE_BITS:(lane + 1) * LANE_BITS]]
        check.expect(all(band["y0"] <= height <= band["y1"] for height in lane_heights),
                     f"lane {lane} leaves its band")
        check.expect(lane_heights == sorted(lane_heights), f"lane {lane} bits are not in rising order")

    # south: the four bits of each activation ring side by side, clk at the middle
    south = sorted((name for name in pins if pins[name][0] == "south"), key=lambda name: pins[name][2])
    position = {name: index for index, name in enumerate(south)}
    rings = [sorted(position[f"act_word[{ring + 64 * part}]"] for part in range(4)) for ring in range(64)
             if all(f"act_word[{ring + 64 * part}]" in position for part in range(4))]
    check.expect(len(rings) == 64 and all(ring[3] - ring[0] == 3 for ring in rings),
                 "act_word rings are not side by side")
    middle = (core.xMin() + core.xMax()) / 2 / dbu
    check.expect("clk" in pins and abs(pins["clk"][2] - middle) <= 1.0, "clk is not at the middle of the south edge")

    # scan: every register a scan flip-flop on scan_en, four balanced chains from scan_in to scan_out
    scan_cell = settings["TILE_SCAN_CELL"]
    enable = block.findBTerm("scan_en").getNet()
    flops = []
    gates = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            gates.append(inst)
        elif re.match(r"(DFF|SDF|DLL|DHL)", name):
            if check.expect(name == scan_cell, f"register {plain(inst.getName())} is a {name}"):
                flops.append(inst)
    share = len(flops) / max(1, sum(1 for inst in block.getInsts() if re.match(r"(DFF|SDF|DLL|DHL)", inst.getMaster().getName())))
    check.expect(share == 1.0, f"scan share {share:.3f}")

    # scan_en may reach SE through repair buffers, so the enable is traced through buffers
    enable_nets = {enable.getId()}
    frontier = [enable]
    while frontier:
        net = frontier.pop()
        for term in net.getITerms():
            master = term.getInst().getMaster()
            if term.isInputSignal() and master.getName().startswith(("BUF", "HB")):
                out = term.getInst().getFirstOutput().getNet()
                if out is not None and out.getId() not in enable_nets:
                    enable_nets.add(out.getId())
                    frontier.append(out)
    off = [plain(flop.getName()) for flop in flops
           if flop.findITerm("SE").getNet() is None or flop.findITerm("SE").getNet().getId() not in enable_nets]
    check.expect(not off, f"{len(off)} scan enables are not driven by scan_en")
    for gate in gates:
        net = gate.findITerm("SE").getNet()
        check.expect(net is not None and net.getId() in enable_nets, f"clock gate {plain(gate.getName())} SE off scan_en")

    def reached(net):
        """Scan inputs and ports that a net reaches, directly or through repair and hold buffers."""
        inputs, ports, nets = [], [], [net]
        # hold repair after the clock tree puts long buffer strings on the chains, so the search has no depth limit
        seen = {net.getId()}
        while nets:
            following = []
            for current in nets:
                ports.extend(current.getBTerms())
                for term in current.getITerms():
                    if not term.isInputSignal():
                        continue
                    inst = term.getInst()
                    if term.getMTerm().getName() == "SI" and inst.getMaster().getName() == scan_cell:
                        inputs.append(inst)
                    elif inst.getMaster().getName().startswith(("BUF", "HB")):
                        following.append(inst.getFirstOutput().getNet())
            nets = [net for net in following if net is not None and net.getId() not in seen]
            seen.update(net.getId() for net in nets)
        return inputs, ports

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in\\[{chain}\\]") or block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out\\[{chain}\\]") or block.findBTerm(f"scan_out[{chain}]")
        net = scan_in.getNet() if scan_in else None
        count = 0
        complete = False
        while net is not None:
            inputs, ports = reached(net)
            if scan_out is not None and any(port.getId() == scan_out.getId() for port in ports):
                complete = not inputs
                break
            if len(inputs) != 1 or inputs[0].getId() in chained:
                break
            chained.add(inputs[0].getId())
            count += 1
            net = inputs[0].findITerm("QN").getNet()
        check.expect(complete, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(count)
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flip-flops are on no chain")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not balanced")

    figures = (f"core {core_width:.2f} x {core_height:.2f} um, starting utilization {start:.3f}, "
               f"placed {all_area / core_area:.3f}, band shares {shares}, worst tap distance {worst_tap:.1f} um, "
               f"{len(flops)} scan flip-flops, chains {lengths}")
    if check.failures:
        for failure in check.failures:
            print(f"check_floorplan: FAIL {failure}")
        print(f"check_floorplan: {len(check.failures)} failed, {check.passed} passed ({figures})")
        sys.exit(1)
    print(f"check_floorplan: all {check.passed} checks passed ({figures})")


if __name__ == "__main__":
    main()
