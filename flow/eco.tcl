# =============================================================================
# eco.tcl    Repair on extracted parasitics of the routed database
# =============================================================================

# Each round reads the database that the round before wrote, route.odb
# first
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set input_db $::env(RESULT_DIR)/$input.odb
source flow/load.tcl
source flow/route_adjust.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# =============================================================================
# Timing on the routed wires
# =============================================================================

# Each corner's OpenRCX extraction of the input database, written by make
# before this round
foreach corner [list $::env(CORNER_SLOW) $::env(CORNER_FAST)] {
  read_spef -corner $corner $::env(RESULT_DIR)/${input}_$corner.spef
}

proc report_eco {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco "before repair"

# A later round with nothing to mend keeps its input, since a round's whole
# detailed route can only move the extracted timing
if {$input ne "route"
    && [worst_slack -max] >= 0 && [worst_slack -min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: $input meets setup, hold, slew and capacitance, written unchanged"
  write_db $::env(RESULT_DIR)/$output.odb
  exit
}

# Instances before the repair, with their masters and places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Global routing follows the edits from here on, so that only the nets that
# they change get new guides
apply_route_adjustments
# global_route sets the congestion policy at each call, and the repairs'
# incremental updates keep the one of -start_incremental: without the
# setting here they stop on GRT-0232 at any overflow that the setting allows
set start_options [list -start_incremental]
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  lappend start_options -allow_congestion
}
global_route {*}$start_options

# =============================================================================
# Antenna diodes
# =============================================================================

# Diodes by the routed wires, ahead of the repair so that it sees their load.
# Diodes only: in run r25 the repair on a new global route also put layer
# jumps on 834 nets, and 244 nets broke the rule after the detailed route.
repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations 1 \
  -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only
report_eco "after antenna diodes"

# =============================================================================
# Clock pins over the slew limit
# =============================================================================

# The tree builder hangs some registers on a net above its leaf buffers, whose
# wire spans a macro row or the congested street. Such pins on one net get
# clock buffers of their own, one for each cluster of them, at its centre.
# One buffer for all of a net's pins stood in run r30 between pins 585 um
# apart and left them at 0.8 ns.
proc pin_clusters {pins size span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $span_x + $span_y <= $span)} {
    return [list $pins]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -real -index $axis $pins]
  set half [expr {[llength $ordered] / 2}]
  return [concat [pin_clusters [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
                 [pin_clusters [lrange $ordered $half end] $size $span]]
}

set dbu [$block getDbUnitsPerMicron]
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW_NS)} {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] \
      [list $pin [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}
set clock_buffers 0
dict for {net pins} $slow_pins {
  foreach cluster [pin_clusters $pins $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER_UM)] {
    set count [llength $cluster]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]] / $count}]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [lmap pin $cluster {lindex $pin 0}] \
      -location [list $x $y] -buffer_name eco_clock_$clock_buffers -net_name eco_clknet_$clock_buffers
    puts "eco: $count clock pins of $net moved to eco_clock_$clock_buffers at [format {%.1f %.1f} $x $y]"
    incr clock_buffers
  }
}
puts "eco: $clock_buffers clock buffers inserted"

# =============================================================================
# Repair
# =============================================================================

# Weak buffers
# The repair estimates the nets of the buffers it adds with no wire, and in
# run r34's second round it chose clkbuf_1 for three wire buffers whose
# routed nets of 450 to 700 um then carried 138 to 164 fF (81 fF allowed)
# and 2.5 to 4.0 ns of slew at ss. The weakest buffers are therefore left
# out of this stage's repair; hold repair uses its own delay cells.
set_dont_use [get_lib_cells [lmap cell $::env(ECO_WEAK_BUFFERS) {string cat */ $cell}]]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Nets still over a limit on the extracted wires
# The repair judges a net by a Steiner estimate on the signal wire layers and
# leaves nets whose routed wire is much longer. In run r30 the same 24 pins
# stayed over the slew limit at ss through the second round and a third
# (probe r31), the worst at the end of net3215: a buf_16 with one load 1,202
# um away, routed over 3,460 um, 1,730 um of it on met1 (2.82 ns of 1.5).
# Each net that still breaks a slew or capacitance limit after the repair
# gets a buffer halfway between its driver and the centre of its loads, so
# that each half carries about half the wire.
source flow/eco_split.tcl
split_slow_nets $::env(ECO_SPLIT_BUFFER) $output [long_new_nets $before $::env(ECO_NEW_NET_SPAN_UM)]

# Setup repair by sizing and pin swaps only
# The moves that add, remove or clone cells change nets that this stage
# times with no wire. In run r57 the first round took the extracted route
# from -0.140 to +0.259 ns in its own estimate and to -1.090 ns on its own
# extraction, where loads moved from a driver buffer to register outputs
# (0.086 pF of wire on an sdfrbp_1) and rebuffer chains stood on the path.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_eco "after repair"

# Legal places for new and resized cells only
# The other cells are locked, so that the extracted timing stays true.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Instances that the repair added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
}
puts "eco: $changed instances new, resized or moved"

# =============================================================================
# Route again on the kept guides
# =============================================================================

# The detailed router does not keep the wires it reads. It routes every net
# again over them, which gave over 100,000 violations in the first pass of
# run r23, and it stopped with DRT-1231 on untouched pins whose old wires
# blocked their access. A new global route changed the wires so much that
# run r25 lost the repair (-0.79 ns estimated, -2.99 ns at sign-off). Every
# signal wire is therefore removed, the route stage's guides are kept for
# the nets that the edits left alone, and the block is routed again on them.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

set end_options [list -end_incremental -congestion_report_file $reports/${output}_congestion.rpt]
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  lappend end_options -allow_congestion
}
global_route {*}$end_options
global_connect

# =============================================================================
# Detailed route
# =============================================================================

# Guide updates are saved, so that a later round routes on these wires' guides
set route_options [list -output_drc $reports/${output}_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
detailed_route {*}$route_options

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/${output}_antennas.txt]
puts "eco: $violations routing violations, $antennas nets over the antenna ratio"
write_db $::env(RESULT_DIR)/$output.odb
