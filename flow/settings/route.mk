# =============================================================================
# route.mk    Routing, finishing and hand-off view settings
# =============================================================================

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export ROUTE_LAYER_ADJUSTMENT      := met1 0.45 met2 0.35 met3 0.10 met4 0.10
# The global router's extra iterations do not converge on this block. On the
# clock-tree database of run r11 they left 71,920 overflowed tracks with none,
# 36,206 with 2, 27,165 with 5, 18,148 with 10 and 18,526 with 15, and 93,689
# with 20, where the detours of the later iterations pile up (run r14).
export ROUTE_CONGESTION_ITERATIONS := 10
export ROUTE_ALLOW_CONGESTION      := 1
export ROUTE_SETUP_MARGIN          := 0.20
# Detailed routing stops after iteration 10 (11 passes) whether or not it is
# clean, so that a run ends in about three hours and sign-off counts what is
# left. Run r11 stopped after iteration 5 with 89,719 violations.
export ROUTE_END_ITERATION         := 10
export ROUTE_SLEW_MARGIN           := 20
export ROUTE_CAP_MARGIN            := 20
export HOLD_MARGIN                 := 0.05
export ANTENNA_DIODE_CELL          := sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS          := 5
export ANTENNA_RATIO_MARGIN        := 30
export ANTENNA_ROUTE_ROUNDS        := 0

# -----------------------------------------------------------------------------
# Finishing and hand-off views
# -----------------------------------------------------------------------------

export GDS_LAYER_MAP               := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
export RCX_RULES_DIR               := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_CORNER_RULES            := ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min
export VIEW_SDC_MODE               := func
