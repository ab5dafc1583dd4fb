// Eight-entry command queue of the partition, with the head's type, slot and leaf field in a register.
module rbu_cmd_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic         in_load,
  input  logic [231:0] in_data,

  output logic         head_valid,
  output logic         head_load,
  output logic [231:0] head_data,
  output logic         head_new,        // the head key was loaded last cycle
  input  logic         pop,

  output logic [3:0]   count,           // commands held
  output logic         ref_waiting      // a reference or end marker is held
);

  localparam int DEPTH = rbu_pkg::CMD_CREDITS;

  logic [DEPTH-1:0][232:0] entries;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  next_ptr;
  logic [3:0]  ref_count;
  logic [32:0] head_key;
  logic [32:0] key_next;
  logic        key_enable;
  logic        key_clk;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [232:0] entry;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_ptr == 3'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_load, in_data};
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      ref_count <= 4'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= next_ptr;
      end
      // pop arrives late in the cycle, so it only selects between precomputed counts
      if (pop) begin
        count <= in_valid ? count : count - 4'd1;
      end else begin
        count <= in_valid ? count + 4'd1 : count;
      end
      if (pop & ~head_load) begin
        ref_count <= (in_valid & ~in_load) ? ref_count : ref_count - 4'd1;
      end else begin
        ref_count <= (in_valid & ~in_load) ? ref_count + 4'd1 : ref_count;
      end
    end
  end

  // HEAD KEY
  // Type, slot and leaf field of the head come from a register, because they select the
  // ray-state read and the bundle-table address. The load payload is read through the mux.
  logic [232:0] next_entry;
  logic [232:0] read_entry_value;

  assign next_entry = entries[next_ptr];
  assign read_entry_value = entries[read_ptr];
  assign next_ptr = read_ptr + 3'd1;
  assign key_enable = pop | (count == 4'd0);
  assign key_next = (count <= 4'd1) ? {in_load, in_data[31:0]} : {next_entry[232], next_entry[31:0]};

  rbu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_enable),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    head_key <= key_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_new <= 1'b1;
    end else begin
      head_new <= key_enable;
    end
  end

  assign head_valid = count != 4'd0;
  assign head_load = head_key[32];
  assign head_data = {read_entry_value[231:32], head_key[31:0]};
  assign ref_waiting = ref_count != 4'd0;

endmodule
