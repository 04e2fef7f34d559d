# =============================================================================
# scan.mk    Second block scan chain settings
# =============================================================================

export SCAN_CHAIN_CLOCKS    := sys_clock sys_clock bus_clock
