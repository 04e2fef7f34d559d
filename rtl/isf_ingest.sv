// =============================================================================
// isf_ingest.sv    Demodulator input, PDU framing, CRC-24 and pool writes
// =============================================================================

module isf_ingest #(
  parameter int N_STREAMS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Demodulator stream
  input  logic [31:0]              s_axis_tdata,
  input  logic [39:0]              s_axis_tuser,
  input  logic [3:0]               s_axis_tkeep,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  // Configuration
  input  logic [N_STREAMS*32-1:0]  cfg_aa,
  input  logic [N_STREAMS-1:0]     stream_en,
  input  logic                     ctrl_enable,
  input  logic [15:0]              ctrl_min_latency,

  // Time base
  output logic [31:0]              now,
  output logic                     now_valid,

  // Header decision
  output logic                     head_valid,
  output logic [N_STREAMS-1:0]     head_hit,
  output logic [31:0]              head_ts,
  output logic [5:0]               head_channel,
  output logic                     head_sn,
  input  logic                     decision_valid,
  input  logic                     decision_accept,
  input  logic                     decision_refused,
  input  logic [2:0]               decision_context,
  input  logic [23:0]              decision_crc_init,

  // Context records
  input  logic [8*5-1:0]           context_slot,
  input  logic [8*5-1:0]           context_stream,
  input  logic [8*39-1:0]          context_frame,
  input  logic [8*3-1:0]           context_burst,
  input  logic [8*4-1:0]           context_bn,
  input  logic [7:0]               context_dir,
  input  logic [8*5-1:0]           context_key,
  input  logic [7:0]               context_enc,
  input  logic [8*32-1:0]          context_ts,
  output logic [2:0]               end_context,
  output logic [7:0]               end_select,

  // Pool write
  output logic                     pw_valid,
  output logic [4:0]               pw_slot,
  output logic [5:0]               pw_word,
  output logic [31:0]              pw_data,
  output logic [3:0]               pw_mask,

  // End of PDU
  output logic                     eop_valid,
  output logic [4:0]               eop_slot,
  output logic                     eop_crc_ok,
  output logic [4:0]               eop_stream,
  output logic [38:0]              eop_counter,
  output logic                     eop_dir,
  output logic [4:0]               eop_key,
  output logic [7:0]               eop_len,
  output logic [7:0]               eop_hdr,
  output logic                     eop_enc,
  output logic [31:0]              eop_ts,
  output logic                     eop_refused
);

  localparam int CHANNELS = 40;
  localparam int CONTEXTS = 8;
  localparam int DEPTH    = 8;
  localparam logic [23:0] CRC_POLY = 24'hDA6000;

  // ===========================================================================
  // CRC-24 helpers
  // ===========================================================================

  // The register advances over all bytes after the access address, CRC bytes
  // included, and ends at zero when the CRC matches. Invalid bytes of the last
  // beat enter as zeros, which keeps a zero state zero and a non-zero state
  // non-zero, so one 32-bit step serves every beat.
  function automatic logic [23:0] crc_state_step(input logic [23:0] state);
    logic [23:0] value;
    value = state;
    for (int i = 0; i < 32; i++) begin
      value = (value >> 1) ^ (value[0] ? CRC_POLY : 24'd0);
    end
    return value;
  endfunction

  function automatic logic [23:0] crc_data_step(input logic [31:0] data);
    logic [23:0] value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 24'd0);
    end
    return value;
  endfunction

  function automatic logic [23:0] bit_reverse(input logic [23:0] value);
    logic [23:0] reversed;
    for (int i = 0; i < 24; i++) begin
      reversed[23-i] = value[i];
    end
    return reversed;
  endfunction

  // ===========================================================================
  // Input register (c0)
  // ===========================================================================

  logic        in_valid;
  logic [31:0] in_data;
  logic [31:0] in_ts;
  logic [5:0]  in_channel;
  logic [3:0]  in_keep;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      in_valid      <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      in_valid      <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      in_data    <= s_axis_tdata;
      in_ts      <= s_axis_tuser[31:0];
      in_channel <= s_axis_tuser[37:32];
      in_keep    <= s_axis_tkeep;
      in_last    <= s_axis_tlast;
    end
  end

  // Input framing per channel
  logic [CHANNELS-1:0] in_open;
  logic                in_beat;
  logic                in_first;

  assign in_beat  = in_valid & (in_channel < 6'(CHANNELS));
  assign in_first = ~in_open[in_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_open <= '0;
    end else if (in_beat) begin
      in_open[in_channel] <= ~in_last;
    end
  end

  // ===========================================================================
  // Access address match (c0 -> c1)
  // ===========================================================================

  logic [N_STREAMS-1:0] aa_match;

  always_comb begin
    for (int s = 0; s < N_STREAMS; s++) begin
      aa_match[s] = stream_en[s] & (cfg_aa[s*32 +: 32] == in_data);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= in_beat & in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_beat & in_first) begin
      head_hit     <= aa_match & {N_STREAMS{ctrl_enable}};
      head_ts      <= in_ts;
      head_channel <= in_channel;
    end
  end

  // Beat 1 is in the input register while beat 0 is flagged
  assign head_sn = in_data[3];

  // ===========================================================================
  // Time base
  // ===========================================================================

  logic        target_valid;
  logic [31:0] target_time;
  logic        target_ahead;
  logic [31:0] lead_sum;
  logic [31:0] lead_carry;
  logic [31:0] lead_second_sum;
  logic [31:0] lead_second_carry;
  logic [31:0] lead_less_one;
  logic        now_load;

  // The raise is decided one cycle early against now + 1. The sum
  // ts + min_latency + ~now + ~0 is the lead over now + 1 less one, so its
  // sign bit alone tells whether the target is ahead.
  always_comb begin
    lead_sum          = ~(in_ts ^ 32'(ctrl_min_latency));
    lead_carry        = {in_ts[30:0] | 31'(ctrl_min_latency), 1'b0};
    lead_second_sum   = lead_sum ^ lead_carry ^ ~now;
    lead_second_carry = {(lead_sum[30:0] & lead_carry[30:0]) | (lead_sum[30:0] & ~now[30:0])
                        | (lead_carry[30:0] & ~now[30:0]), 1'b0};
    lead_less_one     = lead_second_sum + lead_second_carry;
  end

  assign now_load = target_valid & (~now_valid | target_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_ahead <= 1'b0;
    end else begin
      target_valid <= in_beat & in_first;
      // The lead assumes that now only increments. Beat 0s in consecutive
      // cycles break the input rules, and the second then does not raise now.
      target_ahead <= ~lead_less_one[31] & ~now_load;
    end
  end

  always_ff @(posedge clk) begin
    target_time <= in_ts + 32'(ctrl_min_latency);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now       <= '0;
      now_valid <= 1'b0;
    end else if (now_load) begin
      now       <= target_time;
      now_valid <= 1'b1;
    end else if (now_valid) begin
      now       <= now + 32'd1;
    end
  end

  // ===========================================================================
  // Lookahead delay line (c1 .. c8)
  // ===========================================================================

  logic [DEPTH:1] delay_valid;
  logic [DEPTH:1] delay_first;
  logic [DEPTH:1] delay_last;
  logic [5:0]     delay_channel [1:DEPTH];
  logic [3:0]     delay_keep    [1:DEPTH];
  logic [31:0]    delay_data    [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DEPTH-1:1], in_beat};
    end
  end

  always_ff @(posedge clk) begin
    delay_first[1]   <= in_first;
    delay_last[1]    <= in_last;
    delay_channel[1] <= in_channel;
    delay_keep[1]    <= in_keep;
    delay_data[1]    <= in_data;
    for (int k = 2; k <= DEPTH; k++) begin
      delay_first[k]   <= delay_first[k-1];
      delay_last[k]    <= delay_last[k-1];
      delay_channel[k] <= delay_channel[k-1];
      delay_keep[k]    <= delay_keep[k-1];
      delay_data[k]    <= delay_data[k-1];
    end
  end

  // Decision joins beat 0 on its way into the last stage
  logic        exit_accept;
  logic        exit_refused;
  logic [2:0]  exit_context;
  logic [23:0] exit_crc_init;

  // A refused CIS PDU is framed like an accepted one, for its CRC alone
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      exit_accept   <= decision_accept | decision_refused;
      exit_refused  <= decision_refused;
      exit_context  <= decision_context;
      exit_crc_init <= decision_crc_init;
    end
  end

  decision_with_beat0 : assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid == (delay_valid[DEPTH-1] & delay_first[DEPTH-1]));

  // Channels in step with the demodulator
  // After a core reset the rest of a cut PDU arrives without its first two
  // beats, so the beat order is only checked on channels that have ended a
  // PDU since the reset. The flag is taken as it stood before beat 0,
  // because the rest of a cut PDU can be its last beat alone, which sets it.
  logic [CHANNELS-1:0] channel_in_step;
  logic                head_in_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_in_step <= '0;
    end else if (in_beat && in_last) begin
      channel_in_step[in_channel] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_beat & in_first) begin
      head_in_step <= channel_in_step[in_channel];
    end
  end

  beat1_follows_beat0 : assert property (@(posedge clk) disable iff (!rst_n)
    !(head_valid && head_in_step) || (in_beat && in_channel == head_channel));

  // ===========================================================================
  // Exit routing (c8)
  // ===========================================================================

  logic [CHANNELS-1:0] map_open;
  logic [2:0]          map_context [CHANNELS];
  logic [5:0]          exit_channel;
  logic                exit_open;
  logic [2:0]          exit_route;
  logic [31:0]         exit_masked;

  assign exit_channel = delay_channel[DEPTH];
  assign exit_open    = delay_first[DEPTH] ? exit_accept  : map_open[exit_channel];
  assign exit_route   = delay_first[DEPTH] ? exit_context : map_context[exit_channel];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      exit_masked[8*j +: 8] = (delay_keep[DEPTH][j] | ~delay_last[DEPTH]) ? delay_data[DEPTH][8*j +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_open <= '0;
    end else if (delay_valid[DEPTH]) begin
      if (delay_first[DEPTH]) begin
        map_open[exit_channel] <= exit_accept & ~delay_last[DEPTH];
      end else if (delay_last[DEPTH]) begin
        map_open[exit_channel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DEPTH] & delay_first[DEPTH]) begin
      map_context[exit_channel] <= exit_context;
    end
  end

  // Refused PDUs write no pool word and end without a slot
  logic [CONTEXTS-1:0] context_refused;

  always_ff @(posedge clk) begin
    if (delay_valid[DEPTH] & delay_first[DEPTH] & exit_accept) begin
      context_refused[exit_context] <= exit_refused;
    end
  end

  // ===========================================================================
  // Context processing (c9)
  // ===========================================================================

  logic        work_valid;
  logic        work_first;
  logic        work_last;
  logic [2:0]  work_context;
  logic [31:0] work_data;
  logic [2:0]  work_keep_count;
  logic [23:0] work_data_term;
  logic [23:0] work_crc_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= delay_valid[DEPTH] & exit_open;
    end
  end

  always_ff @(posedge clk) begin
    work_first      <= delay_first[DEPTH];
    work_last       <= delay_last[DEPTH];
    work_context    <= exit_route;
    work_data       <= delay_data[DEPTH];
    work_keep_count <= 3'(delay_keep[DEPTH][0]) + 3'(delay_keep[DEPTH][1])
                     + 3'(delay_keep[DEPTH][2]) + 3'(delay_keep[DEPTH][3]);
    work_data_term  <= crc_data_step(exit_masked);
    work_crc_init   <= exit_crc_init;
  end

  // PDU state per context
  logic [23:0] pdu_crc       [CONTEXTS];
  logic [15:0] pdu_carry     [CONTEXTS];
  logic [8:0]  pdu_remaining [CONTEXTS];
  logic [5:0]  pdu_word      [CONTEXTS];
  logic        pdu_payload   [CONTEXTS];
  logic [7:0]  pdu_len       [CONTEXTS];
  logic [7:0]  pdu_hdr       [CONTEXTS];

  logic [23:0] crc_next;
  logic [8:0]  remaining;
  logic        in_payload;
  logic [3:0]  word_mask;

  assign crc_next   = crc_state_step(pdu_crc[work_context]) ^ work_data_term;
  assign remaining  = pdu_remaining[work_context];
  assign in_payload = pdu_payload[work_context];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_mask[j] = ~remaining[8] & (remaining[7:0] > 8'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (work_valid) begin
      if (work_first) begin
        pdu_crc[work_context]     <= bit_reverse(work_crc_init);
        pdu_payload[work_context] <= 1'b0;
      end else if (!in_payload) begin
        pdu_crc[work_context]       <= crc_next;
        pdu_payload[work_context]   <= 1'b1;
        pdu_hdr[work_context]       <= work_data[7:0];
        pdu_len[work_context]       <= work_data[15:8];
        pdu_remaining[work_context] <= {1'b0, work_data[15:8]};
        pdu_carry[work_context]     <= work_data[31:16];
        pdu_word[work_context]      <= '0;
      end else begin
        pdu_crc[work_context]   <= crc_next;
        pdu_carry[work_context] <= work_data[31:16];
        pdu_word[work_context]  <= pdu_word[work_context] + 6'd1;
        if (!remaining[8]) begin
          pdu_remaining[work_context] <= remaining - 9'd4;
        end
      end
    end
  end

  // ===========================================================================
  // Pool write (c10)
  // ===========================================================================

  logic       work_write;
  logic [4:0] work_slot;

  assign work_write = work_valid & ~work_first & in_payload & word_mask[0] & ~context_refused[work_context];
  assign work_slot  = context_slot[work_context*5 +: 5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= work_write;
    end
  end

  always_ff @(posedge clk) begin
    if (work_write) begin
      pw_slot <= work_slot;
      pw_word <= pdu_word[work_context];
      pw_data <= {work_data[15:0], pdu_carry[work_context]};
      pw_mask <= word_mask;
    end
  end

  // ===========================================================================
  // End of PDU (c10 -> c11)
  // ===========================================================================

  // Payload counter as frame x BN + burst, BN from 1 to 8, reduced to a
  // sum and a carry word before the close stage
  logic [38:0] work_frame;
  logic [3:0]  work_bn;
  logic [2:0]  work_burst;
  logic [38:0] product_a;
  logic [38:0] product_b;
  logic [38:0] product_c;
  logic [38:0] product_d;
  logic [38:0] first_sum;
  logic [38:0] first_carry;
  logic [38:0] second_sum;
  logic [38:0] second_carry;

  assign work_frame = context_frame[work_context*39 +: 39];
  assign work_bn    = context_bn[work_context*4 +: 4];
  assign work_burst = context_burst[work_context*3 +: 3];

  always_comb begin
    product_a    = work_bn[0] ? work_frame : '0;
    product_b    = work_bn[1] ? {work_frame[37:0], 1'b0} : '0;
    product_c    = work_bn[2] ? {work_frame[36:0], 2'b0} : '0;
    product_d    = work_bn[3] ? {work_frame[35:0], work_burst} : 39'(work_burst);
    first_sum    = product_a ^ product_b ^ product_c;
    first_carry  = {(product_a[37:0] & product_b[37:0]) | (product_a[37:0] & product_c[37:0])
                   | (product_b[37:0] & product_c[37:0]), 1'b0};
    second_sum   = first_sum ^ first_carry ^ product_d;
    second_carry = {(first_sum[37:0] & first_carry[37:0]) | (first_sum[37:0] & product_d[37:0])
                   | (first_carry[37:0] & product_d[37:0]), 1'b0};
  end

  logic        close_valid;
  logic        close_refused;
  logic [2:0]  close_context;
  logic [23:0] close_crc;
  logic        close_length_ok;
  logic [38:0] close_counter_sum;
  logic [38:0] close_counter_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= work_valid & work_last;
    end
  end

  // Bytes after the access address must number length + 5, so the last beat
  // holds exactly (remaining + 1) of them.
  always_ff @(posedge clk) begin
    if (work_valid & work_last) begin
      close_context       <= work_context;
      close_refused       <= context_refused[work_context];
      close_crc           <= crc_next;
      close_length_ok     <= ~work_first & in_payload & (remaining == 9'(work_keep_count) - 9'd1);
      close_counter_sum   <= second_sum;
      close_counter_carry <= second_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eop_valid   <= 1'b0;
      eop_refused <= 1'b0;
    end else begin
      eop_valid   <= close_valid & ~close_refused;
      eop_refused <= close_valid & close_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      end_context <= close_context;
      end_select  <= 8'(1) << close_context;
      eop_slot    <= context_slot[close_context*5 +: 5];
      eop_crc_ok  <= close_length_ok & (close_crc == '0);
      eop_stream  <= context_stream[close_context*5 +: 5];
      eop_counter <= close_counter_sum + close_counter_carry;
      eop_dir     <= context_dir[close_context];
      eop_key     <= context_key[close_context*5 +: 5];
      eop_len     <= pdu_len[close_context];
      eop_hdr     <= pdu_hdr[close_context];
      eop_enc     <= context_enc[close_context];
      eop_ts      <= context_ts[close_context*32 +: 32];
    end
  end

endmodule
