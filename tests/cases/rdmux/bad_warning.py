#!/usr/bin/env python3
# =============================================================================
# bad_warning.py    Synthesis log copy with one false undriven warning
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Add a warning that trace_rdmux.py must not explain")
parser.add_argument("log", type=Path)
parser.add_argument("postmap", type=Path, help="postmap.json of the trace_rdmux.py dump")
parser.add_argument("output", type=Path)
parser.add_argument("--kind", choices=["inside", "garbled"], default="inside",
                    help="inside: a leaf that holds an entry, garbled: a line that cannot be read")
parser.add_argument("--memory", default="u_header.flow_frame")
args = parser.parse_args()

lines = args.log.read_text().splitlines()
warnings = [number for number, line in enumerate(lines) if line.endswith("is used but has no driver.")]
if not warnings:
    print(f"bad_warning: no undriven wire warnings in {args.log}")
    sys.exit(1)

data = json.loads(args.postmap.read_text())
top = next(name for name, module in data["modules"].items() if module.get("attributes", {}).get("top"))
netnames = data["modules"][top]["netnames"]

# Leaf of entry 0, read port 0
leaf = re.compile(r"^\$memory\\" + re.escape(args.memory) + r"\$rdmux\[0\]\[(\d+)\]\[0\]\$a\$\d+$")
levels = {int(match.group(1)): name for name in netnames for match in [leaf.match(name)] if match}
if not levels:
    print(f"bad_warning: no read multiplexer wires of {args.memory} in {args.postmap}")
    sys.exit(1)
name = levels[max(levels)]

if args.kind == "inside":
    added = f"Warning: Wire {top}.{name} [0] is used but has no driver."
else:
    added = f"Warning: Wire {top}.{name} [0 is used but has no driver."
lines.insert(warnings[-1] + 1, added)

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(lines) + "\n")
print(f"bad_warning: {args.kind} warning for {name} in {args.output}")
