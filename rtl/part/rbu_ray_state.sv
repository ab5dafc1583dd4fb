// Valid bit, ended bit and pending entry count of the 256 ray slots, with the single finish point.
module rbu_ray_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // entry completion from the closest-hit update, announced one cycle ahead
  input  logic       dec_next,
  input  logic       dec_valid,
  input  logic [7:0] dec_slot,

  // state of the head command's slot, read one cycle ahead
  input  logic [7:0] head_slot,
  input  logic       head_new,       // the head changed, so last cycle's read is not its slot
  output logic       op_ready,
  output logic       read_valid,
  output logic       read_ended,
  output logic       read_full,

  // updates of the head command's slot, taken only while op_ready is set
  input  logic       op_load,
  input  logic       op_inc,
  input  logic       op_end,

  output logic       finish,
  output logic       finish_marker,  // finish caused by an end marker
  output logic [7:0] finish_slot,
  output logic       any_valid
);

  logic [255:0]      slot_valid;
  logic [255:0]      slot_ended;
  logic [255:0][5:0] slot_pending;

  // READ STAGE
  // The slot is read a cycle before it is updated and written a cycle after, so the
  // 256-way read mux, the update and the 256-way write are on separate paths. Writes
  // not yet in the slot registers are forwarded to the read.
  logic [7:0] read_slot;
  logic [7:0] state_read;
  logic [7:0] state_q;
  logic [7:0] slot_q;
  logic       dec_q;
  logic       write;
  logic [7:0] state_write;
  logic       store;              // registered write, landing in the slot this cycle
  logic [7:0] store_slot;
  logic [7:0] store_state;

  assign read_slot = dec_next ? dec_slot : head_slot;
  assign state_read = {slot_valid[read_slot], slot_ended[read_slot], slot_pending[read_slot]};

  always_ff @(posedge clk) begin
    if (write & (slot_q == read_slot)) begin
      state_q <= state_write;
    end else if (store & (store_slot == read_slot)) begin
      state_q <= store_state;
    end else begin
      state_q <= state_read;
    end
    slot_q <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_q <= 1'b0;
    end else begin
      dec_q <= dec_next;
    end
  end

  assign op_ready = ~dec_q & ~head_new;
  assign read_valid = state_q[7];
  assign read_ended = state_q[6];
  assign read_full = &state_q[5:0];

  // UPDATE STAGE
  logic       ended_now;
  logic [5:0] pending_now;

  assign ended_now = state_q[6];
  assign pending_now = state_q[5:0];
  assign write = dec_valid | op_load | op_inc | op_end;

  always_comb begin
    state_write = state_q;
    finish = 1'b0;
    if (dec_valid) begin
      state_write[5:0] = pending_now - 6'd1;
      finish = ended_now & (pending_now == 6'd1);
    end else if (op_load) begin
      state_write = {1'b1, 1'b0, 6'd0};
    end else if (op_inc) begin
      state_write[5:0] = pending_now + 6'd1;
    end else if (op_end) begin
      state_write[6] = 1'b1;
      finish = pending_now == 6'd0;
    end
    if (finish) begin
      state_write = 8'd0;
    end
  end

  assign finish_marker = finish & ~dec_valid;
  assign finish_slot = slot_q;

  // SLOT REGISTERS
  // Every slot takes the same next-state bus, and only the addressed slot's clock runs.
  logic [7:0] slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= write;
    end
    store_slot <= slot_q;
    store_state <= state_write;
  end

  assign slot_next = rst_n ? store_state : 8'd0;

  for (genvar i = 0; i < 256; i++) begin : g_slot
    logic       slot_clk;
    logic [7:0] state;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (store_slot == 8'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      state <= slot_next;
    end

    assign {slot_valid[i], slot_ended[i], slot_pending[i]} = state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= |slot_valid;
    end
  end

  // ASSERTIONS
  // The checks start once rst_n has been low at eight edges in a row, more than the registers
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

  a_dec_announced : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !dec_valid || dec_q);
  a_dec_counted : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !dec_valid || (pending_now != 6'd0));
  a_one_update : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !dec_valid || !(op_load | op_inc | op_end));

endmodule
