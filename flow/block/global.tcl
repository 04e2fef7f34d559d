# =============================================================================
# global.tcl    Linnet-ISF outer-street and crossbar blockages
# =============================================================================

# Outer streets
# Everything beyond the middle street, the macro rows included, is held to a
# low density while the global placer runs, so that the cells it inflates
# for routability stay in the middle street instead of crossing the macro
# rows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set middle_low  [$core yMin]
set middle_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set middle_low [expr {max($middle_low, [$box yMax])}]
  } else {
    set middle_high [expr {min($middle_high, [$box yMin])}]
  }
}
foreach {y_low y_high} [list [$core yMin] $middle_low $middle_high [$core yMax]] {
  create_blockage -max_density $::env(PLACE_OUTER_DENSITY) \
    -region [list [expr {[$core xMin] / double($dbu)}] [expr {$y_low / double($dbu)}] \
                  [expr {[$core xMax] / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

# Stream crossbar
# The per-stream registers, the predictor's stream selects and the header's
# stream select form a crossbar whose horizontal wiring overflowed the top
# half of the middle street between x = 290 and 1,477 um, while the street's
# lower half there stayed free (runs/r17.rst). A partial blockage over the
# whole street height holds these cells to a lower density, so that they
# spread down and use more rows. The placer applies its target density to
# what the blockage leaves, so 70% of 0.44 gives about 0.31 there.
foreach {x_low x_high} $::env(PLACE_CROSSBAR_X_UM) {
  create_blockage -max_density $::env(PLACE_CROSSBAR_DENSITY) \
    -region [list $x_low [expr {$middle_low / double($dbu)}] $x_high [expr {$middle_high / double($dbu)}]]
}
