#!/usr/bin/env python3
# =============================================================================
# stream_gds.py    GDS of the finished block from its DEF
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"
DEF_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}


def fail(message):
    sys.exit(f"stream_gds: {message}")


def kit_lists(path):
    lists = {}
    for line in open(path):
        found = re.match(r"set\s+(kit_\w+)\s+\{([^}]*)\}\s*$", line) or re.match(r"set\s+(kit_\w+)\s+(\S+)\s*$", line)
        if found:
            lists[found.group(1)] = found.group(2).split()
    for name in ("kit_tech_lef", "kit_cell_lefs", "kit_macro_lefs", "kit_gds"):
        if name not in lists:
            fail(f"no {name} in {path}")
    return lists


def def_summary(path):
    # Design name, components and the via references in NETS and SPECIALNETS.
    # A via array (DO x BY y) counts as one reference, as it is one instance
    # array in the layout.
    design = None
    components = 0
    vias = 0
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and design is None:
            design = words[1]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            if section == "COMPONENTS":
                components = int(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section in ("NETS", "SPECIALNETS"):
            for name in re.findall(r"\)\s+([^\s()+;]+)", line):
                if name not in DEF_KEYWORDS:
                    vias += 1
    if design is None:
        fail(f"no DESIGN statement in {path}")
    return design, components, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="the kit's views.tcl")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the PDK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lists = kit_lists(args.kit)
    lefs = [os.path.abspath(path) for path in lists["kit_tech_lef"] + lists["kit_cell_lefs"] + lists["kit_macro_lefs"]]
    gds_files = [os.path.abspath(path) for path in lists["kit_gds"]]
    for path in lefs + gds_files + [args.def_file, args.map]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    design, components, def_vias = def_summary(args.def_file)

    # DEF with the kit's LEFs
    # The LEF paths are absolute and the reader is told so, because relative
    # ones count from the DEF's folder and a via that is not found is dropped
    # with a warning only.
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.via_cellname_prefix = VIA_PREFIX
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} after reading {args.def_file}")

    # Via count against the DEF
    layout_vias = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            layout_vias += 1
    if layout_vias != def_vias:
        fail(f"{def_vias} vias in the DEF, {layout_vias} in the layout")

    # Cell layouts from the kit's GDS
    # The abstracts from the LEFs are emptied and the GDS read over them, so
    # that each cell takes its drawn layout by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # Top cell alone, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    # Checks
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    if empty:
        fail(f"{len(empty)} cells have no layout in the kit's GDS: {' '.join(empty[:10])}")
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0)
    if orphans:
        fail(f"cells outside {design}: {' '.join(orphans[:10])}")
    placed = sum(1 for instance in result_top.each_inst() if not instance.cell.name.startswith(VIA_PREFIX))
    if placed != components:
        fail(f"{components} components in the DEF, {placed} cell instances in the layout")

    result.write(args.out)
    print(f"stream_gds: {design}, {placed} instances, {layout_vias} vias, written to {args.out}")


if __name__ == "__main__":
    main()
