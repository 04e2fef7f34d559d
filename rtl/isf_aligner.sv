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
  // frame number parity.
  typedef struct packed {
    logic [38:0]     base;
    logic [3:0]      bn;
    logic [1:0][7:0] received;
    logic [1:0][7:0] pending;
    logic [1:0][7:0] mic_fail;
    logic [1:0][2:0] first;
    logic [1:0]      opened;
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

  // per stream
  logic [S-1:0] stream_open;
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
  record_t      write_record;
  logic         write_claim;
  logic [4:0]   write_claim_slot;
  logic         write_claim_parity;
  logic [2:0]   write_claim_burst;
  logic [1:0]   write_close_hit;
  logic [2:0]   write_close_tag [2];
  logic         write_event;
  logic [4:0]   write_event_slot;
  logic         write_event_free;
  logic         write_event_frame;
  logic         write_event_readout;
  logic         write_close_base;
  logic         write_close_next;
  logic [2:0]   write_tail;
  logic [38:0]  write_base;
  logic [38:0]  write_base_next;
  logic [3:0]   write_bn;
  logic         write_flushed_next;
  logic [7:0]   write_received [2];
  logic [7:0]   write_mic_fail [2];
  logic [2:0]   write_first    [2];
  logic         write_base_parity;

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
  // else a flush, a stream reload or the picked slot event.
  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_CLAIM = 3'd1;
  localparam logic [2:0] OP_FLUSH = 3'd2;
  localparam logic [2:0] OP_LOAD  = 3'd3;
  localparam logic [2:0] OP_EVENT = 3'd4;

  // Every source but the claim holds its stream as a registered one-hot, so
  // that the record select is a decode of claim_stream and one mux level.
  logic [S-1:0] claim_select;
  logic [S-1:0] issue_select;
  logic [S-1:0] flush_select;
  logic [S-1:0] load_select;
  logic [S-1:0] pick_select;
  logic         load_valid;
  logic [4:0]   load_stream;
  logic         issue_request;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      claim_select[s] = claim_stream == 5'(s);
    end
  end

  assign issue_request = issue_state == ISSUE_READ && !issue_known;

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
    end
  end

  // select as one AND-OR level over the candidates
  logic         use_issue;
  logic         use_flush;
  logic         use_load;
  logic         use_pick;

  assign use_issue = issue_request;
  assign use_flush = !issue_request && flush_any;
  assign use_load  = !issue_request && !flush_any && load_valid;
  assign use_pick  = !issue_request && !flush_any && !load_valid && pick_valid;

  always_comb begin
    if (claim_valid) begin
      op_select = claim_select;
    end else begin
      op_select = (issue_select & {S{use_issue}})
                  | (flush_select & {S{use_flush}})
                  | (load_select & {S{use_load}})
                  | (pick_select & {S{use_pick}});
    end
  end

  // Stream record, read as an AND-OR over the one-hot select, which maps to
  // about half the cells of a mux tree. The stream in the write stage is
  // masked out of the select and its new record enters the same OR, so that
  // the bypass adds no mux level after the read.
  logic [S-1:0] read_select;
  logic         bypass;
  logic         sel_open;
  record_t      sel;

  assign read_select = op_select & ~write_enable;
  assign bypass      = (op_select & write_enable) != '0;

  always_comb begin
    sel_open = bypass & write_open;
    sel      = write_record & {$bits(record_t){bypass}};
    for (int s = 0; s < S; s++) begin
      sel_open = sel_open | (stream_open[s] & read_select[s]);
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

  assign base_parity = sel.base[0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bn_mask[b] = 4'(b) < sel.bn;
    end
  end

  assign next_complete = (sel.received[!base_parity] & bn_mask) == bn_mask;

  // queue room, counting the frames the write stage adds
  logic [3:0]   queue_used;
  logic         room_one;
  logic         room_two;
  logic [2:0]   queue_tail;

  assign queue_used = queue_count + 4'(write_close_base) + 4'(write_close_next);
  assign room_one   = queue_used <= 4'(QUEUE - 1);
  assign room_two   = queue_used <= 4'(QUEUE - 2);
  assign queue_tail = queue_head + queue_used[2:0];

  // claim and event details
  logic         claim_parity;
  logic [7:0]   claim_bit;
  logic         claim_taken;
  logic [7:0]   event_bit;
  logic [7:0]   event_received;
  logic         event_completes;
  logic         pick_discard;

  assign claim_parity = claim_frame[0];
  assign claim_bit    = 8'(1) << claim_burst[2:0];
  assign claim_taken  = ((sel.received[claim_parity] | sel.pending[claim_parity]) & claim_bit) != '0;
  assign event_bit    = 8'(1) << pick_burst;

  // A close in the write stage reaches the slot's discard flag one cycle late.
  assign pick_discard = slot_discard[pick_slot]
                        || (write_valid && write_stream == pick_stream && write_close_hit[pick_parity]);

  always_comb begin
    event_received  = sel.received[pick_parity] | event_bit;
    event_completes = pick_parity == base_parity && (event_received & bn_mask) == bn_mask;
  end

  // decision
  logic         close_base;
  logic         close_next;
  logic         flushed_next;
  logic         set_base;
  logic [38:0]  new_base;
  logic         new_open;
  logic         accept;
  logic [1:0]   reject_reason;
  logic         pop_flush;
  logic         clear_load;
  logic         event_done;
  logic         event_free;
  logic         event_frame;

  always_comb begin
    close_base    = 1'b0;
    close_next    = 1'b0;
    flushed_next  = !next_complete;
    set_base      = 1'b0;
    new_base      = base_plus_one;
    new_open      = sel_open;
    accept        = 1'b0;
    reject_reason = 2'd0;
    pop_flush     = 1'b0;
    clear_load    = 1'b0;
    event_done    = 1'b0;
    event_free    = 1'b0;
    event_frame   = 1'b0;

    case (op_kind)

      OP_CLAIM: begin
        if (!sel_open) begin
          if (free_any) begin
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
          if (claim_taken) begin
            reject_reason = 2'd1;
          end else if (!free_any) begin
            reject_reason = 2'd2;
          end else begin
            accept = 1'b1;
          end
        end else if (frame_two && !next_complete) begin
          // F+2 closes the base only
          if (!room_one) begin
            reject_reason = 2'd2;
          end else begin
            close_base = 1'b1;
            set_base   = 1'b1;
            new_base   = frame_less_one;
            accept     = free_any;
            reject_reason = free_any ? 2'd0 : 2'd2;
          end
        end else begin
          // F+2 with a complete successor, or F+3 and later, closes both
          if (!room_two) begin
            reject_reason = 2'd2;
          end else begin
            close_base = 1'b1;
            close_next = 1'b1;
            set_base   = 1'b1;
            new_base   = frame_two ? claim_frame : frame_less_one;
            accept     = free_any;
            reject_reason = free_any ? 2'd0 : 2'd2;
          end
        end
      end

      OP_FLUSH: begin
        if (!sel_open || frame_late) begin
          pop_flush = 1'b1;
        end else if (frame_zero && !next_complete) begin
          if (room_one) begin
            pop_flush  = 1'b1;
            close_base = 1'b1;
            set_base   = 1'b1;
            new_base   = base_plus_one;
          end
        end else if (room_two) begin
          pop_flush  = 1'b1;
          close_base = 1'b1;
          close_next = 1'b1;
          set_base   = 1'b1;
          new_base   = frame_zero ? base_plus_two : frame_plus_one;
        end
      end

      OP_LOAD: begin
        if (!sel_open) begin
          clear_load = 1'b1;
        end else if (room_two) begin
          clear_load = 1'b1;
          close_base = 1'b1;
          close_next = 1'b1;
          new_open   = 1'b0;
        end
      end

      OP_EVENT: begin
        if (pick_discard) begin
          event_done = 1'b1;
          event_free = 1'b1;
        end else if (pick_owner == WAIT_OK) begin
          if (!event_completes) begin
            event_done  = 1'b1;
            event_frame = 1'b1;
          end else if (next_complete ? room_two : room_one) begin
            event_done   = 1'b1;
            close_base   = 1'b1;
            close_next   = next_complete;
            flushed_next = 1'b0;
            set_base     = 1'b1;
            new_base     = next_complete ? base_plus_two : base_plus_one;
          end
        end else begin
          event_done = 1'b1;
          event_free = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // closed parities
  logic [1:0]   close_hit;
  logic         event_live;
  logic         event_received_ok;

  always_comb begin
    close_hit = '0;
    if (close_base) begin
      close_hit[base_parity] = 1'b1;
    end
    if (close_next) begin
      close_hit[!base_parity] = 1'b1;
    end
  end

  assign event_live        = op_kind == OP_EVENT && event_done && !pick_discard;
  assign event_received_ok = event_live && pick_owner == WAIT_OK;

  // new stream record
  record_t      updated;
  logic [7:0]   close_received [2];
  logic [2:0]   close_first    [2];

  always_comb begin
    updated = sel;

    for (int k = 0; k < 2; k++) begin
      close_received[k] = sel.received[k];
      close_first[k]    = sel.first[k];
      if (event_received_ok && pick_parity == 1'(k)) begin
        close_received[k] = event_received;
        if (sel.received[k] == '0) begin
          close_first[k] = pick_burst;
        end
      end
    end

    // slot event
    if (event_received_ok) begin
      updated.received[pick_parity] = event_received;
      updated.pending[pick_parity]  = sel.pending[pick_parity] & ~event_bit;
      updated.first[pick_parity]    = close_first[pick_parity];
    end
    if (event_live && event_free) begin
      updated.pending[pick_parity] = sel.pending[pick_parity] & ~event_bit;
      if (pick_owner == WAIT_MIC) begin
        updated.mic_fail[pick_parity] = sel.mic_fail[pick_parity] | event_bit;
      end
    end

    // closed frames and a newly opened stream start empty
    for (int k = 0; k < 2; k++) begin
      if (close_hit[k] || (op_kind == OP_CLAIM && !sel_open)) begin
        updated.received[k] = '0;
        updated.pending[k]  = '0;
        updated.mic_fail[k] = '0;
        updated.opened[k]   = 1'b0;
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
      write_valid      <= 1'b0;
      write_enable     <= '0;
      write_claim      <= 1'b0;
      write_close_base <= 1'b0;
      write_close_next <= 1'b0;
      write_close_hit  <= '0;
      write_event      <= 1'b0;
    end else begin
      write_valid <= op_write;
      write_enable <= op_write ? op_select : '0;
      write_claim      <= accept;
      write_close_base <= close_base && sel.opened[base_parity];
      write_close_next <= close_next && sel.opened[!base_parity];
      write_close_hit  <= close_hit;
      write_event      <= op_kind == OP_EVENT && event_done;
    end
  end

  always_ff @(posedge clk) begin
    write_stream        <= op_stream;
    write_open          <= new_open;
    write_record        <= updated;
    write_claim_slot    <= free_slot;
    write_claim_parity  <= claim_parity;
    write_claim_burst   <= claim_burst[2:0];
    write_event_slot    <= pick_slot;
    write_event_free    <= event_free;
    write_event_frame   <= event_frame;
    write_event_readout <= event_received_ok && event_completes;
    write_tail          <= queue_tail;
    write_base          <= sel.base;
    write_base_next     <= base_plus_one;
    write_bn            <= sel.bn;
    write_base_parity   <= base_parity;
    write_flushed_next  <= flushed_next;
    for (int k = 0; k < 2; k++) begin
      write_received[k] <= close_received[k];
      write_mic_fail[k] <= sel.mic_fail[k];
      write_first[k]    <= close_first[k];
    end
  end

  always_comb begin
    write_close_tag[0] = write_base_parity ? write_tail + 3'(write_close_base) : write_tail;
    write_close_tag[1] = write_base_parity ? write_tail : write_tail + 3'(write_close_base);
  end

  // stream records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        if (write_enable[s]) begin
          stream_open[s] <= write_open;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (write_enable[s]) begin
        record[s] <= write_record;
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

  // ===========================================================================
  // Frame queue
  // ===========================================================================

  // The base frame goes to the tail and its successor right behind it.
  logic [2:0] write_tail_next;

  assign write_tail_next = write_tail + 3'(write_close_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(frame_release);
      queue_count <= queue_count + 4'(write_close_base) + 4'(write_close_next) - 4'(frame_release);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      if (write_close_base && write_tail == 3'(j)) begin
        queue_stream[j]   <= write_stream;
        queue_frame[j]    <= write_base;
        queue_flushed[j]  <= 1'b1;
        queue_bn[j]       <= write_bn;
        queue_received[j] <= write_received[write_base_parity];
        queue_mic_fail[j] <= write_mic_fail[write_base_parity];
        queue_first[j]    <= write_first[write_base_parity];
        if (write_event_readout) begin
          queue_flushed[j] <= 1'b0;
        end
      end
      if (write_close_next && write_tail_next == 3'(j)) begin
        queue_stream[j]   <= write_stream;
        queue_frame[j]    <= write_base_next;
        queue_flushed[j]  <= write_flushed_next;
        queue_bn[j]       <= write_bn;
        queue_received[j] <= write_received[!write_base_parity];
        queue_mic_fail[j] <= write_mic_fail[!write_base_parity];
        queue_first[j]    <= write_first[!write_base_parity];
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

  // The frame is read through the lane in a cycle without a claim, and the
  // counter is frame * BN + burst, by shift and add from the top BN bit,
  // with the burst added in a fifth step on the same adder.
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
        issue_known  <= 1'b0;
        issue_sum    <= '0;
        job_slot     <= issue_slot;
        issue_stream <= slot_stream[issue_slot];
        for (int s = 0; s < S; s++) begin
          issue_select[s] <= slot_stream[issue_slot] == 5'(s);
        end
        issue_parity <= slot_parity[issue_slot];
        issue_burst  <= slot_burst[issue_slot];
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

  logic [SLOTS-1:0] slot_closed;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_closed[i] = write_valid && slot_stream[i] == write_stream && write_close_hit[slot_parity[i]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_owner[i]   <= FREE;
        slot_discard[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin

        // claim
        if (write_claim && write_claim_slot == 5'(i)) begin
          slot_owner[i]   <= INGEST;
          slot_discard[i] <= 1'b0;
        end

        // frames closed by the operation
        if (slot_closed[i]) begin
          if (slot_owner[i] == FRAME || (write_event_readout && write_event_slot == 5'(i))) begin
            slot_owner[i] <= READOUT;
          end else if (slot_owner[i] != FREE && slot_owner[i] != READOUT && !slot_discard[i]) begin
            slot_discard[i] <= 1'b1;
          end
        end

        // slot event
        if (write_event && write_event_slot == 5'(i)) begin
          if (write_event_free) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
          end else if (write_event_frame) begin
            slot_owner[i] <= FRAME;
          end
        end

        // end of PDU
        if (eop_valid && eop_slot == 5'(i)) begin
          if (slot_discard[i]) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
          end else begin
            slot_owner[i] <= eop_crc_ok ? CCM : WAIT_CRC;
          end
        end

        // CCM result
        if (done_valid && done_slot == 5'(i)) begin
          if (slot_discard[i]) begin
            slot_owner[i]   <= FREE;
            slot_discard[i] <= 1'b0;
          end else begin
            slot_owner[i] <= done_mic_ok ? WAIT_OK : WAIT_MIC;
          end
        end

        // job of a discarded slot
        if (issue_drop && issue_slot == 5'(i)) begin
          slot_owner[i]   <= FREE;
          slot_discard[i] <= 1'b0;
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
      if (slot_closed[i] && (slot_owner[i] == FRAME || (write_event_readout && write_event_slot == 5'(i)))) begin
        slot_tag[i] <= write_close_tag[slot_parity[i]];
      end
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
      claim_ok      <= accept;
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

  assign eop_owner_stream = slot_stream[eop_slot];
  assign eop_owner_base   = record[eop_owner_stream[SI-1:0]].base;
  assign expected_counter = (eop_owner_base + 39'(slot_parity[eop_slot] != eop_owner_base[0]))
                            * 39'(record[eop_owner_stream[SI-1:0]].bn) + 39'(slot_burst[eop_slot]);

  // registered selects against the streams they stand for
  logic [S-1:0] issue_decoded;
  logic [S-1:0] flush_decoded;
  logic [S-1:0] load_decoded;
  logic [S-1:0] pick_decoded;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      issue_decoded[s] = issue_stream == 5'(s);
      flush_decoded[s] = flush_fifo_stream[0] == 5'(s);
      load_decoded[s]  = load_stream == 5'(s);
      pick_decoded[s]  = pick_stream == 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_request && issue_select != issue_decoded));
      assert (!(flush_any && flush_select != flush_decoded));
      assert (!(load_valid && (load_select != load_decoded || (load_select & load_pending) == '0)));
      assert (!(pick_valid && pick_select != pick_decoded));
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
