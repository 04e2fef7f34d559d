# =============================================================================
# fanout_trees.tcl    Buffer trees for high-fanout signal nets
# =============================================================================

# The repair commands re-estimate every net of a resized flop, so an unbuffered
# scan enable or core reset (thousands of pins) makes each flop repair take
# seconds. These nets get a geometric buffer tree first. Clock nets are left to
# the clock tree.

proc fanout_center {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halve along the longer side until every group is small enough
proc fanout_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [fanout_groups [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net limit master} {
  global fanout_buffer_count
  set block [ord::get_db_block]

  # Sinks with their positions
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # One level of buffers a pass, until the driver sees few enough loads
  set levels 0
  while {[llength $points] > $limit} {
    set next {}
    foreach group [fanout_groups $points $limit] {
      lassign [fanout_center $group] x y
      incr fanout_buffer_count
      set buffer [odb::dbInst_create $block $master "fanout_buffer_$fanout_buffer_count"]
      set output [odb::dbNet_create $block "fanout_net_$fanout_buffer_count"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $output
        } elseif {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      lappend next [list $input $x $y]
    }
    set points $next
    incr levels
  }
  foreach point $points {
    [lindex $point 0] connect $net
  }
  return $levels
}

set fanout_buffer_count 0
set fanout_master [[ord::get_db] findMaster $::env(FANOUT_BUFFER)]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  set sinks 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
    if {[[$iterm getMTerm] getSigType] == "CLOCK" || [string match -nocase "clk*" [[$iterm getMTerm] getName]]} {
      set clock 1
    }
  }
  if {$clock || $sinks <= $::env(FANOUT_TREE_ABOVE)} {
    continue
  }
  set levels [build_fanout_tree $net $::env(FANOUT_TREE_GROUP) $fanout_master]
  puts "fanout tree: [$net getName], $sinks sinks, $levels levels"
}
puts "fanout tree: $fanout_buffer_count buffers"
