#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_report.py
# Cell counts, area and Vt shares of a netlist
# -----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
TIES = ("TIEHI", "TIELO")
FLOPS = ("DFF", "SDF", "ICG", "DHL", "DLL")


def lef_areas():
    areas = {}
    for path in glob.glob(os.path.join(KIT, "lef", "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    areas[master] = float(words[1]) * float(words[3])
                    master = None
    return areas


def flavour(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float,
                        help="fail when SLVT cells exceed this share of all cells")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    areas = lef_areas()

    counts = collections.Counter()
    area = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in areas or master.startswith(PHYSICAL):
            continue
        if master.startswith("fakeram"):
            kind = "macros"
        elif master.startswith(FLOPS):
            kind = "flops and clock gates"
        elif master.startswith(BUFFERS):
            kind = "buffers"
        elif master.startswith(INVERTERS):
            kind = "inverters"
        elif master.startswith(TIES):
            kind = "ties"
        else:
            kind = "logic"
        counts[kind] += 1
        area[kind] += areas[master]
        if kind != "macros":
            counts["cells"] += 1
            area["cells"] += areas[master]
            counts[flavour(master)] += 1
        if kind not in ("macros", "buffers", "ties"):
            counts["cells without buffers and ties"] += 1
            area["cells without buffers and ties"] += areas[master]

    if counts["cells"] == 0:
        sys.exit(f"{args.netlist}: no kit cells found")

    groups = ("logic", "flops and clock gates", "inverters", "buffers", "ties", "cells",
              "cells without buffers and ties", "macros")
    print(f"{'group':<32} {'count':>8} {'area um2':>12}")
    for kind in groups:
        print(f"{kind:<32} {counts[kind]:>8} {area[kind]:>12.1f}")
    print()
    print(f"{'flavour':<32} {'count':>8} {'share %':>12}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<32} {counts[name]:>8} {100.0 * counts[name] / counts['cells']:>12.1f}")

    slvt_pct = 100.0 * counts["SLVT"] / counts["cells"]
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        sys.exit(f"SLVT share {slvt_pct:.1f}% exceeds {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
