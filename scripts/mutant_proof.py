#!/usr/bin/env python3
# =============================================================================
# mutant_proof.py    Equivalence proof of mutant 2 by module
# =============================================================================
"""Mutant 2 of the sign-off's default draw loads the ingest's head registers
(head_hit, head_ts, head_channel) in every cycle instead of only from beat 0.
Two Yosys equivalence proofs show that no output of the block can see it:

  ingest  the mutant ingest and the RTL give equal outputs, the head registers
          masked by head_valid;
  header  the header gives equal outputs when its head inputs are free while
          head_valid is low, the stream table's port-1 address masked by its
          enable.

The top connects the head registers to the header alone, which the script
checks in the top's text. --damage loads the registers only off beat 0, which
must fail the ingest proof.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADS = ["head_hit", "head_ts", "head_channel"]
# The header's decode of head_hit, which follows it while head_valid is low
DECODES = ["pair_found", "pair_index", "low_hit", "high_hit", "primary"]
ORIGINAL = "    if (in_beat & in_first) begin\n      head_hit "
MUTANTS = {
    "mutant": "    if (1'b1) begin\n      head_hit ",
    "damage": "    if (in_beat & ~in_first) begin\n      head_hit ",
}


def fail(message):
    print(f"mutant_proof: FAIL {message}")
    sys.exit(1)


def ports(text, module):
    match = re.search(rf"module\s+{module}\s*#\s*\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no header of module {module}")
    found = []
    for line in match.group(2).splitlines():
        line = line.split("//")[0]
        port = re.match(r"\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", line)
        if port:
            found.append((port.group(1), port.group(2) or "", port.group(3)))
    if not found:
        fail(f"no ports in module {module}")
    return found


def wrapper(name, module, port_list, extra_inputs, connect, outputs):
    lines = [f"module {name} ("]
    decls = []
    for direction, width, port in port_list:
        decls.append(f"  {direction} logic {width} {port}")
    for width, port in extra_inputs:
        decls.append(f"  input logic {width} {port}")
    lines.append(",\n".join(decls))
    lines.append(");")
    for direction, width, port in port_list:
        if direction == "output":
            lines.append(f"  logic {width} {port}_raw;")
    lines.append(f"  {module} #(.N_STREAMS(12)) unit (")
    pins = []
    for direction, width, port in port_list:
        pins.append(f"    .{port}({connect.get(port, port) if direction == 'input' else port + '_raw'})")
    lines.append(",\n".join(pins))
    lines.append("  );")
    for direction, width, port in port_list:
        if direction == "output":
            lines.append(f"  assign {port} = {outputs.get(port, port + '_raw')};")
    lines.append("endmodule\n")
    return "\n".join(lines).replace("[N_STREAMS", "[12")


def prove(work, name, files, gold, gate, unmatched):
    script = work / f"{name}.ys"
    blacklist = work / f"{name}_unmatched.txt"
    blacklist.write_text("".join(f"{signal}\n" for signal in unmatched))
    log = work / f"{name}.log"
    script.write_text("\n".join([
        f"read_slang --top {gold} --top {gate} " + " ".join(str(f) for f in files),
        "chformal -remove",
        "proc",
        "memory",
        "opt_clean",
        "async2sync",
        f"equiv_make -blacklist {blacklist} {gold} {gate} proof",
        "hierarchy -top proof",
        "equiv_simple -seq 4",
        "equiv_induct -seq 4",
        "equiv_status -assert",
        "",
    ]))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print(f"mutant_proof: ERROR {name} proof timed out")
        sys.exit(2)
    text = log.read_text() if log.exists() else ""
    unproven = re.search(r"Of those cells \d+ are proven and (\d+) are unproven", text)
    total = re.search(r"Found (\d+) \$equiv cells in", text)
    if total is None:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"mutant_proof: ERROR {name} proof did not reach equiv_status (log {log})")
        sys.exit(2)
    if result.returncode != 0 and unproven is None:
        print(f"mutant_proof: ERROR {name} proof stopped with exit {result.returncode} (log {log})")
        sys.exit(2)
    missing = int(unproven.group(1)) if unproven else 0
    return missing == 0 and result.returncode == 0, f"{total.group(1)} $equiv cells, {missing} unproven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Mutant copy of the ingest
    ingest_text = (ROOT / "rtl/isf_ingest.sv").read_text()
    if ingest_text.count(ORIGINAL) != 1:
        fail("the head register load of rtl/isf_ingest.sv is not found exactly once")
    kind = "damage" if args.damage else "mutant"
    mutant_text = ingest_text.replace(ORIGINAL, MUTANTS[kind]).replace("module isf_ingest", "module isf_ingest_mutant", 1)
    (work / "isf_ingest_mutant.sv").write_text(mutant_text)

    # The top connects the head registers to the header alone
    top = (ROOT / "rtl/linnet_isf.sv").read_text()
    for head in HEADS:
        uses = re.findall(rf"(?<!\.)\b{head}\b", top)
        if len(uses) != 3:
            fail(f"{head} appears {len(uses)} times in rtl/linnet_isf.sv, expected its declaration and two pins")

    # Ingest proof
    ingest_ports = ports(ingest_text, "isf_ingest")
    masked = {head: f"head_valid ? {head}_raw : '0" for head in HEADS}
    masked["head_valid"] = "head_valid_raw"
    text = wrapper("ingest_gold", "isf_ingest", ingest_ports, [], {}, masked)
    text = text.replace("? head_hit_raw", "? head_hit_raw").replace("head_valid ?", "head_valid_raw ?")
    text += wrapper("ingest_gate", "isf_ingest_mutant", ingest_ports, [], {}, masked).replace("head_valid ?", "head_valid_raw ?")
    (work / "ingest_wrap.sv").write_text(text)
    ok, counts = prove(work, f"ingest_{kind}", [ROOT / "rtl/isf_ingest.sv", work / "isf_ingest_mutant.sv",
                                               work / "ingest_wrap.sv"], "ingest_gold", "ingest_gate",
                       [f"{head}_raw" for head in HEADS] + [f"unit.{head}" for head in HEADS])
    print(f"mutant_proof: ingest ({kind}) {'proven' if ok else 'not proven'}, {counts}")
    if not ok:
        fail(f"ingest outputs differ under the {kind}")

    # Header proof
    header_text = (ROOT / "rtl/isf_header.sv").read_text()
    header_ports = ports(header_text, "isf_header")
    names = [port for _, _, port in header_ports]
    for needed in HEADS + ["head_valid", "tbl_p1_en", "tbl_p1_addr"]:
        if needed not in names:
            fail(f"isf_header has no port {needed}")
    widths = {port: width for _, width, port in header_ports}
    extra = [(widths[head], f"{head}_free") for head in HEADS]
    address = {"tbl_p1_addr": "tbl_p1_en_raw ? tbl_p1_addr_raw : '0"}
    text = wrapper("header_gold", "isf_header", header_ports, extra, {}, address)
    text += wrapper("header_gate", "isf_header", header_ports, extra,
                    {head: f"head_valid ? {head} : {head}_free" for head in HEADS}, address)
    (work / "header_wrap.sv").write_text(text)
    ok, counts = prove(work, "header", [ROOT / "rtl/isf_header.sv", work / "header_wrap.sv"], "header_gold", "header_gate",
                       ["tbl_p1_addr_raw", "unit.tbl_p1_addr"] + [f"unit.{head}" for head in HEADS]
                       + [f"unit.{decode}" for decode in DECODES])
    print(f"mutant_proof: header {'proven' if ok else 'not proven'}, {counts}")
    if not ok:
        fail("header outputs depend on its head inputs while head_valid is low")
    print("mutant_proof: PASS, mutant 2 changes no output of the block but the stream table's port-1 address while that port is disabled")


if __name__ == "__main__":
    main()
