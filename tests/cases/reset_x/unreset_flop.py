#!/usr/bin/env python3
# =============================================================================
# unreset_flop.py    Netlist copy with one reset flop made plain
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Replace one reset flop of a netlist by a flop without reset")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--flop", default="u_apb.access_open", help="register name as synthesis kept it")
args = parser.parse_args()

text = args.netlist.read_text()

# Instance of the register
pattern = re.compile(r"^(\s*)sky130_fd_sc_hd__df[rs]tp_(\d) (\\" + re.escape(args.flop) +
                     r"\$\S*\s+\(\n)(.*?)\n\s*\);", re.MULTILINE | re.DOTALL)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    print(f"unreset_flop: {len(matches)} reset flops named {args.flop}, expected 1")
    sys.exit(1)
match = matches[0]

# Same flop without its reset pin
pins = [pin for pin in match.group(4).split("\n") if not re.match(r"\s*\.(RESET_B|SET_B)\(", pin)]
pins[-1] = pins[-1].rstrip(",")
replacement = (f"{match.group(1)}sky130_fd_sc_hd__dfxtp_{match.group(2)} {match.group(3)}" +
               "\n".join(pins) + f"\n{match.group(1)});")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text[:match.start()] + replacement + text[match.end():])
print(f"unreset_flop: {args.flop} has no reset in {args.output}")
