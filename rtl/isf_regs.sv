// =============================================================================
// isf_regs.sv    Registers, loop registers, statistics and table windows
// =============================================================================

module isf_regs #(
  parameter int N_STREAMS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // register access from isf_apb
  input  logic                     bus_valid,
  input  logic                     bus_write,
  input  logic [9:0]               bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic                     bus_ready,
  output logic                     bus_error,
  output logic [31:0]              bus_rdata,

  // status
  input  logic [31:0]              now,
  input  logic                     now_valid,
  input  logic [5:0]               free_slots,

  // statistics events
  input  logic                     stat_pdu,
  input  logic                     stat_crc_error,
  input  logic                     stat_addr_miss,
  input  logic                     stat_window_miss,
  input  logic                     stat_duplicate,
  input  logic                     stat_mic_fail,
  input  logic                     stat_overflow,
  input  logic                     stat_frame_complete,
  input  logic                     stat_frame_flushed,

  // control
  output logic                     ctrl_enable,
  output logic [15:0]              ctrl_min_latency,
  output logic [N_STREAMS-1:0]     stream_en,
  output logic [N_STREAMS-1:0]     stream_load,

  // loop registers
  output logic [N_STREAMS*32-1:0]  cfg_aa,
  output logic [N_STREAMS*24-1:0]  cfg_sub_interval,
  output logic [N_STREAMS*29-1:0]  cfg_event_gap,
  output logic [N_STREAMS*16-1:0]  cfg_max_latency,
  output logic [N_STREAMS*16-1:0]  cfg_ww,
  output logic [N_STREAMS*5-1:0]   cfg_nse,
  output logic [N_STREAMS*4-1:0]   cfg_bn,
  output logic [N_STREAMS*8-1:0]   cfg_ft,
  output logic [N_STREAMS*2-1:0]   cfg_type,
  output logic [N_STREAMS*3-1:0]   cfg_group,
  output logic [N_STREAMS*32-1:0]  cfg_anchor,
  output logic [N_STREAMS*39-1:0]  cfg_event_start,

  // stream table, port 0 and the port 1 request
  output logic                     tbl_p0_en,
  output logic                     tbl_p0_we,
  output logic [7:0]               tbl_p0_addr,
  output logic [31:0]              tbl_p0_wdata,
  input  logic [31:0]              tbl_p0_rdata,
  input  logic                     tbl_p1_en,
  input  logic [7:0]               tbl_p1_addr,

  // group table, port 0 and the port 1 request
  output logic                     grp_p0_en,
  output logic                     grp_p0_we,
  output logic [7:0]               grp_p0_addr,
  output logic [31:0]              grp_p0_wdata,
  input  logic [31:0]              grp_p0_rdata,
  input  logic                     grp_p1_en,
  input  logic [7:0]               grp_p1_addr,

  // key memory, port 0 and the port 1 request
  output logic                     key_p0_en,
  output logic                     key_p0_we,
  output logic [7:0]               key_p0_addr,
  output logic [31:0]              key_p0_wdata,
  input  logic                     key_p1_en,
  input  logic [7:0]               key_p1_addr
);

  localparam logic [31:0] ID_VALUE = 32'h1515_0100;

  // Stored bits of the eight loop register words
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

  // ===========================================================================
  // Address decode
  // ===========================================================================

  logic decode_register;
  logic decode_stream;
  logic decode_error;
  logic register_known;
  logic register_read_only;
  logic stream_present;

  always_comb begin
    decode_register = bus_addr[9:6] == 4'b0000;
    decode_stream   = bus_addr[9:8] == 2'b00 && bus_addr[7:6] != 2'b00;

    register_known     = bus_addr[5:0] <= 6'd5 || (bus_addr[5:0] >= 6'd8 && bus_addr[5:0] <= 6'd16);
    register_read_only = bus_addr[5:0] == 6'd0 || bus_addr[5:0] == 6'd2 || bus_addr[5:0] == 6'd3 || bus_addr[5:0] == 6'd5;
    stream_present     = {1'b0, bus_addr[7:3]} < 6'(N_STREAMS + 8);

    decode_error = (decode_register && !register_known)
                || (decode_register && bus_write && register_read_only)
                || (decode_stream && !stream_present)
                || (bus_addr[9:8] == 2'b11 && !bus_write);
  end

  // ===========================================================================
  // Access sequencing
  // ===========================================================================

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_EXECUTE,
    STEP_TABLE_READ
  } step_t;

  step_t       step;
  logic        access_write;
  logic        access_error;
  logic        access_register;
  logic        access_stream;
  logic        access_table;
  logic        access_group;
  logic        access_key;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        read_wait;
  logic        table_collision;
  logic        group_collision;
  logic        key_collision;
  logic        memory_issue;
  logic        register_write;

  // Port 0 against port 1
  // A write waits while port 1 of the same macro reads the same word, because
  // the macro's read data is undefined when both ports meet on one word.
  assign table_collision = access_write && tbl_p1_en && tbl_p1_addr == access_addr;
  assign group_collision = access_write && grp_p1_en && grp_p1_addr == access_addr;
  assign key_collision   = key_p1_en && key_p1_addr == access_addr;

  assign memory_issue = (access_table && !table_collision)
                     || (access_group && !group_collision)
                     || (access_key && !key_collision);

  assign register_write = step == STEP_EXECUTE && access_register && access_write && !access_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= STEP_IDLE;
      bus_ready       <= 1'b0;
      read_wait       <= 1'b0;
      access_error    <= 1'b0;
      access_register <= 1'b0;
      access_stream   <= 1'b0;
      access_table    <= 1'b0;
      access_group    <= 1'b0;
      access_key      <= 1'b0;
    end else begin
      bus_ready <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (bus_valid) begin
            step            <= STEP_EXECUTE;
            access_error    <= decode_error;
            access_register <= decode_register && !decode_error;
            access_stream   <= decode_stream && !decode_error;
            access_table    <= bus_addr[9:8] == 2'b01;
            access_group    <= bus_addr[9:8] == 2'b10;
            access_key      <= bus_addr[9:8] == 2'b11 && !decode_error;
          end
        end

        STEP_EXECUTE: begin
          if (access_error || access_register || access_stream) begin
            step      <= STEP_IDLE;
            bus_ready <= 1'b1;
          end else if (memory_issue && access_write) begin
            step      <= STEP_IDLE;
            bus_ready <= 1'b1;
          end else if (memory_issue) begin
            step      <= STEP_TABLE_READ;
            read_wait <= 1'b1;
          end
        end

        // Read data is valid three cycles after the request
        STEP_TABLE_READ: begin
          read_wait <= 1'b0;
          if (!read_wait) begin
            step      <= STEP_IDLE;
            bus_ready <= 1'b1;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Access fields, data only
  // The write data is copied as well, so that an APB reset and a new access
  // cannot change a write that waits for port 1.
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && bus_valid) begin
      access_write <= bus_write;
      access_addr  <= bus_addr[7:0];
      access_wdata <= bus_wdata;
    end
  end

  // ===========================================================================
  // Control registers
  // ===========================================================================

  logic [N_STREAMS-1:0] stream_en_next;

  assign stream_en_next = access_wdata[N_STREAMS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable      <= 1'b0;
      ctrl_min_latency <= '0;
      stream_en        <= '0;
      stream_load      <= '0;
    end else begin
      if (register_write && access_addr[5:0] == 6'd1) begin
        ctrl_enable      <= access_wdata[0];
        ctrl_min_latency <= access_wdata[31:16];
      end

      if (register_write && access_addr[5:0] == 6'd4) begin
        stream_en   <= stream_en_next;
        stream_load <= stream_en_next & ~stream_en;
      end else begin
        stream_load <= '0;
      end
    end
  end

  // ===========================================================================
  // Statistics
  // ===========================================================================

  logic [8:0]       stat_event;
  logic [8:0][31:0] stat_value;

  assign stat_event = {
    stat_frame_flushed,
    stat_frame_complete,
    stat_overflow,
    stat_mic_fail,
    stat_duplicate,
    stat_window_miss,
    stat_addr_miss,
    stat_crc_error,
    stat_pdu
  };

  // A clear and an event in the same cycle leave a count of one, so that no
  // event is lost.
  for (genvar i = 0; i < 9; i++) begin : g_stat
    logic        clear;
    logic [31:0] count;

    assign clear = register_write && access_addr[5:0] == 6'(8 + i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count <= '0;
      else if (clear)
        count <= {31'd0, stat_event[i]};
      else if (stat_event[i] && count != '1)
        count <= count + 32'd1;
    end

    assign stat_value[i] = count;
  end

  // ===========================================================================
  // Loop registers
  // ===========================================================================

  logic [N_STREAMS-1:0][7:0][31:0] stream_word;
  logic [4:0]                      bus_stream_index;
  logic                            take_write;
  logic [N_STREAMS-1:0]            read_stream;
  logic [N_STREAMS-1:0]            write_stream;
  logic [7:0]                      write_word;

  assign bus_stream_index = bus_addr[7:3] - 5'd8;
  assign take_write       = step == STEP_IDLE && bus_valid && bus_write && decode_stream && !decode_error;

  // Stream and word selects
  // The selects are decoded from the request as the core takes it and held
  // in flops, so that the nets that reach every word start at a flop and not
  // behind a decode of the held address, which missed setup by 3 ns at ss in
  // run r22. The write selects are high in the execute cycle only, exactly
  // when the decode of the held address enabled the word before.
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && bus_valid) begin
      for (int s = 0; s < N_STREAMS; s++)
        read_stream[s] <= bus_stream_index == 5'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stream <= '0;
      write_word   <= '0;
    end else begin
      for (int s = 0; s < N_STREAMS; s++)
        write_stream[s] <= take_write && bus_stream_index == 5'(s);
      for (int w = 0; w < 8; w++)
        write_word[w] <= take_write && bus_addr[2:0] == 3'(w);
    end
  end

  // One clock gate per word, since a word is written only by configuration
  for (genvar s = 0; s < N_STREAMS; s++) begin : g_stream
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        write_enable;
      logic        word_clock;
      logic [31:0] value;

      assign write_enable = write_stream[s] && write_word[w];

      isf_clkgate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= access_wdata & WORD_MASK[w];
      end

      assign stream_word[s][w] = value;
    end

    // Field outputs
    assign cfg_aa[s*32 +: 32]           = stream_word[s][0];
    assign cfg_sub_interval[s*24 +: 24] = stream_word[s][1][23:0];
    assign cfg_event_gap[s*29 +: 29]    = stream_word[s][2][28:0];
    assign cfg_max_latency[s*16 +: 16]  = stream_word[s][3][15:0];
    assign cfg_ww[s*16 +: 16]           = stream_word[s][3][31:16];
    assign cfg_nse[s*5 +: 5]            = stream_word[s][4][4:0];
    assign cfg_bn[s*4 +: 4]             = stream_word[s][4][11:8];
    assign cfg_ft[s*8 +: 8]             = stream_word[s][4][23:16];
    assign cfg_type[s*2 +: 2]           = stream_word[s][4][25:24];
    assign cfg_group[s*3 +: 3]          = stream_word[s][4][30:28];
    assign cfg_anchor[s*32 +: 32]       = stream_word[s][5];
    assign cfg_event_start[s*39 +: 39]  = {stream_word[s][7][6:0], stream_word[s][6]};
  end

  // ===========================================================================
  // Table windows
  // ===========================================================================

  assign tbl_p0_en    = step == STEP_EXECUTE && access_table && !table_collision;
  assign tbl_p0_we    = access_write;
  assign tbl_p0_addr  = access_addr;
  assign tbl_p0_wdata = access_wdata;

  assign grp_p0_en    = step == STEP_EXECUTE && access_group && !group_collision;
  assign grp_p0_we    = access_write;
  assign grp_p0_addr  = access_addr;
  assign grp_p0_wdata = access_wdata;

  assign key_p0_en    = step == STEP_EXECUTE && access_key && !key_collision;
  assign key_p0_we    = 1'b1;
  assign key_p0_addr  = access_addr;
  assign key_p0_wdata = access_wdata;

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0]                register_read;
  logic [7:0][31:0]           word_pick;
  logic [31:0]                stream_read;

  always_comb begin
    case (access_addr[5:0])
      6'd0:    register_read = ID_VALUE;
      6'd1:    register_read = {ctrl_min_latency, 15'd0, ctrl_enable};
      6'd2:    register_read = {18'd0, free_slots, 6'd0, ctrl_enable, now_valid};
      6'd3:    register_read = now;
      6'd4:    register_read = 32'(stream_en);
      6'd5:    register_read = 32'(N_STREAMS);
      6'd8:    register_read = stat_value[0];
      6'd9:    register_read = stat_value[1];
      6'd10:   register_read = stat_value[2];
      6'd11:   register_read = stat_value[3];
      6'd12:   register_read = stat_value[4];
      6'd13:   register_read = stat_value[5];
      6'd14:   register_read = stat_value[6];
      6'd15:   register_read = stat_value[7];
      6'd16:   register_read = stat_value[8];
      default: register_read = '0;
    endcase
  end

  // Stream, then word
  // A stream's words lie far apart, each beside its readers, so every word
  // position selects its stream first and only eight words travel on.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_pick[w] = '0;
      for (int s = 0; s < N_STREAMS; s++) begin
        if (read_stream[s])
          word_pick[w] = word_pick[w] | stream_word[s][w];
      end
    end
  end

  always_comb begin
    case (access_addr[2:0])
      3'd0:    stream_read = word_pick[0];
      3'd1:    stream_read = word_pick[1];
      3'd2:    stream_read = word_pick[2];
      3'd3:    stream_read = word_pick[3];
      3'd4:    stream_read = word_pick[4];
      3'd5:    stream_read = word_pick[5];
      3'd6:    stream_read = word_pick[6];
      default: stream_read = word_pick[7];
    endcase
  end

  // Register and stream words are taken in the execute cycle, one cycle
  // before the APB side captures them with bus_ready, so that the read select
  // over every stream word has a cycle of its own.
  logic [31:0] local_read;

  always_ff @(posedge clk) begin
    local_read <= access_stream ? stream_read : register_read;
  end

  always_comb begin
    if (access_table)
      bus_rdata = tbl_p0_rdata;
    else if (access_group)
      bus_rdata = grp_p0_rdata;
    else
      bus_rdata = local_read;
  end

  assign bus_error = access_error;

endmodule
