// =============================================================================
// isf_aligner.sv    Frame assembly, slot ownership and CCM jobs
// =============================================================================

module isf_aligner #(
  parameter int N_STREAMS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [N_STREAMS*2-1:0] cfg_type,
  input  logic [N_STREAMS-1:0]   stream_load,

  // slot claim from the header decision
  input  logic                   claim_valid,
  input  logic [4:0]             claim_stream,
  input  logic [38:0]            claim_frame,
  input  logic [3:0]             claim_burst,
  input  logic [3:0]             claim_bn,
  input  logic [1:0]             claim_ahead,
  output logic                   claim_ack,
  output logic                   claim_ok,
  output logic [4:0]             claim_slot,
  output logic [1:0]             claim_reason,

  // end of PDU from the ingest
  input  logic                   eop_valid,
  input  logic [4:0]             eop_slot,
  input  logic                   eop_crc_ok,
  input  logic [4:0]             eop_stream,
  input  logic [38:0]            eop_counter,
  input  logic                   eop_dir,
  input  logic [4:0]             eop_key,
  input  logic [7:0]             eop_len,
  input  logic [7:0]             eop_hdr,
  input  logic                   eop_enc,
  input  logic [31:0]            eop_ts,

  // flush request from the predictor
  input  logic                   flush_valid,
  input  logic [4:0]             flush_stream,
  input  logic [38:0]            flush_frame,

  // CCM jobs and results
  output logic                   job_valid,
  input  logic                   job_ready,
  output logic [4:0]             job_slot,
  output logic [38:0]            job_counter,
  output logic                   job_dir,
  output logic [4:0]             job_key,
  output logic [7:0]             job_len,
  output logic [7:0]             job_hdr,
  output logic                   job_enc,
  output logic                   job_type_cis,
  input  logic                   done_valid,
  input  logic [4:0]             done_slot,
  input  logic                   done_mic_ok,

  // descriptor memory through the pool
  output logic                   dw_valid,
  output logic [7:0]             dw_addr,
  output logic [31:0]            dw_data,
  output logic                   dj_valid,
  output logic [7:0]             dj_addr,
  input  logic [31:0]            d_rdata,

  // frame queue to the read-out
  output logic                   frame_valid,
  output logic [4:0]             frame_stream,
  output logic [38:0]            frame_number,
  output logic                   frame_flushed,
  output logic [3:0]             frame_bn,
  output logic [7:0]             frame_received,
  output logic [7:0]             frame_mic_fail,
  output logic [2:0]             frame_first,
  input  logic                   frame_release,
  input  logic [2:0]             lookup_burst,
  output logic [4:0]             lookup_slot,

  output logic [5:0]             free_count,
  output logic                   stat_mic_fail
);

  localparam int S          = N_STREAMS;
  localparam int SI         = $clog2(N_STREAMS);
  localparam int SLOTS      = 32;
  localparam int QUEUE      = 8;
  localparam int FLUSH_SIZE = 2 ** $clog2(N_STREAMS / 2);
  localparam int FI         = $clog2(FLUSH_SIZE);
  localparam int INFO_SIZE  = 8;
  localparam int PARK       = 16;

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    INGEST   = 3'd1,
    CCM      = 3'd2,
    WAIT_CRC = 3'd3,
    WAIT_OK  = 3'd4,
    WAIT_MIC = 3'd5,
    FRAME    = 3'd6,
    READOUT  = 3'd7
  } owner_t;

  // Open frames are base and base + 1, and the bit vectors are indexed by
  // frame number parity. A closed frame that finds no room in the frame
  // queue keeps its entry as a held frame, with the BN it closed with.
  typedef struct packed {
    logic [38:0]     base;
    logic [3:0]      bn;
    logic [1:0][7:0] received;
    logic [1:0][7:0] pending;
    logic [1:0][7:0] mic_fail;
    logic [1:0][2:0] first;
    logic [1:0]      opened;
    logic [1:0][3:0] held_bn;
  } record_t;

  // ===========================================================================
  // State
  // ===========================================================================

  // per slot
  owner_t       slot_owner   [SLOTS];
  logic [4:0]   slot_stream  [SLOTS];
  logic         slot_parity  [SLOTS];
  logic [2:0]   slot_burst   [SLOTS];
  logic         slot_discard [SLOTS];
  logic [2:0]   slot_tag     [SLOTS];
  logic [SLOTS-1:0] slot_parked;

  // parked copies
  logic [PARK-1:0] park_valid;
  logic [4:0]   park_slot    [PARK];
  logic [4:0]   park_stream  [PARK];
  logic [38:0]  park_frame   [PARK];
  logic [2:0]   park_burst   [PARK];
  logic [3:0]   park_bn      [PARK];

  // per stream
  logic [S-1:0] stream_open;
  logic [1:0]   stream_held  [S];
  logic [38:0]  held_frame   [S];
  record_t      record       [S];
  logic [S-1:0] load_pending;

  // frame queue
  logic [4:0]   queue_stream   [QUEUE];
  logic [38:0]  queue_frame    [QUEUE];
  logic         queue_flushed  [QUEUE];
  logic [3:0]   queue_bn       [QUEUE];
  logic [7:0]   queue_received [QUEUE];
  logic [7:0]   queue_mic_fail [QUEUE];
  logic [2:0]   queue_first    [QUEUE];
  logic [2:0]   queue_head;
  logic [3:0]   queue_count;

  // flush requests
  logic [4:0]   flush_fifo_stream [FLUSH_SIZE];
  logic [38:0]  flush_fifo_frame  [FLUSH_SIZE];
  logic [FI:0]   flush_count;
  logic [FI:0]   flush_count_next;
  logic          flush_any;

  // slot event picked for the operation lane
  logic         pick_valid;
  logic [4:0]   pick_slot;
  logic [4:0]   pick_stream;
  logic         pick_parity;
  logic [2:0]   pick_burst;
  owner_t       pick_owner;

  // write stage of the operation lane
  logic         write_valid;
  logic [4:0]   write_stream;
  logic [S-1:0] write_enable;
  logic         write_open;
  logic [1:0]   write_held;
  logic         write_held_load;
  logic [38:0]  write_held_frame;
  record_t      write_record;
  logic         write_claim;
  logic         write_park;
  logic [3:0]   write_park_entry;
  logic         write_load;
  logic [4:0]   write_claim_slot;
  logic         write_claim_parity;
  logic [2:0]   write_claim_burst;
  logic [1:0]   write_close_hit;
  logic [1:0]   write_enter_hit;
  logic [2:0]   write_enter_tag [2];
  logic         write_event;
  logic [4:0]   write_event_slot;
  logic         write_event_free;
  logic         write_event_frame;
  logic         write_event_readout;
  logic         write_move;
  logic         write_enter_first;
  logic         write_enter_second;
  logic [2:0]   write_tail;
  logic [38:0]  write_base;
  logic [38:0]  write_base_next;
  logic         write_first_parity;
  logic [3:0]   write_bn       [2];
  logic [7:0]   write_received [2];
  logic [7:0]   write_mic_fail [2];
  logic [2:0]   write_first    [2];
  logic [1:0]   write_flushed;

  // job issue
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_MULTIPLY,
    ISSUE_OFFER
  } issue_t;

  issue_t       issue_state;
  logic [4:0]   issue_stream;
  logic         issue_parity;
  logic [2:0]   issue_burst;
  logic         issue_known;

  // take of a parked slot
  logic [3:0]   visit;
  logic         take_held;
  logic [3:0]   take_entry;
  logic [4:0]   take_slot;
  logic [4:0]   take_stream;
  logic [S-1:0] take_select;
  logic [38:0]  take_frame;
  logic [2:0]   take_burst;
  logic         take_ready;
  logic         take_free_early;
  logic         take_stay;
  logic         take_completes;
  logic         take_go;

  // ===========================================================================
  // Free slots
  // ===========================================================================

  // The slot claimed in the write stage is not marked yet, so it is left out.
  logic [SLOTS-1:0] slot_free;
  logic             free_any;
  logic [4:0]       free_slot;

  always_comb begin
    free_any  = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      slot_free[i] = slot_owner[i] == FREE && !(write_claim && write_claim_slot == 5'(i));
      if (slot_free[i]) begin
        free_any  = 1'b1;
        free_slot = 5'(i);
      end
    end
  end

  // Parking entry, with the one being filled in the write stage left out.
  logic            park_any;
  logic [3:0]      park_entry;

  always_comb begin
    park_any   = 1'b0;
    park_entry = '0;
    for (int e = PARK - 1; e >= 0; e--) begin
      if (!park_valid[e] && !(write_park && write_park_entry == 4'(e))) begin
        park_any   = 1'b1;
        park_entry = 4'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 6'd32;
    end else begin
      free_count <= 6'($countones(slot_free));
    end
  end

  // ===========================================================================
  // Operation lane, decision stage
  // ===========================================================================

  // One table operation per cycle: a claim, else the frame read of a CCM job,
  // else a flush, a stream reload, the picked slot event or a move of held
  // frames.
  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_CLAIM = 3'd1;
  localparam logic [2:0] OP_FLUSH = 3'd2;
  localparam logic [2:0] OP_LOAD  = 3'd3;
  localparam logic [2:0] OP_EVENT = 3'd4;
  localparam logic [2:0] OP_MOVE  = 3'd5;
  localparam logic [2:0] OP_TAKE  = 3'd6;

  // queue room, counting the frames the write stage adds
  logic [3:0]   queue_used;
  logic         room_one;
  logic         room_two;
  logic [2:0]   queue_tail;

  // room_one lies ahead of the record select, so the count's compares come
  // from flops and only the write stage's two enters are added here.
  logic         queue_upto_five;
  logic         queue_at_six;
  logic         queue_at_seven;

  assign queue_used = queue_count + 4'(write_enter_first) + 4'(write_enter_second);
  assign room_one   = queue_upto_five
                      | (queue_at_six && !(write_enter_first && write_enter_second))
                      | (queue_at_seven && !write_enter_first && !write_enter_second);
  assign room_two   = queue_used <= 4'(QUEUE - 2);
  assign queue_tail = queue_head + queue_used[2:0];

  // Every source but the claim holds its stream as a registered one-hot, so
  // that the record select is a decode of claim_stream and one mux level. A
  // take that waits for the write stage still selects its stream, with no
  // operation.
  logic [S-1:0] claim_select;
  logic [S-1:0] issue_select;
  logic [S-1:0] flush_select;
  logic [S-1:0] load_select;
  logic [S-1:0] pick_select;
  logic [S-1:0] move_select;
  logic         load_valid;
  logic [4:0]   load_stream;
  logic         move_valid;
  logic [4:0]   move_stream;
  logic [38:0]  move_frame;
  logic         issue_request;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      claim_select[s] = claim_stream == 5'(s);
    end
  end

  assign issue_request = issue_state == ISSUE_READ && !issue_known;

  // A move without room is not taken, and its pick stays pending.
  logic [2:0]   op_kind;
  logic [4:0]   op_stream;
  logic [38:0]  op_frame;
  logic [S-1:0] op_select;

  always_comb begin
    op_kind   = OP_NONE;
    op_stream = issue_stream;
    op_frame  = claim_valid ? claim_frame : flush_fifo_frame[0];
    if (claim_valid) begin
      op_kind   = OP_CLAIM;
      op_stream = claim_stream;
    end else if (issue_request) begin
      op_kind   = OP_NONE;
    end else if (flush_any) begin
      op_kind   = OP_FLUSH;
      op_stream = flush_fifo_stream[0];
    end else if (load_valid) begin
      op_kind   = OP_LOAD;
      op_stream = load_stream;
    end else if (pick_valid) begin
      op_kind   = OP_EVENT;
      op_stream = pick_stream;
    end else if (move_valid && room_one) begin
      op_kind   = OP_MOVE;
      op_stream = move_stream;
    end else if (take_go) begin
      op_kind   = OP_TAKE;
      op_stream = take_stream;
    end
  end

  // select as one AND-OR level over the candidates
  logic         use_issue;
  logic         use_flush;
  logic         use_load;
  logic         use_pick;
  logic         use_move;
  logic         use_take;

  assign use_issue = issue_request;
  assign use_flush = !issue_request && flush_any;
  assign use_load  = !issue_request && !flush_any && load_valid;
  assign use_pick  = !issue_request && !flush_any && !load_valid && pick_valid;
  assign use_move  = !issue_request && !flush_any && !load_valid && !pick_valid && move_valid && room_one;
  assign use_take  = !issue_request && !flush_any && !load_valid && !pick_valid && !(move_valid && room_one)
                     && take_ready;

  always_comb begin
    if (claim_valid) begin
      op_select = claim_select;
    end else begin
      op_select = (issue_select & {S{use_issue}})
                  | (flush_select & {S{use_flush}})
                  | (load_select & {S{use_load}})
                  | (pick_select & {S{use_pick}})
                  | (move_select & {S{use_move}})
                  | (take_select & {S{use_take}});
    end
  end

  // The lower held frame is read for the move alone, off the claim's select.
  // It needs no bypass, since it changes only at a move or when its stream
  // holds nothing, and neither can be in the write stage for the stream
  // that moves.
  always_comb begin
    move_frame = '0;
    for (int s = 0; s < S; s++) begin
      move_frame = move_frame | (held_frame[s] & {39{move_select[s]}});
    end
  end

  // Stream record, read as an AND-OR over the one-hot select, which maps to
  // about half the cells of a mux tree. The stream in the write stage is
  // masked out of the select and its new record enters the same OR, so that
  // the bypass adds no mux level after the read.
  logic [S-1:0] read_select;
  logic         bypass;
  logic         sel_open;
  logic [1:0]   sel_held;
  record_t      sel;

  assign read_select = op_select & ~write_enable;
  assign bypass      = (op_select & write_enable) != '0;

  always_comb begin
    sel_open = bypass & write_open;
    sel_held = write_held & {2{bypass}};
    sel      = write_record & {$bits(record_t){bypass}};
    for (int s = 0; s < S; s++) begin
      sel_open = sel_open | (stream_open[s] & read_select[s]);
      sel_held = sel_held | (stream_held[s] & {2{read_select[s]}});
      sel      = sel | (record[s] & {$bits(record_t){read_select[s]}});
    end
  end

  // frame relation
  logic [38:0]  frame_plus_one;
  logic [38:0]  frame_less_one;
  logic [38:0]  frame_less_two;
  logic [38:0]  base_plus_one;
  logic [38:0]  base_plus_two;
  logic         frame_late;
  logic         frame_zero;
  logic         frame_one;
  logic         frame_two;

  // Only a flush moves past its frame and only a claim looks below it, so the
  // sums are taken from the source ahead of the op_frame select.
  assign frame_plus_one = flush_fifo_frame[0] + 39'd1;
  assign frame_less_one = claim_frame - 39'd1;
  assign frame_less_two = claim_frame - 39'd2;
  assign base_plus_one  = sel.base + 39'd1;
  assign base_plus_two  = sel.base + 39'd2;
  assign frame_late     = op_frame < sel.base;
  assign frame_zero     = op_frame == sel.base;
  assign frame_one      = frame_less_one == sel.base;
  assign frame_two      = frame_less_two == sel.base;

  logic         base_parity;
  logic [7:0]   bn_mask;
  logic         next_complete;
  logic         next_done;
  logic         hold_any;

  assign base_parity = sel.base[0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bn_mask[b] = 4'(b) < sel.bn;
    end
  end

  // A held entry keeps its received bits, so outside the claim, which never
  // closes while its stream holds a frame, the successor counts as complete
  // only when it is not held.
  assign next_complete = (sel.received[!base_parity] & bn_mask) == bn_mask;
  assign next_done     = next_complete && !sel_held[!base_parity];
  assign hold_any      = sel_held != '0;

  // claim and event details
  logic         claim_parity;
  logic [7:0]   claim_bit;
  logic         claim_taken;
  logic [7:0]   event_bit;
  logic [7:0]   event_received;
  logic         event_completes;
  logic         pick_discard;
  logic         gain_parity;
  logic [2:0]   gain_burst;

  assign claim_parity = claim_frame[0];
  assign claim_bit    = 8'(1) << claim_burst[2:0];
  assign claim_taken  = ((sel.received[claim_parity] | sel.pending[claim_parity]) & claim_bit) != '0;

  // A take runs only while no slot event is picked, so the pick flag, a
  // register, selects the slot that the result belongs to.
  assign gain_parity  = pick_valid ? pick_parity : take_frame[0];
  assign gain_burst   = pick_valid ? pick_burst : take_burst;
  assign event_bit    = 8'(1) << gain_burst;

  // A close in the write stage reaches the slot's discard flag one cycle late.
  assign pick_discard = slot_discard[pick_slot]
                        || (write_valid && write_stream == pick_stream && write_close_hit[pick_parity]);

  always_comb begin
    event_received  = sel.received[gain_parity] | event_bit;
    event_completes = gain_parity == base_parity && (event_received & bn_mask) == bn_mask;
  end

  // A claim needs room only for the open frames it closes.
  logic         room_base;
  logic         room_both;

  assign room_base = !sel.opened[base_parity] || room_one;
  assign room_both = (sel.opened[base_parity] && sel.opened[!base_parity]) ? room_two
                     : (sel.opened[base_parity] || sel.opened[!base_parity]) ? room_one
                     : 1'b1;

  // decision
  logic         close_base;
  logic         close_next;
  logic         set_base;
  logic [38:0]  new_base;
  logic         new_open;
  logic         accept;
  logic         park;
  logic         take_free;
  logic         take_accept;
  logic [1:0]   reject_reason;
  logic         pop_flush;
  logic         clear_load;
  logic         event_done;
  logic         event_free;
  logic         event_frame;

  always_comb begin
    close_base    = 1'b0;
    close_next    = 1'b0;
    set_base      = 1'b0;
    new_base      = base_plus_one;
    new_open      = sel_open;
    accept        = 1'b0;
    park          = 1'b0;
    take_free     = 1'b0;
    take_accept   = 1'b0;
    reject_reason = 2'd0;
    pop_flush     = 1'b0;
    clear_load    = 1'b0;
    event_done    = 1'b0;
    event_free    = 1'b0;
    event_frame   = 1'b0;

    case (op_kind)

      // A pre-transmitted copy that would pass frames still due for their
      // own copies is parked: lead 2 or more on a stream that is not open,
      // lead 3 or more above B + 1.
      OP_CLAIM: begin
        if (!sel_open) begin
          if (claim_ahead >= 2'd2) begin
            park          = free_any && park_any;
            reject_reason = free_any && park_any ? 2'd0 : 2'd2;
          end else if (free_any && !hold_any) begin
            accept   = 1'b1;
            new_open = 1'b1;
            set_base = 1'b1;
            new_base = claim_frame;
          end else begin
            reject_reason = 2'd2;
          end
        end else if (frame_late) begin
          reject_reason = 2'd1;
        end else if (frame_zero || frame_one) begin
          if (hold_any && !sel.opened[claim_parity]) begin
            reject_reason = 2'd2;
          end else if (claim_taken) begin
            reject_reason = 2'd1;
          end else if (!free_any) begin
            reject_reason = 2'd2;
          end else begin
            accept = 1'b1;
          end
        end else if (claim_ahead == 2'd3) begin
          park          = free_any && park_any;
          reject_reason = free_any && park_any ? 2'd0 : 2'd2;
        end else if (hold_any) begin
          reject_reason = 2'd2;
        end else if (frame_two && !next_complete) begin
          // F+2 closes the base only
          if (!room_base) begin
            reject_reason = 2'd2;
          end else begin
            close_base    = 1'b1;
            set_base      = 1'b1;
            new_base      = frame_less_one;
            accept        = free_any;
            reject_reason = free_any ? 2'd0 : 2'd2;
          end
        end else begin
          // F+2 with a complete successor, or F+3 and later, closes both
          if (!room_both) begin
            reject_reason = 2'd2;
          end else begin
            close_base    = 1'b1;
            close_next    = 1'b1;
            set_base      = 1'b1;
            new_base      = frame_two ? claim_frame : frame_less_one;
            accept        = free_any;
            reject_reason = free_any ? 2'd0 : 2'd2;
          end
        end
      end

      OP_FLUSH: begin
        pop_flush = 1'b1;
        if (sel_open && !frame_late) begin
          close_base = 1'b1;
          set_base   = 1'b1;
          if (frame_zero && !next_done) begin
            new_base = base_plus_one;
          end else begin
            close_next = 1'b1;
            new_base   = frame_zero ? base_plus_two : frame_plus_one;
          end
        end
      end

      OP_LOAD: begin
        clear_load = 1'b1;
        if (sel_open) begin
          close_base = 1'b1;
          close_next = 1'b1;
          new_open   = 1'b0;
        end
      end

      OP_EVENT: begin
        event_done = 1'b1;
        if (pick_discard || pick_owner != WAIT_OK) begin
          event_free = 1'b1;
        end else begin
          event_frame = 1'b1;
          if (event_completes) begin
            close_base = 1'b1;
            close_next = next_done;
            set_base   = 1'b1;
            new_base   = next_done ? base_plus_two : base_plus_one;
          end
        end
      end

      // The take's answer was decided with its check, on the same record.
      OP_TAKE: begin
        if (take_free_early) begin
          take_free = 1'b1;
        end else if (!take_stay) begin
          take_accept = 1'b1;
          if (take_completes) begin
            close_base = 1'b1;
            close_next = next_done;
            set_base   = 1'b1;
            new_base   = next_done ? base_plus_two : base_plus_one;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Closed entries leave held ones alone. The frames an operation closes go
  // into the queue together when it has room for all of them and the stream
  // holds none, and are held otherwise.
  logic [1:0]   close_hit;
  logic         closing_base;
  logic         closing_next;
  logic         close_enter;
  logic         move_run;
  logic         move_parity;
  logic         move_both;
  logic         enter_first;
  logic         enter_second;
  logic         first_parity;
  logic [1:0]   enter_hit;
  logic [1:0]   hold_hit;
  logic [1:0]   new_held;

  always_comb begin
    close_hit = '0;
    if (close_base) begin
      close_hit[base_parity] = 1'b1;
    end
    if (close_next) begin
      close_hit[!base_parity] = 1'b1;
    end
    close_hit = close_hit & ~sel_held;
  end

  // A take opens the frame that it may close. A take closes only when it is
  // accepted, so the operation kind stands for the decision here and keeps
  // the take's answer out of the close path.
  logic [1:0]   opened_close;

  assign opened_close = sel.opened | ({1'b0, op_kind == OP_TAKE} << gain_parity);
  assign closing_base = close_base && opened_close[base_parity];
  assign closing_next = close_next && opened_close[!base_parity];
  assign close_enter  = !hold_any && ((closing_base && closing_next) ? room_two : room_one);

  assign move_run     = op_kind == OP_MOVE;
  assign move_parity  = move_frame[0];
  assign move_both    = room_two && sel_held[!move_parity];

  assign enter_first  = move_run || (closing_base && close_enter);
  assign enter_second = move_run ? move_both : closing_next && close_enter;
  assign first_parity = move_run ? move_parity : base_parity;

  always_comb begin
    enter_hit                = '0;
    enter_hit[first_parity]  = enter_first;
    enter_hit[!first_parity] = enter_second;
    hold_hit                 = close_hit & opened_close & {2{!close_enter}};
    new_held                 = (sel_held & ~enter_hit) | hold_hit;
  end

  // Lower held frame, loaded while the stream holds none and at a move. A
  // close always includes the base when it includes base + 1, so the lower
  // held frame is the base if that entry is open and base + 1 otherwise,
  // whatever the decision.
  logic [38:0]  held_next;

  assign held_next = move_run ? move_frame + 39'd1 : opened_close[base_parity] ? sel.base : base_plus_one;

  logic         event_live;
  logic         event_received_ok;
  logic         event_readout;
  logic         gain;

  assign event_live        = op_kind == OP_EVENT && event_done && !pick_discard;
  assign event_received_ok = event_live && pick_owner == WAIT_OK;
  assign gain              = event_received_ok || take_accept;
  assign event_readout     = gain && event_completes && close_enter;

  // new stream record
  record_t      updated;
  logic [7:0]   close_received [2];
  logic [2:0]   close_first    [2];
  logic         fresh_open;

  // A refused claim of a stream that is not open must not wipe its held
  // frames.
  assign fresh_open = op_kind == OP_CLAIM && !sel_open && !hold_any;

  always_comb begin
    updated = sel;

    for (int k = 0; k < 2; k++) begin
      close_received[k] = sel.received[k];
      close_first[k]    = sel.first[k];
      if (gain && gain_parity == 1'(k)) begin
        close_received[k] = event_received;
        if (sel.received[k] == '0) begin
          close_first[k] = gain_burst;
        end
      end
    end

    // slot event and take
    if (gain) begin
      updated.received[gain_parity] = event_received;
      updated.pending[gain_parity]  = sel.pending[gain_parity] & ~event_bit;
      updated.first[gain_parity]    = close_first[gain_parity];
    end
    if (take_accept) begin
      updated.opened[gain_parity] = 1'b1;
    end
    if (event_live && event_free) begin
      updated.pending[pick_parity] = sel.pending[pick_parity] & ~event_bit;
      if (pick_owner == WAIT_MIC) begin
        updated.mic_fail[pick_parity] = sel.mic_fail[pick_parity] | event_bit;
      end
    end

    // Closed, queued and moved frames and a newly opened stream start empty.
    // The BN of an entry that is not held follows the stream's, so that it
    // needs no decision when the entry is held.
    for (int k = 0; k < 2; k++) begin
      if (close_hit[k] || fresh_open) begin
        updated.pending[k] = '0;
        updated.opened[k]  = 1'b0;
      end
      if ((close_hit[k] && !hold_hit[k]) || enter_hit[k] || fresh_open) begin
        updated.received[k] = '0;
        updated.mic_fail[k] = '0;
      end
      if (!sel_held[k]) begin
        updated.held_bn[k] = sel.bn;
      end
    end

    // claim
    if (accept) begin
      updated.pending[claim_parity] = updated.pending[claim_parity] | claim_bit;
      updated.opened[claim_parity]  = 1'b1;
      updated.bn                    = claim_bn;
    end

    if (set_base) begin
      updated.base = new_base;
    end
  end

  // ===========================================================================
  // Operation lane, write stage
  // ===========================================================================

  logic op_write;

  assign op_write = op_kind != OP_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid        <= 1'b0;
      write_enable       <= '0;
      write_claim        <= 1'b0;
      write_park         <= 1'b0;
      write_load         <= 1'b0;
      write_enter_first  <= 1'b0;
      write_enter_second <= 1'b0;
      write_close_hit    <= '0;
      write_enter_hit    <= '0;
      write_event        <= 1'b0;
      write_move         <= 1'b0;
    end else begin
      write_valid        <= op_write;
      write_enable       <= op_write ? op_select : '0;
      write_claim        <= accept || park;
      write_park         <= park;
      write_load         <= clear_load;
      write_enter_first  <= enter_first;
      write_enter_second <= enter_second;
      write_close_hit    <= close_hit;
      write_enter_hit    <= enter_hit;
      write_event        <= (op_kind == OP_EVENT && event_done) || take_free || take_accept;
      write_move         <= move_run;
    end
  end

  always_ff @(posedge clk) begin
    write_stream        <= op_stream;
    write_open          <= new_open;
    write_held          <= new_held;
    write_held_load     <= !hold_any || move_run;
    write_held_frame    <= held_next;
    write_record        <= updated;
    write_claim_slot    <= free_slot;
    write_park_entry    <= park_entry;
    write_claim_parity  <= claim_parity;
    write_claim_burst   <= claim_burst[2:0];
    write_event_slot    <= pick_valid ? pick_slot : take_slot;
    write_event_free    <= event_free || take_free;
    write_event_frame   <= (event_frame || take_accept) && !event_readout;
    write_event_readout <= event_readout;
    write_tail          <= queue_tail;
    write_base          <= move_run ? move_frame : sel.base;
    write_first_parity  <= first_parity;
    for (int k = 0; k < 2; k++) begin
      write_bn[k]       <= move_run ? sel.held_bn[k] : sel.bn;
      write_received[k] <= close_received[k];
      write_mic_fail[k] <= sel.mic_fail[k];
      write_first[k]    <= close_first[k];
    end
  end

  // The second frame is always the first one's successor, held or not.
  assign write_base_next = write_base + 39'd1;

  always_comb begin
    write_enter_tag[0] = write_first_parity ? write_tail + 3'(write_enter_first) : write_tail;
    write_enter_tag[1] = write_first_parity ? write_tail : write_tail + 3'(write_enter_first);
  end

  // flushed bit from the BN each entry closed with
  logic [7:0] write_bn_mask [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 8; b++) begin
        write_bn_mask[k][b] = 4'(b) < write_bn[k];
      end
      write_flushed[k] = (write_received[k] & write_bn_mask[k]) != write_bn_mask[k];
    end
  end

  // stream records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= '0;
      for (int s = 0; s < S; s++) begin
        stream_held[s] <= '0;
      end
    end else begin
      for (int s = 0; s < S; s++) begin
        if (write_enable[s]) begin
          stream_open[s] <= write_open;
          stream_held[s] <= write_held;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (write_enable[s]) begin
        record[s] <= write_record;
      end
      if (write_enable[s] && write_held_load) begin
        held_frame[s] <= write_held_frame;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        if (stream_load[s]) begin
          load_pending[s] <= 1'b1;
        end else if (clear_load && load_select[s]) begin
          load_pending[s] <= 1'b0;
        end
      end
    end
  end

  // Next reload, picked from the pending set of this cycle. A reload that runs
  // now is left out, and a request arriving now waits one cycle more.
  logic [S-1:0] load_first;
  logic [S-1:0] load_after;
  logic [4:0]   load_first_stream;
  logic [4:0]   load_after_stream;
  logic [S-1:0] load_left;

  assign load_left = load_pending & ~load_select;

  always_comb begin
    load_first        = '0;
    load_after        = '0;
    load_first_stream = '0;
    load_after_stream = '0;
    for (int s = 0; s < S; s++) begin
      if (load_pending[s] && load_first == '0) begin
        load_first        = S'(1) << s;
        load_first_stream = 5'(s);
      end
      if (load_left[s] && load_after == '0) begin
        load_after        = S'(1) << s;
        load_after_stream = 5'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid  <= 1'b0;
      load_select <= '0;
    end else if (clear_load) begin
      load_valid  <= load_left != '0;
      load_select <= load_after;
    end else begin
      load_valid  <= load_pending != '0;
      load_select <= load_first;
    end
  end

  always_ff @(posedge clk) begin
    load_stream <= clear_load ? load_after_stream : load_first_stream;
  end

  // Next move, picked round robin from the streams that hold frames, starting
  // after the stream that moved last. The held bits change only in the write
  // stage, so a stream whose move is decided now or is being written is left
  // out, or its pick could find nothing held.
  logic [S-1:0] held_streams;
  logic [S-1:0] move_left;
  logic [S-1:0] move_upper;
  logic [S-1:0] move_above;
  logic [S-1:0] move_after;
  logic [S-1:0] move_low;
  logic [S-1:0] move_high;
  logic [4:0]   move_low_stream;
  logic [4:0]   move_high_stream;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      held_streams[s] = stream_held[s] != '0;
    end
  end

  assign move_left  = held_streams & ~(move_select & {S{move_run}}) & ~(write_enable & {S{write_move}});
  assign move_upper = move_left & move_above;

  always_comb begin
    move_low         = '0;
    move_high        = '0;
    move_low_stream  = '0;
    move_high_stream = '0;
    for (int s = S - 1; s >= 0; s--) begin
      if (move_left[s]) begin
        move_low        = S'(1) << s;
        move_low_stream = 5'(s);
      end
      if (move_upper[s]) begin
        move_high        = S'(1) << s;
        move_high_stream = 5'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      move_after[s] = (move_select & ~({S{1'b1}} << s)) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid  <= 1'b0;
      move_select <= '0;
      move_above  <= '1;
    end else begin
      move_valid  <= move_left != '0;
      move_select <= move_upper != '0 ? move_high : move_low;
      if (move_run) begin
        move_above <= move_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    move_stream <= move_upper != '0 ? move_high_stream : move_low_stream;
  end

  // ===========================================================================
  // Frame queue
  // ===========================================================================

  // The lower frame goes to the tail and its successor right behind it.
  logic [2:0] write_tail_next;

  assign write_tail_next = write_tail + 3'(write_enter_first);

  logic [3:0] queue_count_next;

  assign queue_count_next = queue_used - 4'(frame_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head      <= '0;
      queue_count     <= '0;
      queue_upto_five <= 1'b1;
      queue_at_six    <= 1'b0;
      queue_at_seven  <= 1'b0;
    end else begin
      queue_head      <= queue_head + 3'(frame_release);
      queue_count     <= queue_count_next;
      queue_upto_five <= queue_count_next <= 4'(QUEUE - 3);
      queue_at_six    <= queue_count_next == 4'(QUEUE - 2);
      queue_at_seven  <= queue_count_next == 4'(QUEUE - 1);
    end
  end

  room_from_count : assert property (@(posedge clk) disable iff (!rst_n)
    room_one == (queue_used <= 4'(QUEUE - 1)));

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      if (write_enter_first && write_tail == 3'(j)) begin
        queue_stream[j]   <= write_stream;
        queue_frame[j]    <= write_base;
        queue_flushed[j]  <= write_flushed[write_first_parity];
        queue_bn[j]       <= write_bn[write_first_parity];
        queue_received[j] <= write_received[write_first_parity];
        queue_mic_fail[j] <= write_mic_fail[write_first_parity];
        queue_first[j]    <= write_first[write_first_parity];
      end
      if (write_enter_second && write_tail_next == 3'(j)) begin
        queue_stream[j]   <= write_stream;
        queue_frame[j]    <= write_base_next;
        queue_flushed[j]  <= write_flushed[!write_first_parity];
        queue_bn[j]       <= write_bn[!write_first_parity];
        queue_received[j] <= write_received[!write_first_parity];
        queue_mic_fail[j] <= write_mic_fail[!write_first_parity];
        queue_first[j]    <= write_first[!write_first_parity];
      end
    end
  end

  assign frame_valid    = queue_count != '0;
  assign frame_stream   = queue_stream[queue_head];
  assign frame_number   = queue_frame[queue_head];
  assign frame_flushed  = queue_flushed[queue_head];
  assign frame_bn       = queue_bn[queue_head];
  assign frame_received = queue_received[queue_head];
  assign frame_mic_fail = queue_mic_fail[queue_head];
  assign frame_first    = queue_first[queue_head];

  always_comb begin
    lookup_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_owner[i] == READOUT && slot_tag[i] == queue_head && slot_burst[i] == lookup_burst) begin
        lookup_slot = 5'(i);
      end
    end
  end

  // ===========================================================================
  // Flush requests
  // ===========================================================================

  // The queue shifts towards entry 0 on each pop, so that the operation lane
  // reads its head without a select.
  assign flush_count_next = flush_count + (FI+1)'(flush_valid) - (FI+1)'(pop_flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_any   <= 1'b0;
    end else begin
      flush_count <= flush_count_next;
      flush_any   <= flush_count_next != '0;
    end
  end

  // head one-hot, decoded before the pop is known
  logic [S-1:0] flush_keep_select;
  logic [S-1:0] flush_pop_select;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      flush_keep_select[s] = (flush_count == '0 ? flush_stream : flush_fifo_stream[0]) == 5'(s);
      flush_pop_select[s]  = (flush_count == (FI+1)'(1) ? flush_stream : flush_fifo_stream[1]) == 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    flush_select <= pop_flush ? flush_pop_select : flush_keep_select;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FLUSH_SIZE; j++) begin
      if (flush_valid && flush_count - (FI+1)'(pop_flush) == (FI+1)'(j)) begin
        flush_fifo_stream[j] <= flush_stream;
        flush_fifo_frame[j]  <= flush_frame;
      end else if (pop_flush && j < FLUSH_SIZE - 1) begin
        flush_fifo_stream[j] <= flush_fifo_stream[(j + 1) % FLUSH_SIZE];
        flush_fifo_frame[j]  <= flush_fifo_frame[(j + 1) % FLUSH_SIZE];
      end
    end
  end

  // ===========================================================================
  // End of PDU and descriptor writes
  // ===========================================================================

  // The capture time goes to word 1 at once. The job fields wait for a free
  // port cycle to reach word 0, and the job is queued once they are written.
  logic [4:0]  info_slot [INFO_SIZE];
  logic [22:0] info_data [INFO_SIZE];
  logic [2:0]  info_head;
  logic [3:0]  info_count;
  logic        eop_store;
  logic        info_pop;

  assign eop_store = eop_valid && eop_crc_ok && !slot_discard[eop_slot];
  assign info_pop  = info_count != '0 && !eop_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_head  <= '0;
      info_count <= '0;
    end else begin
      info_head  <= info_head + 3'(info_pop);
      info_count <= info_count + 4'(eop_store) - 4'(info_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < INFO_SIZE; j++) begin
      if (eop_store && info_head + info_count[2:0] == 3'(j)) begin
        info_slot[j] <= eop_slot;
        info_data[j] <= {eop_enc, eop_dir, eop_key, eop_hdr, eop_len};
      end
    end
  end

  assign dw_valid = eop_store || info_count != '0;
  assign dw_addr  = eop_store ? {eop_slot, 3'd1} : {info_slot[info_head], 3'd0};
  assign dw_data  = eop_store ? eop_ts : {9'd0, info_data[info_head]};

  // ===========================================================================
  // CCM job queue and issue
  // ===========================================================================

  logic [4:0] job_queue [SLOTS];
  logic [4:0] job_head;
  logic [5:0] job_count;
  logic       job_pop;
  logic       issue_drop;
  logic [4:0] issue_slot;

  assign issue_slot = job_queue[job_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_head  <= '0;
      job_count <= '0;
    end else begin
      job_head  <= job_head + 5'(job_pop);
      job_count <= job_count + 6'(info_pop) - 6'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (info_pop) begin
      job_queue[job_head + job_count[4:0]] <= info_slot[info_head];
    end
  end

  logic [1:0]  issue_wait;
  logic [2:0]  issue_step;
  logic [38:0] issue_shifted;
  logic [38:0] issue_addend;
  logic [38:0] issue_frame;
  logic [3:0]  issue_bn;
  logic [38:0] issue_sum;
  logic        issue_read_done;

  assign job_pop         = issue_state == ISSUE_IDLE && job_count != '0;
  assign issue_drop      = job_pop && slot_discard[issue_slot];
  assign dj_valid        = job_pop && !issue_drop;
  assign dj_addr         = {issue_slot, 3'd0};
  assign issue_read_done = issue_wait == 2'd3 && issue_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      job_valid   <= 1'b0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (dj_valid) begin
            issue_state <= ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          if (issue_read_done) begin
            issue_state <= ISSUE_MULTIPLY;
          end
        end
        ISSUE_MULTIPLY: begin
          if (issue_step == 3'd4) begin
            issue_state <= ISSUE_OFFER;
            job_valid   <= 1'b1;
          end
        end
        default: begin
          if (job_ready) begin
            issue_state <= ISSUE_IDLE;
            job_valid   <= 1'b0;
          end
        end
      endcase
    end
  end

  // A parked slot takes its frame and BN from its parking entry.
  logic [38:0] issue_park_frame;
  logic [3:0]  issue_park_bn;

  always_comb begin
    issue_park_frame = '0;
    issue_park_bn    = '0;
    for (int e = 0; e < PARK; e++) begin
      if (park_valid[e] && park_slot[e] == issue_slot) begin
        issue_park_frame = issue_park_frame | park_frame[e];
        issue_park_bn    = issue_park_bn | park_bn[e];
      end
    end
  end

  // The frame of any other slot is read through the lane in a cycle without
  // a claim, and the counter is frame * BN + burst, by shift and add from the
  // top BN bit, with the burst added in a fifth step on the same adder.
  always_comb begin
    issue_shifted = issue_sum << 1;
    issue_addend  = '0;
    if (issue_step == 3'd4) begin
      issue_shifted = issue_sum;
      issue_addend  = 39'(issue_burst);
    end else if (issue_bn[2'd3 - issue_step[1:0]]) begin
      issue_addend = issue_frame;
    end
  end

  assign job_counter = issue_sum;

  always_ff @(posedge clk) begin
    case (issue_state)
      ISSUE_IDLE: begin
        issue_wait   <= '0;
        issue_step   <= '0;
        issue_sum    <= '0;
        job_slot     <= issue_slot;
        issue_stream <= slot_stream[issue_slot];
        for (int s = 0; s < S; s++) begin
          issue_select[s] <= slot_stream[issue_slot] == 5'(s);
        end
        issue_parity <= slot_parity[issue_slot];
        issue_burst  <= slot_burst[issue_slot];
        issue_known  <= slot_parked[issue_slot];
        issue_frame  <= issue_park_frame;
        issue_bn     <= issue_park_bn;
      end
      ISSUE_READ: begin
        if (issue_wait != 2'd3) begin
          issue_wait <= issue_wait + 2'd1;
        end
        if (issue_wait == 2'd2) begin
          job_len <= d_rdata[7:0];
          job_hdr <= d_rdata[15:8];
          job_key <= d_rdata[20:16];
          job_dir <= d_rdata[21];
          job_enc <= d_rdata[22];
        end
        if (issue_request && !claim_valid) begin
          issue_known <= 1'b1;
          issue_frame <= (issue_parity != base_parity) ? base_plus_one : sel.base;
          issue_bn    <= sel.bn;
        end
      end
      ISSUE_MULTIPLY: begin
        issue_step <= issue_step + 3'd1;
        issue_sum  <= issue_shifted + issue_addend;
      end
      default: begin
      end
    endcase
  end

  assign job_type_cis = cfg_type[issue_stream[SI-1:0]*2 +: 2] != 2'd0;

  // ===========================================================================
  // Pick of the next slot event
  // ===========================================================================

  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] waiting_first;
  logic             waiting_any;
  logic [4:0]       waiting_slot;
  logic [4:0]       waiting_stream;
  logic             waiting_parity;
  logic [2:0]       waiting_burst;
  logic [2:0]       waiting_owner;
  logic             pick_taken;

  assign pick_taken = op_kind == OP_EVENT && event_done;

  // The executing slot and the one in the write stage are excluded, since
  // their owners have not changed yet.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_waiting[i] = (slot_owner[i] == WAIT_CRC || slot_owner[i] == WAIT_OK || slot_owner[i] == WAIT_MIC)
                        && !slot_parked[i]
                        && !(pick_valid && pick_slot == 5'(i))
                        && !(write_event && write_event_slot == 5'(i));
    end
  end

  // lowest waiting slot, read out as an AND-OR over its one-hot
  always_comb begin
    waiting_any    = 1'b0;
    waiting_slot   = '0;
    waiting_stream = '0;
    waiting_parity = 1'b0;
    waiting_burst  = '0;
    waiting_owner  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      waiting_first[i] = slot_waiting[i] && !waiting_any;
      waiting_any      = waiting_any || slot_waiting[i];
      waiting_slot     = waiting_slot | ({5{waiting_first[i]}} & 5'(i));
      waiting_stream   = waiting_stream | ({5{waiting_first[i]}} & slot_stream[i]);
      waiting_parity   = waiting_parity | (waiting_first[i] & slot_parity[i]);
      waiting_burst    = waiting_burst | ({3{waiting_first[i]}} & slot_burst[i]);
      waiting_owner    = waiting_owner | ({3{waiting_first[i]}} & slot_owner[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || pick_taken) begin
      pick_valid <= waiting_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid || pick_taken) begin
      pick_slot   <= waiting_slot;
      pick_stream <= waiting_stream;
      for (int s = 0; s < S; s++) begin
        pick_select[s] <= waiting_stream == 5'(s);
      end
      pick_parity <= waiting_parity;
      pick_burst  <= waiting_burst;
      pick_owner  <= owner_t'(waiting_owner);
    end
  end

  // ===========================================================================
  // Slot table update
  // ===========================================================================

  // A closed frame discards its pending slots at once, but its FRAME slots
  // pass to the read-out only when the frame enters the queue, which for a
  // held frame is at its move. The slot of the event in the write stage is
  // already settled by the event itself.
  logic [SLOTS-1:0] slot_in_write;
  logic [SLOTS-1:0] slot_closed;
  logic [SLOTS-1:0] slot_entered;
  logic [SLOTS-1:0] slot_unload;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_in_write[i] = write_valid && slot_stream[i] == write_stream;
      slot_closed[i]   = slot_in_write[i] && write_close_hit[slot_parity[i]] && !slot_parked[i]
                         && !(write_event && write_event_slot == 5'(i));
      slot_entered[i]  = slot_in_write[i] && write_enter_hit[slot_parity[i]]
                         && (slot_owner[i] == FRAME || (write_event_readout && write_event_slot == 5'(i)));
      slot_unload[i]   = slot_in_write[i] && write_load && slot_parked[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_owner[i]   <= FREE;
        slot_discard[i] <= 1'b0;
      end
      slot_parked <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin

        // claim
        if (write_claim && write_claim_slot == 5'(i)) begin
          slot_owner[i]   <= INGEST;
          slot_discard[i] <= 1'b0;
          slot_parked[i]  <= write_park;
        end

        // frames closed by the operation
        if (slot_closed[i] && slot_owner[i] != FREE && slot_owner[i] != FRAME && slot_owner[i] != READOUT
            && !slot_discard[i]) begin
          slot_discard[i] <= 1'b1;
        end

        // parked slots of a reloaded stream
        if (slot_unload[i] && slot_owner[i] != FREE) begin
          slot_discard[i] <= 1'b1;
        end
        if (slot_parked[i] && slot_discard[i] && slot_owner[i] == WAIT_OK) begin
          slot_owner[i]   <= FREE;
          slot_discard[i] <= 1'b0;
          slot_parked[i]  <= 1'b0;
        end

        // frames entering the queue
        if (slot_entered[i]) begin
          slot_owner[i] <= READOUT;
        end

        // slot event or take
        if (write_event && write_event_slot == 5'(i)) begin
          slot_parked[i] <= 1'b0;
          if (write_event_free) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
          end else if (write_event_frame) begin
            slot_owner[i] <= FRAME;
          end
        end

        // end of PDU
        if (eop_valid && eop_slot == 5'(i)) begin
          if (slot_discard[i] || (slot_parked[i] && !eop_crc_ok)) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
            slot_parked[i]  <= 1'b0;
          end else begin
            slot_owner[i] <= eop_crc_ok ? CCM : WAIT_CRC;
          end
        end

        // CCM result
        if (done_valid && done_slot == 5'(i)) begin
          if (slot_discard[i] || (slot_parked[i] && !done_mic_ok)) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
            slot_parked[i]  <= 1'b0;
          end else begin
            slot_owner[i] <= done_mic_ok ? WAIT_OK : WAIT_MIC;
          end
        end

        // job of a discarded slot
        if (issue_drop && issue_slot == 5'(i)) begin
          slot_owner[i]   <= FREE;
          slot_discard[i] <= 1'b0;
          slot_parked[i]  <= 1'b0;
        end

        // read-out release
        if (frame_release && slot_owner[i] == READOUT && slot_tag[i] == queue_head) begin
          slot_owner[i] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (write_claim && write_claim_slot == 5'(i)) begin
        slot_stream[i] <= write_stream;
        slot_parity[i] <= write_claim_parity;
        slot_burst[i]  <= write_claim_burst;
      end
      if (slot_entered[i]) begin
        slot_tag[i] <= write_enter_tag[slot_parity[i]];
      end
    end
  end

  // ===========================================================================
  // Parked copies
  // ===========================================================================

  // A claim fills the free entry whatever its answer, since a free entry is
  // never read. The entry becomes valid with its slot in the write stage and
  // is freed in the cycle after its slot leaves parking.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PARK; e++) begin
      if (claim_valid && park_any && park_entry == 4'(e)) begin
        park_slot[e]   <= free_slot;
        park_stream[e] <= claim_stream;
        park_frame[e]  <= claim_frame;
        park_burst[e]  <= claim_burst[2:0];
        park_bn[e]     <= claim_bn;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= '0;
    end else begin
      for (int e = 0; e < PARK; e++) begin
        if (write_park && write_park_entry == 4'(e)) begin
          park_valid[e] <= 1'b1;
        end else if (!slot_parked[park_slot[e]]) begin
          park_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Entries are visited in turn. A visited entry is held while its frame is
  // due, at most B + 1 of an open stream, until the lane takes it. The take's
  // answer is registered for the lane, and it is stale once the stream's
  // record is written, so a take waits while its stream is in the write stage.
  // An entry that is not due is passed over one cycle after its check, so
  // that the wide compare never reaches the enables of the visit registers.
  logic [38:0]  take_base;
  logic         take_open;
  logic         take_block;
  logic         take_keep;
  logic         take_result;
  logic         take_due;
  logic         take_below;
  logic         take_skip;
  logic         take_next;

  record_t      take_record;
  logic         take_hold;

  always_comb begin
    take_record = '0;
    take_open   = 1'b0;
    take_hold   = 1'b0;
    for (int s = 0; s < S; s++) begin
      take_record = take_record | (record[s] & {$bits(record_t){take_select[s]}});
      take_open   = take_open | (stream_open[s] & take_select[s]);
      take_hold   = take_hold | (stream_held[s] != '0 && take_select[s]);
    end
  end

  assign take_base = take_record.base;

  // Late or with its burst received, the slot is freed. While its frame
  // cannot open or its burst is pending it stays parked, because the pending
  // copy can still fail.
  logic         take_parity;
  logic [7:0]   take_bit;
  logic [7:0]   take_bn_mask;
  logic         take_opened;
  logic         take_received;
  logic         take_pending;

  assign take_parity   = take_frame[0];
  assign take_bit      = 8'(1) << take_burst;
  assign take_opened   = take_record.opened[take_parity];
  assign take_received = (take_record.received[take_parity] & take_bit) != '0;
  assign take_pending  = (take_record.pending[take_parity] & take_bit) != '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      take_bn_mask[b] = 4'(b) < take_record.bn;
    end
  end

  // visited stream in the write stage, registered from the lane
  logic [S-1:0] take_select_next;

  always_comb begin
    take_select_next = take_select;
    if (take_next) begin
      for (int s = 0; s < S; s++) begin
        take_select_next[s] = park_stream[visit] == 5'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_block <= 1'b0;
    end else begin
      take_block <= op_write && (op_select & take_select_next) != '0;
    end
  end

  assign take_keep   = park_valid[take_entry] && slot_parked[take_slot];
  assign take_result = slot_owner[take_slot] == WAIT_OK && !slot_discard[take_slot];
  assign take_below  = take_frame < take_base;
  assign take_due    = take_open && (take_below || take_frame == take_base || take_frame == take_base + 39'd1);
  assign take_next   = !take_held || take_skip || op_kind == OP_TAKE;
  assign take_go     = take_ready && !take_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit      <= '0;
      take_held  <= 1'b0;
      take_ready <= 1'b0;
      take_skip  <= 1'b0;
    end else begin
      take_ready <= take_held && !take_next && take_keep && !take_block && take_result && take_due;
      take_skip  <= take_held && !take_next && (!take_keep || (!take_block && !(take_result && take_due)));
      if (take_next) begin
        visit     <= visit + 4'd1;
        take_held <= park_valid[visit];
      end
    end
  end

  always_ff @(posedge clk) begin
    take_free_early <= take_below || (take_opened && take_received);
    take_stay       <= (!take_opened && take_hold) || (take_opened && !take_received && take_pending);
    take_completes  <= take_frame == take_base
                       && ((take_record.received[take_parity] | take_bit) & take_bn_mask) == take_bn_mask;
    take_select     <= take_select_next;
    if (take_next) begin
      take_entry  <= visit;
      take_slot   <= park_slot[visit];
      take_stream <= park_stream[visit];
      take_frame  <= park_frame[visit];
      take_burst  <= park_burst[visit];
    end
  end

  // ===========================================================================
  // Claim answer and statistics
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_ack     <= 1'b0;
      claim_ok      <= 1'b0;
      claim_slot    <= '0;
      claim_reason  <= '0;
      stat_mic_fail <= 1'b0;
    end else begin
      claim_ack     <= claim_valid;
      claim_ok      <= accept || park;
      claim_slot    <= free_slot;
      claim_reason  <= reject_reason;
      stat_mic_fail <= done_valid && !done_mic_ok;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [4:0]  eop_owner_stream;
  logic [38:0] eop_owner_base;
  logic [38:0] expected_counter;
  logic [38:0] eop_park_frame;
  logic [3:0]  eop_park_bn;
  int          eop_park_hits;

  always_comb begin
    eop_park_frame = '0;
    eop_park_bn    = '0;
    eop_park_hits  = 0;
    for (int e = 0; e < PARK; e++) begin
      if (park_valid[e] && park_slot[e] == eop_slot) begin
        eop_park_frame = park_frame[e];
        eop_park_bn    = park_bn[e];
        eop_park_hits++;
      end
    end
  end

  assign eop_owner_stream = slot_stream[eop_slot];
  assign eop_owner_base   = record[eop_owner_stream[SI-1:0]].base;
  assign expected_counter = slot_parked[eop_slot] ? eop_park_frame * 39'(eop_park_bn) + 39'(slot_burst[eop_slot])
                            : (eop_owner_base + 39'(slot_parity[eop_slot] != eop_owner_base[0]))
                              * 39'(record[eop_owner_stream[SI-1:0]].bn) + 39'(slot_burst[eop_slot]);

  // registered selects against the streams they stand for
  logic [S-1:0] issue_decoded;
  logic [S-1:0] flush_decoded;
  logic [S-1:0] load_decoded;
  logic [S-1:0] pick_decoded;
  logic [S-1:0] move_decoded;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      issue_decoded[s] = issue_stream == 5'(s);
      flush_decoded[s] = flush_fifo_stream[0] == 5'(s);
      load_decoded[s]  = load_stream == 5'(s);
      pick_decoded[s]  = pick_stream == 5'(s);
      move_decoded[s]  = move_stream == 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_request && issue_select != issue_decoded));
      assert (!(flush_any && flush_select != flush_decoded));
      assert (!(load_valid && (load_select != load_decoded || (load_select & load_pending) == '0)));
      assert (!(pick_valid && pick_select != pick_decoded));
      assert (!(move_valid && (move_select != move_decoded || (move_select & held_streams) == '0)));
      assert ((op_select & (op_select - 1'b1)) == '0);
    end
  end

  // held frames
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && (write_record.opened & write_held) != '0));
      assert (!(write_valid && write_held_load && write_held != '0 && !write_held[write_held_frame[0]]));
      assert (!(move_run && write_held_load && (write_enable & move_select) != '0));
      assert (!(move_run && !sel_held[move_parity]));
      assert (!(accept && sel_held[claim_parity]));
      assert (!(queue_used > 4'(QUEUE)));
    end
  end

  // parked slots, each with exactly one entry, never in a frame
  int               park_count [SLOTS];
  logic [SLOTS-1:0] slot_parked_last;

  always_ff @(posedge clk) begin
    slot_parked_last <= slot_parked;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      park_count[i] = 0;
      for (int e = 0; e < PARK; e++) begin
        park_count[i] += int'(park_valid[e] && park_slot[e] == 5'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        assert (!(slot_parked[i] && !(slot_owner[i] inside {INGEST, CCM, WAIT_OK})));
        assert (!(slot_parked[i] && park_count[i] != 1));
        assert (!(!slot_parked[i] && !slot_parked_last[i] && park_count[i] != 0));
      end
      assert (!(take_block != ((write_enable & take_select) != '0)));
      assert (!(op_kind == OP_TAKE && (!sel_open || bypass)));
      assert (!(take_accept && sel_held[gain_parity]));
      assert (!(op_kind == OP_TAKE && !(slot_parked[take_slot] && slot_owner[take_slot] == WAIT_OK)));
      assert (!(op_kind == OP_TAKE && !(take_frame < sel.base) && take_frame != sel.base && take_frame != base_plus_one));
      assert (!(op_kind == OP_TAKE && take_accept && take_completes != event_completes));
      assert (!(op_kind == OP_TAKE && take_free_early != (take_frame < sel.base
                                                          || (sel.opened[gain_parity] && (sel.received[gain_parity] & event_bit) != '0))));
      assert (!(op_kind == OP_TAKE && !take_free_early && take_stay
                != ((!sel.opened[gain_parity] && hold_any)
                    || (sel.opened[gain_parity] && (sel.pending[gain_parity] & event_bit) != '0))));
      assert (!(eop_valid && slot_parked[eop_slot] && eop_park_hits != 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(eop_valid && slot_owner[eop_slot] != INGEST));
      assert (!(done_valid && slot_owner[done_slot] != CCM));
      assert (!(flush_valid && flush_count == (FI+1)'(FLUSH_SIZE)));
      assert (!(eop_store && info_count == 4'(INFO_SIZE)));
      assert (!(claim_valid && claim_burst >= claim_bn));
      assert (!(eop_valid && eop_crc_ok && !slot_discard[eop_slot] && eop_stream != slot_stream[eop_slot]));
      assert (!(eop_valid && eop_crc_ok && !slot_discard[eop_slot] && eop_counter != expected_counter));
    end
  end

endmodule
