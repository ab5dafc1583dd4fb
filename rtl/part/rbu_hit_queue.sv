// Hit record queue with reserved space, sent to the top against hit credits.
module rbu_hit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [72:0] push_record,

  // space reserved by tests and end markers
  input  logic [1:0]  reserve_test,
  input  logic        reserve_final,
  input  logic [1:0]  release_count,
  output logic [3:0]  free,

  input  logic        credit,
  output logic        hit_valid,
  output logic [72:0] hit_data,

  output logic        empty
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][72:0] entries;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  used;           // records held plus space reserved
  logic [2:0]  credits;
  logic        send;

  assign send = (credits != 3'd0) & (count != 4'd0);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [72:0] record;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 2'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= push_record;
    end

    assign entries[i] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 4'd0;
      used <= 4'd0;
      credits <= 3'(rbu_pkg::HIT_CREDITS);
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 4'(push) - 4'(send);
      used <= used + 4'(reserve_test) + 4'(reserve_final) - 4'(release_count) - 4'(send);
      credits <= credits + 3'(credit) - 3'(send);
    end
  end

  assign free = 4'(DEPTH) - used;
  assign empty = (count == 4'd0) & (used == 4'd0);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    hit_data <= entries[read_ptr];
  end

  // ASSERTIONS
  // The check starts once rst_n has been low at eight edges in a row, more than the registers
  // that carry the reset here. From a random start those registers can pass a short low ahead of
  // the reset, which leaves the state behind it unfit to judge.
  logic [7:0] reset_history = 8'hFF;   // rst_n at the last eight edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == 8'h00) begin
      reset_seen <= 1'b1;
    end
  end

  a_reserved : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) used <= 4'(DEPTH));

endmodule
