# =============================================================================
# cts.mk    Clock tree settings
# =============================================================================

export CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     := 20
export CTS_CLUSTER_DIAMETER_UM := 60
export CTS_BUFFER_DISTANCE_UM  := 100
export CTS_SETUP_MARGIN     := 0.20
