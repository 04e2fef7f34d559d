# =============================================================================
# settings.mk    Linnet-ISF flow settings by stage
# =============================================================================

export DESIGN               := linnet_isf
export THREADS              := 8

# -----------------------------------------------------------------------------
# Kit and views
# -----------------------------------------------------------------------------

export KIT_DIR              := build/kit
export KIT_RC_RULES         := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CORNER_SLOW          := ss_100C_1v60
export CORNER_FAST          := ff_n40C_1v95
export SIGNAL_WIRE_LAYERS   := met2 met3
export CLOCK_WIRE_LAYERS    := met3 met4
export SIGNAL_LAYERS        := met1-met4
export CLOCK_LAYERS         := met3-met4

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

include flow/settings/synth.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/route.mk
