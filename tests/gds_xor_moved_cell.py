#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_xor_moved_cell.py
# The base-layer XOR fails on a layout with one moved cell
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CHECK = os.path.join(PROJECT, "checks", "gds_xor.py")

# One placement site of the kit's rows
SITE_UM = 0.054


def moved_copy(source, target):
    """Writes source with its lowest, leftmost NAND2x1 instance one site to the right."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    candidates = [instance for instance in top.each_inst()
                  if re.match(r"NAND2x1_ASAP7_75t_[LRS]+$", instance.cell.name)]
    if not candidates:
        sys.exit(f"{source} has no NAND2x1 instance to move")
    instance = min(candidates, key=lambda one: (one.bbox().bottom, one.bbox().left))
    box = instance.bbox()
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    layout.write(target)
    return f"{instance.cell.name} at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} um"


def xor(first, second, log):
    with open(log, "w") as handle:
        run = subprocess.run([sys.executable, CHECK, first, second], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return run.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser(description="the base-layer XOR on an unchanged and a moved-cell layout")
    parser.add_argument("gds", nargs="?", default=os.path.join(PROJECT, "build", "flow", "a0", "final.gds"))
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "tests", "gds_xor"))
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        print(f"gds_xor_moved_cell: cannot run: {arguments.gds} is missing")
        sys.exit(2)
    os.makedirs(arguments.work, exist_ok=True)

    moved = os.path.join(arguments.work, "moved.gds")
    what = moved_copy(arguments.gds, moved)
    print(f"moved {what} by {SITE_UM} um")

    failed = 0
    for name, second, expected in (("unchanged", arguments.gds, 0), ("moved", moved, 1)):
        status, output = xor(arguments.gds, second, os.path.join(arguments.work, f"{name}.log"))
        layers = re.findall(r"^(layer \S+) XOR +(\d+) shapes.*FAIL$", output, re.M)
        good = status == expected and (expected == 0) == (not layers)
        failed += not good
        print(f"{name:<10} exit {status} (expected {expected}), {len(layers)} layers differ  {'pass' if good else 'FAIL'}")
        for layer, count in layers:
            print(f"  {layer}: {count} shapes")

    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
