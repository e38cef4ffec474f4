#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_routes_test.py
# Rerouted nets on good and bad respin DEFs
# -----------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(HERE, "cases")
CHECK = os.path.join(os.path.dirname(HERE), "checks", "eco_routes.py")
START = os.path.join(CASES_DIR, "eco_routes_start.def")
TOUCHED = os.path.join(CASES_DIR, "eco_routes_touched.txt")

# Case, expected exit status, and lines the output must hold
CASES = [
    ("eco_routes_respin.def", 0, [r"other nets rerouted +0 .* pass",
                                  r"touched nets left without wires +0 .* pass"]),
    ("eco_routes_neighbour.def", 1, [r"other nets rerouted +1 .* FAIL",
                                     r"^  rerouted, not touched: neighbour$",
                                     r"touched nets left without wires +1 .* FAIL",
                                     r"^  without wires: credit_minus_two_n1$"]),
]

run_cases(CASES, lambda case: [sys.executable, CHECK, START, os.path.join(CASES_DIR, case), TOUCHED])
