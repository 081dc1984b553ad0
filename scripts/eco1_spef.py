import argparse
import re


def net_blocks(path):
    """D_NET blocks of a SPEF file: name -> text, in order."""
    blocks = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                lines = [line]
            elif name is not None:
                lines.append(line)
                if line.startswith("*END"):
                    blocks[name] = "".join(lines) + "\n"
                    name = None
    if name is not None:
        raise SystemExit(f"eco1_spef: {path} ends inside the net {name}")
    return blocks


def units(path):
    """The unit lines of a SPEF header, which the merged file takes from the base."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
                break
            if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER")):
                found[line.split()[0]] = " ".join(line.split()[1:])
    return found


def main():
    parser = argparse.ArgumentParser(description="Released extraction with the ECO's estimated nets in place of their"
                                     " released wires")
    parser.add_argument("--base", required=True, help="SPEF of the released routed database")
    parser.add_argument("--nets", required=True, help="SPEF of the estimated nets, names written out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if units(args.nets) != units(args.base) or len(units(args.base)) != 6:
        raise SystemExit(f"eco1_spef: units of {args.nets} ({units(args.nets)}) are not those of {args.base}"
                         f" ({units(args.base)})")
    estimated = net_blocks(args.nets)
    index = {}
    replaced = 0
    kept = 0
    with open(args.base) as base, open(args.out, "w") as out:
        section = "header"
        skip = False
        for line in base:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*"):
                match = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    index[match.group(1)] = match.group(2)
                else:
                    section = "body"
            if line.startswith("*D_NET"):
                token = line.split()[1]
                skip = index.get(token, token) in estimated
                if skip:
                    replaced += 1
                else:
                    kept += 1
            if not skip:
                out.write(line)
            if skip and line.startswith("*END"):
                skip = False
        if skip:
            raise SystemExit(f"eco1_spef: {args.base} ends inside a net")
        for text in estimated.values():
            out.write(text)
    print(f"eco1_spef: {kept} released nets kept, {replaced} replaced and {len(estimated) - replaced} added as"
          f" estimates, written to {args.out}")


if __name__ == "__main__":
    main()
