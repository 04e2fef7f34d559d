// =============================================================================
// tb_sram.sv    SRAM wrapper read latency and read data hold
// =============================================================================

module tb_sram;

  parameter int WORDS = 256;

  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int CYCLES    = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = !clk;

  // ===========================================================================
  // Wrapper under test
  // ===========================================================================

  logic                 p0_en = 1'b0;
  logic                 p0_we = 1'b0;
  logic [3:0]           p0_wmask = '0;
  logic [ADDR_BITS-1:0] p0_addr = '0;
  logic [31:0]          p0_wdata = '0;
  logic [31:0]          p0_rdata;
  logic                 p1_en = 1'b0;
  logic [ADDR_BITS-1:0] p1_addr = '0;
  logic [31:0]          p1_rdata;

  if (WORDS == 256) begin : g_small
    isf_sram_256x32 dut (.*);
  end else begin : g_large
    isf_sram_512x32 dut (.*);
  end

  // ===========================================================================
  // Reference
  // ===========================================================================

  logic [31:0] memory [WORDS];
  logic [2:0]  p0_read_age;
  logic [2:0]  p1_read_age;
  logic [31:0] p0_read_data [3];
  logic [31:0] p1_read_data [3];
  logic [31:0] p0_expect;
  logic [31:0] p1_expect;
  logic        p0_known = 1'b0;
  logic        p1_known = 1'b0;
  int          errors = 0;
  int          p0_reads = 0;
  int          p0_holds = 0;

  // A read sees every write presented in an earlier cycle, and its data is
  // due from its third edge on.
  always @(posedge clk) begin
    if (rst_n) begin
      p0_read_age     = {p0_read_age[1:0], p0_en && !p0_we};
      p1_read_age     = {p1_read_age[1:0], p1_en};
      p0_read_data[2] = p0_read_data[1];
      p0_read_data[1] = p0_read_data[0];
      p0_read_data[0] = memory[p0_addr];
      p1_read_data[2] = p1_read_data[1];
      p1_read_data[1] = p1_read_data[0];
      p1_read_data[0] = memory[p1_addr];

      if (p0_en && p0_we) begin
        for (int b = 0; b < 4; b++) begin
          if (p0_wmask[b])
            memory[p0_addr][8*b +: 8] = p0_wdata[8*b +: 8];
        end
      end

      if (p0_read_age[2]) begin
        p0_expect = p0_read_data[2];
        p0_known  = 1'b1;
      end
      if (p1_read_age[2]) begin
        p1_expect = p1_read_data[2];
        p1_known  = 1'b1;
      end
    end
  end

  // Read data is checked in every cycle, so it must hold between reads.
  always @(negedge clk) begin
    if (rst_n && p0_known) begin
      if (p0_rdata !== p0_expect) begin
        $display("ERROR t=%0t: port 0 read data %08x, expected %08x", $time, p0_rdata, p0_expect);
        errors++;
      end else if (!p0_read_age[2]) begin
        p0_holds++;
      end
    end
    if (rst_n && p1_known && p1_rdata !== p1_expect) begin
      $display("ERROR t=%0t: port 1 read data %08x, expected %08x", $time, p1_rdata, p1_expect);
      errors++;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Each port is idle, reads or (port 0) writes in random cycles. Port 0
  // never writes the word that port 1 reads in the same cycle.
  initial begin
    p0_read_age = '0;
    p1_read_age = '0;
    for (int i = 0; i < WORDS; i++)
      memory[i] = 32'(i) * 32'h0101_0101 ^ 32'hA5C3_0F96;

    // Fill through port 0 while the wrapper is out of reset
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #1;
      p0_en    = 1'b1;
      p0_we    = 1'b1;
      p0_wmask = 4'hF;
      p0_addr  = ADDR_BITS'(i);
      p0_wdata = memory[i];
    end

    for (int c = 0; c < CYCLES; c++) begin
      int choice;
      @(posedge clk);
      #1;
      choice   = $urandom_range(9);
      p0_en    = choice < 6;
      p0_we    = choice < 3;
      p0_wmask = 4'($urandom_range(15));
      p0_addr  = ADDR_BITS'($urandom);
      p0_wdata = $urandom;
      p1_en    = $urandom_range(2) == 0;
      p1_addr  = ADDR_BITS'($urandom);
      if (p0_en && p0_we && p1_en && p1_addr == p0_addr)
        p1_addr = p1_addr + 1'b1;
      if (p0_en && !p0_we)
        p0_reads++;
    end

    @(posedge clk);
    #1;
    p0_en = 1'b0;
    p1_en = 1'b0;
    repeat (4) @(posedge clk);

    if (errors != 0)
      $fatal(1, "FAIL sram WORDS=%0d errors=%0d", WORDS, errors);
    if (p0_reads < CYCLES / 4 || p0_holds < CYCLES / 4)
      $fatal(1, "FAIL sram WORDS=%0d: only %0d reads and %0d held cycles", WORDS, p0_reads, p0_holds);
    $display("PASS sram WORDS=%0d reads=%0d held=%0d", WORDS, p0_reads, p0_holds);
    $finish;
  end

endmodule
