# -----------------------------------------------------------------------------
# common.py
# Result lines, verdicts and OpenROAD sessions for checks
# -----------------------------------------------------------------------------

import os
import shutil
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64"]
THREADS = os.environ.get("CHECK_THREADS", "4")


class CheckError(Exception):
    """The check cannot run, which counts as a failure."""


# ---------------------------------------------------------------- results

class Results:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def line(self, target, measured, limit, passed):
        verdict = "pass" if passed else "FAIL"
        print(f"{target:<34} {measured:>24}   {limit:<24} {verdict}")
        if not passed:
            self.failed += 1

    def note(self, text):
        print(f"  note: {text}")

    def finish(self):
        verdict = "FAIL" if self.failed else "PASS"
        print(f"{self.name}: {verdict}")
        sys.exit(1 if self.failed else 0)


def run(name, body):
    """Runs body(results). A crash or a CheckError is a failure, never a pass."""
    results = Results(name)
    try:
        body(results)
    except CheckError as error:
        print(f"{name}: cannot run: {error}")
        print(f"{name}: FAIL")
        sys.exit(2)
    except Exception as error:
        print(f"{name}: crashed: {type(error).__name__}: {error}")
        print(f"{name}: FAIL")
        sys.exit(2)
    results.finish()


def need_file(path, what="input"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not installed")
    return path


# ---------------------------------------------------------------- OpenROAD

def in_openroad():
    try:
        import odb  # noqa: F401
        return True
    except ImportError:
        return False


def reenter_openroad():
    """Restarts the calling script inside openroad's Python, with the same arguments."""
    if in_openroad():
        return
    if shutil.which("openroad") is None:
        print(f"{os.path.basename(sys.argv[0])}: cannot run: openroad is not installed")
        print("FAIL")
        sys.exit(2)
    script = os.path.abspath(sys.argv[0])
    command = ["openroad", "-python", "-no_init", "-threads", THREADS, "-exit", script] + sys.argv[1:]
    sys.stdout.flush()
    os.execvp("openroad", command)


def load_design(odb_path):
    """Keep every returned object alive: the block dies with the Design."""
    from openroad import Design, Tech
    need_file(odb_path, "database")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{odb_path} holds no block")
    return tech, design, block


def tcl(design, command):
    """Evaluates Tcl and raises on an error, which evalTclString alone would swallow."""
    wrapped = "set ::check_status [catch {" + command + "} ::check_result]; set ::check_status"
    status = design.evalTclString(wrapped)
    result = design.evalTclString("set ::check_result")
    if status.strip() != "0":
        raise CheckError(f"Tcl: {result.strip()}")
    return result


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ---------------------------------------------------------------- cells

def is_physical_only(master):
    """Taps, fill and decap, which carry no logic."""
    name = master.getName()
    return (master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
            or name.startswith(("TAPCELL", "FILLER", "DECAP")))


def vt_of(cell_name):
    """The Vt flavour of an ASAP7 cell from its suffix, or None for anything else."""
    for suffix, flavour in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"),
                            ("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_SRAM", "SRAM")):
        if cell_name.endswith(suffix):
            return flavour
    return None
