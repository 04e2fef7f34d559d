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

# Each clock port drives one root buffer at the centre of the middle street,
# reached through the street between u_pay0 and u_pay1, so that the tree
# starts where the registers and macros are balanced from. The tree is built
# below the root net only.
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

# Middle street, between the two macro rows
set core [$block getCoreArea]
set bottom_row_top 0
set top_row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set bottom_row_top [expr {max($bottom_row_top, [$box yMax])}]
  } else {
    set top_row_bottom [expr {min($top_row_bottom, [$box yMin])}]
  }
}
set street_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set street_y [expr {($bottom_row_top + $top_row_bottom) / 2.0 / $dbu}]
puts "clock trunk: clk root at ($street_x, $street_y) um"

make_trunk clk $::env(CTS_ROOT_BUFFER) $street_x $street_y

# The APB registers sit together, so pclk's root goes to their centre
set sum_x 0
set sum_y 0
set loads [[[$block findBTerm pclk] getNet] getITerms]
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set apb_x [expr {$sum_x / [llength $loads] / $dbu}]
set apb_y [expr {$sum_y / [llength $loads] / $dbu}]
puts "clock trunk: pclk root at ($apb_x, $apb_y) um"
make_trunk pclk $::env(CTS_ROOT_BUFFER) $apb_x $apb_y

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

set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement

# The kit's smallest clock buffers leave slews of several ns on the trunk's
# long branches, so the tree is built from the larger ones only. The SRAM
# views' clock insertion delay made the builder pad both trees with chains of
# delay buffers (3 ns before the registers), so it is left out, and the
# macros are balanced against the registers by the tree itself.
clock_tree_synthesis \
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
read_sdc constraints/linnet_isf.sdc
estimate_parasitics -placement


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

global_connect
write_db $::env(RESULT_DIR)/cts.odb
