#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_distance.py
# Farthest core point from each kind of spare
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

# The kit has no two-input mux, so an AO22 stands in for the mux spare by
# default. Each kind can be given another master pattern with --kind.
KINDS = {
    "NAND2": "NAND2x*",
    "NOR2":  "NOR2x*",
    "INV":   "INVx*",
    "AOI22": "AOI22x*",
    "MUX2":  "AO22x*",
    "XOR2":  "XOR2x*",
    "scan flop": "SDFHx*",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of spare cells")
    parser.add_argument("--limit", type=float, default=25.0, help="um")
    parser.add_argument("--step", type=float, default=1.0, help="sample grid in um")
    parser.add_argument("--kind", action="append", default=[], metavar="NAME=PATTERN",
                        help="master pattern of a spare kind")
    options = parser.parse_args()

    kinds = dict(KINDS)
    for item in options.kind:
        name, _, pattern = item.partition("=")
        if not pattern:
            parser.error(f"--kind {item}: expected NAME=PATTERN")
        kinds[name] = pattern

    def body(results):
        tech, design, block = common.load_design(options.odb)

        # Spare centres by kind
        centres = {name: [] for name in kinds}
        spares = 0
        for inst in block.getInsts():
            if not inst.getName().startswith(options.prefix):
                continue
            spares += 1
            if not inst.isPlaced():
                raise common.CheckError(f"spare {inst.getName()} is not placed")
            master = inst.getMaster().getName()
            matched = [name for name, pattern in kinds.items() if fnmatch.fnmatch(master, pattern)]
            if not matched:
                raise common.CheckError(f"spare {inst.getName()} is a {master}, which is no spare kind")
            box = inst.getBBox()
            centre = (common.microns(block, box.xMin() + box.xMax()) / 2,
                      common.microns(block, box.yMin() + box.yMax()) / 2)
            centres[matched[0]].append(centre)
        if spares == 0:
            raise common.CheckError(f"no instance is named {options.prefix}*")
        print(f"{spares} spare cells named {options.prefix}*")

        # Sample points over the whole core, macros included
        core = block.getCoreArea()
        x0, y0 = common.microns(block, core.xMin()), common.microns(block, core.yMin())
        x1, y1 = common.microns(block, core.xMax()), common.microns(block, core.yMax())
        columns = int(math.floor((x1 - x0) / options.step)) + 1
        rows = int(math.floor((y1 - y0) / options.step)) + 1
        xs = [min(x0 + i * options.step, x1) for i in range(columns)] + [x1]
        ys = [min(y0 + j * options.step, y1) for j in range(rows)] + [y1]

        for name, points in centres.items():
            if not points:
                results.line(f"{name} ({kinds[name]})", "none placed", f"at most {options.limit:.1f} um", False)
                continue
            worst = 0.0
            worst_at = (x0, y0)
            for x in xs:
                column = [(px - x) ** 2 for px, _ in points]
                for y in ys:
                    nearest = min(dx + (py - y) ** 2 for dx, (_, py) in zip(column, points))
                    if nearest > worst:
                        worst = nearest
                        worst_at = (x, y)
            worst = math.sqrt(worst)
            results.line(f"{name} ({len(points)} placed)", f"{worst:.1f} um at ({worst_at[0]:.0f}, {worst_at[1]:.0f})",
                         f"at most {options.limit:.1f} um", worst <= options.limit)

    common.run("spare_distance", body)


if __name__ == "__main__":
    common.reenter_openroad()
    main()
