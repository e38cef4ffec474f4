#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py
# Shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# ---------------------------------------------------------------- netlist

def net_name(text):
    """A net reference as one string, escaped names without their trailing space."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + ("" if " " not in text else text.split(None, 1)[1].replace(" ", ""))
    return text.replace(" ", "")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise common.CheckError(f"{path} has no module {top}")
    body = match.group(1)

    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections.strip())}
        instances[name.strip()] = (cell, pins)
    if not instances:
        raise common.CheckError(f"no instance found in module {top}")

    # assign left = right makes both names one net
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[net_name(left)] = net_name(right)
    return instances, alias


def canonical(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def trace_chains(instances, alias, chains):
    """Length and inversion count of every chain, from scan_in[k] to scan_out[k]."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[canonical(net, alias)].append((name, cell, pin))

    found = []
    for chain in range(chains):
        start = canonical(f"scan_in[{chain}]", alias)
        end = canonical(f"scan_out[{chain}]", alias)
        net, length, inversions = start, 0, 0
        visited = set()
        while net != end:
            # Scan loads reached through buffers and inverters, with their
            # inversions, however long the repeater string that repair put on
            # a link across the block
            frontier = [(net, 0)]
            scan_loads = []
            reaches_end = False
            passed = set()
            while frontier:
                following = []
                for current, flips in frontier:
                    if current in passed:
                        continue
                    passed.add(current)
                    if current == end:
                        reaches_end = True
                        end_flips = flips
                    for name, cell, pin in loads.get(current, []):
                        if pin == "SI" and cell.startswith("SDF"):
                            scan_loads.append((name, flips))
                        elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                            output = instances[name][1].get("Y")
                            if output is not None:
                                following.append((canonical(output, alias), flips + is_inverter(cell)))
                frontier = following
            if reaches_end and not scan_loads:
                inversions += end_flips
                break
            if len(scan_loads) != 1:
                raise common.CheckError(f"chain {chain}: after {length} flops, {len(scan_loads)} SI pins follow")
            name, flips = scan_loads[0]
            if name in visited:
                raise common.CheckError(f"chain {chain} loops at {name}")
            visited.add(name)
            length += 1
            inversions += flips + 1
            net = canonical(instances[name][1].get("QN", ""), alias)
            if not net:
                raise common.CheckError(f"{name} has no QN net")
        found.append((length, inversions % 2))
    return found


# ---------------------------------------------------------------- cell models

def cell_models(instances, folder, models):
    """Models of every cell in the netlist, from Liberty through yosys, plus the project's own."""
    cells = {cell for cell, _ in instances.values()}
    own = {}
    for path in models:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            own[name] = path

    liberty = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                       "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib"):
            liberty.append(common.need_file(os.path.join(common.KIT, "lib", "NLDM", "asap7sc7p5t_" + family.format(vt)),
                                            "Liberty"))
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    generated = os.path.join(folder, "cells.v")
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {generated}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise common.CheckError("yosys could not read the Liberty: " + run.stderr.strip()[-300:])

    # Keep the modules that the netlist uses and the project does not model itself
    text = open(generated).read()
    kept = []
    modelled = set(own)
    for match in re.finditer(r"^module\s+(\w+)\(.*?^endmodule\s*$", text, re.S | re.M):
        name = match.group(1)
        if name in cells and name not in own:
            kept.append(match.group(0))
            modelled.add(name)

    # A clock gate of another Vt gets the behaviour of the project's own model
    for cell in sorted(cells - modelled):
        if cell.startswith("ICGx"):
            kept.append(f"module {cell} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                        "  reg enable_latch;\n"
                        "  always @(*) if (!CLK) enable_latch = ENA | SE;\n"
                        "  assign GCLK = CLK & enable_latch;\nendmodule")
            modelled.add(cell)

    # Cells without pins in the netlist, such as taps, get an empty module
    for cell in sorted(cells - modelled):
        if any(pins for kind, pins in instances.values() if kind == cell):
            raise common.CheckError(f"no model for {cell}")
        kept.append(f"module {cell};\nendmodule")

    path = os.path.join(folder, "cells_used.v")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return [path] + sorted(set(own.values()))


# ---------------------------------------------------------------- testbench

def testbench(chains, top, path, period_ns):
    """Drives one pseudo-random stream into every chain and compares each scan_out after its length."""
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + 200
    lengths = ", ".join(f"20'd{length}" for length, _ in reversed(chains))
    parities = "".join(str(parity) for _, parity in reversed(chains))
    text = f"""`timescale 1ns / 1ps
module scan_flush_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam logic [20*CHAINS-1:0] LENGTHS = {{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{parities};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [0:CYCLES];
  logic [31:0] state = 32'h1;
  int errors [CHAINS];
  int compared [CHAINS];

  {top} dut (
    .clk_core (clock), .clk_fabric (clock), .rst_core_n (1'b1), .rst_fabric_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #{period_ns / 2} clock = ~clock;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      compared[k] = 0;
    end
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        logic seen;
        int length;
        seen = scan_out[k];
        length = LENGTHS[20*k +: 20];
        if (cycle >= length) begin
          expected = history[cycle - length][k] ^ INVERTED[k];
          compared[k]++;
          if (seen !== expected) errors[k]++;
        end
      end
      state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
      scan_in = state[CHAINS-1:0] ^ {{CHAINS{{state[CHAINS]}}}};
      history[cycle] = scan_in;
    end
    for (int k = 0; k < CHAINS; k++) $display("CHAIN %0d %0d %0d %0d", k, LENGTHS[20*k +: 20], compared[k], errors[k]);
    $display("SCAN_FLUSH DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist written by the flow, after stitching")
    parser.add_argument("--top", default="aob")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", default=os.path.join(PROJECT, "sim"), help="folder of the project's models")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "scan_flush"))
    parser.add_argument("--period", type=float, default=10.0, help="ns, shift clock")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    def body(results):
        common.need_file(options.netlist, "netlist")
        for tool in ("yosys", "iverilog", "vvp"):
            common.need_tool(tool)
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)

        instances, alias = read_netlist(options.netlist, options.top)
        chains = trace_chains(instances, alias, options.chains)
        print(f"{len(instances)} instances, chain lengths {' '.join(str(length) for length, _ in chains)}")

        models = cell_models(instances, work, sorted(glob.glob(os.path.join(options.models, "*.v"))))
        bench = os.path.join(work, "scan_flush_tb.sv")
        testbench(chains, options.top, bench, options.period)

        binary = os.path.join(work, "scan_flush.vvp")
        build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb"] + models
                               + [os.path.abspath(options.netlist), bench],
                               capture_output=True, text=True, timeout=options.timeout)
        if build.returncode != 0:
            errors = [line for line in (build.stdout + build.stderr).splitlines() if line.strip()][:8]
            raise common.CheckError("iverilog failed:\n  " + "\n  ".join(errors))
        simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                                    timeout=options.timeout, cwd=work)
        lines = simulation.stdout.splitlines()
        if simulation.returncode != 0 or "SCAN_FLUSH DONE" not in lines:
            tail = "\n  ".join((simulation.stdout + simulation.stderr).splitlines()[-5:])
            raise common.CheckError(f"the simulation did not finish (exit {simulation.returncode}):\n  {tail}")

        reports = [line.split()[1:] for line in lines if line.startswith("CHAIN ")]
        if len(reports) != options.chains:
            raise common.CheckError(f"{len(reports)} chains reported, {options.chains} expected")
        for chain, length, compared, errors in (map(int, fields) for fields in reports):
            results.line(f"chain {chain} ({length} flops)", f"{compared - errors} of {compared} bits",
                         "every bit after the flops", compared > 0 and errors == 0)

    common.run("scan_flush", body)


if __name__ == "__main__":
    main()
