// =============================================================================
// tb_aligner.sv    Aligner, pool and read-out unit testbench
// =============================================================================

module tb_aligner;

  localparam int S = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  logic [S*2-1:0] cfg_type = '1;
  logic [S-1:0]   stream_load = '0;

  logic        claim_valid = 1'b0;
  logic [4:0]  claim_stream;
  logic [38:0] claim_frame;
  logic [3:0]  claim_burst;
  logic [3:0]  claim_bn;
  logic [1:0]  claim_ahead = '0;
  logic        claim_ack;
  logic        claim_ok;
  logic [4:0]  claim_slot;
  logic [1:0]  claim_reason;

  logic        eop_valid = 1'b0;
  logic [4:0]  eop_slot;
  logic        eop_crc_ok;
  logic [4:0]  eop_stream;
  logic [38:0] eop_counter;
  logic        eop_dir;
  logic [4:0]  eop_key;
  logic [7:0]  eop_len;
  logic [7:0]  eop_hdr;
  logic        eop_enc;
  logic [31:0] eop_ts;

  logic        flush_valid = 1'b0;
  logic [4:0]  flush_stream;
  logic [38:0] flush_frame;

  logic        job_valid;
  logic        job_ready;
  logic [4:0]  job_slot;
  logic [38:0] job_counter;
  logic        job_dir;
  logic [4:0]  job_key;
  logic [7:0]  job_len;
  logic [7:0]  job_hdr;
  logic        job_enc;
  logic        job_type_cis;
  logic        done_valid = 1'b0;
  logic [4:0]  done_slot;
  logic        done_mic_ok;

  logic        dw_valid;
  logic [7:0]  dw_addr;
  logic [31:0] dw_data;
  logic        dj_valid;
  logic [7:0]  dj_addr;
  logic        dr_valid;
  logic [7:0]  dr_addr;
  logic        dr_ready;
  logic [31:0] d_rdata;

  logic        frame_valid;
  logic [4:0]  frame_stream;
  logic [38:0] frame_number;
  logic        frame_flushed;
  logic [3:0]  frame_bn;
  logic [7:0]  frame_received;
  logic [7:0]  frame_mic_fail;
  logic [2:0]  frame_first;
  logic        frame_release;
  logic [2:0]  lookup_burst;
  logic [4:0]  lookup_slot;

  logic [5:0]  free_count;
  logic        stat_mic_fail;
  logic        stat_frame_complete;
  logic        stat_frame_flushed;

  logic        pw_valid = 1'b0;
  logic [4:0]  pw_slot;
  logic [5:0]  pw_word;
  logic [31:0] pw_data;
  logic [3:0]  pw_mask;

  logic        rr_valid;
  logic [4:0]  rr_slot;
  logic [5:0]  rr_word;
  logic        rr_ready;
  logic [63:0] rr_data;
  logic [127:0] cr_data;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic [3:0]   p0_en;
  logic [3:0]   p0_we;
  logic [15:0]  p0_wmask;
  logic [35:0]  p0_addr;
  logic [127:0] p0_wdata;
  logic [3:0]   p1_en;
  logic [35:0]  p1_addr;
  logic [127:0] p1_rdata;
  logic         desc_p0_en;
  logic         desc_p0_we;
  logic [3:0]   desc_p0_wmask;
  logic [7:0]   desc_p0_addr;
  logic [31:0]  desc_p0_wdata;
  logic         desc_p1_en;
  logic [7:0]   desc_p1_addr;
  logic [31:0]  desc_p1_rdata;

  isf_aligner #(.N_STREAMS(S)) u_aligner (.*);

  isf_pool u_pool (
    .clk, .rst_n,
    .pw_valid, .pw_slot, .pw_word, .pw_data, .pw_mask,
    .cr_valid(1'b0), .cr_slot(5'd0), .cr_block(4'd0), .cr_data,
    .cw_valid(1'b0), .cw_slot(5'd0), .cw_block(4'd0), .cw_data(128'd0), .cw_mask(16'd0),
    .rr_valid, .rr_slot, .rr_word, .rr_ready, .rr_data,
    .dw_valid, .dw_addr, .dw_data, .dj_valid, .dj_addr, .dr_valid, .dr_addr, .dr_ready, .d_rdata,
    .p0_en, .p0_we, .p0_wmask, .p0_addr, .p0_wdata, .p0_rdata(128'd0), .p1_en, .p1_addr, .p1_rdata,
    .desc_p0_en, .desc_p0_we, .desc_p0_wmask, .desc_p0_addr, .desc_p0_wdata, .desc_p0_rdata(32'd0),
    .desc_p1_en, .desc_p1_addr, .desc_p1_rdata
  );

  isf_readout u_readout (.*);

  for (genvar bank = 0; bank < 4; bank++) begin : g_pay
    sram_model #(.DEPTH(512), .AW(9)) u_pay (
      .clk,
      .p0_en(p0_en[bank]), .p0_we(p0_we[bank]), .p0_wmask(p0_wmask[bank*4 +: 4]),
      .p0_addr(p0_addr[bank*9 +: 9]), .p0_wdata(p0_wdata[bank*32 +: 32]),
      .p1_en(p1_en[bank]), .p1_addr(p1_addr[bank*9 +: 9]), .p1_rdata(p1_rdata[bank*32 +: 32])
    );
  end

  sram_model #(.DEPTH(256), .AW(8)) u_desc (
    .clk,
    .p0_en(desc_p0_en), .p0_we(desc_p0_we), .p0_wmask(desc_p0_wmask), .p0_addr(desc_p0_addr),
    .p0_wdata(desc_p0_wdata), .p1_en(desc_p1_en), .p1_addr(desc_p1_addr), .p1_rdata(desc_p1_rdata)
  );

  // ===========================================================================
  // Test control
  // ===========================================================================

  string test_name;
  string broken;
  int    errors = 0;

  function automatic bit wrong(string name);
    return broken == name;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t %s: %s", $time, test_name, message);
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // ===========================================================================
  // CCM stand-in
  // ===========================================================================

  // Results are held back while ccm_hold is set, and mic_plan gives each
  // slot's MIC outcome.
  logic        ccm_hold = 1'b0;
  logic        mic_plan [32];
  int          ccm_delay = 6;
  logic [4:0]  ccm_queue [$];
  logic [38:0] job_seen_counter [32];
  int          jobs_seen = 0;

  initial begin
    for (int i = 0; i < 32; i++) begin
      mic_plan[i] = 1'b1;
    end
  end

  assign job_ready = 1'b1;

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      ccm_queue.push_back(job_slot);
      job_seen_counter[job_slot] = job_counter;
      jobs_seen++;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #1;
      done_valid = 1'b0;
      if (ccm_queue.size() != 0 && !ccm_hold) begin
        step(ccm_delay);
        while (ccm_hold) step();
        done_slot   = ccm_queue.pop_front();
        done_mic_ok = mic_plan[done_slot];
        done_valid  = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Drivers
  // ===========================================================================

  task automatic claim(input int stream, input longint frame, input int burst, input int bn,
                       output bit ok, output int slot, output int reason);
    claim_valid  = 1'b1;
    claim_stream = 5'(stream);
    claim_frame  = 39'(frame);
    claim_burst  = 4'(burst);
    claim_bn     = 4'(bn);
    step();
    claim_valid = 1'b0;
    if (!claim_ack) fail("claim not answered in the next cycle");
    ok     = claim_ok;
    slot   = claim_slot;
    reason = claim_reason;
    step(2);
  endtask

  function automatic logic [7:0] payload_byte(int seed, int i);
    return 8'(seed * 13 + i * 7 + 1);
  endfunction

  task automatic write_payload(int slot, int length, int seed);
    for (int w = 0; w < (length + 3) / 4; w++) begin
      pw_valid = 1'b1;
      pw_slot  = 5'(slot);
      pw_word  = 6'(w);
      pw_mask  = 4'hF;
      for (int b = 0; b < 4; b++) begin
        pw_data[b*8 +: 8] = payload_byte(seed, w * 4 + b);
      end
      step();
    end
    pw_valid = 1'b0;
  endtask

  task automatic end_of_pdu(int slot, bit crc_ok, int stream, longint counter, int length,
                            bit encrypted, int header, int timestamp);
    eop_valid   = 1'b1;
    eop_slot    = 5'(slot);
    eop_crc_ok  = crc_ok;
    eop_stream  = 5'(stream);
    eop_counter = 39'(counter);
    eop_dir     = 1'b0;
    eop_key     = 5'd3;
    eop_len     = 8'(length);
    eop_hdr     = 8'(header);
    eop_enc     = encrypted;
    eop_ts      = 32'(timestamp);
    step();
    eop_valid = 1'b0;
    step(2);
  endtask

  task automatic flush(int stream, longint frame);
    flush_valid  = 1'b1;
    flush_stream = 5'(stream);
    flush_frame  = 39'(frame);
    step();
    flush_valid = 1'b0;
  endtask

  // A whole PDU: claim, payload, end, with the expectation recorded.
  typedef struct {
    int     burst;
    int     length;
    bit     encrypted;
    int     header;
    longint counter;
    int     seed;
  } pdu_t;

  task automatic send_pdu(input int stream, input longint frame, input int burst, input int bn,
                          input bit crc_ok, input int length, input bit encrypted, input int seed,
                          input int timestamp, output bit ok, output int slot, output int reason);
    claim(stream, frame, burst, bn, ok, slot, reason);
    if (ok) begin
      write_payload(slot, length, seed);
      end_of_pdu(slot, crc_ok, stream, frame * bn + burst, length, encrypted, seed & 8'hFF, timestamp);
    end
  endtask

  // ===========================================================================
  // Expected frames and collector
  // ===========================================================================

  typedef struct {
    logic [3:0]  user;
    logic [7:0]  keep;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t expected [S][$];
  int    expected_frames [S];
  beat_t frame_beats [$];
  int    frames_seen = 0;

  task automatic expect_frame(int stream, longint frame, bit flushed, int bn, logic [7:0] received,
                              logic [7:0] mic_failed, int timestamp, pdu_t pdus [$]);
    beat_t beat;
    int    count;
    beat = '{4'h1, 8'hFF, 1'b0, {32'(timestamp), mic_failed, received, 4'(bn), 3'd0, flushed, 3'd0, 5'(stream)}};
    expected[stream].push_back(beat);
    beat = '{4'h2, 8'hFF, pdus.size() == 0, {25'd0, 39'(frame)}};
    expected[stream].push_back(beat);
    foreach (pdus[p]) begin
      int payload_length;
      payload_length = pdus[p].encrypted ? pdus[p].length - 4 : pdus[p].length;
      count = (payload_length + 7) / 8;
      beat = '{4'h3, 8'hFF, p == pdus.size() - 1 && count == 0,
               {1'b0, 39'(pdus[p].counter), 8'(pdus[p].header), 8'(payload_length), 5'd0, 3'(pdus[p].burst)}};
      expected[stream].push_back(beat);
      for (int k = 0; k < count; k++) begin
        logic [63:0] data;
        int          bytes;
        bytes = (k == count - 1 && payload_length % 8 != 0) ? payload_length % 8 : 8;
        for (int b = 0; b < 8; b++) begin
          data[b*8 +: 8] = payload_byte(pdus[p].seed, k * 8 + b);
        end
        beat = '{4'h4, 8'(~(9'h1FF << bytes)), p == pdus.size() - 1 && k == count - 1, data};
        expected[stream].push_back(beat);
      end
    end
    expected_frames[stream]++;
  endtask

  bit backpressure = 1'b0;
  bit stall = 1'b0;

  always @(posedge clk) begin
    if (stall) begin
      m_axis_tready <= 1'b0;
    end else if (backpressure) begin
      m_axis_tready <= ($urandom_range(0, 2) == 0);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      frame_beats.push_back('{m_axis_tuser, m_axis_tkeep, m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast) begin
        check_frame();
      end
    end
  end

  // tvalid must hold with stable data until the beat is taken, except
  // across a reset
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(m_axis_tvalid && m_axis_tdata == held_data)) begin
      fail("beat changed under back-pressure");
    end
    held_valid <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_data  <= m_axis_tdata;
  end

  function automatic void check_frame();
    int stream;
    stream = int'(frame_beats[0].data[4:0]);
    frames_seen++;
    if (expected[stream].size() == 0) begin
      fail($sformatf("unexpected frame of stream %0d", stream));
    end
    foreach (frame_beats[i]) begin
      beat_t want;
      if (expected[stream].size() == 0) begin
        fail("frame longer than expected");
        break;
      end
      want = expected[stream].pop_front();
      for (int b = 0; b < 8; b++) begin
        if (!frame_beats[i].keep[b]) begin
          frame_beats[i].data[b*8 +: 8] = '0;
          want.data[b*8 +: 8] = '0;
        end
      end
      if (frame_beats[i] != want) begin
        fail($sformatf("stream %0d beat %0d: got %h %h %b %h, expected %h %h %b %h", stream, i,
             frame_beats[i].user, frame_beats[i].keep, frame_beats[i].last, frame_beats[i].data,
             want.user, want.keep, want.last, want.data));
      end
    end
    frame_beats.delete();
  endfunction

  task automatic drain_and_check(int cycles = 600);
    step(cycles);
    for (int s = 0; s < S; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("stream %0d: %0d expected beats never seen", s, expected[s].size()));
        expected[s].delete();
      end
    end
  endtask

  // statistics
  int mic_failures = 0;
  int frames_complete = 0;
  int frames_flushed = 0;

  always @(posedge clk) begin
    mic_failures    <= mic_failures + int'(stat_mic_fail);
    frames_complete <= frames_complete + int'(stat_frame_complete);
    frames_flushed  <= frames_flushed + int'(stat_frame_flushed);
  end

  task automatic check_value(string what, longint got, longint want);
    if (got != want) begin
      fail($sformatf("%s: got %0d, expected %0d", what, got, want));
    end
  endtask

  // moves of held frames, by the number of frames they moved
  int moves_one = 0;
  int moves_two = 0;

  always @(posedge clk) begin
    if (rst_n && u_aligner.write_move) begin
      if (u_aligner.write_enter_second) begin
        moves_two++;
      end else begin
        moves_one++;
      end
    end
  end

  function automatic int held_frames();
    int count;
    count = 0;
    for (int s = 0; s < S; s++) begin
      count += $countones(u_aligner.stream_held[s]);
    end
    return count;
  endfunction

  // Every lane operation selects the record of its own stream alone. The
  // check samples on the falling edge, so that its line comes out before the
  // aligner's own assertions stop the run at the next rising edge.
  always @(negedge clk) begin
    if (rst_n && u_aligner.op_kind != 3'd0 && u_aligner.op_select != S'(1) << u_aligner.op_stream) begin
      fail($sformatf("operation %0d of stream %0d selects records %b", u_aligner.op_kind,
                     u_aligner.op_stream, u_aligner.op_select));
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================

  bit     ok;
  int     slot;
  int     reason;
  int     slots [$];
  pdu_t   pdus [$];

  // accept, duplicate, late and overflow answers
  task automatic test_claim_answers();
    send_pdu(1, 100, 0, 2, 1'b1, 12, 1'b0, 1, 1000, ok, slot, reason);
    check_value("first claim ok", ok, 1);
    claim(1, 100, 0, 2, ok, slot, reason);
    check_value("duplicate ok", ok, 0);
    check_value("duplicate reason", reason, wrong("claim") ? 2 : 1);
    claim(1, 99, 1, 2, ok, slot, reason);
    check_value("late reason", reason, 1);
    step(40);
    pdus = '{'{0, 12, 1'b0, 1, 200, 1}};
    expect_frame(1, 100, 1'b1, 2, 8'b01, 8'b00, 1000, pdus);
    flush(1, 100);
    drain_and_check();
  endtask

  // a CRC failure frees the slot and a good copy is kept
  task automatic test_crc_release();
    int at_start;
    at_start = free_count;
    send_pdu(2, 7, 0, 1, 1'b0, 20, 1'b0, 2, 500, ok, slot, reason);
    step(4);
    check_value("slot back after CRC failure", free_count, at_start);
    send_pdu(2, 7, 0, 1, 1'b1, 20, 1'b0, 3, 600, ok, slot, reason);
    check_value("good copy accepted", ok, wrong("crc") ? 0 : 1);
    pdus = '{'{0, 20, 1'b0, 3, 7, 3}};
    expect_frame(2, 7, 1'b0, 1, 8'b1, 8'b0, 600, pdus);
    drain_and_check();
  endtask

  // a MIC failure frees the slot, and a later good copy is kept
  task automatic test_mic_release();
    send_pdu(3, 40, 1, 2, 1'b1, 24, 1'b1, 4, 700, ok, slot, reason);
    mic_plan[slot] = 1'b0;
    step(30);
    check_value("MIC failures", mic_failures, 1);
    mic_plan[slot] = 1'b1;
    send_pdu(3, 40, 1, 2, 1'b1, 24, 1'b1, 5, 800, ok, slot, reason);
    check_value("good copy after MIC failure", ok, wrong("mic") ? 0 : 1);
    send_pdu(3, 40, 0, 2, 1'b1, 9, 1'b1, 6, 900, ok, slot, reason);
    pdus = '{'{0, 9, 1'b1, 6, 80, 6}, '{1, 24, 1'b1, 5, 81, 5}};
    expect_frame(3, 40, 1'b0, 2, 8'b11, 8'b10, 800, pdus);
    drain_and_check();
  endtask

  // all bursts received closes the frame without a flush
  task automatic test_frame_complete();
    int at_start;
    at_start = frames_complete;
    send_pdu(4, 3, 2, 3, 1'b1, 30, 1'b0, 7, 1100, ok, slot, reason);
    send_pdu(4, 3, 0, 3, 1'b1, 0, 1'b0, 8, 1200, ok, slot, reason);
    send_pdu(4, 3, 1, 3, 1'b1, 17, 1'b1, 9, 1300, ok, slot, reason);
    pdus = '{'{0, 0, 1'b0, 8, 9, 8}, '{1, 17, 1'b1, 9, 10, 9}, '{2, 30, 1'b0, 7, 11, 7}};
    expect_frame(4, 3, 1'b0, 3, 8'b111, 8'b0, wrong("complete") ? 1200 : 1100, pdus);
    drain_and_check();
    check_value("frames complete", frames_complete - at_start, 1);
  endtask

  // a flush closes the frame while one PDU is in the CCM, which is then freed
  task automatic test_flush_in_ccm();
    int at_start;
    at_start = free_count;
    send_pdu(5, 60, 0, 2, 1'b1, 16, 1'b0, 10, 1400, ok, slot, reason);
    step(30);
    ccm_hold = 1'b1;
    send_pdu(5, 60, 1, 2, 1'b1, 16, 1'b0, 11, 1500, ok, slot, reason);
    step(20);
    pdus = '{'{0, 16, 1'b0, 10, 120, 10}};
    expect_frame(5, 60, 1'b1, 2, 8'b01, 8'b0, 1400, pdus);
    flush(5, 60);
    step(60);
    ccm_hold = 1'b0;
    drain_and_check();
    check_value("slots back after flush", free_count, wrong("flush") ? at_start - 1 : at_start);
  endtask

  // two open frames, then a claim for F+2 flushes F
  task automatic test_two_frames();
    send_pdu(6, 10, 0, 2, 1'b1, 8, 1'b0, 12, 2000, ok, slot, reason);
    send_pdu(6, 11, 1, 2, 1'b1, 8, 1'b0, 13, 2100, ok, slot, reason);
    step(30);
    pdus = '{'{0, 8, 1'b0, 12, 20, 12}};
    expect_frame(6, 10, 1'b1, 2, 8'b01, 8'b0, 2000, pdus);
    send_pdu(6, 12, 0, 2, 1'b1, 8, 1'b0, 14, 2200, ok, slot, reason);
    check_value("claim for F+2", ok, 1);
    claim(6, 10, 1, 2, ok, slot, reason);
    check_value("F is late now", reason, wrong("two") ? 0 : 1);
    step(30);
    pdus = '{'{1, 8, 1'b0, 13, 23, 13}};
    expect_frame(6, 11, 1'b1, 2, 8'b10, 8'b0, 2100, pdus);
    pdus = '{'{0, 8, 1'b0, 14, 24, 14}};
    expect_frame(6, 12, 1'b1, 2, 8'b01, 8'b0, 2200, pdus);
    flush(6, 12);
    drain_and_check();
  endtask

  // random back-pressure on long frames
  task automatic test_backpressure();
    backpressure = 1'b1;
    for (int f = 0; f < 3; f++) begin
      send_pdu(7, 200 + f, 0, 2, 1'b1, 251, 1'b1, 20 + f, 3000 + f, ok, slot, reason);
      send_pdu(7, 200 + f, 1, 2, 1'b1, 61, 1'b0, 30 + f, 3100 + f, ok, slot, reason);
      pdus = '{'{0, 251, 1'b1, 20 + f, 2 * (200 + f), 20 + f}, '{1, 61, 1'b0, 30 + f, 2 * (200 + f) + 1, 30 + f}};
      expect_frame(7, 200 + f, 1'b0, 2, 8'b11, 8'b0, wrong("backpressure") ? 0 : 3000 + f, pdus);
    end
    drain_and_check(3000);
    backpressure = 1'b0;
  endtask

  // the pool runs out, then recovers after read-out
  task automatic test_exhaustion();
    int accepted;
    accepted = 0;
    ccm_hold = 1'b1;
    slots.delete();
    for (int i = 0; i < 33; i++) begin
      claim(8 + i % 8, 300, i / 8, 5, ok, slot, reason);
      if (ok) begin
        accepted++;
        write_payload(slot, 4, 40 + i);
        end_of_pdu(slot, 1'b1, 8 + i % 8, 300 * 5 + i / 8, 4, 1'b0, 40 + i, 4000 + i);
      end else begin
        check_value("overflow reason", reason, 2);
      end
    end
    check_value("slots taken", accepted, wrong("exhaust") ? 33 : 32);
    check_value("free count", free_count, 0);
    ccm_hold = 1'b0;
    step(600);
    for (int s = 8; s < 16; s++) begin
      pdus.delete();
      for (int b = 0; b < 5; b++) begin
        int i;
        i = b * 8 + (s - 8);
        if (i < 32) begin
          pdus.push_back('{b, 4, 1'b0, 40 + i, 300 * 5 + b, 40 + i});
        end
      end
      expect_frame(s, 300, 1'b1, 5, 8'b01111, 8'b0, 4000 + (s - 8), pdus);
      flush(s, 300);
      step(2);
    end
    drain_and_check(2000);
    check_value("free count after read-out", free_count, 32);
  endtask

  // claims on one stream in consecutive cycles, each reading the record that
  // the one before it left in the write stage
  task automatic test_back_to_back();
    int bursts [5];
    bit answers [5];
    int taken [5];
    bursts = '{0, 1, 0, 1, 1};
    for (int i = 0; i < 5; i++) begin
      claim_valid  = 1'b1;
      claim_stream = 5'd0;
      claim_frame  = 39'd500;
      claim_burst  = 4'(bursts[i]);
      claim_bn     = 4'd2;
      step();
      if (!claim_ack) fail("claim not answered in the next cycle");
      answers[i] = claim_ok;
      taken[i]   = claim_slot;
    end
    claim_valid = 1'b0;
    step(2);
    check_value("first claim of burst 0", answers[0], 1);
    check_value("first claim of burst 1", answers[1], 1);
    check_value("second claim of burst 0", answers[2], 0);
    check_value("second claim of burst 1", answers[3], 0);
    check_value("third claim of burst 1", answers[4], wrong("bypass") ? 1 : 0);
    write_payload(taken[0], 10, 50);
    end_of_pdu(taken[0], 1'b1, 0, 1000, 10, 1'b0, 50, 5000);
    write_payload(taken[1], 14, 51);
    end_of_pdu(taken[1], 1'b1, 0, 1001, 14, 1'b0, 51, 5100);
    pdus = '{'{0, 10, 1'b0, 50, 1000, 50}, '{1, 14, 1'b0, 51, 1001, 51}};
    expect_frame(0, 500, 1'b0, 2, 8'b11, 8'b0, 5000, pdus);
    drain_and_check();
    check_value("free count after back-to-back claims", free_count, 32);
  endtask

  // two streams reloaded in one cycle send their open frames, and a reloaded
  // stream opens again at the next claim
  task automatic test_reload();
    send_pdu(0, 501, 1, 2, 1'b1, 6, 1'b0, 52, 5200, ok, slot, reason);
    send_pdu(12, 302, 0, 2, 1'b1, 7, 1'b0, 53, 5300, ok, slot, reason);
    step(30);
    pdus = '{'{1, 6, 1'b0, 52, 1003, 52}};
    expect_frame(0, 501, 1'b1, 2, wrong("reload") ? 8'b01 : 8'b10, 8'b0, 5200, pdus);
    pdus = '{'{0, 7, 1'b0, 53, 604, 53}};
    expect_frame(12, 302, 1'b1, 2, 8'b01, 8'b0, 5300, pdus);
    stream_load = S'(1) | (S'(1) << 12);
    step();
    stream_load = '0;
    step(10);
    send_pdu(0, 600, 0, 1, 1'b1, 5, 1'b0, 54, 5400, ok, slot, reason);
    check_value("claim after reload", ok, 1);
    pdus = '{'{0, 5, 1'b0, 54, 600, 54}};
    expect_frame(0, 600, 1'b0, 1, 8'b1, 8'b0, 5400, pdus);
    drain_and_check();
    check_value("free count after reload", free_count, 32);
  endtask

  // two flush requests queued behind claims, then served in consecutive cycles
  task automatic test_flush_queue();
    send_pdu(1, 101, 0, 2, 1'b1, 8, 1'b0, 55, 5500, ok, slot, reason);
    send_pdu(2, 8, 1, 2, 1'b1, 8, 1'b0, 56, 5600, ok, slot, reason);
    step(30);
    pdus = '{'{0, 8, 1'b0, 55, 202, 55}};
    expect_frame(1, 101, 1'b1, 2, 8'b01, 8'b0, 5500, pdus);
    pdus = '{'{1, 8, 1'b0, 56, 17, 56}};
    expect_frame(2, 8, 1'b1, 2, wrong("queue") ? 8'b01 : 8'b10, 8'b0, 5600, pdus);
    fork
      begin
        flush(1, 101);
        flush(2, 8);
      end
      begin
        // late claims hold the lane for three cycles
        claim_valid  = 1'b1;
        claim_stream = 5'd0;
        claim_frame  = 39'd10;
        claim_burst  = 4'd0;
        claim_bn     = 4'd1;
        step(3);
        claim_valid = 1'b0;
      end
    join
    drain_and_check();
    check_value("free count after flushes", free_count, 32);
  endtask

  // ===========================================================================
  // Read-out stall
  // ===========================================================================

  // Streams 8 to 15 each open a frame with one of its two bursts while the
  // queue is empty, and their flushes fill the queue once the read-out has
  // stopped.
  int fill_frame = 5000;

  task automatic fill_open();
    for (int s = 8; s < S; s++) begin
      send_pdu(s, fill_frame, 0, 2, 1'b1, 4, 1'b0, 60 + s, 7000 + s, ok, slot, reason);
      if (!ok) fail("claim of a filling frame refused");
    end
  endtask

  task automatic fill_close();
    step(60);
    stall = 1'b1;
    step(2);
    for (int s = 8; s < S; s++) begin
      pdus = '{'{0, 4, 1'b0, 60 + s, 2 * fill_frame, 60 + s}};
      expect_frame(s, fill_frame, 1'b1, 2, 8'b01, 8'b0, 7000 + s, pdus);
      flush(s, fill_frame);
    end
    step(10);
    check_value("frame queue full", u_aligner.queue_count, 8);
    fill_frame += 10;
  endtask

  // base of a stream set to the given frame
  task automatic rebase(int stream, longint frame);
    flush(stream, frame - 1);
    step(2);
  endtask

  // read-out runs until the given number of frames has been sent
  task automatic release_frames(int count);
    int target;
    target = frames_seen + count;
    stall = 1'b0;
    while (frames_seen < target) step();
    stall = 1'b1;
  endtask

  // A frame that completes against a full queue is held, and its flush,
  // arriving later, finds it closed, so it is sent complete.
  task automatic test_held_complete();
    int at_start;
    at_start = frames_complete;
    fill_open();
    rebase(1, 6000);
    fill_close();
    send_pdu(1, 6000, 0, 2, 1'b1, 10, 1'b0, 70, 7100, ok, slot, reason);
    send_pdu(1, 6000, 1, 2, 1'b1, 12, 1'b1, 71, 7200, ok, slot, reason);
    step(40);
    check_value("frame held", u_aligner.stream_held[1] != 2'b00, 1);
    flush(1, 6000);
    step(10);
    pdus = '{'{0, 10, 1'b0, 70, 12000, 70}, '{1, 12, 1'b1, 71, 12001, 71}};
    expect_frame(1, 6000, wrong("held") ? 1'b1 : 1'b0, 2, 8'b11, 8'b0, 7100, pdus);
    stall = 1'b0;
    drain_and_check(2000);
    check_value("frames complete", frames_complete - at_start, 1);
    check_value("free count after the held frame", free_count, 32);
  endtask

  // Ten flushes in consecutive cycles against a full queue, each closing a
  // frame or nothing, leave the flush queue at the speed of the lane.
  task automatic test_flush_burst();
    fill_open();
    for (int s = 0; s < 8; s++) begin
      rebase(s, 6100);
      send_pdu(s, 6100, 0, 2, 1'b1, 6, 1'b0, 80 + s, 7300 + s, ok, slot, reason);
      send_pdu(s, 6101, 0, 2, 1'b1, 6, 1'b0, 90 + s, 7400 + s, ok, slot, reason);
    end
    fill_close();
    for (int s = 0; s < 8; s++) begin
      pdus = '{'{0, 6, 1'b0, 80 + s, 12200, 80 + s}};
      expect_frame(s, 6100, 1'b1, 2, 8'b01, 8'b0, 7300 + s, pdus);
      flush(s, 6100);
    end
    for (int s = 0; s < 2; s++) begin
      pdus = '{'{0, 6, 1'b0, 90 + s, 12202, 90 + s}};
      expect_frame(s, 6101, 1'b1, 2, 8'b01, 8'b0, 7400 + s, pdus);
      flush(s, 6101);
    end
    step(4);
    check_value("flush queue drained during the stall", u_aligner.flush_count, wrong("fifo") ? 1 : 0);
    check_value("frames held", held_frames(), 10);
    stall = 1'b0;
    step(20);
    for (int s = 2; s < 8; s++) begin
      pdus = '{'{0, 6, 1'b0, 90 + s, 12202, 90 + s}};
      expect_frame(s, 6101, 1'b1, 2, 8'b01, 8'b0, 7400 + s, pdus);
      flush(s, 6101);
    end
    drain_and_check(3000);
    check_value("free count after the flush burst", free_count, 32);
  endtask

  // While stream 3 holds frame F, claims that would open F+2 or F+3 are
  // refused as slot overflows and a claim into the open F+1 is taken, and
  // the frame that it completes is held as well.
  task automatic test_refused_claim();
    fill_open();
    rebase(3, 6200);
    send_pdu(3, 6200, 0, 2, 1'b1, 8, 1'b0, 100, 7500, ok, slot, reason);
    send_pdu(3, 6201, 0, 2, 1'b1, 8, 1'b0, 101, 7600, ok, slot, reason);
    fill_close();
    flush(3, 6200);
    step(4);
    check_value("frame held", u_aligner.stream_held[3] != 2'b00, 1);
    claim(3, 6202, 0, 2, ok, slot, reason);
    check_value("claim opening F+2", ok, wrong("refuse") ? 1 : 0);
    check_value("claim opening F+2 reason", reason, 2);
    claim(3, 6203, 0, 2, ok, slot, reason);
    check_value("claim opening F+3", ok, 0);
    check_value("claim opening F+3 reason", reason, 2);
    claim(3, 6200, 1, 2, ok, slot, reason);
    check_value("claim for the held frame reason", reason, 1);
    send_pdu(3, 6201, 1, 2, 1'b1, 8, 1'b0, 102, 7700, ok, slot, reason);
    check_value("claim into the open frame", ok, 1);
    step(40);
    check_value("both frames held", u_aligner.stream_held[3], 2'b11);
    pdus = '{'{0, 8, 1'b0, 100, 12400, 100}};
    expect_frame(3, 6200, 1'b1, 2, 8'b01, 8'b0, 7500, pdus);
    pdus = '{'{0, 8, 1'b0, 101, 12402, 101}, '{1, 8, 1'b0, 102, 12403, 102}};
    expect_frame(3, 6201, 1'b0, 2, 8'b11, 8'b0, 7600, pdus);
    stall = 1'b0;
    drain_and_check(2000);
    send_pdu(3, 6202, 0, 1, 1'b1, 8, 1'b0, 103, 7800, ok, slot, reason);
    check_value("claim after the move", ok, 1);
    pdus = '{'{0, 8, 1'b0, 103, 6202, 103}};
    expect_frame(3, 6202, 1'b0, 1, 8'b1, 8'b0, 7800, pdus);
    drain_and_check();
    check_value("free count after the refused claims", free_count, 32);
  endtask

  // Streams 4 and 5 hold two frames each. One release moves one frame, and
  // two releases while claims hold the lane let one move take two frames.
  task automatic test_move();
    int ones;
    int twos;
    fill_open();
    for (int s = 4; s < 6; s++) begin
      rebase(s, 6300);
      send_pdu(s, 6300, 0, 2, 1'b1, 5, 1'b0, 110 + s, 7900 + s, ok, slot, reason);
      send_pdu(s, 6301, 1, 2, 1'b1, 5, 1'b0, 120 + s, 8000 + s, ok, slot, reason);
    end
    rebase(6, 6300);
    fill_close();
    for (int s = 4; s < 6; s++) begin
      pdus = '{'{0, 5, 1'b0, 110 + s, 12600, 110 + s}};
      expect_frame(s, 6300, 1'b1, 2, 8'b01, 8'b0, 7900 + s, pdus);
      pdus = '{'{1, 5, 1'b0, 120 + s, 12603, 120 + s}};
      expect_frame(s, 6301, 1'b1, 2, 8'b10, 8'b0, 8000 + s, pdus);
      flush(s, 6301);
    end
    step(4);
    check_value("stream 4 holds two frames", u_aligner.stream_held[4], 2'b11);
    check_value("stream 5 holds two frames", u_aligner.stream_held[5], 2'b11);
    ones = moves_one;
    twos = moves_two;

    // room for one
    release_frames(1);
    step(10);
    check_value("moves of one frame", moves_one - ones, 1);
    check_value("moves of two frames", moves_two - twos, 0);
    check_value("frames held after one release", held_frames(), 3);
    check_value("frame queue full again", u_aligner.queue_count, 8);

    // room for two
    claim_valid  = 1'b1;
    claim_stream = 5'd6;
    claim_frame  = 39'd10;
    claim_burst  = 4'd0;
    claim_bn     = 4'd1;
    release_frames(2);
    step(2);
    check_value("no move while the lane is busy", moves_one - ones + moves_two - twos, 1);
    claim_valid = 1'b0;
    step(10);
    check_value("moves of two frames", moves_two - twos, wrong("move") ? 0 : 1);
    check_value("frames held after two releases", held_frames(), 1);
    check_value("frame queue full after the move", u_aligner.queue_count, 8);
    stall = 1'b0;
    drain_and_check(3000);
    check_value("frames held after the read-out", held_frames(), 0);
    check_value("free count after the moves", free_count, 32);
  endtask

  // A reload closes the open frame beside a held one, both are held, and
  // the stream refuses to open again until they have moved.
  task automatic test_reload_held();
    fill_open();
    rebase(7, 6400);
    send_pdu(7, 6400, 0, 2, 1'b1, 7, 1'b0, 130, 8100, ok, slot, reason);
    send_pdu(7, 6401, 0, 2, 1'b1, 7, 1'b0, 131, 8200, ok, slot, reason);
    fill_close();
    flush(7, 6400);
    stream_load = S'(1) << 7;
    step();
    stream_load = '0;
    step(10);
    check_value("both frames held", u_aligner.stream_held[7], 2'b11);
    check_value("stream closed by the reload", u_aligner.stream_open[7], 0);
    claim(7, 6500, 0, 1, ok, slot, reason);
    check_value("claim while held after the reload", ok, wrong("reloadheld") ? 1 : 0);
    check_value("claim while held after the reload reason", reason, 2);
    pdus = '{'{0, 7, 1'b0, 130, 12800, 130}};
    expect_frame(7, 6400, 1'b1, 2, 8'b01, 8'b0, 8100, pdus);
    pdus = '{'{0, 7, 1'b0, 131, 12802, 131}};
    expect_frame(7, 6401, 1'b1, 2, 8'b01, 8'b0, 8200, pdus);
    stall = 1'b0;
    drain_and_check(2000);
    send_pdu(7, 6500, 0, 1, 1'b1, 7, 1'b0, 132, 8300, ok, slot, reason);
    check_value("claim after the move", ok, 1);
    pdus = '{'{0, 7, 1'b0, 132, 6500, 132}};
    expect_frame(7, 6500, 1'b0, 1, 8'b1, 8'b0, 8300, pdus);
    drain_and_check();
    check_value("free count after the reload", free_count, 32);
  endtask

  // A stream that is not open ignores a flush, so a complete frame of one
  // burst opens it first. The flush waits for that PDU's result, which it
  // would otherwise discard.
  task automatic open_base(int stream, longint frame, int seed, int timestamp);
    pdus = '{'{0, 4, 1'b0, seed, frame - 10, seed}};
    expect_frame(stream, frame - 10, 1'b0, 1, 8'b1, 8'b0, timestamp, pdus);
    send_pdu(stream, frame - 10, 0, 1, 1'b1, 4, 1'b0, seed, timestamp, ok, slot, reason);
    step(100);
    rebase(stream, frame);
  endtask

  // With the queue full and no frame open, claims for B+2 and B+3 close
  // nothing, so they are accepted and open their frames.
  task automatic test_claim_unopened();
    fill_open();

    // stream 0 moved on by a completion, stream 1 by a flush
    open_base(0, 7000, 149, 8690);
    pdus = '{'{0, 4, 1'b0, 150, 7000, 150}};
    expect_frame(0, 7000, 1'b0, 1, 8'b1, 8'b0, 8700, pdus);
    send_pdu(0, 7000, 0, 1, 1'b1, 4, 1'b0, 150, 8700, ok, slot, reason);
    open_base(1, 7010, 151, 8710);
    fill_close();
    check_value("frames held before the claims", held_frames(), 0);

    // B+2 on stream 0
    send_pdu(0, 7003, 0, 2, 1'b1, 6, 1'b0, 152, 8720, ok, slot, reason);
    check_value("claim for B+2 with no open frame", ok, wrong("unopened") ? 0 : 1);
    check_value("claim for B+2 with no open frame reason", reason, 0);
    claim(0, 7003, 0, 2, ok, slot, reason);
    check_value("second copy into the opened B+2 reason", reason, 1);

    // B+3 on stream 1
    send_pdu(1, 7013, 0, 2, 1'b1, 6, 1'b0, 153, 8730, ok, slot, reason);
    check_value("claim for B+3 with no open frame", ok, 1);
    check_value("claim for B+3 with no open frame reason", reason, 0);
    claim(1, 7013, 0, 2, ok, slot, reason);
    check_value("second copy into the opened B+3 reason", reason, 1);

    step(10);
    check_value("frame queue after the claims", u_aligner.queue_count, 8);
    check_value("frames held after the claims", held_frames(), 0);
    pdus = '{'{0, 6, 1'b0, 152, 14006, 152}};
    expect_frame(0, 7003, 1'b1, 2, 8'b01, 8'b0, 8720, pdus);
    pdus = '{'{0, 6, 1'b0, 153, 14026, 153}};
    expect_frame(1, 7013, 1'b1, 2, 8'b01, 8'b0, 8730, pdus);
    step(40);
    stall = 1'b0;
    flush(0, 7003);
    flush(1, 7013);
    drain_and_check(2000);
    check_value("free count after the unopened claims", free_count, 32);
  endtask

  // With room for one frame, a claim for B+3 closes both entries but only
  // one of them is open, so it is accepted and that frame enters the queue.
  task automatic test_claim_single();
    fill_open();

    // stream 2 has B open, stream 3 has B+1 open
    open_base(2, 7110, 154, 8800);
    send_pdu(2, 7110, 0, 2, 1'b1, 5, 1'b0, 155, 8810, ok, slot, reason);
    open_base(3, 7110, 156, 8820);
    send_pdu(3, 7111, 0, 2, 1'b1, 5, 1'b0, 157, 8830, ok, slot, reason);
    fill_close();
    pdus = '{'{0, 5, 1'b0, 155, 14220, 155}};
    expect_frame(2, 7110, 1'b1, 2, 8'b01, 8'b0, 8810, pdus);
    pdus = '{'{0, 5, 1'b0, 157, 14222, 157}};
    expect_frame(3, 7111, 1'b1, 2, 8'b01, 8'b0, 8830, pdus);

    // B open, room for one
    release_frames(1);
    step(10);
    check_value("frame queue with room for one", u_aligner.queue_count, 7);
    send_pdu(2, 7113, 0, 2, 1'b1, 6, 1'b0, 158, 8840, ok, slot, reason);
    check_value("claim for B+3 closing B", ok, wrong("single") ? 0 : 1);
    check_value("claim for B+3 closing B reason", reason, 0);
    step(10);
    check_value("frame queue after closing B", u_aligner.queue_count, 8);
    check_value("frames held after closing B", held_frames(), 0);

    // B+1 open, room for one
    release_frames(1);
    step(10);
    check_value("frame queue with room for one again", u_aligner.queue_count, 7);
    send_pdu(3, 7113, 0, 2, 1'b1, 6, 1'b0, 159, 8850, ok, slot, reason);
    check_value("claim for B+3 closing B+1", ok, 1);
    check_value("claim for B+3 closing B+1 reason", reason, 0);
    step(10);
    check_value("frame queue after closing B+1", u_aligner.queue_count, 8);
    check_value("frames held after closing B+1", held_frames(), 0);

    pdus = '{'{0, 6, 1'b0, 158, 14226, 158}};
    expect_frame(2, 7113, 1'b1, 2, 8'b01, 8'b0, 8840, pdus);
    pdus = '{'{0, 6, 1'b0, 159, 14226, 159}};
    expect_frame(3, 7113, 1'b1, 2, 8'b01, 8'b0, 8850, pdus);
    step(40);
    stall = 1'b0;
    flush(2, 7113);
    flush(3, 7113);
    drain_and_check(2000);
    check_value("free count after the single-room claims", free_count, 32);
  endtask

  // With the queue full, claims that would close the open B are refused as
  // slot overflows and B stays open, so its second burst completes it.
  task automatic test_claim_full();
    fill_open();
    open_base(4, 7210, 160, 8900);
    send_pdu(4, 7210, 0, 2, 1'b1, 7, 1'b0, 161, 8910, ok, slot, reason);
    fill_close();

    claim(4, 7212, 0, 2, ok, slot, reason);
    check_value("claim for B+2 without room", ok, 0);
    check_value("claim for B+2 without room reason", reason, wrong("full") ? 0 : 2);
    claim(4, 7213, 0, 2, ok, slot, reason);
    check_value("claim for B+3 without room", ok, 0);
    check_value("claim for B+3 without room reason", reason, 2);
    step(10);
    check_value("frame queue after the refusals", u_aligner.queue_count, 8);
    check_value("frames held after the refusals", held_frames(), 0);

    // B still open
    send_pdu(4, 7210, 1, 2, 1'b1, 7, 1'b0, 162, 8920, ok, slot, reason);
    check_value("claim into B after the refusals", ok, 1);
    step(40);
    check_value("completed B held", u_aligner.stream_held[4] != 2'b00, 1);
    pdus = '{'{0, 7, 1'b0, 161, 14420, 161}, '{1, 7, 1'b0, 162, 14421, 162}};
    expect_frame(4, 7210, 1'b0, 2, 8'b11, 8'b0, 8910, pdus);
    stall = 1'b0;
    drain_and_check(2000);
    check_value("free count after the refused claims", free_count, 32);
  endtask

  // A claim for B after one for B+1 opens B, and the complete B+1 waits for
  // B, so the two leave in frame order.
  task automatic test_claim_lower();
    pdu_t lower [$];
    pdu_t upper [$];
    open_base(5, 7310, 163, 9000);
    lower = '{'{0, 8, 1'b0, 165, 14620, 165}, '{1, 8, 1'b0, 164, 14621, 164}};
    upper = '{'{0, 8, 1'b0, 166, 14622, 166}, '{1, 8, 1'b0, 167, 14623, 167}};
    if (wrong("lower")) begin
      expect_frame(5, 7311, 1'b0, 2, 8'b11, 8'b0, 9030, upper);
      expect_frame(5, 7310, 1'b0, 2, 8'b11, 8'b0, 9040, lower);
    end else begin
      expect_frame(5, 7310, 1'b0, 2, 8'b11, 8'b0, 9040, lower);
      expect_frame(5, 7311, 1'b0, 2, 8'b11, 8'b0, 9030, upper);
    end

    send_pdu(5, 7311, 0, 2, 1'b1, 8, 1'b0, 166, 9030, ok, slot, reason);
    check_value("claim for B+1", ok, 1);
    send_pdu(5, 7310, 1, 2, 1'b1, 8, 1'b0, 164, 9040, ok, slot, reason);
    check_value("claim for B while B+1 is open", ok, 1);
    check_value("claim for B while B+1 is open reason", reason, 0);
    send_pdu(5, 7311, 1, 2, 1'b1, 8, 1'b0, 167, 9050, ok, slot, reason);
    check_value("claim completing B+1", ok, 1);
    step(40);
    send_pdu(5, 7310, 0, 2, 1'b1, 8, 1'b0, 165, 9060, ok, slot, reason);
    check_value("claim completing B", ok, 1);
    drain_and_check();
    check_value("free count after the lower claim", free_count, 32);
  endtask

  // A claim for B+3 with no frame open makes F-1 the base, so a claim for
  // F-2 is late and one for F-1 opens the new base.
  task automatic test_claim_base();
    open_base(9, 7400, 168, 9100);
    send_pdu(9, 7403, 0, 2, 1'b1, 6, 1'b0, 169, 9110, ok, slot, reason);
    check_value("claim for B+3 with no open frame", ok, 1);
    claim(9, 7401, 0, 2, ok, slot, reason);
    check_value("claim for F-2", ok, 0);
    check_value("claim for F-2 reason", reason, wrong("base") ? 0 : 1);
    send_pdu(9, 7402, 1, 2, 1'b1, 6, 1'b0, 170, 9120, ok, slot, reason);
    check_value("claim for F-1", ok, 1);
    pdus = '{'{1, 6, 1'b0, 170, 14805, 170}};
    expect_frame(9, 7402, 1'b1, 2, 8'b10, 8'b0, 9120, pdus);
    pdus = '{'{0, 6, 1'b0, 169, 14806, 169}};
    expect_frame(9, 7403, 1'b1, 2, 8'b01, 8'b0, 9110, pdus);
    step(40);
    flush(9, 7403);
    drain_and_check();
    check_value("free count after the base claims", free_count, 32);
  endtask

  // A complete B+1 over an unopened B waits for B to close. The flush of B
  // sends B+1 alone, and a claim for B after B+1 completes opens B, so the
  // two leave in frame order.
  task automatic test_complete_unopened();
    int seen;
    open_base(10, 7410, 171, 9200);
    drain_and_check();
    seen = frames_seen;
    send_pdu(10, 7411, 0, 1, 1'b1, 6, 1'b0, 172, 9210, ok, slot, reason);
    check_value("claim completing B+1", ok, 1);
    step(100);
    check_value("B+1 sent before the flush of B", frames_seen - seen, wrong("wait") ? 1 : 0);
    pdus = '{'{0, 6, 1'b0, 172, 7411, 172}};
    expect_frame(10, 7411, 1'b0, 1, 8'b1, 8'b0, 9210, pdus);
    flush(10, 7410);
    drain_and_check();
    check_value("frames sent at the flush of B", frames_seen - seen, 1);

    // claim for B after B+1 completed
    seen = frames_seen;
    send_pdu(10, 7413, 0, 1, 1'b1, 6, 1'b0, 173, 9220, ok, slot, reason);
    step(100);
    check_value("B+1 sent before B", frames_seen - seen, 0);
    pdus = '{'{0, 6, 1'b0, 174, 7412, 174}};
    expect_frame(10, 7412, 1'b0, 1, 8'b1, 8'b0, 9230, pdus);
    pdus = '{'{0, 6, 1'b0, 173, 7413, 173}};
    expect_frame(10, 7413, 1'b0, 1, 8'b1, 8'b0, 9220, pdus);
    send_pdu(10, 7412, 0, 1, 1'b1, 6, 1'b0, 174, 9230, ok, slot, reason);
    check_value("claim for B after B+1 completed", ok, 1);
    check_value("claim for B after B+1 completed reason", reason, 0);
    drain_and_check();
    check_value("frames sent after B completed", frames_seen - seen, 2);
    check_value("free count after the unopened base", free_count, 32);
  endtask

  // A core reset clears held frames, the frame queue and the slots.
  task automatic test_reset_held();
    fill_open();
    rebase(2, 6600);
    send_pdu(2, 6600, 0, 2, 1'b1, 9, 1'b0, 140, 8400, ok, slot, reason);
    send_pdu(2, 6601, 1, 2, 1'b1, 9, 1'b0, 141, 8500, ok, slot, reason);
    fill_close();
    flush(2, 6601);
    step(4);
    check_value("both frames held", u_aligner.stream_held[2], 2'b11);
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(3);
    for (int s = 0; s < S; s++) begin
      expected[s].delete();
    end
    frame_beats.delete();
    check_value("frames held after reset", held_frames(), 0);
    check_value("frame queue after reset", u_aligner.queue_count, 0);
    check_value("tvalid after reset", m_axis_tvalid, 0);
    check_value("free count after reset", free_count, wrong("resetheld") ? 31 : 32);
    stall = 1'b0;
    send_pdu(2, 20, 0, 1, 1'b1, 9, 1'b0, 142, 8600, ok, slot, reason);
    check_value("claim after reset", ok, 1);
    pdus = '{'{0, 9, 1'b0, 142, 20, 142}};
    expect_frame(2, 20, 1'b0, 1, 8'b1, 8'b0, 8600, pdus);
    drain_and_check();
    check_value("free count after the frame", free_count, 32);
  endtask

  // A good result decided in the cycle after the flush that closes its frame
  // sees the close only through the write-stage bypass, since its discard flag
  // is set one cycle later. The sweep moves the flush across the result cycle
  // by cycle, so one step lands on that cycle.
  longint cycle = 0;
  longint event_cycle;
  longint flush_cycle;
  int     watched_slot = -1;
  int     bypass_hits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && u_aligner.op_kind == 3'd4 && 32'(u_aligner.pick_slot) == watched_slot) begin
      event_cycle <= cycle;
      if (u_aligner.write_valid && u_aligner.write_stream == u_aligner.pick_stream
          && u_aligner.write_close_hit[u_aligner.pick_parity]) begin
        bypass_hits <= bypass_hits + 1;
      end
    end
    if (rst_n && u_aligner.op_kind == 3'd2) begin
      flush_cycle <= cycle;
    end
  end

  task automatic test_result_after_close();
    int     at_start;
    longint frame;
    rebase(4, 7400);
    step(30);
    at_start = free_count;
    for (int d = 0; d < 12; d++) begin
      frame = 7400 + d;
      stall = 1'b1;
      send_pdu(4, frame, 0, 2, 1'b1, 8, 1'b0, 150 + 2 * d, 9000 + 10 * d, ok, slot, reason);
      step(30);
      ccm_hold = 1'b1;
      send_pdu(4, frame, 1, 2, 1'b1, 8, 1'b0, 151 + 2 * d, 9005 + 10 * d, ok, slot, reason);
      if (!ok) fail($sformatf("burst 1 of frame %0d refused", frame));
      watched_slot = slot;
      event_cycle  = -1;
      flush_cycle  = -1;
      step(20);
      ccm_hold = 1'b0;
      step(d);
      flush(4, frame);
      step(40);
      watched_slot = -1;

      // expected frame, by decision order
      pdus = '{'{0, 8, 1'b0, 150 + 2 * d, 2 * frame, 150 + 2 * d}};
      if (event_cycle >= 0 && event_cycle < flush_cycle) begin
        pdus.push_back('{1, 8, 1'b0, 151 + 2 * d, 2 * frame + 1, 151 + 2 * d});
        expect_frame(4, frame, 1'b0, 2, 8'b11, 8'b0, 9000 + 10 * d, pdus);
      end else begin
        expect_frame(4, frame, 1'b1, 2, 8'b01, 8'b0, 9000 + 10 * d, pdus);
      end
      stall = 1'b0;
      drain_and_check(200);
    end
    check_value("results picked right after their close", bypass_hits > 0, 1);
    check_value("slots back after the sweep", free_count, wrong("after") ? at_start - 1 : at_start);
  endtask

  // Copies of leads 2 and 3 on stream 11 after a reload leaves it not open:
  // lead 2 parks on the stream that is not open, lead 3 parks above B + 1,
  // lead 3 is taken into B + 1, and lead 2 for B + 2 closes B. Each parked
  // copy is taken once the flushes bring its frame to B + 1.
  task automatic test_claim_early();
    int seen;
    int parked [2];
    stream_load = S'(1) << 11;
    step();
    stream_load = '0;
    step(10);
    seen = frames_seen;
    claim_ahead = 2'd2;
    send_pdu(11, 7502, 1, 2, 1'b1, 5, 1'b0, 183, 9290, ok, slot, reason);
    check_value("lead 2 on a stream that is not open", ok, wrong("early") ? 0 : 1);
    check_value("lead 2 on a stream that is not open reason", reason, 0);
    parked[0] = slot;
    claim_ahead = 2'd0;
    send_pdu(11, 7498, 0, 2, 1'b1, 5, 1'b0, 180, 9300, ok, slot, reason);
    check_value("own copy opening the stream", ok, 1);
    claim_ahead = 2'd3;
    send_pdu(11, 7501, 1, 2, 1'b1, 5, 1'b0, 184, 9305, ok, slot, reason);
    check_value("lead 3 for B+3", ok, 1);
    parked[1] = slot;
    step(60);
    check_value("frames closed by lead 3 for B+3", frames_seen - seen, 0);
    send_pdu(11, 7499, 1, 2, 1'b1, 5, 1'b0, 181, 9310, ok, slot, reason);
    check_value("lead 3 for B+1", ok, 1);
    claim_ahead = 2'd2;
    send_pdu(11, 7500, 0, 2, 1'b1, 5, 1'b0, 182, 9320, ok, slot, reason);
    check_value("lead 2 for B+2", ok, 1);
    claim_ahead = 2'd0;
    pdus = '{'{0, 5, 1'b0, 180, 14996, 180}};
    expect_frame(11, 7498, 1'b1, 2, 8'b01, 8'b0, 9300, pdus);
    step(60);
    check_value("frames closed by lead 2 for B+2", frames_seen - seen, 1);
    check_value("job counter of the lead 2 copy", job_seen_counter[parked[0]], 15005);
    check_value("job counter of the lead 3 copy", job_seen_counter[parked[1]], 15003);

    // B moves to 7500, then to 7501 and 7502
    pdus = '{'{1, 5, 1'b0, 181, 14999, 181}};
    expect_frame(11, 7499, 1'b1, 2, 8'b10, 8'b0, 9310, pdus);
    flush(11, 7499);
    step(60);
    pdus = '{'{0, 5, 1'b0, 182, 15000, 182}};
    expect_frame(11, 7500, 1'b1, 2, 8'b01, 8'b0, 9320, pdus);
    flush(11, 7500);
    step(60);
    send_pdu(11, 7501, 0, 2, 1'b1, 5, 1'b0, 185, 9330, ok, slot, reason);
    check_value("own copy beside a taken copy", ok, 1);
    pdus = '{'{0, 5, 1'b0, 185, 15002, 185}, '{1, 5, 1'b0, 184, 15003, 184}};
    expect_frame(11, 7501, 1'b0, 2, 8'b11, 8'b0, 9305, pdus);
    step(60);
    pdus = '{'{1, 5, 1'b0, 183, 15005, 183}};
    expect_frame(11, 7502, 1'b1, 2, 8'b10, 8'b0, 9290, pdus);
    flush(11, 7502);
    drain_and_check();
    check_value("free count after the early claims", free_count, 32);
  endtask

  // decision cycle of the take of a watched slot
  int     watched_take = -1;
  longint take_cycle;

  always @(posedge clk) begin
    if (rst_n && u_aligner.op_kind == 3'd6 && 32'(u_aligner.take_slot) == watched_take) begin
      take_cycle <= cycle;
    end
  end

  // One BIS at BN 1 whose subevent 1 carries payload E + 3 in event E. A
  // payload whose own copy is missed leaves in its own frame from its
  // pre-transmitted copy, and the own copy of a taken payload is late. A
  // parked copy that fails its CRC or MIC is freed, one whose result comes
  // after its frame closed is freed, and a reload frees the parked slots.
  task automatic test_parked_copies();
    int seen;
    int mic_start;
    int at_start;
    stream_load = S'(1) << 13;
    step();
    stream_load = '0;
    step(10);
    at_start  = free_count;
    mic_start = mic_failures;

    // event 200, stream opens at 200, copy of 203 parks
    send_pdu(13, 200, 0, 1, 1'b1, 6, 1'b0, 190, 12000, ok, slot, reason);
    pdus = '{'{0, 6, 1'b0, 190, 200, 190}};
    expect_frame(13, 200, 1'b0, 1, 8'b1, 8'b0, 12000, pdus);
    claim_ahead = 2'd3;
    send_pdu(13, 203, 0, 1, 1'b1, 7, 1'b0, 191, 12010, ok, slot, reason);
    check_value("copy of 203 parked", ok, wrong("park") ? 0 : 1);
    watched_take = slot;

    // event 201, own copy missed, copy of 204 fails its CRC
    send_pdu(13, 204, 0, 1, 1'b0, 7, 1'b0, 192, 12020, ok, slot, reason);
    check_value("copy of 204 parked", ok, 1);
    claim_ahead = 2'd0;
    step(60);
    check_value("slot of the bad copy freed", free_count, at_start - 1);

    // event 202, own copy waits over the missed base, copy of 205 fails its MIC
    flush(13, 200);
    send_pdu(13, 202, 0, 1, 1'b1, 6, 1'b0, 193, 12030, ok, slot, reason);
    check_value("own copy of 202", ok, 1);
    claim_ahead = 2'd3;
    send_pdu(13, 205, 0, 1, 1'b1, 10, 1'b1, 194, 12040, ok, slot, reason);
    check_value("copy of 205 parked", ok, 1);
    mic_plan[slot] = 1'b0;
    claim_ahead = 2'd0;
    step(40);
    mic_plan[slot] = 1'b1;
    check_value("MIC failure of the parked copy counted", mic_failures - mic_start, 1);
    check_value("slot of the failed copy freed", free_count, at_start - 2);

    // Flush of 201 closes the unopened base with 202, and 203 is taken as B.
    pdus = '{'{0, 6, 1'b0, 193, 202, 193}};
    expect_frame(13, 202, 1'b0, 1, 8'b1, 8'b0, 12030, pdus);
    pdus = '{'{0, 7, 1'b0, 191, 203, 191}};
    expect_frame(13, 203, 1'b0, 1, 8'b1, 8'b0, 12010, pdus);
    take_cycle = -1;
    flush(13, 201);
    step(80);
    watched_take = -1;
    check_value("take of 203 within 33 cycles of the flush", take_cycle > flush_cycle && take_cycle - flush_cycle <= 33, 1);
    claim(13, 203, 0, 1, ok, slot, reason);
    check_value("own copy of a taken payload", ok, 0);
    check_value("own copy of a taken payload reason", reason, 1);
    send_pdu(13, 204, 0, 1, 1'b1, 6, 1'b0, 195, 12050, ok, slot, reason);
    pdus = '{'{0, 6, 1'b0, 195, 204, 195}};
    expect_frame(13, 204, 1'b0, 1, 8'b1, 8'b0, 12050, pdus);
    step(40);

    // copy of 207 whose result comes after 207 was flushed
    claim_ahead = 2'd3;
    ccm_hold = 1'b1;
    send_pdu(13, 207, 0, 1, 1'b1, 6, 1'b0, 196, 12060, ok, slot, reason);
    check_value("copy of 207 parked", ok, 1);
    claim_ahead = 2'd0;
    flush(13, 207);
    step(20);
    ccm_hold = 1'b0;
    step(60);
    claim(13, 207, 0, 1, ok, slot, reason);
    check_value("207 late after its flush", reason, 1);

    // A reload frees a waiting parked slot at once and one still in the
    // ingest at its end of PDU.
    claim_ahead = 2'd3;
    send_pdu(13, 300, 0, 1, 1'b1, 6, 1'b0, 197, 12070, ok, slot, reason);
    check_value("copy of 300 parked", ok, 1);
    step(40);
    claim(13, 301, 0, 1, ok, slot, reason);
    check_value("copy of 301 parked", ok, 1);
    claim_ahead = 2'd0;
    stream_load = S'(1) << 13;
    step();
    stream_load = '0;
    step(4);
    end_of_pdu(slot, 1'b1, 13, 301, 6, 1'b0, 0, 12080);
    drain_and_check();
    check_value("free count after the reload", free_count, wrong("parkfree") ? at_start - 1 : at_start);
  endtask

  // A parked copy due while the own copy of its burst is pending stays
  // parked, and is taken once that copy fails its CRC. The own copy is long,
  // so that at least one visit falls while it is pending.
  task automatic test_park_pending();
    int seen;
    stream_load = S'(1) << 15;
    step();
    stream_load = '0;
    step(10);
    send_pdu(15, 500, 0, 1, 1'b1, 6, 1'b0, 200, 13000, ok, slot, reason);
    pdus = '{'{0, 6, 1'b0, 200, 500, 200}};
    expect_frame(15, 500, 1'b0, 1, 8'b1, 8'b0, 13000, pdus);
    claim_ahead = 2'd3;
    send_pdu(15, 503, 0, 1, 1'b1, 8, 1'b0, 201, 13010, ok, slot, reason);
    check_value("copy of 503 parked", ok, 1);
    claim_ahead = 2'd0;
    step(60);
    send_pdu(15, 503, 0, 1, 1'b0, 200, 1'b0, 202, 13020, ok, slot, reason);
    check_value("own copy of 503", ok, 1);
    step(60);
    pdus = '{'{0, 8, 1'b0, 201, 503, 201}};
    expect_frame(15, 503, 1'b0, 1, 8'b1, 8'b0, 13010, pdus);
    if (!wrong("parkpending")) flush(15, 502);
    drain_and_check();
    check_value("free count after the pending copy", free_count, 32);
  endtask

  // A parked copy whose frame is B + 1 but cannot open while its stream holds
  // a closed frame stays parked, and is taken once the move has sent the
  // held frame.
  task automatic test_park_held();
    int parked;
    stream_load = S'(16'hFF08);
    step();
    stream_load = '0;
    step(10);
    fill_open();
    claim_ahead = 2'd3;
    send_pdu(3, 9102, 0, 2, 1'b1, 9, 1'b0, 210, 14000, ok, slot, reason);
    check_value("copy of 9102 parked", ok, 1);
    parked = slot;
    claim_ahead = 2'd0;
    send_pdu(3, 9100, 0, 2, 1'b1, 7, 1'b0, 211, 14010, ok, slot, reason);
    check_value("own copy of 9100", ok, 1);
    step(40);
    fill_close();
    pdus = '{'{0, 7, 1'b0, 211, 18200, 211}};
    expect_frame(3, 9100, 1'b1, 2, 8'b01, 8'b0, 14010, pdus);
    flush(3, 9100);
    step(60);
    check_value("9100 held", u_aligner.stream_held[3] != 2'b00, 1);
    check_value("copy of 9102 still parked", u_aligner.slot_parked[parked], wrong("parkheld") ? 0 : 1);
    stall = 1'b0;
    step(400);
    check_value("copy of 9102 taken", u_aligner.slot_parked[parked], 0);
    pdus = '{'{0, 9, 1'b0, 210, 18204, 210}};
    expect_frame(3, 9102, 1'b1, 2, 8'b01, 8'b0, 14000, pdus);
    flush(3, 9101);
    flush(3, 9102);
    drain_and_check(2000);
    check_value("free count after the held frame", free_count, 32);
  endtask

  // Sixteen copies park on a stream that is not open, and the seventeenth is
  // refused as a slot overflow.
  task automatic test_park_full();
    int parked [$];
    stream_load = S'(1) << 14;
    step();
    stream_load = '0;
    step(10);
    claim_ahead = 2'd2;
    for (int k = 0; k < 16; k++) begin
      claim(14, 400 + k, 0, 1, ok, slot, reason);
      if (!ok) fail($sformatf("copy %0d refused", k));
      parked.push_back(slot);
    end
    claim(14, 420, 0, 1, ok, slot, reason);
    check_value("seventeenth copy", ok, wrong("parkfull") ? 1 : 0);
    check_value("seventeenth copy reason", reason, 2);
    check_value("free count with sixteen parked", free_count, 16);
    foreach (parked[k]) begin
      end_of_pdu(parked[k], 1'b0, 14, 400 + k, 4, 1'b0, 0, 0);
    end
    step(10);
    claim(14, 421, 0, 1, ok, slot, reason);
    check_value("copy after the slots were freed", ok, 1);
    end_of_pdu(slot, 1'b0, 14, 421, 4, 1'b0, 0, 0);
    claim_ahead = 2'd0;
    step(10);
    check_value("free count after the bad copies", free_count, 32);
  endtask

  // takes beside a waiting move
  int takes_beside_move = 0;

  always @(posedge clk) begin
    if (rst_n && u_aligner.op_kind == 3'd6 && u_aligner.move_valid && !u_aligner.room_one
        && u_aligner.move_stream != u_aligner.take_stream) begin
      takes_beside_move++;
    end
  end

  // Stream 4 holds a flushed frame against a full queue while the parked copy
  // of frame F + 3 on stream 6 becomes due, so the take runs beside a move
  // without room. The take must read and write the record of stream 6 alone,
  // and stream 4 moves its frame once the read-out runs again. The flush that
  // makes the copy due is swept across the hold of stream 4, since the visit
  // of the parking entries sets the take's cycle.
  task automatic test_park_move();
    int     parked;
    int     offset;
    int     seed;
    int     timestamp;
    int     takes_start;
    longint frame4;
    longint frame6;
    pdu_t   held [$];
    takes_start = takes_beside_move;
    for (int k = 0; k < 7; k++) begin
      offset    = 4 * k - 8;
      frame4    = 7600 + 10 * k;
      frame6    = 7700 + 10 * k;
      seed      = 220 + 3 * k;
      timestamp = 15000 + 10 * k;
      stream_load = (S'(1) << 4) | (S'(1) << 6);
      step();
      stream_load = '0;
      step(10);
      fill_open();

      // stream 6 sends F and parks the copy of F + 3
      pdus = '{'{0, 6, 1'b0, seed, frame6, seed}};
      expect_frame(6, frame6, 1'b0, 1, 8'b1, 8'b0, timestamp, pdus);
      send_pdu(6, frame6, 0, 1, 1'b1, 6, 1'b0, seed, timestamp, ok, slot, reason);
      check_value("own copy of F", ok, 1);
      claim_ahead = 2'd3;
      send_pdu(6, frame6 + 3, 0, 1, 1'b1, 7, 1'b0, seed + 1, timestamp + 1, ok, slot, reason);
      check_value("copy of F + 3 parked", ok, 1);
      parked = slot;
      claim_ahead = 2'd0;

      // stream 4 opens a frame with one of its two bursts
      send_pdu(4, frame4, 0, 2, 1'b1, 5, 1'b0, seed + 2, timestamp + 2, ok, slot, reason);
      check_value("burst 0 of stream 4", ok, 1);
      fill_close();

      // hold of stream 4 and the flush that makes the copy due
      if (offset < 0) begin
        flush(6, frame6 + 2);
        step(-offset);
        flush(4, frame4);
      end else begin
        flush(4, frame4);
        step(offset);
        flush(6, frame6 + 2);
      end
      step(60);
      check_value("frame of stream 4 held", u_aligner.stream_held[4] != 2'b00, 1);
      check_value("copy of F + 3 taken in the stall", u_aligner.slot_parked[parked], 0);

      // the same frames as without the stall
      held = '{'{0, 5, 1'b0, seed + 2, 2 * frame4, seed + 2}};
      expect_frame(4, frame4, 1'b1, wrong("parkmove") ? 3 : 2, 8'b01, 8'b0, timestamp + 2, held);
      pdus = '{'{0, 7, 1'b0, seed + 1, frame6 + 3, seed + 1}};
      expect_frame(6, frame6 + 3, 1'b0, 1, 8'b1, 8'b0, timestamp + 1, pdus);
      stall = 1'b0;
      drain_and_check(2000);
      check_value("frames held after the read-out", held_frames(), 0);
      check_value("free count after the take", free_count, 32);
    end
    check_value("takes beside a move without room", takes_beside_move - takes_start > 0, 1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("break=%s", broken)) broken = "";
    step(3);
    rst_n = 1'b1;
    step(3);
    if (m_axis_tvalid) fail("tvalid after reset");

    test_name = "claim";        test_claim_answers();
    test_name = "crc";          test_crc_release();
    test_name = "mic";          test_mic_release();
    test_name = "complete";     test_frame_complete();
    test_name = "flush";        test_flush_in_ccm();
    test_name = "two";          test_two_frames();
    test_name = "backpressure"; test_backpressure();
    test_name = "exhaust";      test_exhaustion();
    test_name = "bypass";       test_back_to_back();
    test_name = "reload";       test_reload();
    test_name = "queue";        test_flush_queue();
    test_name = "held";         test_held_complete();
    test_name = "fifo";         test_flush_burst();
    test_name = "refuse";       test_refused_claim();
    test_name = "move";         test_move();
    test_name = "reloadheld";   test_reload_held();
    test_name = "resetheld";    test_reset_held();
    test_name = "unopened";     test_claim_unopened();
    test_name = "single";       test_claim_single();
    test_name = "full";         test_claim_full();
    test_name = "lower";        test_claim_lower();
    test_name = "base";         test_claim_base();
    test_name = "wait";         test_complete_unopened();
    test_name = "after";        test_result_after_close();
    test_name = "early";        test_claim_early();
    test_name = "park";         test_parked_copies();
    test_name = "parkfull";     test_park_full();
    test_name = "parkpending";  test_park_pending();
    test_name = "parkheld";     test_park_held();
    test_name = "parkmove";     test_park_move();

    $display("frames %0d, jobs %0d, MIC failures %0d, complete %0d, flushed %0d, takes beside a move %0d",
             frames_seen, jobs_seen, mic_failures, frames_complete, frames_flushed, takes_beside_move);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
