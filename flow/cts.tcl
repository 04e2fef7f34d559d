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

# The place stage split every clock gate into copies (flow/clock_gates.tcl).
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
