# =============================================================================
# place.mk    Second block placement settings
# =============================================================================

export PLACE_DENSITY            := 0.55
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_OUTER_DENSITY      := 50
