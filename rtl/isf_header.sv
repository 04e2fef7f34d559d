// =============================================================================
// isf_header.sv    Header decision pipeline and CIS flow state
// =============================================================================

module isf_header #(
  parameter int N_STREAMS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // From ingest
  input  logic                     head_valid,
  input  logic [N_STREAMS-1:0]     head_hit,
  input  logic [31:0]              head_ts,
  input  logic [5:0]               head_channel,
  input  logic                     head_sn,

  // Decision to ingest
  output logic                     decision_valid,
  output logic                     decision_accept,
  output logic                     decision_refused,
  output logic [2:0]               decision_context,
  output logic [23:0]              decision_crc_init,

  // Context records
  output logic [8*5-1:0]           context_slot,
  output logic [8*5-1:0]           context_stream,
  output logic [8*39-1:0]          context_frame,
  output logic [8*3-1:0]           context_burst,
  output logic [8*4-1:0]           context_bn,
  output logic [7:0]               context_dir,
  output logic [8*5-1:0]           context_key,
  output logic [7:0]               context_enc,
  output logic [8*32-1:0]          context_ts,

  // End of PDU from ingest
  input  logic                     eop_valid,
  input  logic                     eop_refused,
  input  logic                     eop_crc_ok,
  input  logic                     eop_nesn,
  input  logic [4:0]               eop_stream,
  input  logic [2:0]               end_context,
  input  logic [7:0]               end_select,

  // Configuration
  input  logic [N_STREAMS*16-1:0]  cfg_ww,
  input  logic [N_STREAMS*2-1:0]   cfg_type,
  input  logic [N_STREAMS-1:0]     stream_load,

  // Predictor windows
  input  logic [N_STREAMS*32-1:0]  win_cur_start,
  input  logic [N_STREAMS*5-1:0]   win_cur_se,
  input  logic [N_STREAMS*6-1:0]   win_cur_chan,
  input  logic [N_STREAMS*39-1:0]  win_cur_event,
  input  logic [N_STREAMS*32-1:0]  win_nxt_start,
  input  logic [N_STREAMS*5-1:0]   win_nxt_se,
  input  logic [N_STREAMS*6-1:0]   win_nxt_chan,
  input  logic [N_STREAMS*39-1:0]  win_nxt_event,

  // Stream table, port 1
  output logic                     tbl_p1_en,
  output logic [7:0]               tbl_p1_addr,
  input  logic [31:0]              tbl_p1_rdata,

  // Slot claim
  output logic                     claim_valid,
  output logic [4:0]               claim_stream,
  output logic [38:0]              claim_frame,
  output logic [3:0]               claim_burst,
  output logic [3:0]               claim_bn,
  output logic [1:0]               claim_ahead,
  input  logic                     claim_ack,
  input  logic                     claim_ok,
  input  logic [4:0]               claim_slot,
  input  logic [1:0]               claim_reason,

  // Anchor correction
  output logic                     corr_valid,
  output logic [3:0]               corr_pair,
  output logic [16:0]              corr_value,

  // Statistics
  output logic                     stat_pdu,
  output logic                     stat_addr_miss,
  output logic                     stat_window_miss,
  output logic                     stat_duplicate,
  output logic                     stat_overflow,
  output logic                     stat_crc_error
);

  localparam int PAIRS    = N_STREAMS / 2;
  localparam int CONTEXTS = 8;

  // Drop reasons before the claim
  localparam logic [1:0] PASS        = 2'd0;
  localparam logic [1:0] ADDR_MISS   = 2'd1;
  localparam logic [1:0] WINDOW_MISS = 2'd2;
  localparam logic [1:0] DUPLICATE   = 2'd3;

  // ===========================================================================
  // Shared state
  // ===========================================================================

  // CIS flow state per stream, reference payload R with its SN
  logic                flow_valid [N_STREAMS];
  logic                flow_acked [N_STREAMS];
  logic                move_nesn  [N_STREAMS];
  logic                flow_sn    [N_STREAMS];
  logic [38:0]         flow_frame [N_STREAMS];
  logic [2:0]          flow_burst [N_STREAMS];

  // A pair is busy from its claim until its PDU ends. The busy flag is
  // sampled in every stage from c1 to c5 because the flow state read in c1
  // can be overwritten by the end of an earlier PDU of the same pair.
  logic [PAIRS-1:0]    pair_busy;
  logic [CONTEXTS-1:0] context_free;

  // Record fields kept only here
  logic                record_sn      [CONTEXTS];
  logic                record_cis     [CONTEXTS];
  logic [16:0]         record_corr    [CONTEXTS];
  logic                record_corr_ok [CONTEXTS];
  logic [3:0]          record_peer_bn [CONTEXTS];
  logic                record_copy    [CONTEXTS];
  logic                record_held    [CONTEXTS];

  // Last CIS PDU of each pair that reached its claim: its event, subevent
  // and stream from the claim, and from its end whether it passed its CRC
  // and its NESN. It tells whether the peer already holds the payload of the
  // PDU that makes a flow state valid (section 7.2).
  logic                last_ok    [PAIRS];
  logic                last_high  [PAIRS];
  logic                last_nesn  [PAIRS];
  logic [38:0]         last_event [PAIRS];
  logic [4:0]          last_se    [PAIRS];

  // ===========================================================================
  // c1  pair and stream select
  // ===========================================================================

  logic                  pair_found;
  logic [3:0]            pair_index;
  logic                  low_hit;
  logic                  high_hit;
  logic [4:0]            primary;

  always_comb begin
    pair_found = 1'b0;
    pair_index = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (head_hit[2*p] | head_hit[2*p+1]) begin
        pair_found = 1'b1;
        pair_index = 4'(p);
      end
    end
  end

  assign low_hit  = head_hit[{pair_index, 1'b0}];
  assign high_hit = head_hit[{pair_index, 1'b1}];
  assign primary  = {pair_index, ~low_hit};

  logic        s2_valid;
  logic        s2_hit;
  logic [3:0]  s2_pair;
  logic [1:0]  s2_stream_hit;
  logic        s2_primary_high;
  logic        s2_cis;
  logic [31:0] s2_ts;
  logic [5:0]  s2_channel;
  logic        s2_sn;
  logic [15:0] s2_ww;
  logic [31:0] s2_cur_start;
  logic [4:0]  s2_cur_se;
  logic [5:0]  s2_cur_chan;
  logic [38:0] s2_cur_event;
  logic [31:0] s2_nxt_start;
  logic [4:0]  s2_nxt_se;
  logic [5:0]  s2_nxt_chan;
  logic [38:0] s2_nxt_event;
  logic [1:0]  s2_flow_valid;
  logic [1:0]  s2_flow_sn;
  logic [38:0] s2_flow_frame [2];
  logic [2:0]  s2_flow_burst [2];
  logic        s2_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      s2_hit          <= pair_found;
      s2_pair         <= pair_index;
      s2_stream_hit   <= {high_hit, low_hit};
      s2_primary_high <= ~low_hit;
      s2_cis          <= cfg_type[primary*2 +: 2] != 2'd0;
      s2_ts           <= head_ts;
      s2_channel      <= head_channel;
      s2_sn           <= head_sn;
      s2_ww           <= cfg_ww[primary*16 +: 16];
      s2_cur_start    <= win_cur_start[primary*32 +: 32];
      s2_cur_se       <= win_cur_se[primary*5 +: 5];
      s2_cur_chan     <= win_cur_chan[primary*6 +: 6];
      s2_cur_event    <= win_cur_event[primary*39 +: 39];
      s2_nxt_start    <= win_nxt_start[primary*32 +: 32];
      s2_nxt_se       <= win_nxt_se[primary*5 +: 5];
      s2_nxt_chan     <= win_nxt_chan[primary*6 +: 6];
      s2_nxt_event    <= win_nxt_event[primary*39 +: 39];
      s2_conflict     <= pair_busy[pair_index];
      for (int d = 0; d < 2; d++) begin
        s2_flow_valid[d] <= flow_valid[{pair_index, d[0]}];
        s2_flow_sn[d]    <= flow_sn[{pair_index, d[0]}];
        s2_flow_frame[d] <= flow_frame[{pair_index, d[0]}];
        s2_flow_burst[d] <= flow_burst[{pair_index, d[0]}];
      end
    end
  end

  // ===========================================================================
  // c2  window distances
  // ===========================================================================

  logic        s3_valid;
  logic        s3_hit;
  logic [3:0]  s3_pair;
  logic [1:0]  s3_stream_hit;
  logic        s3_primary_high;
  logic        s3_cis;
  logic [31:0] s3_ts;
  logic [5:0]  s3_channel;
  logic        s3_sn;
  logic [15:0] s3_ww;
  logic [31:0] s3_cur_distance;
  logic [31:0] s3_nxt_distance;
  logic [4:0]  s3_cur_se;
  logic [5:0]  s3_cur_chan;
  logic [38:0] s3_cur_event;
  logic [4:0]  s3_nxt_se;
  logic [5:0]  s3_nxt_chan;
  logic [38:0] s3_nxt_event;
  logic [1:0]  s3_flow_valid;
  logic [1:0]  s3_flow_sn;
  logic [38:0] s3_flow_frame [2];
  logic [2:0]  s3_flow_burst [2];
  logic        s3_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_hit          <= s2_hit;
      s3_pair         <= s2_pair;
      s3_stream_hit   <= s2_stream_hit;
      s3_primary_high <= s2_primary_high;
      s3_cis          <= s2_cis;
      s3_ts           <= s2_ts;
      s3_channel      <= s2_channel;
      s3_sn           <= s2_sn;
      s3_ww           <= s2_ww;
      s3_cur_distance <= s2_ts - s2_cur_start;
      s3_nxt_distance <= s2_ts - s2_nxt_start;
      s3_cur_se       <= s2_cur_se;
      s3_cur_chan     <= s2_cur_chan;
      s3_cur_event    <= s2_cur_event;
      s3_nxt_se       <= s2_nxt_se;
      s3_nxt_chan     <= s2_nxt_chan;
      s3_nxt_event    <= s2_nxt_event;
      s3_flow_valid   <= s2_flow_valid;
      s3_flow_sn      <= s2_flow_sn;
      s3_flow_frame   <= s2_flow_frame;
      s3_flow_burst   <= s2_flow_burst;
      s3_conflict     <= s2_conflict | pair_busy[s2_pair];
    end
  end

  // Stream table reads: word 8p+0 from c1, word 8p+1 from c2
  always_comb begin
    tbl_p1_en   = (head_valid & pair_found) | (s2_valid & s2_hit);
    tbl_p1_addr = (s2_valid & s2_hit) ? {1'b0, s2_pair, 3'd1} : {1'b0, pair_index, 3'd0};
  end

  // ===========================================================================
  // c3  window compare, direction and channel check
  // ===========================================================================

  // Signed distance against the window widening, using only the low 16 bits
  // because the widening is below 2^16.
  function automatic logic distance_after(input logic [31:0] distance, input logic [15:0] ww);
    return ~distance[31] & ((distance[30:16] != '0) | (distance[15:0] > ww));
  endfunction

  function automatic logic distance_before(input logic [31:0] distance, input logic [15:0] ww);
    logic [16:0] sum;
    sum = {1'b0, distance[15:0]} + {1'b0, ww};
    return distance[31] & ((distance[30:16] != 15'h7FFF) | ~sum[16]);
  endfunction

  logic cur_after;
  logic cur_before;
  logic nxt_after;
  logic nxt_before;
  logic cur_channel_ok;
  logic nxt_channel_ok;
  logic central_cur;
  logic central_nxt;
  logic peripheral_cur;
  logic peripheral_nxt;
  logic use_nxt;
  logic peripheral;
  logic stream_high;
  logic window_ok;

  always_comb begin
    cur_after      = distance_after(s3_cur_distance, s3_ww);
    cur_before     = distance_before(s3_cur_distance, s3_ww);
    nxt_after      = distance_after(s3_nxt_distance, s3_ww);
    nxt_before     = distance_before(s3_nxt_distance, s3_ww);
    cur_channel_ok = (s3_cur_chan == s3_channel) & (s3_cur_chan != 6'h3F);
    nxt_channel_ok = (s3_nxt_chan == s3_channel) & (s3_nxt_chan != 6'h3F);
    central_cur    = ~cur_after & ~cur_before & cur_channel_ok;
    central_nxt    = ~nxt_after & ~nxt_before & nxt_channel_ok;
    peripheral_cur = s3_cis & cur_after & nxt_before & cur_channel_ok;
    // No upper bound here: the window after next cannot hold the PDU while
    // the maximum delivery latency stays below the sub-interval.
    peripheral_nxt = s3_cis & nxt_after & nxt_channel_ok;
    use_nxt        = ~(central_cur | peripheral_cur);
    peripheral     = use_nxt ? peripheral_nxt : peripheral_cur;
    stream_high    = s3_cis ? peripheral : s3_primary_high;
    window_ok      = (central_cur | peripheral_cur | central_nxt | peripheral_nxt) & s3_stream_hit[stream_high];
  end

  logic        s4_valid;
  logic        s4_hit;
  logic        s4_window_ok;
  logic [3:0]  s4_pair;
  logic        s4_stream_high;
  logic        s4_cis;
  logic [31:0] s4_ts;
  logic        s4_sn;
  logic [4:0]  s4_se;
  logic [38:0] s4_event;
  logic [16:0] s4_corr;
  logic        s4_corr_ok;
  logic        s4_flow_valid;
  logic        s4_flow_sn;
  logic [38:0] s4_flow_frame;
  logic [2:0]  s4_flow_burst;
  logic        s4_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_hit         <= s3_hit;
      s4_window_ok   <= window_ok;
      s4_pair        <= s3_pair;
      s4_stream_high <= stream_high;
      s4_cis         <= s3_cis;
      s4_ts          <= s3_ts;
      s4_sn          <= s3_sn;
      s4_se          <= use_nxt ? s3_nxt_se : s3_cur_se;
      s4_event       <= use_nxt ? s3_nxt_event : s3_cur_event;
      s4_corr        <= use_nxt ? s3_nxt_distance[16:0] : s3_cur_distance[16:0];
      s4_corr_ok     <= ~peripheral;
      s4_flow_valid  <= s3_flow_valid[stream_high];
      s4_flow_sn     <= s3_flow_sn[stream_high];
      s4_flow_frame  <= s3_flow_frame[stream_high];
      s4_flow_burst  <= s3_flow_burst[stream_high];
      s4_conflict    <= s3_conflict | pair_busy[s3_pair];
    end
  end

  // ===========================================================================
  // c4  stream parameters and payload candidates
  // ===========================================================================

  function automatic logic [7:0] split_subevent(input logic [4:0] subevent, input logic [3:0] bn);
    logic [4:0] group;
    logic [2:0] burst;
    case (bn)
      4'd2:    begin group = subevent / 5'd2; burst = 3'(subevent % 5'd2); end
      4'd3:    begin group = subevent / 5'd3; burst = 3'(subevent % 5'd3); end
      4'd4:    begin group = subevent / 5'd4; burst = 3'(subevent % 5'd4); end
      4'd5:    begin group = subevent / 5'd5; burst = 3'(subevent % 5'd5); end
      4'd6:    begin group = subevent / 5'd6; burst = 3'(subevent % 5'd6); end
      4'd7:    begin group = subevent / 5'd7; burst = 3'(subevent % 5'd7); end
      4'd8:    begin group = subevent / 5'd8; burst = 3'(subevent % 5'd8); end
      default: begin group = subevent;        burst = 3'd0;                end
    endcase
    return {group, burst};
  endfunction

  logic [3:0]  bn;
  logic [7:0]  ft;
  logic [3:0]  irc;
  logic [3:0]  pto;
  logic        encrypted;
  logic [4:0]  group;
  logic [2:0]  position_burst;
  logic [4:0]  pretransmit_groups;
  logic        new_payload;
  logic [3:0]  step_sum;
  logic [3:0]  step_over;
  logic [1:0]  step_frames;
  logic [3:0]  step_burst;
  logic [38:0] frame_plus_one;
  logic [38:0] frame_plus_two;
  logic [38:0] step_frame;
  logic [38:0] floor_frame;
  logic        floor_below_zero;
  logic [2:0]  upper_burst;
  logic        flow_over;
  logic        last_before;

  // A BIS pair holds IRC and PTO in the bits where a CIS pair holds FT
  always_comb begin
    bn                      = s4_stream_high ? tbl_p1_rdata[7:4]   : tbl_p1_rdata[3:0];
    ft                      = s4_stream_high ? tbl_p1_rdata[23:16] : tbl_p1_rdata[15:8];
    irc                     = tbl_p1_rdata[11:8];
    pto                     = tbl_p1_rdata[15:12];
    encrypted               = s4_stream_high ? tbl_p1_rdata[31]    : tbl_p1_rdata[30];
    {group, position_burst} = split_subevent(s4_se, bn);
    pretransmit_groups      = (group >= 5'(irc)) ? group - 5'(irc) + 5'd1 : 5'd0;
    floor_frame             = s4_event + 39'd1 - 39'(ft);
    floor_below_zero        = (s4_event[38:8] == '0) & ({1'b0, s4_event[7:0]} + 9'd1 < {1'b0, ft});
    new_payload             = ~s4_flow_valid | (s4_sn != s4_flow_sn);
  end

  // Highest payload that subevent k of event E can carry: E x BN +
  // min(k, BN - 1), since a sender sends a payload of its event only once
  // the one before it was acknowledged, and no payload before its event.
  always_comb begin
    upper_burst = (s4_se >= 5'(bn)) ? 3'(bn - 4'd1) : s4_se[2:0];
    flow_over   = (s4_flow_frame > s4_event)
                | ((s4_flow_frame == s4_event) & (s4_flow_burst > upper_burst));
  end

  // The peer's PDU just before this one in the same event: the peripheral
  // PDU of the subevent before for a central PDU, the central PDU of the
  // same subevent for a peripheral PDU. The pair is busy from a claim to its
  // end, so the record read here is the one that the claim sees.
  always_comb begin
    last_before = last_ok[s4_pair] & (last_event[s4_pair] == s4_event)
                & (s4_stream_high ? (~last_high[s4_pair] & (last_se[s4_pair] == s4_se))
                                  : (last_high[s4_pair] & (s4_se != '0)
                                     & (last_se[s4_pair] == s4_se - 5'd1)));
  end

  // A new SN steps one payload past R. A repeated SN steps two when R is
  // past its flush point.
  always_comb begin
    step_sum  = 4'(s4_flow_burst) + (new_payload ? 4'd1 : 4'd2);
    step_over = step_sum - bn;
    if (step_sum < bn) begin
      step_frames = 2'd0;
      step_burst  = step_sum;
    end else if (step_over < bn) begin
      step_frames = 2'd1;
      step_burst  = step_over;
    end else begin
      step_frames = 2'd2;
      step_burst  = step_over - bn;
    end
  end

  // Both increments start at the flops and run beside the BN compare
  always_comb begin
    frame_plus_one = s4_flow_frame + 39'd1;
    frame_plus_two = s4_flow_frame + 39'd2;
    case (step_frames)
      2'd0:    step_frame = s4_flow_frame;
      2'd1:    step_frame = frame_plus_one;
      default: step_frame = frame_plus_two;
    endcase
  end

  logic        s5_valid;
  logic        s5_hit;
  logic        s5_window_ok;
  logic [3:0]  s5_pair;
  logic        s5_stream_high;
  logic        s5_cis;
  logic [31:0] s5_ts;
  logic        s5_sn;
  logic [16:0] s5_corr;
  logic        s5_corr_ok;
  logic [38:0] s5_event;
  logic [29:0] s5_event_high_plus_one;
  logic [3:0]  s5_bn;
  logic        s5_encrypted;
  logic [4:0]  s5_pretransmit_groups;
  logic [3:0]  s5_pto;
  logic [2:0]  s5_position_burst;
  logic        s5_new_payload;
  logic        s5_flow_valid;
  logic [38:0] s5_flow_frame;
  logic [2:0]  s5_flow_burst;
  logic [38:0] s5_step_frame;
  logic [2:0]  s5_step_burst;
  logic [38:0] s5_floor_frame;
  logic [3:0]  s5_peer_bn;
  logic        s5_conflict;
  logic [4:0]  s5_se;
  logic [2:0]  s5_upper_burst;
  logic        s5_flow_over;
  logic        s5_last_before;
  logic        s5_last_nesn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_hit                 <= s4_hit;
      s5_window_ok           <= s4_window_ok;
      s5_pair                <= s4_pair;
      s5_stream_high         <= s4_stream_high;
      s5_cis                 <= s4_cis;
      s5_ts                  <= s4_ts;
      s5_sn                  <= s4_sn;
      s5_corr                <= s4_corr;
      s5_corr_ok             <= s4_corr_ok;
      s5_event               <= s4_event;
      s5_event_high_plus_one <= s4_event[38:9] + 30'd1;
      s5_bn                  <= bn;
      s5_encrypted           <= encrypted;
      s5_pretransmit_groups  <= pretransmit_groups;
      s5_pto                 <= pto;
      s5_position_burst      <= position_burst;
      s5_new_payload         <= new_payload;
      s5_flow_valid          <= s4_flow_valid;
      s5_flow_frame          <= s4_flow_frame;
      s5_flow_burst          <= s4_flow_burst;
      s5_step_frame          <= step_frame;
      s5_step_burst          <= step_burst[2:0];
      // An event number below FT - 1 has no earlier frame to skip to
      s5_floor_frame         <= floor_below_zero ? '0 : floor_frame;
      s5_peer_bn             <= s4_stream_high ? tbl_p1_rdata[3:0] : tbl_p1_rdata[7:4];
      s5_conflict            <= s4_conflict | pair_busy[s4_pair];
      s5_se                  <= s4_se;
      s5_upper_burst         <= upper_burst;
      s5_flow_over           <= flow_over;
      s5_last_before         <= last_before;
      s5_last_nesn           <= last_nesn[s4_pair];
    end
  end

  // ===========================================================================
  // c5  payload number and claim checks
  // ===========================================================================

  logic [8:0]  pretransmit_offset;
  logic [9:0]  position_low;
  logic [38:0] position_frame;
  logic        floor_passed;
  logic        floor_ahead;
  logic        step_above;
  logic        retransmit;
  logic [38:0] frame;
  logic [2:0]  burst;
  logic [1:0]  ahead;
  logic        conflict;
  logic        context_found;
  logic [2:0]  context_pick;
  logic [1:0]  reason;

  // The offset is at most 15 x 30, below 2^9. Its carry selects the upper
  // event bits plus one, prepared in c4 to keep the carry chain within nine
  // bits.
  always_comb begin
    pretransmit_offset = 9'(s5_pto) * 9'(s5_pretransmit_groups);
    position_low       = {1'b0, s5_event[8:0]} + {1'b0, pretransmit_offset};
    position_frame     = {position_low[9] ? s5_event_high_plus_one : s5_event[38:9], position_low[8:0]};
  end

  always_comb begin
    floor_passed = s5_flow_frame < s5_floor_frame;
    floor_ahead  = s5_floor_frame > s5_step_frame;
    step_above   = (s5_step_frame > s5_event)
                 | ((s5_step_frame == s5_event) & (s5_step_burst > s5_upper_burst));
    retransmit   = ~s5_new_payload & ~floor_passed;

    // lead of a pre-transmitted copy, saturated at 3
    ahead = 2'd0;
    if (!s5_cis) begin
      ahead = (pretransmit_offset > 9'd3) ? 2'd3 : pretransmit_offset[1:0];
    end

    if (!s5_cis) begin
      frame = position_frame;
      burst = s5_position_burst;
    end else if (!s5_flow_valid || (retransmit && s5_flow_over)
                 || (!retransmit && !floor_ahead && step_above)) begin
      // no flow state, or a number above the highest that the subevent can
      // carry
      frame = s5_event;
      burst = s5_upper_burst;
    end else if (retransmit) begin
      frame = s5_flow_frame;
      burst = s5_flow_burst;
    end else if (floor_ahead) begin
      frame = s5_floor_frame;
      burst = 3'd0;
    end else begin
      frame = s5_step_frame;
      burst = s5_step_burst;
    end

    context_found = 1'b0;
    context_pick  = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (context_free[c]) begin
        context_found = 1'b1;
        context_pick  = 3'(c);
      end
    end

    conflict = s5_conflict | pair_busy[s5_pair];

    if (!s5_hit) begin
      reason = ADDR_MISS;
    end else if (!s5_window_ok) begin
      reason = WINDOW_MISS;
    end else if (conflict) begin
      reason = DUPLICATE;
    end else begin
      reason = PASS;
    end
  end

  // ===========================================================================
  // c6  claim
  // ===========================================================================

  logic        s6_valid;
  logic [1:0]  s6_reason;
  logic        s6_overflow;
  logic [2:0]  s6_context;
  logic [31:0] s6_ts;
  logic        s6_sn;
  logic        s6_cis;
  logic        s6_flow_valid;
  logic        s6_copy;
  logic        s6_held;
  logic [3:0]  s6_peer_bn;
  logic [16:0] s6_corr;
  logic        s6_corr_ok;
  logic        s6_encrypted;
  logic [23:0] s6_crc_init;
  logic [4:0]  s6_key;
  logic        s6_dir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid    <= 1'b0;
      claim_valid <= 1'b0;
    end else begin
      s6_valid    <= s5_valid;
      claim_valid <= s5_valid & (reason == PASS) & context_found;
    end
  end

  // Word 8p+1 arrives in c5. It also holds the nonce direction bits (bit 29
  // for stream 2p, bit 30 for 2p+1), since port 1 has no slot for a third
  // read per PDU when PDUs start every second cycle.
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      claim_stream  <= {s5_pair, s5_stream_high};
      claim_frame   <= frame;
      claim_burst   <= {1'b0, burst};
      claim_bn      <= s5_bn;
      claim_ahead   <= ahead;
      s6_reason     <= reason;
      s6_overflow   <= (reason == PASS) & ~context_found;
      s6_context    <= context_pick;
      s6_ts         <= s5_ts;
      s6_sn         <= s5_sn;
      s6_cis        <= s5_cis;
      s6_flow_valid <= s5_flow_valid;
      s6_copy       <= s5_cis & retransmit & ~s5_flow_over;
      s6_held       <= s5_cis & ~s5_flow_valid & s5_last_before & (s5_last_nesn != s5_sn);
      s6_peer_bn    <= s5_peer_bn;
      s6_corr       <= s5_corr;
      s6_corr_ok    <= s5_corr_ok;
      s6_encrypted  <= s5_encrypted;
      s6_crc_init   <= tbl_p1_rdata[23:0];
      s6_key        <= tbl_p1_rdata[28:24];
      s6_dir        <= s5_stream_high ? tbl_p1_rdata[30] : tbl_p1_rdata[29];
    end
  end

  // ===========================================================================
  // c7  decision
  // ===========================================================================

  logic        s7_claimed;
  logic [1:0]  s7_reason;
  logic        s7_overflow;
  logic [2:0]  s7_context;
  logic [3:0]  s7_pair;
  logic        s7_flow_valid;
  logic        accept;
  logic        rejected;
  logic        refused;
  logic        kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      s7_claimed     <= 1'b0;
    end else begin
      decision_valid <= s6_valid;
      s7_claimed     <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_reason         <= s6_reason;
      s7_overflow       <= s6_overflow;
      s7_context        <= s6_context;
      s7_pair           <= claim_stream[4:1];
      s7_flow_valid     <= s6_cis & s6_flow_valid;
      decision_crc_init <= s6_crc_init;
    end
  end

  assign accept           = s7_claimed & claim_ack & claim_ok;
  assign rejected         = s7_claimed & ~(claim_ack & claim_ok);
  assign refused          = rejected & ~(claim_ack & (claim_reason == 2'd1));
  assign decision_accept  = accept;
  assign decision_context = s7_context;

  // A CIS PDU refused as a slot overflow keeps its context and its pair
  // until its end, so that a good CRC still moves the flow state. Only an
  // accepted PDU starts a flow state, because a refused one opens no frame.
  assign kept             = refused & s7_flow_valid;
  assign decision_refused = kept;

  // Beat 0 entered the input register seven cycles ago
  decision_at_c7 : assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid == $past(head_valid, 6));

  claim_answered : assert property (@(posedge clk) disable iff (!rst_n)
    !s7_claimed || claim_ack);

  // ===========================================================================
  // Context records, busy pairs, flow state
  // ===========================================================================

  // Each record is written through its own decoded enable. Yosys reads a
  // part select at a computed offset as a shifter, and Verilator evaluates
  // that netlist wrongly for every context above 0.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (claim_valid && s6_context == 3'(c)) begin
        context_stream[c*5 +: 5]   <= claim_stream;
        context_frame[c*39 +: 39]  <= claim_frame;
        context_burst[c*3 +: 3]    <= claim_burst[2:0];
        context_bn[c*4 +: 4]       <= claim_bn;
        context_dir[c]             <= s6_dir;
        context_key[c*5 +: 5]      <= s6_key;
        context_enc[c]             <= s6_encrypted;
        context_ts[c*32 +: 32]     <= s6_ts;
        record_sn[c]               <= s6_sn;
        record_cis[c]              <= s6_cis;
        record_corr[c]             <= s6_corr;
        record_corr_ok[c]          <= s6_corr_ok;
        record_peer_bn[c]          <= s6_peer_bn;
        record_copy[c]             <= s6_copy;
        record_held[c]             <= s6_held;
      end
      if (accept && s7_context == 3'(c)) begin
        context_slot[c*5 +: 5]     <= claim_slot;
      end
    end
  end

  logic       pdu_end;
  logic [4:0] end_stream;
  logic [3:0] end_pair;

  assign pdu_end     = eop_valid | eop_refused;

  assign end_stream  = eop_stream;
  assign end_pair    = end_stream[4:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_free <= '1;
      pair_busy    <= '0;
    end else begin
      if (pdu_end) begin
        context_free[end_context] <= 1'b1;
        pair_busy[end_pair]       <= 1'b0;
      end
      if (rejected & ~kept) begin
        context_free[s7_context] <= 1'b1;
        pair_busy[s7_pair]       <= 1'b0;
      end
      if (claim_valid) begin
        context_free[s6_context]     <= 1'b0;
        pair_busy[claim_stream[4:1]] <= 1'b1;
      end
    end
  end

  // End of PDU record
  // The end reads its record through end_select, a registered one-hot of
  // end_context, and each stream decodes its own part from eop_stream. The
  // step of R then starts a few gates from flops, where a read at a computed
  // context ahead of its increment did not meet setup.
  logic        end_cis;
  logic        end_sn;
  logic        end_copy;
  logic        end_held;
  logic [3:0]  end_peer_bn;
  logic [38:0] end_frame;
  logic [2:0]  end_burst;

  always_comb begin
    end_cis     = 1'b0;
    end_sn      = 1'b0;
    end_copy    = 1'b0;
    end_held    = 1'b0;
    end_peer_bn = '0;
    end_frame   = '0;
    end_burst   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      end_cis     = end_cis | (end_select[c] & record_cis[c]);
      end_sn      = end_sn | (end_select[c] & record_sn[c]);
      end_copy    = end_copy | (end_select[c] & record_copy[c]);
      end_held    = end_held | (end_select[c] & record_held[c]);
      end_peer_bn = end_peer_bn | (record_peer_bn[c] & {4{end_select[c]}});
      end_frame   = end_frame | (context_frame[c*39 +: 39] & {39{end_select[c]}});
      end_burst   = end_burst | (context_burst[c*3 +: 3] & {3{end_select[c]}});
    end
  end

  end_select_onehot : assert property (@(posedge clk) disable iff (!rst_n)
    !pdu_end || (end_select == 8'(1) << end_context
                 && eop_stream == context_stream[end_context*5 +: 5]));

  // A good CRC writes the flow state of its stream and moves that of the
  // peer. move_nesn is the peer NESN that moves it, the inverse of the SN of
  // R until the peer has acknowledged R and the SN of R after that, so it
  // inverts at every move. A copy of R keeps the flag and move_nesn, since
  // the peer answers a copy that it holds with an unchanged NESN. The write
  // that makes the flow state valid sets the flag when the peer's PDU just
  // before it in its event already held the payload (end_held).
  logic                 end_write;
  logic [N_STREAMS-1:0] own_write;
  logic [N_STREAMS-1:0] keep_flag;
  logic [N_STREAMS-1:0] peer_move;
  logic [N_STREAMS-1:0] peer_step;
  logic [N_STREAMS-1:0] burst_wrap;

  assign end_write = pdu_end & eop_crc_ok & end_cis;

  always_comb begin
    for (int s = 0; s < N_STREAMS; s++) begin
      own_write[s]  = end_write & (eop_stream == 5'(s));
      keep_flag[s]  = end_copy & flow_valid[s];
      peer_move[s]  = end_write & (eop_stream == 5'(s ^ 1)) & flow_valid[s] & (eop_nesn == move_nesn[s]);
      peer_step[s]  = peer_move[s] & flow_acked[s];
      burst_wrap[s] = 4'(flow_burst[s]) + 4'd1 >= end_peer_bn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        flow_valid[s] <= 1'b0;
        flow_acked[s] <= 1'b0;
        move_nesn[s]  <= 1'b0;
      end
    end else begin
      for (int s = 0; s < N_STREAMS; s++) begin
        if (own_write[s]) begin
          flow_valid[s] <= 1'b1;
          if (!keep_flag[s]) begin
            flow_acked[s] <= end_held;
            move_nesn[s]  <= end_sn ^ ~end_held;
          end
        end
        if (peer_move[s]) begin
          flow_acked[s] <= 1'b1;
          move_nesn[s]  <= ~move_nesn[s];
        end
        if (stream_load[s]) begin
          flow_valid[s] <= 1'b0;
          flow_acked[s] <= 1'b0;
        end
      end
    end
  end

  // Last CIS PDU of each pair: position at its claim, CRC and NESN at its
  // end. A claim needs its pair free, so no end of the same pair falls in
  // the cycle of a claim.
  logic last_claim;
  assign last_claim = s5_valid & s5_cis & (reason == PASS) & context_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        last_ok[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (pdu_end && end_cis && end_pair == 4'(p)) begin
          last_ok[p] <= eop_crc_ok;
        end
        if (last_claim && s5_pair == 4'(p)) begin
          last_ok[p] <= 1'b0;
        end
        if (stream_load[2*p] || stream_load[2*p+1]) begin
          last_ok[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (pdu_end && end_cis && end_pair == 4'(p)) begin
        last_nesn[p] <= eop_nesn;
      end
      if (last_claim && s5_pair == 4'(p)) begin
        last_high[p]  <= s5_stream_high;
        last_event[p] <= s5_event;
        last_se[p]    <= s5_se;
      end
    end
  end

  last_claim_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(last_claim && pdu_end && end_cis && end_pair == s5_pair));

  // Step of R
  always_ff @(posedge clk) begin
    for (int s = 0; s < N_STREAMS; s++) begin
      if (own_write[s]) begin
        flow_sn[s]    <= end_sn;
        flow_frame[s] <= end_frame;
        flow_burst[s] <= end_burst;
      end
      if (peer_step[s]) begin
        flow_sn[s]    <= ~eop_nesn;
        flow_burst[s] <= burst_wrap[s] ? 3'd0 : flow_burst[s] + 3'd1;
        if (burst_wrap[s]) begin
          flow_frame[s] <= flow_frame[s] + 39'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Anchor correction and statistics
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid       <= 1'b0;
      stat_pdu         <= 1'b0;
      stat_addr_miss   <= 1'b0;
      stat_window_miss <= 1'b0;
      stat_duplicate   <= 1'b0;
      stat_overflow    <= 1'b0;
      stat_crc_error   <= 1'b0;
    end else begin
      corr_valid       <= eop_valid & eop_crc_ok & record_corr_ok[end_context];
      stat_pdu         <= accept;
      stat_addr_miss   <= decision_valid & (s7_reason == ADDR_MISS);
      stat_window_miss <= decision_valid & (s7_reason == WINDOW_MISS);
      stat_duplicate   <= (decision_valid & (s7_reason == DUPLICATE))
                        | (rejected & claim_ack & (claim_reason == 2'd1));
      stat_overflow    <= (decision_valid & s7_overflow) | refused;
      stat_crc_error   <= eop_valid & ~eop_crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (eop_valid) begin
      corr_pair  <= end_pair;
      corr_value <= record_corr[end_context];
    end
  end

endmodule
