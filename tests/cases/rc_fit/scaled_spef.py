#!/usr/bin/env python3
# =============================================================================
# scaled_spef.py    Extracted SPEF with every capacitance scaled
# =============================================================================

# Run as: scaled_spef.py SPEF SCALED_SPEF [FACTOR]

import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: scaled_spef.py SPEF SCALED_SPEF [FACTOR]")
factor = float(sys.argv[3]) if len(sys.argv) == 4 else 1.5

section = None
scaled = 0
with open(sys.argv[2], "w") as out:
    for line in open(sys.argv[1]):
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            section = None
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif fields and section == "*CAP":
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        out.write(line)

if scaled == 0:
    sys.exit(f"scaled_spef: no capacitance found in {sys.argv[1]}")
print(f"scaled_spef: {scaled} capacitances times {factor}")
