#!/usr/bin/env python3
"""Probe r41 (runs/r41.rst): splice the routed nets of a scratch DEF into the prepared DEF.

The flow does not call this script.

def_splice.py PREPARED ROUTED HELD OUT
The held nets leave SPECIALNETS (they keep their regular wiring in NETS); the
nets routed in ROUTED replace their entries in NETS; VIAS come from ROUTED.
"""
import re
import sys

prepared, routed, held_file, out = sys.argv[1:5]


def split(text):
    """The text before, inside and after each named section, by line."""
    lines = text.split("\n")
    index = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            index[match.group(1)] = [number, None]
        match = re.match(r"^END (VIAS|SPECIALNETS|NETS)$", line)
        if match:
            index[match.group(1)][1] = number
    return lines, index


def entries(lines, start, end):
    """Entries of a section as (name, lines)."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = [match.group(1), [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise SystemExit(f"def_splice: line outside an entry: {line[:80]}")
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise SystemExit("def_splice: unterminated entry " + current[0])
    return result


held = set(open(held_file).read().split())
p_lines, p_index = split(open(prepared).read())
r_lines, r_index = split(open(routed).read())
for section in ("VIAS", "SPECIALNETS", "NETS"):
    if section not in p_index or section not in r_index:
        raise SystemExit(f"def_splice: no {section} section")

r_nets = dict(entries(r_lines, *r_index["NETS"]))
p_nets = entries(p_lines, *p_index["NETS"])
p_special = entries(p_lines, *p_index["SPECIALNETS"])
vias = r_lines[r_index["VIAS"][0]:r_index["VIAS"][1] + 1]

special = [(name, body) for name, body in p_special if name not in held]
removed = len(p_special) - len(special)
nets = []
replaced = 0
for name, body in p_nets:
    if name not in held:
        if name not in r_nets:
            raise SystemExit(f"def_splice: routed net {name} missing from {routed}")
        body = r_nets[name]
        replaced += 1
    nets.append(body)

order = sorted(p_index.items(), key=lambda item: item[1][0])
result = []
cursor = 0
for section, (start, end) in order:
    result.extend(p_lines[cursor:start])
    if section == "VIAS":
        result.extend(vias)
    elif section == "SPECIALNETS":
        result.append(f"SPECIALNETS {len(special)} ;")
        for name, body in special:
            result.extend(body)
        result.append("END SPECIALNETS")
    else:
        result.append(f"NETS {len(nets)} ;")
        for body in nets:
            result.extend(body)
        result.append("END NETS")
    cursor = end + 1
result.extend(p_lines[cursor:])
open(out, "w").write("\n".join(result))
print(f"def_splice: {removed} held nets out of SPECIALNETS, {replaced} nets from {routed}, {len(nets)} nets")
