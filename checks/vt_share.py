#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py
# SLVT share of standard cells
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

# A cell instance in a netlist that yosys or OpenROAD wrote
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def count_netlist(path):
    """Cell names of every instance, from a flat mapped netlist."""
    masters = collections.Counter()
    modules = set()
    with open(path) as netlist:
        text = netlist.read()
    modules.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        raise common.CheckError(f"no cell instance found in {path}")
    return masters, modules


def count_database(path):
    tech, design, block = common.load_design(path)
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or common.is_physical_only(master):
            continue
        masters[master.getName()] += 1
    return masters, set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help=".odb or flat Verilog netlist")
    parser.add_argument("--max", type=float, default=32.0, help="percent of standard cells")
    options = parser.parse_args()

    if options.design.endswith(".odb"):
        common.reenter_openroad()

    def body(results):
        common.need_file(options.design)
        if options.design.endswith(".odb"):
            masters, modules = count_database(options.design)
        else:
            masters, modules = count_netlist(options.design)

        flavours = collections.Counter()
        unknown = set()
        for name, count in masters.items():
            if name in common.MACROS or name in modules:
                continue
            if name.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            flavour = common.vt_of(name)
            if flavour is None:
                unknown.add(name)
                continue
            flavours[flavour] += count
        if unknown:
            raise common.CheckError(f"cells of no known Vt: {' '.join(sorted(unknown)[:5])}")

        cells = sum(flavours.values())
        for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
            if flavours[flavour]:
                print(f"{flavour:<6} {flavours[flavour]:>8}  {100.0 * flavours[flavour] / cells:5.1f} %")
        print(f"{'cells':<6} {cells:>8}")
        share = 100.0 * flavours["SLVT"] / cells
        results.line("SLVT share of standard cells", f"{share:.1f} %", f"at most {options.max:.0f} %",
                     share <= options.max)

    common.run("vt_share", body)


if __name__ == "__main__":
    main()
