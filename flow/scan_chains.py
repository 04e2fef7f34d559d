# =============================================================================
# scan_chains.py    Scan chains stitched in placement order
# =============================================================================

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
result = env["RESULT_DIR"]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

# Chains per clock port, in scan port order, from the clock port of each chain
CHAINS = {}
for index, port in enumerate(env["SCAN_CHAIN_CLOCKS"].split()):
    CHAINS.setdefault(port, []).append(index)

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
TIE = re.compile(r"__conb_\d+$")
FIRST_STAGE = re.compile(r"\.stage1(\\\[\d+\\\])?\$")


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


# =============================================================================
# Database
# =============================================================================

tcl(f"set input_db {result}/global.odb")
tcl("source flow/load.tcl")

block = design.getBlock()

flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
if not flops:
    fail("no scan flops")
stitched = [flop.getName() for flop in flops if flop.findITerm("SCD").getNet() is not None]
if stitched:
    fail(f"{len(stitched)} scan inputs already connected, first {stitched[0]}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# =============================================================================
# Clocks
# =============================================================================

def clock_port(flop):
    # Back from the clock pin through buffers and clock gates to a port
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if cell.findITerm("GCLK") is not None:
            net = cell.findITerm("CLK").getNet()
        elif BUFFER.search(cell.getMaster().getName()):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


domains = collections.defaultdict(list)
for flop in flops:
    port = clock_port(flop)
    if port not in CHAINS:
        fail(f"{flop.getName()} is clocked from {port or 'no port'}")
    domains[port].append(flop)
clock_of = {flop: port for port, members in domains.items() for flop in members}

# =============================================================================
# Synchronizers
# =============================================================================

def sinks(net):
    # Input pins on a net, seen through buffers
    found = []
    for iterm in net.getITerms() if net is not None else []:
        if iterm.isOutputSignal():
            continue
        cell = iterm.getInst()
        if BUFFER.search(cell.getMaster().getName()):
            found += sinks(cell.findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


def source(net):
    # Driving pin of a net, seen through buffers
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if not BUFFER.search(cell.getMaster().getName()):
            return drivers[0]
        net = cell.findITerm("A").getNet()
    return None


# A synchronizer shifts as one group, first stage to last, so that a first
# stage never ends a chain and its output keeps feeding only the next stage.
# A flop whose only load is a first stage (the abort flag) leads its group.
groups = []
first_stages = set()
for flop in flops:
    if not FIRST_STAGE.search(flop.getName()):
        continue
    group = [flop]
    driver = source(flop.findITerm("D").getNet())
    if driver is not None and driver.getInst() in clock_of and driver.getMTerm().getName() == "Q":
        if [iterm.getInst() for iterm in sinks(driver.getNet())] == [flop]:
            group.insert(0, driver.getInst())
    loads = [iterm.getInst() for iterm in sinks(flop.findITerm("Q").getNet()) if iterm.getMTerm().getName() == "D"]
    if len(loads) != 1 or loads[0] not in clock_of:
        fail(f"first stage {flop.getName()} feeds {len(loads)} flops")
    group.append(loads[0])
    if len({clock_of[member] for member in group}) != 1:
        fail(f"synchronizer {flop.getName()} spans two clocks")
    first_stages.update(group[:-1])
    groups.append(group)

grouped = {member for group in groups for member in group}
if len(grouped) != sum(len(group) for group in groups):
    fail("a flop belongs to two synchronizers")

# =============================================================================
# Order
# =============================================================================

die = block.getDieArea()
span = max(die.xMax(), die.yMax()) + 1
HILBERT_ORDER = 10


def hilbert(point):
    # Index of a point along a Hilbert curve over the die
    side = 1 << HILBERT_ORDER
    x = point[0] * side // span
    y = point[1] * side // span
    index = 0
    step = side >> 1
    while step:
        right = 1 if x & step else 0
        upper = 1 if y & step else 0
        index += step * step * ((3 * right) ^ upper)
        if upper == 0:
            if right == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def neighbours(points, count):
    # Nearest points of each point, from a coarse grid
    size = max(1, (die.xMax() - die.xMin()) // 256)
    grid = collections.defaultdict(list)
    for index, point in enumerate(points):
        grid[(point[0] // size, point[1] // size)].append(index)
    lists = []
    for index, point in enumerate(points):
        cell_x, cell_y = point[0] // size, point[1] // size
        found = []
        ring = 0
        while ring <= 256:
            for grid_x in range(cell_x - ring, cell_x + ring + 1):
                for grid_y in range(cell_y - ring, cell_y + ring + 1):
                    if max(abs(grid_x - cell_x), abs(grid_y - cell_y)) != ring:
                        continue
                    found += [(distance(point, points[other]), other)
                              for other in grid.get((grid_x, grid_y), ()) if other != index]
            found.sort()
            if len(found) >= count and found[count - 1][0] <= ring * size:
                break
            ring += 1
        lists.append([other for _, other in found[:count]])
    return lists


def two_opt(points):
    # Path from points[0] to points[-1], both fixed, shortened by 2-opt moves
    # between near neighbours until no move gains.
    tour = list(range(len(points)))
    near = neighbours(points, 10)
    position = list(range(len(points)))
    last = len(tour) - 1
    improved = True
    while improved:
        improved = False
        for i in range(last):
            a, b = tour[i], tour[i + 1]
            length_ab = distance(points[a], points[b])
            for c in near[a]:
                j = position[c]
                if i + 1 < j < last:
                    d = tour[j + 1]
                    gain = length_ab + distance(points[c], points[d]) \
                        - distance(points[a], points[c]) - distance(points[b], points[d])
                    low, high = i + 1, j
                elif 0 <= j < i - 1:
                    d = tour[j + 1]
                    gain = length_ab + distance(points[c], points[d]) \
                        - distance(points[c], points[a]) - distance(points[d], points[b])
                    low, high = j + 1, i
                else:
                    continue
                if gain > 0:
                    tour[low:high + 1] = tour[low:high + 1][::-1]
                    for index in range(low, high + 1):
                        position[tour[index]] = index
                    improved = True
                    break
    return tour


def port_point(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Each clock's flops are sorted along a Hilbert curve and cut into runs of
# equal length, so that every chain covers one compact region and chains do
# not cross. A synchronizer that does not fit the rest of a run moves whole
# to the next one.
chains = {}
for port, members in domains.items():
    items = [group for group in groups if clock_of[group[0]] == port]
    items += [[flop] for flop in members if flop not in grouped]
    items.sort(key=lambda item: hilbert(centre(item[0])))
    indices = CHAINS[port]
    total = sum(len(item) for item in items)
    sizes = [total // len(indices) + (1 if rank < total % len(indices) else 0) for rank in range(len(indices))]
    waiting = collections.deque(items)
    for index, size in zip(indices, sizes):
        run, filled, skipped = [], 0, []
        while filled < size:
            if not waiting:
                fail(f"chain {index} cannot be filled to {size} flops")
            item = waiting.popleft()
            if filled + len(item) > size:
                skipped.append(item)
                continue
            run.append(item)
            filled += len(item)
        waiting.extendleft(reversed(skipped))
        points = ([port_point(f"scan_in[{index}]")] + [centre(item[0]) for item in run]
                  + [port_point(f"scan_out[{index}]")])
        tour = two_opt(points)
        chains[index] = [flop for position in tour[1:-1] for flop in run[position - 1]]

# =============================================================================
# Checks
# =============================================================================

placed = collections.Counter(flop for chain in chains.values() for flop in chain)
left = [flop.getName() for flop in flops if placed[flop] != 1]
if left:
    fail(f"{len(left)} flops not on exactly one chain, first {left[0]}")
for port, indices in CHAINS.items():
    for index in indices:
        clocks = {clock_of[flop] for flop in chains[index]}
        if clocks != {port}:
            fail(f"chain {index} holds flops of {' '.join(sorted(clocks))}")
        if chains[index][-1] in first_stages:
            fail(f"chain {index} ends on first stage {chains[index][-1].getName()}")

# =============================================================================
# Stitching
# =============================================================================

def output_net(flop, index, position):
    q = flop.findITerm("Q")
    if q.getNet() is None:
        q.connect(odb.dbNet_create(block, f"scan_chain{index}_link{position}"))
    return q.getNet()


def tie_load(name):
    # The pin that the tie cell behind an output port drives, and the tie cell
    bterm = block.findBTerm(name)
    load, net = bterm, bterm.getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        cell = drivers[0].getInst()
        if TIE.search(cell.getMaster().getName()):
            return load, cell
        if not BUFFER.search(cell.getMaster().getName()):
            break
        load, net = cell.findITerm("A"), cell.findITerm("A").getNet()
    fail(f"{name} is not tied off")


for index, chain in sorted(chains.items()):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    previous = scan_in.getNet()
    for position, flop in enumerate(chain):
        flop.findITerm("SCD").connect(previous)
        previous = output_net(flop, index, position)

    # Output port from its tie cell to the last flop
    load, tie = tie_load(f"scan_out[{index}]")
    load.disconnect()
    load.connect(previous)
    if not any(sinks(iterm.getNet()) for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet()):
        for iterm in tie.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                iterm.disconnect()
                odb.dbNet_destroy(net)
        odb.dbInst_destroy(tie)

# =============================================================================
# Report
# =============================================================================

dbu = block.getDbUnitsPerMicron()
print(f"{'chain':<7}{'clock':<7}{'flops':>7}{'wire mm':>10}")
total_flops = 0
total_wire = 0
for port, indices in CHAINS.items():
    for index in indices:
        points = ([port_point(f"scan_in[{index}]")] + [centre(flop) for flop in chains[index]]
                  + [port_point(f"scan_out[{index}]")])
        wire = sum(distance(points[k], points[k + 1]) for k in range(len(points) - 1)) / dbu / 1000
        total_flops += len(chains[index])
        total_wire += wire
        print(f"{index:<7}{port:<7}{len(chains[index]):>7}{wire:>10.1f}")
print(f"{'total':<14}{total_flops:>7}{total_wire:>10.1f}")
print(f"{len(groups)} synchronizers kept whole, {len(first_stages)} first stages")

with open(os.path.join(result, "scan_chains.txt"), "w") as out:
    out.write(f"# Scan chains of {env['DESIGN']}, flops from scan_in to scan_out\n")
    for port, indices in CHAINS.items():
        for index in indices:
            out.write(f"chain {index} {port} {len(chains[index])}\n")
            for flop in chains[index]:
                out.write(f"  {flop.getName()}\n")

tcl(f"write_db {result}/scan.odb")
