# =============================================================================
# cts.tcl    Linnet-ISF clock trunks for clk and pclk
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Core clock
# clk's root buffer stands at the centre of the middle street, between the
# two macro rows, and is reached through the street between u_pay0 and u_pay1.
set core [$block getCoreArea]
set bottom_row_top 0
set top_row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set bottom_row_top [expr {max($bottom_row_top, [$box yMax])}]
  } else {
    set top_row_bottom [expr {min($top_row_bottom, [$box yMin])}]
  }
}
set street_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set street_y [expr {($bottom_row_top + $top_row_bottom) / 2.0 / $dbu}]
puts "clock trunk: clk root at ($street_x, $street_y) um"
lappend clock_root_nets [make_trunk clk $::env(CTS_ROOT_BUFFER) $street_x $street_y]

# APB clock
# The APB registers sit together, so pclk's root goes to their centre.
set sum_x 0
set sum_y 0
set loads [[[$block findBTerm pclk] getNet] getITerms]
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set apb_x [expr {$sum_x / [llength $loads] / $dbu}]
set apb_y [expr {$sum_y / [llength $loads] / $dbu}]
puts "clock trunk: pclk root at ($apb_x, $apb_y) um"
lappend clock_root_nets [make_trunk pclk $::env(CTS_ROOT_BUFFER) $apb_x $apb_y]
