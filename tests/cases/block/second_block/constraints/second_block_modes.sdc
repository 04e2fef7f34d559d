# =============================================================================
# second_block_modes.sdc    Clocks of the block-name check's second block
# =============================================================================

create_clock -name sys_clock -period 10.0 [get_ports sys_clock]
create_clock -name bus_clock -period 20.0 [get_ports bus_clock]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
