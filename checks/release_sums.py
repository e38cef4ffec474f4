#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_sums.py
# Checksums of a stepping's released stage databases, GDS and hand-off views
# -----------------------------------------------------------------------------
"""Print a SHA-256 for each released file of a stepping, so that a rebuild
elsewhere can be compared file by file with a release.

Databases and netlists are hashed as written. Three kinds of file carry the
time they were written, and only that is left out: a GDS's library and
structure dates (the 12 date words of each BGNLIB and BGNSTR record are
read as zero), a SPEF's *DATE line and a Liberty file's date attribute.
Each line names what was left out.

With --compare FILE the list is also compared with a recorded one, and the
script fails on any file whose sum differs or that only one list has. A
missing file, an unreadable GDS record or an unknown stepping fails too.
"""

import argparse
import hashlib
import os
import re
import sys

# The stage databases of each stepping, in the order the flow writes them
STAGES = {
    "a0": ["synth.v", "synth.odb", "floorplan.odb", "pdn.odb", "scan.odb",
           "global_place.odb", "place.odb", "spares.odb", "cts.odb",
           "global_route.odb", "detail_route.odb", "eco.odb", "final.odb",
           "final.def", "final.v", "final.gds"],
    "b1": ["synth.v", "eco_patched.def", "eco.odb", "final.odb", "final.def",
           "final.v", "final.gds"],
}
STAGES["c0"] = STAGES["a0"]

GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_digest(path):
    """SHA-256 of a GDS stream with its BGNLIB and BGNSTR dates read as zero."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut short at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        kind = data[at + 2]
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {at} does not fit")
        record = data[at:at + length]
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f"{path}: {GDS_DATED[kind]} at byte {at} has {length} bytes, not 28")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        at += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            if any(data[at:]):
                raise ValueError(f"{path}: bytes other than padding follow ENDLIB")
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB record")
    return digest.hexdigest(), "GDS dates read as zero"


def text_digest(path, pattern, what):
    """SHA-256 of a text file less the lines that match pattern (one at most)."""
    digest = hashlib.sha256()
    dropped = 0
    with open(path, "rb") as stream:
        for line in stream:
            if pattern.match(line):
                dropped += 1
                continue
            digest.update(line)
    if dropped > 1:
        raise ValueError(f"{path}: {dropped} {what} lines, one expected")
    return digest.hexdigest(), (f"{what} line left out" if dropped else "as written")


SPEF_DATE = re.compile(rb"^\*DATE\b")
LIBERTY_DATE = re.compile(rb"^\s*date\s*:")


def file_digest(path):
    name = os.path.basename(path)
    if name.endswith(".gds"):
        return gds_digest(path)
    if name.endswith(".spef"):
        return text_digest(path, SPEF_DATE, "*DATE")
    if name.endswith(".lib"):
        return text_digest(path, LIBERTY_DATE, "date")
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest(), "as written"


def release_files(build, rev):
    if rev not in STAGES:
        raise ValueError(f"unknown stepping {rev}: one of {', '.join(sorted(STAGES))}")
    files = [os.path.join("flow", rev, name) for name in STAGES[rev]]
    views = os.path.join(build, "handoff", rev)
    if not os.path.isdir(views):
        raise ValueError(f"{views}: no hand-off views")
    found = []
    for folder, subfolders, names in os.walk(views):
        subfolders[:] = sorted(d for d in subfolders if d != "logs")
        for name in sorted(names):
            found.append(os.path.relpath(os.path.join(folder, name), build))
    if not found:
        raise ValueError(f"{views}: the folder holds no view")
    return files + sorted(found)


def read_list(path):
    sums = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
                raise ValueError(f"{path}:{number}: not a 'SHA-256  path' line: {line.rstrip()}")
            if words[1] in sums:
                raise ValueError(f"{path}:{number}: {words[1]} is listed twice")
            sums[words[1]] = words[0]
    if not sums:
        raise ValueError(f"{path}: no checksum line")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="the build folder")
    parser.add_argument("--rev", action="append", required=True, help="a stepping (a0, b1, c0); repeatable")
    parser.add_argument("--compare", help="a recorded list to compare with")
    args = parser.parse_args()

    try:
        sums = {}
        for rev in args.rev:
            for name in release_files(args.build, rev):
                path = os.path.join(args.build, name)
                if not os.path.isfile(path):
                    raise ValueError(f"{path} is missing")
                digest, how = file_digest(path)
                sums[name] = digest
                print(f"{digest}  {name}  ({how})")
        if args.compare:
            recorded = read_list(args.compare)
            differ = [name for name in sums if name in recorded and recorded[name] != sums[name]]
            only_here = [name for name in sums if name not in recorded]
            only_there = [name for name in recorded
                          if name not in sums and name.split("/")[1] in args.rev]
            for name in differ:
                print(f"differs from {args.compare}: {name}")
            for name in only_here:
                print(f"not in {args.compare}: {name}")
            for name in only_there:
                print(f"in {args.compare} but not built: {name}")
            if differ or only_here or only_there:
                print(f"FAIL: {len(differ) + len(only_here) + len(only_there)} of "
                      f"{len(set(sums) | set(recorded))} files differ from {args.compare}")
                return 1
            print(f"PASS: {len(sums)} files equal {args.compare}")
    except (OSError, ValueError) as error:
        print(f"release_sums: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
