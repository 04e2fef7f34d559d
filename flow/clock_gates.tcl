# =============================================================================
# clock_gates.tcl    Clock gates at full size, split by register cluster
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock gates
# The smallest gate took 1.1 ns to drive its branch, all of it skew against
# the ungated registers, so every gate is built at the largest size.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend clock_gates $inst
  }
}
puts "clock gates: [llength $clock_gates] at $::env(CTS_GATE_CELL)"

# Gate splitting
# The tree builder does not balance a gated branch against the free ones: a
# gate with a tree of its own below it reached its registers 1.2 ns after the
# free registers, and hold repair then filled setup paths with delay cells.
# Each gate is therefore split into copies that drive one cluster of
# registers each, directly, and only the copies are sinks of the tree.
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $span_x + $span_y <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -integer -index $axis $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
                 [split_sinks [lrange $ordered $half end] $size $span]]
}

set gate_group $::env(CTS_GATE_GROUP)
set gate_span [expr {round($::env(CTS_GATE_SPAN_UM) * $dbu)}]
set gate_copies 0
foreach gate $clock_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] == "INPUT"} {
      lappend sinks [concat [list $iterm] [sink_location $iterm]]
    }
  }
  set index 0
  foreach group [split_sinks $sinks $gate_group $gate_span] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $gate_copies copies added, at most $gate_group registers a gate"
global_connect

