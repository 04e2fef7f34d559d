# =============================================================================
# cts.tcl    Clock trunks, clock tree, timing and hold repair
# =============================================================================

set input_db $::env(RESULT_DIR)/place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Trunks
# =============================================================================

# A trunk moves every load of a clock port to the output of one root buffer
# at the given point, so that the tree starts where the block's registers and
# macros are balanced from. The tree is built below the root net only.
proc make_trunk {port_name master x_um y_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port_name] getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_root_$port_name"]
  set root_net [odb::dbNet_create $block "${port_name}_root"]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  set width [[$root getMaster] getWidth]
  $root setLocation [expr {round($x_um * $dbu) - $width / 2}] [expr {round($y_um * $dbu)}]
  $root setPlacementStatus PLACED
  return "${port_name}_root"
}

# The block folder's cts.tcl builds its trunks with make_trunk and lists
# their root nets in clock_root_nets, the nets that get a tree.
set clock_root_nets {}
source $::env(BLOCK_DIR)/cts.tcl

# =============================================================================
# Tree
# =============================================================================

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

set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement

# The kit's smallest clock buffers leave slews of several ns on the trunk's
# long branches, so the tree is built from the larger ones only. The SRAM
# views' clock insertion delay made the builder pad both trees with chains of
# delay buffers (3 ns before the registers), so it is left out, and the
# macros are balanced against the registers by the tree itself.
# Only the root nets get a tree, so the gates drive their registers
# directly.
clock_tree_synthesis \
  -clk_nets $clock_root_nets \
  -no_insertion_delay \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER_UM) \
  -apply_ndr none

repair_clock_nets
detailed_placement

# =============================================================================
# Timing with the tree
# =============================================================================

# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement


# Gate enables
# After the split one enable drives every copy of its gate, across the
# registers' whole spread, so the enable nets are repaired before timing.
set register_sizes [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__sdlclkp_*}]
set_dont_use $register_sizes
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
unset_dont_use $register_sizes

puts "clock tree: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "clock tree: after repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup slack of every endpoint, for the stage margins
set dump [open $::env(REPORT_DIR)/endpoints_cts.txt w]
foreach pin [sta::endpoints] {
  puts $dump "[get_full_name $pin] [get_property $pin slack_max]"
}
close $dump

global_connect
write_db $::env(RESULT_DIR)/cts.odb
