import argparse
import sys

import odb

DECODER = odb.dbWireDecoder


def operations(wire, name):
    """The wire's encoding as a list of operations; a patch rectangle is read from the wire's data words."""
    decoder = DECODER()
    decoder.begin(wire)
    found = []
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            return found
        if opcode == DECODER.PATH:
            found.append(["path", decoder.getLayer(), None])
        elif opcode == DECODER.RULE:
            found[-1][2] = decoder.getRule()
        elif opcode == DECODER.POINT:
            found.append(["point"] + list(decoder.getPoint()[:2]))
        elif opcode == DECODER.POINT_EXT:
            found.append(["point_ext"] + list(decoder.getPoint_ext()[:3]))
        elif opcode == DECODER.TECH_VIA:
            found.append(["tech_via", decoder.getTechVia()])
        elif opcode == DECODER.RECT:
            index = decoder.getJunctionId()
            found.append(["rect"] + [wire.getData(index + offset) for offset in range(4)])
        else:
            raise SystemExit(f"eco1_wire_type: opcode {opcode} in the wire of {name} is not handled")


def plain(found):
    return [[item.getName() if hasattr(item, "getName") else item for item in operation] for operation in found]


def encode(wire, found, kind):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for operation in found:
        if operation[0] == "path":
            if operation[2] is None:
                encoder.newPath(operation[1], kind)
            else:
                encoder.newPath(operation[1], kind, operation[2])
        elif operation[0] == "point":
            encoder.addPoint(operation[1], operation[2])
        elif operation[0] == "point_ext":
            encoder.addPoint(operation[1], operation[2], operation[3], 0)
        elif operation[0] == "tech_via":
            encoder.addTechVia(operation[1])
        else:
            encoder.addRect(*operation[1:])
    encoder.end()


def main():
    parser = argparse.ArgumentParser(description="wire type of every signal net but those listed")
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--type", required=True, choices=("FIXED", "ROUTED"))
    parser.add_argument("--skip", help="file of net names whose wires are left as they are")
    args = parser.parse_args()

    skip = set(open(args.skip).read().split()) if args.skip else set()
    db = odb.read_db(odb.dbDatabase.create(), args.db)
    block = db.getChip().getBlock()
    changed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in skip:
            continue
        before = operations(wire, net.getName())
        encode(wire, before, args.type)
        after = operations(wire, net.getName())
        if plain(before) != plain(after):
            raise SystemExit(f"eco1_wire_type: the wire of {net.getName()} changed in the rewrite")
        decoder = DECODER()
        decoder.begin(wire)
        decoder.next()
        if str(decoder.getWireType()) != args.type:
            raise SystemExit(f"eco1_wire_type: {net.getName()} is {decoder.getWireType()}, not {args.type}")
        changed += 1
    print(f"eco1_wire_type: {changed} nets set to {args.type}, {len(skip)} listed nets left as they are")
    odb.write_db(db, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
