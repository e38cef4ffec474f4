#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_estimate.py
# Static drop on the floorplan grid, fed from bumps
# -----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

RAILS = {"VDD": "POWER", "VSS": "GROUND"}


# ---------------------------------------------------------------- bumps

def bump_centres(die, pitch, offset):
    """Bump centres of one rail over the die, on a square grid."""
    x0, y0, x1, y1 = die
    centres = []
    x = x0 + offset[0] - pitch * math.ceil(offset[0] / pitch)
    while x <= x1 + pitch:
        y = y0 + offset[1] - pitch * math.ceil(offset[1] / pitch)
        while y <= y1 + pitch:
            centres.append((x, y))
            y += pitch
        x += pitch
    return centres


def feed_from_bumps(block, net, layer_name, centres, pad):
    """Replaces the net's block pins by the pieces of its top straps under each pad."""
    import odb
    dbu = block.getDbUnitsPerMicron()
    straps = [wire for swire in net.getSWires() for wire in swire.getWires()
              if not wire.isVia() and wire.getTechLayer().getName() == layer_name]
    if not straps:
        raise common.CheckError(f"{net.getName()} has no {layer_name} straps")
    terms = list(net.getBTerms())
    if not terms:
        terms = [odb.dbBTerm.create(net, net.getName())]
    for term in terms:
        for pin in list(term.getBPins()):
            odb.dbBPin.destroy(pin)

    layer = straps[0].getTechLayer()
    points = 0
    for x, y in centres:
        half = pad / 2 * dbu
        square = (int((x * dbu) - half), int((y * dbu) - half), int((x * dbu) + half), int((y * dbu) + half))
        for strap in straps:
            piece = (max(square[0], strap.xMin()), max(square[1], strap.yMin()),
                     min(square[2], strap.xMax()), min(square[3], strap.yMax()))
            if piece[0] < piece[2] and piece[1] < piece[3]:
                pin = odb.dbBPin.create(terms[0])
                odb.dbBox.create(pin, layer, *piece)
                pin.setPlacementStatus("FIRM")
                points += 1
    return points


# ---------------------------------------------------------------- power

def assign_power(design, block, macro_mw, density):
    """Macros get their fixed power, and logic power follows cell area.

    Before placement the taps stand in for the logic, because they are the
    only placed cells and are spread evenly over every row."""
    def area(master):
        return common.microns(block, master.getWidth()) * common.microns(block, master.getHeight())

    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not common.is_physical_only(inst.getMaster())]
    taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP" and inst.isPlaced()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cell_area = sum(area(inst.getMaster()) for inst in cells)
    logic_w = cell_area * 1e-6 * density
    placed = [inst for inst in cells if inst.isPlaced()]

    powers = {}
    if cells and len(placed) == len(cells):
        carriers = "placed cells"
        for inst in placed:
            powers[inst] = logic_w * area(inst.getMaster()) / cell_area
    elif taps:
        carriers = f"{len(taps)} taps"
        for inst in taps:
            powers[inst] = logic_w / len(taps)
    else:
        raise common.CheckError("neither placed cells nor taps to carry the logic power")
    for inst in macros:
        powers[inst] = macro_mw * 1e-3
    return powers, cell_area, logic_w, len(macros), carriers


# ---------------------------------------------------------------- solve

def solve(design, block, rail, powers, scale, folder):
    """Node voltages of one rail, by instance pin, with every power scaled."""
    for inst, watts in powers.items():
        common.tcl(design, f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {watts * scale:.6e}")
    path = os.path.join(folder, f"{rail}_{int(scale)}.csv")
    common.tcl(design, f"analyze_power_grid -net {rail} -voltage_file {path}")
    voltages = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            voltages[(row["Instance"], row["X location"], row["Y location"])] = float(row["Voltage"])
    if not voltages:
        raise common.CheckError(f"analyze_power_grid wrote no voltage for {rail}")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="floorplan database with the power grid")
    parser.add_argument("--supply", type=float, default=0.70, help="V, the kit's nominal")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    parser.add_argument("--macro-mw", type=float, default=1.5)
    # About 14,000 flops clocked at 1 GHz dominate the logic power, and 4 W per
    # mm2 of cell area allows them about 2.5 uW each with the tree and the data
    parser.add_argument("--density", type=float, default=4.0, help="logic W per mm2 of cell area")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um between bumps of one rail")
    parser.add_argument("--pad", type=float, default=16.0, help="um, side of a bump pad")
    parser.add_argument("--top-layer", default="M9")
    options = parser.parse_args()

    def body(results):
        tech, design, block = common.load_design(options.odb)

        # Units and the kit's wire resistance; M8 and M9 have none in the LEF
        common.tcl(design, f"read_liberty {common.KIT}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
        common.tcl(design, f"source {common.KIT}/setRC.tcl")
        common.tcl(design, "set_layer_rc -layer M8 -resistance 8.4e-3")
        common.tcl(design, "set_layer_rc -layer M9 -resistance 8.9e-3")

        powers, cell_area, logic_w, macro_count, carriers = assign_power(
            design, block, options.macro_mw, options.density)
        total_mw = sum(powers.values()) * 1e3
        print(f"logic {logic_w * 1e3:.1f} mW from {cell_area:.0f} um2 at {options.density} W/mm2 on {carriers}, "
              f"macros {macro_count} x {options.macro_mw} mW, total {total_mw:.1f} mW")

        # VDD bumps sit at the centres of a pitch grid, VSS bumps at its corners
        die = tuple(common.microns(block, v) for v in
                    (block.getDieArea().xMin(), block.getDieArea().yMin(),
                     block.getDieArea().xMax(), block.getDieArea().yMax()))
        half = options.bump_pitch / 2
        offsets = {"VDD": (half, half), "VSS": (0.0, 0.0)}

        folder = tempfile.mkdtemp(prefix="ir_estimate_")
        for rail, kind in RAILS.items():
            net = block.findNet(rail)
            if net is None or net.getSigType() != kind:
                raise common.CheckError(f"no {kind.lower()} net {rail}")
            points = feed_from_bumps(block, net, options.top_layer,
                                     bump_centres(die, options.bump_pitch, offsets[rail]), options.pad)
            if points == 0:
                raise common.CheckError(f"no {rail} bump pad covers a {options.top_layer} strap")
            common.tcl(design, f"set_pdnsim_net_voltage -net {rail} -voltage "
                               f"{options.supply if rail == 'VDD' else 0.0}")

            # With the grid's own full-length pins, PSM left macro supply nodes
            # 0.2 V low with no current anywhere. The grid is linear, so any such
            # offset is measured with every power at zero and taken out.
            idle = solve(design, block, rail, powers, 0, folder)
            loaded = solve(design, block, rail, powers, 1, folder)
            drops = {key: abs(loaded[key] - idle[key]) for key in loaded if key in idle}
            offset = max(abs(value - (options.supply if rail == "VDD" else 0.0)) for value in idle.values())

            macro_names = {inst.getName() for inst in powers if inst.getMaster().isBlock()}
            for group, keys in (("cells", [k for k in drops if k[0] not in macro_names]),
                                ("macros", [k for k in drops if k[0] in macro_names])):
                if not keys:
                    raise common.CheckError(f"no {group} node on {rail}")
                worst = max(keys, key=drops.get)
                percent = 100 * drops[worst] / options.supply
                results.line(f"{rail} drop at {group}", f"{drops[worst] * 1e3:.1f} mV, {percent:.2f} %",
                             f"at most {options.limit:.0f} %", percent <= options.limit)
                results.note(f"worst {group} node {worst[0]} at ({float(worst[1]):.0f}, {float(worst[2]):.0f})")
            results.note(f"{rail} fed at {points} points, offset with no current {offset * 1e3:.0f} mV")

    common.run("ir_estimate", body)


if __name__ == "__main__":
    common.reenter_openroad()
    main()
