import argparse
import json


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="a SPEF without the nets that an ECO changed or removed")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    dropped = {plain(name) for key in ("nets_changed", "nets_removed", "clock_leaves") for name in plan[key]}

    names = {}
    kept = 0
    skipped = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = plain(names.get(key, key)) in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(dropped) - skipped
    print(f"spef_drop: {kept} nets kept, {skipped} dropped; {missing} of the plan's nets had no parasitics")


if __name__ == "__main__":
    main()
