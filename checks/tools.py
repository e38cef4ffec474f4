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


# The finish stage draws its pictures by the GUI on Qt's offscreen platform,
# with no X server: the probe saves one of a die with the kit's layers.
PICTURE_PROBE = """read_lef {tech}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] probe]
$block setDieArea [odb::new_Rect 0 0 4000 4000]
gui::show "gui::fit\nsave_image -width 64 {png}" false
"""
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def offscreen_picture(openroad):
    """True when openroad saves a picture on Qt's offscreen platform."""
    with tempfile.TemporaryDirectory() as folder:
        png = os.path.join(folder, "probe.png")
        script = os.path.join(folder, "probe.tcl")
        with open(script, "w") as handle:
            handle.write(PICTURE_PROBE.format(tech=os.path.join(FLOW_HOME, TECH_LEF), png=png))
        env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        env.pop("DISPLAY", None)
        try:
            run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script], env=env,
                                 capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired):
            return False
        return run.returncode == 0 and os.path.isfile(png) and os.path.getsize(png) > 0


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
            line("openroad offscreen picture", openroad if offscreen_picture(openroad) else None,
                 "layout pictures")

        if missing:
            print("missing: " + ", ".join(missing))

    common.run("tools", body)


if __name__ == "__main__":
    main()
