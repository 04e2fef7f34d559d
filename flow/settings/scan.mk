# =============================================================================
# scan.mk    Scan chain settings
# =============================================================================

# Clock port of each chain in scan port order, seven chains on clk and one on
# pclk (Linnet-ISF integration notes, section 8)
export SCAN_CHAIN_CLOCKS    := clk clk clk clk clk clk clk pclk
