# =============================================================================
# floorplan.py    Linnet-ISF macro rows, streets, channels and pin edges
# =============================================================================

import math
import os

env = os.environ


# =============================================================================
# Macros
# =============================================================================

def macros(stage):
    # Macros by wrapper instance, top row then bottom row
    stage.rows = {"top": env["MACRO_ROW_TOP"].split(), "bottom": env["MACRO_ROW_BOTTOM"].split()}
    found_macros = {}
    for name in stage.rows["top"] + stage.rows["bottom"]:
        found = [inst for inst in stage.block.getInsts()
                 if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
        if len(found) != 1:
            stage.fail(f"{len(found)} macros found under {name}")
        found_macros[name] = found[0]
    return found_macros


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


def place_macros(stage):
    # Returns the keep-out boxes of the channels, which hold no rows
    rows = stage.rows
    placed = stage.macros
    dbu = stage.dbu
    site_width = stage.site_width
    row_height = stage.row_height
    core = stage.core
    layers = stage.tech.getDB().getTech()

    # Vertical channel capacity on met2 and met4, the vertical signal layers
    tracks_per_um = sum(dbu / layers.findLayer(name).getPitch() for name in ("met2", "met4"))
    nets_per_um = tracks_per_um * float(env["CHANNEL_TRACK_USE"])

    # Channels between the outer macros and the pay banks, one per column gap.
    # The gap between the pay banks is wide enough to hold the CCM, so it is a
    # street with rows and straps, not a channel.
    columns = 4
    widths = [[placed[rows[row][column]].getMaster().getWidth() for column in range(columns)] for row in rows]
    channel_nets = []
    for gap in (0, 2):
        needed = 0
        for row in rows:
            left = outer_pins(placed[rows[row][gap]])
            right = outer_pins(placed[rows[row][gap + 1]])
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
    middle_gap = stage.core_width - sum(column_widths) - sum(channel_widths) - 2 * edge_gap
    if middle_gap < channel_widths[0]:
        stage.fail(f"core {stage.core_width / dbu:.1f} um wide leaves {middle_gap / dbu:.1f} um between the pay banks")

    # Column left edges
    column_x = [
        core[0] + edge_gap,
        core[0] + edge_gap + column_widths[0] + channel_widths[0],
        core[2] - edge_gap - column_widths[3] - channel_widths[1] - column_widths[2],
        core[2] - edge_gap - column_widths[3],
    ]
    column_x[2] = core[0] + math.floor((column_x[2] - core[0]) / site_width) * site_width

    # Street heights from their shares of the height left by the macro rows
    row_heights = {row: max(placed[name].getMaster().getHeight() for name in rows[row]) for row in rows}
    free = stage.core_height - row_heights["top"] - row_heights["bottom"]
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
        return round((edge - offset) / gcell) * gcell + offset

    bottom_top = snap(bottom_row_y + row_heights["bottom"], inset)
    bottom_row_y = bottom_top - row_heights["bottom"]
    top_row_y = snap(top_row_y, gcell - inset)
    south = bottom_row_y - core[1]
    middle = top_row_y - bottom_row_y - row_heights["bottom"]
    north = free - south - middle

    # Top row mirrored about x so that port 1 faces the middle street. Its macros
    # line up on their port-1 edge, the bottom row on its port-1 edge.
    for column in range(columns):
        top = placed[rows["top"][column]]
        bottom = placed[rows["bottom"][column]]
        bottom_height = bottom.getMaster().getHeight()
        x_top = column_x[column] if column in (0, 1) else column_x[column] + column_widths[column] - top.getMaster().getWidth()
        x_bottom = column_x[column] if column in (0, 1) else column_x[column] + column_widths[column] - bottom.getMaster().getWidth()
        top.setOrient("MX")
        top.setLocation(x_top, top_row_y)
        bottom.setOrient("R0")
        bottom.setLocation(x_bottom, bottom_row_y + row_heights["bottom"] - bottom_height)
        for inst in (top, bottom):
            inst.setPlacementStatus("FIRM")

    # Channels
    halo = round(float(env["MACRO_HALO_UM"]) * dbu)
    keepouts = []
    stage.channels = []
    for gap, (left, right) in enumerate(((0, 1), (2, 3))):
        for row in rows:
            left_box = placed[rows[row][left]].getBBox()
            right_box = placed[rows[row][right]].getBBox()
            y_low = min(left_box.yMin(), right_box.yMin())
            y_high = max(left_box.yMax(), right_box.yMax())
            stage.channels.append((left_box.xMax(), y_low, right_box.xMin(), y_high))
            keepouts.append((left_box.xMax(), y_low - halo, right_box.xMin(), y_high + halo))

    stage.middle_centre = bottom_row_y + row_heights["bottom"] + middle // 2
    stage.report_lines += [
        f"streets           north {north / dbu:.1f}  middle {middle / dbu:.1f}  south {south / dbu:.1f} um\n",
        *(f"channel {gap}         {width / dbu:9.2f} um for {nets:.0f} nets at {nets_per_um:.2f} nets/um\n"
          for gap, (nets, width) in enumerate(zip(channel_nets, channel_widths))),
        f"pay bank street   {middle_gap / dbu:9.2f} um\n",
        f"edge streets      {edge_gap / dbu:9.2f} um\n",
    ]
    return keepouts


# =============================================================================
# Blockages
# =============================================================================

def add_blockages(stage):
    dbu = stage.dbu
    core = stage.core

    # Soft blockages at the channel mouths keep the global placer from packing
    # logic where the channel wiring turns into the streets.
    depth = round(float(env["BLOCKAGE_DEPTH_UM"]) * dbu)
    for x_low, y_low, x_high, y_high in stage.channels:
        for mouth_low, mouth_high in ((y_low - depth, y_low), (y_high, y_high + depth)):
            mouth_low = max(mouth_low, core[1])
            mouth_high = min(mouth_high, core[3])
            if mouth_high > mouth_low:
                stage.tcl(f"create_blockage -soft -region {{{x_low / dbu} {mouth_low / dbu} {x_high / dbu} {mouth_high / dbu}}}")

    # Hard blockages over the channels themselves, which have no rows, so that
    # the global placer does not spread cells into them either.
    for x_low, y_low, x_high, y_high in stage.channels:
        stage.tcl(f"create_blockage -region {{{x_low / dbu} {y_low / dbu} {x_high / dbu} {y_high / dbu}}}")


# =============================================================================
# Pins
# =============================================================================

def pin_edges(stage, ports):
    # Port groups as (names, layer, edge, centre along the edge)
    west = stage.bus_order(ports, ["s_axis_tdata", "s_axis_tuser", "s_axis_tkeep", "s_axis_tlast", "s_axis_tvalid",
                                   "s_axis_tready"])
    east = stage.bus_order(ports, ["m_axis_tdata", "m_axis_tkeep", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid",
                                   "m_axis_tready"])
    north = stage.bus_order(ports, ["scan_in", "scan_en", "test_mode", "psel", "penable", "pwrite", "paddr", "pwdata",
                                    "pclk", "presetn", "clk", "rst_n", "prdata", "pready", "pslverr", "scan_out"])
    return [
        (west, env["PIN_LAYER_SIDE"], "west", stage.middle_centre),
        (east, env["PIN_LAYER_SIDE"], "east", stage.middle_centre),
        (north, env["PIN_LAYER_NORTH"], "north", (stage.die[0] + stage.die[2]) // 2),
    ]
