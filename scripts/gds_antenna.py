#!/usr/bin/env python3
# =============================================================================
# gds_antenna.py    Process antenna check on the streamed GDS
# =============================================================================

import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

# sky130 GDS layers (layer, datatypes): drawing, and pin shapes where a view
# carries them apart from the drawing
GDS_LAYERS = {
    "diff":  (65, [20]),
    "poly":  (66, [20]),
    "licon": (66, [44]),
    "li1":   (67, [20, 16]),
    "mcon":  (67, [44]),
    "met1":  (68, [20, 16]),
    "via":   (68, [44]),
    "met2":  (69, [20, 16]),
    "via2":  (69, [44]),
    "met3":  (70, [20, 16]),
    "via3":  (70, [44]),
    "met4":  (71, [20, 16]),
    "via4":  (71, [44]),
    "met5":  (72, [20, 16]),
}

# Each step adds one metal and the cut that lands on it. A net is what the
# layers up to that metal join, so a driver or diode that only a higher
# metal reaches does not protect the gate yet.
STEPS = [
    ("li1", "licon", "mcon"),
    ("met1", "mcon", "via"),
    ("met2", "via", "via2"),
    ("met3", "via2", "via3"),
    ("met4", "via3", "via4"),
    ("met5", "via4", None),
]


def fail(message):
    print(f"gds_antenna: ERROR {message}")
    sys.exit(2)


def tech_rules(path):
    # THICKNESS and the diffusion-dependent ratios of each layer in the
    # technology LEF
    rules = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(2)
        entry = {}
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, flags=re.M)
        if thickness:
            entry["thickness"] = float(thickness.group(1))
        for key in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            pwl = re.search(rf"^\s*{key}\s+PWL\s*\((.*?)\)\s*;", body, flags=re.M | re.S)
            if pwl:
                points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
                if len(points) < 2:
                    fail(f"unparsed {key} of {name} in {path}")
                entry[key] = points
            elif re.search(rf"^\s*{key}\b", body, flags=re.M):
                fail(f"{key} of {name} in {path} is not a PWL")
        for key in ("ANTENNASIDEAREARATIO", "ANTENNAAREARATIO", "ANTENNACUMAREARATIO", "ANTENNACUMSIDEAREARATIO",
                    "ANTENNACUMDIFFAREARATIO", "ANTENNACUMDIFFSIDEAREARATIO"):
            if re.search(rf"^\s*{key}\b", body, flags=re.M):
                fail(f"{key} of {name} in {path} is not handled")
        rules[name] = entry
    return rules


def pwl_expression(points, variable):
    # The limit as a KLayout expression of the diffusion area, extended
    # along the last segment as the LEF reference describes
    expression = None
    for index in range(len(points) - 1, 0, -1):
        (x0, y0), (x1, y1) = points[index - 1], points[index]
        slope = (y1 - y0) / (x1 - x0)
        segment = f"({y0!r} + ({variable} - {x0!r}) * {slope!r})"
        if expression is None:
            expression = segment
        else:
            expression = f"({variable} < {x1!r} ? {segment} : {expression})"
    return f"({variable} < {points[0][0]!r} ? {points[0][1]!r} : {expression})"


def pwl_value(points, x):
    if x < points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x < x1:
            return y0 + (x - x0) * (y1 - y0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y0 + (x - x0) * (y1 - y0) / (x1 - x0)


def def_components(def_path, lef_paths):
    # Placed instances and their outlines, to name the cell of each gate
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), flags=re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    units = None
    instances = []
    section = False
    pending = ""
    for line in open(def_path):
        if units is None:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = float(found.group(1))
        if re.match(r"\s*COMPONENTS\s+\d+", line):
            section = True
            continue
        if section and re.match(r"\s*END\s+COMPONENTS", line):
            break
        if not section:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
        pending = ""
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        instances.append((name, master, x0, y0, x0 + width, y0 + height))
    if units is None:
        fail(f"no UNITS in {def_path}")
    return instances


class Locator:
    def __init__(self, instances, bucket=20.0):
        self.bucket = bucket
        self.grid = defaultdict(list)
        for entry in instances:
            _, _, x0, y0, x1, y1 = entry
            for bx in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for by in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    self.grid[(bx, by)].append(entry)

    def find(self, x, y):
        found = [entry for entry in self.grid[(int(x // self.bucket), int(y // self.bucket))]
                 if entry[2] <= x <= entry[4] and entry[3] <= y <= entry[5]]
        # Where outlines overlap, the smallest names the gate
        found.sort(key=lambda e: (e[4] - e[2]) * (e[5] - e[3]))
        return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of every gate on the GDS, by metal step")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF with the antenna rules")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--def", dest="def_file", help="DEF of the block, to name the cell at each gate")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs for the DEF's outlines")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = tech_rules(args.tech)
    for metal, _, cut in STEPS:
        if "ANTENNADIFFSIDEAREARATIO" not in rules.get(metal, {}) or "thickness" not in rules[metal]:
            fail(f"no side-area ratio or thickness for {metal} in {args.tech}")
        if cut and "ANTENNADIFFAREARATIO" not in rules.get(cut, {}):
            fail(f"no area ratio for {cut} in {args.tech}")

    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells()]
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{len(tops)} top cells in {args.gds}; name one with --top")

    locator = None
    if args.def_file:
        locator = Locator(def_components(args.def_file, args.lef))

    # A layer that the GDS lacks is made empty here, before any extractor
    # takes the layout
    indexes = {}
    for name, (number, datatypes) in GDS_LAYERS.items():
        found = [layout.find_layer(number, datatype) for datatype in datatypes]
        found = [index for index in found if index is not None]
        if not found and name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
            fail(f"no {name} shapes in {args.gds}")
        indexes[name] = found or [layout.layer(number, datatypes[0])]

    report = open(args.report, "w")
    violations = []
    summary = []
    for step, (metal, below, cut) in enumerate(STEPS):
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = args.threads
        regions = {}
        for name in GDS_LAYERS:
            parts = [l2n.make_polygon_layer(index, f"{name}_{index}") for index in indexes[name]]
            region = parts[0]
            if len(parts) > 1:
                for part in parts[1:]:
                    region = region + part
                l2n.register(region, name)
            regions[name] = region
        gate = regions["diff"] & regions["poly"]
        source_drain = regions["diff"] - regions["poly"]
        l2n.register(gate, "gate")
        l2n.register(source_drain, "sd")

        # Each conductor joins its own shapes only when named alone
        for region in [gate, source_drain] + [regions[name] for name in ("poly", "licon", "li1")]:
            l2n.connect(region)
        for lower in range(step):
            for name in STEPS[lower + 1][:2]:
                l2n.connect(regions[name])
        if cut:
            l2n.connect(regions[cut])
        l2n.connect(gate, regions["poly"])
        l2n.connect(regions["poly"], regions["licon"])
        l2n.connect(source_drain, regions["licon"])
        l2n.connect(regions["licon"], regions["li1"])
        for lower in range(step):
            upper_metal, lower_cut, _ = STEPS[lower + 1]
            l2n.connect(regions[STEPS[lower][0]], regions[lower_cut])
            l2n.connect(regions[lower_cut], regions[upper_metal])
        if cut:
            l2n.connect(regions[metal], regions[cut])
        l2n.extract_netlist()

        thickness = rules[metal]["thickness"]
        side_limit = pwl_expression(rules[metal]["ANTENNADIFFSIDEAREARATIO"], "diffusion")
        secondary = {"m": regions[metal], "d": source_drain}
        expression = (f"var diffusion = area(d); var g = area; var s = perimeter(m) * {thickness!r}; "
                      f"var side = s / g; var side_limit = {side_limit}; ")
        if cut:
            secondary["c"] = regions[cut]
            cut_limit = pwl_expression(rules[cut]["ANTENNADIFFAREARATIO"], "diffusion")
            expression += f"var cut = area(c) / g; var cut_limit = {cut_limit}; "
        else:
            expression += "var cut = 0; var cut_limit = 1; "
        expression += ("skip(side <= side_limit && cut <= cut_limit); "
                       "put('gate', g); put('diff', diffusion); put('side', s); put('side_limit', side_limit); "
                       "put('cut', cut); put('cut_limit', cut_limit); put('net', net.expanded_name)")
        found = l2n.evaluate_nets(gate, secondary, expression)

        nets = defaultdict(list)
        for polygon in found.each():
            properties = polygon.properties()
            if "gate" not in properties:
                fail(f"{metal}: an output shape without its properties")
            key = (properties["net"],) + tuple(round(properties[k], 6) for k in ("gate", "diff", "side", "cut"))
            nets[key].append((polygon.bbox(), properties))
        step_count = 0
        for key, shapes in nets.items():
            box = shapes[0][0]
            for other, _ in shapes[1:]:
                box = box + other
            properties = shapes[0][1]
            center_x = box.center().x * layout.dbu
            center_y = box.center().y * layout.dbu
            cell = locator.find(shapes[0][0].center().x * layout.dbu, shapes[0][0].center().y * layout.dbu) if locator else None
            gate_area = properties["gate"]
            entries = []
            side_ratio = properties["side"] / gate_area
            if side_ratio > properties["side_limit"]:
                entries.append((metal, side_ratio, properties["side_limit"]))
            if cut and properties["cut"] > properties["cut_limit"]:
                entries.append((cut, properties["cut"], properties["cut_limit"]))
            for layer, ratio, limit in entries:
                record = {
                    "layer": layer, "ratio": ratio, "limit": limit, "gate": gate_area, "diff": properties["diff"],
                    "gates": len(shapes), "x": center_x, "y": center_y,
                    "cell": f"{cell[0]} ({cell[1]})" if cell else "-",
                }
                violations.append(record)
                step_count += 1
        net_count = sum(1 for circuit in l2n.netlist().each_circuit() for _ in circuit.each_net())
        if net_count == 0:
            fail(f"{metal}: no net extracted")
        summary.append((metal, net_count, step_count, time.time() - started))
        print(f"gds_antenna: {metal} step, {step_count} ratios over the limit, {time.time() - started:.0f} s", flush=True)
        l2n._destroy()

    report.write(f"# Antenna ratios over the technology LEF limit on {args.gds}\n")
    report.write("# step  nets  over_limit  elapsed_s\n")
    for metal, nets, count, elapsed in summary:
        report.write(f"{metal:6s} {nets:9d} {count:11d} {elapsed:10.0f}\n")
    report.write(f"# {len(violations)} over the limit\n")
    report.write("# layer  ratio  limit  gate_um2  diff_um2  gate_shapes  x_um  y_um  cell_at_first_gate\n")
    ranked = sorted(violations, key=lambda v: v["ratio"] / v["limit"], reverse=True)
    for v in ranked:
        report.write(f"{v['layer']:6s} {v['ratio']:10.1f} {v['limit']:9.1f} {v['gate']:8.4f} {v['diff']:8.3f} "
                     f"{v['gates']:4d} {v['x']:10.2f} {v['y']:10.2f} {v['cell']}\n")
    report.close()
    for v in ranked[:12]:
        print(f"gds_antenna: {v['layer']} {v['ratio']:.0f} against {v['limit']:.0f} at "
              f"({v['x']:.2f}, {v['y']:.2f}) {v['cell']}")
    print(f"gds_antenna: {len(violations)} ratios over the limit (report {args.report})")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        # A crash is no verdict: exit 2, as for a missing input
        print(f"gds_antenna: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
