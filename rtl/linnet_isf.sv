// =============================================================================
// linnet_isf.sv    Linnet-ISF isochronous stream follower top
// =============================================================================

module linnet_isf #(
  parameter int N_STREAMS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic [39:0] s_axis_tuser,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan outputs
  // The chains are stitched after placement; until then the ports are tied low.
  assign scan_out = '0;

  // Resets
  logic rst_core_n;
  logic rst_apb_n;

  isf_rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  isf_rst_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // Configuration
  logic                    bus_valid;
  logic                    bus_write;
  logic [9:0]              bus_addr;
  logic [31:0]             bus_wdata;
  logic                    bus_ready;
  logic                    bus_error;
  logic [31:0]             bus_rdata;

  logic                    ctrl_enable;
  logic [15:0]             ctrl_min_latency;
  logic [N_STREAMS-1:0]    stream_en;
  logic [N_STREAMS-1:0]    stream_load;
  logic [N_STREAMS*32-1:0] cfg_aa;
  logic [N_STREAMS*24-1:0] cfg_sub_interval;
  logic [N_STREAMS*29-1:0] cfg_event_gap;
  logic [N_STREAMS*16-1:0] cfg_max_latency;
  logic [N_STREAMS*16-1:0] cfg_ww;
  logic [N_STREAMS*5-1:0]  cfg_nse;
  logic [N_STREAMS*4-1:0]  cfg_bn;
  logic [N_STREAMS*8-1:0]  cfg_ft;
  logic [N_STREAMS*2-1:0]  cfg_type;
  logic [N_STREAMS*3-1:0]  cfg_group;
  logic [N_STREAMS*32-1:0] cfg_anchor;
  logic [N_STREAMS*39-1:0] cfg_event_start;

  logic                    stat_pdu;
  logic                    stat_crc_error;
  logic                    stat_addr_miss;
  logic                    stat_window_miss;
  logic                    stat_duplicate;
  logic                    stat_mic_fail;
  logic                    stat_overflow;
  logic                    stat_frame_complete;
  logic                    stat_frame_flushed;

  logic [31:0]             now;
  logic                    now_valid;
  logic [5:0]              free_count;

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

  // Stream table, group table and key memory requests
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
  logic        key_p1_en;
  logic [7:0]  key_p1_addr;
  logic [31:0] key_p1_rdata;

  isf_regs #(.N_STREAMS(N_STREAMS)) u_regs (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .test_mode           (test_mode),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_ready           (bus_ready),
    .bus_error           (bus_error),
    .bus_rdata           (bus_rdata),
    .now                 (now),
    .now_valid           (now_valid),
    .free_slots          (free_count),
    .stat_pdu            (stat_pdu),
    .stat_crc_error      (stat_crc_error),
    .stat_addr_miss      (stat_addr_miss),
    .stat_window_miss    (stat_window_miss),
    .stat_duplicate      (stat_duplicate),
    .stat_mic_fail       (stat_mic_fail),
    .stat_overflow       (stat_overflow),
    .stat_frame_complete (stat_frame_complete),
    .stat_frame_flushed  (stat_frame_flushed),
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

  isf_sram_256x32 u_tbl_stream (
    .clk      (clk),
    .rst_n    (rst_core_n),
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

  isf_sram_256x32 u_tbl_group (
    .clk      (clk),
    .rst_n    (rst_core_n),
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

  // Keys are write-only, so port 0 read data is not used.
  isf_sram_256x32 u_key (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (key_p0_en),
    .p0_we    (key_p0_we),
    .p0_wmask (4'hF),
    .p0_addr  (key_p0_addr),
    .p0_wdata (key_p0_wdata),
    .p0_rdata (),
    .p1_en    (key_p1_en),
    .p1_addr  (key_p1_addr),
    .p1_rdata (key_p1_rdata)
  );

  // Ingest and header decision
  logic                    head_valid;
  logic [N_STREAMS-1:0]    head_hit;
  logic [31:0]             head_ts;
  logic [5:0]              head_channel;
  logic                    head_sn;
  logic                    decision_valid;
  logic                    decision_accept;
  logic                    decision_refused;
  logic [2:0]              decision_context;
  logic [23:0]             decision_crc_init;
  logic [8*5-1:0]          context_slot;
  logic [8*5-1:0]          context_stream;
  logic [8*39-1:0]         context_frame;
  logic [8*3-1:0]          context_burst;
  logic [8*4-1:0]          context_bn;
  logic [7:0]              context_dir;
  logic [8*5-1:0]          context_key;
  logic [7:0]              context_enc;
  logic [8*32-1:0]         context_ts;
  logic [2:0]              end_context;
  logic [7:0]              end_select;

  logic                    pw_valid;
  logic [4:0]              pw_slot;
  logic [5:0]              pw_word;
  logic [31:0]             pw_data;
  logic [3:0]              pw_mask;

  logic                    eop_valid;
  logic [4:0]              eop_slot;
  logic                    eop_crc_ok;
  logic [4:0]              eop_stream;
  logic [38:0]             eop_counter;
  logic                    eop_dir;
  logic [4:0]              eop_key;
  logic [7:0]              eop_len;
  logic [7:0]              eop_hdr;
  logic                    eop_enc;
  logic [31:0]             eop_ts;
  logic                    eop_refused;

  logic [N_STREAMS*32-1:0] win_cur_start;
  logic [N_STREAMS*5-1:0]  win_cur_se;
  logic [N_STREAMS*6-1:0]  win_cur_chan;
  logic [N_STREAMS*39-1:0] win_cur_event;
  logic [N_STREAMS*32-1:0] win_nxt_start;
  logic [N_STREAMS*5-1:0]  win_nxt_se;
  logic [N_STREAMS*6-1:0]  win_nxt_chan;
  logic [N_STREAMS*39-1:0] win_nxt_event;

  logic                    claim_valid;
  logic [4:0]              claim_stream;
  logic [38:0]             claim_frame;
  logic [3:0]              claim_burst;
  logic [3:0]              claim_bn;
  logic [1:0]              claim_ahead;
  logic                    claim_ack;
  logic                    claim_ok;
  logic [4:0]              claim_slot;
  logic [1:0]              claim_reason;

  logic                    corr_valid;
  logic [3:0]              corr_pair;
  logic [16:0]             corr_value;

  isf_ingest #(.N_STREAMS(N_STREAMS)) u_ingest (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .cfg_aa            (cfg_aa),
    .stream_en         (stream_en),
    .ctrl_enable       (ctrl_enable),
    .ctrl_min_latency  (ctrl_min_latency),
    .now               (now),
    .now_valid         (now_valid),
    .head_valid        (head_valid),
    .head_hit          (head_hit),
    .head_ts           (head_ts),
    .head_channel      (head_channel),
    .head_sn           (head_sn),
    .decision_valid    (decision_valid),
    .decision_accept   (decision_accept),
    .decision_refused  (decision_refused),
    .decision_context  (decision_context),
    .decision_crc_init (decision_crc_init),
    .context_slot      (context_slot),
    .context_stream    (context_stream),
    .context_frame     (context_frame),
    .context_burst     (context_burst),
    .context_bn        (context_bn),
    .context_dir       (context_dir),
    .context_key       (context_key),
    .context_enc       (context_enc),
    .context_ts        (context_ts),
    .end_context       (end_context),
    .end_select        (end_select),
    .pw_valid          (pw_valid),
    .pw_slot           (pw_slot),
    .pw_word           (pw_word),
    .pw_data           (pw_data),
    .pw_mask           (pw_mask),
    .eop_valid         (eop_valid),
    .eop_slot          (eop_slot),
    .eop_crc_ok        (eop_crc_ok),
    .eop_stream        (eop_stream),
    .eop_counter       (eop_counter),
    .eop_dir           (eop_dir),
    .eop_key           (eop_key),
    .eop_len           (eop_len),
    .eop_hdr           (eop_hdr),
    .eop_enc           (eop_enc),
    .eop_ts            (eop_ts),
    .eop_refused       (eop_refused)
  );

  isf_header #(.N_STREAMS(N_STREAMS)) u_header (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .head_valid        (head_valid),
    .head_hit          (head_hit),
    .head_ts           (head_ts),
    .head_channel      (head_channel),
    .head_sn           (head_sn),
    .decision_valid    (decision_valid),
    .decision_accept   (decision_accept),
    .decision_refused  (decision_refused),
    .decision_context  (decision_context),
    .decision_crc_init (decision_crc_init),
    .context_slot      (context_slot),
    .context_stream    (context_stream),
    .context_frame     (context_frame),
    .context_burst     (context_burst),
    .context_bn        (context_bn),
    .context_dir       (context_dir),
    .context_key       (context_key),
    .context_enc       (context_enc),
    .context_ts        (context_ts),
    .eop_valid         (eop_valid),
    .eop_refused       (eop_refused),
    .eop_crc_ok        (eop_crc_ok),
    .eop_nesn          (eop_hdr[2]),
    .eop_stream        (eop_stream),
    .end_context       (end_context),
    .end_select        (end_select),
    .cfg_ww            (cfg_ww),
    .cfg_type          (cfg_type),
    .stream_load       (stream_load),
    .win_cur_start     (win_cur_start),
    .win_cur_se        (win_cur_se),
    .win_cur_chan      (win_cur_chan),
    .win_cur_event     (win_cur_event),
    .win_nxt_start     (win_nxt_start),
    .win_nxt_se        (win_nxt_se),
    .win_nxt_chan      (win_nxt_chan),
    .win_nxt_event     (win_nxt_event),
    .tbl_p1_en         (tbl_p1_en),
    .tbl_p1_addr       (tbl_p1_addr),
    .tbl_p1_rdata      (tbl_p1_rdata),
    .claim_valid       (claim_valid),
    .claim_stream      (claim_stream),
    .claim_frame       (claim_frame),
    .claim_burst       (claim_burst),
    .claim_bn          (claim_bn),
    .claim_ahead       (claim_ahead),
    .claim_ack         (claim_ack),
    .claim_ok          (claim_ok),
    .claim_slot        (claim_slot),
    .claim_reason      (claim_reason),
    .corr_valid        (corr_valid),
    .corr_pair         (corr_pair),
    .corr_value        (corr_value),
    .stat_pdu          (stat_pdu),
    .stat_addr_miss    (stat_addr_miss),
    .stat_window_miss  (stat_window_miss),
    .stat_duplicate    (stat_duplicate),
    .stat_overflow     (stat_overflow),
    .stat_crc_error    (stat_crc_error)
  );

  // Schedule and channel selection
  logic        flush_valid;
  logic [4:0]  flush_stream;
  logic [38:0] flush_frame;
  logic        csa_req_valid;
  logic        csa_req_ready;
  logic [4:0]  csa_req_stream;
  logic [15:0] csa_req_event;
  logic [4:0]  csa_req_se;
  logic        csa_rsp_valid;
  logic [4:0]  csa_rsp_stream;
  logic [5:0]  csa_rsp_chan;

  isf_predictor #(.N_STREAMS(N_STREAMS)) u_predictor (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode),
    .now              (now),
    .now_valid        (now_valid),
    .ctrl_enable      (ctrl_enable),
    .stream_en        (stream_en),
    .stream_load      (stream_load),
    .cfg_sub_interval (cfg_sub_interval),
    .cfg_event_gap    (cfg_event_gap),
    .cfg_max_latency  (cfg_max_latency),
    .cfg_ww           (cfg_ww),
    .cfg_nse          (cfg_nse),
    .cfg_ft           (cfg_ft),
    .cfg_type         (cfg_type),
    .cfg_anchor       (cfg_anchor),
    .cfg_event_start  (cfg_event_start),
    .corr_valid       (corr_valid),
    .corr_pair        (corr_pair),
    .corr_value       (corr_value),
    .win_cur_start    (win_cur_start),
    .win_cur_se       (win_cur_se),
    .win_cur_chan     (win_cur_chan),
    .win_cur_event    (win_cur_event),
    .win_nxt_start    (win_nxt_start),
    .win_nxt_se       (win_nxt_se),
    .win_nxt_chan     (win_nxt_chan),
    .win_nxt_event    (win_nxt_event),
    .flush_valid      (flush_valid),
    .flush_stream     (flush_stream),
    .flush_frame      (flush_frame),
    .csa_req_valid    (csa_req_valid),
    .csa_req_stream   (csa_req_stream),
    .csa_req_event    (csa_req_event),
    .csa_req_se       (csa_req_se),
    .csa_req_ready    (csa_req_ready),
    .csa_rsp_valid    (csa_rsp_valid),
    .csa_rsp_stream   (csa_rsp_stream),
    .csa_rsp_chan     (csa_rsp_chan)
  );

  isf_csa2 #(.N_STREAMS(N_STREAMS)) u_csa2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .cfg_aa         (cfg_aa),
    .cfg_group      (cfg_group),
    .csa_req_valid  (csa_req_valid),
    .csa_req_stream (csa_req_stream),
    .csa_req_event  (csa_req_event),
    .csa_req_se     (csa_req_se),
    .csa_req_ready  (csa_req_ready),
    .csa_rsp_valid  (csa_rsp_valid),
    .csa_rsp_stream (csa_rsp_stream),
    .csa_rsp_chan   (csa_rsp_chan),
    .grp_p1_en      (grp_p1_en),
    .grp_p1_addr    (grp_p1_addr),
    .grp_p1_rdata   (grp_p1_rdata)
  );

  // Frames, decryption and payload pool
  logic         job_valid;
  logic         job_ready;
  logic [4:0]   job_slot;
  logic [38:0]  job_counter;
  logic         job_dir;
  logic [4:0]   job_key;
  logic [7:0]   job_len;
  logic [7:0]   job_hdr;
  logic         job_enc;
  logic         job_type_cis;
  logic         done_valid;
  logic [4:0]   done_slot;
  logic         done_mic_ok;

  logic         cr_valid;
  logic [4:0]   cr_slot;
  logic [3:0]   cr_block;
  logic [127:0] cr_data;
  logic         cw_valid;
  logic [4:0]   cw_slot;
  logic [3:0]   cw_block;
  logic [127:0] cw_data;
  logic [15:0]  cw_mask;

  logic         dw_valid;
  logic [7:0]   dw_addr;
  logic [31:0]  dw_data;
  logic         dj_valid;
  logic [7:0]   dj_addr;
  logic         dr_valid;
  logic [7:0]   dr_addr;
  logic         dr_ready;
  logic [31:0]  d_rdata;

  logic         rr_valid;
  logic [4:0]   rr_slot;
  logic [5:0]   rr_word;
  logic         rr_ready;
  logic [63:0]  rr_data;

  logic         frame_valid;
  logic [4:0]   frame_stream;
  logic [38:0]  frame_number;
  logic         frame_flushed;
  logic [3:0]   frame_bn;
  logic [7:0]   frame_received;
  logic [7:0]   frame_mic_fail;
  logic [2:0]   frame_first;
  logic         frame_release;
  logic [2:0]   lookup_burst;
  logic [4:0]   lookup_slot;

  isf_aligner #(.N_STREAMS(N_STREAMS)) u_aligner (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .cfg_type       (cfg_type),
    .stream_load    (stream_load),
    .claim_valid    (claim_valid),
    .claim_stream   (claim_stream),
    .claim_frame    (claim_frame),
    .claim_burst    (claim_burst),
    .claim_bn       (claim_bn),
    .claim_ahead    (claim_ahead),
    .claim_ack      (claim_ack),
    .claim_ok       (claim_ok),
    .claim_slot     (claim_slot),
    .claim_reason   (claim_reason),
    .eop_valid      (eop_valid),
    .eop_slot       (eop_slot),
    .eop_crc_ok     (eop_crc_ok),
    .eop_stream     (eop_stream),
    .eop_counter    (eop_counter),
    .eop_dir        (eop_dir),
    .eop_key        (eop_key),
    .eop_len        (eop_len),
    .eop_hdr        (eop_hdr),
    .eop_enc        (eop_enc),
    .eop_ts         (eop_ts),
    .flush_valid    (flush_valid),
    .flush_stream   (flush_stream),
    .flush_frame    (flush_frame),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (job_slot),
    .job_counter    (job_counter),
    .job_dir        (job_dir),
    .job_key        (job_key),
    .job_len        (job_len),
    .job_hdr        (job_hdr),
    .job_enc        (job_enc),
    .job_type_cis   (job_type_cis),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_mic_ok    (done_mic_ok),
    .dw_valid       (dw_valid),
    .dw_addr        (dw_addr),
    .dw_data        (dw_data),
    .dj_valid       (dj_valid),
    .dj_addr        (dj_addr),
    .d_rdata        (d_rdata),
    .frame_valid    (frame_valid),
    .frame_stream   (frame_stream),
    .frame_number   (frame_number),
    .frame_flushed  (frame_flushed),
    .frame_bn       (frame_bn),
    .frame_received (frame_received),
    .frame_mic_fail (frame_mic_fail),
    .frame_first    (frame_first),
    .frame_release  (frame_release),
    .lookup_burst   (lookup_burst),
    .lookup_slot    (lookup_slot),
    .free_count     (free_count),
    .stat_mic_fail  (stat_mic_fail)
  );

  isf_ccm u_ccm (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_slot     (job_slot),
    .job_counter  (job_counter),
    .job_dir      (job_dir),
    .job_key      (job_key),
    .job_len      (job_len),
    .job_hdr      (job_hdr),
    .job_enc      (job_enc),
    .job_type_cis (job_type_cis),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_mic_ok  (done_mic_ok),
    .key_p1_en    (key_p1_en),
    .key_p1_addr  (key_p1_addr),
    .key_p1_rdata (key_p1_rdata),
    .cr_valid     (cr_valid),
    .cr_slot      (cr_slot),
    .cr_block     (cr_block),
    .cr_data      (cr_data),
    .cw_valid     (cw_valid),
    .cw_slot      (cw_slot),
    .cw_block     (cw_block),
    .cw_data      (cw_data),
    .cw_mask      (cw_mask)
  );

  // Payload and descriptor memories
  logic [3:0]   pay_p0_en;
  logic [3:0]   pay_p0_we;
  logic [15:0]  pay_p0_wmask;
  logic [35:0]  pay_p0_addr;
  logic [127:0] pay_p0_wdata;
  logic [127:0] pay_p0_rdata;
  logic [3:0]   pay_p1_en;
  logic [35:0]  pay_p1_addr;
  logic [127:0] pay_p1_rdata;

  logic         desc_p0_en;
  logic         desc_p0_we;
  logic [3:0]   desc_p0_wmask;
  logic [7:0]   desc_p0_addr;
  logic [31:0]  desc_p0_wdata;
  logic [31:0]  desc_p0_rdata;
  logic         desc_p1_en;
  logic [7:0]   desc_p1_addr;
  logic [31:0]  desc_p1_rdata;

  isf_pool u_pool (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .pw_valid      (pw_valid),
    .pw_slot       (pw_slot),
    .pw_word       (pw_word),
    .pw_data       (pw_data),
    .pw_mask       (pw_mask),
    .cr_valid      (cr_valid),
    .cr_slot       (cr_slot),
    .cr_block      (cr_block),
    .cr_data       (cr_data),
    .cw_valid      (cw_valid),
    .cw_slot       (cw_slot),
    .cw_block      (cw_block),
    .cw_data       (cw_data),
    .cw_mask       (cw_mask),
    .rr_valid      (rr_valid),
    .rr_slot       (rr_slot),
    .rr_word       (rr_word),
    .rr_ready      (rr_ready),
    .rr_data       (rr_data),
    .dw_valid      (dw_valid),
    .dw_addr       (dw_addr),
    .dw_data       (dw_data),
    .dj_valid      (dj_valid),
    .dj_addr       (dj_addr),
    .dr_valid      (dr_valid),
    .dr_addr       (dr_addr),
    .dr_ready      (dr_ready),
    .d_rdata       (d_rdata),
    .p0_en         (pay_p0_en),
    .p0_we         (pay_p0_we),
    .p0_wmask      (pay_p0_wmask),
    .p0_addr       (pay_p0_addr),
    .p0_wdata      (pay_p0_wdata),
    .p0_rdata      (pay_p0_rdata),
    .p1_en         (pay_p1_en),
    .p1_addr       (pay_p1_addr),
    .p1_rdata      (pay_p1_rdata),
    .desc_p0_en    (desc_p0_en),
    .desc_p0_we    (desc_p0_we),
    .desc_p0_wmask (desc_p0_wmask),
    .desc_p0_addr  (desc_p0_addr),
    .desc_p0_wdata (desc_p0_wdata),
    .desc_p0_rdata (desc_p0_rdata),
    .desc_p1_en    (desc_p1_en),
    .desc_p1_addr  (desc_p1_addr),
    .desc_p1_rdata (desc_p1_rdata)
  );

  isf_sram_512x32 u_pay0 (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (pay_p0_en[0]),
    .p0_we    (pay_p0_we[0]),
    .p0_wmask (pay_p0_wmask[3:0]),
    .p0_addr  (pay_p0_addr[8:0]),
    .p0_wdata (pay_p0_wdata[31:0]),
    .p0_rdata (pay_p0_rdata[31:0]),
    .p1_en    (pay_p1_en[0]),
    .p1_addr  (pay_p1_addr[8:0]),
    .p1_rdata (pay_p1_rdata[31:0])
  );

  isf_sram_512x32 u_pay1 (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (pay_p0_en[1]),
    .p0_we    (pay_p0_we[1]),
    .p0_wmask (pay_p0_wmask[7:4]),
    .p0_addr  (pay_p0_addr[17:9]),
    .p0_wdata (pay_p0_wdata[63:32]),
    .p0_rdata (pay_p0_rdata[63:32]),
    .p1_en    (pay_p1_en[1]),
    .p1_addr  (pay_p1_addr[17:9]),
    .p1_rdata (pay_p1_rdata[63:32])
  );

  isf_sram_512x32 u_pay2 (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (pay_p0_en[2]),
    .p0_we    (pay_p0_we[2]),
    .p0_wmask (pay_p0_wmask[11:8]),
    .p0_addr  (pay_p0_addr[26:18]),
    .p0_wdata (pay_p0_wdata[95:64]),
    .p0_rdata (pay_p0_rdata[95:64]),
    .p1_en    (pay_p1_en[2]),
    .p1_addr  (pay_p1_addr[26:18]),
    .p1_rdata (pay_p1_rdata[95:64])
  );

  isf_sram_512x32 u_pay3 (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (pay_p0_en[3]),
    .p0_we    (pay_p0_we[3]),
    .p0_wmask (pay_p0_wmask[15:12]),
    .p0_addr  (pay_p0_addr[35:27]),
    .p0_wdata (pay_p0_wdata[127:96]),
    .p0_rdata (pay_p0_rdata[127:96]),
    .p1_en    (pay_p1_en[3]),
    .p1_addr  (pay_p1_addr[35:27]),
    .p1_rdata (pay_p1_rdata[127:96])
  );

  isf_sram_256x32 u_desc (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .p0_en    (desc_p0_en),
    .p0_we    (desc_p0_we),
    .p0_wmask (desc_p0_wmask),
    .p0_addr  (desc_p0_addr),
    .p0_wdata (desc_p0_wdata),
    .p0_rdata (desc_p0_rdata),
    .p1_en    (desc_p1_en),
    .p1_addr  (desc_p1_addr),
    .p1_rdata (desc_p1_rdata)
  );

  // Read-out
  isf_readout u_readout (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .frame_valid         (frame_valid),
    .frame_stream        (frame_stream),
    .frame_number        (frame_number),
    .frame_flushed       (frame_flushed),
    .frame_bn            (frame_bn),
    .frame_received      (frame_received),
    .frame_mic_fail      (frame_mic_fail),
    .frame_first         (frame_first),
    .frame_release       (frame_release),
    .lookup_burst        (lookup_burst),
    .lookup_slot         (lookup_slot),
    .dr_valid            (dr_valid),
    .dr_addr             (dr_addr),
    .dr_ready            (dr_ready),
    .d_rdata             (d_rdata),
    .rr_valid            (rr_valid),
    .rr_slot             (rr_slot),
    .rr_word             (rr_word),
    .rr_ready            (rr_ready),
    .rr_data             (rr_data),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .stat_frame_complete (stat_frame_complete),
    .stat_frame_flushed  (stat_frame_flushed)
  );

endmodule
