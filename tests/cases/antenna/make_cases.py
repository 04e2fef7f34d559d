#!/usr/bin/env python3
# =============================================================================
# make_cases.py    Small GDS cases for the antenna check
# =============================================================================

# A gate of 0.09 um2 in a cell of its own carries a 150 um met3 wire, whose
# side area (about 241 um2) is 2,676 times the gate's. That is over met3's
# limit without a diode (400) and under it with a 4 um2 diode that joins the
# net below met3 (about 4,200).
#   long_met3            no diode: fails on met3
#   diode_below_met3     diode joined by li1: passes
#   diode_above_met3     the same diode joined only by a met4 bridge: fails
#                        on met3, since the diode is not on the net then
#   three_diode_nets     three copies of diode_below_met3 side by side: passes,
#                        so each net is measured with its own diode

import os
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20),
}


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))


def pin_stack(cell, layout, x, y):
    # licon or mcon, li1 and met1 pads around (x, y) up to a met1 pad
    box(cell, layout, "li1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(cell, layout, "mcon", x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, layout, "met1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def up_to_met3(cell, layout, x, y):
    box(cell, layout, "via", x - 0.075, y - 0.075, x + 0.075, y + 0.075)
    box(cell, layout, "met2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(cell, layout, "via2", x - 0.1, y - 0.1, x + 0.1, y + 0.1)


def write_case(path, diode, copies=1):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for copy in range(copies):
        # A cell of its own for each copy, so that each net is measured apart
        net = layout.create_cell(f"NET_{copy}")
        draw_net(layout, net, diode, copy)
        top.insert(db.DCellInstArray(net.cell_index(), db.DTrans(db.DVector(0.0, 20.0 * copy))))
    layout.write(path)


def draw_net(layout, top, diode, copy):
    gate_cell = layout.create_cell(f"GATE_CELL_{copy}")
    box(gate_cell, layout, "diff", 0.0, 0.0, 1.0, 0.6)
    box(gate_cell, layout, "poly", 0.425, -0.2, 0.575, 1.3)
    box(gate_cell, layout, "poly", 0.3, 0.8, 0.7, 1.3)
    box(gate_cell, layout, "licon", 0.415, 0.965, 0.585, 1.135)
    pin_stack(gate_cell, layout, 0.5, 1.05)
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(0, 0)))

    up_to_met3(top, layout, 0.5, 1.05)
    box(top, layout, "met3", 0.25, 0.8, 150.25, 1.3)

    if diode:
        diode_cell = layout.create_cell(f"DIODE_CELL_{copy}")
        box(diode_cell, layout, "diff", 0.0, 0.0, 2.0, 2.0)
        box(diode_cell, layout, "licon", 0.915, 0.915, 1.085, 1.085)
        pin_stack(diode_cell, layout, 1.0, 1.0)
        top.insert(db.DCellInstArray(diode_cell.cell_index(), db.DTrans(db.DVector(3.0, 5.0))))
        if diode == "below":
            box(top, layout, "li1", 0.3, 0.85, 4.2, 1.25)
            box(top, layout, "li1", 3.8, 0.85, 4.2, 6.2)
        else:
            up_to_met3(top, layout, 4.0, 6.0)
            box(top, layout, "met3", 3.75, 5.75, 4.25, 6.25)
            for x, y in ((4.0, 6.0), (149.5, 1.05)):
                box(top, layout, "via3", x - 0.1, y - 0.1, x + 0.1, y + 0.1)
            box(top, layout, "met4", 3.7, 5.7, 149.8, 6.3)
            box(top, layout, "met4", 149.2, 0.75, 149.8, 6.3)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_case(os.path.join(folder, "long_met3.gds"), None)
    write_case(os.path.join(folder, "diode_below_met3.gds"), "below")
    write_case(os.path.join(folder, "diode_above_met3.gds"), "above")
    write_case(os.path.join(folder, "three_diode_nets.gds"), "below", copies=3)


if __name__ == "__main__":
    main()
