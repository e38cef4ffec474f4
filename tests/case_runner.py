# -----------------------------------------------------------------------------
# case_runner.py
# Runs a check on good and bad inputs
# -----------------------------------------------------------------------------

import re
import subprocess
import sys


def run_cases(cases, command):
    """Each case is (input, expected exit status, output patterns), and
    command(input) gives the check's command line. Exits with the result."""
    failed = 0
    for case, status, patterns in cases:
        run = subprocess.run(command(case), capture_output=True, text=True)
        missing = [pattern for pattern in patterns if not re.search(pattern, run.stdout, re.M)]
        good = run.returncode == status and not missing
        failed += not good
        print(f"{case:<28} exit {run.returncode} (expected {status})  {'pass' if good else 'FAIL'}")
        for pattern in missing:
            print(f"  missing: {pattern}")
        if not good:
            print(run.stdout + run.stderr)

    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
