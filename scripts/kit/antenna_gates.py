#!/usr/bin/env python3
# =============================================================================
# antenna_gates.py    LEF gate areas of input pins against the layout
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

# sky130 GDS layers: conductors from diffusion to met4, with the label layer
# of each metal
CONDUCTORS = [("licon", 66, 44), ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44),
              ("met2", 69, 20), ("via2", 69, 44), ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20)]
LABELS = {"li1": (67, 5), "met1": (68, 5), "met2": (69, 5), "met3": (70, 5), "met4": (71, 5)}
TOLERANCE = 0.01


def fail(message):
    print(f"antenna_gates: ERROR {message}")
    sys.exit(2)


def lef_gates(paths):
    # Input pins and their gate areas (0 where the LEF states none)
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), flags=re.S | re.M):
                if re.search(r"DIRECTION\s+INPUT\s*;", pin.group(2)) is None:
                    continue
                area = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))
                pins.setdefault(macro.group(1), {})[pin.group(1)] = float(area.group(1)) if area else 0.0
    if not pins:
        fail(f"no input pin in {' '.join(paths)}")
    return pins


def layout_gates(layout, cell):
    # Gate area (poly over diffusion) on each labelled net of the cell
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))

    def layer(number, datatype, name):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        return l2n.make_polygon_layer(index, name)

    diff = layer(65, 20, "diff")
    poly = layer(66, 20, "poly")
    conductors = [layer(number, datatype, name) for name, number, datatype in CONDUCTORS]
    gate = diff & poly
    source_drain = diff - poly
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    for region in [gate, source_drain, poly] + conductors:
        l2n.connect(region)
    l2n.connect(gate, poly)
    l2n.connect(poly, conductors[0])
    l2n.connect(source_drain, conductors[0])
    for lower, upper in zip(conductors, conductors[1:]):
        l2n.connect(lower, upper)
    names = dict((name, region) for (name, _, _), region in zip(CONDUCTORS, conductors))
    for metal, (number, datatype) in LABELS.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            l2n.connect(names[metal], l2n.make_text_layer(index, f"{metal}_label"))
    l2n.extract_netlist()
    found = l2n.evaluate_nets(gate, {}, "put('gate', area); put('net', net.expanded_name)")
    areas = {}
    for polygon in found.each():
        properties = polygon.properties()
        areas[properties["net"]] = properties["gate"]
    return areas


def main():
    parser = argparse.ArgumentParser(description="Input pins whose LEF gate area exceeds the layout's")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    pins = lef_gates(args.lef)
    checked = 0
    over = []
    missing = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            if cell.name not in pins:
                continue
            areas = layout_gates(layout, cell)
            for pin, area in pins[cell.name].items():
                checked += 1
                if pin not in areas and area == 0.0:
                    continue
                real = areas.get(pin, 0.0)
                if area > real * (1 + TOLERANCE) + 1e-9:
                    over.append((cell.name, pin, area, real))
            pins[cell.name] = None
    missing = [name for name, entry in pins.items() if entry is not None]
    if missing:
        fail(f"{len(missing)} LEF macros have no layout in {' '.join(args.gds)}, the first {missing[0]}")
    for name, pin, area, real in over:
        print(f"antenna_gates: {name}/{pin} states {area} um2 of gate, the layout has {real:.4f}")
    print(f"antenna_gates: {checked} input pins, {len(over)} with a LEF gate area over the layout's")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"antenna_gates: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
