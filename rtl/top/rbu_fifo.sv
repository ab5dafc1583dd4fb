// Small FIFO of clock-gated entries.
module rbu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,        // a power of two
  parameter bit LATE_PUSH = 1'b0  // push is registered, data is captured without it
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        commit;
  logic [POINTER_BITS-1:0]     capture_pointer;
  logic                        capture;

  // PUSH
  // With a late push, the next free entry loads push_data in every cycle and the registered push
  // keeps it one cycle later, so push and push_data go straight into flip-flops. The sender must
  // never push into a full FIFO, so the entry being captured is never the head.
  if (LATE_PUSH) begin : g_late
    logic push_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_q <= 1'b0;
      end else begin
        push_q <= push;
      end
    end

    assign commit = push_q;
    assign capture_pointer = write_pointer + {{(POINTER_BITS-1){1'b0}}, push_q};
    assign capture = ((count + {{POINTER_BITS{1'b0}}, push_q}) != DEPTH[POINTER_BITS:0]);
  end else begin : g_direct
    assign commit = push;
    assign capture_pointer = write_pointer;
    assign capture = push;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (commit && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !commit) begin
        count <= count - 1'b1;
      end
    end
  end

  assign not_empty = (count != '0);
  assign full = (count == DEPTH[POINTER_BITS:0]);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && (capture_pointer == i[POINTER_BITS-1:0])),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head_data = entry[read_pointer];

endmodule
