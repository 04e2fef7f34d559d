# =============================================================================
# place.mk    Global placement, scan and placement settings
# =============================================================================

export PLACE_DENSITY        := 0.40
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_OUTER_DENSITY  := 25
