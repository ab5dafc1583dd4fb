// One register stage of the node-fetch bus, without reset.
module rbu_nf_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic data_clk;

  // Data loads on the incoming valid, so it stays aligned with the registered valid.
  rbu_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
