# =============================================================================
# linnet_isf.sdc    Linnet-ISF constraints for the func and shift modes
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "linnet_isf.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

# clk      core, 75 MHz (25 MHz in shift)
# pclk     APB, 25 MHz, asynchronous to clk in every mode
if {$mode eq "shift"} {
  create_clock -name clk  -period 40.0   [get_ports clk]
} else {
  create_clock -name clk  -period 13.333 [get_ports clk]
}
create_clock   -name pclk -period 40.0   [get_ports pclk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their arcs and checks carry 10%. A check
# is widened both ways: setup and hold times grow.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# =============================================================================
# Modes
# =============================================================================

if {$mode eq "func"} {
  # Functional mode: scan shift off and the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan flops take their D input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: the reset synchronizers are bypassed and clock gates held open
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: scan flops take their scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: both resets stay released while the chains shift, because a
  # reset would clear the flops that hold the shifted data. The tester applies
  # a reset only outside shift, with scan_en low.
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM views limit their address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. OpenSTA takes no limit on a pin, so those pins are
# held to this design limit, which equals the cell library's own. The flow's
# copy of the views holds them to 0.5 ns, the limit of the other macro inputs.
set_max_transition 1.5 [current_design]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

if {$mode ne "shift"} {

  # Demodulator stream, west edge
  set_input_delay  {*}$core -max 6.0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
  set_input_delay  {*}$core -min 0.0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
  set_output_delay {*}$core -max 6.0 [get_ports s_axis_tready]
  set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

  # Read-out stream, east edge
  set_input_delay  {*}$core -max 5.3 [get_ports m_axis_tready]
  set_input_delay  {*}$core -min 0.0 [get_ports m_axis_tready]
  set_output_delay {*}$core -max 5.3 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
  set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]

  # APB3, north edge
  set_input_delay  {*}$apb  -max 16.0 [get_ports {psel penable pwrite paddr* pwdata*}]
  set_input_delay  {*}$apb  -min 0.0  [get_ports {psel penable pwrite paddr* pwdata*}]
  set_output_delay {*}$apb  -max 18.0 [get_ports {prdata* pready pslverr}]
  set_output_delay {*}$apb  -min 0.0  [get_ports {prdata* pready pslverr}]

} else {

  # Every data port at the scan rate
  set core_inputs  [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready rst_n}]
  set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
  set apb_inputs   [get_ports {psel penable pwrite paddr* pwdata* presetn test_mode}]
  set apb_outputs  [get_ports {prdata* pready pslverr}]

  set_input_delay  {*}$core -max 16.0 $core_inputs
  set_input_delay  {*}$core -min 0.0  $core_inputs
  set_output_delay {*}$core -max 18.0 $core_outputs
  set_output_delay {*}$core -min 0.0  $core_outputs
  set_input_delay  {*}$apb  -max 16.0 $apb_inputs
  set_input_delay  {*}$apb  -min 0.0  $apb_inputs
  set_output_delay {*}$apb  -max 18.0 $apb_outputs
  set_output_delay {*}$apb  -min 0.0  $apb_outputs

}

# Scan ports, seven chains on clk and one on pclk
# In shift mode they take the APB budgets at the 40 ns shift period. The flow
# times shift paths at the core period, so there the budgets on clk keep their
# share of that period. In func mode no tester drives or samples them. They
# keep a delay of 0 so that their hold checks stay, and their setup paths are
# false (see the exceptions).
if {$mode eq "func"} {
  set scan_input  0.0
  set scan_output 0.0
} elseif {$mode eq "flow"} {
  set scan_input  [expr {16.0 * 13.333 / 40.0}]
  set scan_output [expr {18.0 * 13.333 / 40.0}]
} else {
  set scan_input  16.0
  set scan_output 18.0
}
set_input_delay  {*}$core -max $scan_input  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set_input_delay  {*}$core -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set_output_delay {*}$core -max $scan_output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
if {$mode eq "func"} {
  set_input_delay  {*}$apb  -max 0.0  [get_ports {scan_in[7]}]
  set_output_delay {*}$apb  -max 0.0  [get_ports {scan_out[7]}]
} else {
  set_input_delay  {*}$apb  -max 16.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$apb  -max 18.0 [get_ports {scan_out[7]}]
}
set_input_delay  {*}$apb  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb  -min 0.0  [get_ports {scan_out[7]}]

# =============================================================================
# Exceptions
# =============================================================================

if {$mode eq "func"} {
  # Scan ports in func mode
  # No tester drives or samples the scan ports outside shift, and with
  # scan_en low the scan inputs reach no flop's data, so these paths carry no
  # data in func mode. The limits give them no func budget. Their hold
  # checks stay.
  set_false_path -setup -from [get_ports {scan_in*}]
  set_false_path -setup -to   [get_ports {scan_out*}]
}

if {$mode ne "shift"} {
  # Asynchronous resets
  # rst_n and presetn are asserted without a clock and released through
  # isf_rst_sync, so only their delay to the synchronizer is bounded.
  set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  # Asynchronous resets, hold
  # Outside shift the resets reach only the synchronizers' flops, whose
  # release the two stages resolve, and an assertion has no hold relation to
  # any clock edge.
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Clock-domain crossings
# clk and pclk share no phase. Every crossing passes a two-flop synchronizer or
# a request and acknowledge handshake with held data, so each path is bounded
# to one core period to keep the handshake latency as specified.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Clock-domain crossings, hold
# The capture flop samples an asynchronous edge, so a hold relation between
# the two clocks does not exist.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

if {$mode eq "flow"} {
  # Flow mode: scan and test enables
  # The flow places and repairs both the functional and the shift paths at the
  # core period, so scan_en and test_mode stay free of case analysis. Each is
  # static within a mode, and the shift mode at sign-off times its edges.
  set_false_path -from [get_ports {scan_en test_mode}]
}
