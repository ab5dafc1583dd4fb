// Behavioural model of the 256x128 single-port SRAM macro fakeram_256x128.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]  addr_in;
  input            we_in;
  input      [127:0] wd_in;
  input            clk;
  input            ce_in;

  reg [127:0] mem [0:255];

  // A write cycle also presents the old word on rd_out, as the macro reads before it writes.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
