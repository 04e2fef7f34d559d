# =============================================================================
# global.tcl    Global placement
# =============================================================================

set input_db $::env(RESULT_DIR)/pdn.odb
source flow/load.tcl

# Ties, one per group of nearby loads
repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) [get_lib_pins */$kit_tie_cell/$kit_tie_low_pin]
repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) [get_lib_pins */$kit_tie_cell/$kit_tie_high_pin]

# A tie cell beside some cells breaks npc.2 in the kit's deck, so it keeps a
# site free on either side.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Synthesis buffers
# ABC buffers high fanout nets without knowing where their loads will stand.
# In run r30 the worst setup path (-0.453 ns, u_predictor.visit to
# selected_start) ran through 17 buffers of such trees, about 8 ns, that
# the repairs after placement only resized. The buffers are removed before
# placement, and the place stage builds the fanout trees and the electrical
# repair from the placed loads.
remove_buffers

# Block blockages
# The block folder's global.tcl adds the partial blockages that shape its
# placement. The legalizer takes partial blockages for hard ones, so every
# one of them is removed after global placement.
set block [ord::get_db_block]
source $::env(BLOCK_DIR)/global.tcl

# Not timing-driven: at 100,000 cells the timing-driven mode spent over an
# hour in its virtual repairs (2 minutes without them), and the place stage
# repairs timing with its own margin anyway. The routability-driven mode
# inflates cells in the tiles where its own congestion estimate overflows,
# which spreads the dense wiring of a street.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legal positions, so that the checks after this stage see cells where they
# will stay
detailed_placement

# Supplies of the cells added here
global_connect

write_db $::env(RESULT_DIR)/global.odb
