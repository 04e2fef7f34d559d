# ==============================================================================
# second_block_signoff.toml    Sign-off of the block-name check's second block
# ==============================================================================

design = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/second_block_modes.sdc"]
