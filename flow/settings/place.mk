# =============================================================================
# place.mk    Global placement, scan and placement settings
# =============================================================================

export PLACE_DENSITY        := 0.40
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_OUTER_DENSITY  := 25
export PLACE_SETUP_MARGIN   := 0.40
export PLACE_SLEW_MARGIN    := 20
export PLACE_CAP_MARGIN     := 20
export FANOUT_TREE_ABOVE    := 128
export FANOUT_TREE_GROUP    := 24
export FANOUT_BUFFER        := sky130_fd_sc_hd__buf_4
export TIE_SEPARATION_UM    := 10
