# =============================================================================
# place.tcl    Repair, setup margin and detailed placement
# =============================================================================

set input_db $::env(RESULT_DIR)/scan.odb
source flow/load.tcl

# Clock gates
# The split runs here and not in the clock-tree stage, so that the repair
# below sees each enable drive every copy of its gate. Split after the tree,
# the copies' enables had 2.1 ns less slack at sign-off than the place stage
# saw at their single gate (run r50).
source flow/clock_gates.tcl

# Port buffers
# Each output flop drove its port, its successor's scan input and its logic
# directly, and the inputs met logic gates, so that sign-off's electrical check
# found 122 ports without a buffer (r22, r27). Every port gets its own buffer
# ahead of the fanout trees, which then start at the buffer.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# High-fanout nets
source flow/fanout_trees.tcl

# Long nets from macros and registers
source flow/driver_buffers.tcl
buffer_fixed_drivers $::env(DRIVER_BUFFER) $::env(DRIVER_BUFFER_SPAN_UM)
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Electrical repair
# A resized flop or clock gate changes the load on the unbuffered clock net,
# and each such change retimes the whole design (seconds a net at this size).
# Register sizes are held here and left to the setup repair.
set register_sizes [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__sdlclkp_*}]
set_dont_use $register_sizes
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
unset_dont_use $register_sizes

# Setup repair with this stage's margin
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Legal placement
detailed_placement

# Setup repair again
# Legalizing the repair buffers moved cells by up to 230 um and cost about
# 0.8 ns, so the repair runs once more on legal positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the cells added here
global_connect

write_db $::env(RESULT_DIR)/place.odb
