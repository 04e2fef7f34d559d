# =============================================================================
# route_global.tcl    Global route, repair on its parasitics, antennas
# =============================================================================

# Port budgets in the SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/cts.odb
source flow/load.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# =============================================================================
# Global route
# =============================================================================

# Track use per layer, and no through routes in the macros' pin rows
source flow/route_adjust.tcl
apply_route_adjustments

# A run that allows congestion goes on to detailed routing with the overflow
# that global routing leaves, and the detailed router's violations show what
# it could not resolve.
set congestion_report $reports/route_congestion.rpt
file delete -force $congestion_report
set route_global_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion_report -verbose]
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  lappend route_global_options -allow_congestion
}
global_route {*}$route_global_options

# The router writes the report only where overflow is left, one marker a
# routing cell with its overflow in tracks.
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach {match tracks} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $tracks
  }
  close $report
}
set congested [expr {$overflow > $::env(ROUTE_REPAIR_OVERFLOW)}]
puts "route: global route left $overflow overflowed tracks"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# Nets and clock branches that detour around overflow read far longer here
# than they will be routed, so that setup and hold slack both mean little.
# Beyond a small overflow the repairs are skipped and the clock-tree stage's
# repair stands. In run r11, with 92,333 overflowed tracks, one hold repair
# on such parasitics ran for 50 minutes without finishing its first
# iteration.
if {!$congested} {
  # global_route sets the congestion policy at each call, and the repairs'
  # incremental updates keep the one of -start_incremental: without the
  # setting here they stop on GRT-0232 at any overflow that the setting allows
  set start_options [list -start_incremental]
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    lappend start_options -allow_congestion
  }
  global_route {*}$start_options

  # Electrical and setup repair
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

  # Hold, with the fast corner loaded beside the slow one
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  detailed_placement
  check_placement -verbose
  # The repairs' new routes may leave overflow where the first route left
  # none, and the run goes on as the first route's policy says (probe r33
  # stopped on GRT-0116 here).
  set end_options [list -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt]
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    lappend end_options -allow_congestion
  }
  global_route {*}$end_options
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Setup slack of every endpoint, for the stage margins
set dump [open $reports/endpoints_route.txt w]
foreach pin [sta::endpoints] {
  puts $dump "[get_full_name $pin] [get_property $pin slack_max]"
}
close $dump

# =============================================================================
# Antennas
# =============================================================================

# The SRAM views carry a gate area on every input, so nets into the macros
# are repaired too. Each iteration reroutes its nets incrementally, which
# took over 20 minutes for the first one in run r11, so beyond a small
# overflow the repair waits for the detailed route's antenna rounds.
if {!$congested} {
  repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -allow_congestion
  check_placement -verbose
}

# Supplies of the cells added here
global_connect

# Globally routed database, from which detailed routing can start again
write_db $::env(RESULT_DIR)/route_global.odb
write_guides $::env(RESULT_DIR)/route_global.guide
