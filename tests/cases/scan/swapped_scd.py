#!/usr/bin/env python3
# =============================================================================
# swapped_scd.py    Two scan inputs of one chain exchanged
# =============================================================================

# Run as: swapped_scd.py NETLIST SCAN_CHAINS DAMAGED_NETLIST

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swapped_scd.py NETLIST SCAN_CHAINS DAMAGED_NETLIST")

# Flops a third and two thirds down chain 2
chain = []
current = None
for line in open(sys.argv[2]):
    if line.startswith("chain"):
        current = int(line.split()[1])
    elif line.startswith("  ") and current == 2:
        chain.append(line.strip())
targets = [chain[len(chain) // 3], chain[2 * len(chain) // 3]]


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


text = open(sys.argv[1]).read()
spans = []
for name in targets:
    start = text.find(f" {verilog_name(name)} (")
    if start < 0:
        sys.exit(f"swapped_scd: {name} not in the netlist")
    found = re.compile(r"\.SCD\((\\\S+ |[^)\s]+)\)").search(text, start)
    if found is None or found.start() > text.find(");", start):
        sys.exit(f"swapped_scd: {name} has no scan input")
    spans.append(found.span(1))
    print(f"swapped_scd: {name} shifts from {found.group(1).strip()}")

(first_start, first_end), (second_start, second_end) = sorted(spans)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])
open(sys.argv[3], "w").write(text)
