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

# met4 strap pairs
# Each met1-to-met4 via stack closes met2 and met3 tracks beside it, and at a
# pitch of 54.4 um the straps' columns held most of r27's 1,038 overflowed
# tracks. The pairs stand 10 um apart, 10 pitches from the west edge gap to
# the east one, so that each edge gap and the channel between u_pay0 and u_pay1
# hold one pair. On r27's placement this left 231 overflowed tracks, and the
# worst static drop at ss with default activity (370 mW) rose from 0.22% to
# 0.80% (runs/r29.rst).
export STRAP4_PITCH_UM      := 287.36
export STRAP4_SPACING_UM    := 8.4
export STRAP4_OFFSET_UM     := 22.26
