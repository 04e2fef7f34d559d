# =============================================================================
# route_adjust.tcl    Global-route capacity: layer adjustments and pin rows
# =============================================================================

# Sourced by every stage that runs the global router, so that each session
# routes on the same capacities.

proc apply_route_adjustments {} {
  # Track use per layer
  # Part of met1 and met2 is held back for access to the cell pins, so that
  # the global router does not hand out tracks that the detailed router
  # needs.
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Pin rows
  # The router adds one track of capacity from the routing cell that holds a
  # macro pin on a north edge to the cell beyond it, for the pin's own net.
  # Any net that reaches the pin cell may take that track, and the cell row
  # that holds a macro's read-port pins (0.8 um of macro and 6.1 um of halo,
  # flow/floorplan.py) keeps most of its horizontal met1 and met3 tracks. On
  # r44's clock-tree database two nets from the channel west of u_pay3 ran
  # along that row on met3 and left it upward through the tracks added for
  # dout1[6] and dout1[16], so that those pins' own nets turned aside into
  # columns with no capacity: the 2 overflowed tracks of r38 and r44 (run
  # r48). The horizontal layers named here get no capacity in the pin rows,
  # so that only the pins' own nets use them.
  # The router leaves a region that it reduces by 1.0 at full capacity in the
  # region's first and last rows and columns, so each region reaches half a
  # routing cell beyond the pin row and one cell beyond the macro's sides.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  # The router's cell: 15 met2 tracks from the die origin, as in
  # flow/floorplan.py
  set gcell [expr {15 * [[$tech findLayer met2] getPitch]}]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    incr macros
    set box [$inst getBBox]
    # The port-1 edge is the one nearer to the read data pins.
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[string match {dout1\[*\]} [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
      }
    }
    if {$ys eq ""} {
      error "route_adjust.tcl: macro [$inst getName] has no dout1 pins"
    }
    set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set edge [expr {abs($mean - [$box yMax]) < abs($mean - [$box yMin]) ? [$box yMax] : [$box yMin]}]
    if {$edge % $gcell == 0} {
      error "route_adjust.tcl: port-1 edge of [$inst getName] lies on a routing-cell boundary"
    }
    set row [expr {($edge / $gcell) * $gcell}]
    set region [list [expr {([$box xMin] - $gcell) / double($dbu)}] \
                     [expr {($row - $gcell / 2) / double($dbu)}] \
                     [expr {([$box xMax] + $gcell) / double($dbu)}] \
                     [expr {($row + $gcell + $gcell / 2) / double($dbu)}]]
    foreach layer $::env(ROUTE_PIN_ROW_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "route_adjust: [$inst getName] pin row [format %.1f [expr {$row / double($dbu)}]] um, no $::env(ROUTE_PIN_ROW_LAYERS)"
  }
  if {!$macros} {
    error "route_adjust.tcl: no macro in the block"
  }
}
