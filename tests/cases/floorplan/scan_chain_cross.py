# =============================================================================
# scan_chain_cross.py    Core flop shifted from an APB flop
# =============================================================================

import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")


def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.search(drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return net.getBTerms()[0].getName() if net is not None else None


stitched = [inst for inst in block.getInsts()
            if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None]
if not stitched:
    sys.exit("scan_chain_cross: the database has no scan chains")

# The first stitched core flop takes its scan input from an APB flop instead
core = next(flop for flop in stitched if clock_port(flop) == "clk")
apb = next(flop for flop in stitched if clock_port(flop) == "pclk")
scan_input = core.findITerm("SCD")
scan_input.disconnect()
scan_input.connect(apb.findITerm("Q").getNet())

design.writeDb(sys.argv[2])
