# =============================================================================
# cts.mk    Clock tree settings
# =============================================================================

export CTS_MACRO_CLUSTER_SIZE  := 4
export CTS_MACRO_CLUSTER_DIAMETER_UM := 200
