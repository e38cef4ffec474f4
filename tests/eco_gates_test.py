#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_gates_test.py
# Spare count on good and bad respin netlists
# -----------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(HERE), "checks", "eco_gates.py")

# Case (netlist and respin record), expected exit status, and lines the
# output must hold
CASES = [
    ("eco_gates_respin.v eco_gates_respin.changes", 0,
     [r"credit_reserve spare cells +2 gates, 0 flops .* pass",
      r"completer_abort spare cells +3 gates, 1 flops .* pass",
      r"completer_abort takes spares from clusters 3_4 as well",
      r"spare_error_flop0 +SDFHx1_ASAP7_75t_L +D=n4 QN=n5",
      r"spare_credit_inv0 +INVx1_ASAP7_75t_L +A=!u_issue.credit\[1\] Y=n1",
      r"spares in no change +0 .* pass"]),
    ("eco_gates_over_limit.v eco_gates_over_limit.changes", 1,
     [r"credit_reserve spare cells +31 gates, 0 flops .* FAIL",
      r"completer_abort spare cells +1 gates, 0 flops .* pass"]),
    ("eco_gates_grid_spare.v eco_gates_grid_spare.changes", 1,
     [r"spares in no change +1 .* FAIL", r"^  spare_3_4_inv0$"]),
    ("eco_gates_grid_spare.v eco_gates_grid_recorded.changes", 0,
     [r"completer_abort spare cells +2 gates, 0 flops .* pass",
      r"the record alone places spare_3_4_inv0",
      r"spares in no change +0 .* pass"]),
    ("eco_gates_respin.v eco_gates_crossed.changes", 1,
     [r"spares wired to another change +1 .* FAIL",
      r"spare_3_4_inv0: recorded in credit_reserve, wired to completer_abort"]),
    ("eco_gates_respin.v eco_gates_idle.changes", 1,
     [r"recorded spares on the tie net +1 .* FAIL", r"^  spare_credit_nand1$"]),
    ("eco_gates_respin.v eco_gates_twice.changes", 1,
     [r"spares in two changes +1 .* FAIL", r"spare_credit_nand0: credit_reserve, completer_abort"]),
    ("eco_gates_respin.v eco_gates_miscount.changes", 2, [r"credit_reserve counts 3 cells and names 2"]),
    ("eco_gates_respin.v eco_gates_no_abort.changes", 2, [r"has no line for completer_abort"]),
    ("eco_gates_respin.v eco_gates_absent.changes", 2, [r"respin record .* is missing"]),
]


def command(case):
    netlist, record = case.split()
    return [sys.executable, CHECK, os.path.join(HERE, "cases", netlist),
            "--changes", os.path.join(HERE, "cases", record)]


run_cases(CASES, command)
