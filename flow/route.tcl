# =============================================================================
# route.tcl    Detailed route
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/route_global.odb
source flow/load.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# =============================================================================
# Detailed route
# =============================================================================

# The layers are those of set_routing_layers in the session set-up.
set route_options [list -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)]

detailed_route {*}$route_options

# Antennas that only the detailed wires show
# Each round places diodes on the routed nets and routes again.
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
  repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_connect
  detailed_route {*}$route_options
  incr round
}

# =============================================================================
# Result
# =============================================================================

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/route_antennas.txt]
report_wire_length -summary -detailed_route
tee -quiet -file $reports/route_area.txt report_design_area
puts "route: $violations routing violations, $antennas nets over the antenna ratio"

# A database with violations goes on to finishing and sign-off, which count
# them again, and the ECO stage starts from it.
if {$violations || $antennas} {
  puts "route: not clean, see $reports/route_drc.rpt and route_antennas.txt"
}
write_db $::env(RESULT_DIR)/route.odb
