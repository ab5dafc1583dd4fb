// Closest-hit update, hit-record memory and the record reads of completed entries and finished rays.
module rbu_hit_update (
  input  logic        clk,
  input  logic        rst_n,

  // datapath result
  input  logic        done,
  input  logic        hit,
  input  logic [31:0] distance,
  input  logic [31:0] triangle_id,

  // oldest test in flight
  input  logic        flight_read,
  input  logic [7:0]  flight_slot,
  input  logic        flight_first,
  input  logic        flight_last,
  input  logic        flight_progress,

  // ray state
  output logic        dec_next,
  output logic        dec_valid,
  output logic [7:0]  dec_slot,
  input  logic        finish,
  input  logic [7:0]  finish_slot,
  output logic        finish_empty,

  // hit record write of a load
  output logic        load_ready,
  input  logic        load_write,
  input  logic [7:0]  load_slot,
  input  logic [31:0] load_distance,

  // records
  output logic        record_valid,
  output logic [72:0] record,
  output logic [1:0]  release_count,

  output logic        busy
);

  localparam int TEST_CYCLES = rbu_pkg::TEST_CYCLES;

  // Unsigned a < b and a == b as a balanced tree, so the one-cycle update meets timing.
  function automatic logic [1:0] less_equal(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] lt1;
    logic [31:0] eq1;
    logic [15:0] lt2;
    logic [15:0] eq2;
    logic [7:0]  lt3;
    logic [7:0]  eq3;
    logic [3:0]  lt4;
    logic [3:0]  eq4;
    logic [1:0]  lt5;
    logic [1:0]  eq5;
    lt1 = ~a & b;
    eq1 = ~(a ^ b);
    for (int i = 0; i < 16; i++) begin
      lt2[i] = lt1[2 * i + 1] | (eq1[2 * i + 1] & lt1[2 * i]);
      eq2[i] = eq1[2 * i + 1] & eq1[2 * i];
    end
    for (int i = 0; i < 8; i++) begin
      lt3[i] = lt2[2 * i + 1] | (eq2[2 * i + 1] & lt2[2 * i]);
      eq3[i] = eq2[2 * i + 1] & eq2[2 * i];
    end
    for (int i = 0; i < 4; i++) begin
      lt4[i] = lt3[2 * i + 1] | (eq3[2 * i + 1] & lt3[2 * i]);
      eq4[i] = eq3[2 * i + 1] & eq3[2 * i];
    end
    for (int i = 0; i < 2; i++) begin
      lt5[i] = lt4[2 * i + 1] | (eq4[2 * i + 1] & lt4[2 * i]);
      eq5[i] = eq4[2 * i + 1] & eq4[2 * i];
    end
    return {lt5[1] | (eq5[1] & lt5[0]), eq5[1] & eq5[0]};
  endfunction

  logic [63:0] record_rdata;
  logic [31:0] held_distance;
  logic [31:0] held_id;
  logic [1:0]  distance_order;
  logic [1:0]  id_order;
  logic        win;
  logic        improved;
  logic        improved_now;

  // UPDATE
  // The held record was read two cycles ago and arrives with the result. A held distance
  // with its sign bit set never takes a hit.
  assign held_distance = record_rdata[31:0];
  assign held_id = record_rdata[63:32];
  assign distance_order = less_equal(distance, held_distance);
  assign id_order = less_equal(triangle_id, held_id);
  assign win = hit & ~held_distance[31] & (distance_order[1] | (distance_order[0] & id_order[1]));
  assign improved_now = win | (improved & ~flight_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      improved <= 1'b0;
    end else if (done) begin
      improved <= improved_now;
    end
  end

  // The ray state reads the slot a cycle before the decrement.
  logic flight_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_read_q <= 1'b0;
    end else begin
      flight_read_q <= flight_read;
    end
  end

  assign dec_next = flight_read_q & flight_last;
  assign dec_valid = done & flight_last;
  assign dec_slot = flight_slot;

  // Record space that the last test of an entry reserved and will not use, returned a cycle later.
  logic progress_request;

  assign progress_request = dec_valid & flight_progress & improved_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else if (dec_valid) begin
      release_count <= {1'b0, flight_progress & ~improved_now} + {1'b0, ~finish};
    end else begin
      release_count <= 2'd0;
    end
  end

  // RECORD REQUESTS
  // A completed entry that improved its ray and a finished ray both send the hit record as
  // it stands after the update, so both are read back from the memory in request order.
  logic [1:0][9:0] request_fifo;     // slot, progress, final
  logic [1:0]      request_count;
  logic            request_push;
  logic [9:0]      request_new;
  logic            record_read;
  logic            read_final;
  logic            request_pop;
  logic            read1_valid;
  logic            read2_valid;
  logic [8:0]      read1_tag;        // done, slot
  logic [8:0]      read2_tag;

  assign request_push = finish | progress_request;
  assign request_new = {progress_request, finish, finish_slot};
  assign record_read = (request_count != 2'd0) & ~flight_read & ~done;
  assign read_final = ~request_fifo[0][9];
  assign request_pop = record_read & ~(request_fifo[0][9] & request_fifo[0][8]);
  assign finish_empty = request_count == 2'd0;
  assign load_ready = ~flight_read & ~done & finish_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 2'd0;
    end else begin
      request_count <= request_count + {1'b0, request_push} - {1'b0, request_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      request_fifo[0] <= (request_push & (request_count == 2'd1)) ? request_new : request_fifo[1];
    end else if (record_read) begin
      request_fifo[0][9] <= 1'b0;
    end else if (request_push & (request_count == 2'd0)) begin
      request_fifo[0] <= request_new;
    end
    if (request_push & (request_count == (request_pop ? 2'd2 : 2'd1))) begin
      request_fifo[1] <= request_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= record_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_tag <= {read_final, request_fifo[0][7:0]};
    read2_tag <= read1_tag;
  end

  assign record_valid = read2_valid;
  assign record = {read2_tag[8], held_id, held_distance, read2_tag[7:0]};

  // HIT RECORD MEMORY
  // Distance in bits 31:0, triangle ID in bits 63:32. The update takes the memory in its read
  // and write cycles, then record reads, then loads.
  logic       record_ce;
  logic       record_we;
  logic [7:0] record_addr;
  logic [63:0] record_wdata;

  assign record_we = (done & win) | load_write;
  assign record_ce = flight_read | record_we | record_read;
  assign record_wdata = done ? {triangle_id, distance} : {32'hFFFFFFFF, load_distance};

  always_comb begin
    record_addr = load_slot;
    if (flight_read | done) begin
      record_addr = flight_slot;
    end else if (record_read) begin
      record_addr = request_fifo[0][7:0];
    end
  end

  rbu_ram_256x64 u_record (
    .clk   (clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_addr),
    .wdata (record_wdata),
    .rdata (record_rdata)
  );

  assign busy = (request_count != 2'd0) | read1_valid | read2_valid;

  // UPDATE SPACING
  // Updates of one ray need no bypass of an update in flight: tests start at most once per
  // TEST_CYCLES and the datapath latency is fixed, so two updates are never closer.
  logic [3:0] since_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_done <= 4'(TEST_CYCLES);
    end else if (done) begin
      since_done <= 4'd1;
    end else if (since_done != 4'(TEST_CYCLES)) begin
      since_done <= since_done + 4'd1;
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

  a_update_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !done || (since_done >= 4'(TEST_CYCLES)));
  a_request_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !request_push || (request_count != 2'd2) || request_pop);

endmodule
