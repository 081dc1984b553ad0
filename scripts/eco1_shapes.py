import argparse
import json

import odb

from eco1_wires import wire_items


def main():
    parser = argparse.ArgumentParser(description="shapes of ECO 1 around a register for the picture: cells by kind"
                                     " and the wires of the nets that the ECO routed")
    parser.add_argument("db")
    parser.add_argument("nets", help="nets that the ECO routed (6_eco1_2_repair.nets)")
    parser.add_argument("plan", help="the edit's plan (6_eco1_1_edit.json)")
    parser.add_argument("output")
    parser.add_argument("--center", default="u_axil.open_reg", help="instance that the picture is centred on in x,"
                        " the die's edge or the south edge bounding it")
    parser.add_argument("--width-um", type=float, default=50.0, help="width of the picture, from the die's edge")
    parser.add_argument("--height-um", type=float, default=45.0, help="height of the picture, from the die's edge")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(args.nets) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    with open(args.plan) as handle:
        plan = json.load(handle)
    new_registers = set(plan["registers_added"])
    changed_registers = set(plan["registers_changed"])

    center = block.findInst(args.center)
    if center is None:
        raise SystemExit(f"eco1_shapes: no instance {args.center}")
    box = center.getBBox()
    width = int(args.width_um * dbu)
    x_mid = (box.xMin() + box.xMax()) // 2
    die = block.getDieArea()
    x0 = max(die.xMin(), x_mid - width // 2)
    x1 = x0 + width
    y0 = die.yMin()
    y1 = min(die.yMax(), y0 + int(args.height_um * dbu))

    def inside(rect):
        return rect.xMax() > x0 and rect.xMin() < x1 and rect.yMax() > y0 and rect.yMin() < y1

    shapes = {"area": [x0, y0, x1, y1], "cells": [], "wires": []}
    counts = {}
    for inst in block.getInsts():
        rect = inst.getBBox()
        master = inst.getMaster()
        if not inside(rect) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(
                ("FILLER", "TAPCELL", "DECAP")):
            continue
        name = inst.getName().replace("\\", "")
        if name.startswith("eco1_clock_pad"):
            kind = "pad"
        elif name.startswith("eco1_hold"):
            kind = "hold"
        elif name.startswith("eco1_"):
            kind = "gate"
        elif name in new_registers:
            kind = "register"
        elif name in changed_registers:
            kind = "changed"
        else:
            kind = "released"
        counts[kind] = counts.get(kind, 0) + 1
        shapes["cells"].append([kind, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()])
    widths = {layer.getName(): layer.getWidth() for layer in block.getTech().getLayers()}
    for name in routed:
        net = block.findNet(name)
        if net is None:
            continue
        for kind, item, start, *end in wire_items(net):
            if kind != "segment":
                continue
            half = widths[item] // 2
            rect = odb.Rect(min(start[0], end[0][0]) - half, min(start[1], end[0][1]) - half,
                            max(start[0], end[0][0]) + half, max(start[1], end[0][1]) + half)
            if inside(rect):
                shapes["wires"].append([item, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()])
    with open(args.output, "w") as handle:
        json.dump(shapes, handle)
    print("eco1_shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) +
          f", {len(shapes['wires'])} wire shapes of routed nets")


if __name__ == "__main__":
    main()
