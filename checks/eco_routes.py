#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_routes.py
# Nets whose wiring a metal-only change altered
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

NET_START = re.compile(r"^\s*- (\S+)")


def routed_nets(path):
    """{net: (pins, wiring)} from the NETS section of a DEF, the wiring being
    the statement from its first + ROUTED on, with spacing made uniform."""
    common.need_file(path, "DEF")
    statements = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(re.match(r"^NETS \d+ ;", line))
                continue
            if line.startswith("END NETS"):
                break
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                statements[name] = []
            if name is not None:
                statements[name].append(line.strip())
    if not inside:
        raise common.CheckError(f"{path} has no NETS section")
    wiring = {}
    for name, lines in statements.items():
        text = " ".join(lines)
        start = text.find("+ ROUTED")
        head = text[:text.find("+")] if "+" in text else text
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        wiring[name] = (pins, " ".join(text[start:].split()) if start >= 0 else "")
    return wiring


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring a metal-only change altered")
    parser.add_argument("start", help="DEF of the start, such as the A0 final.def")
    parser.add_argument("changed", help="DEF of the respin, such as the B1 final.def")
    parser.add_argument("touched", help="the change's list of nets that gained or lost a pin, one a line")
    arguments = parser.parse_args()

    def body(results):
        with open(common.need_file(arguments.touched, "list of touched nets")) as handle:
            touched = {line.strip() for line in handle if line.strip()}
        before, after = routed_nets(arguments.start), routed_nets(arguments.changed)

        added = sorted(after.keys() - before.keys())
        removed = sorted(before.keys() - after.keys())
        altered = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
        unrouted = sorted(name for name in touched if name in after and after[name][0] > 1 and not after[name][1])

        results.note(f"{len(before)} nets in the start, {len(after)} in the respin, {len(touched)} touched")
        results.line("new nets, all touched", str(len(added)), "touched only", set(added) <= touched)
        results.line("nets removed", str(len(removed)), "0", not removed)
        results.line("touched nets rerouted", str(len(set(altered) & touched)), "", True)
        others = sorted(set(altered) - touched)
        results.line("other nets rerouted", str(len(others)), "0", not others)
        results.line("touched nets left without wires", str(len(unrouted)), "0", not unrouted)
        for title, names in (("new net not touched", sorted(set(added) - touched)), ("removed", removed),
                             ("rerouted, not touched", others), ("without wires", unrouted)):
            for name in names[:40]:
                print(f"  {title}: {name}")
            if len(names) > 40:
                print(f"  {title}: {len(names) - 40} more")

    common.run("eco_routes", body)


if __name__ == "__main__":
    main()
