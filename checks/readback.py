#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# readback.py
# Hand-off views read back at a chip level
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CORNERS = ["SS", "TT", "FF"]
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}

# The view at the chip top must give the slack of the flat block timed the
# same way, nominal, without port drivers and with the budget counted from
# the same clock arrivals.
VIEW_TOLERANCE_PS = 1.0

# Sign-off reads the same path lower, by its 5% derates on the launch
# reference, the data path and the capture tree, and by the ports' BUFx4
# drivers, none of which the view holds. Together they stay within a tenth of
# the period.
SIGNOFF_SHARE = 0.1


# ---------------------------------------------------------------- block DEF

def read_def(path):
    """Die box and pins of the block, {name: (direction, use, {(layer, x1, y1, x2, y2)})}, in um."""
    with open(path) as handle:
        units, die, statements, statement, inside = None, None, [], [], False
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    statements.append(statement)
                    statement = []
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
    if units is None or die is None or not statements:
        raise common.CheckError(f"{path} has no units, die area or pins")

    scale = 1.0 / units
    pins = {}
    for words in statements:
        name, direction, use, shapes, pending = words[1], None, "SIGNAL", set(), []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "DIRECTION":
                direction = DIRECTIONS[words[at + 1]]
            elif word == "USE":
                use = words[at + 1]
            elif word == "LAYER":
                x1, y1, x2, y2 = (int(words[at + i]) for i in (3, 4, 7, 8))
                pending.append((words[at + 1], x1, y1, x2, y2))
                at += 9
                continue
            elif word in ("FIXED", "PLACED"):
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orientation != "N":
                    raise common.CheckError(f"pin {name} is placed {orientation}, which this script does not turn")
                for layer, x1, y1, x2, y2 in pending:
                    shapes.add((layer, *(f"{(value - origin) * scale:.3f}" for value, origin in
                                         ((x + x1, die[0]), (y + y1, die[1]), (x + x2, die[0]), (y + y2, die[1])))))
                pending = []
            at += 1
        pins[name] = (direction, use, shapes)
    size = (f"{(die[2] - die[0]) * scale:.3f}", f"{(die[3] - die[1]) * scale:.3f}")
    return size, pins


def edge_of(shapes, size):
    width, height = (float(value) for value in size)
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        if x1 <= 0.0:
            edges.add("west")
        if x2 >= width:
            edges.add("east")
        if y2 >= height:
            edges.add("north")
        if y1 <= 0.0:
            edges.add("south")
    return "+".join(sorted(edges)) or "inside"


def widths(names):
    """{port: width} from bit names, with a bus that is not 0 to N-1 given as None."""
    indices = collections.defaultdict(list)
    for name in names:
        match = BIT.match(name)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
        else:
            indices[name] = None
    found = {}
    for port, bits in indices.items():
        if bits is None:
            found[port] = 1
        elif sorted(bits) == list(range(len(bits))):
            found[port] = len(bits)
        else:
            found[port] = None
    return found


# ---------------------------------------------------------------- other views

def netlist_ports(path):
    """{bit: direction} from the port declarations of module aob."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+aob\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise common.CheckError(f"{path} has no module aob")
    ports = {}
    for direction, left, right, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(2), re.M):
        if left:
            for index in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def spef_ports(path):
    """{bit: direction} from the *PORTS section, names resolved through the name map."""
    names, ports, section = {}, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            words = line.split()
            if len(words) < 2:
                continue
            if section == "map":
                names[words[0]] = words[1].replace("\\", "")
            elif section == "ports":
                ports[names.get(words[0], words[0])] = DIRECTIONS[words[1]]
    if not ports:
        raise common.CheckError(f"{path} has no *PORTS section")
    return ports


def same_parasitics(ours, theirs):
    """Whether two SPEF files agree in every line but the date."""
    with open(ours) as first, open(theirs) as second:
        lines = (line for line in first if not line.startswith("*DATE"))
        others = (line for line in second if not line.startswith("*DATE"))
        return all(line == other for line, other in itertools.zip_longest(lines, others))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ---------------------------------------------------------------- sign-off run

def signoff_facts(path):
    """Per-endpoint slack and the constraints as the sign-off timer read them."""
    slack = collections.defaultdict(dict)
    input_delay, period, uncertainty = {}, {}, {}
    with open(common.need_file(path, "sign-off timing facts")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                _, side, check, _, value, endpoint, startpoint = fields[:7]
                if check in ("setup", "hold"):
                    key = (check, startpoint)
                    slack[key][endpoint] = min(float(value), slack[key].get(endpoint, float("inf")))
            elif fields[:2] == ["sdc", "set_input_delay"] and fields[-1].startswith("ports:"):
                side = "max" if "-max" in fields else "min"
                input_delay[(fields[-1][6:], side)] = float(fields[2])
            elif fields[:2] == ["sdc", "create_clock"]:
                period[fields[3]] = float(fields[5])
            elif fields[:2] == ["sdc", "set_clock_uncertainty"]:
                uncertainty[(fields[2][1:], fields[4])] = float(fields[3])
    return slack, input_delay, period, uncertainty


def nominal_facts(path):
    """Clock arrivals and per-port slack of the flat block without derates, in ps."""
    arrival, reference, slack = None, None, {}
    with open(common.need_file(path, "nominal port figures")) as handle:
        for words in (line.split() for line in handle):
            if words[:2] == ["arrival", "clk_core"]:
                arrival = float(words[2])
            elif words[:2] == ["reference", "clk_core"]:
                reference = (float(words[3]), float(words[4]))
            elif len(words) == 3:
                slack[(words[0], words[1])] = float(words[2])
    if arrival is None or reference is None:
        raise common.CheckError(f"{path} has no clock arrival")
    return arrival, reference, slack


# ---------------------------------------------------------------- comparisons

def compare_bits(results, label, reference, seen):
    """Names, directions and widths of signal ports against the block's DEF."""
    missing = sorted(set(reference) - set(seen))
    extra = sorted(set(seen) - set(reference))
    results.line(f"{label} port names", f"{len(missing)} missing, {len(extra)} extra",
                 f"{len(reference)} from the DEF", not missing and not extra)
    for name in (missing + extra)[:10]:
        print(f"  {label}: {name} {'missing' if name in missing else 'not in the DEF'} FAIL")
    wrong = sorted(name for name in set(reference) & set(seen) if reference[name] != seen[name])
    results.line(f"{label} directions", f"{len(wrong)} differ", "the DEF's", not wrong)
    for name in wrong[:10]:
        print(f"  {label}: {name} is {seen[name]}, {reference[name]} in the DEF FAIL")
    expected, found = widths(reference), widths(seen)
    uneven = sorted(port for port in expected if found.get(port) != expected[port])
    results.line(f"{label} widths", f"{len(uneven)} differ", f"the DEF's {len(expected)} ports", not uneven)
    for port in uneven[:10]:
        width = "absent" if port not in found else f"{found[port] or 'not 0 to N-1'} bits wide"
        print(f"  {label}: {port} is {width}, {expected[port]} in the DEF FAIL")


def chip_top(path, reference):
    """A top with the block's ports, and one instance of the block."""
    ports = widths(reference)
    uneven = sorted(port for port, bits in ports.items() if bits is None)
    if uneven:
        raise common.CheckError(f"the DEF has buses that are not numbered 0 to N-1: {', '.join(uneven)}")
    lines = ["module aob_chip (" + ", ".join(sorted(ports)) + ");"]
    for port in sorted(ports):
        bits = ports[port]
        direction = reference[port if bits == 1 else f"{port}[0]"]
        lines.append(f"  {direction} {'' if bits == 1 else f'[{bits - 1}:0] '}{port};")
    lines.append("  aob u_aob (" + ", ".join(f".{port}({port})" for port in sorted(ports)) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of one stepping")
    parser.add_argument("--lef", help="abstract to read instead of the folder's aob.lef")
    parser.add_argument("--def", dest="block_def", required=True, help="the block's final DEF")
    parser.add_argument("--signoff", required=True, help="the sign-off run of the same layout")
    parser.add_argument("--port", help="input to time; default the pcie_ input with least setup slack at SS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per corner")
    options = parser.parse_args()
    lef = options.lef or os.path.join(options.views, "aob.lef")

    def body(results):
        common.need_tool("openroad")
        for path in [lef, options.block_def, os.path.join(options.views, "aob.v"),
                     os.path.join(options.views, "aob.gds")]:
            common.need_file(path, "view")
        os.makedirs(options.work, exist_ok=True)

        # Block ports as laid out
        size, pins = read_def(options.block_def)
        signal = {name: pin[0] for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}

        # Sign-off run of this layout
        report_path = common.need_file(os.path.join(options.signoff, "report.json"), "sign-off report")
        with open(report_path) as handle:
            report = json.load(handle)
        signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.gds")]
        same = bool(signed) and signed[0] == sha256(os.path.join(options.views, "aob.gds"))
        results.line(f"sign-off run {report.get('name')}", "same GDS" if same else "other GDS",
                     "the views' GDS", same)
        facts = {corner: signoff_facts(os.path.join(options.signoff, "timing", "func", corner, "sta.tsv"))
                 for corner in CORNERS}
        slack_ss = facts["SS"][0]
        port = options.port or min(
            (min(ends.values()), start) for (check, start), ends in slack_ss.items()
            if check == "setup" and start.startswith("pcie_") and signal.get(start) == "input")[1]

        # One session a corner, one after another
        top = os.path.join(options.work, "aob_chip.v")
        chip_top(top, signal)
        nominal = {corner: nominal_facts(os.path.join(options.views, "logs", f"nominal_{corner}.txt"))
                   for corner in CORNERS}
        outputs = {}
        for corner in CORNERS:
            _, input_delay, period, uncertainty = facts[corner]
            clock = "clk_core"
            late, early = nominal[corner][1]
            if (port, "max") not in input_delay or clock not in period:
                raise common.CheckError(f"the sign-off run has no budget for {port} at {corner}")
            environment = dict(
                os.environ, READBACK_PORT=port, READBACK_LEF=lef, READBACK_TOP=top,
                READBACK_LIB=common.need_file(os.path.join(options.views, f"aob_{corner}.lib"), "view"),
                READBACK_CLOCK=clock, READBACK_PERIOD=f"{1000 * period[clock]:.1f}",
                READBACK_SETUP_UNCERTAINTY=f"{1000 * uncertainty[('setup', clock)]:.1f}",
                READBACK_HOLD_UNCERTAINTY=f"{1000 * uncertainty[('hold', clock)]:.1f}",
                READBACK_DELAY_MAX=f"{1000 * input_delay[(port, 'max')] + late:.2f}",
                READBACK_DELAY_MIN=f"{1000 * input_delay[(port, 'min')] + early:.2f}")
            try:
                session = subprocess.run(
                    ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                     os.path.join(HERE, "readback.tcl")],
                    env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=PROJECT,
                    timeout=options.timeout)
            except subprocess.TimeoutExpired:
                raise common.CheckError(f"the {corner} session ran past {options.timeout} s")
            with open(os.path.join(options.work, f"readback_{corner}.log"), "w") as handle:
                handle.write(session.stdout)
            outputs[corner] = [line.split() for line in session.stdout.splitlines()]
            if session.returncode != 0:
                tail = "\n".join(session.stdout.splitlines()[-5:])
                raise common.CheckError(f"the {corner} session failed (exit {session.returncode}):\n{tail}")

        # Abstract against the DEF
        lines = outputs["SS"]
        lef_size = next((tuple(words[1:3]) for words in lines if words[:1] == ["SIZE"]), None)
        results.line("LEF size", " x ".join(lef_size or ("none",)), " x ".join(size) + " um", lef_size == size)
        lef_pins = {}
        for words in lines:
            if words[:1] == ["LEFPIN"]:
                pin = lef_pins.setdefault(words[1], (DIRECTIONS[words[2]], words[3], set()))
                pin[2].add(tuple(words[4:9]))
        compare_bits(results, "LEF", signal,
                     {name: pin[0] for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")})
        supplies = sorted(name for name, pin in pins.items() if pin[1] in ("POWER", "GROUND"))
        unmatched = [name for name in supplies if name not in lef_pins or lef_pins[name][1] != pins[name][1]]
        results.line("LEF supply pins", ", ".join(supplies) or "none", "same use as the DEF", not unmatched)
        common_names = sorted(set(pins) & set(lef_pins))
        for label, measure in (("edges", lambda shapes: edge_of(shapes, size)),
                               ("layers", lambda shapes: " ".join(sorted({shape[0] for shape in shapes}))),
                               ("shapes", lambda shapes: sorted(shapes))):
            wrong = [name for name in common_names if measure(lef_pins[name][2]) != measure(pins[name][2])]
            results.line(f"LEF {label}", f"{len(wrong)} pins differ", f"{len(common_names)} pins", not wrong)
            for name in wrong[:10]:
                print(f"  LEF: {name} {label}: {measure(lef_pins[name][2])}, "
                      f"in the DEF {measure(pins[name][2])} FAIL")

        # Timing views, netlist and parasitics against the DEF
        for corner in CORNERS:
            compare_bits(results, f"Liberty {corner}", signal,
                         {words[1]: words[2] for words in outputs[corner]
                          if words[:1] == ["LIBPIN"] and words[1] not in supplies})
        compare_bits(results, "netlist", signal, netlist_ports(os.path.join(options.views, "aob.v")))
        for corner in CORNERS:
            spef = common.need_file(os.path.join(options.views, f"aob_{corner}.spef"), "view")
            compare_bits(results, f"SPEF {corner}", signal, spef_ports(spef))
            signed_spef = common.need_file(os.path.join(options.signoff, "parasitics", f"{corner}.spef"),
                                           "sign-off parasitics")
            same = same_parasitics(spef, signed_spef)
            results.line(f"SPEF {corner} values", "same" if same else "differ", "the sign-off extraction", same)

        # Pin map by edge
        groups = collections.defaultdict(lambda: [0, set(), float("inf"), float("-inf")])
        for name in sorted(signal):
            edge = edge_of(pins[name][2], size)
            group = groups[(BIT.sub(r"\1", name), edge)]
            group[0] += 1
            for layer, x1, y1, x2, y2 in pins[name][2]:
                group[1].add(layer)
                along = (float(x1), float(x2)) if edge in ("north", "south") else (float(y1), float(y2))
                group[2], group[3] = min(group[2], along[0]), max(group[3], along[1])
        print(f"{'port':<22} {'edge':<6} {'pins':>5} {'layers':<12} {'from um':>8} {'to um':>8}")
        for (name, edge), (count, layers, low, high) in sorted(groups.items(), key=lambda item: (item[0][1], item[1][2])):
            print(f"{name:<22} {edge:<6} {count:>5} {' '.join(sorted(layers)):<12} {low:>8.3f} {high:>8.3f}")

        # One port path at each corner
        print(f"timed path: {port} with the sign-off budget")
        for corner in CORNERS:
            arrival, (late, early), _ = nominal[corner]
            print(f"  {corner}: clk_core mean arrival {arrival:.1f} ps, budget counted from "
                  f"{late:.1f} ps for setup and {early:.1f} ps for hold (nominal, from the pin)")
        for corner in CORNERS:
            linked = any(words[:1] == ["LINKED"] for words in outputs[corner])
            results.line(f"chip top {corner}", "linked" if linked else "not linked", "one instance of aob", linked)
            signed_slack = facts[corner][0]
            flat_slack = nominal[corner][2]
            limit = 1000 * SIGNOFF_SHARE * facts[corner][2]["clk_core"]
            for words in outputs[corner]:
                if words[:1] != ["SLACK"]:
                    continue
                check, top_slack = words[1], float(words[2])
                flat = flat_slack.get((check, port))
                close = flat is not None and abs(top_slack - flat) <= VIEW_TOLERANCE_PS
                flat_text = f"{flat:.1f}" if flat is not None else "none"
                results.line(f"{check} {corner} view", f"{top_slack:.1f} ps, flat {flat_text}",
                             f"within {VIEW_TOLERANCE_PS:.0f} ps of flat", close)
                ends = signed_slack.get((check, port))
                signed = 1000 * min(ends.values()) if ends else None
                within = signed is not None and 0.0 <= top_slack - signed <= limit
                signed_text = f"{signed:.1f}" if signed is not None else "none"
                results.line(f"{check} {corner} sign-off", f"{signed_text} ps", f"0 to {limit:.0f} ps below view",
                             within)

    common.run("readback", body)


if __name__ == "__main__":
    main()
