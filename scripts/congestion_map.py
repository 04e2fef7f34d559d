# =============================================================================
# congestion_map.py    Global-route overflow by area and by root signal
# =============================================================================

import collections
import os
import re
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

if len(sys.argv) != 6:
    sys.exit("usage: congestion_map.py DB CONGESTION_RPT ROUTE_GLOBAL_LOG OUT_TXT OUT_PNG")
db_path, report_path, log_path, text_path, png_path = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# =============================================================================
# Overflow markers
# =============================================================================

# The stage's log states the overflow that it read from the report.
STAGE_LINE = re.compile(r"^route: global route left (\d+) overflowed tracks$")
with open(log_path) as log:
    stated = [int(found.group(1)) for found in map(STAGE_LINE.match, log.read().splitlines()) if found]
if len(stated) != 1:
    sys.exit(f"congestion_map: {log_path} states the overflow {len(stated)} times, not once")
stated = stated[0]

# Each marker is one routing cell with its overflow and the nets through it.
# The router writes the report only where overflow is left, so a missing
# report stands for none only where the stage's log says so, and the markers
# of a report must add up to the stated figure.
MARKER_BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
markers = []
nets = []
overflow = 0
if os.path.exists(report_path):
    with open(report_path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("srcs:"):
                nets = [name.replace("\\\\", "\\") for name in re.findall(r"net:(\S+)", text)]
            found = re.search(r"overflow:(\d+)", text)
            if found:
                overflow = int(found.group(1))
            box = MARKER_BOX.search(text)
            if box:
                markers.append(([float(value) for value in box.groups()], overflow, nets))
    if not markers:
        sys.exit(f"congestion_map: no overflow markers in {report_path}")
    marked = sum(amount for _, amount, _ in markers)
    if marked != stated:
        sys.exit(f"congestion_map: {report_path} marks {marked} overflowed tracks, {log_path} states {stated}")
    cell_um = markers[0][0][2] - markers[0][0][0]
else:
    if stated != 0:
        sys.exit(f"congestion_map: no {report_path}, but {log_path} states {stated} overflowed tracks")
    # The routing cells of the stage's database
    grid_x = block.getGCellGrid().getGridX()
    cell_um = (grid_x[1] - grid_x[0]) / dbu
columns = int(die.xMax() / dbu / cell_um) + 1
rows = int(die.yMax() / dbu / cell_um) + 1
grid = np.zeros((rows, columns))
for (x_low, y_low, _, _), amount, _ in markers:
    grid[int(y_low / cell_um), int(x_low / cell_um)] += amount
total = grid.sum()

# =============================================================================
# Areas
# =============================================================================

# Macro rows and the streets between them
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) / 2
bottom_row = [None, None]
top_row = [None, None]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    row = bottom_row if box.yMin() < middle else top_row
    row[0] = box.yMin() if row[0] is None else min(row[0], box.yMin())
    row[1] = box.yMax() if row[1] is None else max(row[1], box.yMax())
if None in bottom_row or None in top_row:
    sys.exit("congestion_map: the database has no macro rows")
bands = [("south street", core.yMin(), bottom_row[0]),
         ("bottom macro row", bottom_row[0], bottom_row[1]),
         ("middle street", bottom_row[1], top_row[0]),
         ("top macro row", top_row[0], top_row[1]),
         ("north street", top_row[1], core.yMax())]

lines = [f"overflow {total:.0f} in {len(markers)} routing cells of {cell_um:.2f} um", ""]
for name, low, high in bands:
    first = int(low / dbu / cell_um)
    last = int(high / dbu / cell_um)
    lines.append(f"{name:<18} {low / dbu:8.1f} to {high / dbu:8.1f} um  {grid[first:last].sum():9.0f}")

# Middle street in ten bands from west to east
first = int(bottom_row[1] / dbu / cell_um)
last = int(top_row[0] / dbu / cell_um)
lines.append("")
for band in range(10):
    low = band * columns // 10
    high = (band + 1) * columns // 10
    lines.append(f"middle street x {low * cell_um:7.0f} to {high * cell_um:7.0f} um  "
                 f"{grid[first:last, low:high].sum():9.0f}")

# =============================================================================
# Root signals
# =============================================================================

# Each net through an overflowed cell is traced back through buffers to the
# signal that drives it, so that a buffered broadcast counts as one signal.
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*)_\d+$")
crossings = collections.Counter()
for _, _, names in markers:
    crossings.update(names)


def root(net):
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = list(net.getBTerms())
            return "port " + (ports[0].getName() if ports else net.getName())
        cell = drivers[0].getInst()
        if not BUFFER.search(cell.getMaster().getName()):
            return net.getName()
        upstream = cell.findITerm("A").getNet()
        if upstream is None:
            return net.getName()
        net = upstream
    return net.getName()


roots = collections.Counter()
for name, count in crossings.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"congestion_map: net {name} of the report is not in {db_path}")
    signal = re.sub(r"\[\d+\]", "[*]", root(net).replace("\\", ""))
    roots[signal] += count
all_crossings = sum(roots.values())

lines.append("")
lines.append(f"{all_crossings} net crossings of overflowed cells from {len(roots)} root signals")
cumulative = 0
for signal, count in roots.most_common(25):
    cumulative += count
    lines.append(f"{count:8d} {100 * count / all_crossings:5.1f}% {100 * cumulative / all_crossings:5.1f}%  {signal}")

with open(text_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:18]))

# =============================================================================
# Picture
# =============================================================================

# Red for 8 or more overflowed tracks in a cell, dark blue for none
level = np.clip(grid / 8.0, 0, 1)[::-1]
pixels = np.zeros(level.shape + (3,), dtype=np.uint8)
pixels[..., 0] = (level * 255).astype(np.uint8)
pixels[..., 2] = ((1 - level) * 255).astype(np.uint8)
pixels[grid[::-1] == 0] = (0, 0, 96)
height, width = level.shape
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
