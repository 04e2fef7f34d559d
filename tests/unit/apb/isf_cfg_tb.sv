// =============================================================================
// isf_cfg_tb.sv    Unit testbench for isf_apb and isf_regs
// =============================================================================

`timescale 1ps/1ps

module isf_cfg_tb;

  parameter int N_STREAMS = 16;

  localparam longint PCLK_PERIOD    = 40000;
  localparam longint CLK_PERIOD     = 13333;
  localparam int     TIMEOUT_CYCLES = 100;

  // An access that starts this long after rst_n rises must complete without
  // pslverr: three clk cycles for the reset synchronizer and three pclk cycles
  // for the abort flag and its synchronizer, each with one metastable cycle.
  localparam longint RECOVERY = 3 * CLK_PERIOD + 3 * PCLK_PERIOD;

  localparam logic [7:0][31:0] WORD_MASK = {
    32'h0000_007F,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h73FF_0F1F,
    32'hFFFF_FFFF,
    32'h1FFF_FFFF,
    32'h00FF_FFFF,
    32'hFFFF_FFFF
  };

  typedef enum int {
    DONE,
    ABANDONED,
    TIMEOUT
  } outcome_t;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  logic   rst_core_n;
  logic   rst_apb_n;
  longint reset_length;
  int     seed;
  int     errors;

  longint clk_phase;
  longint pclk_phase;

  // Clocks start at a random phase to each other
  initial begin
    clk          = 1'b0;
    pclk         = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    errors       = 0;
    seed         = 1;
    reset_length = 250000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ps=%d", reset_length));
    void'($urandom(seed));
    clk_phase  = 1 + $urandom_range(13332);
    pclk_phase = 1 + $urandom_range(39999);
    $display("seed %0d, clk phase %0d ps, pclk phase %0d ps, reset length %0d ps",
             seed, clk_phase, pclk_phase, reset_length);

    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #6667;
          clk = 1'b0;
          #6666;
        end
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #20000;
          pclk = 1'b0;
          #20000;
        end
      end
    join_none
  end

  isf_rst_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  isf_rst_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (rst_apb_n)
  );

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        bus_valid;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_error;
  logic [31:0] bus_rdata;

  logic [31:0] now;
  logic        now_valid;
  logic [5:0]  free_slots;
  logic [8:0]  stat_event;

  logic                     ctrl_enable;
  logic [15:0]              ctrl_min_latency;
  logic [N_STREAMS-1:0]     stream_en;
  logic [N_STREAMS-1:0]     stream_load;
  logic [N_STREAMS*32-1:0]  cfg_aa;
  logic [N_STREAMS*24-1:0]  cfg_sub_interval;
  logic [N_STREAMS*29-1:0]  cfg_event_gap;
  logic [N_STREAMS*16-1:0]  cfg_max_latency;
  logic [N_STREAMS*16-1:0]  cfg_ww;
  logic [N_STREAMS*5-1:0]   cfg_nse;
  logic [N_STREAMS*4-1:0]   cfg_bn;
  logic [N_STREAMS*8-1:0]   cfg_ft;
  logic [N_STREAMS*2-1:0]   cfg_type;
  logic [N_STREAMS*3-1:0]   cfg_group;
  logic [N_STREAMS*32-1:0]  cfg_anchor;
  logic [N_STREAMS*39-1:0]  cfg_event_start;

  logic        tbl_p0_en;
  logic        tbl_p0_we;
  logic [7:0]  tbl_p0_addr;
  logic [31:0] tbl_p0_wdata;
  logic [31:0] tbl_p0_rdata;
  logic        tbl_p1_en;
  logic [7:0]  tbl_p1_addr;
  logic [31:0] tbl_p1_rdata;
  logic        grp_p0_en;
  logic        grp_p0_we;
  logic [7:0]  grp_p0_addr;
  logic [31:0] grp_p0_wdata;
  logic [31:0] grp_p0_rdata;
  logic        grp_p1_en;
  logic [7:0]  grp_p1_addr;
  logic [31:0] grp_p1_rdata;
  logic        key_p0_en;
  logic        key_p0_we;
  logic [7:0]  key_p0_addr;
  logic [31:0] key_p0_wdata;
  logic [31:0] key_p0_rdata;
  logic        key_p1_en;
  logic [7:0]  key_p1_addr;
  logic [31:0] key_p1_rdata;

  isf_apb u_apb (
    .pclk       (pclk),
    .rst_apb_n  (rst_apb_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ready  (bus_ready),
    .bus_error  (bus_error),
    .bus_rdata  (bus_rdata)
  );

  isf_regs #(
    .N_STREAMS (N_STREAMS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .test_mode           (1'b0),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_ready           (bus_ready),
    .bus_error           (bus_error),
    .bus_rdata           (bus_rdata),
    .now                 (now),
    .now_valid           (now_valid),
    .free_slots          (free_slots),
    .stat_pdu            (stat_event[0]),
    .stat_crc_error      (stat_event[1]),
    .stat_addr_miss      (stat_event[2]),
    .stat_window_miss    (stat_event[3]),
    .stat_duplicate      (stat_event[4]),
    .stat_mic_fail       (stat_event[5]),
    .stat_overflow       (stat_event[6]),
    .stat_frame_complete (stat_event[7]),
    .stat_frame_flushed  (stat_event[8]),
    .ctrl_enable         (ctrl_enable),
    .ctrl_min_latency    (ctrl_min_latency),
    .stream_en           (stream_en),
    .stream_load         (stream_load),
    .cfg_aa              (cfg_aa),
    .cfg_sub_interval    (cfg_sub_interval),
    .cfg_event_gap       (cfg_event_gap),
    .cfg_max_latency     (cfg_max_latency),
    .cfg_ww              (cfg_ww),
    .cfg_nse             (cfg_nse),
    .cfg_bn              (cfg_bn),
    .cfg_ft              (cfg_ft),
    .cfg_type            (cfg_type),
    .cfg_group           (cfg_group),
    .cfg_anchor          (cfg_anchor),
    .cfg_event_start     (cfg_event_start),
    .tbl_p0_en           (tbl_p0_en),
    .tbl_p0_we           (tbl_p0_we),
    .tbl_p0_addr         (tbl_p0_addr),
    .tbl_p0_wdata        (tbl_p0_wdata),
    .tbl_p0_rdata        (tbl_p0_rdata),
    .tbl_p1_en           (tbl_p1_en),
    .tbl_p1_addr         (tbl_p1_addr),
    .grp_p0_en           (grp_p0_en),
    .grp_p0_we           (grp_p0_we),
    .grp_p0_addr         (grp_p0_addr),
    .grp_p0_wdata        (grp_p0_wdata),
    .grp_p0_rdata        (grp_p0_rdata),
    .grp_p1_en           (grp_p1_en),
    .grp_p1_addr         (grp_p1_addr),
    .key_p0_en           (key_p0_en),
    .key_p0_we           (key_p0_we),
    .key_p0_addr         (key_p0_addr),
    .key_p0_wdata        (key_p0_wdata),
    .key_p1_en           (key_p1_en),
    .key_p1_addr         (key_p1_addr)
  );

  sram_model u_tbl_stream (
    .clk      (clk),
    .p0_en    (tbl_p0_en),
    .p0_we    (tbl_p0_we),
    .p0_wmask (4'hF),
    .p0_addr  (tbl_p0_addr),
    .p0_wdata (tbl_p0_wdata),
    .p0_rdata (tbl_p0_rdata),
    .p1_en    (tbl_p1_en),
    .p1_addr  (tbl_p1_addr),
    .p1_rdata (tbl_p1_rdata)
  );

  sram_model u_tbl_group (
    .clk      (clk),
    .p0_en    (grp_p0_en),
    .p0_we    (grp_p0_we),
    .p0_wmask (4'hF),
    .p0_addr  (grp_p0_addr),
    .p0_wdata (grp_p0_wdata),
    .p0_rdata (grp_p0_rdata),
    .p1_en    (grp_p1_en),
    .p1_addr  (grp_p1_addr),
    .p1_rdata (grp_p1_rdata)
  );

  sram_model u_key (
    .clk      (clk),
    .p0_en    (key_p0_en),
    .p0_we    (key_p0_we),
    .p0_wmask (4'hF),
    .p0_addr  (key_p0_addr),
    .p0_wdata (key_p0_wdata),
    .p0_rdata (key_p0_rdata),
    .p1_en    (key_p1_en),
    .p1_addr  (key_p1_addr),
    .p1_rdata (key_p1_rdata)
  );

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int                   bus_valid_count;
  int                   load_pulse_cycles;
  logic [N_STREAMS-1:0] load_seen;
  logic                 pready_last;

  initial begin
    bus_valid_count   = 0;
    load_pulse_cycles = 0;
    load_seen         = '0;
    pready_last       = 1'b0;
  end

  always @(posedge clk) begin
    if (bus_valid)
      bus_valid_count <= bus_valid_count + 1;
    if (stream_load != '0) begin
      load_pulse_cycles <= load_pulse_cycles + 1;
      load_seen         <= load_seen | stream_load;
    end
  end

  // APB response rules
  always @(posedge pclk) begin
    if (pslverr && !pready)
      fail("pslverr without pready");
    if (pready && pslverr && prdata != '0)
      fail("prdata not zero with pslverr");
    if (pready && pready_last)
      fail("pready high for two cycles");
    pready_last <= pready;
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  function automatic logic [11:0] stream_address(input int s, input int w);
    return 12'(32'h100 + 32 * s + 4 * w);
  endfunction

  // APB master
  // The master is reset with presetn, so it drops a transfer that presetn cuts,
  // however short the reset.
  longint transfer_start;
  int     apb_resets;

  initial apb_resets = 0;

  task automatic assert_presetn();
    presetn = 1'b0;
    apb_resets++;
  endtask

  task automatic apb_transfer(input  logic        write,
                              input  logic [11:0] addr,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output logic        error,
                              output outcome_t    outcome);
    int waited;
    int resets_seen;

    rdata   = 'x;
    error   = 1'bx;
    outcome = TIMEOUT;

    @(posedge pclk);
    #1000;
    if (!presetn) begin
      outcome = ABANDONED;
      return;
    end

    // setup phase
    resets_seen    = apb_resets;
    psel           = 1'b1;
    penable        = 1'b0;
    pwrite         = write;
    paddr          = addr;
    pwdata         = wdata;
    transfer_start = $time;
    @(posedge pclk);
    #1000;
    penable = 1'b1;

    // access phase, with the reset checked on both clock edges
    waited = 0;
    while (waited < TIMEOUT_CYCLES) begin
      @(pclk);
      if (apb_resets != resets_seen) begin
        outcome = ABANDONED;
        break;
      end
      if (!pclk && pready) begin
        rdata   = prdata;
        error   = pslverr;
        outcome = DONE;
        break;
      end
      if (!pclk)
        waited++;
    end

    if (outcome == DONE) begin
      @(posedge pclk);
      #1000;
    end
    psel    = 1'b0;
    penable = 1'b0;

    if (outcome == TIMEOUT)
      fail($sformatf("access to 0x%03x hangs", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    outcome_t    outcome;

    apb_transfer(1'b1, addr, wdata, rdata, error, outcome);
    if (outcome != DONE || error !== 1'b0)
      fail($sformatf("write 0x%03x: outcome %s, pslverr %b", addr, outcome.name(), error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic     error;
    outcome_t outcome;

    apb_transfer(1'b0, addr, '0, rdata, error, outcome);
    if (outcome != DONE || error !== 1'b0)
      fail($sformatf("read 0x%03x: outcome %s, pslverr %b", addr, outcome.name(), error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;

    apb_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("read 0x%03x: 0x%08x, expected 0x%08x", addr, rdata, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        error;
    outcome_t    outcome;

    apb_transfer(write, addr, $urandom, rdata, error, outcome);
    if (outcome != DONE || error !== 1'b1 || rdata !== '0)
      fail($sformatf("%s 0x%03x: outcome %s, pslverr %b, expected pslverr",
                     write ? "write" : "read", addr, outcome.name(), error));
  endtask

  task automatic pulse_events(input int index, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      stat_event[index] = 1'b1;
      @(negedge clk);
      stat_event[index] = 1'b0;
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  task automatic start_up();
    #1;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    now        = '0;
    now_valid  = 1'b0;
    free_slots = '0;
    stat_event = '0;
    tbl_p1_en  = 1'b0;
    tbl_p1_addr = '0;
    grp_p1_en  = 1'b0;
    grp_p1_addr = '0;
    key_p1_en  = 1'b0;
    key_p1_addr = '0;
    #(reset_length);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(RECOVERY);
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================

  task automatic test_registers();
    logic [31:0]          stream_expect [N_STREAMS][8];
    logic [31:0]          value;
    logic [N_STREAMS-1:0] first;
    logic [N_STREAMS-1:0] second;

    // fixed registers
    apb_check(12'h000, 32'h1515_0100);
    apb_check(12'h014, 32'(N_STREAMS));

    // control
    apb_write(12'h004, 32'hABCD_FF01);
    apb_check(12'h004, 32'hABCD_0001);
    if (ctrl_enable !== 1'b1 || ctrl_min_latency !== 16'hABCD)
      fail("CTRL outputs");
    apb_write(12'h004, 32'h0000_0000);
    apb_check(12'h004, 32'h0000_0000);

    // status and capture time
    now        = $urandom;
    now_valid  = 1'b1;
    free_slots = 6'd32;
    apb_check(12'h008, 32'h0000_2001);
    apb_check(12'h00C, now);
    apb_write(12'h004, 32'h0000_0001);
    free_slots = 6'd17;
    apb_check(12'h008, 32'h0000_1103);

    // loop registers
    for (int s = 0; s < N_STREAMS; s++) begin
      for (int w = 0; w < 8; w++) begin
        value                = $urandom;
        stream_expect[s][w]  = value & WORD_MASK[w];
        apb_write(stream_address(s, w), value);
      end
    end
    for (int s = 0; s < N_STREAMS; s++) begin
      for (int w = 0; w < 8; w++)
        apb_check(stream_address(s, w), stream_expect[s][w]);

      if (cfg_aa[s*32 +: 32] !== stream_expect[s][0])
        fail($sformatf("cfg_aa of stream %0d", s));
      if (cfg_sub_interval[s*24 +: 24] !== stream_expect[s][1][23:0])
        fail($sformatf("cfg_sub_interval of stream %0d", s));
      if (cfg_event_gap[s*29 +: 29] !== stream_expect[s][2][28:0])
        fail($sformatf("cfg_event_gap of stream %0d", s));
      if (cfg_max_latency[s*16 +: 16] !== stream_expect[s][3][15:0])
        fail($sformatf("cfg_max_latency of stream %0d", s));
      if (cfg_ww[s*16 +: 16] !== stream_expect[s][3][31:16])
        fail($sformatf("cfg_ww of stream %0d", s));
      if (cfg_nse[s*5 +: 5] !== stream_expect[s][4][4:0])
        fail($sformatf("cfg_nse of stream %0d", s));
      if (cfg_bn[s*4 +: 4] !== stream_expect[s][4][11:8])
        fail($sformatf("cfg_bn of stream %0d", s));
      if (cfg_ft[s*8 +: 8] !== stream_expect[s][4][23:16])
        fail($sformatf("cfg_ft of stream %0d", s));
      if (cfg_type[s*2 +: 2] !== stream_expect[s][4][25:24])
        fail($sformatf("cfg_type of stream %0d", s));
      if (cfg_group[s*3 +: 3] !== stream_expect[s][4][30:28])
        fail($sformatf("cfg_group of stream %0d", s));
      if (cfg_anchor[s*32 +: 32] !== stream_expect[s][5])
        fail($sformatf("cfg_anchor of stream %0d", s));
      if (cfg_event_start[s*39 +: 39] !== {stream_expect[s][7][6:0], stream_expect[s][6]})
        fail($sformatf("cfg_event_start of stream %0d", s));
    end

    // stream enable and load pulses
    first  = N_STREAMS'($urandom);
    second = N_STREAMS'($urandom);
    load_seen         = '0;
    load_pulse_cycles = 0;
    apb_write(12'h010, 32'hFFFF_FFFF & {{(32 - N_STREAMS){1'b1}}, first});
    apb_check(12'h010, 32'(first));
    if (stream_en !== first)
      fail("stream_en after the first write");
    if (load_seen !== first || load_pulse_cycles != (first != '0 ? 1 : 0))
      fail($sformatf("stream_load 0x%0x in %0d cycles, expected 0x%0x", load_seen, load_pulse_cycles, first));
    load_seen         = '0;
    load_pulse_cycles = 0;
    apb_write(12'h010, 32'(second));
    apb_check(12'h010, 32'(second));
    if (load_seen !== (second & ~first))
      fail($sformatf("stream_load 0x%0x, expected 0x%0x", load_seen, second & ~first));

    // errors
    if (N_STREAMS < 24) begin
      apb_expect_error(1'b0, stream_address(N_STREAMS, 0));
      apb_expect_error(1'b1, stream_address(23, 7));
    end
    apb_expect_error(1'b0, 12'h018);
    apb_expect_error(1'b1, 12'h01C);
    apb_expect_error(1'b0, 12'h044);
    apb_expect_error(1'b0, 12'h0FC);
    apb_expect_error(1'b1, 12'h000);
    apb_expect_error(1'b1, 12'h008);
    apb_expect_error(1'b1, 12'h00C);
    apb_expect_error(1'b1, 12'h014);
    apb_check(12'h000, 32'h1515_0100);
    apb_check(12'h014, 32'(N_STREAMS));
    apb_check(stream_address(0, 0), stream_expect[0][0]);
  endtask

  // ===========================================================================
  // Statistics
  // ===========================================================================

  task automatic test_statistics();
    int count [9];

    for (int i = 0; i < 9; i++)
      apb_write(12'(32'h020 + 4 * i), $urandom);

    for (int i = 0; i < 9; i++) begin
      count[i] = 1 + $urandom_range(20);
      pulse_events(i, count[i]);
    end
    for (int i = 0; i < 9; i++)
      apb_check(12'(32'h020 + 4 * i), 32'(count[i]));

    // write clears
    for (int i = 0; i < 9; i += 2)
      apb_write(12'(32'h020 + 4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < 9; i++)
      apb_check(12'(32'h020 + 4 * i), (i % 2 == 0) ? 32'd0 : 32'(count[i]));

    // saturation, with the count preset near its limit
    @(negedge clk);
    u_regs.g_stat[0].count = 32'hFFFF_FFFC;
    u_regs.g_stat[8].count = 32'hFFFF_FFFE;
    @(negedge clk);
    if (u_regs.g_stat[0].count !== 32'hFFFF_FFFC || u_regs.g_stat[8].count !== 32'hFFFF_FFFE)
      fail("forced counts not kept after release");
    pulse_events(0, 6);
    pulse_events(8, 2);
    apb_check(12'h020, 32'hFFFF_FFFF);
    apb_check(12'h040, 32'hFFFF_FFFF);
    pulse_events(8, 1);
    apb_check(12'h040, 32'hFFFF_FFFF);
    apb_write(12'h040, 32'h0);
    apb_check(12'h040, 32'h0);

    // an event in the cycle of the clear is counted
    fork
      apb_write(12'h02C, 32'h0);
      begin
        @(negedge clk);
        while (!u_regs.g_stat[3].clear)
          @(negedge clk);
        stat_event[3] = 1'b1;
        @(negedge clk);
        stat_event[3] = 1'b0;
      end
    join
    apb_check(12'h02C, 32'd1);
  endtask

  // ===========================================================================
  // Table windows
  // ===========================================================================

  logic random_port1;

  initial random_port1 = 1'b0;

  // Port 1 traffic that often meets the word that port 0 writes
  always @(negedge clk) begin
    if (random_port1) begin
      tbl_p1_en   <= $urandom_range(1);
      tbl_p1_addr <= ($urandom_range(1) == 1) ? u_regs.access_addr : 8'($urandom);
      grp_p1_en   <= $urandom_range(1);
      grp_p1_addr <= ($urandom_range(1) == 1) ? u_regs.access_addr : 8'($urandom);
      key_p1_en   <= $urandom_range(1);
      key_p1_addr <= ($urandom_range(1) == 1) ? u_regs.access_addr : 8'($urandom);
    end
  end

  task automatic test_tables();
    logic [31:0] table_expect [256];
    logic [31:0] group_expect [256];
    logic [7:0]  index;
    logic [31:0] value;

    for (int a = 0; a < 256; a++) begin
      table_expect[a] = u_tbl_stream.memory[a];
      group_expect[a] = u_tbl_group.memory[a];
    end

    random_port1 = 1'b1;

    // stream and group tables
    for (int i = 0; i < 48; i++) begin
      index = 8'($urandom);
      value = $urandom;
      if (i % 2 == 0) begin
        table_expect[index] = value;
        apb_write(12'h400 + 12'(4 * index), value);
      end else begin
        group_expect[index] = value;
        apb_write(12'h800 + 12'(4 * index), value);
      end
    end
    for (int i = 0; i < 48; i++) begin
      index = 8'($urandom);
      apb_check(12'h400 + 12'(4 * index), table_expect[index]);
      apb_check(12'h800 + 12'(4 * index), group_expect[index]);
    end
    for (int a = 0; a < 256; a++) begin
      if (u_tbl_stream.memory[a] !== table_expect[a])
        fail($sformatf("stream table word %0d", a));
      if (u_tbl_group.memory[a] !== group_expect[a])
        fail($sformatf("group table word %0d", a));
    end

    // key memory, write only
    for (int i = 0; i < 16; i++) begin
      index = 8'($urandom);
      value = $urandom;
      apb_write(12'hC00 + 12'(4 * index), value);
      if (u_key.memory[index] !== value)
        fail($sformatf("key word %0d", index));
      apb_expect_error(1'b0, 12'hC00 + 12'(4 * index));
    end

    random_port1 = 1'b0;
    @(negedge clk);
    tbl_p1_en = 1'b0;
    grp_p1_en = 1'b0;
    key_p1_en = 1'b0;

    if (u_tbl_stream.conflicts + u_tbl_group.conflicts + u_key.conflicts != 0)
      fail("same-word conflicts between the ports");
  endtask

  // ===========================================================================
  // Port 0 write held against port 1
  // ===========================================================================

  // Start a write to one macro, read its word on port 1 for a number of cycles
  // from the first cycle in which the write is presented, and check the cycle
  // in which it reaches the macro.
  task automatic collide(input int macro, input int read_cycles, input logic same_word, input logic write);
    logic [11:0] base;
    logic [7:0]  index;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    outcome_t    outcome;
    longint      presented;
    longint      written;
    longint      expected;
    int          writes_before;

    base  = (macro == 0) ? 12'h400 : (macro == 1) ? 12'h800 : 12'hC00;
    index = 8'($urandom);
    value = $urandom;

    writes_before = (macro == 0) ? u_tbl_stream.writes : (macro == 1) ? u_tbl_group.writes : u_key.writes;
    presented     = -1;

    fork
      apb_transfer(write, base + 12'(4 * index), value, rdata, error, outcome);
      begin
        @(posedge clk);
        #1000;
        while (int'(u_regs.step) != 1) begin
          @(posedge clk);
          #1000;
        end
        presented = (macro == 0) ? u_tbl_stream.cycle : (macro == 1) ? u_tbl_group.cycle : u_key.cycle;
        for (int c = 0; c < read_cycles; c++) begin
          case (macro)
            0: begin
              tbl_p1_en   = 1'b1;
              tbl_p1_addr = same_word ? index : index + 8'd1;
            end
            1: begin
              grp_p1_en   = 1'b1;
              grp_p1_addr = same_word ? index : index + 8'd1;
            end
            default: begin
              key_p1_en   = 1'b1;
              key_p1_addr = same_word ? index : index + 8'd1;
            end
          endcase
          @(posedge clk);
          #1000;
        end
        tbl_p1_en = 1'b0;
        grp_p1_en = 1'b0;
        key_p1_en = 1'b0;
      end
    join

    if (outcome != DONE || error !== 1'b0)
      fail($sformatf("collision access to macro %0d: outcome %s", macro, outcome.name()));

    if (write) begin
      written  = (macro == 0) ? u_tbl_stream.last_write_cycle : (macro == 1) ? u_tbl_group.last_write_cycle : u_key.last_write_cycle;
      expected = presented + (same_word ? read_cycles : 0);
      if (written != expected)
        fail($sformatf("macro %0d write in cycle %0d, expected %0d", macro, written, expected));
      if (((macro == 0) ? u_tbl_stream.writes : (macro == 1) ? u_tbl_group.writes : u_key.writes) != writes_before + 1)
        fail($sformatf("macro %0d: not exactly one write", macro));
      if (((macro == 0) ? u_tbl_stream.memory[index] : (macro == 1) ? u_tbl_group.memory[index] : u_key.memory[index]) !== value)
        fail($sformatf("macro %0d word %0d not written", macro, index));
    end else if (rdata !== ((macro == 0) ? u_tbl_stream.memory[index] : u_tbl_group.memory[index])) begin
      fail($sformatf("macro %0d read during port 1 read", macro));
    end
  endtask

  task automatic test_collision();
    for (int macro = 0; macro < 3; macro++) begin
      collide(macro, 1, 1'b1, 1'b1);
      collide(macro, 4, 1'b1, 1'b1);
      collide(macro, 1, 1'b0, 1'b1);
    end
    collide(0, 2, 1'b1, 1'b0);
    collide(1, 2, 1'b1, 1'b0);

    if (u_tbl_stream.conflicts + u_tbl_group.conflicts + u_key.conflicts != 0)
      fail("same-word conflicts between the ports");
  endtask

  // ===========================================================================
  // Resets in each cycle of the handshake
  // ===========================================================================

  longint latest_error;
  int     cut_completed;
  int     cut_errors;
  int     cut_abandoned;
  int     cut_sampled;

  initial begin
    latest_error     = 0;
    cut_completed    = 0;
    cut_errors       = 0;
    cut_abandoned    = 0;
    cut_sampled      = 0;
  end

  // After rst_n rises, start accesses from the first pclk cycle on. Each must
  // end, and one that starts RECOVERY or later after the release must succeed.
  // The first is a table write, which must not take effect when it ends with
  // pslverr.
  task automatic recover_core(input longint released, input logic [7:0] scratch);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    logic        error;
    outcome_t    outcome;
    longint      started;
    int          successes;
    int          attempt;

    successes = 0;
    attempt   = 0;
    while (successes < 2) begin
      if (attempt == 0) begin
        value  = $urandom;
        previous = u_tbl_stream.memory[scratch];
        apb_transfer(1'b1, 12'h400 + 12'(4 * scratch), value, rdata, error, outcome);
        if (outcome == DONE && error && u_tbl_stream.memory[scratch] !== previous)
          fail("table write ended with pslverr but took effect");
        if (outcome == DONE && !error && u_tbl_stream.memory[scratch] !== value)
          fail("table write after core reset missing");
      end else begin
        apb_transfer(1'b0, 12'h000, '0, rdata, error, outcome);
        if (!error && rdata !== 32'h1515_0100)
          fail("ID read after core reset");
      end
      started = transfer_start - released;
      attempt++;
      if (outcome != DONE)
        return;
      if (error && started >= RECOVERY)
        fail($sformatf("access %0d ps after the core reset ends gives pslverr", started));
      if (error && successes > 0)
        fail("pslverr after a successful access");
      if (error && started > latest_error)
        latest_error = started;
      if (!error)
        successes++;
    end
  endtask

  // kind: 0 loop register write, 1 loop register read, 2 table write, 3 table read
  // resets: 1 core, 2 APB, 3 both
  task automatic reset_during_access(input int kind, input int resets, input longint offset);
    logic        write;
    logic [11:0] addr;
    logic [7:0]  index;
    int          stream;
    int          word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] neighbour;
    logic [31:0] rdata;
    logic [31:0] value;
    logic        error;
    outcome_t    outcome;
    longint      core_release;
    longint      apb_release;
    int          valid_before;
    int          valid_after;
    logic        sampled;

    write     = kind == 0 || kind == 2;
    stream    = $urandom_range(N_STREAMS - 1);
    word      = $urandom_range(7);
    index     = 8'($urandom);
    new_value = $urandom;

    // random start state of the addressed word
    if (kind < 2) begin
      addr      = stream_address(stream, word);
      old_value = $urandom & WORD_MASK[word];
      apb_write(addr, old_value);
      new_value = new_value & WORD_MASK[word];
    end else begin
      addr      = 12'h400 + 12'(4 * index);
      old_value = u_tbl_stream.memory[index];
    end
    neighbour = u_tbl_stream.memory[index ^ 8'd1];
    repeat ($urandom_range(3)) @(posedge pclk);

    valid_before = bus_valid_count;
    core_release = 0;
    apb_release  = 0;

    fork
      apb_transfer(write, addr, new_value, rdata, error, outcome);
      begin
        wait (psel === 1'b1);
        #(offset);
        if (resets & 1)
          rst_n = 1'b0;
        if (resets & 2)
          assert_presetn();
        if (resets == 3) begin
          fork
            begin
              #(reset_length + (($urandom_range(1) == 1) ? 0 : $urandom_range(60000)));
              rst_n        = 1'b1;
              core_release = $time;
            end
            begin
              #(reset_length + (($urandom_range(1) == 1) ? 0 : $urandom_range(60000)));
              presetn     = 1'b1;
              apb_release = $time;
            end
          join
        end else begin
          #(reset_length);
          rst_n        = 1'b1;
          presetn      = 1'b1;
          core_release = $time;
          apb_release  = $time;
        end
      end
    join

    // first access after the release
    if (resets == 2)
      apb_read(addr, value);

    // A cut access is taken by the core if it was seen there before the first
    // access after the release.
    valid_after = bus_valid_count - ((resets == 2) ? 1 : 0);
    sampled     = valid_after != valid_before;

    // outcome of the cut access
    if (outcome == TIMEOUT)
      return;
    if (outcome == ABANDONED)
      cut_abandoned++;
    else if (error)
      cut_errors++;
    else
      cut_completed++;
    if (outcome == ABANDONED && sampled)
      cut_sampled++;
    if (resets == 1 && outcome != DONE)
      fail("core reset: access not ended");
    if (outcome == DONE && !error && !write && rdata !== old_value)
      fail($sformatf("read during reset: 0x%08x, expected 0x%08x", rdata, old_value));
    if (resets == 2 && value !== ((write && sampled) ? new_value : old_value))
      fail($sformatf("APB reset: word 0x%08x after the reset, taken by the core %b", value, sampled));

    // effect on the addressed word and its neighbour
    if (kind == 2) begin
      value = u_tbl_stream.memory[index];
      if (outcome == DONE && !error && value !== new_value)
        fail("acknowledged table write missing");
      if (value !== old_value && value !== new_value)
        fail("table word neither old nor new");
    end
    if (u_tbl_stream.memory[index ^ 8'd1] !== neighbour)
      fail("neighbouring table word changed");

    // recovery after a core reset
    if (resets != 2) begin
      recover_core(core_release, index ^ 8'h80);
      if (kind < 2)
        apb_check(addr, 32'h0);
      apb_write(stream_address(stream, word), new_value & WORD_MASK[word]);
      apb_check(stream_address(stream, word), new_value & WORD_MASK[word]);
    end
  endtask

  // APB reset while a table write waits for port 1 longer than the reset
  // lasts. The cut write lands with its own data, and the access started in
  // the first cycle after the reset is answered by its own result.
  task automatic reset_during_held_write(input int hold_cycles);
    logic [7:0]  held;
    logic [7:0]  other;
    logic [31:0] held_value;
    logic [31:0] other_value;
    logic [31:0] rdata;
    logic        error;
    outcome_t    outcome;

    held        = 8'($urandom);
    other       = held ^ 8'h55;
    held_value  = $urandom;
    other_value = $urandom;

    fork
      apb_transfer(1'b1, 12'h400 + 12'(4 * held), held_value, rdata, error, outcome);
      begin
        @(posedge clk);
        #1000;
        while (int'(u_regs.step) != 1) begin
          @(posedge clk);
          #1000;
        end
        tbl_p1_en   = 1'b1;
        tbl_p1_addr = held;
        repeat (4) @(posedge clk);
        #1000;
        assert_presetn();
        #(reset_length);
        presetn = 1'b1;
      end
      begin
        @(posedge clk);
        wait (presetn === 1'b0);
        wait (presetn === 1'b1);
        apb_write(12'h400 + 12'(4 * other), other_value);
        apb_check(12'h400 + 12'(4 * other), other_value);
      end
      begin
        repeat (hold_cycles) @(posedge clk);
        #1000;
        tbl_p1_en = 1'b0;
      end
    join

    if (outcome != ABANDONED)
      fail($sformatf("held write not cut by the APB reset: %s", outcome.name()));
    apb_check(12'h400 + 12'(4 * held), held_value);
  endtask

  task automatic test_resets(input int resets);
    for (int kind = 0; kind < 4; kind++) begin
      for (longint offset = 0; offset < 480000; offset += 2667)
        reset_during_access(kind, resets, offset);
    end
    $display("cut accesses: %0d completed, %0d pslverr, %0d abandoned of which %0d taken by the core",
             cut_completed, cut_errors, cut_abandoned, cut_sampled);
    if (resets == 2) begin
      reset_during_held_write(40);
      reset_during_held_write(120);
    end
    if (resets != 2)
      $display("latest access start after rst_n with pslverr: %0d ps (limit %0d ps)", latest_error, RECOVERY);
    if (u_tbl_stream.conflicts != 0)
      fail("same-word conflicts between the ports");
  endtask

  // ===========================================================================
  // Word clocks
  // ===========================================================================

  // Every loop register word must take its write at the rising clk edge that
  // ends the execute step. The words are compared just after each falling
  // edge with their copy from just after the rising edge before it, so a word
  // whose gated clock is out of phase with clk changes in between.
  logic [N_STREAMS-1:0][7:0][31:0] words_after_rise;
  logic                            watch_word_edges;
  int                              word_edge_changes;

  initial begin
    watch_word_edges  = 1'b0;
    word_edge_changes = 0;
  end

  always @(posedge clk) begin
    #1000;
    words_after_rise = u_regs.stream_word;
  end

  always @(negedge clk) begin
    #1000;
    if (watch_word_edges && u_regs.stream_word !== words_after_rise)
      word_edge_changes++;
  end

  task automatic test_word_edges();
    logic [31:0] value [N_STREAMS][8];

    watch_word_edges = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        for (int w = 0; w < 8; w++) begin
          value[s][w] = (pass == 0) ? $urandom : ~value[s][w];
          apb_write(stream_address(s, w), value[s][w]);
          if (u_regs.stream_word[s][w] !== (value[s][w] & WORD_MASK[w]))
            fail($sformatf("word %0d of stream %0d not written", w, s));
        end
      end
    end
    watch_word_edges = 1'b0;
    if (word_edge_changes != 0)
      fail($sformatf("loop register words changed away from a rising clk edge %0d times", word_edge_changes));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";

    start_up();

    case (test_name)
      "registers":   test_registers();
      "statistics":  test_statistics();
      "tables":      test_tables();
      "collision":   test_collision();
      "core_reset":  test_resets(1);
      "apb_reset":   test_resets(2);
      "both_resets": test_resets(3);
      "word_edges":  test_word_edges();
      default:       fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
