#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")

TILE_STITCH = re.compile(r"^chain (\d+) flops (\d+)")
TOP_STITCH = re.compile(r"^scan chain (\d+): (\d+) flip-flops")


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.fullmatch(name) else token
    return token


def parse_verilog(path):
    """Modules of a structural netlist: ports, declared ranges, instances and assigns, with bits MSB first."""
    tokens = [token for token in TOKEN.findall(pathlib.Path(path).read_text()) if not token.startswith("/")]
    modules = {}
    position = 0
    module = None

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            words = statement()
            module = Module(net_name(words[1]))
            modules[module.name] = module
            module.ports = [net_name(word) for word in words[3:-1] if word != ","]
        elif token == "endmodule":
            position += 1
            module = None
        elif module is None:
            position += 1
        else:
            words = statement()
            parse_statement(module, words)
    return modules


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        return (int(words[index + 1]), int(words[index + 3])), index + 5
    return None, index


def parse_statement(module, words):
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        bits, index = parse_range(words, 1)
        for word in words[index:]:
            if word == ",":
                continue
            name = net_name(word)
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
    elif kind == "assign":
        equals = words.index("=")
        module.assigns.append((expression(module, words[1:equals]), expression(module, words[equals + 1:])))
    elif kind not in ("supply0", "supply1", "reg", "tri"):
        master = net_name(words[0])
        name = net_name(words[1])
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = net_name(words[index + 1])
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = expression(module, words[index + 3:end])
                index = end + 1
            else:
                index += 1
        module.instances.append((master, name, connections))


def expression(module, words):
    """Bits of a connection, MSB first; constants become 1'b0 and 1'b1."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", word)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
            index += 1
            continue
        name = net_name(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
            continue
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def model_directions(paths):
    """Pin directions of every cell and macro model, ANSI or not."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for part in (match.group(3), match.group(4)):
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;,)]*(?:,\s*(?!input|output|inout)[A-Za-z_]\w*)*)", part):
                    names = re.findall(r"([A-Za-z_]\w*)\s*(?=,|$)", declaration.group(2).strip())
                    for name in names:
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Netlist:
    """Connectivity of one module: nets merged through assigns, their drivers and loads."""

    def __init__(self, module, directions, boxes):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = {}
        self.loads = {}
        for name, kind in module.directions.items():
            for bit in self.port_bits(name):
                if kind == "input":
                    self.drivers.setdefault(self.find(bit), []).append(("port", name, bit))
        for index, (master, name, connections) in enumerate(module.instances):
            pins = boxes.get(master) or directions.get(master)
            if pins is None:
                continue
            for pin, bits in connections.items():
                kind = pins.get(pin)
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (index, pin, len(bits) - 1 - position)
                    if kind == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    elif kind == "input":
                        self.loads.setdefault(net, []).append(entry)
        for bit in list(self.parent):
            if bit.startswith("1'b"):
                self.drivers.setdefault(self.find(bit), []).append(("constant", bit, bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent.setdefault(bit, bit)
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def port_bits(self, name):
        if name in self.module.ranges:
            high, low = self.module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def port_bit(self, base, index):
        """The net of bit index of a port, whether the port is a vector or blasted into escaped scalars."""
        if base in self.module.ranges:
            return self.find(f"{base}[{index}]")
        blasted = f"\\{base}[{index}]"
        if blasted in self.module.directions:
            return self.find(blasted)
        raise ScanError(f"{self.module.name} has no port {base}[{index}]")


def follow(netlist, net, scan_cells, box, ends):
    """Chain elements reached from a net through buffers and inverters: scan inputs, box scan inputs, chain ends."""
    found = []
    seen = set()
    frontier = [(net, 0)]
    nets = []
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append(current)
        if current in ends:
            found.append(("end", ends[current], parity, None))
        for index, pin, bit in netlist.loads.get(current, []):
            master, name, connections = netlist.module.instances[index]
            if master in scan_cells and pin == "SI":
                found.append(("flop", name, parity, index))
            elif master == box and pin == "scan_in":
                found.append(("box", (name, bit), parity, index))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = connections.get("Y")
                if output:
                    frontier.append((netlist.find(output[0]), parity ^ (1 if INVERTER.match(master) else 0)))
    for current in nets:
        drivers = netlist.drivers.get(current, [])
        if len(drivers) > 1:
            names = [netlist.module.instances[driver[0]][1] + "/" + driver[1] if isinstance(driver[0], int)
                     else driver[1] for driver in drivers]
            raise ScanError(f"net {current} of {netlist.module.name} on a chain has {len(drivers)} drivers: "
                            f"{', '.join(names)}")
    return found


def trace(netlist, chains, scan_cells, box=None, box_chains=None):
    """Length, inversion and boxes passed of every chain, from scan_in[c] to scan_out[c]."""
    ends = {netlist.port_bit("scan_out", chain): chain for chain in range(chains)}
    results = []
    used = set()
    for chain in range(chains):
        net = netlist.port_bit("scan_in", chain)
        length = 0
        parity = 0
        passed = []
        while True:
            found = follow(netlist, net, scan_cells, box, ends)
            if len(found) != 1:
                described = ", ".join(f"{kind} {where}" for kind, where, _, _ in found) or "nothing"
                raise ScanError(f"chain {chain} of {netlist.module.name} after {length} flip-flops reaches {described}")
            kind, where, step_parity, index = found[0]
            parity ^= step_parity
            if kind == "end":
                if where != chain:
                    raise ScanError(f"chain {chain} of {netlist.module.name} ends at scan_out[{where}]")
                break
            key = (index, where[1] if kind == "box" else None)
            if key in used:
                raise ScanError(f"chain {chain} of {netlist.module.name} meets {where} a second time")
            used.add(key)
            master, name, connections = netlist.module.instances[index]
            if kind == "flop":
                length += 1
                if "QN" in connections:
                    parity ^= 1
                    net = netlist.find(connections["QN"][0])
                elif "Q" in connections:
                    net = netlist.find(connections["Q"][0])
                else:
                    raise ScanError(f"scan flip-flop {name} drives nothing")
            else:
                box_name, bit = where
                if bit != chain:
                    raise ScanError(f"chain {chain} enters {box_name} at scan_in[{bit}]")
                box_length, box_parity = box_chains[bit]
                length += box_length
                parity ^= box_parity
                passed.append(box_name)
                outputs = connections["scan_out"]
                net = netlist.find(outputs[len(outputs) - 1 - bit])
        results.append({"chain": chain, "length": length, "invert": parity, "boxes": passed})
    return results


def stitch_counts(path, pattern):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    return counts


def tile_wrapper(module, name, inner, hierarchical):
    """A wrapper with vector ports around the tile's cells, compiled once for all its instances."""
    groups = {}
    for port in module.ports:
        match = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        if match:
            groups.setdefault(match.group(1), [module.directions[port], 0])
            groups[match.group(1)][1] = max(groups[match.group(1)][1], int(match.group(2)) + 1)
        else:
            high, low = module.ranges.get(port, (None, None))
            groups[port] = [module.directions[port], None if high is None else abs(high - low) + 1]
    declarations = []
    for base, (direction, width) in groups.items():
        declarations.append(f"  {direction}{'' if width is None else f' [{width - 1}:0]'} {base}")
    connections = []
    for port in module.ports:
        match = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        if match:
            connections.append(f"    .{port} ({match.group(1)}[{match.group(2)}])")
        else:
            connections.append(f"    .{port}({port})")
    # Verilator elaborates a hierarchical block once. Flattened, the sixteen tiles kept its front end busy for
    # more than ten minutes before it was stopped.
    hint = "  /*verilator hier_block*/\n" if hierarchical else ""
    return (f"module {name} (\n" + ",\n".join(declarations) + "\n);\n" + hint
            + f"  {inner} u_cells (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def run(command, log, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=os.environ | {"TMPDIR": "/tmp"}).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a gate netlist")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-netlist", help="netlist of wge_tile, for the top")
    parser.add_argument("--stitch", required=True, help="the level's stitch report or log")
    parser.add_argument("--tile-stitch", help="the tile's stitch report, for the top")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--written-from", action="append", default=[], help="database a netlist was written from")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    report = [f"Generated by scripts/scan_sim.py --level {args.level} from {args.netlist}"
              + (f" and {args.tile_netlist}" if args.tile_netlist else "")
              + (f", written from {' and '.join(args.written_from)}" if args.written_from else "") + "."]
    report.append("")
    verdict = "SCAN_SIM FAIL"
    try:
        verdict = check(args, build, report)
    except ScanError as error:
        report.append(f"scan_sim: {error}")
    report.append("")
    report.append(verdict)
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if verdict == "SCAN_SIM PASS" else 1)


def check(args, build, report):
    repository = pathlib.Path(__file__).resolve().parent.parent
    for path in (args.netlist, args.tile_netlist, args.stitch, args.tile_stitch):
        if path and not pathlib.Path(path).is_file():
            raise ScanError(f"missing input {path}")
    if args.level == "top" and not (args.tile_netlist and args.tile_stitch):
        raise ScanError("the top needs --tile-netlist and --tile-stitch")

    # cell models from the kit's Liberty, with Yosys
    libraries = pathlib.Path(args.platform) / "lib" / "NLDM"
    liberty = sorted(str(path) for vt in ("LVT", "SLVT", "RVT") for path in libraries.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")
                     if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_", path.name))
    if not liberty:
        raise ScanError(f"no Liberty files under {libraries}")
    script = build / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
                      + f"write_verilog -noattr {build / 'cells.v'}\n")
    status, _ = run(["yosys", "-q", "-s", str(script)], build / "cells.log")
    if status != 0:
        raise ScanError(f"Yosys could not write cell models, see {build / 'cells.log'}")
    own_models = sorted(str(path) for path in (repository / "tb" / "cells").glob("*.v"))
    macro_models = sorted(str(path) for path in (repository / "tb" / "macros").glob("*.sv"))
    directions = model_directions([build / "cells.v"] + own_models + macro_models)

    # netlists
    top = parse_verilog(args.netlist)
    name = "wge_tile" if args.level == "tile" else "wge_top"
    if name not in top:
        raise ScanError(f"{args.netlist} holds no module {name}")
    scan_cells = {args.scan_cell}
    sources = []
    stitch = stitch_counts(args.stitch, TILE_STITCH if args.level == "tile" else TOP_STITCH)
    tile_module = top[name] if args.level == "tile" else None
    instances = list(top[name].instances)
    if args.level == "top":
        tile_modules = parse_verilog(args.tile_netlist)
        if "wge_tile" not in tile_modules:
            raise ScanError(f"{args.tile_netlist} holds no module wge_tile")
        tile_module = tile_modules["wge_tile"]
        instances += tile_module.instances
    tile = Netlist(tile_module, directions, {})
    tile_chains = trace(tile, 4, scan_cells)

    # every master needs a model; cells without connections are physical only and get an empty one
    stubs = []
    masters = {}
    for master, _, connections in instances:
        masters.setdefault(master, []).append(bool(connections))
    for master, connected in sorted(masters.items()):
        if master in directions or master == "wge_tile":
            continue
        if any(connected):
            raise ScanError(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    (build / "physical_cells.v").write_text("".join(stubs))
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    tile_copies = sum(1 for master, _, _ in top[name].instances if master == "wge_tile") if args.level == "top" else 1
    gate_count = sum(1 for master, _, _ in tile_module.instances if CLOCK_GATE.match(master)) * tile_copies
    if args.level == "top":
        gate_count += sum(1 for master, _, _ in top[name].instances if CLOCK_GATE.match(master))
    (build / "scan_binds.sv").write_text("".join(
        f"bind {master} scan_gate_check u_scan_gate_check (.CLK(CLK), .SE(SE), .GCLK(GCLK));\n" for master in gates))

    # the tile's cells under another name, behind a wrapper with vector ports
    tile_text = pathlib.Path(args.netlist if args.level == "tile" else args.tile_netlist).read_text()
    tile_text, renamed = re.subn(r"^module wge_tile\b", "module wge_tile_cells", tile_text, count=1, flags=re.M)
    if not renamed:
        raise ScanError("no module wge_tile in the tile netlist")
    (build / "wge_tile_cells.v").write_text(tile_text)
    (build / "wge_tile_ports.v").write_text(tile_wrapper(tile_module, "wge_tile", "wge_tile_cells", args.level == "top"))
    sources += [str(build / "wge_tile_cells.v"), str(build / "wge_tile_ports.v")]
    if args.level == "top":
        sources.append(args.netlist)
        tile_pins = {re.sub(r"^\\(\w+)\[\d+\]$", r"\1", port): kind for port, kind in tile_module.directions.items()}
        chains = trace(Netlist(top[name], directions, {"wge_tile": tile_pins}), 9, scan_cells, "wge_tile",
                       {row["chain"]: (row["length"], row["invert"]) for row in tile_chains})
    else:
        chains = tile_chains

    # expected lengths against the stitch report
    report.append("| chain | flip-flops | stitch report | inverting | tiles passed | shift |")
    report.append("|---|---|---|---|---|---|")
    problems = []
    tile_stitch = stitch_counts(args.tile_stitch, TILE_STITCH) if args.level == "top" else stitch
    for row in chains:
        chain = row["chain"]
        if row["boxes"]:
            stated = sum(tile_stitch.get(chain, 0) for _ in row["boxes"])
        else:
            stated = stitch.get(chain)
        row["stated"] = stated
        if stated != row["length"]:
            problems.append(f"chain {chain}: {row['length']} flip-flops in the netlist, {stated} in the stitch report")

    # simulation
    bench = "scan_tile_tb" if args.level == "tile" else "scan_top_tb"
    tb = repository / "tb"
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ps/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", bench, "--Mdir", str(objects), "-o",
               bench] + (["--hierarchical"] if args.level == "top" else []) \
        + [str(build / "cells.v"), str(build / "physical_cells.v")] + own_models \
        + macro_models + sources + [str(tb / "scan_gate_check.sv"), str(build / "scan_binds.sv"),
                                    str(tb / "scan_shift_check.sv"), str(tb / f"{bench}.sv")]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    (objects / bench).unlink(missing_ok=True)
    status, build_seconds = run(command, build / "build.log", timeout=3600)
    if status != 0:
        raise ScanError(f"Verilator build failed ({status}), see {build / 'build.log'}")
    plusargs = [f"+length{row['chain']}={row['length']}" for row in chains] \
        + [f"+invert{row['chain']}={row['invert']}" for row in chains]
    (build / "run.cmd").write_text(" ".join([str(objects / bench)] + plusargs) + "\n")
    status, run_seconds = run([str(objects / bench)] + plusargs, build / "run.log", timeout=3600)
    log = (build / "run.log").read_text()
    shifted = {}
    for line in log.splitlines():
        match = re.match(r"chain (\d+): (.*)", line)
        if match:
            shifted.setdefault(int(match.group(1)), []).append(match.group(2))
    for row in chains:
        outcome = "; ".join(shifted.get(row["chain"], ["not run"]))
        report.append(f"| {row['chain']} | {row['length']} | {row['stated']} | {'yes' if row['invert'] else 'no'} "
                      f"| {len(row['boxes'])} | {outcome} |")
    report.append("")
    bound = log.count("scan_gate_check: bound to")
    closed = [line for line in log.splitlines() if line.startswith("scan_gate_check:") and " closed " in line]
    report.append(f"Clock gates: {gate_count} in the netlists, {bound} checked, {len(closed)} closed in a shift cycle.")
    report.extend(closed[:20])
    if bound != gate_count:
        problems.append(f"the gate check is bound to {bound} of {gate_count} clock gates")
    if closed:
        problems.append(f"{len(closed)} clock gates closed in shift")
    report.append(f"Verilator build {build_seconds:.0f} s, shift run {run_seconds:.0f} s (log {build / 'run.log'}).")
    report.extend(f"scan_sim: {problem}" for problem in problems)
    passed = status == 0 and "SCAN_SIM PASS" in log and "SCAN_SIM FAIL" not in log and not problems
    return "SCAN_SIM PASS" if passed else "SCAN_SIM FAIL"


if __name__ == "__main__":
    main()
