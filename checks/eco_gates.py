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

# The respin's record (reports/eco_changes.txt, written by the change
# scripts) says which spares each change took; the netlist says which spares
# have left their tie net. The two must agree: every spare off its tie net is
# recorded under exactly one change, and every recorded spare is off its tie
# net. Wiring alone cannot place every spare: a change may take a gate from
# a grid cluster that reads design nets and drives design loads, so that it
# neither drives nor reads another spare. So the wiring is a cross check: a
# spare of a change's own clusters, or one that drives or reads a spare so
# placed, must be recorded under that change.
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
    """{spare name: change} by wiring alone: a spare of a change's own clusters, or one
    that drives or is driven by a spare so placed. A spare that the wiring ties to two
    changes is placed in neither."""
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
        for name in sorted(inputs.keys() - change_of.keys()):
            reached = {change for other, change in change_of.items()
                       if outputs[other] & inputs[name] or outputs[name] & inputs[other]}
            if len(reached) == 1:
                change_of[name] = reached.pop()
                joined = True
    return change_of


def read_record(path):
    """{change: [spare names]} from the respin's lines 'NAME  COUNT cells: SPARE ...'."""
    record = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = re.match(r"^(\w+)\s+(\d+) cells:(.*)$", line)
            if not match:
                continue
            change, count, names = match.group(1), int(match.group(2)), match.group(3).split()
            if change not in CHANGES:
                raise common.CheckError(f"{path}:{number}: change {change} is not one of {', '.join(CHANGES)}")
            if change in record:
                raise common.CheckError(f"{path}:{number}: change {change} is listed twice")
            if count != len(names):
                raise common.CheckError(f"{path}:{number}: {change} counts {count} cells and names {len(names)}")
            record[change] = names
    missing = [change for change in CHANGES if change not in record]
    if missing:
        raise common.CheckError(f"{path} has no line for {', '.join(missing)}")
    return record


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
    parser.add_argument("--changes", help="the respin's record of the spares each change took "
                        "(default: reports/eco_changes.txt beside the netlist)")
    parser.add_argument("--top", default="aob")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most spare cells one change may take")
    arguments = parser.parse_args()
    changes_path = arguments.changes or os.path.join(os.path.dirname(arguments.netlist), "reports", "eco_changes.txt")

    def body(results):
        instances, alias = read_netlist(common.need_file(arguments.netlist, "netlist"), arguments.top)
        record = read_record(common.need_file(changes_path, "respin record"))
        used, spares, clusters = used_spares(instances, alias)
        shown = register_outputs(instances, alias)
        results.note(f"{spares} spare cells in {clusters} clusters")

        cells_of = {name: (name, cell, pins) for cells in used.values() for name, cell, pins in cells}
        recorded = collections.defaultdict(list)
        for change, names in record.items():
            for name in names:
                recorded[name].append(change)
        wired = attribute(used, alias)

        for change in CHANGES:
            cells = [cells_of[name] for name in record[change] if name in cells_of]
            flops = sum(1 for _, cell, _ in cells if cell.startswith("SDF"))
            kinds = collections.Counter(SPARE.match(name).group(2) for name, _, _ in cells)
            summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
            results.line(f"{change} spare cells", f"{len(cells) - flops} gates, {flops} flops",
                         f"at most {arguments.limit}", 0 < len(record[change]) <= arguments.limit)
            others = sorted({SPARE.match(name).group(1) for name, _, _ in cells} - set(CHANGES[change]))
            if others:
                results.note(f"{change} takes spares from clusters {', '.join(others)} as well")
            alone = [name for name, _, _ in cells if name not in wired]
            if alone:
                results.note(f"{change}: the record alone places {', '.join(alone)} (it neither drives "
                             "nor reads a spare that the wiring places)")
            if summary:
                print(f"  {summary}")
            for name, cell, pins in cells:
                wiring = " ".join(f"{pin}={shown.get(canonical(net, alias), canonical(net, alias))}"
                                  for pin, net in sorted(pins.items()) if pin not in SCAN_PINS)
                print(f"  {name:<20} {cell:<22} {wiring}")

        loose = sorted(cells_of.keys() - recorded.keys())
        results.line("spares in no change", str(len(loose)), "0", not loose)
        for name in loose:
            print(f"  {name}")

        twice = sorted(name for name, owners in recorded.items() if len(owners) > 1)
        results.line("spares in two changes", str(len(twice)), "0", not twice)
        for name in twice:
            print(f"  {name}: {', '.join(recorded[name])}")

        idle = sorted(name for name in recorded if name not in cells_of)
        results.line("recorded spares on the tie net", str(len(idle)), "0", not idle)
        for name in idle:
            print(f"  {name}" + ("" if SPARE.match(name) else " (not a spare cell)"))

        crossed = sorted(name for name, change in wired.items() if change not in recorded.get(name, [change]))
        results.line("spares wired to another change", str(len(crossed)), "0",
                     not crossed)
        for name in crossed:
            print(f"  {name}: recorded in {', '.join(recorded[name])}, wired to {wired[name]}")

    common.run("eco_gates", body)


if __name__ == "__main__":
    main()
