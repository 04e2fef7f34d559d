# =============================================================================
# pin_outside.py    North pin shape reaching past the die edge
# =============================================================================

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# place_pin centres the shape on the location, so a location on the edge
# leaves half of the pin outside the die.
bterm = block.findBTerm("paddr[0]")
box = bterm.getBPins()[0].getBBox()
x = (box.xMin() + box.xMax()) / 2 / dbu
die = block.getDieArea()
design.evalTclString(f"place_pin -pin_name {{paddr[0]}} -layer met2 -location {{{x} {die.yMax() / dbu}}}"
                     f" -pin_size {{0.28 1.0}} -placed_status")

design.writeDb(sys.argv[2])
