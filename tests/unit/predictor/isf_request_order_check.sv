// =============================================================================
// isf_request_order_check.sv    Round-robin order of channel requests
// =============================================================================

module isf_request_order_check #(
  parameter int N_STREAMS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N_STREAMS-1:0] stream_en,
  input  logic [N_STREAMS-1:0] need_request,
  input  logic                 csa_req_valid,
  input  logic [4:0]           csa_req_stream,
  input  logic                 csa_rsp_valid,
  input  logic [4:0]           csa_rsp_stream
);

  // ===========================================================================
  // Requests in CSA#2
  // ===========================================================================

  logic [N_STREAMS-1:0] on_port;
  logic [N_STREAMS-1:0] answered;
  logic [N_STREAMS-1:0] in_unit_held;
  logic [N_STREAMS-1:0] in_unit;

  always_comb begin
    on_port  = '0;
    answered = '0;
    if (csa_req_valid && int'(csa_req_stream) < N_STREAMS)
      on_port[csa_req_stream] = 1'b1;
    if (csa_rsp_valid && int'(csa_rsp_stream) < N_STREAMS)
      answered[csa_rsp_stream] = 1'b1;
  end

  assign in_unit = in_unit_held | on_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_unit_held <= '0;
    else
      in_unit_held <= in_unit & ~answered;
  end

  // ===========================================================================
  // Waiting streams
  // ===========================================================================

  // A stream reloaded with its request still out does not wait until the
  // answer that it discards is back.
  logic [N_STREAMS-1:0] waiting;
  logic [N_STREAMS-1:0] waiting_before;
  logic [N_STREAMS-1:0] waiting_throughout;

  assign waiting = stream_en & need_request & ~in_unit;

  // ===========================================================================
  // Turn order
  // ===========================================================================

  // Only a stream that waited in every cycle since the last issue counts as
  // passed over. The pick is registered ahead of the issue, so a stream that
  // starts to wait later may rightly lose to one further on. The first issue
  // after a reset has no last stream and is not judged.
  logic       served_any;
  logic [4:0] last_served;
  int         requests_checked   = 0;
  int         requests_contended = 0;

  function automatic int distance_after(int from, int to);
    int steps;
    steps = (to - from + N_STREAMS) % N_STREAMS;
    return (steps == 0) ? N_STREAMS : steps;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_any         <= 1'b0;
      last_served        <= '0;
      waiting_before     <= '0;
      waiting_throughout <= '0;
    end else begin
      if (on_port != '0) begin
        if (served_any) begin
          requests_checked <= requests_checked + 1;
          if ((waiting_throughout & ~on_port) != '0)
            requests_contended <= requests_contended + 1;

          for (int stream = 0; stream < N_STREAMS; stream++) begin
            if (waiting_throughout[stream] &&
                distance_after(last_served, stream) < distance_after(last_served, csa_req_stream))
              $error("channel request of stream %0d out of turn: stream %0d waited since the request of stream %0d",
                     csa_req_stream, stream, last_served);
          end
        end

        served_any         <= 1'b1;
        last_served        <= csa_req_stream;
        waiting_throughout <= waiting_before & waiting;
      end else begin
        waiting_throughout <= waiting_throughout & waiting;
      end

      waiting_before <= waiting;
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  final
    $display("request order: %0d channel requests checked, %0d with another stream waiting",
             requests_checked, requests_contended);

endmodule

bind isf_predictor isf_request_order_check #(.N_STREAMS(N_STREAMS)) u_request_order_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .stream_en      (stream_en),
  .need_request   (need_request),
  .csa_req_valid  (csa_req_valid),
  .csa_req_stream (csa_req_stream),
  .csa_rsp_valid  (csa_rsp_valid),
  .csa_rsp_stream (csa_rsp_stream)
);
