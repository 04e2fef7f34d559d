# =============================================================================
# place.mk    Global placement, scan and placement settings
# =============================================================================

export PLACE_DENSITY        := 0.44
export PLACE_CROSSBAR_X_UM  := 250 1500
export PLACE_CROSSBAR_DENSITY := 70
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_OUTER_DENSITY  := 25
