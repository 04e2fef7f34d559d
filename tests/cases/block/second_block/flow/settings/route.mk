# =============================================================================
# route.mk    Second block routing and hand-off view settings
# =============================================================================

export ROUTE_CONGESTION_ITERATIONS := 10
export ROUTE_ALLOW_CONGESTION      := 0
export ROUTE_REPAIR_OVERFLOW       := 0
export ROUTE_PIN_ROW_LAYERS        := met1 met3
export ROUTE_END_ITERATION         := 20
export ANTENNA_ROUTE_ROUNDS        := 0
export ECO_ROUNDS                  := 1
export ECO_CLOCK_SLEW_NS           := 0.22
export ECO_CLOCK_BUFFER            := sky130_fd_sc_hd__clkbuf_8
export ECO_SPLIT_BUFFER            := sky130_fd_sc_hd__buf_8
export ECO_NEW_NET_SPAN_UM         := 400
export ECO_WEAK_BUFFERS            := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1
export ECO_ROUTE_END_ITERATION     := 20
export ANTENNA_ROUNDS              := 1
export ANTENNA_PASSES              := 2
export ANTENNA_MET1_GUIDE_GCELLS   := 4
export ANTENNA_PIN_BUFFER          := sky130_fd_sc_hd__buf_8
export ANTENNA_PIN_DIODE_UM        := 5
export ANTENNA_BUFFER_DIODES       := 1
export ANTENNA_BUFFERED_PINS       := SCD
export VIEW_SDC_MODE               := func
