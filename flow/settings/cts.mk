# =============================================================================
# cts.mk    Clock tree settings
# =============================================================================

export CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     := 20
export CTS_CLUSTER_DIAMETER_UM := 60
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MACRO_CLUSTER_SIZE  := 4
export CTS_MACRO_CLUSTER_DIAMETER_UM := 200
export CTS_GATE_CELL        := sky130_fd_sc_hd__sdlclkp_4
export CTS_GATE_GROUP       := 10
export CTS_GATE_SPAN_UM     := 120
export CTS_SETUP_MARGIN     := 0.20
