import argparse
import collections
import json
import re
import sys

import odb

from eco1_wires import wire_items

SCAN_CELL = "SDFHx1_ASAP7_75t_L"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BOUNDARY_PREFIXES = ("DFF", "SDF", "ICG", "fake", "wge_tile")

# Registers that the patch keeps but whose next state it changes: bit 2 of the read data returns STATUS.NONFINITE,
# bit 16 returns CONFIG.REVISION, and the AXI4-Lite slave's ready gate also samples rst_n. Every other register of
# the released netlist keeps its next-state function, which the sign-off's equivalence check proves against the
# patched netlist.
CHANGED_REGISTERS = ("read_data[2]_reg", "read_data[16]_reg", "u_axil.open_reg")

# Input ports read through their lines. The reset input's lines are laid out for its budget (repeaters on a straight
# line, clock pads on the request registers), so a new gate that reads rst_n joins the last hop of the line of the
# request register nearest to the register that the gate serves, and is placed beside that request register. The hop
# is routed again with the gate on it: a branch would leave the released hop with its driver alone, which the router
# stops on (DRT-0222). The register that such a gate serves is listed in the plan as a port sampler: it samples the
# port at the end of the request register's line, past the budget of a register on the mean clock, and the repair
# gives it clock pads as the request registers have.
LINE_PORTS = ("rst_n",)

# Site search for a new cell: within SEARCH_UM of its target, each M2 track taken above the cell costing as much as
# TRACK_PENALTY_UM of distance.
SEARCH_UM = 12
TRACK_PENALTY_UM = 0.5

# the register that each new one joins: the job-end register beside it
NEIGHBOUR = (("nonfinite_in_reg", "done_in_reg"), ("job_nonfinite_reg", "job_done_reg"), ("nonfinite_reg", "done_reg"))


def odb_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def parse_netlist(path, top):
    """Cells of the top module: name -> (master, {pin: net}), with every net in odb's spelling."""
    text = open(path).read()
    start = text.index(f"module {top}(") if f"module {top}(" in text else text.index(f"module {top} (")
    body = text[start:text.index("endmodule", start)]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
        if match:
            aliases[net_key(match.group(1))] = net_key(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_key(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if net.strip()}
        cells[odb_name(match.group(2))] = (match.group(1), pins)
    if aliases:
        raise SystemExit(f"eco1_edit: {len(aliases)} assign statements in {path}, not expected after port buffering")
    return cells


def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return odb_name(token)
    return re.sub(r"\s+", "", token)


def is_boundary(master):
    return master.startswith(BOUNDARY_PREFIXES)


class Patched:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def port_buffer(self, cell):
        """The input port that a buffer serves, if it is one of the ports' own buffers."""
        master, pins = self.cells[cell]
        if not master.startswith("BUF"):
            return None
        source = pins.get("A")
        return source if source is not None and source not in self.driver else None

    def stops(self, cell):
        return is_boundary(self.cells[cell][0]) or self.port_buffer(cell) is not None

    def cone(self, net):
        """Combinational cells behind a net, back to registers, clock gates, macros and the ports' buffers."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None or self.stops(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            for pin, source in self.cells[driver[0]][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(source)
        return cells


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.roots = {}

    def inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            raise SystemExit(f"eco1_edit: no instance {plain(name)} in the released layout")
        return inst

    def output_net(self, inst):
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                return term.getNet()
        raise SystemExit(f"eco1_edit: {plain(inst.getName())} drives no net")

    def port_net(self, name):
        """The net behind an input port's buffer, so that the port keeps a single load."""
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"eco1_edit: no port {name}")
        net = bterm.getNet()
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return self.output_net(loads[0].getInst())
        return net

    def line_registers(self, port):
        """Registers whose data input the port reaches through buffers only."""
        found = []
        stack = [self.block.findBTerm(port).getNet()]
        while stack:
            net = stack.pop()
            for term in net.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                master = inst.getMaster().getName()
                if master.startswith("BUF"):
                    stack.append(self.output_net(inst))
                elif master.startswith(("DFF", "SDF")) and term.getMTerm().getName() == "D":
                    found.append(inst)
        if not found:
            raise SystemExit(f"eco1_edit: no register behind port {port}")
        return found

    def clock_root(self, net):
        """The port that a clock net comes from, through buffers, inverters and clock gates."""
        start = net.getName()
        for _ in range(64):
            if net.getName() in self.roots:
                break
            if net.getBTerms():
                self.roots[start] = net.getBTerms()[0].getName()
                return self.roots[start]
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            source = inst.findITerm("CLK") or next(term for term in inst.getITerms() if term.isInputSignal())
            net = source.getNet()
            if net is None:
                break
        self.roots[start] = self.roots.get(net.getName() if net else "", "")
        return self.roots[start]

    def chain(self, register):
        """The scan chain that a scan register is on, from its scan input back to a scan_in port."""
        net = register.findITerm("SI").getNet()
        for _ in range(100000):
            for bterm in net.getBTerms():
                match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
                if match:
                    return int(match.group(1))
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            source = inst.findITerm("SI") if inst.getMaster().getName().startswith("SDF") else \
                next((term for term in inst.getITerms() if term.isInputSignal()), None)
            if source is None or source.getNet() is None:
                break
            net = source.getNet()
        raise SystemExit(f"eco1_edit: no scan_in port found behind {plain(register.getName())}")

    def center(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Wires:
    """Shapes of the released signal routes on the layers that a new cell's pins use (M1, V1, M2), in buckets of
    one micron. A new cell goes where no other net's M1 or V1 shape lies over it and few M2 tracks above it are taken,
    so that its pins can be reached without moving a released wire."""

    LAYERS = ("M1", "V1", "M2")

    def __init__(self, block, skip):
        self.bucket = block.getDbUnitsPerMicron()
        self.widths = {layer.getName(): layer.getWidth() for layer in block.getTech().getLayers()}
        self.buckets = collections.defaultdict(list)
        via_boxes = {}
        count = 0
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None or net.getName() in skip:
                continue
            for layer, box in self.net_boxes(net, via_boxes):
                if layer in self.LAYERS:
                    self.add(layer, box)
                    count += 1
        print(f"eco1_edit: {count} released wire shapes on {', '.join(self.LAYERS)} indexed")

    def net_boxes(self, net, via_boxes):
        for kind, item, start, *end in wire_items(net):
            if kind == "segment":
                half = self.widths[item] // 2
                yield item, (min(start[0], end[0][0]) - half, min(start[1], end[0][1]) - half,
                             max(start[0], end[0][0]) + half, max(start[1], end[0][1]) + half)
            elif start is not None:
                if item.getName() not in via_boxes:
                    via_boxes[item.getName()] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                                  box.yMax()) for box in item.getBoxes()]
                for name, x_min, y_min, x_max, y_max in via_boxes[item.getName()]:
                    yield name, (start[0] + x_min, start[1] + y_min, start[0] + x_max, start[1] + y_max)

    def add(self, layer, box):
        for bucket_x in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for bucket_y in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                self.buckets[(bucket_x, bucket_y)].append((layer, box))

    def over(self, x_min, y_min, x_max, y_max):
        """Shapes over a box: the number on M1 and V1, and the M2 tracks (centre lines) that cross it."""
        blocked = 0
        tracks = set()
        for bucket_x in range(x_min // self.bucket, x_max // self.bucket + 1):
            for bucket_y in range(y_min // self.bucket, y_max // self.bucket + 1):
                for layer, box in self.buckets.get((bucket_x, bucket_y), ()):
                    if box[0] >= x_max or box[2] <= x_min or box[1] >= y_max or box[3] <= y_min:
                        continue
                    if layer == "M2":
                        tracks.add((box[1] + box[3]) // 2)
                    else:
                        blocked += 1
        return blocked, len(tracks)


def uses_m2(master):
    """Whether a master draws M2 or V1 itself, in a pin or an obstruction, as the scan flip-flops do: such a cell
    can go only where no released M2 wire runs over it."""
    layers = set()
    for term in master.getMTerms():
        for pin in term.getMPins():
            layers.update(box.getTechLayer().getName() for box in pin.getGeometry())
    layers.update(box.getTechLayer().getName() for box in master.getObstructions())
    return bool(layers & {"M2", "V1"})


class Sites:
    """Free sites of the rows, from every placed instance, its halo and the placement blockages."""

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
        self.ys = [row.getOrigin()[1] for row in self.rows]
        site = self.rows[0].getSite()
        self.width = site.getWidth()
        self.height = site.getHeight()
        self.used = [[] for _ in self.rows]
        for inst in block.getInsts():
            if inst.isPlaced():
                box = inst.getBBox()
                halo = inst.getHalo()
                if halo is not None:
                    self.mark(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(),
                              box.yMax() + halo.yMax())
                else:
                    self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def mark(self, x_min, y_min, x_max, y_max):
        for index, y in enumerate(self.ys):
            if y < y_max and y + self.height > y_min:
                self.used[index].append((x_min, x_max))

    def place(self, inst, target_x, target_y, wires):
        """Nearest free site to the target whose box, a site wider on each side, no released M1 or V1 shape crosses,
        each M2 track taken above it counting as a penalty of TRACK_PENALTY_UM, and none allowed over a cell that
        draws M2 itself."""
        width = inst.getMaster().getWidth()
        penalty = TRACK_PENALTY_UM * self.dbu
        candidates = []
        for index, row in enumerate(self.rows):
            distance_y = abs(self.ys[index] + self.height // 2 - target_y)
            if distance_y > SEARCH_UM * self.dbu:
                continue
            origin_x = row.getOrigin()[0]
            end_x = origin_x + row.getSiteCount() * self.width
            spans = sorted(self.used[index])
            # free gaps of the row
            gaps = []
            cursor = origin_x
            for x_min, x_max in spans:
                if x_min > cursor:
                    gaps.append((cursor, min(x_min, end_x)))
                cursor = max(cursor, x_max)
            if cursor < end_x:
                gaps.append((cursor, end_x))
            for low, high in gaps:
                low = origin_x + -(-(low - origin_x) // self.width) * self.width
                if high - low < width:
                    continue
                for x in range(low, high - width + 1, self.width):
                    distance = distance_y + abs(x + width // 2 - target_x)
                    if distance <= SEARCH_UM * self.dbu:
                        candidates.append((distance, index, x))
        candidates.sort()
        best = None
        for distance, index, x in candidates:
            if best is not None and distance >= best[0]:
                break
            blocked, tracks = wires.over(x - self.width, self.ys[index], x + width + self.width,
                                         self.ys[index] + self.height)
            if blocked or (tracks and uses_m2(inst.getMaster())):
                continue
            cost = distance + tracks * penalty
            if best is None or cost < best[0]:
                best = (cost, index, x, distance, tracks)
        if best is None:
            raise SystemExit(f"eco1_edit: no free site clear of released wires within {SEARCH_UM} um of the"
                             f" target of {plain(inst.getName())}")
        _, index, x, distance, tracks = best
        row = self.rows[index]
        inst.setOrient(row.getOrient())
        inst.setLocation(x, self.ys[index])
        inst.setPlacementStatus("PLACED")
        self.used[index].append((x, x + width))
        return distance, tracks


def main():
    parser = argparse.ArgumentParser(description="ECO 1 on the released top: new registers, their logic and scan")
    parser.add_argument("--db", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="wge_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", required=True, help="JSON of what changed, for the repair and the route")
    parser.add_argument("--stitch-in", required=True, help="the released top's stitch log, chain lengths")
    parser.add_argument("--stitch-out", required=True, help="chain lengths after the ECO")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.db)
    block = db.getChip().getBlock()
    layout = Layout(block)
    patched = Patched(parse_netlist(args.patched, args.top))

    # registers: new ones are those of the patched netlist that the layout lacks
    registers = [name for name, (master, _) in patched.cells.items() if master.startswith(("DFF", "SDF"))]
    new_registers = sorted(name for name in registers if block.findInst(name) is None)
    changed_registers = [odb_name(name) for name in CHANGED_REGISTERS]
    for name in changed_registers:
        layout.inst(name)
    print(f"eco1_edit: {len(new_registers)} new registers: {', '.join(plain(name) for name in new_registers)}")

    # the logic in front of each new or changed register, copied from the patched netlist
    targets = new_registers + changed_registers
    copied = []
    served = {}
    for name in targets:
        for cell in patched.cone(patched.cells[name][1]["D"]):
            if cell not in copied:
                copied.append(cell)
                served[cell] = name
    print(f"eco1_edit: {len(copied)} gates in front of them")

    # nets of the layout that the copied logic reads: register outputs by register name, ports behind their buffers
    net_map = {}
    leaves = set()
    for cell in copied:
        for pin, net in patched.cells[cell][1].items():
            if pin in OUTPUT_PINS:
                continue
            driver = patched.driver.get(net)
            if driver is not None and not patched.stops(driver[0]):
                continue
            leaves.add(net)

    new_insts = {}
    added_nets = []

    def new_net(name):
        net = odb.dbNet_create(block, name)
        if net is None:
            raise SystemExit(f"eco1_edit: net {plain(name)} exists")
        added_nets.append(net)
        return net

    def master_of(name):
        master = db.findMaster(name)
        if master is None:
            raise SystemExit(f"eco1_edit: no master {name}")
        return master

    # new registers, scan flip-flops beside the job-end register that each one joins
    neighbours = {}
    for name in new_registers:
        neighbour_name = name
        for old, replacement in NEIGHBOUR:
            if name.endswith(old):
                neighbour_name = name[: -len(old)] + replacement
                break
        neighbour = layout.inst(neighbour_name)
        neighbours[name] = neighbour
        inst = odb.dbInst_create(block, master_of(SCAN_CELL), name)
        new_insts[name] = inst
        output = new_net(f"eco1_{plain(name).replace('.', '_').replace('[', '_').replace(']', '')}_qn")
        inst.findITerm("QN").connect(output)
        net_map[patched.cells[name][1]["QN"]] = output

    # a line of a branch port: the one whose request register lies nearest to the register that the reading gate
    # serves
    port_anchors = {}
    port_samplers = []
    for port in LINE_PORTS:
        readers = [cell for cell in copied if port in patched.cells[cell][1].values()]
        if not readers:
            continue
        port_samplers += sorted({plain(served[reader]) for reader in readers} - set(port_samplers))
        served_center = layout.center(layout.inst(served[readers[0]]))
        anchor = min(layout.line_registers(port), key=lambda inst: abs(layout.center(inst)[0] - served_center[0]) +
                     abs(layout.center(inst)[1] - served_center[1]))
        port_anchors[port] = anchor
        net_map[port] = anchor.findITerm("D").getNet()
        print(f"eco1_edit: {port} read at the data pin of {plain(anchor.getName())}, on net"
              f" {net_map[port].getName()}")

    for net in sorted(leaves):
        if net in net_map:
            continue
        driver = patched.driver.get(net)
        if driver is None:
            net_map[net] = layout.port_net(net)
            continue
        cell, pin = driver
        port = patched.port_buffer(cell)
        if port is not None:
            net_map[net] = layout.port_net(port)
            continue
        inst = layout.inst(cell)
        term = inst.findITerm(pin) or inst.findITerm("QN")
        if term is None or term.getNet() is None:
            raise SystemExit(f"eco1_edit: {plain(cell)}/{pin} drives no net in the layout")
        net_map[net] = term.getNet()

    # copied gates, their inner nets and the register inputs
    for index, cell in enumerate(copied):
        master, pins = patched.cells[cell]
        inst = odb.dbInst_create(block, master_of(master), f"eco1_gate_{index}")
        new_insts[inst.getName()] = inst
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                net_map[net] = new_net(f"eco1_net_{index}")
    for index, cell in enumerate(copied):
        inst = new_insts[f"eco1_gate_{index}"]
        for pin, net in patched.cells[cell][1].items():
            inst.findITerm(pin).connect(net_map[net])

    changed_nets = set()
    removed = []
    removed_nets = []
    for name in targets:
        inst = block.findInst(name)
        term = inst.findITerm("D")
        old = term.getNet()
        term.disconnect()
        term.connect(net_map[patched.cells[name][1]["D"]])
        if old is not None:
            changed_nets.add(old.getName())

    # gates of the replaced logic that now drive nothing
    pending = sorted(changed_nets)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or net.getBTerms():
            continue
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if loads or len(drivers) != 1:
            continue
        inst = drivers[0].getInst()
        if is_boundary(inst.getMaster().getName()) or inst.getName() in new_insts:
            continue
        inputs = [term.getNet().getName() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        removed.append(f"{plain(inst.getName())} {inst.getMaster().getName()}")
        changed_nets.discard(net.getName())
        removed_nets.append(net.getName())
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        changed_nets.update(inputs)
        pending.extend(inputs)

    # nets of the layout that gain a load
    for net in net_map.values():
        if net not in added_nets:
            changed_nets.add(net.getName())

    # place: each new register beside its neighbour, each gate at the mean of what it joins
    sites = Sites(block)
    wires = Wires(block, changed_nets)
    positions = {}
    for name in new_registers:
        positions[name] = layout.center(neighbours[name])
    fixed = set(new_registers)
    for index, cell in enumerate(copied):
        positions[f"eco1_gate_{index}"] = None
        for pin, net in patched.cells[cell][1].items():
            if net in port_anchors and pin not in OUTPUT_PINS:
                positions[f"eco1_gate_{index}"] = layout.center(port_anchors[net])
                fixed.add(f"eco1_gate_{index}")
    # A gate's target is the mean of its inputs' drivers and its output's loads, placed or new; other loads of an
    # input net do not count, since a shared net such as a reset reaches far across the strip.
    def anchors(inst):
        points = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                owner = other.getInst()
                if owner.getName() == inst.getName():
                    continue
                if term.isInputSignal() and not other.isOutputSignal():
                    continue
                if term.isOutputSignal() and not other.isInputSignal():
                    continue
                if owner.getName() in positions:
                    if positions[owner.getName()] is not None:
                        points.append(positions[owner.getName()])
                elif owner.isPlaced():
                    points.append(layout.center(owner))
        return points

    for _ in range(50):
        for index in range(len(copied)):
            if f"eco1_gate_{index}" in fixed:
                continue
            inst = new_insts[f"eco1_gate_{index}"]
            points = anchors(inst)
            if points:
                positions[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                             sum(p[1] for p in points) // len(points))
    placed = []
    for name in new_registers + [f"eco1_gate_{index}" for index in range(len(copied))]:
        x, y = positions[name]
        distance, tracks = sites.place(new_insts[name], x, y, wires)
        placed.append((name, distance, tracks))

    # clock and scan enable of each new register from its neighbour, scan input by insertion into the nearest chain
    # of the same clock, ahead of the chain register nearest to it
    leaf_nets = []
    insertions = []
    endpoints = [f"{name}/{pin}" for name in new_registers for pin in ("D", "SI")]
    endpoints += [f"{name}/D" for name in changed_registers]
    # A port sampler takes its clock through new pads, so its scan input is an ECO endpoint too, and the request
    # register whose line the sampler's gate joins is one, since that line's last hop is routed again.
    endpoints += [f"{name}/SI" for name in port_samplers]
    endpoints += [f"{plain(anchor.getName())}/D" for anchor in port_anchors.values()]
    lengths = {}
    with open(args.stitch_in) as handle:
        for line in handle:
            match = re.match(r"scan chain (\d+): (\d+) flip-flops", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit(f"eco1_edit: no chain lengths in {args.stitch_in}")
    chain_registers = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_CELL
                       and inst.getName() not in new_insts]
    # Headroom of the leaves: a leaf may take a new register only up to the largest fanout that the released tree
    # gives any clock leaf; its capacitance and slew are checked by the repair step.
    def fanout(net):
        return sum(1 for term in net.getITerms() if term.isInputSignal())

    released_fanout = max(fanout(net) for net in block.getNets() if net.getSigType() == "CLOCK" and
                          any(term.getMTerm().getName() == "CLK" for term in net.getITerms()))
    branches = []
    scan_enable_nets = []
    for name in new_registers:
        inst = new_insts[name]
        neighbour = neighbours[name]
        clock = neighbour.findITerm("CLK").getNet()
        before = fanout(clock)
        inst.findITerm("CLK").connect(clock)
        branches.append({"net": clock.getName(), "pin": "CLK", "anchor_pin": "CLK", "register": inst.getName(),
                         "anchor": neighbour.getName(), "fanout_before": before, "fanout_after": fanout(clock)})
        print(f"eco1_edit: clock leaf {clock.getName()}: fanout {before} to {fanout(clock)} with"
              f" {plain(name)} (largest released leaf {released_fanout})")
        if fanout(clock) > released_fanout:
            raise SystemExit(f"eco1_edit: clock leaf {clock.getName()} has no fanout to spare")
        scan_enable = neighbour.findITerm("SE").getNet()
        inst.findITerm("SE").connect(scan_enable)
        branches.append({"net": scan_enable.getName(), "pin": "SE", "anchor_pin": "SE", "register": inst.getName(),
                         "anchor": neighbour.getName()})
        scan_enable_nets.append(scan_enable.getName())
        leaf_nets.append(clock.getName())
        root = layout.clock_root(clock)
        x, y = layout.center(inst)
        candidates = [other for other in chain_registers
                      if layout.clock_root(other.findITerm("CLK").getNet()) == root]
        after = min(candidates, key=lambda other: abs(layout.center(other)[0] - x) + abs(layout.center(other)[1] - y))
        chain = layout.chain(after)
        lengths[chain] += 1
        scan_term = after.findITerm("SI")
        scan_net = scan_term.getNet()
        scan_term.disconnect()
        inst.findITerm("SI").connect(scan_net)
        scan_term.connect(inst.findITerm("QN").getNet())
        changed_nets.add(scan_net.getName())
        chain_registers.append(inst)
        endpoints.append(f"{after.getName()}/SI")
        insertions.append(f"{plain(name)} ahead of {plain(after.getName())} on chain {chain} ({root})")
        print(f"eco1_edit: scan {insertions[-1]}")

    dbu = layout.dbu
    for name, distance, tracks in placed:
        inst = new_insts[name]
        x, y = inst.getLocation()
        print(f"eco1_edit: placed {plain(name)} {inst.getMaster().getName()} at {x / dbu:.3f} {y / dbu:.3f}"
              f" ({distance / dbu:.1f} um from its target, {tracks} M2 tracks taken above it)")
    changed_nets -= set(leaf_nets) | set(scan_enable_nets)
    plan = {
        "registers_added": [plain(name) for name in new_registers],
        "registers_changed": [plain(name) for name in changed_registers],
        "cells_added": sorted(plain(name) for name in new_insts),
        "cells_removed": removed,
        "nets_added": sorted(net.getName() for net in added_nets),
        "nets_changed": sorted(changed_nets),
        "nets_removed": sorted(removed_nets),
        "clock_leaves": sorted(set(leaf_nets)),
        "scan_enable_nets": sorted(set(scan_enable_nets)),
        "branches": branches,
        "scan_insertions": insertions,
        "endpoints": endpoints,
        "port_samplers": port_samplers,
    }
    with open(args.stitch_out, "w") as handle:
        handle.write(f"# Generated by scripts/eco1_edit.py from {args.stitch_in} and the ECO's insertions.\n")
        for chain in sorted(lengths):
            handle.write(f"scan chain {chain}: {lengths[chain]} flip-flops\n")
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"eco1_edit: {len(new_insts)} cells added ({len(new_registers)} registers), {len(removed)} removed,"
          f" {len(added_nets)} nets added, {len(changed_nets)} changed, {len(set(leaf_nets))} clock leaves gain a sink")
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
