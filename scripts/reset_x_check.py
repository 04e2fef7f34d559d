#!/usr/bin/env python3
# =============================================================================
# reset_x_check.py    Four-state reset check of the netlist in Icarus
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PASS = 0
FAIL = 1
ERROR = 2

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "reset_x_tb.sv"
TOP = "reset_x_tb"


def error(message):
    print(f"reset_x: ERROR {message}")
    sys.exit(ERROR)


# The macro models use their memory array before declaring it, which Icarus
# rejects. A copy under the build folder declares it first and is otherwise unchanged.
def macro_models(netlist, pdk_root, out):
    sram_root = pdk_root / "sky130A" / "libs.ref" / "sky130_sram_macros"
    names = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", netlist.read_text(), re.MULTILINE)))
    models = []
    for name in names:
        candidates = [sram_root / "verilog" / f"{name}.v", *sorted((sram_root / name).glob("*.v"))]
        found = [path for path in candidates if path.is_file()]
        if not found:
            error(f"no Verilog model for {name} under {sram_root}")
        text = found[0].read_text()
        declaration = re.search(r"^\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s*\[.*?\];\s*$", text, re.MULTILINE)
        first_use = re.search(r"^\s*always\b", text, re.MULTILINE)
        if not declaration or not first_use:
            error(f"unexpected layout of {found[0]}")
        if declaration.start() > first_use.start():
            text = (text[:first_use.start()] + declaration.group(0).strip() + "\n\n" +
                    text[first_use.start():declaration.start()] + text[declaration.end():])
        copy = out / "models" / f"{name}.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        models.append(copy)
    return names, models


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset, gate level")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and run each")
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Inputs
    if "PDK_ROOT" not in os.environ:
        error("PDK_ROOT is not set")
    pdk_root = Path(os.environ["PDK_ROOT"])
    cell_dir = pdk_root / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    for path in [args.netlist, TESTBENCH, *cell_models]:
        if not path.is_file():
            error(f"missing file {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    macros, sram_models = macro_models(args.netlist, pdk_root, args.out)
    print(f"reset_x: netlist {args.netlist}, macros {' '.join(macros) or 'none'}")

    image = args.out / "reset_x.vvp"
    compile_log = args.out / "compile.log"
    run_log = args.out / "run.log"
    for path in (image, compile_log, run_log):
        path.unlink(missing_ok=True)

    # Compile
    # The testbench comes first, so its time scale also applies to the netlist
    # and the SRAM models, which have none of their own.
    started = time.monotonic()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", TOP, "-o", str(image),
               str(TESTBENCH), *map(str, cell_models), str(args.netlist), *map(str, sram_models)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        error(f"compile timed out after {args.timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print(result.stderr[-3000:])
        error(f"compile failed, see {compile_log}")
    compiled = time.monotonic()
    print(f"reset_x: compiled in {compiled - started:.0f} s")

    # Run
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        error(f"simulation timed out after {args.timeout} s, see {run_log}")
    finished = time.monotonic()
    print(f"reset_x: simulated in {finished - compiled:.0f} s")

    # Result
    lines = [line.rstrip() for line in open(run_log, errors="replace") if line.startswith("reset_x:")]
    verdicts = [line for line in lines if line.startswith("reset_x: RESULT")]
    if result.returncode != 0 or len(verdicts) != 1:
        error(f"simulation ended without a result (exit {result.returncode}), see {run_log}")

    for line in lines:
        if line not in verdicts:
            print(line)

    unknown = {}
    for line in lines:
        match = re.match(r"reset_x: UNKNOWN (\w+)=\S+ at ([\d.]+) ns \((.*)\)", line)
        if match and match.group(1) not in unknown:
            unknown[match.group(1)] = f"{match.group(1)} at {match.group(2)} ns ({match.group(3)})"
    mismatches = [line for line in lines if line.startswith("reset_x: MISMATCH")]

    if verdicts[0] == "reset_x: RESULT PASS" and not unknown and not mismatches:
        print(f"PASS reset_x: no unknown control output, {finished - started:.0f} s")
        return PASS
    summary = "; ".join(unknown.values()) or "none unknown"
    print(f"FAIL reset_x: {summary}; {len(mismatches)} mismatches")
    return FAIL


if __name__ == "__main__":
    sys.exit(main())
