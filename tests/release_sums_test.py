#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_sums_test.py
# checks/release_sums.py on small written build folders, good and bad
# -----------------------------------------------------------------------------
"""Each case writes a small build folder of one stepping (b1's file list,
whose stage files are few), runs checks/release_sums.py on it, and checks
its exit status and output. The bad inputs must fail: a missing stage file,
a GDS cut short, a GDS without ENDLIB, a changed byte outside a GDS's
dates, a changed view, a view that the recorded list lacks, and a recorded
list with a malformed line."""

import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), "checks", "release_sums.py")


def record(kind, data=b"", datatype=0):
    return struct.pack(">HBB", 4 + len(data), kind, datatype) + data


def gds(year, name=b"aob\0", payload=b"\x00\x01"):
    date = struct.pack(">12H", year, 12, 24, 2, 3, 4, year, 12, 24, 2, 3, 4)
    return (record(0x00, b"\x02\x58", 2) + record(0x01, date, 2) + record(0x02, b"lib\0", 6)
            + record(0x05, date, 2) + record(0x06, name, 6) + record(0x10, payload, 2)
            + record(0x07) + record(0x04) + bytes(6))


def write_build(root, year=2026, gds_bytes=None, spef_date="Thu Dec 24 2026", lef="MACRO aob\n"):
    flow = os.path.join(root, "flow", "b1")
    views = os.path.join(root, "handoff", "b1")
    os.makedirs(flow)
    os.makedirs(os.path.join(views, "logs"))
    os.makedirs(os.path.join(views, "eco"))
    for name in ("synth.v", "eco_patched.def", "eco.odb", "final.odb", "final.def", "final.v"):
        with open(os.path.join(flow, name), "w") as out:
            out.write(f"{name}\n")
    with open(os.path.join(flow, "final.gds"), "wb") as out:
        out.write(gds(year) if gds_bytes is None else gds_bytes)
    shutil.copy(os.path.join(flow, "final.gds"), os.path.join(views, "aob.gds"))
    with open(os.path.join(views, "aob.lef"), "w") as out:
        out.write(lef)
    with open(os.path.join(views, "aob_SS.spef"), "w") as out:
        out.write(f'*SPEF "IEEE 1481-1998"\n*DATE "{spef_date}"\n*DESIGN "aob"\n')
    with open(os.path.join(views, "aob_SS.lib"), "w") as out:
        out.write(f'library (aob) {{\n  date : "{spef_date}" ;\n}}\n')
    with open(os.path.join(views, "eco", "b1.tcl"), "w") as out:
        out.write("# respin\n")
    with open(os.path.join(views, "logs", "handoff_SS.log"), "w") as out:
        out.write(f"written {spef_date}\n")


def run(root, compare=None):
    command = [sys.executable, SCRIPT, "--build", root, "--rev", "b1"]
    if compare:
        command += ["--compare", compare]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    work = tempfile.mkdtemp(prefix="release_sums_")
    failures = 0

    def case(name, build_args, expect_rc, patterns, compare_with=None, edit=None):
        nonlocal failures
        root = os.path.join(work, name)
        write_build(root, **build_args)
        if edit:
            edit(root)
        compare = None
        if compare_with is not None:
            compare = os.path.join(work, name + ".sums")
            with open(compare, "w") as out:
                out.write(compare_with)
        rc, output = run(root, compare)
        missing = [p for p in patterns if not re.search(p, output, re.M)]
        if rc != expect_rc or missing:
            failures += 1
            print(f"FAIL {name}: exit {rc} (expected {expect_rc}), missing {missing}\n{output}")
        else:
            print(f"pass {name}: exit {rc}")
        return output

    # A reference list, from a build written in one year
    reference = case("reference", {}, 0, [
        r"^[0-9a-f]{64}  flow/b1/final\.gds  \(GDS dates read as zero\)$",
        r"^[0-9a-f]{64}  handoff/b1/aob_SS\.spef  \(\*DATE line left out\)$",
        r"^[0-9a-f]{64}  handoff/b1/aob_SS\.lib  \(date line left out\)$",
        r"^[0-9a-f]{64}  handoff/b1/eco/b1\.tcl  \(as written\)$"])
    if "logs/" in reference:
        failures += 1
        print("FAIL reference: a log of the views is listed")
    sums = "\n".join(" ".join(line.split()[:2]) for line in reference.splitlines()) + "\n"

    # Dates alone differ: the lists are equal
    case("dates_only", {"year": 2027, "spef_date": "Fri Dec 25 2027"}, 0,
         [r"^PASS: 12 files equal "], compare_with=sums)
    # Bad inputs
    case("missing_stage", {}, 1, [r"flow/b1/eco\.odb is missing"],
         edit=lambda root: os.remove(os.path.join(root, "flow", "b1", "eco.odb")))
    case("gds_cut", {"gds_bytes": gds(2026)[:30]}, 1, [r"does not fit|cut short"])
    case("gds_no_endlib", {"gds_bytes": gds(2026)[:-10]}, 1, [r"no ENDLIB"])
    case("gds_payload", {"gds_bytes": gds(2026, payload=b"\x00\x02")}, 1,
         [r"^differs from .*: flow/b1/final\.gds$", r"^differs from .*: handoff/b1/aob\.gds$",
          r"^FAIL: 2 of 12 files differ"], compare_with=sums)
    case("view_changed", {"lef": "MACRO aob2\n"}, 1,
         [r"^differs from .*: handoff/b1/aob\.lef$"], compare_with=sums)
    case("view_added", {}, 1, [r"^not in .*: handoff/b1/aob_FF\.lib$"], compare_with=sums,
         edit=lambda root: shutil.copy(os.path.join(root, "handoff", "b1", "aob_SS.lib"),
                                       os.path.join(root, "handoff", "b1", "aob_FF.lib")))
    case("list_malformed", {}, 1, [r"not a 'SHA-256  path' line"],
         compare_with=sums + "deadbeef handoff/b1/aob.v\n")

    shutil.rmtree(work)
    print(f"{9 - failures} of 9 cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
