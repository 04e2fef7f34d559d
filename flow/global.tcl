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

# Not timing-driven: at 100,000 cells the timing-driven mode spent over an
# hour in its virtual repairs (2 minutes without them), and the place stage
# repairs timing with its own margin anyway. The routability-driven mode
# inflates cells in the tiles where its own congestion estimate overflows,
# which spreads the header's dense wiring in the middle street.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Legal positions, so that the checks after this stage see cells where they
# will stay
detailed_placement

# Supplies of the cells added here
global_connect

write_db $::env(RESULT_DIR)/global.odb
