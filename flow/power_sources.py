#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py
# Bump feed points on the M9 straps for sign-off
# -----------------------------------------------------------------------------

import argparse
import os
import sys

# VDD bumps sit at the centres of the 50 um grid and VSS bumps at its corners,
# as in the floorplan drop estimate. Each bump feeds the M9 straps of its own
# rail under its 16 um pad, one point at the middle of each covered piece.
PITCH = 50.0
PAD = 16.0
OFFSETS = {"VDD": (PITCH / 2, PITCH / 2), "VSS": (0.0, 0.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database with the supply mesh")
    parser.add_argument("--layer", default="M9")
    options = parser.parse_args()

    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu

    for rail, (offset_x, offset_y) in OFFSETS.items():
        net = block.findNet(rail)
        straps = [wire for swire in net.getSWires() for wire in swire.getWires()
                  if not wire.isVia() and wire.getTechLayer().getName() == options.layer]
        if not straps:
            sys.exit(f"{rail} has no {options.layer} straps")
        points = []
        x = offset_x
        while x <= width + PAD / 2:
            y = offset_y
            while y <= height + PAD / 2:
                x0, y0, x1, y1 = (x - PAD / 2) * dbu, (y - PAD / 2) * dbu, (x + PAD / 2) * dbu, (y + PAD / 2) * dbu
                for strap in straps:
                    low_x, low_y = max(x0, strap.xMin()), max(y0, strap.yMin())
                    high_x, high_y = min(x1, strap.xMax()), min(y1, strap.yMax())
                    if low_x < high_x and low_y < high_y:
                        points.append((round((low_x + high_x) / 2 / dbu, 3), round((low_y + high_y) / 2 / dbu, 3)))
                y += PITCH
            x += PITCH
        if not points:
            sys.exit(f"no {rail} bump covers a {options.layer} strap")
        entries = ", ".join(f'["{options.layer}", {px}, {py}]' for px, py in points)
        print(f"sources.{rail} = [{entries}]")


if __name__ == "__main__":
    if "openroad" not in sys.modules and os.environ.get("POWER_SOURCES_INNER") != "1":
        os.environ["POWER_SOURCES_INNER"] = "1"
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(sys.argv[0])] + sys.argv[1:])
    main()
