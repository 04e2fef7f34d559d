// =============================================================================
// second_block.sv    Port list of the block-name check's second block
// =============================================================================

module second_block (
  input  logic       sys_clock,
  input  logic       sys_reset_n,
  input  logic       bus_clock,
  input  logic       bus_reset_n,
  input  logic [7:0] sample_in,
  output logic [7:0] sample_out,
  input  logic       scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);
endmodule
