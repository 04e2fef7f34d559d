#!/usr/bin/env python3
# =============================================================================
# scan_shift.py    Scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
BENCH = "tb/scan_shift_tb.sv"


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain in shift mode")
parser.add_argument("netlist", help="netlist written from the stitched database, or the database (.odb)")
parser.add_argument("chains", help="scan_chains.txt of the scan stage")
parser.add_argument("--work", default="build/scan/shift")
parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond twice the chain length")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for the run")
arguments = parser.parse_args()

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
srams = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog")
for path in (arguments.netlist, arguments.chains, BENCH, cells, srams):
    if not os.path.exists(path):
        fail(f"{path} not found")
os.makedirs(arguments.work, exist_ok=True)

# =============================================================================
# Chains
# =============================================================================

lengths = {}
counted = {}
current = None
for line in open(arguments.chains):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if fields[0] == "chain":
        current = int(fields[1])
        if current in lengths or current >= len(CHAIN_CLOCKS) or fields[2] != CHAIN_CLOCKS[current]:
            fail(f"chain {current} on {fields[2]} does not fit {len(CHAIN_CLOCKS)} chains on {' '.join(CHAIN_CLOCKS)}")
        lengths[current] = int(fields[3])
        counted[current] = 0
    elif current is None:
        fail(f"{arguments.chains} lists a flop before any chain")
    else:
        counted[current] += 1
if sorted(lengths) != list(range(len(CHAIN_CLOCKS))):
    fail(f"{arguments.chains} lists chains {sorted(lengths)}")
wrong = [index for index in lengths if lengths[index] != counted[index] or lengths[index] < 1]
if wrong:
    fail(f"chain {wrong[0]} gives {lengths[wrong[0]]} flops and lists {counted[wrong[0]]}")

# =============================================================================
# Netlist
# =============================================================================

started = time.time()
netlist = arguments.netlist
if netlist.endswith(".odb"):
    netlist = os.path.join(arguments.work, "scan_shift.v")
    script = os.path.join(arguments.work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {arguments.netlist}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=arguments.timeout)
    if written.returncode != 0 or not os.path.exists(netlist):
        fail(f"no netlist from {arguments.netlist}: {written.stdout[-400:]}{written.stderr[-400:]}")

# The SRAMs are black boxes with the ports of their PDK models, because
# shift mode never reads them and the wrapper flops take their scan input.
text = open(netlist).read()
macros = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.MULTILINE)))
stubs = os.path.join(arguments.work, "sram_black_boxes.v")
with open(stubs, "w") as out:
    for name in macros:
        model = os.path.join(srams, f"{name}.v")
        if not os.path.exists(model):
            fail(f"no PDK model for {name}")
        header = []
        for line in open(model):
            header.append(line)
            if re.match(r"\s*output\b.*\bdout1\b", line):
                break
        else:
            fail(f"{model} has no dout1 port")
        start = next(index for index, line in enumerate(header) if line.startswith("module"))
        out.writelines(header[start:])
        out.write("endmodule\n\n")

# =============================================================================
# Simulation
# =============================================================================

image = os.path.join(arguments.work, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
                   os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
                   stubs, netlist, BENCH]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"compile took over {arguments.timeout} s")
if compiled.returncode != 0:
    fail(f"compile: {compiled.stderr[-2000:]}")
compile_seconds = time.time() - started

plusargs = [f"+length{index}={length}" for index, length in sorted(lengths.items())] + [f"+extra={arguments.extra}"]
started = time.time()
try:
    run = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"shift took over {arguments.timeout} s")
run_seconds = time.time() - started
with open(os.path.join(arguments.work, "scan_shift.log"), "w") as out:
    out.write(run.stdout + run.stderr)

# =============================================================================
# Result
# =============================================================================

results = re.findall(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$",
                     run.stdout, re.MULTILINE)
for fields in results:
    print("chain {} length {} compared {} mismatches {} unknown {}".format(*fields))
print(f"scan_shift: compile {compile_seconds:.0f} s, shift {run_seconds:.0f} s")
clean = [fields for fields in results
         if fields[3] == "0" and fields[4] == "0" and int(fields[2]) == int(fields[1]) + arguments.extra + 1]
if run.returncode != 0 or "scan_shift_tb: PASS" not in run.stdout or len(clean) != len(CHAIN_CLOCKS):
    tail = [line for line in (run.stdout + run.stderr).splitlines() if "scan_shift_tb: " in line]
    fail(tail[-1] if tail else f"simulator exit {run.returncode}")
print("scan_shift: PASS")
