// Fill serializer: each L1 beat goes out as four 64-bit words to the partitions of its request.
module rbu_fill_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUEST ORDER
  input  logic         request_push,
  input  logic [7:0]   request_mask,
  input  logic [4:0]   request_beats,  // beats minus one
  output logic         request_done,

  // L1 RETURN
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [255:0] l1_rsp_data,

  // FILL WORDS
  output logic         fill_valid,
  output logic [7:0]   fill_mask,
  output logic [63:0]  fill_data
);

  // REQUEST QUEUE
  logic        accept;
  logic        accepted;
  logic        last_beat;
  logic        queue_present;
  logic        queue_full;
  logic [12:0] head;

  rbu_fifo #(
    .WIDTH (13),
    .DEPTH (4)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (request_push),
    .push_data ({request_mask, request_beats}),
    .pop       (accepted && last_beat),
    .head_data (head),
    .not_empty (queue_present),
    .full      (queue_full)
  );

  // BEAT CAPTURE
  // The ready rises only in phase 0 of a free-running four-cycle count, and the four words of a beat
  // leave in phases 1, 2, 3 and 0, so the buffer is refilled as its last word leaves. Beats are
  // counted one cycle after the handshake to keep the L1 input path short.
  logic [1:0]   phase;
  logic [4:0]   beat_count;
  logic [255:0] beat;
  logic         beat_clk;

  assign accept = l1_rsp_valid && l1_rsp_ready;
  assign last_beat = (beat_count == head[4:0]);
  assign request_done = accepted && last_beat;

  // The beat register loads whenever the port is ready, valid or not, so that its clock gate is enabled
  // from a register. The 550 ps L1 input delay leaves too little time ahead of the gate's early clock. A
  // beat loaded without valid is never marked valid.
  rbu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (l1_rsp_ready),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= l1_rsp_data;
    fill_mask <= head[12:5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      accepted <= 1'b0;
      beat_count <= 5'd0;
      fill_valid <= 1'b0;
      l1_rsp_ready <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      accepted <= accept;
      if (accepted) begin
        beat_count <= last_beat ? 5'd0 : beat_count + 5'd1;
      end
      if (accept) begin
        fill_valid <= 1'b1;
      end else if (phase == 2'd0) begin
        fill_valid <= 1'b0;
      end
      l1_rsp_ready <= (phase == 2'd3) && (queue_present || request_push);
    end
  end

  // WORD SELECT
  always_comb begin
    case (phase)
      2'd1: fill_data = beat[63:0];
      2'd2: fill_data = beat[127:64];
      2'd3: fill_data = beat[191:128];
      default: fill_data = beat[255:192];
    endcase
  end

endmodule
