# =============================================================================
# cts.mk    Second block clock tree settings
# =============================================================================

export CTS_MACRO_CLUSTER_SIZE        := 4
export CTS_MACRO_CLUSTER_DIAMETER_UM := 100
