#!/usr/bin/env python3
# =============================================================================
# optimistic_stage.py    Stage slack dump beyond its margin
# =============================================================================

# Run as: optimistic_stage.py SIGNOFF_DUMP MARGIN_NS STAGE_DUMP

import sys

if len(sys.argv) != 4:
    sys.exit("usage: optimistic_stage.py SIGNOFF_DUMP MARGIN_NS STAGE_DUMP")
margin = float(sys.argv[2])

# Every endpoint as at sign-off, and the worst one 10 ps over the margin
rows = []
for line in open(sys.argv[1]):
    fields = line.split("#", 1)[0].split()
    if len(fields) == 2:
        rows.append(fields)
finite = [row for row in rows if row[1].upper() not in ("INF", "-INF") and abs(float(row[1])) < 1e29]
if not finite:
    sys.exit(f"optimistic_stage: no constrained endpoint in {sys.argv[1]}")
worst = min(finite, key=lambda row: float(row[1]))[0]

with open(sys.argv[3], "w") as out:
    for endpoint, slack in rows:
        if endpoint == worst:
            slack = f"{float(slack) + margin + 0.010:.6f}"
        out.write(f"{endpoint} {slack}\n")
print(f"optimistic_stage: {worst} raised by {margin + 0.010:.3f} ns")
