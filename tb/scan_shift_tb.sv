// =============================================================================
// scan_shift_tb.sv    Shift-mode flush through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  // Both clocks at the shift rate. pclk runs a quarter period behind clk
  // because the two are asynchronous in every mode.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  linnet_isf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tuser  (40'h0),
    .s_axis_tkeep  (4'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'h0),
    .pwdata        (32'h0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Chains
  // ===========================================================================

  int            extra;
  int            lengths    [CHAINS];
  int            compared   [CHAINS];
  int            mismatches [CHAINS];
  int            unknowns   [CHAINS];
  bit [CHAINS-1:0] finished = '0;

  initial begin
    if (!$value$plusargs("extra=%d", extra))
      extra = 256;
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain

    wire         shift_clock = (c == CHAINS - 1) ? pclk : clk;
    int          length;
    int          total;
    int          edges = 0;
    logic [31:0] lfsr;
    bit          sent [];

    // Pattern of twice the chain length plus some, so that a full chain
    // length of random bits comes out after the initial contents.
    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) || length < 1)
        $fatal(1, "scan_shift_tb: no length for chain %0d", c);
      #0;
      total = 2 * length + extra;
      sent = new[total];
      lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (c + 1));
      lengths[c] = length;
    end

    always @(posedge shift_clock)
      edges <= edges + 1;

    // Compare and drive between rising edges. After n rising edges the last
    // flop holds the bit that was driven before edge n - length.
    always @(negedge shift_clock) begin
      if (edges >= length && edges <= total) begin
        compared[c]++;
        if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
          unknowns[c]++;
        else if (scan_out[c] !== sent[edges - length])
          mismatches[c]++;
      end
      if (edges < total) begin
        sent[edges] = lfsr[0];
        scan_in[c] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end else begin
        finished[c] = 1'b1;
      end
    end

  end

  // ===========================================================================
  // Result
  // ===========================================================================

  initial begin
    int failures;
    int longest;

    #1;
    longest = 0;
    foreach (lengths[c])
      if (lengths[c] > longest)
        longest = lengths[c];
    fork
      wait (&finished);
      begin
        #((2.0 * longest + extra + 16) * PERIOD * 1.5);
        $fatal(1, "scan_shift_tb: shift did not finish");
      end
    join_any

    failures = 0;
    foreach (lengths[c]) begin
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               c, lengths[c], compared[c], mismatches[c], unknowns[c]);
      if (mismatches[c] != 0 || unknowns[c] != 0 || compared[c] != lengths[c] + extra + 1)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "scan_shift_tb: FAIL in %0d chains", failures);
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
