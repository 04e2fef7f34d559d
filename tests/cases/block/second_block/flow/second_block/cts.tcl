# =============================================================================
# cts.tcl    Second block clock trunks at the core centre
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach port {sys_clock bus_clock} {
  lappend clock_root_nets [make_trunk $port $::env(CTS_ROOT_BUFFER) $centre_x $centre_y]
}
