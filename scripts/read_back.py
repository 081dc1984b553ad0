#!/usr/bin/env python3
"""Read a level's hand-off views back as the chip team will, and hold them against the design and its sign-off."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db

# Limits of the timing comparison, in ps. Outputs share one offset from sign-off (see compare_slacks), and what
# is left differs by the 5% derate on each output's own path from its register, some 10 ps on these blocks. Below
# that offset an output may also lie by the credit that sign-off gives back for the clock path that its register
# shares with the budget's reference register, 5% each way, at most a tenth of the reference register's clock
# arrival; the views cannot carry that credit, so through the Liberty such an output shows less slack. On the tile
# of run S this put a quarter of the outputs 20.0 to 20.5 ps below the others at SS and 9.3 ps at FF.
# The offset and an input's excess over sign-off are the sum of what the views leave out by design: the clock
# port's driver (BUFx2_ASAP7_75t_R, 47 to 56 ps at SS on the tile), 5% derate each way on the clock insertion and
# the path (up to 70 ps on the top's 690 ps insertion at SS), and the reference register's late arrival against
# its mean (about 25 ps).
TOLERANCE_PS = 20.0
CREDIT_SHARE = 0.10
OFFSET_PS = 150.0
INPUT_PS = 150.0
CORNERS = {"ss": "SS", "ff": "FF"}
SCRIPT = Path(__file__).with_name("read_back.tcl")


class ReadBack:
    def __init__(self, args):
        self.args = args
        self.cell = args.cell
        self.failures = 0
        self.lines = []

    def say(self, text):
        line = f"read_back {self.cell}: {text}"
        print(line, flush=True)
        self.lines.append(line)

    def fail(self, text):
        self.failures += 1
        self.say(f"FAIL {text}")

    def need(self, path):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            self.fail(f"missing {path}")
            return False
        return True

    # One tool session; its keyword lines are returned. An error, a time-out or a non-zero exit fails, and so does
    # a warning where strict, because a constraint or pin that the tool skips with a warning is a check not made.
    def session(self, label, command, environment, keywords, strict=True):
        log = self.args.work / f"{label}.log"
        env = dict(os.environ, READ_BACK_CELL=self.cell, **environment)
        try:
            result = subprocess.run(command, env=env, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=self.args.timeout)
        except subprocess.TimeoutExpired:
            self.fail(f"{label}: no answer within {self.args.timeout} s")
            return None
        except OSError as error:
            self.fail(f"{label}: {error}")
            return None
        log.write_text(result.stdout)
        pattern = r"\s*(\[ERROR|Error|\[WARNING|Warning)" if strict else r"\s*(\[ERROR|Error)"
        errors = [line for line in result.stdout.splitlines() if re.match(pattern, line)]
        if result.returncode != 0 or errors:
            detail = errors[0] if errors else f"exit {result.returncode}"
            self.fail(f"{label}: {detail.strip()} (log {log})")
            return None
        found = defaultdict(list)
        for line in result.stdout.splitlines():
            words = line.split()
            if words and words[0] in keywords:
                found[words[0]].append(words[1:])
        return found

    def openroad(self, label, environment, keywords, strict=True):
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
        return self.session(label, command, environment, keywords, strict)

    def sta(self, label, environment, keywords):
        command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
        return self.session(label, command, environment, keywords)

    # design pins

    def read_design(self):
        found = self.openroad("design", {"READ_BACK_STEP": "design", "READ_BACK_DESIGN": str(self.args.design)},
                              {"design", "die", "pin"}, strict=False)
        if found is None:
            return None
        try:
            (name, dbu), = found["design"]
            die = [int(value) for value in found["die"][0]]
            dbu = int(dbu)
        except (ValueError, IndexError):
            self.fail(f"design: unreadable header in {self.args.work / 'design.log'}")
            return None
        if name != self.cell:
            self.fail(f"design {self.args.design} holds {name}, not {self.cell}")
        pins = self.parse_pins(found["pin"], die[0], die[1], dbu, "design")
        width = (die[2] - die[0]) / dbu
        height = (die[3] - die[1]) / dbu
        signals = sum(1 for pin in pins.values() if pin["type"] not in ("POWER", "GROUND"))
        self.say(f"design {self.args.design}: {signals} signal and {len(pins) - signals} supply pins, "
                 f"die {width:.3f} x {height:.3f} um")
        return {"pins": pins, "width": width, "height": height}

    # Pins as {name: {direction, type, shapes}}, each shape (layer, x1, y1, x2, y2) in um from the lower left.
    def parse_pins(self, rows, x0, y0, dbu, source):
        pins = {}
        for row in rows:
            try:
                name, direction, kind, layer = row[:4]
                x1, y1, x2, y2 = (int(value) for value in row[4:8])
            except ValueError:
                self.fail(f"{source}: unreadable pin line: {' '.join(row)}")
                continue
            if len(row) != 8:
                self.fail(f"{source}: unreadable pin line: {' '.join(row)}")
                continue
            pin = pins.setdefault(name, {"direction": direction, "type": kind, "shapes": set()})
            pin["shapes"].add((layer, round((x1 - x0) / dbu, 4), round((y1 - y0) / dbu, 4),
                               round((x2 - x0) / dbu, 4), round((y2 - y0) / dbu, 4)))
        return pins

    # the wrapper: one instance, every signal port wired out under its own name, buses as buses

    def write_wrapper(self, pins):
        buses = defaultdict(list)
        singles = []
        for name, pin in sorted(pins.items()):
            if pin["type"] in ("POWER", "GROUND"):
                continue
            match = re.fullmatch(r"([A-Za-z_][A-Za-z_0-9]*)\[(\d+)\]", name)
            if match:
                buses[match.group(1)].append((int(match.group(2)), pin["direction"]))
            else:
                singles.append((name, pin["direction"]))
        keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        declarations = []
        connections = []
        for base, bits in sorted(buses.items()):
            indices = [index for index, _ in bits]
            declarations.append(f"  {keyword[bits[0][1]]} [{max(indices)}:{min(indices)}] {base};")
            connections.append(f"    .{base}({base})")
        for name, direction in singles:
            identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z_0-9]*", name) else f"\\{name} "
            declarations.append(f"  {keyword[direction]} {identifier};")
            connections.append(f"    .{identifier}({identifier})")
        ports = [line.split()[-1].rstrip(";") for line in declarations]
        text = [f"module {self.cell}_wrapper ({', '.join(ports)});"] + declarations
        text += [f"  {self.cell} u_{self.cell} ("] + [",\n".join(connections)] + ["  );", "endmodule", ""]
        path = self.args.work / f"{self.cell}_wrapper.v"
        path.write_text("\n".join(text))
        return path

    # LEF against the design: names, direction, layer, edge and shape of every pin, and the size

    @staticmethod
    def edge(shape, width, height):
        _, x1, y1, x2, y2 = shape
        if x1 == 0:
            return "west"
        if x2 == width:
            return "east"
        if y1 == 0:
            return "south"
        if y2 == height:
            return "north"
        return "inside"

    def describe(self, pin, width, height):
        return "; ".join(f"{shape[0]} ({shape[1]}, {shape[2]}) to ({shape[3]}, {shape[4]}) "
                         f"{self.edge(shape, width, height)}" for shape in sorted(pin["shapes"]))

    def check_abstract(self, design, wrapper):
        environment = {"READ_BACK_STEP": "abstract", "READ_BACK_TECH_LEF": self.args.tech_lef,
                       "READ_BACK_LEF": str(self.views["lef"]), "READ_BACK_LIB": str(self.views["ss"]),
                       "READ_BACK_WRAPPER": str(wrapper)}
        found = self.openroad("abstract", environment, {"instance", "pin", "open", "lib_pin"})
        if found is None:
            return None
        if len(found["instance"]) != 1:
            self.fail(f"LEF: the wrapper holds {len(found['instance'])} instances, expected 1")
            return None
        try:
            _, master, kind, dbu, width, height = found["instance"][0]
            dbu = int(dbu)
            width = round(int(width) / dbu, 4)
            height = round(int(height) / dbu, 4)
        except ValueError:
            self.fail("LEF: unreadable instance line")
            return None
        if master != self.cell or kind != "BLOCK":
            self.fail(f"LEF: the wrapper's instance is a {kind} {master}, expected the BLOCK {self.cell}")
        if (width, height) != (round(design["width"], 4), round(design["height"], 4)):
            self.fail(f"LEF: size {width} x {height} um, the design's die {design['width']:.4f} x "
                      f"{design['height']:.4f} um")
        for row in found["open"]:
            self.fail(f"LEF: pin {row[0]} is left open on the wrapper")

        lef = self.parse_pins(found["pin"], 0, 0, dbu, "LEF")
        mismatches = 0
        for name in sorted(set(lef) | set(design["pins"])):
            ours = design["pins"].get(name)
            theirs = lef.get(name)
            if ours is None or theirs is None:
                self.fail(f"LEF: pin {name} is only in the {'LEF' if ours is None else 'design'}")
                mismatches += 1
                continue
            if ours["direction"] != theirs["direction"]:
                self.fail(f"LEF: pin {name} is {theirs['direction']}, {ours['direction']} in the design")
                mismatches += 1
            elif ours["shapes"] != theirs["shapes"]:
                self.fail(f"LEF: pin {name} is at {self.describe(theirs, width, height)}, in the design at "
                          f"{self.describe(ours, design['width'], design['height'])}")
                mismatches += 1
        edges = defaultdict(int)
        for pin in lef.values():
            if pin["type"] not in ("POWER", "GROUND"):
                for shape in pin["shapes"]:
                    edges[self.edge(shape, width, height)] += 1
        summary = ", ".join(f"{side} {edges[side]}" for side in ("west", "east", "south", "north", "inside"))
        self.say(f"LEF {self.views['lef']}: {len(lef)} pins, {mismatches} differ from the design in name, "
                 f"direction, layer, edge or shape; signal shapes by edge: {summary}; size {width} x {height} um")
        self.check_liberty_pins(found["lib_pin"], design, f"Liberty {self.views['ss'].name} in OpenROAD")
        return {"width": width, "height": height}

    # the Liberty's bits against the design's pins, supply pins aside
    def check_liberty_pins(self, rows, design, label):
        seen = defaultdict(int)
        for row in rows:
            if len(row) != 2:
                self.fail(f"{label}: unreadable pin line: {' '.join(row)}")
                continue
            seen[tuple(row)] += 1
        directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
        expected = {(name, directions.get(pin["direction"], pin["direction"].lower()))
                    for name, pin in design["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
        supplies = {name for name, pin in design["pins"].items() if pin["type"] in ("POWER", "GROUND")}
        found = {key for key in seen if key[0] not in supplies}
        for name, direction in sorted(expected - found):
            self.fail(f"{label}: no {direction} pin {name}")
        for name, direction in sorted(found - expected):
            self.fail(f"{label}: pin {name} ({direction}) is not a {direction} of the design")
        twice = sorted({name for (name, _), count in seen.items() if count > 1})
        if twice:
            self.say(f"note: {label} declares {len(twice)} bits twice ({twice[0]} first), "
                     "which OpenSTA accepts")
        self.say(f"{label}: {len(found & expected)} of {len(expected)} signal pins match the design")

    # Liberty timing on the wrapper against sign-off's slack at the same ports

    def signoff_facts(self, corner):
        path = self.args.signoff_timing / corner / "sta.tsv"
        if not self.need(path):
            return None
        rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()]
        if not rows or rows[-1][0] != "end":
            self.fail(f"{path} is not complete (no end line)")
            return None
        return rows

    # The sign-off's constraints as it read them, on the wrapper. A budget that counts from a register's clock
    # pin counts from that pin's mean clock arrival instead, because the wrapper has no register.
    def wrapper_constraints(self, rows, corner):
        references = {}
        for row in rows:
            if row[0] == "reference":
                references[(row[1], row[2])] = float(row[3])
        lines = []

        def target(word):
            kind, _, name = word.partition(":")
            command = {"ports": "get_ports", "clocks": "get_clocks"}.get(kind)
            if command is None:
                raise ValueError(word)
            return f"[{command} {{{name}}}]"

        for row in rows:
            if row[0] != "sdc":
                continue
            command, words = row[1], row[2:]
            try:
                if command in ("create_clock", "set_clock_uncertainty", "set_clock_latency", "set_propagated_clock",
                               "set_case_analysis", "set_load", "set_driving_cell"):
                    converted = [target(word) if re.match(r"(ports|clocks):", word) else word for word in words]
                    if command == "set_clock_uncertainty":
                        converted[-1] = f"[get_clocks {{{converted[-1]}}}]"
                    lines.append(" ".join([command] + converted))
                elif command in ("set_input_delay", "set_output_delay"):
                    value = float(words[0])
                    converted = []
                    at = 1
                    clock = None
                    while at < len(words):
                        word = words[at]
                        if word == "-reference_pin":
                            pin = words[at + 1].partition(":")[2]
                            if (clock, pin) not in references:
                                raise ValueError(f"no latency of {pin}")
                            # an input arrives after the pin's clock, an output is required after it
                            value += references[(clock, pin)] * (1 if command == "set_input_delay" else -1)
                            at += 2
                            continue
                        if word == "-clock":
                            clock = words[at + 1].partition(":")[2]
                            converted += ["-clock", clock]
                            at += 2
                            continue
                        converted.append(target(word) if ":" in word else word)
                        at += 1
                    lines.append(" ".join([command, f"{value:.6f}"] + converted))
                elif command == "set_timing_derate":
                    # Left out, as the views leave them out; the comparison's limits allow for them.
                    continue
                else:
                    raise ValueError(command)
            except (ValueError, IndexError) as error:
                self.fail(f"timing {corner}: cannot carry sign-off's line '{' '.join(row[1:])}' to the wrapper "
                          f"({error})")
                return None
        path = self.args.work / f"{self.cell}_{corner}.sdc"
        path.write_text("\n".join(lines) + "\n")
        return path

    # {(port, side): slack in ps} from sign-off's worst path of each endpoint
    def signoff_slacks(self, rows):
        slacks = {}
        for row in rows:
            if row[0] != "slack" or len(row) != 7:
                continue
            side, is_port, value, end, start = row[1], row[3], float(row[4]) * 1000, row[5], row[6]
            for port in ([end] if is_port == "1" else []) + [start]:
                key = (port, side)
                slacks[key] = min(slacks.get(key, value), value)
        return slacks

    def check_timing(self, view, design, wrapper):
        corner = CORNERS[view]
        rows = self.signoff_facts(corner)
        if rows is None:
            return
        sdc = self.wrapper_constraints(rows, corner)
        if sdc is None:
            return
        environment = {"READ_BACK_STEP": "timing", "READ_BACK_LIB": str(self.views[view]),
                       "READ_BACK_DRIVER_LIBS": " ".join(getattr(self.args, f"driver_libs_{view}")),
                       "READ_BACK_WRAPPER": str(wrapper), "READ_BACK_SDC": str(sdc)}
        found = self.sta(f"timing_{view}", environment, {"slack", "lib_pin"})
        if found is None:
            return
        self.check_liberty_pins(found["lib_pin"], design, f"Liberty {self.views[view].name} in OpenSTA")

        model = {}
        for row in found["slack"]:
            if len(row) != 4:
                self.fail(f"timing {view}: unreadable slack line: {' '.join(row)}")
                continue
            port, direction, side, value = row
            try:
                if value != "none":
                    model[(port, direction, side)] = float(value) * 1000
            except ValueError:
                self.fail(f"timing {view}: unreadable slack line: {' '.join(row)}")
        signoff = self.signoff_slacks(rows)
        latencies = [float(row[3]) for row in rows if row[0] == "reference"]  # ns
        if not latencies:
            self.fail(f"timing {view}: sign-off names no reference register")
            return
        credit = CREDIT_SHARE * max(latencies) * 1000
        directions = {name: pin["direction"].lower() for name, pin in design["pins"].items()
                      if pin["type"] not in ("POWER", "GROUND")}
        for direction in ("input", "output"):
            for side, check in (("max", "setup"), ("min", "hold")):
                self.compare_slacks(view, direction, side, check, model, signoff, directions, credit)

    # An output is an endpoint, so sign-off's figure is the port's own worst slack. The Liberty's slack differs from
    # it by an offset that every output of a corner and check shares, because the views leave out the clock port's
    # driver and the derates, and the wrapper counts the budgets from the reference register's mean clock arrival.
    # The offset is bounded, and each output must follow it. A view keeps one clock-to-output for each output: the
    # slow view the latest path, the fast view the earliest (flow/timing_model.tcl). Through the slow view an output
    # whose hold path starts elsewhere than its setup path shows more hold slack, and through the fast view such an
    # output shows more setup slack; that is noted, not failed.
    # An input's figure at sign-off comes only from the endpoints where it is the worst start, so it can lie above
    # the input's own worst slack. There only the Liberty's excess over sign-off is bounded.
    def compare_slacks(self, view, direction, side, check, model, signoff, directions, credit):
        pairs = []
        for (port, kind, delay), theirs in sorted(model.items()):
            if kind == direction and delay == side and (port, side) in signoff:
                pairs.append((port, theirs, signoff[(port, side)]))
        for port, delay in sorted(signoff):
            if delay == side and directions.get(port) == direction and (port, direction, side) not in model:
                self.fail(f"timing {view}: sign-off times {check} at {port}, the Liberty has no arc there")
        label = f"timing {view}: {check} at {len(pairs)} {direction}s"
        if not pairs:
            self.fail(f"{label}: no port could be compared")
            return
        if direction == "input":
            offset, low, high = 0.0, None, self.args.input_ps
        else:
            offset = statistics.median(theirs - ours for _, theirs, ours in pairs)
            low, high = -self.args.tolerance_ps - credit, self.args.tolerance_ps
            if abs(offset) > self.args.offset_ps:
                self.fail(f"{label}: the Liberty is {offset:+.1f} ps from sign-off, more than {self.args.offset_ps} ps")
        kept = "min" if view == "ss" else "max"
        above = []
        for port, theirs, ours in pairs:
            residue = theirs - ours - offset
            text = f"{port} has {theirs:.1f} ps through the Liberty and {ours:.1f} ps at sign-off"
            if low is not None and residue < low or residue > high and not (direction == "output" and side == kept):
                limits = f"at most {high:+.1f} ps" if low is None else f"limits {low:+.1f} and {high:+.1f} ps"
                self.fail(f"{label}: {text}, {residue:+.1f} ps off {offset:+.1f} ps ({limits})")
            elif residue > high:
                above.append((residue, text))
        if direction == "input":
            farthest = max(pairs, key=lambda pair: pair[1] - pair[2])
        else:
            farthest = max(pairs, key=lambda pair: abs(pair[1] - pair[2] - offset))
        where = f"{farthest[0]} ({farthest[1]:.1f} ps through the Liberty, {farthest[2]:.1f} ps at sign-off)"
        if direction == "input":
            self.say(f"{label}: the Liberty at most {high} ps above sign-off, farthest {where}")
        else:
            self.say(f"{label}: the Liberty {offset:+.1f} ps from sign-off, outputs within {low:+.1f} and "
                     f"{high:+.1f} ps of that, farthest {where}")
        for residue, text in sorted(above, reverse=True):
            kind = "latest" if view == "ss" else "earliest"
            self.say(f"note: {label}: {text}, {residue:+.1f} ps off {offset:+.1f} ps, from the {kind} "
                     "clock-to-output")

    # GDS: one top cell, named as the design, of the LEF's size

    def check_gds(self, abstract):
        layout = klayout.db.Layout()
        try:
            layout.read(str(self.views["gds"]))
        except RuntimeError as error:
            self.fail(f"GDS: {error}")
            return
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.cell]:
            self.fail(f"GDS {self.views['gds']}: top cells {tops}, expected [{self.cell}]")
            return
        box = layout.top_cell().dbbox()
        size = (round(box.width(), 4), round(box.height(), 4))
        origin = (round(box.left, 4), round(box.bottom, 4))
        expected = (abstract["width"], abstract["height"])
        if size != expected or origin != (0, 0):
            self.fail(f"GDS: {self.cell} spans {size[0]} x {size[1]} um from {origin}, the LEF {expected[0]} x "
                      f"{expected[1]} um from (0, 0)")
        else:
            self.say(f"GDS {self.views['gds']}: top cell {self.cell}, {size[0]} x {size[1]} um from (0, 0), "
                     "as the LEF")

    def run(self):
        self.args.work.mkdir(parents=True, exist_ok=True)
        folder = self.args.views
        self.views = {"lef": folder / f"{self.cell}.lef", "gds": folder / f"{self.cell}.gds",
                      "ss": folder / f"{self.cell}_ss.lib", "ff": folder / f"{self.cell}_ff.lib"}
        present = all([self.need(path) for path in list(self.views.values()) + [self.args.design]])
        design = self.read_design() if present else None
        if design is not None:
            wrapper = self.write_wrapper(design["pins"])
            abstract = self.check_abstract(design, wrapper)
            for view in CORNERS:
                self.check_timing(view, design, wrapper)
            if abstract is not None:
                self.check_gds(abstract)
            else:
                self.fail("GDS: not compared, because the LEF could not be read")
        verdict = "READ_BACK PASS" if self.failures == 0 else f"READ_BACK FAIL ({self.failures} failures)"
        self.say(verdict)
        if self.args.report:
            self.args.report.parent.mkdir(parents=True, exist_ok=True)
            self.args.report.write_text("\n".join(self.lines) + "\n")
        return 0 if self.failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="wge_tile or wge_top")
    parser.add_argument("--views", required=True, type=Path, help="folder of CELL.lef, CELL.gds, CELL_ss.lib, CELL_ff.lib")
    parser.add_argument("--design", required=True, type=Path, help="the level's final database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--signoff-timing", required=True, type=Path,
                        help="sign-off's timing folder of the functional mode, with SS/ and FF/")
    parser.add_argument("--driver-libs-ss", nargs="+", required=True, help="Liberty of the SDC's driving cell")
    parser.add_argument("--driver-libs-ff", nargs="+", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--offset-ps", type=float, default=OFFSET_PS)
    parser.add_argument("--input-ps", type=float, default=INPUT_PS)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    return ReadBack(parser.parse_args()).run()


if __name__ == "__main__":
    sys.exit(main())
