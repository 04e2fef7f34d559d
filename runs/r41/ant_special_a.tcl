# Probe r41 (runs/r41.rst), session A on the ECO database; the flow does not call this script
# Diodes by the routed wires in free sites (every cell locked), a global
# route of their nets, and every other routed net held as a special net (its
# wire copied into special shapes, its guides cleared); written as DEF with
# the guides and the list of held nets for sessions B and C.
set ::clock_tree_built 1
set input $::env(ANTENNA_ECO_INPUT)
set output $::env(ANTENNA_ECO_OUTPUT)
set input_db $::env(RESULT_DIR)/$input.odb
source flow/load.tcl
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

set violators [check_antennas -report_file $reports/${output}_antennas_before.txt]
puts "antenna eco: $violators nets over the antenna ratio in $input"

set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_ECO_RATIO_MARGIN) -diode_only
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  incr diodes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
}
puts "antenna eco: $diodes diodes on [dict size $touched] nets, $removed wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
global_connect

# Hold every other routed signal net as a special net
set itr [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
set held {}
set boxes 0
set t0 [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set sw [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $ps]} {
      set shape [odb::dbWirePathShape_shape_get $ps]
      if {[$shape isVia]} {
        set pt [odb::dbWirePathShape_point_get $ps]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $sw $via [$pt getX] [$pt getY] STRIPE
      } else {
        odb::dbSBox_create $sw [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      incr boxes
    }
  }
  $net clearGuides
  $net setSpecial
  lappend held $net
}
puts "antenna eco: [llength $held] nets held as special nets with $boxes shapes in [expr {[clock seconds] - $t0}] s"

write_def $::env(RESULT_DIR)/${output}_prep.def
write_guides $::env(RESULT_DIR)/${output}_prep.guide
set f [open $::env(RESULT_DIR)/${output}_held.txt w]
foreach net $held { puts $f [$net getName] }
close $f
puts "antenna eco: prepared database written as DEF with guides"
