# =============================================================================
# outline_grown.py    Die one row taller than the fixed outline
# =============================================================================

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + round(2.72 * dbu)))

design.writeDb(sys.argv[2])
