#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py
# Icarus run with no unknown control output
# -----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=os.path.join(PROJECT, "design.json"),
                        help="design.json, whose file paths count from the project root")
    parser.add_argument("--models", help="folder of simulation models (default: sim/ in the project)")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "four_state"))
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    def body(results):
        common.need_file(options.design, "design description")
        iverilog = common.need_tool("iverilog")
        vvp = common.need_tool("vvp")

        with open(options.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(PROJECT, path) for path in design["files"]]
        models = sorted(glob.glob(os.path.join(options.models or os.path.join(PROJECT, "sim"), "*.v")))
        if not models:
            raise common.CheckError("no simulation models found")
        for path in sources:
            common.need_file(path, "source")
        if design.get("top") != "aob":
            raise common.CheckError(f"the top is {design.get('top')}, not aob")
        results.note(f"{len(sources)} sources from {os.path.relpath(options.design, PROJECT)}, first {os.path.relpath(sources[0], PROJECT)}")

        options.work = os.path.abspath(options.work)
        os.makedirs(options.work, exist_ok=True)
        binary = os.path.join(options.work, "four_state.vvp")
        command = [iverilog, "-g2012", "-o", binary, "-s", "four_state_tb"]
        command += models + sources + [os.path.join(HERE, "four_state_tb.sv")]
        build = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
        if build.returncode != 0:
            errors = [line for line in (build.stdout + build.stderr).splitlines() if line.strip()][:8]
            raise common.CheckError("iverilog failed:\n  " + "\n  ".join(errors))

        simulation = subprocess.run([vvp, "-n", binary], capture_output=True, text=True,
                                    timeout=options.timeout, cwd=options.work)
        lines = simulation.stdout.splitlines()
        if simulation.returncode != 0 or "FOUR_STATE DONE" not in lines:
            tail = "\n  ".join((simulation.stdout + simulation.stderr).splitlines()[-5:])
            raise common.CheckError(f"the simulation did not finish (exit {simulation.returncode}):\n  {tail}")

        outputs = [line.split() for line in lines if line.startswith("OUTPUT ")]
        if not outputs:
            raise common.CheckError("the simulation reported no output")
        for fields in outputs:
            name, state = fields[1], fields[2]
            if state == "known":
                results.line(name, "known", "never X or Z", True)
            else:
                results.line(name, f"unknown in cycle {fields[3]}", "never X or Z", False)

    common.run("four_state", body)


if __name__ == "__main__":
    main()
