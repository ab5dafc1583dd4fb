// 64x28 single-port memory on the fakeram7_64x28 macro, read data registered once.
module rbu_ram_64x28 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [27:0]    wdata,
  output logic [27:0]    rdata
);

  logic [27:0]    macro_rdata;
  logic           read_q;           // macro output holds a read word
  logic [27:0]    rdata_q;

  fakeram7_64x28 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
