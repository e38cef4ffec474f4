#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_gates.py
# Spare cells that each metal-only change took
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from scan_flush import canonical, read_netlist  # noqa: E402

# Each change takes its spares from the clusters placed beside the logic it
# changes. A spare of another cluster, such as a repeater on a long wire,
# counts toward the change whose spares it is wired to.
CHANGES = {
    "credit_reserve": ["credit"],
    "completer_abort": ["class", "error"],
}
LIMIT = 30

SPARE = re.compile(r"^spare_(\w+?)_(nand|nor|aoi|flop|mux|xor|inv)(\d+)$")
OUTPUTS = {"Y", "QN"}
SCAN_PINS = {"CLK", "SI", "SE"}


def used_spares(instances, alias):
    """{cluster: [(name, cell, pins)]} of the spares whose data inputs have left the tie net."""
    ties = {}
    for name, (cell, pins) in instances.items():
        if name.startswith("tielo_spare_") and "L" in pins:
            ties[name[len("tielo_spare_"):]] = canonical(pins["L"], alias)
    if not ties:
        raise common.CheckError("the netlist has no spare tie cell (tielo_spare_*)")

    used = collections.defaultdict(list)
    spares = 0
    for name, (cell, pins) in sorted(instances.items()):
        match = SPARE.match(name)
        if not match:
            continue
        spares += 1
        cluster = match.group(1)
        if cluster not in ties:
            raise common.CheckError(f"{name} has no tie cell tielo_spare_{cluster}")
        inputs = {pin: canonical(net, alias) for pin, net in pins.items() if pin not in OUTPUTS | SCAN_PINS}
        if any(net != ties[cluster] for net in inputs.values()):
            used[cluster].append((name, cell, pins))
    return used, spares, len(ties)


def attribute(used, alias):
    """{change: spares}; a spare of another cluster joins the change whose spare drives it or that it drives.
    None holds the spares that no change reaches."""
    owner = {cluster: change for change, clusters in CHANGES.items() for cluster in clusters}
    change_of, inputs, outputs = {}, {}, {}
    for cluster, cells in used.items():
        for name, cell, pins in cells:
            inputs[name] = {canonical(net, alias) for pin, net in pins.items() if pin not in OUTPUTS | SCAN_PINS}
            outputs[name] = {canonical(net, alias) for pin, net in pins.items() if pin in OUTPUTS}
            if cluster in owner:
                change_of[name] = owner[cluster]
    joined = True
    while joined:
        joined = False
        for name in inputs.keys() - change_of.keys():
            for other, change in list(change_of.items()):
                if outputs[other] & inputs[name] or outputs[name] & inputs[other]:
                    change_of[name] = change
                    joined = True
                    break
    changes = collections.defaultdict(list)
    for cluster, cells in sorted(used.items()):
        for entry in cells:
            changes[change_of.get(entry[0])].append(entry)
    return changes


def register_outputs(instances, alias):
    """Nets driven by a named register's QN, shown as the register's inverse."""
    names = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"^\\?(.+?)\$_[A-Z]+_[A-Z0-9]+_$", name)
        if match and "QN" in pins:
            names[canonical(pins["QN"], alias)] = "!" + match.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description="Spare cells that each metal-only change took")
    parser.add_argument("netlist", help="the respin's netlist, such as build/flow/b1/final.v")
    parser.add_argument("--top", default="aob")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most spare cells one change may take")
    arguments = parser.parse_args()

    def body(results):
        instances, alias = read_netlist(common.need_file(arguments.netlist, "netlist"), arguments.top)
        used, spares, clusters = used_spares(instances, alias)
        shown = register_outputs(instances, alias)
        results.note(f"{spares} spare cells in {clusters} clusters")

        changes = attribute(used, alias)
        for change in CHANGES:
            cells = changes.get(change, [])
            flops = sum(1 for _, cell, _ in cells if cell.startswith("SDF"))
            kinds = collections.Counter(SPARE.match(name).group(2) for name, _, _ in cells)
            summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
            results.line(f"{change} spare cells", f"{len(cells) - flops} gates, {flops} flops",
                         f"at most {arguments.limit}", 0 < len(cells) <= arguments.limit)
            others = sorted({SPARE.match(name).group(1) for name, _, _ in cells} - set(CHANGES[change]))
            if others:
                results.note(f"{change} takes spares from clusters {', '.join(others)} as well")
            if summary:
                print(f"  {summary}")
            for name, cell, pins in cells:
                wiring = " ".join(f"{pin}={shown.get(canonical(net, alias), canonical(net, alias))}"
                                  for pin, net in sorted(pins.items()) if pin not in SCAN_PINS)
                print(f"  {name:<20} {cell:<22} {wiring}")

        loose = changes.get(None, [])
        results.line("spares in no change", str(len(loose)), "0", not loose)
        for name, _, _ in loose:
            print(f"  {name}")

    common.run("eco_gates", body)


if __name__ == "__main__":
    main()
