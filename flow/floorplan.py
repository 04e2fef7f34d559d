# =============================================================================
# floorplan.py    Outline, block plan, rows, taps and pins
# =============================================================================

import importlib.util
import math
import os
import re
import sys
import types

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
# Block plan
# =============================================================================

# The block folder's floorplan.py finds and places the macros, adds its own
# blockages and names the ports of each edge. Its functions share the stage
# namespace below.
spec = importlib.util.spec_from_file_location("block_floorplan", os.path.join(env["BLOCK_DIR"], "floorplan.py"))
plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(plan)
stage = types.SimpleNamespace(tech=tech, block=block, dbu=dbu, tcl=tcl, fail=fail, report_lines=[])

# =============================================================================
# Outline
# =============================================================================

# Macros named by the plan
macros = plan.macros(stage)
stage.macros = macros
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
# The block's settings give the core and die as figures, so that a later
# netlist cannot move them.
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

stage.core, stage.die = core, die
stage.core_width, stage.core_height = core_width, core_height
stage.site_width, stage.row_height = site_width, row_height
channel_keepouts = plan.place_macros(stage)

# =============================================================================
# Rows and blockages
# =============================================================================

halo = round(float(env["MACRO_HALO_UM"]) * dbu)
keepouts = []
for inst in macros.values():
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
keepouts += channel_keepouts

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

plan.add_blockages(stage)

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


stage.bus_order = bus_order
ports = [bterm.getName() for bterm in block.getBTerms()]
edges = plan.pin_edges(stage, ports)
missing = set(ports) - {name for names, _, _, _ in edges for name in names}
if missing:
    fail(f"ports with no edge: {' '.join(sorted(missing))}")

layers = tech.getDB().getTech()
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


for names, layer, edge, centre in edges:
    place_edge(names, layers.findLayer(layer), edge, centre)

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
    out.writelines(stage.report_lines)
    for name, inst in macros.items():
        box = inst.getBBox()
        out.write(f"{name:16s}  {inst.getOrient():3s} ({box.xMin() / dbu:8.2f}, {box.yMin() / dbu:8.2f})"
                  f" ({box.xMax() / dbu:8.2f}, {box.yMax() / dbu:8.2f})\n")
print(open(os.path.join(report_dir, "floorplan.txt")).read())

tcl(f"write_db {result}/floorplan.odb")
