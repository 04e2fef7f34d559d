# =============================================================================
# floorplan.py    Outline, macro rows, channels, taps and pins
# =============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
result = env["RESULT_DIR"]
report_dir = env["REPORT_DIR"]
os.environ["SIGNOFF_MODE"] = "flow"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


# =============================================================================
# Netlist
# =============================================================================

tcl("source flow/load.tcl")
tcl(f"read_verilog {result}/synth.v")
tcl(f"link_design {env['DESIGN']}")
tcl("read_sdc $::env(SDC_FILE)")
tcl("set_dont_use $kit_dont_use")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Scan flops
# Every flop becomes its scan twin before the core is sized. The enables join
# scan_en now so that placement buffers that net, and the chains are stitched
# after placement.
tcl("scan_replace")
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    fail("no scan_en net")
scan_flops = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf"):
        enable = inst.findITerm("SCE")
        if enable.getNet() is None:
            enable.connect(scan_enable)
        scan_flops += 1

# =============================================================================
# Outline
# =============================================================================

# Macros by wrapper instance
rows = {"top": env["MACRO_ROW_TOP"].split(), "bottom": env["MACRO_ROW_BOTTOM"].split()}
macros = {}
for name in rows["top"] + rows["bottom"]:
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
    if len(found) != 1:
        fail(f"{len(found)} macros found under {name}")
    macros[name] = found[0]
unplanned = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst not in macros.values()]
if unplanned:
    fail(f"macros outside the plan: {' '.join(unplanned)}")

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in macros.values()) / dbu ** 2

sites = [library.findSite("unithd") for library in tech.getDB().getLibs()]
site = next(found for found in sites if found)
site_width = site.getWidth()
row_height = site.getHeight()

# Outline
# The core was sized at RTL freeze so that cells and macros filled 48% of it at
# 1.5:1. It is fixed from then on, so a later netlist cannot move it.
core_width = round(float(env["CORE_WIDTH_UM"]) * dbu)
core_height = round(float(env["CORE_HEIGHT_UM"]) * dbu)
if core_width % site_width or core_height % row_height:
    fail(f"core {core_width / dbu} x {core_height / dbu} um is off the site grid")
margin_x = round(float(env["CORE_MARGIN_UM"]) * dbu / site_width) * site_width
margin_y = round(float(env["CORE_MARGIN_UM"]) * dbu / row_height) * row_height

core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0, 0, core[2] + margin_x, core[3] + margin_y)
if (die[2], die[3]) != (round(float(env["DIE_WIDTH_UM"]) * dbu), round(float(env["DIE_HEIGHT_UM"]) * dbu)):
    fail(f"die {die[2] / dbu} x {die[3] / dbu} um against the fixed outline")
tcl("initialize_floorplan -site unithd"
    f" -die_area {{{' '.join(str(value / dbu) for value in die)}}}"
    f" -core_area {{{' '.join(str(value / dbu) for value in core)}}}")
tcl("make_tracks")

# =============================================================================
# Macros
# =============================================================================

# Vertical channel capacity on met2 and met4, the vertical signal layers
layers = tech.getDB().getTech()
tracks_per_um = sum(dbu / layers.findLayer(name).getPitch() for name in ("met2", "met4"))
nets_per_um = tracks_per_um * float(env["CHANNEL_TRACK_USE"])


def outer_pins(inst):
    # Connected signal pins in the half of the macro that faces its outer street.
    # Each one is fed by a register there whose input crosses from the middle
    # street, so it counts as one net through the channel.
    master = inst.getMaster()
    count = 0
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            box = mpin.getBBox()
            centre = (box.yMin() + box.yMax()) / 2
            if centre < master.getHeight() / 2:
                count += 1
                break
    return count


# Channels between the outer macros and the pay banks, one per column gap.
# The gap between the pay banks is wide enough to hold the CCM, so it is a
# street with rows and straps, not a channel.
columns = 4
widths = [[macros[rows[row][column]].getMaster().getWidth() for column in range(columns)] for row in rows]
channel_nets = []
for gap in (0, 2):
    needed = 0
    for row in rows:
        left = outer_pins(macros[rows[row][gap]])
        right = outer_pins(macros[rows[row][gap + 1]])
        crossing = left + right / 2 if gap == 0 else left / 2 + right
        needed = max(needed, crossing)
    channel_nets.append(needed)
channel_widths = []
for nets in channel_nets:
    width = max(float(env["CHANNEL_MIN_UM"]), nets / nets_per_um)
    channel_widths.append(math.ceil(width * dbu / site_width) * site_width)

# The outer columns keep a street with rows to the core edge, so that the
# pins on the macros' outer edges have drivers and routing beside them.
edge_gap = math.ceil(float(env["EDGE_GAP_UM"]) * dbu / site_width) * site_width
column_widths = [max(widths[0][column], widths[1][column]) for column in range(columns)]
middle_gap = core_width - sum(column_widths) - sum(channel_widths) - 2 * edge_gap
if middle_gap < channel_widths[0]:
    fail(f"core {core_width / dbu:.1f} um wide leaves {middle_gap / dbu:.1f} um between the pay banks")

# Column left edges
column_x = [
    core[0] + edge_gap,
    core[0] + edge_gap + column_widths[0] + channel_widths[0],
    core[2] - edge_gap - column_widths[3] - channel_widths[1] - column_widths[2],
    core[2] - edge_gap - column_widths[3],
]
column_x[2] = core[0] + math.floor((column_x[2] - core[0]) / site_width) * site_width

# Street heights from their shares of the height left by the macro rows
row_heights = {row: max(macros[name].getMaster().getHeight() for name in rows[row]) for row in rows}
free = core_height - row_heights["top"] - row_heights["bottom"]
south = round(free * float(env["STREET_SHARE_SOUTH"]) / row_height) * row_height
north = round(free * float(env["STREET_SHARE_NORTH"]) / row_height) * row_height
middle = free - north - south
bottom_row_y = core[1] + south
top_row_y = bottom_row_y + row_heights["bottom"] + middle

# The global router's cell that holds a macro's pins must lie mostly outside
# the macro, or the router finds no capacity at the pins and its overflow
# piles up on the macro edge. The port-1 edges facing the middle street are
# therefore moved to stand a little inside a routing cell (15 met2 tracks
# from the die origin), which also puts the far edges of both macro sizes
# less than half into theirs.
gcell = 15 * layers.findLayer("met2").getPitch()
inset = round(float(env["MACRO_GCELL_INSET_UM"]) * dbu)


def snap(edge, offset):
    # Nearest position with the given offset into a routing cell
    base = round((edge - offset) / gcell) * gcell + offset
    return base


bottom_top = snap(bottom_row_y + row_heights["bottom"], inset)
bottom_row_y = bottom_top - row_heights["bottom"]
top_row_y = snap(top_row_y, gcell - inset)
south = bottom_row_y - core[1]
middle = top_row_y - bottom_row_y - row_heights["bottom"]
north = free - south - middle

# Top row mirrored about x so that port 1 faces the middle street. Its macros
# line up on their port-1 edge, the bottom row on its port-1 edge.
for column in range(columns):
    top = macros[rows["top"][column]]
    bottom = macros[rows["bottom"][column]]
    bottom_height = bottom.getMaster().getHeight()
    x_top = column_x[column] if column in (0, 1) else column_x[column] + column_widths[column] - top.getMaster().getWidth()
    x_bottom = column_x[column] if column in (0, 1) else column_x[column] + column_widths[column] - bottom.getMaster().getWidth()
    top.setOrient("MX")
    top.setLocation(x_top, top_row_y)
    bottom.setOrient("R0")
    bottom.setLocation(x_bottom, bottom_row_y + row_heights["bottom"] - bottom_height)
    for inst in (top, bottom):
        inst.setPlacementStatus("FIRM")

# =============================================================================
# Rows and blockages
# =============================================================================

halo = round(float(env["MACRO_HALO_UM"]) * dbu)
keepouts = []
for inst in macros.values():
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

channels = []
for gap, (left, right) in enumerate(((0, 1), (2, 3))):
    for row in rows:
        left_box = macros[rows[row][left]].getBBox()
        right_box = macros[rows[row][right]].getBBox()
        y_low = min(left_box.yMin(), right_box.yMin())
        y_high = max(left_box.yMax(), right_box.yMax())
        channels.append((left_box.xMax(), y_low, right_box.xMin(), y_high))
        keepouts.append((left_box.xMax(), y_low - halo, right_box.xMin(), y_high + halo))

# Rows are rebuilt from the pieces that no macro or channel covers.
row_minimum = float(env["ROW_MIN_UM"]) * dbu
for row in list(block.getRows()):
    box = row.getBBox()
    pieces = [(box.xMin(), box.xMax())]
    for x_low, y_low, x_high, y_high in keepouts:
        if y_high <= box.yMin() or y_low >= box.yMax():
            continue
        cut = []
        for start, end in pieces:
            if x_high <= start or x_low >= end:
                cut.append((start, end))
                continue
            if x_low > start:
                cut.append((start, x_low))
            if x_high < end:
                cut.append((x_high, end))
        pieces = cut
    name = row.getName()
    origin_y = row.getOrigin()[1]
    orient = row.getOrient()
    row_site = row.getSite()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(pieces):
        start = box.xMin() + math.ceil((start - box.xMin()) / site_width) * site_width
        count = (end - start) // site_width
        if count * site_width < row_minimum:
            continue
        odb.dbRow_create(block, f"{name}_{index}", row_site, start, origin_y, orient, "HORIZONTAL", count, site_width)

# Soft blockages at the channel mouths keep the global placer from packing
# logic where the channel wiring turns into the streets.
depth = round(float(env["BLOCKAGE_DEPTH_UM"]) * dbu)
for x_low, y_low, x_high, y_high in channels:
    for mouth_low, mouth_high in ((y_low - depth, y_low), (y_high, y_high + depth)):
        mouth_low = max(mouth_low, core[1])
        mouth_high = min(mouth_high, core[3])
        if mouth_high > mouth_low:
            tcl(f"create_blockage -soft -region {{{x_low / dbu} {mouth_low / dbu} {x_high / dbu} {mouth_high / dbu}}}")

# Hard blockages over the channels themselves, which have no rows, so that
# the global placer does not spread cells into them either.
for x_low, y_low, x_high, y_high in channels:
    tcl(f"create_blockage -region {{{x_low / dbu} {y_low / dbu} {x_high / dbu} {y_high / dbu}}}")

# Taps
tcl(f"tapcell -distance {env['TAP_DISTANCE_UM']} -tapcell_master $kit_tap_cell")

# =============================================================================
# Pins
# =============================================================================


def bus_order(names, buses):
    # Ports in the order of the bus list, bits ascending
    ordered = []
    for bus in buses:
        bits = [name for name in names if re.fullmatch(re.escape(bus) + r"(\[\d+\])?", name)]
        bits.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
        ordered += bits
    return ordered


ports = [bterm.getName() for bterm in block.getBTerms()]
west_pins = bus_order(ports, ["s_axis_tdata", "s_axis_tuser", "s_axis_tkeep", "s_axis_tlast", "s_axis_tvalid",
                         "s_axis_tready"])
east_pins = bus_order(ports, ["m_axis_tdata", "m_axis_tkeep", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid",
                         "m_axis_tready"])
north_pins = bus_order(ports, ["scan_in", "scan_en", "test_mode", "psel", "penable", "pwrite", "paddr", "pwdata",
                          "pclk", "presetn", "clk", "rst_n", "prdata", "pready", "pslverr", "scan_out"])
missing = set(ports) - set(west_pins) - set(east_pins) - set(north_pins)
if missing:
    fail(f"ports with no edge: {' '.join(sorted(missing))}")

side_layer = layers.findLayer(env["PIN_LAYER_SIDE"])
north_layer = layers.findLayer(env["PIN_LAYER_NORTH"])
step_tracks = int(env["PIN_STEP_TRACKS"])


def place_edge(names, layer, edge, centre):
    # Pins spaced a few tracks apart and centred on one point of the edge
    # place_pin centres the pin shape on the location, so the location sits
    # half the pin's depth inside the die edge and the pin ends on the edge.
    pitch = layer.getPitch() * step_tracks
    width = layer.getWidth() * 2
    depth = dbu
    first = centre - pitch * (len(names) - 1) // 2
    for index, name in enumerate(names):
        along = first + index * pitch
        if edge == "west":
            location, size = (die[0] + depth // 2, along), (depth, width)
        elif edge == "east":
            location, size = (die[2] - depth // 2, along), (depth, width)
        else:
            location, size = (along, die[3] - depth // 2), (width, depth)
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer.getName()}"
            f" -location {{{location[0] / dbu} {location[1] / dbu}}}"
            f" -pin_size {{{size[0] / dbu} {size[1] / dbu}}} -placed_status")


middle_centre = bottom_row_y + row_heights["bottom"] + middle // 2
place_edge(west_pins, side_layer, "west", middle_centre)
place_edge(east_pins, side_layer, "east", middle_centre)
place_edge(north_pins, north_layer, "north", (die[0] + die[2]) // 2)

# The starting figures stay in the database for the floorplan check.
odb.dbDoubleProperty_create(block, "starting_cell_area_um2", cell_area)
odb.dbDoubleProperty_create(block, "starting_macro_area_um2", macro_area)

# =============================================================================
# Report
# =============================================================================

with open(os.path.join(report_dir, "floorplan.txt"), "w") as out:
    out.write(f"die               {die[2] / dbu:9.2f} x {die[3] / dbu:8.2f} um\n")
    out.write(f"core              {core_width / dbu:9.2f} x {core_height / dbu:8.2f} um\n")
    out.write(f"cell area         {cell_area:12.0f} um2 ({scan_flops} scan flops)\n")
    out.write(f"macro area        {macro_area:12.0f} um2\n")
    out.write(f"utilization       {100 * (cell_area + macro_area) / (core_width * core_height / dbu ** 2):9.1f} %\n")
    out.write(f"streets           north {north / dbu:.1f}  middle {middle / dbu:.1f}  south {south / dbu:.1f} um\n")
    for gap, (nets, width) in enumerate(zip(channel_nets, channel_widths)):
        out.write(f"channel {gap}         {width / dbu:9.2f} um for {nets:.0f} nets at {nets_per_um:.2f} nets/um\n")
    out.write(f"pay bank street   {middle_gap / dbu:9.2f} um\n")
    out.write(f"edge streets      {edge_gap / dbu:9.2f} um\n")
    for name, inst in macros.items():
        box = inst.getBBox()
        out.write(f"{name:16s}  {inst.getOrient():3s} ({box.xMin() / dbu:8.2f}, {box.yMin() / dbu:8.2f})"
                  f" ({box.xMax() / dbu:8.2f}, {box.yMax() / dbu:8.2f})\n")
print(open(os.path.join(report_dir, "floorplan.txt")).read())

tcl(f"write_db {result}/floorplan.odb")
