// =============================================================================
// reset_x_tb.sv    Unknown control outputs after reset, gate level
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CLK_PERIOD_NS     = 13.333;
  localparam real PCLK_PERIOD_NS    = 40.0;
  localparam real PCLK_PHASE_NS     = 7.0;
  localparam real RESET_NS          = 250.0;
  localparam real WATCH_FROM_NS     = 40.0;
  localparam int  RUN_PCLK_CYCLES   = 300;
  localparam int  APB_LIMIT_CYCLES  = 20;
  localparam int  TREADY_EDGES      = 4;
  localparam int  REPORT_LIMIT      = 40;
  localparam int  N_CONTROL         = 4;

  localparam logic [31:0] ID_VALUE  = 32'h1515_0100;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STAT2  = 12'h028;
  localparam logic [11:0] ADDR_TABLE  = 12'h400;
  localparam logic [11:0] ADDR_KEY    = 12'hC00;

  // ===========================================================================
  // Ports and netlist
  // ===========================================================================

  // Power-up state
  // Every input other than the clocks, resets and mode pins starts unknown.
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        pclk          = 1'b0;
  logic        presetn       = 1'b0;

  logic [31:0] s_axis_tdata  = 'x;
  logic [39:0] s_axis_tuser  = 'x;
  logic [3:0]  s_axis_tkeep  = 'x;
  logic        s_axis_tlast  = 1'bx;
  logic        s_axis_tvalid = 1'bx;
  wire         s_axis_tready;

  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire  [3:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'bx;

  logic        psel          = 1'bx;
  logic        penable       = 1'bx;
  logic        pwrite        = 1'bx;
  logic [11:0] paddr         = 'x;
  logic [31:0] pwdata        = 'x;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = 'x;
  wire  [7:0]  scan_out;

  linnet_isf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int  mismatches = 0;
  int  reports    = 0;
  bit  watching   = 1'b0;
  bit  released   = 1'b0;

  function automatic string control_name(input int index);
    case (index)
      0:       return "s_axis_tready";
      1:       return "m_axis_tvalid";
      2:       return "pready";
      default: return "pslverr";
    endcase
  endfunction

  // Cycles of the output's own clock
  function automatic string moment(input int index);
    if (!released)
      return "in reset";
    if (index >= 2)
      return $sformatf("%0d pclk cycles after release", $rtoi(($realtime - RESET_NS) / PCLK_PERIOD_NS));
    return $sformatf("%0d clk cycles after release", $rtoi(($realtime - RESET_NS) / CLK_PERIOD_NS));
  endfunction

  task automatic mismatch(input string message);
    mismatches++;
    $display("reset_x: MISMATCH at %0.3f ns: %s", $realtime, message);
  endtask

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Every change of a control output is inspected, so an unknown value of any
  // length is seen, not only one that lasts over a sampling edge.
  wire [N_CONTROL-1:0] control = {pslverr, pready, m_axis_tvalid, s_axis_tready};

  bit  [N_CONTROL-1:0] unknown_now   = '0;
  int                  unknown_count [N_CONTROL];
  real                 unknown_first [N_CONTROL];

  initial begin
    for (int i = 0; i < N_CONTROL; i++) begin
      unknown_count[i] = 0;
      unknown_first[i] = 0.0;
    end
  end

  always @(control or watching) begin
    if (watching) begin
      for (int i = 0; i < N_CONTROL; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (!unknown_now[i]) begin
            if (unknown_count[i] == 0)
              unknown_first[i] = $realtime;
            unknown_count[i]++;
            if (reports < REPORT_LIMIT)
              $display("reset_x: UNKNOWN %s=%b at %0.3f ns (%s)", control_name(i), control[i], $realtime,
                       moment(i));
            reports++;
          end
          unknown_now[i] = 1'b1;
        end else begin
          unknown_now[i] = 1'b0;
        end
      end
    end
  end

  // Read-out data must be known whenever a beat is offered
  always @(posedge clk) begin
    if (watching && m_axis_tvalid === 1'b1) begin
      if ((^{m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast}) === 1'bx)
        mismatch("m_axis beat offered with unknown data");
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Demodulator stream
  task automatic stream_beat(input logic [31:0] data, input logic [39:0] user, input logic [3:0] keep,
                             input logic last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tkeep  = keep;
    s_axis_tlast  = last;
  endtask

  task automatic stream_idle();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tkeep  = 'x;
    s_axis_tlast  = 1'bx;
  endtask

  // APB access
  // Address, direction and write data are unknown outside the access, and the
  // write data also during a read.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            input bit data_known, input logic [31:0] expected, input logic expected_error);
    int    cycles;
    string access;
    cycles = 0;
    if (write)
      access = $sformatf("write 0x%03h", address);
    else
      access = $sformatf("read 0x%03h", address);

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? write_data : 'x;

    @(negedge pclk);
    penable = 1'b1;

    @(posedge pclk);
    while (pready !== 1'b1 && cycles < APB_LIMIT_CYCLES) begin
      cycles++;
      @(posedge pclk);
    end

    if (pready !== 1'b1) begin
      mismatch($sformatf("no pready within %0d pclk cycles, %s", APB_LIMIT_CYCLES, access));
    end else begin
      if (pslverr !== expected_error)
        mismatch($sformatf("pslverr=%b, expected %b, %s", pslverr, expected_error, access));
      if (!write && data_known && prdata !== expected)
        mismatch($sformatf("prdata=0x%08h, expected 0x%08h, %s", prdata, expected, access));
      if (!write && !data_known)
        $display("reset_x: note %s gave prdata=0x%08h, memory content undefined", access, prdata);
    end

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'bx;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #(WATCH_FROM_NS);
    watching = 1'b1;

    // Idle control inputs ahead of the release
    #(RESET_NS - WATCH_FROM_NS - PCLK_PERIOD_NS);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    psel          = 1'b0;
    penable       = 1'b0;

    #(PCLK_PERIOD_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("reset_x: release at %0.3f ns", $realtime);

    // Ingest opens after the core reset synchronizer
    repeat (TREADY_EDGES + 1)
      @(posedge clk);
    if (s_axis_tready !== 1'b1)
      mismatch($sformatf("s_axis_tready=%b %0d clk edges after release", s_axis_tready, TREADY_EDGES + 1));

    // Registers after reset
    repeat (8)
      @(posedge pclk);
    apb_access(1'b0, ADDR_ID,     'x, 1'b1, ID_VALUE,     1'b0);
    apb_access(1'b0, ADDR_STATUS, 'x, 1'b1, 32'h0000_2000, 1'b0);

    // One PDU with an empty payload, counted as an address miss while following is off
    stream_beat(32'h8E89_BED6, {2'b00, 6'd12, 32'h0000_1000}, 'x,     1'b0);
    stream_beat(32'h1234_0002, {2'b00, 6'd12, 32'hxxxx_xxxx}, 'x,     1'b0);
    stream_beat(32'hxxxx_xx56, {2'b00, 6'd12, 32'hxxxx_xxxx}, 4'b0001, 1'b1);
    stream_idle();
    repeat (40)
      @(posedge clk);

    apb_access(1'b0, ADDR_STATUS, 'x,           1'b1, 32'h0000_2001, 1'b0);
    apb_access(1'b0, ADDR_STAT2,  'x,           1'b1, 32'h0000_0001, 1'b0);
    apb_access(1'b0, ADDR_TABLE,  'x,           1'b0, 'x,            1'b0);
    apb_access(1'b0, ADDR_KEY,    'x,           1'b1, 32'h0000_0000, 1'b1);
    apb_access(1'b1, ADDR_CTRL,   32'h0010_0001, 1'b0, 'x,            1'b0);
    apb_access(1'b0, ADDR_CTRL,   'x,           1'b1, 32'h0010_0001, 1'b0);

    // Idle to the end of the run
    while (($realtime - RESET_NS) < RUN_PCLK_CYCLES * PCLK_PERIOD_NS)
      @(posedge pclk);

    // Verdict
    for (int i = 0; i < N_CONTROL; i++) begin
      if (unknown_count[i] != 0)
        $display("reset_x: output %s unknown %0d times, first at %0.3f ns", control_name(i), unknown_count[i],
                 unknown_first[i]);
    end
    $display("reset_x: watched %s %s %s %s from %0.3f ns to %0.3f ns, %0d pclk and %0d clk cycles after release",
             control_name(0), control_name(1), control_name(2), control_name(3), WATCH_FROM_NS, $realtime,
             $rtoi(($realtime - RESET_NS) / PCLK_PERIOD_NS), $rtoi(($realtime - RESET_NS) / CLK_PERIOD_NS));
    if (reports == 0 && mismatches == 0)
      $display("reset_x: RESULT PASS");
    else
      $display("reset_x: RESULT FAIL unknown=%0d mismatches=%0d", reports, mismatches);
    $finish;
  end

endmodule
