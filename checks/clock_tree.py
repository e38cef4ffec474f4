#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_tree.py
# Clock skew and insertion delay at every corner
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CORNERS = ["SS", "TT", "FF"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database after the clock tree, routed if possible")
    parser.add_argument("--spef", default="",
                        help="parasitics per corner, with {corner} for SS, TT or FF; estimated when left out")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "aob.sdc"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    options = parser.parse_args()

    def body(results):
        common.need_file(options.odb, "database")
        common.need_file(options.sdc, "constraints")
        common.need_tool("openroad")

        # One session a corner, all at once, so no corner's latency mixes with another's
        sessions = {}
        for corner in CORNERS:
            spef = options.spef.format(corner=corner) if options.spef else ""
            if spef:
                common.need_file(spef, "parasitics")
            environment = dict(os.environ, CHECK_ODB=options.odb, CHECK_CORNER=corner,
                               CHECK_SDC=options.sdc, CHECK_SPEF=spef)
            sessions[corner] = subprocess.Popen(
                ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                 os.path.join(HERE, "clock_tree.tcl")],
                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=PROJECT)

        print(f"{'clock':<11} {'corner':<6} {'sinks':<7} {'count':>6} {'min ps':>9} {'max ps':>9} "
              f"{'mean ps':>9} {'skew ps':>8}")
        for corner, session in sessions.items():
            try:
                output, _ = session.communicate(timeout=options.timeout)
            except subprocess.TimeoutExpired:
                session.kill()
                raise common.CheckError(f"the {corner} session ran past {options.timeout} s")
            lines = [line.split() for line in output.splitlines() if line.startswith("ARRIVAL ")]
            parasitics = [line.split()[1] for line in output.splitlines() if line.startswith("PARASITICS ")]
            if session.returncode != 0 or len(lines) != 4:
                tail = "\n".join(output.splitlines()[-5:])
                raise common.CheckError(f"the {corner} session failed (exit {session.returncode}):\n{tail}")
            for _, clock, kind, count, low, high, mean in lines:
                count = int(count)
                if count == 0:
                    if kind == "flops":
                        results.line(f"{clock} {corner}", "no register reached", "report only", False)
                    continue
                low, high, mean = float(low), float(high), float(mean)
                print(f"{clock:<11} {corner:<6} {kind:<7} {count:>6} {low:>9.1f} {high:>9.1f} "
                      f"{mean:>9.1f} {high - low:>8.1f}")
            print(f"{'':<11} {corner:<6} parasitics {parasitics[0] if parasitics else 'unknown'}")

    common.run("clock_tree", body)


if __name__ == "__main__":
    main()
