// Small FIFO of two or four clock-gated entries.
module rbu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2         // 2 or 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH == 4) ? 2 : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign not_empty = (count != '0);
  assign full = (count == DEPTH[POINTER_BITS:0]);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == i[POINTER_BITS-1:0])),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= push_data;
    end
  end

  assign head_data = entry[read_pointer];

endmodule
