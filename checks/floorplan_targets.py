#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_targets.py
# Floorplan, pin, macro, scan and layer targets
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
import utilization  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PIN_SIDES = {
    "west":  ["pcie_*", "dmaw_out*"],
    "east":  ["tp_*", "dmaw_in*"],
    "north": ["ahb_*", "clk_*", "rst_*", "scan_*", "test_mode"],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ---------------------------------------------------------------- flow settings

def make_setting(path, name):
    """The value of 'export NAME = VALUE' or '?=' in a make fragment, or None."""
    if not os.path.isfile(path):
        return None
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*[?:]?=\s*(\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            return match.group(1)
    return None


def tcl_setting(path, name):
    if not os.path.isfile(path):
        raise common.CheckError(f"{path} is missing")
    for line in open(path):
        match = re.match(rf"^\s*set\s+{name}\s+(\S+)", line)
        if match:
            return float(match.group(1))
    raise common.CheckError(f"{path} sets no {name}")


def floorplan_report(path):
    """Macro name to orientation, from the floorplan stage's report."""
    if not os.path.isfile(path):
        raise common.CheckError(f"floorplan report {path} is missing")
    orientations = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[1] in common.MACROS:
            orientations[fields[0]] = fields[4]
    if not orientations:
        raise common.CheckError(f"{path} lists no macro")
    return orientations


# ---------------------------------------------------------------- geometry

def box_um(block, box):
    return tuple(common.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bloat(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_face(block, inst, macro_box):
    """The macro edge nearest the bounding box of its signal pins."""
    boxes = [box_um(block, iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not boxes:
        return None
    pins = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    distances = {
        "west":  pins[0] - macro_box[0],
        "east":  macro_box[2] - pins[2],
        "south": pins[1] - macro_box[1],
        "north": macro_box[3] - pins[3],
    }
    return min(distances, key=distances.get)


def free_space(face, macro_box, core, others):
    """Distance from the pin edge to the core edge or the next macro in front of it."""
    x0, y0, x1, y1 = macro_box
    if face == "west":
        gap = x0 - core[0]
        blockers = [o[2] for o in others if o[2] <= x0 and o[1] < y1 and y0 < o[3]]
        return min([gap] + [x0 - edge for edge in blockers])
    if face == "east":
        gap = core[2] - x1
        blockers = [o[0] for o in others if o[0] >= x1 and o[1] < y1 and y0 < o[3]]
        return min([gap] + [edge - x1 for edge in blockers])
    if face == "south":
        gap = y0 - core[1]
        blockers = [o[3] for o in others if o[3] <= y0 and o[0] < x1 and x0 < o[2]]
        return min([gap] + [y0 - edge for edge in blockers])
    gap = core[3] - y1
    blockers = [o[1] for o in others if o[1] >= y1 and o[0] < x1 and x0 < o[2]]
    return min([gap] + [edge - y1 for edge in blockers])


# ---------------------------------------------------------------- netlist tracing

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_buffer_or_inverter(master):
    return master.getName().startswith(("BUF", "INV", "HB"))


def clock_port(net):
    """The clock port behind a register's clock net, through buffers and clock gates."""
    for _ in range(32):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        inst = driver(net)
        if inst is None:
            return None
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer_or_inverter(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_successors(net, port_out):
    """SI pins and the scan_out port reached from a net through buffers and
    inverters, however long the repeater string that repair put on a link."""
    found = []
    reaches_port = False
    frontier = [net]
    visited = set()
    while frontier:
        following = []
        for current in frontier:
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            if port_out in current.getBTerms():
                reaches_port = True
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if iterm.getMTerm().getName() == "SI" and master.getName().startswith("SDF"):
                    found.append(inst)
                elif is_buffer_or_inverter(master):
                    following.append(inst.findITerm("Y").getNet())
        frontier = following
    return found, reaches_port


def trace_chain(block, chain):
    """The scan flops from scan_in[chain] to scan_out[chain], in order."""
    port_in = block.findBTerm(f"scan_in[{chain}]")
    port_out = block.findBTerm(f"scan_out[{chain}]")
    if port_in is None or port_out is None:
        raise common.CheckError(f"scan_in[{chain}] or scan_out[{chain}] is not a port")
    net = port_in.getNet()
    flops = []
    seen = set()
    while True:
        if net is None:
            return flops, "the chain ends on an open net"
        successors, reaches_port = scan_successors(net, port_out)
        if reaches_port and not successors:
            return flops, None
        if len(successors) != 1:
            where = flops[-1].getName() if flops else f"scan_in[{chain}]"
            return flops, f"{where} leads to {len(successors)} SI pins"
        flop = successors[0]
        if flop.getName() in seen:
            return flops, f"the chain loops at {flop.getName()}"
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


# ---------------------------------------------------------------- check

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database after the scan swap (default: scan.odb beside the placed one)")
    parser.add_argument("--report", help="floorplan report (default: reports/floorplan.txt beside the database)")
    parser.add_argument("--flow-dir", default=os.path.join(PROJECT, "flow"))
    parser.add_argument("--utilization", nargs=2, type=float, default=[50.0, 56.0], metavar=("MIN", "MAX"))
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    # Synthesis names each synchronizer's second set flop after the
    # reset_asserted output that it drives
    parser.add_argument("--async-flops", nargs="+",
                        default=["*reset_sync.assert_stage1*", "*reset_sync.reset_asserted*"],
                        help="instance patterns of the only flops that may stay off the chains")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--unstitched", action="store_true", help="skip the chains on a database before stitching")
    parser.add_argument("--top-layer", default="M7")
    options = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(options.odb))
    floorplan_odb = options.floorplan or os.path.join(folder, "scan.odb")
    report = options.report or os.path.join(folder, "reports", "floorplan.txt")

    def body(results):
        tech, design, block = common.load_design(options.odb)

        # Utilization at the floorplan
        plan_tech, plan_design, plan_block = common.load_design(floorplan_odb)
        percent, _, _ = utilization.measure(plan_block)
        low, high = options.utilization
        results.line("utilization at the floorplan", f"{percent:.1f} %", f"{low:.0f} to {high:.0f} %",
                     low <= percent <= high)

        # Core shape
        core = box_um(block, block.getCoreArea())
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = height / width
        limit = options.aspect * options.aspect_tolerance
        results.line("core height over width", f"{aspect:.3f} ({width:.1f} x {height:.1f})",
                     f"{options.aspect} +- {100 * options.aspect_tolerance:.0f} %",
                     abs(aspect - options.aspect) <= limit)

        # Macro keep-outs
        halo = tcl_setting(os.path.join(options.flow_dir, "common.tcl"), "macro_halo")
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        if not macros:
            raise common.CheckError("the database holds no macro")
        # Only rows are held to the keep-out. Global placement does not legalize, so
        # its cells may float into a halo, and detailed placement puts cells in rows only.
        rows = [box_um(block, row.getBBox()) for row in block.getRows()]
        intruded = []
        epsilon = 0.0005
        for inst in macros:
            keep_out = bloat(bloat(box_um(block, inst.getBBox()), halo), -epsilon)
            if any(overlaps(keep_out, row) for row in rows):
                intruded.append(inst.getName())
        results.line(f"keep-outs of {halo} um around macros", f"{len(macros) - len(intruded)} of {len(macros)} clear",
                     "every macro", not intruded)
        for name in intruded:
            results.note(f"rows reach into the keep-out of {name}")

        # Pin sides
        misplaced = []
        checked = 0
        for bterm in block.getBTerms():
            name = bterm.getName()
            side = [edge for edge, patterns in PIN_SIDES.items() if any(fnmatch.fnmatch(name, p) for p in patterns)]
            if not side or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            checked += 1
            placed, x, y = bterm.getFirstPinLocation()
            if not placed:
                misplaced.append(f"{name} (not placed)")
                continue
            die = box_um(block, block.getDieArea())
            x, y = common.microns(block, x), common.microns(block, y)
            found = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                     "south": abs(y - die[1]), "north": abs(die[3] - y)}
            if min(found, key=found.get) != side[0]:
                misplaced.append(f"{name} ({min(found, key=found.get)})")
        results.line("pins on their edges", f"{checked - len(misplaced)} of {checked}", "west, east, north as planned",
                     checked > 0 and not misplaced)
        for item in misplaced[:10]:
            results.note(f"pin {item} is on the wrong edge")

        # DMA band pins face each other
        worst = -1.0
        worst_bit = None
        for bit in range(608):
            entry = block.findBTerm(f"dmaw_in[{bit}]")
            exit_pin = block.findBTerm(f"dmaw_out[{bit}]")
            if entry is None or exit_pin is None:
                raise common.CheckError(f"dmaw_in[{bit}] or dmaw_out[{bit}] is not a port")
            layer = entry.getBPins()[0].getBoxes()[0].getTechLayer()
            pitch = common.microns(block, layer.getPitch())
            offset = abs(common.microns(block, entry.getFirstPinLocation()[2] - exit_pin.getFirstPinLocation()[2]))
            if offset / pitch > worst:
                worst, worst_bit = offset / pitch, bit
        results.line("dmaw_out[i] level with dmaw_in[i]", f"{worst:.2f} tracks (bit {worst_bit})", "within 1 track",
                     worst <= 1.0)

        # Macro orientation and pin faces
        planned = floorplan_report(report)
        boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
        wrong = []
        for inst in macros:
            name = inst.getName()
            orientation = str(inst.getOrient())
            if planned.get(name) != orientation:
                wrong.append(f"{name} is {orientation}, planned {planned.get(name)}")
                continue
            face = pin_face(block, inst, boxes[name])
            if face is None:
                wrong.append(f"{name} has no signal pin")
                continue
            others = [box for other, box in boxes.items() if other != name]
            space = free_space(face, boxes[name], core, others)
            if space < 2.0:
                wrong.append(f"{name} faces {face} with {space:.2f} um in front of its pins")
        results.line("macro orientation and pin faces", f"{len(macros) - len(wrong)} of {len(macros)}",
                     "as planned, 2 um free", not wrong and len(planned) == len(macros))
        for item in wrong:
            results.note(item)

        # Flops
        scan_flops = []
        off_chain = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
                continue
            if master.getName().startswith("SDFH"):
                scan_flops.append(inst)
            elif not (master.getName().startswith("DFFASRHQN")
                      and any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in options.async_flops)):
                off_chain.append(f"{inst.getName()} ({master.getName()})")
        results.line("flops that are scan flops", f"{len(scan_flops)}, {len(off_chain)} other",
                     "all but the asynchronous pairs", not off_chain and scan_flops)
        for item in off_chain[:10]:
            results.note(f"not a scan flop: {item}")

        # Scan chains
        if options.unstitched:
            results.note("scan chains skipped before stitching")
        else:
            on_chains = 0
            faults = []
            lengths = []
            for chain in range(options.chains):
                flops, fault = trace_chain(block, chain)
                lengths.append(len(flops))
                on_chains += len(flops)
                if fault:
                    faults.append(f"chain {chain}: {fault}")
                    continue
                if not flops:
                    faults.append(f"chain {chain} is empty")
                    continue
                wanted = "clk_fabric" if chain == options.chains - 1 else "clk_core"
                strangers = [f.getName() for f in flops if clock_port(f.findITerm("CLK").getNet()) != wanted]
                if strangers:
                    faults.append(f"chain {chain} holds {len(strangers)} flops not on {wanted}, such as {strangers[0]}")
            if on_chains != len(scan_flops):
                faults.append(f"{len(scan_flops) - on_chains} scan flops are on no chain")
            results.line(f"{options.chains} scan chains", f"{min(lengths)} to {max(lengths)} flops, {on_chains} in all",
                         f"15 on clk_core, last on clk_fabric", not faults)
            for item in faults[:10]:
                results.note(item)

        # Routing layers
        import odb
        top = options.top_layer
        setting = make_setting(os.path.join(options.flow_dir, "config.mk"), "MAX_ROUTING_LAYER")
        source = "flow/config.mk"
        if setting is None:
            setting = make_setting(os.path.join(common.KIT, "config.mk"), "MAX_ROUTING_LAYER")
            source = "platform default"
        if setting not in LAYER_ORDER:
            raise common.CheckError(f"no top routing layer found in the flow settings ({setting})")
        layers = [setting]

        # A database that has its own limit set holds a lower one than the technology's top
        tech_top = tech.getDB().getTech().getRoutingLayerCount()
        database_top = block.getMaxRoutingLayer()
        if 0 < database_top < tech_top:
            layers.append(tech.getDB().getTech().findRoutingLayer(database_top).getName())
            source += ", database"

        high_pins = sorted({b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                            for pin in b.getBPins() for box in pin.getBoxes()
                            if LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index(top)})
        high_nets = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index(top):
                    high_nets.append(net.getName())
                    break
                operation = decoder.next()
        highest = max(layers, key=LAYER_ORDER.index)
        passed = LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top) and not high_pins and not high_nets
        results.line("signal routing layers", f"up to {highest} ({source})", f"M1 to {top}", passed)
        for name in high_pins[:5]:
            results.note(f"pin {name} lies above {top}")
        for name in high_nets[:5]:
            results.note(f"net {name} is routed above {top}")

    common.run("floorplan_targets", body)


if __name__ == "__main__":
    common.reenter_openroad()
    main()
