# =============================================================================
# settings.mk    Linnet-ISF block settings by stage
# =============================================================================

export DESIGN               := linnet_isf
export THREADS              := 8
export BLOCK_DIR            := flow/block
export SIGNOFF_CONFIG       := signoff/linnet_isf.toml

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# Included ahead of the stage files, so that a stage file can set a technology
# value again for this block without an edit to the technology file.
include flow/tech/sky130hd.mk

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/scan.mk
include flow/settings/cts.mk
include flow/settings/route.mk
