#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# utilization.py
# Cells, taps and macros over the core area
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402


def measure(block):
    """Percent of the core covered by every instance but fill."""
    core = block.getCoreArea()
    core_area = common.microns(block, core.dx()) * common.microns(block, core.dy())
    if core_area <= 0:
        raise common.CheckError("the database has no core area")

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("FILLER") or master.getType() == "CORE_SPACER":
            continue
        area = common.microns(block, master.getWidth()) * common.microns(block, master.getHeight())
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or name.startswith("TAPCELL"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    return 100.0 * sum(areas.values()) / core_area, areas, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    options = parser.parse_args()

    def body(results):
        tech, design, block = common.load_design(options.odb)
        percent, areas, core_area = measure(block)
        print(f"core {core_area:.1f} um2, cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
              f"macros {areas['macros']:.1f} um2")
        low = options.target - options.tolerance
        high = options.target + options.tolerance
        results.line("utilization", f"{percent:.1f} %", f"{low:.1f} to {high:.1f} %", low <= percent <= high)

    common.run("utilization", body)


if __name__ == "__main__":
    common.reenter_openroad()
    main()
