#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# period_analysis_test.py
# Period analysis summary on good and bad outputs
# -----------------------------------------------------------------------------

import atexit
import os
import re
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), "flow", "period_analysis.py")
GOOD = os.path.join(HERE, "cases", "period_analysis_good")

# Each bad output is the good one with one edit: file, pattern and the text
# that replaces it, or None to remove the file
EDITS = {
    "bad_slack":    ("endpoints.txt", r"^-60\.00 ", "-6O.00 "),
    "passing":      ("endpoints.txt", r"^-5\.00 ", "5.00 "),
    "short_line":   ("paths.txt", r" 375\.40 257\.60 ", " 375.40 "),
    "vt_miscount":  ("paths.txt", r" 2 14 0 0$", " 2 13 0 0"),
    "no_paths":     ("paths.txt", r"^[^#].*\n", ""),
    "missing":      ("paths.txt", None, None),
    "mixed_runs":   ("endpoints.txt", r"909\.0 ps", "1000.0 ps"),
    "worst_differs": ("paths.txt", r" -80\.00 ", " -70.00 "),
}

# Case, expected exit status, and lines the output must hold
CASES = [
    ("good", 0,
     [r"^failing endpoints +7$", r"^WNS +-80\.0 ps$", r"^TNS +-213\.0 ps$",
      r"^u_ingress +u_order +3 +-30\.0 +-35\.0$",
      r"^port +u_ingress +1 +-80\.0 +-80\.0$",
      r"^top +u_issue +1 +-26\.0 +-26\.0$",
      r"^u_completion +port +1 +-12\.0 +-12\.0$",
      r"^0 to -10 +2$", r"^-10 to -25 +1$", r"^-25 to -50 +2$", r"^-50 to -75 +1$", r"^below -75 +1$",
      r"^worst 5 paths, 3 between registers$",
      r"^skew ps +-52\.3 +-117\.8 +20\.0$",
      r"^logic stages +11\.0 +6\.0 +16\.0$",
      r"^cell delay ps +616\.7 +300\.0 +814\.3$",
      r"^wire delay ps +34\.9 +18\.0 +60\.0$",
      r"LVT 23\.6%, RVT 56\.4%, SLVT 18\.2%, other 1\.8% of 55$"]),
    ("met", 0, [r"^failing endpoints +0$", r"^WNS +16\.2 ps$", r"^none$", r"^below -75 +0$"]),
    ("bad_slack", 1, [r"endpoints\.txt:6: '-6O\.00' is not a number"]),
    ("passing", 1, [r"endpoints\.txt:10: slack 5\.00 ps is not failing"]),
    ("short_line", 1, [r"paths\.txt:7: 11 fields, not 12"]),
    ("vt_miscount", 1, [r"paths\.txt:6: 15 cells by Vt, but 16 stages"]),
    ("no_paths", 1, [r"paths\.txt holds no path"]),
    ("missing", 1, [r"paths\.txt is missing"]),
    ("mixed_runs", 1, [r"come from different runs"]),
    ("worst_differs", 1, [r"the worst path and the worst failing endpoint differ"]),
]

scratch = tempfile.mkdtemp(prefix="period_analysis_test.")
atexit.register(shutil.rmtree, scratch)


def command(case):
    if case not in EDITS:
        return [sys.executable, SCRIPT, os.path.join(HERE, "cases", f"period_analysis_{case}")]
    folder = os.path.join(scratch, case)
    shutil.copytree(GOOD, folder)
    name, pattern, replacement = EDITS[case]
    path = os.path.join(folder, name)
    if pattern is None:
        os.remove(path)
    else:
        with open(path) as stream:
            text = stream.read()
        edited, found = re.subn(pattern, replacement, text, flags=re.M)
        if not found:
            sys.exit(f"case {case}: '{pattern}' matches nothing in {name}")
        with open(path, "w") as stream:
            stream.write(edited)
    return [sys.executable, SCRIPT, folder]


run_cases(CASES, command)
