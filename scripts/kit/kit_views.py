#!/usr/bin/env python3
# =============================================================================
# kit_views.py    Run-time copies of the sky130hd views
# =============================================================================

import argparse
import os
import re
import shutil
import sys

CELL_LIBRARY = "sky130_fd_sc_hd"
CORNERS      = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACRO_CORNER = "TT_1p8V_25C"
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"
# Routing layers that the SRAM views close inside each macro, and how far
# inside the macro edge the closed area starts. Every pin of the OpenRAM
# macros, the power rings included, lies within 6.5 um of the edge, and 7 um
# leaves met4's 0.3 um spacing to the inner ring.
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
BLOCKED_INSET  = 7.0


def fail(message):
    sys.exit(f"kit_views: {message}")


def copy(source, target):
    if not os.path.isfile(source):
        fail(f"missing kit file {source}")
    shutil.copyfile(source, target)
    return target


def macro_lef(source, target):
    # The OpenRAM LEFs state no antenna values, so a net into a macro pin is
    # never repaired. Each input pin gets the gate area of one flop input.
    text = open(source).read()
    pins = 0

    def protect(match):
        nonlocal pins
        body = match.group(0)
        if re.search(r"DIRECTION\s+INPUT\s*;", body) is None:
            return body
        pins += 1
        return re.sub(r"(DIRECTION\s+INPUT\s*;[^\n]*\n)", r"\1" + ANTENNA_LINE, body, count=1)

    text = re.sub(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*END\s+\1\s*$", protect, text, flags=re.S | re.M)
    if pins == 0:
        fail(f"no input pin found in {source}")
    text = close_interior(source, text)
    text = re.sub(r"^VERSION\s+5\.4\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\n", "", text, count=1, flags=re.M)
    with open(target, "w") as out:
        out.write(text)
    return pins


def cell_lef(source, target):
    # The diode cells' LEF gives their diode pin a gate area equal to its
    # diffusion, but the layout has no poly there. check_antennas counts it
    # as gate oxide, so each diode added to a net divides the net's ratio
    # instead of only raising its limit. The copy keeps the diffusion area.
    text = open(source).read()
    cleared = []

    def clear(match):
        body = match.group(0)
        if re.search(r"^\s*CLASS\s+CORE\s+ANTENNACELL\s*;", body, flags=re.M) is None:
            return body
        body, count = re.subn(r"^\s*ANTENNAGATEAREA\s+[\d.]+\s*;[^\n]*\n", "", body, flags=re.M)
        if count:
            cleared.append(match.group(1))
        return body

    text = re.sub(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*$", clear, text, flags=re.S | re.M)
    with open(target, "w") as out:
        out.write(text)
    return cleared


def close_interior(source, text):
    # The OpenRAM views obstruct met1 and met2 but leave most of met3 and met4
    # open over the macro. Global routing laid guides there, and the detailed
    # router then went down to met1 and met2 inside the macro (run r27: router
    # markers, deck spacing errors, LVS shorts and wire faults at u_pay0).
    # Each routing layer gets one obstruction over the whole interior, so that
    # crossing nets take the channels. Pins and rings stay open.
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if size is None:
        fail(f"no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.search(r"^\s*PIN\s.*?(?=^\s*OBS\s*$)", text, flags=re.S | re.M)
    if pins is None:
        fail(f"no pins ahead of OBS in {source}")
    depth = 0.0
    for match in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", pins.group(0)):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        # A pin shape's reach into the macro from its nearest edge
        depth = max(depth, min(x2, y2, width - x1, height - y1))
    if depth >= BLOCKED_INSET:
        fail(f"a pin of {source} reaches {depth} um inside, beyond the {BLOCKED_INSET} um inset")
    box = (BLOCKED_INSET, BLOCKED_INSET, width - BLOCKED_INSET, height - BLOCKED_INSET)
    rects = "".join(f"   LAYER  {layer} ;\n      RECT  {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} ;\n"
                    for layer in BLOCKED_LAYERS)
    text, count = re.subn(r"^(\s*OBS\s*\n)", lambda match: match.group(1) + rects, text, count=1, flags=re.M)
    if count != 1:
        fail(f"no OBS section in {source}")
    return text


def macro_liberty(source, target, corner):
    # The address and mask buses carry a 0.04 ns max_transition that no cell
    # of the library can drive at the slow corner. They get the limit that the
    # view gives its other inputs (default_max_transition) instead.
    # The typical view stands in for every corner, and OpenSTA reads a library
    # name once, so each corner gets a copy under its own name.
    lines = open(source).readlines()
    default = None
    for line in lines:
        found = re.match(r"\s*default_max_transition\s*:\s*([\d.]+)\s*;", line)
        if found:
            default = found.group(1)
    if default is None:
        fail(f"no default_max_transition in {source}")
    kept = []
    bus = None
    replaced = []
    for line in lines:
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        library = re.match(r"(\s*library\s*\(\s*)(\w+)(\s*\).*)", line, re.S)
        if library:
            line = f"{library.group(1)}{library.group(2)}_{corner}{library.group(3)}"
        limit = re.match(r"(\s*max_transition\s*:\s*)0\.04(\s*;.*)", line, re.S)
        if limit:
            if bus is None or re.match(r"(addr|wmask)\d$", bus) is None:
                fail(f"0.04 ns limit outside an address or mask bus in {source}")
            replaced.append(bus)
            line = f"{limit.group(1)}{default}{limit.group(2)}"
        kept.append(line)
    if not replaced:
        fail(f"no 0.04 ns limit found in {source}")
    with open(target, "w") as out:
        out.writelines(kept)
    return replaced, default


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="*", required=True, help="SRAM macros of the block (design.json)")
    args = parser.parse_args()

    reference = os.path.join(args.pdk, "sky130A", "libs.ref")
    cells = os.path.join(reference, CELL_LIBRARY)
    srams = os.path.join(reference, "sky130_sram_macros")
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "sram"), exist_ok=True)

    # Technology and cells
    tech_lef = copy(os.path.join(cells, "techlef", f"{CELL_LIBRARY}__nom.tlef"),
                    os.path.join(args.out, "tech.lef"))
    cell_lefs = []
    diodes = []
    for name in (CELL_LIBRARY, "sky130_ef_sc_hd"):
        source = os.path.join(cells, "lef", f"{name}.lef")
        if not os.path.isfile(source):
            fail(f"missing kit file {source}")
        cell_lefs.append(os.path.join(args.out, f"{name}.lef"))
        diodes += cell_lef(source, cell_lefs[-1])
    if not diodes:
        fail("no diode cell with a gate area in the cell LEFs")
    print(f"kit_views: gate area cleared on the diode pin of {' '.join(diodes)}")
    cell_gds = copy(os.path.join(cells, "gds", f"{CELL_LIBRARY}.gds"), os.path.join(args.out, f"{CELL_LIBRARY}.gds"))
    cell_libs = {}
    for corner in CORNERS:
        name = f"{CELL_LIBRARY}__{corner}.lib"
        cell_libs[corner] = copy(os.path.join(cells, "lib", name), os.path.join(args.out, "lib", name))

    # SRAM macros
    macro_lefs = []
    macro_libs = {corner: [] for corner in CORNERS}
    macro_gds = []
    for macro in args.macros:
        lef = os.path.join(args.out, "sram", f"{macro}.lef")
        pins = macro_lef(os.path.join(srams, "lef", f"{macro}.lef"), lef)
        for corner in CORNERS:
            lib = os.path.join(args.out, "sram", f"{macro}_{MACRO_CORNER}_as_{corner}.lib")
            buses, limit = macro_liberty(os.path.join(srams, "lib", f"{macro}_{MACRO_CORNER}.lib"), lib, corner)
            macro_libs[corner].append(lib)
        macro_gds.append(copy(os.path.join(srams, "gds", f"{macro}.gds"), os.path.join(args.out, "sram", f"{macro}.gds")))
        macro_lefs.append(lef)
        print(f"kit_views: {macro}: antenna area on {pins} input pins, {limit} ns limit on {' '.join(buses)}, "
              f"interior closed on {' '.join(BLOCKED_LAYERS)} from {BLOCKED_INSET} um inside")

    # Tcl set-up
    with open(os.path.join(args.out, "views.tcl"), "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# views.tcl    Kit views for this run\n")
        out.write("# " + "=" * 77 + "\n\n")
        out.write(f"set kit_tech_lef   {tech_lef}\n")
        out.write(f"set kit_cell_lefs  {{{' '.join(cell_lefs)}}}\n")
        out.write(f"set kit_macro_lefs {{{' '.join(macro_lefs)}}}\n")
        out.write(f"set kit_gds        {{{' '.join([cell_gds] + macro_gds)}}}\n")
        out.write(f"set kit_corners    {{{' '.join(CORNERS)}}}\n")
        for corner in CORNERS:
            out.write(f"set kit_cell_lib({corner})  {cell_libs[corner]}\n")
        for corner in CORNERS:
            out.write(f"set kit_macro_lib({corner}) {{{' '.join(macro_libs[corner])}}}\n")


if __name__ == "__main__":
    main()
