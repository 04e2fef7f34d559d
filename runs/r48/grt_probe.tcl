# =============================================================================
# grt_probe.tcl    Global route alone on a clock-tree database (probe r48)
# =============================================================================

# Not part of the flow: the script of probe r48's global routes on r44's
# clock-tree database, run from a checkout with the flow's settings in the
# environment (ROUTE_LAYER_ADJUSTMENT and those of flow/load.tcl), EXP_DB
# the database, EXP_OUT the output folder and EXP_PINROW pairs of a layer
# and a reduction for the pin-row regions (empty for none). It writes the
# congestion report and guides and prints "EXP overflow N".
set ::clock_tree_built 1
set input_db $::env(EXP_DB)
source flow/load.tcl
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set gcell 6900
if {[info exists ::env(EXP_PINROW)] && $::env(EXP_PINROW) ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { set edge [$b yMax] } else { set edge [$b yMin] }
    set row [expr {($edge / $gcell) * $gcell}]
    # The router leaves a region's first and last rows and columns at their
    # capacity when it reduces by 1.0, so the region reaches half a cell
    # beyond the pin row and one cell beyond the macro on each side.
    set y0 [expr {$row - $gcell / 2}]
    set y1 [expr {$row + $gcell + $gcell / 2}]
    foreach {layer red} $::env(EXP_PINROW) {
      set_global_routing_region_adjustment [list [expr ([$b xMin] - $gcell)/1000.0] [expr $y0/1000.0] [expr ([$b xMax] + $gcell)/1000.0] [expr $y1/1000.0]] -layer $layer -adjustment $red
    }
    puts "pin row [$inst getName] [$inst getOrient] edge [expr $edge/1000.0] row [expr $row/1000.0] region [expr $y0/1000.0] [expr $y1/1000.0]"
  }
}
set rpt $::env(EXP_OUT)/congestion.rpt
file delete -force $rpt
global_route -congestion_iterations 10 -congestion_report_file $rpt -verbose -allow_congestion
set overflow 0
if {[file exists $rpt]} {
  set f [open $rpt]
  foreach {m t} [regexp -all -inline {overflow:(\d+)} [read $f]] { incr overflow $t }
  close $f
}
puts "EXP overflow $overflow"
write_guides $::env(EXP_OUT)/grt.guide
