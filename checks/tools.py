#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tools.py
# Every program that make signoff calls
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Program and the steps that call it
PROGRAMS = [
    ("python3",    "flow and checks"),
    ("yosys",      "synth, checks, sign-off"),
    ("yosys-abc",  "sign-off"),
    ("openroad",   "stages, checks, sign-off"),
    ("klayout",    "GDS, sign-off"),
    ("xvfb-run",   "layout pictures"),
    ("Xvfb",       "layout pictures"),
    ("xauth",      "layout pictures"),
    ("patch",      "B1 source"),
    ("iverilog",   "four-state, scan flush"),
    ("vvp",        "four-state, scan flush"),
    ("sed",        "read-back test"),
    ("grep",       "read-back test"),
    ("cmp",        "read-back test"),
    ("signoff",    "sign-off"),
    ("verilator",  "sign-off"),
    ("make",       "sign-off bench build"),
    ("c++",        "sign-off bench build"),
    ("ar",         "sign-off bench build"),
    ("cc",         "sign-off"),
    ("prlimit",    "sign-off"),
    ("git",        "sign-off"),
]

FLOW_FILES = ["Makefile", "util/generate_klayout_tech.py", "util/def2stream.py"]

# Standard modules that the project's scripts import
MODULES = ["argparse", "collections", "csv", "fnmatch", "glob", "hashlib", "itertools", "json",
           "math", "os", "re", "shutil", "signal", "subprocess", "sys", "tempfile", "time"]


def missing_modules(python, modules):
    """The modules that python cannot import, or None when it does not run."""
    probe = "import importlib.util as u\nfor m in %r:\n    u.find_spec(m) or print(m)\n" % (modules,)
    try:
        run = subprocess.run([python, "-c", probe], capture_output=True, text=True, timeout=60)
    except OSError:
        return None
    return run.stdout.split() if run.returncode == 0 else None


def main():
    def body(results):
        missing = []

        def line(name, found, use):
            results.line(name, found or "missing", use, bool(found))
            if not found:
                missing.append(name)

        # ---------------------------------------------------------------- programs
        for name, use in PROGRAMS:
            line(name, shutil.which(name), use)

        flow_ok = all(os.path.isfile(os.path.join(FLOW_HOME, path)) for path in FLOW_FILES)
        line("OpenROAD-flow-scripts", FLOW_HOME if flow_ok else None, "synthesis, GDS")

        # ---------------------------------------------------------------- Python modules
        # gds_xor.py falls back on $PYTHON_EXE when python3 has no klayout module.
        python = shutil.which("python3")
        if python:
            absent = missing_modules(python, MODULES)
            if absent is None:
                line("python3 modules", None, "flow and checks")
            for module in absent or []:
                line(f"python3 module {module}", None, "flow and checks")
            pythons = [python] + [path for path in [os.environ.get("PYTHON_EXE")] if path]
            with_klayout = next((path for path in pythons if missing_modules(path, ["klayout.db"]) == []), None)
            line("klayout.db module", with_klayout, "GDS XOR")

        # The pictures need the GUI build, and the checks need its Python with odb.
        openroad = shutil.which("openroad")
        if openroad:
            with tempfile.NamedTemporaryFile("w", suffix=".py") as probe:
                probe.write("import odb\nimport openroad\n")
                probe.flush()
                try:
                    run = subprocess.run([openroad, "-python", "-no_init", "-exit", probe.name],
                                         capture_output=True, text=True, timeout=120)
                    output, status = run.stdout + run.stderr, run.returncode
                except (OSError, subprocess.TimeoutExpired) as error:
                    output, status = str(error), -1
            line("openroad -python with odb", openroad if status == 0 else None, "checks")
            line("openroad with GUI", openroad if "+GUI" in output else None, "layout pictures")

        if missing:
            print("missing: " + ", ".join(missing))

    common.run("tools", body)


if __name__ == "__main__":
    main()
