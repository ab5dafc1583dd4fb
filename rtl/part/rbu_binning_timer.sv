// Down counter of the flush idle period, split in two halves with a registered borrow.
module rbu_binning_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [15:0] period,
  output logic        done        // the period has elapsed since the last restart
);

  logic [7:0] low;
  logic [7:0] high;
  logic       borrow;             // low half wrapped last cycle

  assign done = (high == 8'd0) & (low == 8'd0) & ~borrow;

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      low <= period[7:0];
      high <= period[15:8];
      borrow <= 1'b0;
    end else if (!done) begin
      low <= low - 8'd1;
      borrow <= (low == 8'd0) & (high != 8'd0);
      if (borrow) begin
        high <= high - 8'd1;
      end
    end
  end

endmodule
