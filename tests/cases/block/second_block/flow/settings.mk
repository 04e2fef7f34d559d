# =============================================================================
# settings.mk    Second block settings by stage
# =============================================================================

export DESIGN               := second_block
export THREADS              := 4
export BLOCK_DIR            := flow/second_block
export SIGNOFF_CONFIG       := signoff/second_block_signoff.toml

include flow/tech/sky130hd.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/scan.mk
include flow/settings/cts.mk
include flow/settings/route.mk
