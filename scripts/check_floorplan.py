# =============================================================================
# check_floorplan.py    Floorplan and scan targets on a placed database
# =============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [SETTINGS]

import collections
import re
import sys

import odb
from openroad import Design, Tech

SETTINGS = "flow/settings.mk"

failures = []
notes = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*:=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            values.update(read_settings(included.group(1)))
    return values


if len(sys.argv) not in (2, 3):
    sys.exit("usage: check_floorplan.py DATABASE [SETTINGS]")
settings = read_settings(sys.argv[2] if len(sys.argv) == 3 else SETTINGS)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu ** 2


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# =============================================================================
# Outline and utilization
# =============================================================================

core_width = (core.xMax() - core.xMin()) / dbu
core_height = (core.yMax() - core.yMin()) / dbu
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
fixed = [float(settings[name]) for name in ("DIE_WIDTH_UM", "DIE_HEIGHT_UM", "CORE_WIDTH_UM", "CORE_HEIGHT_UM")]
check(die.xMin() == 0 and die.yMin() == 0 and abs(die_width - fixed[0]) < 0.001 and abs(die_height - fixed[1]) < 0.001,
      f"die {die_width:.2f} x {die_height:.2f} um against the fixed {fixed[0]:.2f} x {fixed[1]:.2f} um")
check(abs(core_width - fixed[2]) < 0.001 and abs(core_height - fixed[3]) < 0.001,
      f"core {core_width:.2f} x {core_height:.2f} um against the fixed {fixed[2]:.2f} x {fixed[3]:.2f} um")
aspect = float(settings["CORE_ASPECT"])
check(abs(core_width / core_height - aspect) <= aspect * 0.01,
      f"core aspect {core_width / core_height:.3f} against {aspect}")

# The outline was sized at freeze, so the starting utilization of a later
# netlist is reported, not held.
starting_cells = odb.dbDoubleProperty_find(block, "starting_cell_area_um2")
starting_macros = odb.dbDoubleProperty_find(block, "starting_macro_area_um2")
if starting_cells is None or starting_macros is None:
    check(False, "the database holds no starting areas from the floorplan stage")
else:
    starting = (starting_cells.getValue() + starting_macros.getValue()) / area(core)
    print(f"NOTE starting utilization {100 * starting:.1f}% (48% at freeze)")

placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu ** 2
print(f"NOTE placed utilization {100 * placed_area / area(core):.1f}% with taps, repair buffers and macros")

# =============================================================================
# Macros
# =============================================================================

rows = {"MX": settings["MACRO_ROW_TOP"].split(), "R0": settings["MACRO_ROW_BOTTOM"].split()}
core_middle = (core.yMin() + core.yMax()) / 2
check(len(macros) == len(rows["MX"]) + len(rows["R0"]),
      f"{len(macros)} macros against {len(rows['MX']) + len(rows['R0'])} planned")
for orient, names in rows.items():
    for name in names:
        found = [inst for inst in macros if inst.getName().startswith(name + ".")]
        if len(found) != 1:
            check(False, f"{len(found)} macros under {name}")
            continue
        inst = found[0]
        box = inst.getBBox()
        upper = (box.yMin() + box.yMax()) / 2 > core_middle
        check(inst.getOrient() == orient and upper == (orient == "MX"),
              f"{inst.getName()} {inst.getOrient()} in the {'top' if upper else 'bottom'} row, planned {orient}")

grid = tech.getDB().getTech().getManufacturingGrid()
for inst in macros:
    x, y = inst.getLocation()
    box = inst.getBBox()
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    check(x % grid == 0 and y % grid == 0 and inside and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
          f"{inst.getName()} fixed inside the core on the manufacturing grid")

# =============================================================================
# Channels
# =============================================================================

# A channel is the gap between two macros of one row that is too narrow to be
# a street. It must be at least the minimum width and hold no cell.
minimum = float(settings["CHANNEL_MIN_UM"])
channels = []
for first in macros:
    for second in macros:
        a, b = first.getBBox(), second.getBBox()
        if a.xMax() > b.xMin() or min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()):
            continue
        between = [inst for inst in macros if inst not in (first, second)
                   and inst.getBBox().xMin() >= a.xMax() and inst.getBBox().xMax() <= b.xMin()
                   and min(inst.getBBox().yMax(), a.yMax()) > max(inst.getBBox().yMin(), a.yMin())]
        gap = (b.xMin() - a.xMax()) / dbu
        if between or gap >= 2 * minimum:
            continue
        channels.append((first.getName(), second.getName(),
                         (a.xMax(), min(a.yMin(), b.yMin()), b.xMin(), max(a.yMax(), b.yMax()))))
        check(gap >= minimum, f"channel {first.getName()} | {second.getName()} {gap:.1f} um wide, at least {minimum}")
check(len(channels) > 0, f"{len(channels)} channels found between the macros")

for left, right, box in channels:
    inside = [inst.getName() for inst in cells
              if inst.isPlaced() and overlap(box, (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                                   inst.getBBox().xMax(), inst.getBBox().yMax()))]
    rows_inside = [row.getName() for row in block.getRows()
                   if overlap(box, (row.getBBox().xMin(), row.getBBox().yMin(),
                                    row.getBBox().xMax(), row.getBBox().yMax()))]
    check(not inside and not rows_inside,
          f"channel {left} | {right} keeps out cells ({len(inside)} found"
          f"{': ' + ' '.join(inside[:3]) if inside else ''}) and rows ({len(rows_inside)} found)")

# =============================================================================
# Pins
# =============================================================================

planned = {name: orient for orient, names in rows.items() for name in names}
top_row = [inst.getBBox() for inst in macros if planned.get(inst.getName().split(".")[0]) == "MX"]
bottom_row = [inst.getBBox() for inst in macros if planned.get(inst.getName().split(".")[0]) == "R0"]
street_low = max((box.yMax() for box in bottom_row), default=core.yMin())
street_high = min((box.yMin() for box in top_row), default=core.yMax())
sides = [
    (r"s_axis_", "west", True),
    (r"m_axis_", "east", True),
    (r"(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|scan_|test_mode|clk|rst_n|pclk|presetn)", "north", False),
]
layers = {}
supply_layers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_layers |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        continue
    pins = list(bterm.getBPins())
    if not pins or not pins[0].getBoxes():
        check(False, f"port {name} has no pin shape")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    layers[name] = layer
    edge = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
            else "north" if box.yMax() >= die.yMax() else "south" if box.yMin() <= die.yMin() else "inside")
    for pattern, side, middle in sides:
        if re.match(pattern, name):
            centre = (box.yMin() + box.yMax()) / 2
            if edge != side or (middle and not street_low <= centre <= street_high):
                check(False, f"port {name} on the {edge} edge, planned {side}{' at the middle street' if middle else ''}")
            break
    else:
        check(False, f"port {name} has no planned edge")
outside = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
           if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax()]
check(not outside, f"port pins inside the die ({len(outside)} outside{', first ' + outside[0] if outside else ''})")
wrong = [name for name in layers if layers[name] not in ("met1", "met2", "met3", "met4")]
check(not wrong, f"{len(layers)} signal ports on their planned edges, all on met1 to met4 ({len(wrong)} above)")
check(supply_layers == {"met5"}, f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'}, planned met5")

# =============================================================================
# Routing layers
# =============================================================================

signal_range = settings["SIGNAL_LAYERS"]
check(signal_range.split("-")[1] == "met4", f"signal routing layers {signal_range}, top layer met4")
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() == "met5":
            high_wires += 1
            break
check(high_wires == 0, f"{high_wires} signal nets routed on met5")

# =============================================================================
# Scan
# =============================================================================

ports = {bterm.getName() for bterm in block.getBTerms()}
scan_ports = ([f"scan_in[{index}]" for index in range(8)] + [f"scan_out[{index}]" for index in range(8)]
              + ["scan_en", "test_mode"])
missing = [name for name in scan_ports if name not in ports]
check(not missing, f"scan ports present ({' '.join(missing) or 'none'} missing)")

flops = [inst for inst in cells if inst.getMaster().isSequential()]
plain = [inst.getName() for inst in flops
         if not re.search(r"__(sdf|sdlclkp|dlclkp)", inst.getMaster().getName())]
check(not plain, f"{len(flops)} sequential cells, all scan flops or clock gates ({len(plain)} plain"
                 f"{': ' + ' '.join(plain[:3]) if plain else ''})")

stitched = [inst for inst in flops if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None]
scan_flops = [inst for inst in flops if inst.findITerm("SCD") is not None]
if not stitched:
    print("NOTE scan chains not stitched yet; chain order, length and clocks are checked after stitching")
else:
    check(len(stitched) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")

# =============================================================================
# Scan chains
# =============================================================================

# Seven chains on clk and one on pclk, traced from each scan_in port through
# SCD pins, buffers and delay cells to a scan_out port
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
FIRST_STAGE = re.compile(r"\.stage1(\\\[\d+\\\])?\$")


def sinks(net):
    found = []
    if net is None:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if BUFFER.search(iterm.getInst().getMaster().getName()):
            found += sinks(iterm.getInst().findITerm("X").getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if cell.findITerm("GCLK") is not None:
            net = cell.findITerm("CLK").getNet()
        elif BUFFER.search(cell.getMaster().getName()):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def functional_loads(flop):
    return [sink for sink in sinks(flop.findITerm("Q").getNet())
            if isinstance(sink, odb.dbBTerm) or sink.getMTerm().getName() != "SCD"]


def trace(index):
    # Flops of one chain in shift order, and where the chain ends
    chain = []
    seen = set()
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm is not None else None
    while True:
        loads = sinks(net)
        scan_inputs = [sink for sink in loads if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SCD"]
        outputs = [sink.getName() for sink in loads
                   if isinstance(sink, odb.dbBTerm) and sink.getName().startswith("scan_out")]
        if len(scan_inputs) + len(outputs) != 1:
            end = chain[-1].getName() if chain else f"scan_in[{index}]"
            return chain, f"{len(scan_inputs)} scan inputs and {len(outputs)} scan outputs after {end}"
        if outputs:
            return chain, outputs[0]
        flop = scan_inputs[0].getInst()
        if flop in seen:
            return chain, f"a loop at {flop.getName()}"
        seen.add(flop)
        chain.append(flop)
        net = flop.findITerm("Q").getNet()


if stitched:
    chains = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain, end = trace(index)
        chains.append(chain)
        check(end == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] through {len(chain)} flops to {end}")
        clocks = sorted({str(clock_port(flop)) for flop in chain})
        check(clocks == [clock], f"chain {index} clocked by {' '.join(clocks) or 'nothing'}, planned {clock}")

    counts = collections.Counter(flop for chain in chains for flop in chain)
    missing = [flop.getName() for flop in scan_flops if counts[flop] == 0]
    repeated = [flop.getName() for flop in scan_flops if counts[flop] > 1]
    check(not missing and not repeated and sum(counts.values()) == len(scan_flops),
          f"{len(scan_flops)} scan flops each on exactly one chain ({len(missing)} on none"
          f"{': ' + ' '.join(missing[:3]) if missing else ''}, {len(repeated)} on several)")

    # Synchronizer first stages are the stage1 flops of isf_sync2 and
    # isf_rst_sync, and a flop whose only functional load is such a stage (the
    # abort flag). Each must shift into the flop that it feeds, so that no
    # chain ends on it and its output still reaches only the next stage.
    named = {flop for flop in scan_flops if FIRST_STAGE.search(flop.getName())}
    first_stages = list(named)
    for flop in scan_flops:
        loads = functional_loads(flop)
        if (len(loads) == 1 and isinstance(loads[0], odb.dbITerm) and loads[0].getMTerm().getName() == "D"
                and loads[0].getInst() in named):
            first_stages.append(flop)
    successor = {chain[position]: chain[position + 1] if position + 1 < len(chain) else None
                 for chain in chains for position in range(len(chain))}
    split = []
    for flop in first_stages:
        loads = [sink.getInst() for sink in functional_loads(flop) if isinstance(sink, odb.dbITerm)]
        if flop in successor and successor[flop] not in loads:
            split.append(flop.getName())
    check(first_stages and not split,
          f"{len(first_stages)} synchronizer first stages, each followed on its chain by its next stage"
          f" ({len(split)} not{': ' + ' '.join(split[:3]) if split else ''})")

    lengths = [len(chain) for index, chain in enumerate(chains) if CHAIN_CLOCKS[index] == "clk"]
    check(max(lengths) - min(lengths) <= 1, f"clk chains of {min(lengths)} to {max(lengths)} flops, at most one apart")

# =============================================================================
# Result
# =============================================================================

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: all targets met")
