// Behavioural model of the 128x64 single-port SRAM macro fakeram7_128x64.
module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [6:0]  addr_in;
  input            we_in;
  input      [63:0] wd_in;
  input            clk;
  input            ce_in;

  reg [63:0] mem [0:127];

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
