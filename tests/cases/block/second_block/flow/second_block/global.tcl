# =============================================================================
# global.tcl    Second block placement blockages
# =============================================================================

# Logic kept off the strip above the macro row
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
create_blockage -max_density $::env(PLACE_OUTER_DENSITY) \
  -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {[$core xMax] / double($dbu)}] [expr {([$core yMin] + [$core yMax]) / 4.0 / $dbu}]]
