#!/usr/bin/env python3
# =============================================================================
# def_splice.py    Splice the nets of an antenna round's route into its DEF
# =============================================================================
# Run as: def_splice.py PREPARED ROUTED HELD OUT
#    or: def_splice.py --patches PREPARED HELD
#
# PREPARED is the DEF of the antenna round's prepare step (flow/antenna.tcl),
# with the held nets both as special nets and, in NETS, with their regular
# wires; ROUTED is the DEF that its route step wrote, in which the held nets
# have lost their regular wires. OUT takes PREPARED with the held nets out of
# SPECIALNETS (so that they are regular nets with their wires again), the
# entries in NETS of every other net from ROUTED, and the VIAS of ROUTED.
# Anything it cannot account for stops it with an error.
#
# With --patches it adds to each held net's entry in SPECIALNETS of PREPARED
# the RECT patches of its regular wire in NETS (the router's patches of
# minimum area and the like), which the wire-path iterator that builds the
# special shapes does not give. Without them the route step saw 11,474
# patches of held nets nowhere, and sign-off found 8 spacing violations
# between routed nets and such patches (run r43).
import os
import re
import sys


class SpliceError(Exception):
    pass


def split(lines):
    """Line numbers of the start and end of each named section."""
    index = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|SPECIALNETS|NETS) (\d+) ;$", line)
        if match:
            if match.group(1) in index:
                raise SpliceError(f"two {match.group(1)} sections")
            index[match.group(1)] = [number, None, int(match.group(2))]
        match = re.match(r"^END (VIAS|SPECIALNETS|NETS)$", line)
        if match:
            if match.group(1) not in index or index[match.group(1)][1] is not None:
                raise SpliceError(f"END {match.group(1)} without its section")
            index[match.group(1)][1] = number
    for section in ("VIAS", "SPECIALNETS", "NETS"):
        if section not in index or index[section][1] is None:
            raise SpliceError(f"no complete {section} section")
    return index


def entries(lines, start, end, count, section):
    """Entries of a section as (name, lines), checked against its count."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                raise SpliceError(f"{section}: line outside an entry: {line[:80]}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(tuple(current))
            current = None
    if current is not None:
        raise SpliceError(f"{section}: unterminated entry {current[0]}")
    if len(result) != count:
        raise SpliceError(f"{section}: {len(result)} entries, header says {count}")
    return result


def splice(prepared, routed, held):
    p_lines = prepared.split("\n")
    r_lines = routed.split("\n")
    p_index = split(p_lines)
    r_index = split(r_lines)

    r_nets = dict(entries(r_lines, *r_index["NETS"], "routed NETS"))
    p_nets = entries(p_lines, *p_index["NETS"], "prepared NETS")
    p_special = entries(p_lines, *p_index["SPECIALNETS"], "prepared SPECIALNETS")
    vias = r_lines[r_index["VIAS"][0]:r_index["VIAS"][1] + 1]
    entries(r_lines, *r_index["VIAS"], "routed VIAS")

    special_names = {name for name, _ in p_special}
    missing = sorted(held - special_names)
    if missing:
        raise SpliceError(f"{len(missing)} held nets are not special nets in the prepared DEF, first {missing[0]}")
    special = [(name, body) for name, body in p_special if name not in held]
    # A supply net is listed in NETS too when some of its pins are connected
    # without the special flag. The route step's DEF may leave that entry
    # out; it has no wire, so the prepared entry stands.
    supplies = {name for name, _ in special}
    nets = []
    replaced = 0
    kept = 0
    for name, body in p_nets:
        if name in held:
            pass
        elif name in r_nets:
            body = r_nets[name]
            replaced += 1
        elif name in supplies:
            if any(re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line) for line in body):
                raise SpliceError(f"special net {name} has a wire in NETS and is missing from the routed DEF")
            kept += 1
        else:
            raise SpliceError(f"net {name} is missing from the routed DEF")
        nets.append(body)
    extra = sorted(set(r_nets) - {name for name, _ in p_nets})
    if extra:
        raise SpliceError(f"{len(extra)} nets of the routed DEF are not in the prepared DEF, first {extra[0]}")

    result = []
    cursor = 0
    for section, (start, end, _) in sorted(p_index.items(), key=lambda item: item[1][0]):
        result.extend(p_lines[cursor:start])
        if section == "VIAS":
            result.extend(vias)
        elif section == "SPECIALNETS":
            result.append(f"SPECIALNETS {len(special)} ;")
            for _, body in special:
                result.extend(body)
            result.append("END SPECIALNETS")
        else:
            result.append(f"NETS {len(nets)} ;")
            for body in nets:
                result.extend(body)
            result.append("END NETS")
        cursor = end + 1
    result.extend(p_lines[cursor:])
    summary = (f"{len(held)} held nets out of SPECIALNETS, {replaced} nets from the route, "
               f"{kept} supply entries kept, {len(nets)} nets")
    return "\n".join(result), summary


PATCH = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
                   r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(prepared, held):
    """PREPARED with the RECT patches of each held net's wire added to its special entry."""
    lines = prepared.split("\n")
    index = split(lines)
    rects = {}
    count = 0
    for name, body in entries(lines, *index["NETS"], "prepared NETS"):
        if name not in held:
            continue
        for line in body:
            found = len(re.findall(r"\bRECT\b", line))
            if not found:
                continue
            match = PATCH.search(line)
            if found != 1 or not match:
                raise SpliceError(f"net {name}: cannot read the patch in: {line.strip()[:100]}")
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            rects.setdefault(name, []).append(
                f"      + ROUTED + RECT {layer} ( {x + int(dx1)} {y + int(dy1)} ) ( {x + int(dx2)} {y + int(dy2)} )")
            count += 1
    start, end, total = index["SPECIALNETS"]
    special = entries(lines, start, end, total, "prepared SPECIALNETS")
    missing = sorted(set(rects) - {name for name, _ in special})
    if missing:
        raise SpliceError(f"{len(missing)} held nets with patches have no special entry, first {missing[0]}")
    result = lines[:start + 1]
    for name, body in special:
        if name in rects:
            last = body[-1].rstrip()
            body = body[:-1] + [last[:-1].rstrip()] + rects[name] + ["      ;"]
        result.extend(body)
    result.extend(lines[end:])
    return "\n".join(result), f"{count} patches added to {len(rects)} held nets"


def main_patches(argv):
    if len(argv) != 4:
        print("usage: def_splice.py --patches PREPARED HELD", file=sys.stderr)
        return 2
    prepared, held_file = argv[2:4]
    try:
        with open(held_file) as f:
            held = set(f.read().split())
        if not held:
            raise SpliceError(f"no held nets in {held_file}")
        with open(prepared) as f:
            text = f.read()
        text, summary = patches(text, held)
    except (OSError, SpliceError) as error:
        print(f"def_splice: ERROR {error}", file=sys.stderr)
        return 1
    with open(prepared + ".tmp", "w") as f:
        f.write(text)
    os.replace(prepared + ".tmp", prepared)
    print(f"def_splice: {summary}")
    return 0


def main(argv):
    if len(argv) > 1 and argv[1] == "--patches":
        return main_patches(argv)
    if len(argv) != 5:
        print("usage: def_splice.py PREPARED ROUTED HELD OUT", file=sys.stderr)
        return 2
    prepared, routed, held_file, out = argv[1:5]
    with open(held_file) as f:
        held = set(f.read().split())
    if not held:
        print(f"def_splice: ERROR no held nets in {held_file}", file=sys.stderr)
        return 1
    try:
        with open(prepared) as f:
            prepared_text = f.read()
        with open(routed) as f:
            routed_text = f.read()
        text, summary = splice(prepared_text, routed_text, held)
    except (OSError, SpliceError) as error:
        print(f"def_splice: ERROR {error}", file=sys.stderr)
        return 1
    with open(out, "w") as f:
        f.write(text)
    print(f"def_splice: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
