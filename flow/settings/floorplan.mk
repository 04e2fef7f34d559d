# =============================================================================
# floorplan.mk    Floorplan and power grid settings
# =============================================================================

# Outline fixed at RTL freeze (4c53059): 48% at 1.5:1
export CORE_WIDTH_UM        := 2929.74
export CORE_HEIGHT_UM       := 1952.96
export CORE_MARGIN_UM       := 10
export DIE_WIDTH_UM         := 2949.98
export DIE_HEIGHT_UM        := 1974.72
export CORE_UTILIZATION     := 0.48
export CORE_ASPECT          := 1.5
export MACRO_ROW_TOP        := u_tbl_stream u_pay0 u_pay1 u_key
export MACRO_ROW_BOTTOM     := u_tbl_group u_pay2 u_pay3 u_desc
export MACRO_HALO_UM        := 4
export STREET_SHARE_NORTH   := 0.08
export STREET_SHARE_SOUTH   := 0.08
export CHANNEL_MIN_UM       := 60
export EDGE_GAP_UM          := 60
export MACRO_GCELL_INSET_UM := 0.8
export CHANNEL_TRACK_USE    := 0.5
export BLOCKAGE_DEPTH_UM    := 20
export ROW_MIN_UM           := 14
export PIN_LAYER_NORTH      := met2
export PIN_LAYER_SIDE       := met3
export PIN_STEP_TRACKS      := 4

export POWER_NET            := vccd1
export GROUND_NET           := vssd1
