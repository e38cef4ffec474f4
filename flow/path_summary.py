#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_summary.py
# Failing endpoints grouped by unit and register
# -----------------------------------------------------------------------------

import argparse
import collections
import re

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)$")


# Ports keep their bus name, and cells outside any unit go under "top"
def unit(pin, kind):
    name = pin.split("/")[0]
    if kind in ("input", "output"):
        return "port " + re.sub(r"\[.*", "", name)
    if "." in name:
        return name.split(".")[0]
    return "top"


# A register or bus without its bit indices and Yosys suffix
def family(pin):
    name = pin.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="report_checks -format summary output")
    parser.add_argument("--families", type=int, default=25)
    args = parser.parse_args()

    paths = []
    with open(args.summary) as report:
        for line in report:
            match = LINE.match(line.strip())
            if match:
                start, start_kind, end, end_kind, slack = match.groups()
                paths.append((unit(start, start_kind), family(start),
                              unit(end, end_kind), family(end), float(slack)))
    if not paths:
        raise SystemExit(f"{args.summary}: no paths found")

    failing = [path for path in paths if path[4] < 0]
    print(f"endpoints {len(paths)}, failing {len(failing)}, "
          f"worst {min(p[4] for p in paths):.1f} ps, total {sum(p[4] for p in failing):.1f} ps")
    print()

    by_unit = collections.defaultdict(list)
    by_family = collections.defaultdict(list)
    for start_unit, start, end_unit, end, slack in failing:
        by_unit[(start_unit, end_unit)].append(slack)
        by_family[(start, end)].append(slack)

    print(f"{'from':<28} {'to':<20} {'endpoints':>9} {'worst ps':>9}")
    for (start, end), slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{start:<28} {end:<20} {len(slacks):>9} {min(slacks):>9.1f}")
    print()

    print(f"{'worst ps':>9} {'endpoints':>9}  from -> to")
    ranked = sorted(by_family.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ranked[:args.families]:
        print(f"{min(slacks):>9.1f} {len(slacks):>9}  {start} -> {end}")


if __name__ == "__main__":
    main()
