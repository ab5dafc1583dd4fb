// Reset synchronizer with asynchronous assertion and synchronous release.
module rbu_reset_sync (
  input  logic clk,
  input  logic rst_n,             // raw reset, active low
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Keep the flops of every instance. Synthesis would otherwise merge the identical synchronizers of a
  // domain into one pair, which then drives ports at both edges of the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift controls the reset directly from the pin.
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
