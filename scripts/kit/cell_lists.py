#!/usr/bin/env python3
# =============================================================================
# cell_lists.py    Don't-use, clock, hold-fix and tie cell lists
# =============================================================================

import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"

# Never used by any step. The block adds its own patterns (--block).
DONT_USE = [
    ("probe_p_*",   "probe points carry metal on every layer, met5 included"),
    ("probec_p_*",  "probe points carry metal on every layer, met5 included"),
]

# Kept out of synthesis only, so that each is placed by the step that owns it
SYNTH_DONT_USE = [
    ("clkbuf_*",    "clock tree"),
    ("clkinv_*",    "clock tree"),
    ("clkinvlp_*",  "clock tree"),
    ("clkdlybuf*",  "clock tree"),
    ("dlygate*",    "hold repair"),
    ("dlymetal*",   "hold repair"),
    ("sdf*",        "scan replacement"),
    ("sedf*",       "scan replacement"),
    ("edf*",        "its scan twin sedfxtp costs about twice the delay of sdfxtp"),
    ("dlclkp_*",    "clock gates are instantiated in the wrappers"),
    ("sdlclkp_*",   "clock gates are instantiated in the wrappers"),
    ("conb_*",      "ties are mapped by hilomap"),
]


def fail(message):
    sys.exit(f"cell_lists: {message}")


def block_patterns(path):
    # Pattern and reason a line, after the banner and blank lines
    patterns = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number}: a pattern needs a reason")
        patterns.append((fields[0], fields[1].strip()))
    return patterns


def liberty_cells(path):
    # Cell name to {output pin: function}
    cells = {}
    current = None
    pin = None
    for line in open(path):
        cell = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if cell:
            current = cells.setdefault(cell.group(1), {})
            pin = None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and current is not None:
            pin = found.group(1)
            continue
        function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if function and current is not None and pin is not None:
            current[pin] = function.group(1).replace(" ", "").removeprefix("(").removesuffix(")")
    return cells


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            macro = re.match(r"\s*MACRO\s+(\S+)", line)
            if macro:
                name = macro.group(1)
                continue
            found = re.match(r"\s*CLASS\s+(.+?)\s*;", line)
            if found and name is not None and name not in classes:
                classes[name] = found.group(1)
    return classes


def matching(names, pattern):
    regex = re.compile("^" + re.escape(PREFIX + pattern).replace(r"\*", ".*") + "$")
    return sorted(name for name in names if regex.match(name))


def by_function(cells, pattern, functions):
    # Cells of the pattern whose only output has one of the functions
    chosen = []
    for name in matching(cells, pattern):
        outputs = cells[name]
        if len(outputs) == 1 and next(iter(outputs.values())) in functions:
            chosen.append(name)
    return chosen


def tcl_list(name, items):
    body = " \\\n    ".join(items)
    return f"set {name} [list \\\n    {body} \\\n]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", required=True, help="the block's don't-use patterns with their reasons")
    parser.add_argument("--abutment", required=True, help="cells that abutment.py drops, with their reasons")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    classes = lef_classes(args.lef)
    never = DONT_USE + block_patterns(args.abutment) + block_patterns(args.block)

    # Don't-use lists
    dont_use = []
    synth_dont_use = []
    for pattern, _ in never:
        found = matching(cells, pattern)
        if not found:
            fail(f"don't-use pattern {pattern} matches no cell")
        dont_use += found
    for pattern, _ in SYNTH_DONT_USE:
        found = matching(cells, pattern)
        if not found:
            fail(f"synthesis don't-use pattern {pattern} matches no cell")
        synth_dont_use += found

    # Clock, hold-fix and tie cells
    clock_buffers = by_function(cells, "clkbuf_*", {"A"})
    clock_inverters = by_function(cells, "clkinv_*", {"!A"})
    hold_buffers = by_function(cells, "dlygate*", {"A"}) + by_function(cells, "dlymetal*", {"A"})
    ties = [name for name, outputs in cells.items() if outputs == {"HI": "1", "LO": "0"}]
    if not clock_buffers or not clock_inverters or not hold_buffers or len(ties) != 1:
        fail("a clock, hold-fix or tie cell list came out empty")

    # Physical-only cells from the LEF classes
    taps = sorted(name for name, kind in classes.items() if kind == "CORE WELLTAP" and name == PREFIX + "tapvpwrvgnd_1")
    fills = sorted((name for name, kind in classes.items()
                    if kind == "CORE SPACER" and re.match(re.escape(PREFIX) + r"fill_\d+$", name)),
                   key=lambda name: int(name.rsplit("_", 1)[1]))
    decaps = sorted((name for name, kind in classes.items()
                     if kind == "CORE SPACER" and re.match(re.escape(PREFIX) + r"decap_\d+$", name)),
                    key=lambda name: int(name.rsplit("_", 1)[1]))
    if len(taps) != 1 or not fills or not decaps:
        fail("no tap, fill or decap cell in the LEF")

    with open(args.out, "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# cells.tcl    Cell lists for this run\n")
        out.write("# " + "=" * 77 + "\n\n")
        out.write("# Don't-use patterns\n")
        for pattern, reason in never:
            out.write(f"#   {pattern:14s}{reason}\n")
        out.write("# Kept from synthesis\n")
        for pattern, reason in SYNTH_DONT_USE:
            out.write(f"#   {pattern:14s}{reason}\n")
        out.write("\n")
        out.write(tcl_list("kit_dont_use", dont_use))
        out.write(tcl_list("kit_synth_dont_use", synth_dont_use))
        out.write(tcl_list("kit_clock_buffers", clock_buffers))
        out.write(tcl_list("kit_clock_inverters", clock_inverters))
        out.write(tcl_list("kit_hold_buffers", hold_buffers))
        out.write(f"set kit_tie_cell      {ties[0]}\n")
        out.write(f"set kit_tie_high_pin  HI\n")
        out.write(f"set kit_tie_low_pin   LO\n")
        out.write(f"set kit_tap_cell      {taps[0]}\n")
        out.write(f"set kit_buffer_cell   {PREFIX}buf_4\n")
        out.write(tcl_list("kit_fill_cells", fills))
        out.write(tcl_list("kit_decap_cells", decaps))

    print(f"cell_lists: {len(dont_use)} don't-use, {len(synth_dont_use)} kept from synthesis, "
          f"{len(clock_buffers) + len(clock_inverters)} clock, {len(hold_buffers)} hold-fix cells")


if __name__ == "__main__":
    main()
