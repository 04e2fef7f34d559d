#!/usr/bin/env python3
# =============================================================================
# trace_rdmux.py    Undriven read-mux wires traced to array entries
# =============================================================================

import argparse
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MEMORY_LINE = re.compile(r"^\s*(?:yosys\s+)?memory\s")
WARNING = re.compile(r"^Warning: Wire (\S+) is used but has no driver\.$")
WARNING_BIT = re.compile(r"^Warning: Wire (\S+) \[(\d+)\] is used but has no driver\.$")
RDMUX_WIRE = re.compile(r"^\$memory(.+?)\$rdmux\[(\d+)\]\[(\d+)\]\[(\d+)\]\$([ab])\$\d+$")
RDMUX_CELL = re.compile(r"^\$memory(.+?)\$rdmux\[(\d+)\]\[(\d+)\]\[(\d+)\]\$\d+$")
MAPPING = re.compile(r"^Mapping memory (\S+) in module (\S+):$")
CREATED = re.compile(r"^  created (\d+) \$\w+ cells and (\d+) static cells of width (\d+)\.$")
SAT_MARK = re.compile(r"^rdmux-sat (\S+) (\d+) (\d+)$")
SAT_RESULT = re.compile(r"^SAT solving finished - (no model found|model found)")

# Reads that a reachable index value does steer to a leaf without an entry.
# Each is accepted only with the RTL lines that make the read value unused,
# and each line must still read as quoted.
REVIEWED = {
    ("u_ingest.map_context", "u_ingest.exit_channel"): (
        "exit_channel is in_channel eight cycles later, and in_channel takes s_axis_tuser[37:32] "
        "with no range check, so 40 to 63 reach the read. The value goes only to work_context, "
        "which is used only under work_valid, and work_valid stays low for a beat whose channel "
        "is 40 or more.",
        [("rtl/isf_ingest.sv", "in_channel <= s_axis_tuser[37:32];"),
         ("rtl/isf_ingest.sv", "delay_channel[1] <= in_channel;"),
         ("rtl/isf_ingest.sv", "assign in_beat  = in_valid & (in_channel < 6'(CHANNELS));"),
         ("rtl/isf_ingest.sv", "work_valid <= delay_valid[DEPTH] & exit_open;")]),
    ("u_aligner.record", "u_aligner.eop_owner_stream[3:0]"): (
        "slot_stream has no reset and eop_slot keeps its last value while eop_valid is low, "
        "so 12 to 15 reach the read. The value feeds only expected_counter, which only the "
        "immediate assertions read, and chformal -remove takes those out before mapping.",
        [("rtl/isf_aligner.sv", "assign eop_owner_base   = record[eop_owner_stream[SI-1:0]].base;"),
         ("rtl/isf_aligner.sv", "eop_counter != expected_counter"),
         ("flow/synth.tcl", "chformal -remove")]),
}

# The header's last-PDU records are read at c4 through the pipeline's pair,
# which holds any value before the first PDU, since the stage registers have
# no reset
LAST_PDU_REVIEW = (
    "s4_pair has no reset, so 6 and 7 reach the read before the first PDU. Each stage loads the "
    "pair only under its valid flag, from pair_index, which stays below PAIRS, and the read "
    "value enters s5 only under s4_valid, so a value read at 6 or 7 is never loaded.",
    [("rtl/isf_header.sv", "s2_pair         <= pair_index;"),
     ("rtl/isf_header.sv", "s3_pair         <= s2_pair;"),
     ("rtl/isf_header.sv", "s4_pair        <= s3_pair;"),
     ("rtl/isf_header.sv", "s5_last_before         <= last_before;"),
     ("rtl/isf_header.sv", "s5_last_nesn           <= last_nesn[s4_pair];")])
for name in ("last_event", "last_high", "last_nesn", "last_se"):
    REVIEWED[(f"u_header.{name}", "u_header.s4_pair")] = LAST_PDU_REVIEW

# RTL lines behind index bounds that the SAT queries prove
GUARDS = {
    "u_header.pair_index": [("rtl/isf_header.sv", "for (int p = PAIRS - 1; p >= 0; p--) begin")],
}


class Failure(Exception):
    pass


# =============================================================================
# Yosys dumps
# =============================================================================

def flow_prefix(flow):
    lines = flow.read_text().splitlines()
    for number, line in enumerate(lines):
        if MEMORY_LINE.match(line):
            return lines[:number], line
    raise Failure(f"{flow}: no memory command")


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-c", str(script), "-l", str(log)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys {script} exited {result.returncode}: {result.stderr.strip()[-400:]}")


def dump(args):
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    prefix, memory = flow_prefix(args.flow)

    # The RTLIL dump, unlike write_json, leaves the memory order alone, so
    # the mapped wires keep the names the synthesis log gives them.
    script = out / "map.tcl"
    script.write_text("\n".join(prefix + [
        memory.rstrip() + " -nomap",
        f"yosys tee -q -o {{{out / 'premap.il'}}} dump {{t:$mem_v2}}",
        "yosys memory_map",
        f"yosys write_json {{{out / 'postmap.json'}}}",
    ]) + "\n")
    run_yosys(script, out / "map.log")

    # One query a read port and leaf without an entry, over the
    # combinational cone of the port address. Flop outputs are free in these
    # queries, so no model means the address logic keeps the leaf out of
    # reach whatever the state.
    design = Design(out)
    queries = []
    for port in design.ports():
        if not port.undriven_reach:
            continue
        names = sorted({bit[0].lstrip("\\") for bit in port.address[:port.abits] if isinstance(bit, tuple)})
        selection = " ".join(f"{{w:{name}}}" + (" {%u}" if index else "") for index, name in enumerate(names))
        for leaf in sorted(port.undriven_reach):
            sets = []
            for position, bit in enumerate(port.address[:port.abits]):
                if isinstance(bit, tuple):
                    sets.append(f"-set {{{bit[0]}[{bit[1]}]}} {(leaf >> position) & 1}")
            queries.append(f"yosys log {{rdmux-sat {port.memid} {port.index} {leaf}}}")
            queries.append(f"yosys sat {' '.join(sets)} {selection} {{%cie*}}")
    script = out / "sat.tcl"
    script.write_text("\n".join(prefix + [memory] + queries) + "\n")
    run_yosys(script, out / "sat.log")
    print(f"trace_rdmux: dump in {out}, {len(queries) // 2} SAT queries")


# =============================================================================
# Design after memory_map
# =============================================================================

def parse_sigspec(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{} ")
    tokens = text.split()
    chunks = []
    for token in tokens:
        if token.startswith("[") and chunks and chunks[-1][0] == "wire":
            bounds = token.strip("[]").split(":")
            chunks[-1] = ("wire", chunks[-1][1], int(bounds[0]), int(bounds[-1]))
        elif token[0] in "\\$":
            chunks.append(("wire", token, None, None))
        elif "'" in token:
            width, bits = token.split("'")
            bits = bits.rjust(int(width), bits[0] if bits[0] in "xz" else "0")
            chunks.append(("const", bits))
        elif re.fullmatch(r"-?\d+", token):
            chunks.append(("const", format(int(token) & 0xFFFFFFFF, "032b")))
        else:
            raise Failure(f"premap.il: cannot read signal '{token}'")
    return chunks


class Port:
    pass


class Design:
    def __init__(self, dump_dir):
        premap = dump_dir / "premap.il"
        postmap = dump_dir / "postmap.json"
        for path in (premap, postmap):
            if not path.is_file():
                raise Failure(f"{path} is missing, run the dump first")
        self.memories = self.read_premap(premap.read_text())
        data = json.loads(postmap.read_text())
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise Failure(f"postmap.json has {len(tops)} top modules")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.netnames = module["netnames"]

        # Driven nets
        self.driven = set()
        for port in module["ports"].values():
            if port["direction"] != "output":
                self.driven.update(port["bits"])
        for cell in module["cells"].values():
            directions = cell.get("port_directions", {})
            for name, bits in cell["connections"].items():
                if directions.get(name, "output") != "input":
                    self.driven.update(bits)

        # Read multiplexer trees
        self.trees = {}
        for name, cell in module["cells"].items():
            match = RDMUX_CELL.match(name)
            if match:
                memid, port, level, node = match.group(1), *map(int, match.groups()[1:])
                self.trees.setdefault((memid, port), {})[(level, node)] = cell["connections"]

    def read_premap(self, text):
        memories = {}
        current = None
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("cell $mem_v2 "):
                current = {"name": line.split()[2]}
            elif current is not None and line.startswith("parameter "):
                _, key, value = line.split(" ", 2)
                current[key.lstrip("\\")] = value
            elif current is not None and line.startswith("connect "):
                _, key, value = line.split(" ", 2)
                current[key.lstrip("\\")] = value
            elif current is not None and line == "end":
                memid = json.loads(current["MEMID"])
                memories[memid] = current
                current = None
        return memories

    def wire_bits(self, name):
        key = name[1:] if name.startswith("\\") else name
        if key not in self.netnames:
            raise Failure(f"postmap.json has no wire {name}")
        return self.netnames[key]

    # Address bits LSB first, as constants or (wire, RTL index)
    def address(self, memory, index):
        bits = []
        for chunk in reversed(parse_sigspec(memory["RD_ADDR"])):
            if chunk[0] == "const":
                bits.extend(reversed(chunk[1]))
                continue
            _, name, high, low = chunk
            net = self.wire_bits(name)
            offset = int(net.get("offset", 0))
            if high is None:
                low, high = offset, offset + len(net["bits"]) - 1
            bits.extend((name, position) for position in range(low, high + 1))
        abits = int(memory["ABITS"])
        return bits[index * abits:(index + 1) * abits]

    def net_bit(self, bit):
        if not isinstance(bit, tuple):
            return bit
        net = self.wire_bits(bit[0])
        if net.get("upto"):
            raise Failure(f"{bit[0]} is declared low to high, which the trace does not handle")
        return net["bits"][bit[1] - int(net.get("offset", 0))]

    def ports(self):
        ports = []
        for (memid, index), tree in sorted(self.trees.items()):
            key = memid[1:] if memid.startswith("\\") else memid
            if memid not in self.memories:
                raise Failure(f"premap.il has no memory {memid}")
            memory = self.memories[memid]
            port = Port()
            port.memid, port.key, port.index, port.tree = memid, key, index, tree
            port.size = int(memory["SIZE"])
            port.offset = int(memory["OFFSET"])
            port.width = int(memory["WIDTH"])
            port.abits = max(level for level, _ in tree) + 1
            port.address = self.address(memory, index)

            # Address bits steer the levels from the top bit down
            for level in range(port.abits):
                expected = self.net_bit(port.address[port.abits - 1 - level])
                for node in range(1 << level):
                    if (level, node) not in tree:
                        raise Failure(f"{key} port {index}: mux level {level} node {node} missing")
                    if tree[(level, node)]["S"] != [expected]:
                        raise Failure(f"{key} port {index}: level {level} select is not address bit "
                                      f"{port.abits - 1 - level}")

            # Leaves, entries and drivers
            mask = (1 << port.abits) - 1
            entries = {(address & mask) for address in range(port.offset, port.offset + port.size)}
            port.leaves = {}
            for leaf in range(1 << port.abits):
                bits = tree[(port.abits - 1, leaf >> 1)]["B" if leaf & 1 else "A"]
                if len(bits) != port.width:
                    raise Failure(f"{key} port {index}: leaf {leaf} is {len(bits)} bits wide, "
                                  f"the array {port.width}")
                undriven = [isinstance(bit, int) and bit not in self.driven for bit in bits]
                port.leaves[leaf] = (leaf in entries, undriven)
                if (leaf in entries) == any(undriven):
                    raise Failure(f"{key} port {index}: leaf {leaf} "
                                  + ("has an entry and no driver" if leaf in entries
                                     else "has no entry and a driver"))

            # Index values and the leaves they select. Yosys drops address
            # bits above the tree, so higher index values fold onto its leaves.
            width = max([position + 1 for position, bit in enumerate(port.address) if bit != "0"],
                        default=1)
            port.index_width = width
            free = [position for position in range(width) if port.address[position] not in ("0", "1")]
            fixed = sum(1 << position for position in range(width) if port.address[position] == "1")
            low = [position for position in free if position < port.abits]
            high = [position for position in free if position >= port.abits]
            leaves = {(fixed & mask) + sum(1 << position for position, on in zip(low, choice) if on)
                      for choice in itertools.product((0, 1), repeat=len(low))}
            port.undriven_reach = {leaf for leaf in leaves if not port.leaves[leaf][0]}
            if len(high) <= 12:
                uppers = {(fixed & ~mask) + sum(1 << position for position, on in zip(high, choice) if on)
                          for choice in itertools.product((0, 1), repeat=len(high))}
                port.undriven_text = ranges(upper + leaf for upper in uppers for leaf in port.undriven_reach)
            else:
                port.undriven_text = (f"{ranges(port.undriven_reach)} plus multiples of {1 << port.abits}"
                                      if port.undriven_reach else "none")
            port.index_text = self.index_text(port.address[:width])
            ports.append(port)
        return ports

    def index_text(self, bits):
        parts = []
        for bit in reversed(bits):
            if isinstance(bit, tuple):
                name = bit[0][1:] if bit[0].startswith("\\") else bit[0]
                if parts and parts[-1][0] == name and parts[-1][2] == bit[1] + 1:
                    parts[-1][2] = bit[1]
                else:
                    parts.append([name, bit[1], bit[1]])
            elif parts and parts[-1][0] is None:
                parts[-1][1] += bit
            else:
                parts.append([None, bit, None])
        texts = []
        for name, high, low in parts:
            if name is None:
                texts.append(f"{len(high)}'{high}")
                continue
            net = self.wire_bits("\\" + name if not name.startswith("$") else name)
            offset = int(net.get("offset", 0))
            if low == offset and high == offset + len(net["bits"]) - 1:
                texts.append(name)
            else:
                texts.append(f"{name}[{high}]" if high == low else f"{name}[{high}:{low}]")
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    # Leaves that a warned wire can stand for once constant selects fold
    def reach(self, port, level, node):
        if level == port.abits:
            return {node}
        select = port.tree[(level, node)]["S"][0]
        if select in ("0", "1"):
            return self.reach(port, level + 1, 2 * node + int(select))
        return self.reach(port, level + 1, 2 * node) | self.reach(port, level + 1, 2 * node + 1)


# =============================================================================
# Check
# =============================================================================

def ranges(values):
    values = sorted(values)
    groups = []
    for value in values:
        if groups and value == groups[-1][1] + 1:
            groups[-1][1] = value
        else:
            groups.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in groups) or "none"


def leaves(values):
    return f"{'leaf' if len(values) == 1 else 'leaves'} {ranges(values)}"


def cite(path, text):
    lines = (ROOT / path).read_text().splitlines()
    found = [number + 1 for number, line in enumerate(lines) if text in line]
    if len(found) != 1:
        raise Failure(f"{path}: '{text}' found on {len(found)} lines, expected 1")
    return f"{path}:{found[0]}"


def read_log(path):
    warnings, sizes, errors = [], {}, []
    memory = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        mapping = MAPPING.match(line)
        if mapping:
            memory = mapping.group(1)
            continue
        created = CREATED.match(line)
        if created and memory:
            sizes[memory] = (int(created.group(1)) + int(created.group(2)), int(created.group(3)))
            memory = None
            continue
        if "has no driver" not in line:
            continue
        match = WARNING_BIT.match(line) or WARNING.match(line)
        if not match:
            errors.append(f"{path.name}:{number}: cannot parse '{line.strip()}'")
            continue
        warnings.append((number, match.group(1), int(match.group(2)) if match.lastindex == 2 else None))
    return warnings, sizes, errors


def read_sat(path):
    results = {}
    if not path.is_file():
        return results
    mark = None
    for line in path.read_text().splitlines():
        match = SAT_MARK.match(line.strip())
        if match:
            mark = (match.group(1), int(match.group(2)), int(match.group(3)))
            continue
        match = SAT_RESULT.match(line.strip())
        if match and mark:
            results[mark] = match.group(1) == "model found"
            mark = None
    return results


def check(args):
    design = Design(args.dump)
    ports = {(port.memid, port.index): port for port in design.ports()}
    warnings, sizes, failures = read_log(args.log)
    sat = read_sat(args.dump / "sat.log")

    # Warned bits traced through the mux tree
    explained = {}
    seen = set()
    for number, full_name, bit in warnings:
        if not full_name.startswith(design.top + "."):
            failures.append(f"line {number}: {full_name} is outside {design.top}")
            continue
        name = full_name[len(design.top) + 1:]
        match = RDMUX_WIRE.match(name)
        if not match:
            failures.append(f"line {number}: {name} is not a read multiplexer wire")
            continue
        memid, index, level, node, side = match.group(1), *map(int, match.groups()[1:4]), match.group(5)
        port = ports.get((memid, index))
        if port is None or name not in design.netnames:
            failures.append(f"line {number}: {name} is not in the dump")
            continue
        bits = design.netnames[name]["bits"]
        if bit is None:
            bit = 0
            if len(bits) != 1:
                failures.append(f"line {number}: {name} has {len(bits)} bits and no bit index")
                continue
        if bit >= len(bits) or port.tree[(level, node)]["A" if side == "a" else "B"] != bits:
            failures.append(f"line {number}: {name} [{bit}] is not the {side} input of its mux")
            continue
        if (name, bit) in seen:
            continue
        seen.add((name, bit))
        reached = design.reach(port, level + 1, 2 * node + (side == "b"))
        bad = [leaf for leaf in reached if port.leaves[leaf][0] or not port.leaves[leaf][1][bit]]
        if bad:
            failures.append(f"line {number}: {name} [{bit}] reaches {leaves(bad)}, "
                            f"driven by entries of {port.key}")
            continue
        record = explained.setdefault(port.key, {"wires": set(), "bits": 0})
        record["wires"].add(name)
        record["bits"] += 1

    # Entry counts in the log against the dump
    for key in explained:
        memid = "\\" + key if not key.startswith("$") else key
        memory = design.memories[memid]
        if sizes.get(memid) != (int(memory["SIZE"]), int(memory["WIDTH"])):
            failures.append(f"{key}: log maps {sizes.get(memid)} entries and width, "
                            f"dump has {memory['SIZE']} x {memory['WIDTH']}")

    # Index values that select leaves without an entry
    rows, notes = [], []
    for key in sorted({port.key for port in ports.values() if port.undriven_reach} | set(explained)):
        group = [port for port in ports.values() if port.key == key]
        verdicts = []
        for port in group:
            if not port.undriven_reach:
                continue
            missing = [leaf for leaf in port.undriven_reach if (port.memid, port.index, leaf) not in sat]
            if missing:
                failures.append(f"{key} port {port.index}: no SAT result for {leaves(missing)}")
                verdicts.append("not checked")
                continue
            found = [leaf for leaf in port.undriven_reach if sat[(port.memid, port.index, leaf)]]
            if not found:
                guard = ", ".join(cite(path, text) for name, citations in GUARDS.items()
                                  if name in port.index_text for path, text in citations)
                verdicts.append("RTL guard (SAT)")
                notes.append(f"{key} port {port.index} index {port.index_text}: no value that selects "
                             f"{leaves(port.undriven_reach)} is reachable (SAT)"
                             + (f", bound at {guard}" if guard else ""))
                continue
            review = REVIEWED.get((key, port.index_text))
            if review is None:
                failures.append(f"{key} port {port.index} index {port.index_text}: {leaves(found)} "
                                f"reachable and not reviewed")
                verdicts.append("REACHABLE")
                continue
            lines = ", ".join(cite(path, text) for path, text in review[1])
            verdicts.append("none, read unused")
            notes.append(f"{key} port {port.index} index {port.index_text}: {leaves(found)} "
                         f"reachable. {review[0]} ({lines})")
        record = explained.get(key, {"wires": set(), "bits": 0})
        undriven = sorted({leaf for port in group for leaf, (entry, _) in port.leaves.items() if not entry})
        first = group[0]
        steered = [port for port in group if port.undriven_reach] or group
        rows.append([
            key,
            str(first.size) if not first.offset else f"{first.size} from {first.offset}",
            "/".join(sorted({str(port.index_width) for port in steered})) + f" ({first.abits})",
            ranges(undriven),
            "; ".join(f"p{port.index} {port.undriven_text}" for port in group if port.undriven_reach)
            or "none",
            ", ".join(sorted(set(verdicts))) or "index range",
            f"{len(record['wires'])} / {record['bits']}",
        ])

    # Report
    header = ["memory", "entries", "index bits (tree)", "leaves without entry",
              "index values to those leaves", "excluded by", "warned wires / bits"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    for note in notes:
        print(note)
    total_bits = sum(record["bits"] for record in explained.values())
    total_wires = sum(len(record["wires"]) for record in explained.values())
    print(f"\ntrace_rdmux: {len(warnings)} warnings, {total_wires} wires and {total_bits} bits traced "
          f"to leaves without an entry, {len(failures)} failures")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Trace undriven read multiplexer wires of mapped arrays")
    commands = parser.add_subparsers(dest="command", required=True)
    dump_parser = commands.add_parser("dump", help="design after memory_map and SAT queries, by yosys")
    dump_parser.add_argument("--flow", type=Path, default=Path("flow/synth.tcl"))
    dump_parser.add_argument("--out", type=Path, required=True)
    check_parser = commands.add_parser("check", help="explain every undriven wire of a synthesis log")
    check_parser.add_argument("--log", type=Path, required=True)
    check_parser.add_argument("--dump", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "dump":
            dump(args)
            return 0
        return check(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"trace_rdmux: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
