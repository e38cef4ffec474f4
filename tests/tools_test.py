#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tools_test.py
# Tool check on a PATH with two programs taken out, and without the flow
# -----------------------------------------------------------------------------

import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
REMOVED = ["klayout", "iverilog"]


def reduced_path(folder):
    """A folder of links to every program on PATH but the removed ones."""
    for directory in os.environ["PATH"].split(os.pathsep):
        if not os.path.isdir(directory):
            continue
        for name in os.listdir(directory):
            program = os.path.join(directory, name)
            link = os.path.join(folder, name)
            if name in REMOVED or os.path.lexists(link):
                continue
            if os.path.isfile(program) and os.access(program, os.X_OK):
                os.symlink(program, link)
    return folder


# Case, expected exit status, and lines the output must hold. Without the
# flow's folder the picture probe has no layers to draw, and must fail.
CASES = [
    ("reduced PATH", 2, [r"^klayout +missing +GDS, sign-off +FAIL$",
                         r"^iverilog +missing +four-state, scan flush +FAIL$",
                         r"^missing: klayout, iverilog$",
                         r"^tools: FAIL$"]),
    ("no flow folder", 2, [r"^OpenROAD-flow-scripts +missing +synthesis, GDS +FAIL$",
                           r"^openroad offscreen picture +missing +layout pictures +FAIL$",
                           r"^missing: OpenROAD-flow-scripts, openroad offscreen picture$",
                           r"^tools: FAIL$"]),
    ("full PATH", 0, [r"^klayout +/\S+ +GDS, sign-off +pass$",
                      r"^openroad offscreen picture +/\S+ +layout pictures +pass$",
                      r"^tools: PASS$"]),
]

with tempfile.TemporaryDirectory() as folder, tempfile.TemporaryDirectory() as empty:
    paths = {"reduced PATH": reduced_path(folder), "no flow folder": os.environ["PATH"],
             "full PATH": os.environ["PATH"]}
    flows = {"no flow folder": empty}
    run_cases(CASES, lambda case: ["env", "PATH=" + paths[case],
                                   "FLOW_HOME=" + flows.get(case, os.environ.get("FLOW_HOME", "/opt/orfs/flow")),
                                   "make", "--no-print-directory", "-C", PROJECT, "tools"])
