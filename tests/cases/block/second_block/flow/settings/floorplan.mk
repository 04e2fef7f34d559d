# =============================================================================
# floorplan.mk    Second block floorplan and power grid settings
# =============================================================================

export CORE_WIDTH_UM        := 600.30
export CORE_HEIGHT_UM       := 400.52
export CORE_MARGIN_UM       := 10
export DIE_WIDTH_UM         := 620.54
export DIE_HEIGHT_UM        := 421.6
export MACRO_HALO_UM        := 4
export CHANNEL_MIN_UM       := 40
export ROW_MIN_UM           := 14
export PIN_LAYER_SIDE       := met3
export PIN_STEP_TRACKS      := 4
export POWER_NET            := vccd1
export GROUND_NET           := vssd1
export STRAP4_PITCH_UM      := 108.8
export STRAP4_SPACING_UM    := 8.4
export STRAP4_OFFSET_UM     := 20
