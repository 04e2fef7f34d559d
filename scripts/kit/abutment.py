#!/usr/bin/env python3
# =============================================================================
# abutment.py    Cells whose NPC breaks npc.2 beside a neighbour
# =============================================================================

import argparse
import fnmatch
import sys

import klayout.db as kdb

PREFIX = "sky130_fd_sc_hd__"
NPC = (95, 20)
BOUNDARY = (236, 0)
NPC_SPACE_UM = 0.27


def fail(message):
    sys.exit(f"abutment: {message}")


def edge_strips(layout, space):
    # NPC within the spacing of each side edge, with the cell's origin at
    # the lower left corner of its boundary
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    strips = {}
    for cell in layout.each_cell():
        if not cell.name.startswith(PREFIX):
            continue
        outline = kdb.Region(cell.begin_shapes_rec(boundary))
        if outline.is_empty():
            continue
        box = outline.bbox()
        shapes = kdb.Region(cell.begin_shapes_rec(npc)).merged()
        shapes.move(-box.left, -box.bottom)
        width = box.width()
        height = box.height()
        left = shapes & kdb.Region(kdb.Box(0, -height, space, 2 * height))
        right = shapes & kdb.Region(kdb.Box(width - space, -height, width, 2 * height))
        strips[cell.name[len(PREFIX):]] = (width, left, right)
    return strips


def violating_pairs(strips, space):
    # Abutting pairs (left cell, right cell) in one row whose NPC shapes
    # come closer than the spacing without touching
    pairs = []
    for left_name in sorted(strips):
        width, _, right_side = strips[left_name]
        if right_side.is_empty():
            continue
        right_side = right_side.moved(-width, 0)
        for right_name in sorted(strips):
            left_side = strips[right_name][1]
            if left_side.is_empty():
                continue
            if not (right_side + left_side).merged().space_check(space).is_empty():
                pairs.append((left_name, right_name))
    return pairs


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--fixed", nargs="+", required=True,
                        help="patterns of cells that the flow places beside any cell (fill, decap, tap)")
    parser.add_argument("--padded", nargs="+", required=True,
                        help="patterns of cells that every stage pads by a site on both sides")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{args.gds}: database unit {layout.dbu} um, expected 0.001")
    space = round(NPC_SPACE_UM / layout.dbu)
    strips = edge_strips(layout, space)
    if not strips:
        fail(f"{args.gds}: no cell with a boundary on layer {BOUNDARY}")
    pairs = violating_pairs(strips, space)

    # A padded cell never abuts, so its pairs need nothing
    open_pairs = [pair for pair in pairs if not (matches(pair[0], args.padded) or matches(pair[1], args.padded))]

    # A cell that breaks the rule beside a fixed cell cannot be kept apart by
    # placement and is dropped; then the cell in most remaining pairs.
    dropped = {}
    while open_pairs:
        beside_fixed = sorted({right if matches(left, args.fixed) else left
                               for left, right in open_pairs
                               if matches(left, args.fixed) != matches(right, args.fixed)})
        if beside_fixed:
            name = beside_fixed[0]
        else:
            count = {}
            for pair in open_pairs:
                for cell in pair:
                    if not matches(cell, args.fixed):
                        count[cell] = count.get(cell, 0) + 1
            if not count:
                fail(f"fixed cells break npc.2 beside each other: {open_pairs[0]}")
            name = max(sorted(count), key=lambda cell: count[cell])
        dropped[name] = [pair for pair in open_pairs if name in pair]
        open_pairs = [pair for pair in open_pairs if name not in pair]

    with open(args.out, "w") as out:
        out.write("# Cells dropped for npc.2 beside an abutting cell, written by abutment.py\n")
        for name in sorted(dropped):
            neighbours = sorted({left if right == name else right for left, right in dropped[name]})
            out.write(f"{name:14s}NPC closer than {NPC_SPACE_UM} um to the NPC of abutting "
                      f"{', '.join(neighbours)}\n")
    print(f"abutment: {len(strips)} cells, {len(pairs)} abutting pairs break npc.2, "
          f"{len(pairs) - sum(len(v) for v in dropped.values())} of them beside a padded cell, "
          f"dropped: {' '.join(sorted(dropped)) or 'none'}")


if __name__ == "__main__":
    main()
