// Valid bit, ended bit and pending entry count of the 256 ray slots, with the single finish point.
module rbu_ray_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // intake operation on the head command's slot
  input  logic       op_load,
  input  logic       op_inc,
  input  logic       op_end,
  input  logic [7:0] op_slot,
  input  logic       count_ok,
  output logic       op_ready,

  // entry completion from the closest-hit update
  input  logic       dec_valid,
  input  logic [7:0] dec_slot,

  // slot state seen by the last intake operation
  output logic       result_valid,
  output logic       result_ended,
  output logic       result_full,

  output logic       finish,
  output logic       finish_marker,  // finish caused by an end marker
  output logic [7:0] finish_slot,
  output logic       any_valid
);

  logic [255:0]      slot_valid;
  logic [255:0]      slot_ended;
  logic [255:0][5:0] slot_pending;

  logic       access;
  logic       op_access;
  logic [7:0] access_slot;
  logic       read_valid;
  logic       read_ended;
  logic [5:0] read_pending;
  logic       write_valid;
  logic       write_ended;
  logic [5:0] write_pending;
  logic [7:0] slot_next;

  // ACCESS PORT
  // A decrement has fixed timing, so it takes the port and the intake operation waits a cycle.
  assign op_ready = ~dec_valid;
  assign op_access = ~dec_valid & (op_load | op_inc | op_end);
  assign access = dec_valid | op_access;
  assign access_slot = dec_valid ? dec_slot : op_slot;

  assign read_valid = slot_valid[access_slot];
  assign read_ended = slot_ended[access_slot];
  assign read_pending = slot_pending[access_slot];

  // NEXT STATE
  always_comb begin
    write_valid = read_valid;
    write_ended = read_ended;
    write_pending = read_pending;
    finish = 1'b0;
    if (dec_valid) begin
      write_pending = read_pending - 6'd1;
      if (read_ended & (read_pending == 6'd1)) begin
        finish = 1'b1;
      end
    end else if (op_load) begin
      if (!read_valid) begin
        write_valid = 1'b1;
        write_ended = 1'b0;
        write_pending = 6'd0;
      end
    end else if (op_inc) begin
      if (read_valid & ~read_ended & count_ok & ~&read_pending) begin
        write_pending = read_pending + 6'd1;
      end
    end else if (op_end) begin
      if (read_valid & ~read_ended) begin
        write_ended = 1'b1;
        finish = read_pending == 6'd0;
      end
    end
    if (finish) begin
      write_valid = 1'b0;
      write_ended = 1'b0;
      write_pending = 6'd0;
    end
  end

  assign finish_marker = finish & ~dec_valid;
  assign finish_slot = access_slot;

  // SLOT REGISTERS
  // Every slot takes the same next-state bus, and only the addressed slot's clock runs.
  assign slot_next = rst_n ? {write_valid, write_ended, write_pending} : 8'd0;

  for (genvar i = 0; i < 256; i++) begin : g_slot
    logic slot_clk;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (access & (access_slot == 8'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      {slot_valid[i], slot_ended[i], slot_pending[i]} <= slot_next;
    end
  end

  // RESULT OF THE INTAKE OPERATION
  always_ff @(posedge clk) begin
    if (op_access) begin
      result_valid <= read_valid;
      result_ended <= read_ended;
      result_full <= &read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= |slot_valid;
    end
  end

endmodule
