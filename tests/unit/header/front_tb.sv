// =============================================================================
// front_tb.sv    Unit testbench for isf_ingest and isf_header
// =============================================================================

`timescale 1ns / 1ps

module front_tb;

  localparam int N = 24;

  localparam logic [31:0] AA_CIS      = 32'h7176_4129;
  localparam logic [31:0] AA_BIS_LOW  = 32'h5A5A_1234;
  localparam logic [31:0] AA_BIS_HIGH = 32'h5A5A_1235;
  localparam logic [31:0] AA_OFF      = 32'h3C3C_0001;
  localparam logic [23:0] INIT_CIS    = 24'h555555;
  localparam logic [23:0] INIT_BIS    = 24'h123456;
  localparam int          MIN_LATENCY = 20;
  localparam int          WW          = 100;

  // ===========================================================================
  // Clock, reset and wiring
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #6.6665 clk = ~clk;

  logic [31:0]    s_axis_tdata;
  logic [39:0]    s_axis_tuser;
  logic [3:0]     s_axis_tkeep;
  logic           s_axis_tlast;
  logic           s_axis_tvalid;
  logic           s_axis_tready;

  logic [N*32-1:0] cfg_aa;
  logic [N-1:0]    stream_en;
  logic            ctrl_enable;
  logic [15:0]     ctrl_min_latency;
  logic [N*16-1:0] cfg_ww;
  logic [N*2-1:0]  cfg_type;
  logic [N-1:0]    stream_load;

  logic [31:0]     now;
  logic            now_valid;

  logic            head_valid;
  logic [N-1:0]    head_hit;
  logic [31:0]     head_ts;
  logic [5:0]      head_channel;
  logic            head_sn;
  logic            decision_valid;
  logic            decision_accept;
  logic            decision_refused;
  logic [2:0]      decision_context;
  logic [23:0]     decision_crc_init;

  logic [8*5-1:0]  context_slot;
  logic [8*5-1:0]  context_stream;
  logic [8*39-1:0] context_frame;
  logic [8*3-1:0]  context_burst;
  logic [8*4-1:0]  context_bn;
  logic [7:0]      context_dir;
  logic [8*5-1:0]  context_key;
  logic [7:0]      context_enc;
  logic [8*32-1:0] context_ts;
  logic [2:0]      end_context;
  logic [7:0]      end_select;

  logic            pw_valid;
  logic [4:0]      pw_slot;
  logic [5:0]      pw_word;
  logic [31:0]     pw_data;
  logic [3:0]      pw_mask;

  logic            eop_valid;
  logic [4:0]      eop_slot;
  logic            eop_crc_ok;
  logic [4:0]      eop_stream;
  logic [38:0]     eop_counter;
  logic            eop_dir;
  logic [4:0]      eop_key;
  logic [7:0]      eop_len;
  logic [7:0]      eop_hdr;
  logic            eop_nesn;
  logic            eop_enc;
  logic [31:0]     eop_ts;
  logic            eop_refused;

  logic [N*32-1:0] win_cur_start;
  logic [N*5-1:0]  win_cur_se;
  logic [N*6-1:0]  win_cur_chan;
  logic [N*39-1:0] win_cur_event;
  logic [N*32-1:0] win_nxt_start;
  logic [N*5-1:0]  win_nxt_se;
  logic [N*6-1:0]  win_nxt_chan;
  logic [N*39-1:0] win_nxt_event;

  logic            tbl_p1_en;
  logic [7:0]      tbl_p1_addr;
  logic [31:0]     tbl_p1_rdata;

  logic            claim_valid;
  logic [4:0]      claim_stream;
  logic [38:0]     claim_frame;
  logic [3:0]      claim_burst;
  logic [3:0]      claim_bn;
  logic [1:0]      claim_ahead;
  logic            claim_ack;
  logic            claim_ok;
  logic [4:0]      claim_slot;
  logic [1:0]      claim_reason;

  logic            corr_valid;
  logic [3:0]      corr_pair;
  logic [16:0]     corr_value;

  logic            stat_pdu;
  logic            stat_addr_miss;
  logic            stat_window_miss;
  logic            stat_duplicate;
  logic            stat_overflow;
  logic            stat_crc_error;

  isf_ingest #(.N_STREAMS(N)) u_ingest (.*);

  assign eop_nesn = eop_hdr[2];

  isf_header #(.N_STREAMS(N)) u_header (.*);

  table_model u_table (
    .clk      (clk),
    .p1_en    (tbl_p1_en),
    .p1_addr  (tbl_p1_addr),
    .p1_rdata (tbl_p1_rdata)
  );

  window_model #(.N_STREAMS(N)) u_windows (.*);

  aligner_model u_aligner (.*);

  int    errors;
  int    test_errors;
  string test_name;
  int    failed_tests;

  // ===========================================================================
  // Monitors
  // ===========================================================================

  typedef struct {
    int          slot;
    bit          crc_ok;
    int          stream;
    longint      counter;
    bit          dir;
    int          key;
    int          len;
    int          hdr;
    bit          enc;
    logic [31:0] ts;
  } eop_t;

  typedef struct {
    int     stream;
    longint frame;
    int     burst;
    int     bn;
    int     ahead;
  } claim_t;

  typedef struct {
    int pair;
    int value;
  } corr_t;

  byte unsigned pool [32][256];
  eop_t         eops [$];
  claim_t       claims [$];
  corr_t        corrs [$];
  int           count_pdu;
  int           count_addr_miss;
  int           count_window_miss;
  int           count_duplicate;
  int           count_overflow;
  int           count_crc_error;
  int           count_pool_write;
  bit           refused_ends [$];
  logic [31:0]  first_now;
  bit           now_seen;

  always @(posedge clk) begin
    if (claim_ack && claim_ok) begin
      for (int i = 0; i < 256; i++) begin
        pool[claim_slot][i] = 8'hEE;
      end
    end
    if (pw_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (pw_mask[j]) begin
          pool[pw_slot][pw_word*4 + j] = pw_data[8*j +: 8];
        end
      end
    end
    if (eop_valid) begin
      eops.push_back('{eop_slot, eop_crc_ok, eop_stream, longint'(eop_counter), eop_dir,
                       eop_key, eop_len, eop_hdr, eop_enc, eop_ts});
    end
    if (eop_refused) begin
      refused_ends.push_back(eop_crc_ok);
    end
    if (claim_valid) begin
      claims.push_back('{claim_stream, longint'(claim_frame), claim_burst, claim_bn, claim_ahead});
    end
    if (corr_valid) begin
      corrs.push_back('{corr_pair, int'($signed(corr_value))});
    end
    count_pdu         += int'(stat_pdu);
    count_addr_miss   += int'(stat_addr_miss);
    count_window_miss += int'(stat_window_miss);
    count_duplicate   += int'(stat_duplicate);
    count_overflow    += int'(stat_overflow);
    count_crc_error   += int'(stat_crc_error);
    count_pool_write  += int'(pw_valid);
    if (now_valid && !now_seen) begin
      now_seen  = 1'b1;
      first_now = now;
    end
    if (rst_n && !s_axis_tready && $realtime > 200.0) begin
      $display("ERROR: s_axis_tready low out of reset");
      errors++;
    end
  end

  // ===========================================================================
  // Checking
  // ===========================================================================

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = errors;
    eops.delete();
    claims.delete();
    corrs.delete();
    refused_ends.delete();
    count_pdu         = 0;
    count_addr_miss   = 0;
    count_window_miss = 0;
    count_duplicate   = 0;
    count_overflow    = 0;
    count_crc_error   = 0;
    count_pool_write  = 0;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      $display("TEST %-16s PASS", test_name);
    end else begin
      $display("TEST %-16s FAIL (%0d errors)", test_name, errors - test_errors);
      failed_tests++;
    end
  endtask

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("ERROR: %s: %s is %0d (0x%0h), expected %0d (0x%0h)", test_name, what, got, got, want, want);
      errors++;
    end
  endtask

  task automatic expect_claim(input int index, input int stream, input longint frame, input int burst);
    if (index >= claims.size()) begin
      $display("ERROR: %s: claim %0d missing", test_name, index);
      errors++;
    end else begin
      expect_equal($sformatf("claim %0d stream", index), claims[index].stream, stream);
      expect_equal($sformatf("claim %0d frame", index), claims[index].frame, frame);
      expect_equal($sformatf("claim %0d burst", index), claims[index].burst, burst);
    end
  endtask

  // ===========================================================================
  // PDU construction and driving
  // ===========================================================================

  typedef struct {
    int           channel;
    logic [31:0]  aa;
    logic [31:0]  ts;
    byte unsigned header;
    byte unsigned payload [$];
    logic [23:0]  crc_init;
    int           corrupt;
  } pdu_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    bit          last;
    int          channel;
    logic [31:0] ts;
  } beat_t;

  function automatic logic [23:0] crc24(input byte unsigned data [$], input logic [23:0] init);
    logic [23:0] state;
    bit          feedback;
    state = '0;
    for (int i = 0; i < 24; i++) begin
      state[23-i] = init[i];
    end
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        feedback = state[0] ^ data[k][i];
        state    = state >> 1;
        if (feedback) begin
          state[23] = 1'b1;
          state     = state ^ 24'h5A6000;
        end
      end
    end
    return state;
  endfunction

  // corrupt: 0 none, 1 CRC byte, 2 payload byte after the CRC is computed
  function automatic void build_beats(input pdu_t pdu, ref beat_t beats [$]);
    byte unsigned bytes [$];
    logic [23:0]  crc;
    bytes.push_back(pdu.header);
    bytes.push_back(8'(pdu.payload.size()));
    foreach (pdu.payload[i]) begin
      bytes.push_back(pdu.payload[i]);
    end
    crc = crc24(bytes, pdu.crc_init);
    bytes.push_back(crc[7:0] ^ 8'(pdu.corrupt == 1));
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[23:16]);
    if (pdu.corrupt == 2) begin
      bytes[2] = bytes[2] ^ 8'h40;
    end
    beats.delete();
    beats.push_back('{pdu.aa, 4'hF, 1'b0, pdu.channel, pdu.ts});
    for (int i = 0; i < bytes.size(); i += 4) begin
      beat_t beat;
      beat.data    = '0;
      beat.keep    = '0;
      beat.channel = pdu.channel;
      beat.ts      = pdu.ts;
      for (int j = 0; j < 4 && i + j < bytes.size(); j++) begin
        beat.data[8*j +: 8] = bytes[i+j];
        beat.keep[j]        = 1'b1;
      end
      beat.last = (i + 4 >= bytes.size());
      if (!beat.last) begin
        beat.keep = 4'h0;
      end
      beats.push_back(beat);
    end
  endfunction

  task automatic drive_beat(input beat_t beat);
    @(posedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= beat.data;
    s_axis_tuser  <= {2'b01, 6'(beat.channel), beat.ts};
    s_axis_tkeep  <= beat.keep;
    s_axis_tlast  <= beat.last;
  endtask

  task automatic idle(input int cycles);
    @(posedge clk);
    s_axis_tvalid <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // Round robin over the PDUs, one word each, with beats 0 and 1 back to back
  task automatic send(input pdu_t pdus [$]);
    beat_t lists [$][$];
    int    position [$];
    bit    busy;
    foreach (pdus[i]) begin
      beat_t beats [$];
      build_beats(pdus[i], beats);
      lists.push_back(beats);
      position.push_back(0);
    end
    do begin
      busy = 1'b0;
      foreach (lists[i]) begin
        if (position[i] < lists[i].size()) begin
          busy = 1'b1;
          drive_beat(lists[i][position[i]]);
          position[i]++;
          if (position[i] == 1) begin
            drive_beat(lists[i][position[i]]);
            position[i]++;
          end
        end
      end
    end while (busy);
    idle(40);
  endtask

  function automatic pdu_t make_pdu(input int channel, input logic [31:0] aa, input logic [31:0] ts,
                                    input byte unsigned header, input int length, input int seed,
                                    input logic [23:0] crc_init);
    pdu_t pdu;
    pdu.channel  = channel;
    pdu.aa       = aa;
    pdu.ts       = ts;
    pdu.header   = header;
    pdu.crc_init = crc_init;
    pdu.corrupt  = 0;
    for (int i = 0; i < length; i++) begin
      pdu.payload.push_back(8'(seed + 7 * i));
    end
    return pdu;
  endfunction

  task automatic send_one(input pdu_t pdu);
    pdu_t pdus [$];
    pdus.push_back(pdu);
    send(pdus);
  endtask

  task automatic expect_payload(input int eop_index, input pdu_t pdu);
    int slot;
    int length;
    if (eop_index >= eops.size()) begin
      $display("ERROR: %s: end of PDU %0d missing", test_name, eop_index);
      errors++;
      return;
    end
    slot   = eops[eop_index].slot;
    length = pdu.payload.size();
    expect_equal($sformatf("eop %0d length", eop_index), eops[eop_index].len, length);
    expect_equal($sformatf("eop %0d header", eop_index), eops[eop_index].hdr, pdu.header);
    expect_equal($sformatf("eop %0d ts", eop_index), eops[eop_index].ts, pdu.ts);
    for (int i = 0; i < length; i++) begin
      expect_equal($sformatf("slot %0d byte %0d", slot, i), pool[slot][i], pdu.payload[i]);
    end
    for (int i = length; i < ((length + 3) / 4) * 4; i++) begin
      expect_equal($sformatf("slot %0d byte %0d untouched", slot, i), pool[slot][i], 8'hEE);
    end
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic configure();
    cfg_aa           = '0;
    cfg_ww           = '0;
    cfg_type         = '0;
    stream_en        = '0;
    stream_load      = '0;
    ctrl_enable      = 1'b1;
    ctrl_min_latency = 16'(MIN_LATENCY);
    cfg_aa[0*32 +: 32] = AA_CIS;
    cfg_aa[1*32 +: 32] = AA_CIS;
    cfg_aa[2*32 +: 32] = AA_BIS_LOW;
    cfg_aa[3*32 +: 32] = AA_BIS_HIGH;
    cfg_aa[4*32 +: 32] = AA_OFF;
    cfg_type[0*2 +: 2] = 2'd1;
    cfg_type[1*2 +: 2] = 2'd2;
    for (int s = 0; s < N; s++) begin
      cfg_ww[s*16 +: 16] = 16'(WW);
    end
    stream_en[3:0] = 4'hF;

    // Pair 0, CIS: BN 2/2, FT 2/2, both encrypted, key 3, central direction bit set
    u_table.memory[0] = cis_word(1'b1, 1'b1, 2, 2, 2, 2);
    u_table.memory[1] = {1'b0, 1'b0, 1'b1, 5'd3, INIT_CIS};
    // Pair 1, BIG: BN 2/2, FT 1/1, IRC 2, PTO 1, stream 3 encrypted, key 5
    u_table.memory[8] = bis_word(1'b1, 1'b0, 1, 2, 2, 2);
    u_table.memory[9] = {1'b0, 1'b0, 1'b0, 5'd5, INIT_BIS};
  endtask

  // Stream table word 8p+0: bits 23:8 hold FT for a CIS pair, IRC and PTO for a BIS pair
  function automatic logic [31:0] cis_word(input bit enc_high, input bit enc_low, input int ft_high,
                                           input int ft_low, input int bn_high, input int bn_low);
    return {enc_high, enc_low, 6'd0, 8'(ft_high), 8'(ft_low), 4'(bn_high), 4'(bn_low)};
  endfunction

  function automatic logic [31:0] bis_word(input bit enc_high, input bit enc_low, input int pto,
                                           input int irc, input int bn_high, input int bn_low);
    return {enc_high, enc_low, 14'd0, 4'(pto), 4'(irc), 4'(bn_high), 4'(bn_low)};
  endfunction

  task automatic reload_streams(input logic [N-1:0] streams);
    @(posedge clk);
    stream_load <= streams;
    @(posedge clk);
    stream_load <= '0;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // The expected value comes from the normative CRC-24 code run on this vector
  task automatic test_crc_model();
    byte unsigned bytes [$];
    begin_test("crc_model");
    bytes.push_back(8'h02);
    bytes.push_back(8'h0A);
    for (int i = 0; i < 10; i++) begin
      bytes.push_back(8'(8'h10 + 7 * i));
    end
    expect_equal("bench crc24", crc24(bytes, INIT_BIS), 24'hA47154);
    end_test();
  endtask

  task automatic test_accept();
    pdu_t pdu;
    begin_test("accept");
    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd20);
    u_windows.set_window(2, 1, 32'd3000, 5'd1, 6'd7, 39'd20);
    pdu = make_pdu(5, AA_BIS_LOW, 32'd1010, 8'h02, 10, 8'h10, INIT_BIS);
    send_one(pdu);
    expect_equal("time base load", first_now, 1010 + MIN_LATENCY);
    expect_equal("claims", claims.size(), 1);
    expect_claim(0, 2, 20, 0);
    expect_equal("claim bn", claims[0].bn, 2);
    expect_equal("ends", eops.size(), 1);
    expect_equal("crc ok", eops[0].crc_ok, 1);
    expect_equal("eop stream", eops[0].stream, 2);
    expect_equal("eop counter", eops[0].counter, 40);
    expect_equal("eop key", eops[0].key, 5);
    expect_equal("eop dir", eops[0].dir, 0);
    expect_equal("eop enc", eops[0].enc, 0);
    expect_payload(0, pdu);
    expect_equal("corrections", corrs.size(), 1);
    expect_equal("correction pair", corrs[0].pair, 1);
    expect_equal("correction value", corrs[0].value, 10);
    expect_equal("stat pdu", count_pdu, 1);
    end_test();
  endtask

  // Every payload length from 0 to 9 moves the CRC bytes across the word
  task automatic test_crc();
    pdu_t pdu;
    begin_test("crc");
    u_windows.set_window(2, 1, 32'd3000, 5'd1, 6'd7, 39'd20);
    for (int length = 0; length < 10; length++) begin
      u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'(100 + length));
      pdu = make_pdu(5, AA_BIS_LOW, 32'd990, 8'h02, length, 8'h30 + length, INIT_BIS);
      send_one(pdu);
      expect_equal($sformatf("length %0d crc ok", length), eops[length].crc_ok, 1);
      expect_payload(length, pdu);
    end
    expect_equal("corrections", corrs.size(), 10);
    expect_equal("correction value", corrs[0].value, -10);

    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd120);
    pdu = make_pdu(5, AA_BIS_LOW, 32'd1000, 8'h02, 6, 8'h50, INIT_BIS);
    pdu.corrupt = 1;
    send_one(pdu);
    expect_equal("corrupt crc byte", eops[10].crc_ok, 0);

    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd121);
    pdu.corrupt = 2;
    send_one(pdu);
    expect_equal("corrupt payload byte", eops[11].crc_ok, 0);
    expect_equal("stat crc error", count_crc_error, 2);
    expect_equal("no correction on crc error", corrs.size(), 10);
    end_test();
  endtask

  task automatic test_interleave();
    pdu_t pdus [$];
    pdu_t first;
    pdu_t second;
    begin_test("interleave");
    reload_streams(4'b0011);
    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd200);
    u_windows.set_window(2, 1, 32'd3000, 5'd1, 6'd7, 39'd200);
    u_windows.set_window(0, 0, 32'd5000, 5'd0, 6'd9, 39'd50);
    u_windows.set_window(0, 1, 32'd7000, 5'd1, 6'd11, 39'd50);
    first  = make_pdu(5, AA_BIS_LOW, 32'd1003, 8'h02, 13, 8'h61, INIT_BIS);
    second = make_pdu(9, AA_CIS, 32'd5003, 8'h02, 9, 8'h91, INIT_CIS);
    pdus.push_back(first);
    pdus.push_back(second);
    send(pdus);
    expect_equal("claims", claims.size(), 2);
    expect_claim(0, 2, 200, 0);
    expect_claim(1, 0, 50, 0);
    // The shorter CIS PDU ends first
    expect_equal("ends", eops.size(), 2);
    expect_equal("first crc ok", eops[1].crc_ok, 1);
    expect_equal("second crc ok", eops[0].crc_ok, 1);
    expect_payload(1, first);
    expect_payload(0, second);
    expect_equal("second stream", eops[0].stream, 0);
    expect_equal("second counter", eops[0].counter, 100);
    expect_equal("second key", eops[0].key, 3);
    expect_equal("second dir", eops[0].dir, 1);
    expect_equal("second enc", eops[0].enc, 1);
    end_test();
  endtask

  task automatic test_address_miss();
    begin_test("address_miss");
    send_one(make_pdu(5, 32'hDEAD_BEEF, 32'd1010, 8'h02, 4, 8'h01, INIT_BIS));
    send_one(make_pdu(5, AA_OFF, 32'd1010, 8'h02, 4, 8'h01, INIT_BIS));
    ctrl_enable = 1'b0;
    send_one(make_pdu(5, AA_BIS_LOW, 32'd1010, 8'h02, 4, 8'h01, INIT_BIS));
    ctrl_enable = 1'b1;
    expect_equal("stat address miss", count_addr_miss, 3);
    expect_equal("claims", claims.size(), 0);
    expect_equal("ends", eops.size(), 0);
    end_test();
  endtask

  task automatic test_window_miss();
    begin_test("window_miss");
    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd300);
    u_windows.set_window(2, 1, 32'd3000, 5'd1, 6'd7, 39'd300);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd2000, 8'h02, 4, 8'h01, INIT_BIS));
    send_one(make_pdu(6, AA_BIS_LOW, 32'd1010, 8'h02, 4, 8'h01, INIT_BIS));
    send_one(make_pdu(5, AA_BIS_LOW, 32'd1101, 8'h02, 4, 8'h01, INIT_BIS));
    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'h3F, 39'd300);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd1010, 8'h02, 4, 8'h01, INIT_BIS));
    expect_equal("stat window miss", count_window_miss, 4);
    expect_equal("claims", claims.size(), 0);
    u_windows.set_window(2, 0, 32'd1000, 5'd0, 6'd5, 39'd300);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd1100, 8'h02, 4, 8'h01, INIT_BIS));
    expect_equal("edge of window accepted", claims.size(), 1);
    end_test();
  endtask

  // BN 2, IRC 2, PTO 1, NSE 6: groups 0 and 1 carry event E, group 2 carries E + 1
  task automatic test_bis_position();
    longint frames [6] = '{30, 30, 30, 30, 31, 31};
    int     bursts [6] = '{0, 1, 0, 1, 0, 1};
    begin_test("bis_position");
    for (int k = 0; k < 6; k++) begin
      u_windows.set_window(2, 0, 32'(10000 + 1000 * k), 5'(k), 6'(10 + k), 39'd30);
      u_windows.set_window(2, 1, 32'(11000 + 1000 * k), 5'(k + 1), 6'(11 + k), 39'd30);
      send_one(make_pdu(10 + k, AA_BIS_LOW, 32'(10000 + 1000 * k + 5), 8'h02, 8, 8'h21 + k, INIT_BIS));
    end
    for (int k = 0; k < 6; k++) begin
      expect_claim(k, 2, frames[k], bursts[k]);
    end
    expect_equal("stat duplicate", count_duplicate, 2);
    expect_equal("stat pdu", count_pdu, 4);
    expect_equal("ends", eops.size(), 4);
    expect_equal("counter of group 2", eops[2].counter, 62);
    expect_equal("lead of group 1", claims[3].ahead, 0);
    expect_equal("lead of group 2", claims[4].ahead, 1);
    expect_equal("counter of group 2 burst 1", eops[3].counter, 63);

    u_windows.set_window(3, 0, 32'd30000, 5'd5, 6'd20, 39'd30);
    u_windows.set_window(3, 1, 32'd31000, 5'd0, 6'd21, 39'd31);
    send_one(make_pdu(20, AA_BIS_HIGH, 32'd29950, 8'h02, 8, 8'h71, INIT_BIS));
    expect_claim(6, 3, 31, 1);
    expect_equal("second BIS enc", eops[4].enc, 1);
    expect_equal("second BIS stream", eops[4].stream, 3);
    end_test();
  endtask

  // CIS, BN 2, FT 2, NSE 3: SN toggles, a retransmission and a flush gap.
  // Event 39 carries payloads 78 and 79, the second sent again in subevent
  // 2, and payload 80 comes in subevent 2 of event 40, where the current
  // window is the last of its event.
  task automatic test_cis_numbering();
    begin_test("cis_numbering");
    reload_streams(4'b0011);
    set_cis_event(32'd20000, 39'd39);
    send_one(make_pdu(9, AA_CIS, 32'd20010, 8'h02, 8, 8'h01, INIT_CIS));
    send_one(make_pdu(9, AA_CIS, 32'd20500, 8'h02, 8, 8'h02, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd22005, 8'h0A, 8, 8'h03, INIT_CIS));
    set_cis_event(32'd24000, 39'd39, 2);
    send_one(make_pdu(13, AA_CIS, 32'd24008, 8'h0A, 8, 8'h03, INIT_CIS));
    u_windows.set_window(0, 0, 32'd34000, 5'd2, 6'd13, 39'd40);
    u_windows.set_window(0, 1, 32'd36000, 5'd0, 6'd9, 39'd41);
    send_one(make_pdu(13, AA_CIS, 32'd33995, 8'h02, 8, 8'h04, INIT_CIS));
    u_windows.set_window(0, 0, 32'd40000, 5'd0, 6'd9, 39'd45);
    u_windows.set_window(0, 1, 32'd42000, 5'd1, 6'd11, 39'd45);
    send_one(make_pdu(9, AA_CIS, 32'd40001, 8'h0A, 8, 8'h05, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd42002, 8'h02, 8, 8'h06, INIT_CIS));

    expect_claim(0, 0, 39, 0);
    expect_claim(1, 1, 39, 0);
    expect_claim(2, 0, 39, 1);
    expect_claim(3, 0, 39, 1);
    expect_claim(4, 0, 40, 0);
    expect_claim(5, 0, 44, 0);
    expect_claim(6, 0, 44, 1);
    foreach (claims[i]) begin
      expect_equal($sformatf("claim %0d lead", i), claims[i].ahead, 0);
    end
    expect_equal("stat duplicate", count_duplicate, 1);
    expect_equal("peripheral dir", eops[1].dir, 0);
    expect_equal("peripheral counter", eops[1].counter, 78);
    expect_equal("counter after flush", eops[5].counter, 89);

    // Central PDUs only: b is peripheral, d is a dropped retransmission
    expect_equal("corrections", corrs.size(), 5);
    expect_equal("correction a", corrs[0].value, 10);
    expect_equal("correction c", corrs[1].value, 5);
    expect_equal("correction e", corrs[2].value, -5);
    expect_equal("correction pair", corrs[4].pair, 0);
    end_test();
  endtask

  // A PDU with a new SN fails its CRC, so the resend of the old payload is a duplicate
  task automatic test_crc_flow();
    pdu_t pdu;
    begin_test("crc_flow");
    u_windows.set_window(0, 0, 32'd44000, 5'd2, 6'd13, 39'd45);
    u_windows.set_window(0, 1, 32'd46000, 5'd0, 6'd9, 39'd46);
    pdu = make_pdu(13, AA_CIS, 32'd44010, 8'h0A, 8, 8'h07, INIT_CIS);
    pdu.corrupt = 1;
    send_one(pdu);
    send_one(make_pdu(13, AA_CIS, 32'd44012, 8'h02, 8, 8'h06, INIT_CIS));
    send_one(make_pdu(13, AA_CIS, 32'd44014, 8'h0A, 8, 8'h07, INIT_CIS));
    expect_claim(0, 0, 45, 0);
    expect_claim(1, 0, 44, 1);
    expect_claim(2, 0, 45, 0);
    expect_equal("first crc", eops[0].crc_ok, 0);
    expect_equal("stat duplicate", count_duplicate, 1);
    expect_equal("stat crc error", count_crc_error, 1);
    expect_equal("ends", eops.size(), 2);
    expect_equal("last crc", eops[1].crc_ok, 1);
    expect_equal("corrections", corrs.size(), 1);
    end_test();
  endtask

  // BN 8 (burst 5 of group 1) and BN 3 with IRC 1, PTO 2 (group 2 is four events ahead)
  task automatic test_bis_burst_number();
    logic [31:0] saved;
    begin_test("bis_burst_number");
    saved = u_table.memory[8];
    u_table.memory[8] = bis_word(1'b1, 1'b0, 0, 1, 2, 8);
    u_windows.set_window(2, 0, 32'd70000, 5'd13, 6'd5, 39'd1000);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd70003, 8'h02, 4, 8'h11, INIT_BIS));
    u_table.memory[8] = bis_word(1'b1, 1'b0, 2, 1, 2, 3);
    u_windows.set_window(2, 0, 32'd72000, 5'd7, 6'd5, 39'd1000);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd72003, 8'h02, 4, 8'h12, INIT_BIS));
    u_windows.set_window(2, 0, 32'd74000, 5'd3, 6'd5, 39'd1000);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd74003, 8'h02, 4, 8'h13, INIT_BIS));
    u_table.memory[8] = saved;
    expect_claim(0, 2, 1000, 5);
    expect_claim(1, 2, 1004, 1);
    expect_claim(2, 2, 1002, 0);
    expect_equal("lead 2", claims[2].ahead, 2);
    expect_equal("claim bn", claims[1].bn, 3);
    expect_equal("lead of group 1 with BN 8", claims[0].ahead, 0);
    expect_equal("lead 4, saturated", claims[1].ahead, 3);
    expect_equal("counter with BN 8", eops[0].counter, 8005);
    expect_equal("counter with BN 3", eops[1].counter, 3013);
    end_test();
  endtask

  // IRC and PTO up to 15: PTO 15 thirty groups ahead (offset 450, across the
  // carry at bit 9 of the event), IRC 15 with PTO 9 and BN 2, IRC 8 with PTO 1
  task automatic test_bis_wide();
    logic [31:0] saved;
    begin_test("bis_wide");
    saved = u_table.memory[8];
    u_table.memory[8] = bis_word(1'b1, 1'b0, 15, 1, 2, 1);
    u_windows.set_window(2, 0, 32'd75000, 5'd30, 6'd5, 39'h2A_5555_55F0);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd75003, 8'h02, 4, 8'h14, INIT_BIS));
    u_table.memory[8] = bis_word(1'b1, 1'b0, 9, 15, 2, 2);
    u_windows.set_window(2, 0, 32'd77000, 5'd29, 6'd5, 39'd3000);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd77003, 8'h02, 4, 8'h15, INIT_BIS));
    u_windows.set_window(2, 0, 32'd79000, 5'd31, 6'd5, 39'd3000);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd79003, 8'h02, 4, 8'h16, INIT_BIS));
    u_table.memory[8] = bis_word(1'b1, 1'b0, 1, 8, 2, 1);
    u_windows.set_window(2, 0, 32'd81000, 5'd7, 6'd5, 39'd3100);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd81003, 8'h02, 4, 8'h17, INIT_BIS));
    u_windows.set_window(2, 0, 32'd83000, 5'd9, 6'd5, 39'd3100);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd83003, 8'h02, 4, 8'h18, INIT_BIS));
    u_table.memory[8] = saved;
    expect_claim(0, 2, 39'h2A_5555_55F0 + 450, 0);
    expect_claim(1, 2, 3000, 1);
    expect_claim(2, 2, 3009, 1);
    expect_claim(3, 2, 3100, 0);
    expect_claim(4, 2, 3102, 0);
    expect_equal("lead 450", claims[0].ahead, 3);
    expect_equal("own group 14 under IRC 15", claims[1].ahead, 0);
    expect_equal("lead 9", claims[2].ahead, 3);
    expect_equal("own group 7 under IRC 8", claims[3].ahead, 0);
    expect_equal("lead 2 under IRC 8", claims[4].ahead, 2);
    end_test();
  endtask

  // Subevent k on channel 9 + 2k, the next subevent 2000 later
  task automatic set_cis_event(input logic [31:0] start, input logic [38:0] event_number,
                               input int subevent = 0);
    u_windows.set_window(0, 0, start, 5'(subevent), 6'(9 + 2 * subevent), event_number);
    u_windows.set_window(0, 1, start + 32'd2000, 5'(subevent + 1), 6'(11 + 2 * subevent),
                         event_number);
  endtask

  // CIS, BN 2, FT 2: a repeated SN whose last payload is past its flush point
  // is a new payload, at least two after the last. Payload 121 follows 119
  // in event 61, and payload 138 follows 122 in event 70, where the floor
  // is above 124.
  task automatic test_cis_flush_skip();
    begin_test("cis_flush_skip");
    reload_streams(4'b0011);
    set_cis_event(32'd80000, 39'd59);
    send_one(make_pdu(9, AA_CIS, 32'd80005, 8'h02, 6, 8'h31, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd82007, 8'h0A, 6, 8'h32, INIT_CIS));
    set_cis_event(32'd90000, 39'd61);
    send_one(make_pdu(9, AA_CIS, 32'd90003, 8'h0A, 6, 8'h33, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd92005, 8'h02, 6, 8'h35, INIT_CIS));
    set_cis_event(32'd100000, 39'd70);
    send_one(make_pdu(9, AA_CIS, 32'd100004, 8'h02, 6, 8'h34, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd102006, 8'h02, 6, 8'h34, INIT_CIS));

    expect_claim(0, 0, 59, 0);
    expect_claim(1, 0, 59, 1);
    expect_claim(2, 0, 60, 1);
    expect_claim(3, 0, 61, 0);
    expect_claim(4, 0, 69, 0);
    expect_claim(5, 0, 69, 0);
    expect_equal("stat duplicate", count_duplicate, 1);
    expect_equal("ends", eops.size(), 5);
    expect_equal("counter of last + 2", eops[2].counter, 121);
    expect_equal("counter of floor", eops[4].counter, 138);
    end_test();
  endtask

  // FT 200: the floor is frame 0 for every event below FT - 1. Each round
  // starts the flow state at the bound of one event and then sends a new SN
  // many events later, which takes the larger of R + 1 and the floor.
  task automatic test_cis_floor();
    logic [31:0] saved;
    begin_test("cis_floor");
    saved = u_table.memory[0];
    u_table.memory[0][15:8] = 8'd200;

    // Event 160, floor 0: R + 1
    reload_streams(4'b0011);
    set_cis_event(32'd130000, 39'd150);
    send_one(make_pdu(9, AA_CIS, 32'd130005, 8'h02, 6, 8'h51, INIT_CIS));
    set_cis_event(32'd134000, 39'd160);
    send_one(make_pdu(9, AA_CIS, 32'd134005, 8'h0A, 6, 8'h54, INIT_CIS));

    // Event 200, floor frame 1
    reload_streams(4'b0011);
    set_cis_event(32'd138000, 39'd0);
    send_one(make_pdu(9, AA_CIS, 32'd138005, 8'h02, 6, 8'h55, INIT_CIS));
    set_cis_event(32'd140000, 39'd200);
    send_one(make_pdu(9, AA_CIS, 32'd140005, 8'h0A, 6, 8'h52, INIT_CIS));

    // Floor across bit 32 of the event
    reload_streams(4'b0011);
    set_cis_event(32'd144000, 39'h00_FFFF_FF00);
    send_one(make_pdu(9, AA_CIS, 32'd144005, 8'h02, 6, 8'h56, INIT_CIS));
    set_cis_event(32'd150000, 39'h01_0000_0005);
    send_one(make_pdu(9, AA_CIS, 32'd150005, 8'h0A, 6, 8'h53, INIT_CIS));
    u_table.memory[0] = saved;

    expect_claim(0, 0, 150, 0);
    expect_claim(1, 0, 150, 1);
    expect_claim(2, 0, 0, 0);
    expect_claim(3, 0, 1, 0);
    expect_claim(4, 0, 39'h00_FFFF_FF00, 0);
    expect_claim(5, 0, 39'h00_FFFF_FF3E, 0);
    expect_equal("ends", eops.size(), 6);
    end_test();
  endtask

  // Enabling a stream forgets its flow state and leaves the other direction
  // alone. CIS, BN 2, FT 2: payload 159 comes one event late, so only the
  // kept flow state numbers it, and after the central stream is enabled
  // payload 162 of event 81 takes its bound, where the old flow state would
  // give 160.
  task automatic test_cis_enable();
    begin_test("cis_enable");
    reload_streams(4'b0011);
    set_cis_event(32'd120000, 39'd79);
    send_one(make_pdu(9, AA_CIS, 32'd120005, 8'h02, 6, 8'h41, INIT_CIS));
    reload_streams(4'b0010);
    set_cis_event(32'd124000, 39'd80);
    send_one(make_pdu(11, AA_CIS, 32'd126005, 8'h0A, 6, 8'h42, INIT_CIS));
    reload_streams(4'b0001);
    set_cis_event(32'd128000, 39'd81);
    send_one(make_pdu(9, AA_CIS, 32'd128005, 8'h02, 6, 8'h43, INIT_CIS));

    expect_claim(0, 0, 79, 0);
    expect_claim(1, 0, 79, 1);
    expect_claim(2, 0, 81, 0);
    expect_equal("stat duplicate", count_duplicate, 0);
    expect_equal("ends", eops.size(), 3);
    end_test();
  endtask

  // CIS, BN 2, FT 20, NSE 3, payloads 142 to 146 in events 71 to 73.
  // Headers: 0x02 SN 0 NESN 0, 0x06 SN 0 NESN 1, 0x0A SN 1 NESN 0, 0x0E SN 1
  // NESN 1. The central payload 143 and the peripheral payload 144 are
  // missed, and the other direction's next PDU acknowledges each.
  task automatic test_cis_acks();
    logic [31:0] saved;
    pdu_t        pdu;
    begin_test("cis_acks");
    saved = u_table.memory[0];
    u_table.memory[0][23:8] = {8'd20, 8'd20};
    reload_streams(4'b0011);
    set_cis_event(32'd300000, 39'd71);
    send_one(make_pdu(9, AA_CIS, 32'd300005, 8'h02, 6, 8'h81, INIT_CIS));
    send_one(make_pdu(9, AA_CIS, 32'd300500, 8'h06, 6, 8'h82, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd302500, 8'h0A, 6, 8'h83, INIT_CIS));

    // Count 2: the repeated SN is payload 144, then count 0 takes a copy
    set_cis_event(32'd310000, 39'd72);
    send_one(make_pdu(9, AA_CIS, 32'd310005, 8'h02, 6, 8'h84, INIT_CIS));
    send_one(make_pdu(11, AA_CIS, 32'd312007, 8'h02, 6, 8'h84, INIT_CIS));

    // The same for the peripheral, acknowledged by the central PDU before it
    set_cis_event(32'd320000, 39'd72, 2);
    send_one(make_pdu(13, AA_CIS, 32'd320005, 8'h0E, 6, 8'h85, INIT_CIS));
    send_one(make_pdu(13, AA_CIS, 32'd320500, 8'h0A, 6, 8'h86, INIT_CIS));

    // Count 1 takes a copy in the next event, and a peer PDU with a bad CRC
    // leaves the count
    set_cis_event(32'd330000, 39'd73);
    send_one(make_pdu(9, AA_CIS, 32'd330005, 8'h0E, 6, 8'h85, INIT_CIS));
    pdu = make_pdu(9, AA_CIS, 32'd330500, 8'h06, 6, 8'h87, INIT_CIS);
    pdu.corrupt = 1;
    send_one(pdu);
    send_one(make_pdu(11, AA_CIS, 32'd332005, 8'h0E, 6, 8'h85, INIT_CIS));
    u_table.memory[0] = saved;

    expect_claim(0, 0, 71, 0);
    expect_claim(1, 1, 71, 0);
    expect_claim(2, 1, 71, 1);
    expect_claim(3, 0, 72, 0);
    expect_claim(4, 0, 72, 0);
    expect_claim(5, 0, 72, 1);
    expect_claim(6, 1, 72, 1);
    expect_claim(7, 0, 72, 1);
    expect_claim(8, 1, 73, 0);
    expect_claim(9, 0, 72, 1);
    expect_equal("stat duplicate", count_duplicate, 3);
    expect_equal("stat crc error", count_crc_error, 1);
    expect_equal("ends", eops.size(), 7);
    expect_equal("counter after the missed central payload", eops[3].counter, 144);
    expect_equal("counter after the missed peripheral payload", eops[5].counter, 145);
    end_test();
  endtask

  // CIS, BN 2, FT 2, NSE 3, payload 186 in event 93 and payloads 188 to 190
  // in events 94 and 95. Once the flow state is valid, a claim refused as a
  // slot overflow keeps its context for the CRC alone. The good one writes
  // the flow state, the bad one does not, neither writes the pool or ends at
  // the aligner, and the pair stays busy until the refused PDU ends.
  // Headers 0x02 SN 0, 0x0A SN 1.
  task automatic test_refused_crc();
    pdu_t  pdu;
    beat_t long_beats [$];
    beat_t late_beats [$];
    int    writes;
    begin_test("refused_crc");
    reload_streams(4'b0011);

    // Refused before the flow state is valid, so the next PDU, with the same
    // SN, still takes its bound instead of a copy of 186
    set_cis_event(32'd340000, 39'd93);
    u_aligner.refuse_all = 1'b1;
    send_one(make_pdu(9, AA_CIS, 32'd340003, 8'h02, 6, 8'h90, INIT_CIS));
    u_aligner.refuse_all = 1'b0;
    set_cis_event(32'd344000, 39'd94);
    send_one(make_pdu(9, AA_CIS, 32'd344005, 8'h02, 6, 8'h91, INIT_CIS));

    // Refused payload 189, and a central PDU of the next window that starts
    // after the refusal but before the refused PDU ends
    set_cis_event(32'd348000, 39'd94, 1);
    writes = count_pool_write;
    u_aligner.refuse_all = 1'b1;
    build_beats(make_pdu(11, AA_CIS, 32'd348007, 8'h0A, 40, 8'h92, INIT_CIS), long_beats);
    build_beats(make_pdu(13, AA_CIS, 32'd350003, 8'h02, 6, 8'h93, INIT_CIS), late_beats);
    for (int i = 0; i < 10; i++) begin
      drive_beat(long_beats[i]);
    end
    drive_beat(late_beats[0]);
    drive_beat(late_beats[1]);
    for (int i = 10; i < long_beats.size(); i++) begin
      drive_beat(long_beats[i]);
      if (i - 8 < late_beats.size()) begin
        drive_beat(late_beats[i - 8]);
      end
    end
    idle(40);
    u_aligner.refuse_all = 1'b0;
    expect_equal("pool writes of the refused PDU", count_pool_write, writes);

    // A new SN after the refused payload is 190
    set_cis_event(32'd352000, 39'd95);
    send_one(make_pdu(9, AA_CIS, 32'd352009, 8'h02, 6, 8'h94, INIT_CIS));

    // A refused copy of 190 whose SN bit was damaged fails its CRC and
    // leaves the flow state, so SN 0 in subevent 2 is a copy of 190
    writes = count_pool_write;
    u_aligner.refuse_all = 1'b1;
    pdu = make_pdu(11, AA_CIS, 32'd354011, 8'h0A, 6, 8'h95, INIT_CIS);
    pdu.corrupt = 1;
    send_one(pdu);
    u_aligner.refuse_all = 1'b0;
    expect_equal("pool writes of the bad refused PDU", count_pool_write, writes);
    set_cis_event(32'd356000, 39'd95, 2);
    send_one(make_pdu(13, AA_CIS, 32'd356013, 8'h02, 6, 8'h94, INIT_CIS));

    expect_equal("claims", claims.size(), 6);
    expect_claim(0, 0, 93, 0);
    expect_claim(1, 0, 94, 0);
    expect_claim(2, 0, 94, 1);
    expect_claim(3, 0, 95, 0);
    expect_claim(4, 0, 95, 1);
    expect_claim(5, 0, 95, 0);
    expect_equal("stat pdu", count_pdu, 2);
    expect_equal("stat overflow", count_overflow, 3);
    expect_equal("stat duplicate", count_duplicate, 2);
    expect_equal("stat crc error", count_crc_error, 0);
    expect_equal("ends", eops.size(), 2);
    expect_equal("refused ends", refused_ends.size(), 2);
    if (refused_ends.size() == 2) begin
      expect_equal("refused end crc", refused_ends[0], 1);
      expect_equal("bad refused end crc", refused_ends[1], 0);
    end
    expect_equal("counter after the refused payload", eops[1].counter, 190);
    expect_equal("corrections", corrs.size(), 2);
    end_test();
  endtask

  task automatic test_pair_busy();
    pdu_t pdus [$];
    begin_test("pair_busy");
    u_windows.set_window(2, 0, 32'd50000, 5'd0, 6'd5, 39'd400);
    u_windows.set_window(2, 1, 32'd52000, 5'd1, 6'd7, 39'd400);
    u_windows.set_window(3, 0, 32'd50000, 5'd0, 6'd7, 39'd400);
    u_windows.set_window(3, 1, 32'd52000, 5'd1, 6'd9, 39'd400);
    pdus.push_back(make_pdu(5, AA_BIS_LOW, 32'd50001, 8'h02, 20, 8'h11, INIT_BIS));
    pdus.push_back(make_pdu(7, AA_BIS_HIGH, 32'd50002, 8'h02, 20, 8'h12, INIT_BIS));
    send(pdus);
    expect_equal("claims", claims.size(), 1);
    expect_equal("stat duplicate", count_duplicate, 1);
    expect_equal("ends", eops.size(), 1);
    end_test();
  endtask

  task automatic test_overflow();
    begin_test("overflow");
    u_windows.set_window(2, 0, 32'd60000, 5'd0, 6'd5, 39'd500);
    u_aligner.refuse_all = 1'b1;
    send_one(make_pdu(5, AA_BIS_LOW, 32'd60001, 8'h02, 4, 8'h11, INIT_BIS));
    u_aligner.refuse_all = 1'b0;
    expect_equal("stat overflow", count_overflow, 1);
    expect_equal("stat pdu", count_pdu, 0);
    expect_equal("ends", eops.size(), 0);
    send_one(make_pdu(5, AA_BIS_LOW, 32'd60002, 8'h02, 4, 8'h11, INIT_BIS));
    expect_equal("accepted after refusal", eops.size(), 1);
    end_test();
  endtask

  // Above 12 streams a seventh pair can be open, so a CIS PDU decided while
  // six other pairs are open takes framing context 6. Its SN must reach the
  // flow state, so that the copy that follows in subevent 1 keeps its
  // payload number below the bound. The two rounds use both SN values, so a
  // flow state that keeps any old SN fails one of them: payload 1398 in
  // event 699, then payload 1399 one event late in event 700.
  int highest_context;

  always @(posedge clk) begin
    if (decision_valid && decision_accept && int'(decision_context) > highest_context) begin
      highest_context = int'(decision_context);
    end
  end

  task automatic test_context_six();
    logic [N*32-1:0] saved_aa;
    logic [N-1:0]    saved_en;
    logic [31:0]     saved_table [2:6][2];
    byte unsigned    headers [2] = '{8'h0A, 8'h02};
    int              bursts [2]  = '{0, 1};
    logic [31:0]     start;
    pdu_t            pdus [$];
    claim_t          central [$];
    begin_test("context_six");
    saved_aa = cfg_aa;
    saved_en = stream_en;
    for (int p = 2; p < 7; p++) begin
      saved_table[p] = '{u_table.memory[8*p], u_table.memory[8*p+1]};
      cfg_aa[2*p*32 +: 32]  = 32'h5A5A_3000 + 32'(p);
      stream_en[2*p]        = 1'b1;
      u_table.memory[8*p]   = bis_word(1'b0, 1'b0, 0, 1, 1, 1);
      u_table.memory[8*p+1] = {1'b0, 1'b0, 1'b0, 5'd0, INIT_BIS};
    end
    highest_context = 0;
    reload_streams(4'b0011);

    for (int round = 0; round < 2; round++) begin
      start = 32'(160000 + 20000 * round);
      pdus.delete();
      for (int k = 0; k < 6; k++) begin
        u_windows.set_window(2 * (k + 1), 0, start, 5'd0, 6'(20 + k), 39'(800 + round));
        pdus.push_back(make_pdu(20 + k, cfg_aa[2*(k+1)*32 +: 32], start + 32'(k), 8'h02, 40, 8'h60 + k, INIT_BIS));
      end
      set_cis_event(start, 39'(699 + round));
      pdus.push_back(make_pdu(9, AA_CIS, start + 32'd5, headers[round], 6, 8'h71, INIT_CIS));
      send(pdus);
      send_one(make_pdu(11, AA_CIS, start + 32'd2007, headers[round], 6, 8'h71, INIT_CIS));
    end

    foreach (claims[i]) begin
      if (claims[i].stream == 0) begin
        central.push_back(claims[i]);
      end
    end
    expect_equal("highest framing context", highest_context, 6);
    expect_equal("central claims", central.size(), 4);
    for (int i = 0; i < central.size() && i < 4; i++) begin
      expect_equal($sformatf("central claim %0d frame", i), central[i].frame, 699);
      expect_equal($sformatf("central claim %0d burst", i), central[i].burst, bursts[i / 2]);
    end

    cfg_aa    = saved_aa;
    stream_en = saved_en;
    for (int p = 2; p < 7; p++) begin
      u_table.memory[8*p]   = saved_table[p][0];
      u_table.memory[8*p+1] = saved_table[p][1];
    end
    end_test();
  endtask

  // At 24 streams nine pairs can be open at once. Six BIS PDUs take framing
  // contexts 0 to 5, a CIS PDU context 6 and a seventh BIS PDU context 7, so
  // the last BIS PDU passes every check but finds no free context and counts
  // as a slot overflow. The two decisions after the CIS claim must leave the
  // frame of context 6 alone, so that its end of PDU carries the CIS frame
  // into the flow state and the copy that follows in subevent 1 keeps the
  // payload number, below the bound of that subevent.
  task automatic test_context_full();
    logic [N*32-1:0] saved_aa;
    logic [N-1:0]    saved_en;
    logic [31:0]     saved_table [2:8][2];
    logic [31:0]     start;
    pdu_t            pdus [$];
    claim_t          central [$];
    int              central_end;
    int              last_claims;
    begin_test("context_full");
    saved_aa = cfg_aa;
    saved_en = stream_en;
    for (int p = 2; p < 9; p++) begin
      saved_table[p] = '{u_table.memory[8*p], u_table.memory[8*p+1]};
      cfg_aa[2*p*32 +: 32]  = 32'h5A5A_4000 + 32'(p);
      stream_en[2*p]        = 1'b1;
      u_table.memory[8*p]   = bis_word(1'b0, 1'b0, 0, 1, 1, 1);
      u_table.memory[8*p+1] = {1'b0, 1'b0, 1'b0, 5'd0, INIT_BIS};
    end
    highest_context = 0;
    reload_streams(4'b0011);

    start = 32'd220000;
    for (int k = 0; k < 8; k++) begin
      u_windows.set_window(2 * (k + 1), 0, start, 5'd0, 6'(20 + k), 39'(900 + k));
    end
    set_cis_event(start, 39'd749);
    for (int k = 0; k < 8; k++) begin
      if (k == 6) begin
        pdus.push_back(make_pdu(9, AA_CIS, start + 32'd5, 8'h0A, 6, 8'h75, INIT_CIS));
      end
      pdus.push_back(make_pdu(20 + k, cfg_aa[2*(k+1)*32 +: 32], start + 32'(k), 8'h02, 40, 8'h80 + k, INIT_BIS));
    end
    send(pdus);
    last_claims = claims.size();
    send_one(make_pdu(11, AA_CIS, start + 32'd2007, 8'h0A, 6, 8'h75, INIT_CIS));

    expect_equal("highest framing context", highest_context, 7);
    expect_equal("claims of the nine pairs", last_claims, 8);
    expect_equal("stat overflow", count_overflow, 1);
    foreach (claims[i]) begin
      if (claims[i].stream == 16) begin
        $display("ERROR: %s: claim for stream 16 without a free context", test_name);
        errors++;
      end
      if (claims[i].stream == 0) begin
        central.push_back(claims[i]);
      end
    end
    expect_equal("central claims", central.size(), 2);
    for (int i = 0; i < central.size() && i < 2; i++) begin
      expect_equal($sformatf("central claim %0d frame", i), central[i].frame, 749);
      expect_equal($sformatf("central claim %0d burst", i), central[i].burst, 0);
    end
    central_end = -1;
    foreach (eops[i]) begin
      if (eops[i].stream == 0 && central_end < 0) begin
        central_end = i;
      end
    end
    if (central_end < 0) begin
      $display("ERROR: %s: end of the CIS PDU missing", test_name);
      errors++;
    end else begin
      expect_equal("CIS counter", eops[central_end].counter, 749 * 2);
    end

    cfg_aa    = saved_aa;
    stream_en = saved_en;
    for (int p = 2; p < 9; p++) begin
      u_table.memory[8*p]   = saved_table[p][0];
      u_table.memory[8*p+1] = saved_table[p][1];
    end
    end_test();
  endtask

  // CIS, BN 1, FT 3, NSE 3, payload k in event k, every payload acknowledged
  // at its first transmission. The central payloads of events 2 and 3 are
  // missed while both peripheral PDUs that acknowledge them are captured, so
  // payload 4 must keep its number. Headers: 0x02 SN 0 NESN 0, 0x06 SN 0
  // NESN 1, 0x0A SN 1 NESN 0, 0x0E SN 1 NESN 1.
  task automatic test_cis_two_missed();
    logic [31:0]  saved;
    byte unsigned central [6]    = '{8'h02, 8'h0E, 8'h02, 8'h0E, 8'h02, 8'h0E};
    byte unsigned peripheral [6] = '{8'h06, 8'h0A, 8'h06, 8'h0A, 8'h06, 8'h0A};
    logic [31:0]  start;
    int           central_ends [$];
    begin_test("cis_two_missed");
    saved = u_table.memory[0];
    u_table.memory[0] = cis_word(1'b1, 1'b1, 3, 3, 1, 1);
    reload_streams(4'b0011);

    // Frames 0 to 5 of earlier cases are forgotten, so that no claim is a duplicate
    u_aligner.bursts.delete();
    for (int e = 0; e < 6; e++) begin
      start = 32'(360000 + 10000 * e);
      set_cis_event(start, 39'(e));
      if (e != 2 && e != 3) begin
        send_one(make_pdu(9, AA_CIS, start + 32'd5, central[e], 6, 8'hA0 + e, INIT_CIS));
      end
      send_one(make_pdu(9, AA_CIS, start + 32'd500, peripheral[e], 6, 8'hB0 + e, INIT_CIS));
    end
    u_table.memory[0] = saved;

    expect_equal("claims", claims.size(), 10);
    expect_claim(0, 0, 0, 0);
    expect_claim(1, 1, 0, 0);
    expect_claim(2, 0, 1, 0);
    expect_claim(3, 1, 1, 0);
    expect_claim(4, 1, 2, 0);
    expect_claim(5, 1, 3, 0);
    expect_claim(6, 0, 4, 0);
    expect_claim(7, 1, 4, 0);
    expect_claim(8, 0, 5, 0);
    expect_claim(9, 1, 5, 0);
    foreach (eops[i]) begin
      if (eops[i].stream == 0) begin
        central_ends.push_back(int'(eops[i].counter));
      end
    end
    expect_equal("central ends", central_ends.size(), 4);
    if (central_ends.size() == 4) begin
      expect_equal("counter after the missed payloads", central_ends[2], 4);
      expect_equal("counter of the payload after", central_ends[3], 5);
    end
    expect_equal("stat duplicate", count_duplicate, 0);
    end_test();
  endtask

  // CIS, central BN 2, peripheral BN 1, FT 20, NSE 2, events 181 to 184,
  // with the peripheral payloads in subevent 0 of their own events. The
  // central payloads (181, 1) and (182, 0) are missed, and each peripheral
  // PDU that acknowledges one moves the central R by one burst of the
  // central BN. The central then sends (182, 1) and (183, 0) an event late,
  // in subevent 1, where a step by the peripheral BN would reach the bound.
  task automatic test_cis_peer_bn();
    logic [31:0]  saved;
    bit           peripheral [7] = '{0, 1, 1, 1, 0, 1, 0};
    int           events [7]     = '{181, 181, 182, 183, 183, 184, 184};
    int           subevent [7]   = '{0, 0, 0, 0, 1, 0, 1};
    byte unsigned headers [7]    = '{8'h02, 8'h06, 8'h0A, 8'h06, 8'h0E, 8'h0A, 8'h02};
    logic [31:0]  start;
    begin_test("cis_peer_bn");
    saved = u_table.memory[0];
    u_table.memory[0] = cis_word(1'b1, 1'b1, 20, 20, 1, 2);
    reload_streams(4'b0011);
    u_aligner.bursts.delete();
    for (int i = 0; i < 7; i++) begin
      start = 32'(430000 + 4000 * i);
      set_cis_event(start, 39'(events[i]), subevent[i]);
      send_one(make_pdu(9 + 2 * subevent[i], AA_CIS, start + (peripheral[i] ? 32'd500 : 32'd5),
                        headers[i], 6, 8'hC0 + i, INIT_CIS));
    end
    u_table.memory[0] = saved;

    expect_equal("claims", claims.size(), 7);
    expect_claim(0, 0, 181, 0);
    expect_claim(1, 1, 181, 0);
    expect_claim(2, 1, 182, 0);
    expect_claim(3, 1, 183, 0);
    expect_claim(4, 0, 182, 1);
    expect_claim(5, 1, 184, 0);
    expect_claim(6, 0, 183, 0);
    expect_equal("stat duplicate", count_duplicate, 0);
    end_test();
  endtask

  // CIS, BN 1, FT 3, NSE 3, payload k in event k. In event 2 the central
  // payload is missed while the peripheral PDU that takes it is captured, so
  // R steps to 2. A copy of payload 2 in subevent 1 must then keep the
  // acknowledged flag, so that the peripheral PDU of event 3 steps R past
  // the missed payload 3 and payload 4 keeps its number. The second round
  // refuses the copy as a slot overflow, which writes the flow state too.
  task automatic test_cis_copy_of_r();
    logic [31:0]  saved;
    byte unsigned central [8]    = '{8'h02, 8'h0E, 8'h02, 8'h0E, 8'h02, 8'h0E, 8'h02, 8'h0E};
    byte unsigned peripheral [8] = '{8'h06, 8'h0A, 8'h06, 8'h0A, 8'h06, 8'h0A, 8'h06, 8'h0A};
    int           claim_stream [15] = '{0, 1, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    longint       claim_frame [15]  = '{0, 0, 1, 1, 2, 2, 3, 4, 4, 5, 5, 6, 6, 7, 7};
    longint       filed [2][$]      = '{'{0, 1, 2, 4, 5, 6, 7}, '{0, 1, 4, 5, 6, 7}};
    logic [31:0]  start;
    int           first_claim;
    int           first_end;
    longint       central_ends [$];
    begin_test("cis_copy_of_r");
    saved = u_table.memory[0];
    u_table.memory[0] = cis_word(1'b1, 1'b1, 3, 3, 1, 1);

    for (int round = 0; round < 2; round++) begin
      reload_streams(4'b0011);
      u_aligner.bursts.delete();
      first_claim = claims.size();
      first_end   = eops.size();
      for (int e = 0; e < 8; e++) begin
        start = 32'(470000 + 100000 * round + 10000 * e);
        set_cis_event(start, 39'(e));
        if (e != 2 && e != 3) begin
          send_one(make_pdu(9, AA_CIS, start + 32'd5, central[e], 6, 8'hD0 + e, INIT_CIS));
        end
        send_one(make_pdu(9, AA_CIS, start + 32'd500, peripheral[e], 6, 8'hE0 + e, INIT_CIS));

        // Copy of payload 2, whose peripheral answer is missed
        if (e == 2) begin
          u_aligner.refuse_all = 1'(round);
          send_one(make_pdu(11, AA_CIS, start + 32'd2005, central[e], 6, 8'hD2, INIT_CIS));
          u_aligner.refuse_all = 1'b0;
        end
      end

      expect_equal($sformatf("round %0d claims", round), claims.size() - first_claim, 15);
      for (int i = 0; i < 15; i++) begin
        expect_claim(first_claim + i, claim_stream[i], claim_frame[i], 0);
      end

      central_ends.delete();
      for (int i = first_end; i < eops.size(); i++) begin
        if (eops[i].stream == 0) begin
          central_ends.push_back(eops[i].counter);
        end
      end
      expect_equal($sformatf("round %0d central ends", round), central_ends.size(), filed[round].size());
      for (int i = 0; i < central_ends.size() && i < filed[round].size(); i++) begin
        expect_equal($sformatf("round %0d central end %0d counter", round, i), central_ends[i], filed[round][i]);
      end
    end
    u_table.memory[0] = saved;

    expect_equal("stat duplicate", count_duplicate, 0);
    expect_equal("stat overflow", count_overflow, 1);
    end_test();
  endtask

  // ===========================================================================
  // CIS link scenarios
  // ===========================================================================

  // One captured PDU: the payload that it carries, the peer payload that its
  // sender expects next (its NESN) and the number that the follower must give
  typedef struct {
    bit     peripheral;
    longint event_number;
    int     subevent;
    longint payload;
    longint expects;
    longint number;
    bit     duplicate;
  } cis_step_t;

  function automatic cis_step_t cis_step(input bit peripheral, input longint event_number,
                                         input int subevent, input longint payload,
                                         input longint expects, input longint number,
                                         input bit duplicate = 1'b0);
    return '{peripheral, event_number, subevent, payload, expects, number, duplicate};
  endfunction

  // Payload n carries SN n + offset of its direction, offset[0] central
  function automatic byte unsigned cis_header(input cis_step_t step, input bit [1:0] offset);
    bit sn;
    bit nesn;
    sn   = step.payload[0] ^ offset[step.peripheral];
    nesn = step.expects[0] ^ offset[!step.peripheral];
    return {4'b0000, sn, nesn, 2'b10};
  endfunction

  // Both senders in step: payload E x BN + k in subevent k of event E
  function automatic void add_in_step(ref cis_step_t steps [$], input int bn,
                                      input longint first_event, input int events);
    for (longint e = first_event; e < first_event + events; e++) begin
      for (int k = 0; k < bn; k++) begin
        steps.push_back(cis_step(1'b0, e, k, e * bn + k, e * bn + k, e * bn + k));
        steps.push_back(cis_step(1'b1, e, k, e * bn + k, e * bn + k + 1, e * bn + k));
      end
    end
  endfunction

  // Fresh pair 0 with BN and FT in both directions, one window pair per PDU
  task automatic run_cis_steps(input string round, input cis_step_t steps [$], input int bn,
                               input int ft, input bit [1:0] offset, input logic [31:0] base);
    logic [31:0] saved;
    logic [31:0] start;
    int          first_claim;
    int          first_end;
    int          first_duplicate;
    int          filed;
    int          duplicates;
    string       name;
    string       direction;

    saved = u_table.memory[0];
    u_table.memory[0] = cis_word(1'b1, 1'b1, ft, ft, bn, bn);
    reload_streams(4'b0011);
    u_aligner.bursts.delete();
    first_claim     = claims.size();
    first_end       = eops.size();
    first_duplicate = count_duplicate;
    foreach (steps[i]) begin
      start = base + 32'(4000 * i);
      set_cis_event(start, 39'(steps[i].event_number), steps[i].subevent);
      send_one(make_pdu(9 + 2 * steps[i].subevent, AA_CIS,
                        start + (steps[i].peripheral ? 32'd500 : 32'd5),
                        cis_header(steps[i], offset), 6, 8'(i), INIT_CIS));
    end
    u_table.memory[0] = saved;

    // Claims in order, ends in order except for the duplicates
    expect_equal($sformatf("%s claims", round), claims.size() - first_claim, steps.size());
    filed      = first_end;
    duplicates = 0;
    foreach (steps[i]) begin
      direction = "central";
      if (steps[i].peripheral) begin
        direction = "peripheral";
      end
      name = $sformatf("%s %s payload %0d in event %0d subevent %0d", round, direction,
                       steps[i].payload, steps[i].event_number, steps[i].subevent);
      if (first_claim + i < claims.size()) begin
        expect_equal({name, " stream"}, claims[first_claim + i].stream, int'(steps[i].peripheral));
        expect_equal({name, " frame"}, claims[first_claim + i].frame, steps[i].number / bn);
        expect_equal({name, " burst"}, claims[first_claim + i].burst, steps[i].number % bn);
      end
      if (steps[i].duplicate) begin
        duplicates++;
      end else if (filed < eops.size()) begin
        expect_equal({name, " end stream"}, eops[filed].stream, int'(steps[i].peripheral));
        expect_equal({name, " end counter"}, eops[filed].counter, steps[i].number);
        expect_equal({name, " end crc"}, eops[filed].crc_ok, 1);
        filed++;
      end else begin
        $display("ERROR: %s: %s: end missing", test_name, name);
        errors++;
      end
    end
    expect_equal($sformatf("%s ends", round), eops.size() - first_end, filed - first_end);
    expect_equal($sformatf("%s stat duplicate", round), count_duplicate - first_duplicate,
                 duplicates);
  endtask

  // A follower that joins a CIS late, NSE 3, every PDU captured. Senders in
  // step are numbered right from their first PDU, BN 2 FT 2 from event 1183
  // and BN 1 FT 5 from event 1069.
  task automatic test_cis_join_later();
    cis_step_t steps [$];
    begin_test("cis_join_later");
    add_in_step(steps, 2, 1183, 4);
    run_cis_steps("bn 2", steps, 2, 2, 2'b00, 32'd700000);
    steps.delete();
    add_in_step(steps, 1, 1069, 4);
    run_cis_steps("bn 1", steps, 1, 5, 2'b00, 32'd800000);
    end_test();
  endtask

  // BN 2, FT 2, NSE 3, the follower joins at event 1301 while the central is
  // two payloads behind and catches up by one payload per event. Each
  // central PDU is numbered too high by the payloads that it is behind its
  // bound, and from payload 2605, the first sent at its bound, every number
  // is right. The central PDUs of subevent 1 in events 1301 and 1302 are
  // missed, since each would take the bound that the PDU after it needs.
  task automatic test_cis_join_behind();
    cis_step_t steps [$];
    begin_test("cis_join_behind");
    steps.push_back(cis_step(1'b0, 1301, 0, 2600, 2602, 2602));
    steps.push_back(cis_step(1'b1, 1301, 0, 2602, 2601, 2602));
    steps.push_back(cis_step(1'b1, 1301, 1, 2603, 2602, 2603));
    steps.push_back(cis_step(1'b0, 1301, 2, 2602, 2604, 2603));
    steps.push_back(cis_step(1'b0, 1302, 0, 2603, 2604, 2604));
    steps.push_back(cis_step(1'b1, 1302, 0, 2604, 2604, 2604));
    steps.push_back(cis_step(1'b1, 1302, 1, 2605, 2605, 2605));
    steps.push_back(cis_step(1'b0, 1302, 2, 2605, 2606, 2605));
    add_in_step(steps, 2, 1303, 2);
    run_cis_steps("behind", steps, 2, 2, 2'b00, 32'd900000);
    end_test();
  endtask

  // BN 1, NSE 3 from event 0. The peripheral takes central payload 0 in
  // subevent 0, but the central misses the answer and sends payload 0 again
  // in subevent 1, which makes its flow state valid. The peripheral PDU just
  // before it already holds the payload, so the acknowledged flag is set and
  // the peripheral PDU of event 1 steps R past the missed payload 1. Payload
  // 2 is then new, not a copy of 0. Rounds with FT 3 and FT 5 and both SN
  // values of payload 0.
  task automatic test_cis_ack_before_start();
    cis_step_t steps [$];
    begin_test("cis_ack_before_start");
    steps.push_back(cis_step(1'b1, 0, 0, 0, 1, 0));
    steps.push_back(cis_step(1'b0, 0, 1, 0, 0, 0));
    steps.push_back(cis_step(1'b1, 1, 0, 1, 2, 1));
    add_in_step(steps, 1, 2, 4);
    run_cis_steps("ft 3", steps, 1, 3, 2'b00, 32'd1000000);
    run_cis_steps("ft 5", steps, 1, 5, 2'b11, 32'd1100000);
    end_test();
  endtask

  // The mirror for the peripheral: it misses the central PDUs of subevents 0
  // and 1 in event 0 and sends its payload 0 again in subevent 1, after the
  // central PDU that acknowledges it. Its payload 1 of event 1 is missed, and
  // the central PDU of subevent 1 that acknowledges it steps R to 1.
  task automatic test_cis_ack_peripheral();
    cis_step_t steps [$];
    begin_test("cis_ack_peripheral");
    steps.push_back(cis_step(1'b0, 0, 1, 0, 1, 0));
    steps.push_back(cis_step(1'b1, 0, 1, 0, 0, 0));
    steps.push_back(cis_step(1'b0, 1, 1, 1, 2, 1));
    add_in_step(steps, 1, 2, 4);
    run_cis_steps("ft 3", steps, 1, 3, 2'b00, 32'd1200000);
    end_test();
  endtask

  // BN 1, FT 3, NSE 3 from event 40. The central sends payload 0 again up to
  // subevent 2, and only the peripheral PDU of subevent 0 is captured, which
  // is not the one just before. The flag stays 0, so the step past payload
  // 41 is lost: payload 42 is taken as a copy of 40 and dropped as a
  // duplicate, and later payloads are numbered two too low.
  task automatic test_cis_ack_not_adjacent();
    cis_step_t steps [$];
    begin_test("cis_ack_not_adjacent");
    steps.push_back(cis_step(1'b1, 40, 0, 40, 41, 40));
    steps.push_back(cis_step(1'b0, 40, 2, 40, 40, 40));
    steps.push_back(cis_step(1'b1, 41, 0, 41, 42, 41));
    for (int e = 42; e < 47; e++) begin
      steps.push_back(cis_step(1'b0, e, 0, e, e, e - 2, e == 42));
      steps.push_back(cis_step(1'b1, e, 0, e, e + 1, e));
    end
    run_cis_steps("ft 3", steps, 1, 3, 2'b00, 32'd1300000);
    end_test();
  endtask

  // BN 1, FT 3, NSE 3 from event 60. The central misses every peripheral PDU
  // of event 60 and sends payload 60 again in subevent 0 of event 61, its
  // first captured PDU, one payload behind. The peripheral PDU of subevent 2
  // of event 60 holds the payload, but it belongs to the event before, so
  // the flag stays 0. Payload 60 takes the bound 61, payload 62 is a copy of
  // it, and later payloads are numbered one too low.
  task automatic test_cis_ack_subevent_zero();
    cis_step_t steps [$];
    begin_test("cis_ack_subevent_zero");
    steps.push_back(cis_step(1'b1, 60, 2, 60, 61, 60));
    steps.push_back(cis_step(1'b0, 61, 0, 60, 60, 61));
    steps.push_back(cis_step(1'b1, 61, 1, 61, 62, 61));
    for (int e = 62; e < 67; e++) begin
      steps.push_back(cis_step(1'b0, e, 0, e, e, e - 1, e == 62));
      steps.push_back(cis_step(1'b1, e, 0, e, e + 1, e));
    end
    run_cis_steps("ft 3", steps, 1, 3, 2'b00, 32'd1400000);
    end_test();
  endtask

  // BN 1, FT 4, NSE 3, both senders three payloads behind at the join in
  // event 1500. The follower takes the central payload 1497, numbered at the
  // bound 1500, and misses 1498 to 1500, while the peripheral PDUs that take
  // 1497 to 1499 set the flag and step R to 1502. In subevent 1 of event
  // 1501 the central sends payload 1501 with the SN of R, and the third row
  // clamps it to the bound 1501. The peripheral takes it with a bad CRC and
  // answers with an unchanged NESN. The clamped PDU is no copy and cleared
  // the flag, so that answer leaves R. A kept flag would step R to 1502, and
  // the copy of payload 1501 in event 1502 would be numbered 1502.
  task automatic test_cis_bound_retransmission();
    logic [31:0] saved;
    logic [31:0] start;
    cis_step_t   steps [$];
    bit          forget [7] = '{0, 0, 1, 1, 0, 0, 0};
    int          filed;
    begin_test("cis_bound_retransmission");
    steps.push_back(cis_step(1'b0, 1500, 0, 1497, 1497, 1500));
    steps.push_back(cis_step(1'b1, 1500, 0, 1497, 1498, 1500));
    steps.push_back(cis_step(1'b1, 1500, 1, 1498, 1499, 1500));
    steps.push_back(cis_step(1'b1, 1500, 2, 1499, 1500, 1500));
    steps.push_back(cis_step(1'b0, 1501, 1, 1501, 1501, 1501));
    steps.push_back(cis_step(1'b1, 1501, 1, 1500, 1501, 1501));
    steps.push_back(cis_step(1'b0, 1502, 0, 1501, 1501, 1501, 1'b1));

    saved = u_table.memory[0];
    u_table.memory[0] = cis_word(1'b1, 1'b1, 4, 4, 1, 1);
    reload_streams(4'b0011);
    u_aligner.bursts.delete();
    foreach (steps[i]) begin
      start = 32'(1500000 + 4000 * i);
      set_cis_event(start, 39'(steps[i].event_number), steps[i].subevent);
      // The peripheral PDUs of event 1500 all take its bound, so the aligner
      // model forgets every frame before the second and third. They then end
      // and move R as PDUs of distinct frames would.
      if (forget[i]) begin
        u_aligner.bursts.delete();
      end
      send_one(make_pdu(9 + 2 * steps[i].subevent, AA_CIS,
                        start + (steps[i].peripheral ? 32'd500 : 32'd5),
                        cis_header(steps[i], 2'b00), 6, 8'hF0 + i, INIT_CIS));
    end
    u_table.memory[0] = saved;

    // Claims in order, ends in order except for the duplicate copy
    expect_equal("claims", claims.size(), steps.size());
    filed = 0;
    foreach (steps[i]) begin
      expect_claim(i, int'(steps[i].peripheral), steps[i].number, 0);
      if (!steps[i].duplicate && filed < eops.size()) begin
        expect_equal($sformatf("end %0d stream", filed), eops[filed].stream, int'(steps[i].peripheral));
        expect_equal($sformatf("end %0d counter", filed), eops[filed].counter, steps[i].number);
        expect_equal($sformatf("end %0d crc", filed), eops[filed].crc_ok, 1);
        filed++;
      end
    end
    expect_equal("ends", eops.size(), 6);
    expect_equal("stat duplicate", count_duplicate, 1);
    end_test();
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    errors        = 0;
    failed_tests  = 0;
    now_seen      = 1'b0;
    rst_n         = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    configure();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    expect_equal("now_valid after reset", now_valid, 0);

    test_crc_model();
    test_accept();
    test_crc();
    test_interleave();
    test_address_miss();
    test_window_miss();
    test_bis_position();
    test_cis_numbering();
    test_crc_flow();
    test_bis_burst_number();
    test_bis_wide();
    test_cis_flush_skip();
    test_cis_enable();
    test_cis_floor();
    test_pair_busy();
    test_overflow();
    test_context_six();
    test_context_full();
    test_cis_acks();
    test_refused_crc();
    test_cis_two_missed();
    test_cis_peer_bn();
    test_cis_copy_of_r();
    test_cis_join_later();
    test_cis_join_behind();
    test_cis_ack_before_start();
    test_cis_ack_peripheral();
    test_cis_ack_not_adjacent();
    test_cis_ack_subevent_zero();
    test_cis_bound_retransmission();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors in %0d tests", errors, failed_tests);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
