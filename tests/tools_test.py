#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tools_test.py
# Tool check on a PATH with two programs taken out
# -----------------------------------------------------------------------------

import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
REMOVED = ["xvfb-run", "iverilog"]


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


# Case, expected exit status, and lines the output must hold
CASES = [
    ("reduced PATH", 2, [r"^xvfb-run +missing +layout pictures +FAIL$",
                         r"^iverilog +missing +four-state, scan flush +FAIL$",
                         r"^missing: xvfb-run, iverilog$",
                         r"^tools: FAIL$"]),
    ("full PATH", 0, [r"^xvfb-run +/\S+ +layout pictures +pass$",
                      r"^tools: PASS$"]),
]

with tempfile.TemporaryDirectory() as folder:
    paths = {"reduced PATH": reduced_path(folder), "full PATH": os.environ["PATH"]}
    run_cases(CASES, lambda case: ["env", "PATH=" + paths[case], "make", "--no-print-directory",
                                   "-C", PROJECT, "tools"])
