// L1 request port stage of two entries in the west column.
module rbu_l1_request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ISSUED REQUESTS
  input  logic        request_push,
  input  logic [47:0] request_data,
  output logic        request_full,

  // L1 REQUEST
  output logic        l1_req_valid,
  input  logic        l1_req_ready,
  output logic [47:0] l1_req_data,

  // STATUS
  output logic        l1_request    // one pulse for each handshake, a cycle late
);

  // REQUEST BUFFER
  // Every load of l1_req_ready is in this stage, so its short input path stays beside the west pins.
  // The arbiter sees only request_full, which is decoded from the count.
  logic handshake;

  assign handshake = l1_req_valid && l1_req_ready;

  rbu_fifo #(
    .WIDTH (48),
    .DEPTH (2)
  ) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (request_push),
    .push_data (request_data),
    .pop       (handshake),
    .head_data (l1_req_data),
    .not_empty (l1_req_valid),
    .full      (request_full)
  );

  // HANDSHAKE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_request <= 1'b0;
    end else begin
      l1_request <= handshake;
    end
  end

endmodule
