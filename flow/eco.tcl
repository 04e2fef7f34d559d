# =============================================================================
# eco.tcl    Repair on extracted parasitics of the routed database
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/route.odb
source flow/load.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# =============================================================================
# Timing on the routed wires
# =============================================================================

# Each corner's OpenRCX extraction of route.odb, written by make before
# this stage
foreach corner [list $::env(CORNER_SLOW) $::env(CORNER_FAST)] {
  read_spef -corner $corner $::env(RESULT_DIR)/route_$corner.spef
}

proc report_eco {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco "before repair"

# Instances before the repair, with their masters and places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# =============================================================================
# Repair
# =============================================================================

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legal places for new and resized cells only
# The other cells are locked, so that their routed wires stay valid.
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

# Nets to route again: every net on a new, resized or moved instance
set changed 0
set changed_insts [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  dict set changed_insts $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Neighbours of the changed instances
# A new or moved cell can cover the access point of a pin next to it, whose
# net still has its old wire, and the router then stops with DRT-1231. The
# nets of every cell within a micrometre of a changed one are routed again
# too.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend grid "$x,[expr {[$box yMin] / $bin}]" $inst
  }
}
set reach $dbu
set neighbours 0
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {($y_low - 3 * $dbu) / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {![dict exists $grid "$x,$y"]} {
        continue
      }
      foreach other [dict get $grid "$x,$y"] {
        set near [$other getBBox]
        if {[$near xMax] < $x_low || [$near xMin] > $x_high || [$near yMax] < $y_low || [$near yMin] > $y_high} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells added"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed instances new, resized or moved, [dict size $touched] nets to route again"
global_connect

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# =============================================================================
# Detailed route of the touched nets
# =============================================================================

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wire blocks the pin's access. That net's wire is removed too and
# the route started again.
set route_options [list -output_drc $reports/eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)]
set transcript $reports/eco_route.txt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $transcript -quiet [list detailed_route {*}$route_options]} message]} {
    break
  }
  set text [read [set channel [open $transcript]]]
  close $channel
  if {$attempt >= 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco: detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco: detailed route stopped on $pin, whose net has no wire to remove"
  }
  odb::dbWire_destroy [[$iterm getNet] getWire]
  puts "eco: DRT-1231 at $pin, wire of [[$iterm getNet] getName] removed, attempt [expr {$attempt + 1}]"
}

report_eco "after repair, touched nets estimated"
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"
write_db $::env(RESULT_DIR)/eco.odb
