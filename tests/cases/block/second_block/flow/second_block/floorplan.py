# =============================================================================
# floorplan.py    Second block macro corner and pin edges
# =============================================================================

import os

env = os.environ


def macros(stage):
    found = [inst for inst in stage.block.getInsts() if inst.getMaster().isBlock()]
    return {inst.getName(): inst for inst in found}


def place_macros(stage):
    # Every macro in a row along the south edge of the core
    x = stage.core[0]
    for inst in stage.macros.values():
        inst.setOrient("R0")
        inst.setLocation(x, stage.core[1])
        inst.setPlacementStatus("FIRM")
        x += inst.getMaster().getWidth() + round(float(env["MACRO_HALO_UM"]) * stage.dbu) * 2
    return []


def add_blockages(stage):
    pass


def pin_edges(stage, ports):
    inputs = [name for name in ports if stage.block.findBTerm(name).getIoType() == "INPUT"]
    outputs = [name for name in ports if name not in inputs]
    middle = (stage.die[1] + stage.die[3]) // 2
    return [
        (inputs, env["PIN_LAYER_SIDE"], "west", middle),
        (outputs, env["PIN_LAYER_SIDE"], "east", middle),
    ]
