#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# period_analysis.py
# Summary of the clk_core paths from period_analysis.tcl
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import statistics
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
COUNT = re.compile(r"^\d+$")
FLAVOURS = ["LVT", "RVT", "SLVT", "other"]
SETTINGS = ("# database", "# parasitics", "# clk_core")

# Lower edge of each bin in ps, the last open
BINS = [
    ("0 to -10",   -10.0),
    ("-10 to -25", -25.0),
    ("-25 to -50", -50.0),
    ("-50 to -75", -75.0),
    ("below -75",  None),
]


class InputError(Exception):
    pass


# Ports go under "port", and cells outside any unit under "top"
def unit(pin):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def number(text, where):
    if not NUMBER.match(text):
        raise InputError(f"{where}: '{text}' is not a number")
    return float(text)


def count(text, where):
    if not COUNT.match(text):
        raise InputError(f"{where}: '{text}' is not a count")
    return int(text)


def read_table(path, columns):
    """The settings lines and the split data lines of one output file."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    settings = []
    rows = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith(SETTINGS):
                settings.append(text)
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            where = f"{path}:{line_number}"
            if len(fields) != columns:
                raise InputError(f"{where}: {len(fields)} fields, not {columns}")
            rows.append((where, fields))
    return settings, rows


def read_endpoints(path):
    settings, rows = read_table(path, 3)
    endpoints = []
    # A slack that rounds to -0.00 is still failing, so the sign is read from the text
    for where, (slack, start, end) in rows:
        if not slack.startswith("-"):
            raise InputError(f"{where}: slack {slack} ps is not failing")
        endpoints.append((number(slack, where), start, end))
    return settings, endpoints


def read_paths(path):
    settings, rows = read_table(path, 12)
    paths = []
    for where, fields in rows:
        start, end, slack, launch, capture, stages, cell, wire = fields[:8]
        row = {
            "start":   start,
            "end":     end,
            "slack":   number(slack, where),
            "launch":  None if launch == "-" else number(launch, where),
            "capture": None if capture == "-" else number(capture, where),
            "stages":  count(stages, where),
            "cell":    number(cell, where),
            "wire":    number(wire, where),
            "flavours": [count(field, where) for field in fields[8:]],
        }
        if sum(row["flavours"]) != row["stages"]:
            raise InputError(f"{where}: {sum(row['flavours'])} cells by Vt, but {row['stages']} stages")
        paths.append(row)
    if not paths:
        raise InputError(f"{path} holds no path")
    return settings, paths


def spread(name, values, digits=1):
    print(f"{name:<18} {statistics.mean(values):>9.{digits}f} {min(values):>9.{digits}f} {max(values):>9.{digits}f}")


def report(folder):
    endpoint_settings, endpoints = read_endpoints(os.path.join(folder, "endpoints.txt"))
    path_settings, paths = read_paths(os.path.join(folder, "paths.txt"))
    if endpoint_settings != path_settings:
        raise InputError("endpoints.txt and paths.txt come from different runs")
    worst = min(path["slack"] for path in paths)
    if endpoints and abs(min(slack for slack, _, _ in endpoints) - worst) > 0.01:
        raise InputError("the worst path and the worst failing endpoint differ in slack")
    if not endpoints and worst < 0:
        raise InputError("paths.txt has a failing path, but endpoints.txt no failing endpoint")

    for line in endpoint_settings:
        print(line[2:])
    print()

    # ---------------------------------------------------------------- failing endpoints

    print(f"failing endpoints  {len(endpoints)}")
    print(f"WNS                {worst:.1f} ps")
    print(f"TNS                {sum(slack for slack, _, _ in endpoints):.1f} ps")
    print()

    groups = collections.defaultdict(list)
    for slack, start, end in endpoints:
        groups[(unit(start), unit(end))].append(slack)
    print(f"{'from':<20} {'to':<20} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: (min(item[1]), item[0])):
        print(f"{start:<20} {end:<20} {len(slacks):>9} {min(slacks):>9.1f} {sum(slacks):>10.1f}")
    if not groups:
        print("none")
    print()

    histogram = collections.Counter()
    for slack, _, _ in endpoints:
        for label, lower in BINS:
            if lower is None or slack >= lower:
                histogram[label] += 1
                break
    print(f"{'slack ps':<18} {'endpoints':>9}")
    for label, _ in BINS:
        print(f"{label:<18} {histogram[label]:>9}")
    print()

    # ---------------------------------------------------------------- worst paths

    # Skew is capture minus launch, so only paths between two clock pins have one
    clocked = [path for path in paths if path["launch"] is not None and path["capture"] is not None]
    print(f"worst {len(paths)} paths, {len(clocked)} between registers")
    print(f"{'':<18} {'mean':>9} {'min':>9} {'max':>9}")
    if clocked:
        spread("skew ps", [path["capture"] - path["launch"] for path in clocked])
    spread("logic stages", [path["stages"] for path in paths])
    spread("cell delay ps", [path["cell"] for path in paths])
    spread("wire delay ps", [path["wire"] for path in paths])

    totals = [sum(path["flavours"][index] for path in paths) for index in range(len(FLAVOURS))]
    cells = sum(totals)
    shares = ", ".join(f"{flavour} {100.0 * total / cells if cells else 0.0:.1f}%"
                       for flavour, total in zip(FLAVOURS, totals))
    print(f"cells by Vt        {shares} of {cells}")


def main():
    parser = argparse.ArgumentParser(description="Summary of the clk_core paths from period_analysis.tcl")
    parser.add_argument("folder", help="the folder that period_analysis.tcl wrote (ANALYSIS_OUT)")
    args = parser.parse_args()
    try:
        report(args.folder)
    except InputError as error:
        print(f"period_analysis: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
