// Integrated clock gate on the kit ICG cell, open during reset and in test mode.
module rbu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,             // synchronous reset of the gated registers
  output logic gated_clk
);

  logic gate_enable;

  // Keep the gate open while the synchronous reset is asserted, so the registers behind it are cleared too.
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
