// Eight-entry command queue of the partition, built as a head register in front of a seven-entry buffer.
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
  input  logic         pop,

  output logic [3:0]   count,           // commands held, head included
  output logic         ref_waiting      // a reference or end marker is held
);

  localparam int BUFFER = rbu_pkg::CMD_CREDITS - 1;

  logic [BUFFER-1:0][232:0] buffer;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   buffer_count;
  logic [3:0]   ref_count;
  logic         head_free;
  logic         head_load_enable;
  logic         from_buffer;
  logic         buffer_write;
  logic         buffer_read;
  logic [232:0] head_next;
  logic         head_clk;

  // HEAD REGISTER
  assign head_free = ~head_valid | pop;
  assign from_buffer = buffer_count != 3'd0;
  assign head_load_enable = head_free & (from_buffer | in_valid);
  assign head_next = from_buffer ? buffer[read_ptr] : {in_load, in_data};

  rbu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load_enable),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_load, head_data} <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= from_buffer | in_valid;
    end
  end

  // BUFFER
  // The buffer is bypassed only while it is empty, so commands stay in arrival order.
  assign buffer_read = head_free & from_buffer;
  assign buffer_write = in_valid & ~(head_free & ~from_buffer);

  for (genvar i = 0; i < BUFFER; i++) begin : g_entry
    logic entry_clk;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write & (write_ptr == 3'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer[i] <= {in_load, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_write) begin
        write_ptr <= (write_ptr == 3'(BUFFER - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (buffer_read) begin
        read_ptr <= (read_ptr == 3'(BUFFER - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(buffer_read);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count <= 4'd0;
    end else begin
      ref_count <= ref_count + 4'(in_valid & ~in_load) - 4'(pop & ~head_load);
    end
  end

  assign count = {1'b0, buffer_count} + 4'(head_valid);
  assign ref_waiting = ref_count != 4'd0;

endmodule
