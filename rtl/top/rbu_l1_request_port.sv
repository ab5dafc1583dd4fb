// L1 request port stage of two entries in the west column, with the head in the output register.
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

  logic        handshake;
  logic        head_valid;
  logic [47:0] head_data;
  logic        spare_valid;       // second request, behind the head
  logic [47:0] spare_data;
  logic [47:0] next_head;
  logic        head_load;

  assign handshake = head_valid && l1_req_ready;

  // SPARE ENTRY
  // The spare loads every push that finds the head full, also when the head leaves in that cycle
  // and the push goes to the head instead. Its clock enable therefore has no term of l1_req_ready.
  logic spare_clk;

  rbu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (request_push && head_valid),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= request_data;
  end

  // HEAD REGISTER
  // l1_req_data comes straight from these flip-flops. The head takes a new word whenever it is
  // empty or leaving. l1_req_ready, with its late input delay, selects the flip-flops' input
  // and never reaches a clock gate.
  assign next_head = spare_valid ? spare_data : request_data;
  assign head_load = !head_valid || l1_req_ready;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= next_head;
    end
  end

  // VALID FLAGS
  // The arbiter pushes only while request_full is low, so a push never meets two held requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || request_push;
      end
      if (handshake) begin
        spare_valid <= spare_valid && request_push;
      end else if (head_valid && request_push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  assign request_full = head_valid && spare_valid;
  assign l1_req_valid = head_valid;
  assign l1_req_data = head_data;

  // HANDSHAKE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_request <= 1'b0;
    end else begin
      l1_request <= handshake;
    end
  end

endmodule
