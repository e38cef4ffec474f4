#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# step_memory.py
# Wall time and peak memory of one build step
# -----------------------------------------------------------------------------

import argparse
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1024 ** 3


def tree_bytes(root):
    """Summed resident memory of every process below root."""
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                parent = int(handle.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))

    total, waiting = 0, list(children.get(root, []))
    while waiting:
        pid = waiting.pop()
        waiting.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            pass
    return total


def machine_used_bytes():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"] - fields["MemAvailable"]


def record(log, step, seconds, tree_peak, machine_peak, status):
    hours, rest = divmod(round(seconds), 3600)
    wall = f"{hours}:{rest // 60:02d}:{rest % 60:02d}"
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "a") as handle:
        if handle.tell() == 0:
            handle.write(f"{'step':<18} {'wall':>9} {'tree GiB':>9} {'machine GiB':>12} {'exit':>5}\n")
        handle.write(f"{step:<18} {wall:>9} {tree_peak / GIB:>9.1f} {machine_peak / GIB:>12.1f} {status:>5}\n")


def main():
    parser = argparse.ArgumentParser(description="runs a command and appends its wall time and peak memory to a log")
    parser.add_argument("--log", required=True)
    parser.add_argument("--every", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("step")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no command given")

    start = time.monotonic()
    tree_peak, machine_peak = 0, machine_used_bytes()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"step_memory: {command[0]} did not start: {error}", file=sys.stderr)
        record(options.log, options.step, time.monotonic() - start, 0, machine_peak, 127)
        return 127

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, lambda number, frame: child.send_signal(number))

    while True:
        tree_peak = max(tree_peak, tree_bytes(os.getpid()))
        machine_peak = max(machine_peak, machine_used_bytes())
        try:
            child.wait(options.every)
            break
        except subprocess.TimeoutExpired:
            pass

    # A step killed by a signal exits as the shell reports it (137 for the OOM killer)
    status = child.returncode if child.returncode >= 0 else 128 - child.returncode
    record(options.log, options.step, time.monotonic() - start, tree_peak, machine_peak, status)
    return status


if __name__ == "__main__":
    sys.exit(main())
