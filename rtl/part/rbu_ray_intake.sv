// Head command checks, ray loads into the origin and direction memories, and the flush barrier.
module rbu_ray_intake (
  input  logic         clk,
  input  logic         rst_n,

  // command head
  input  logic         head_valid,
  input  logic         head_load,
  input  logic [231:0] head_data,
  output logic         head_pop,
  input  logic [3:0]   queue_count,
  input  logic         arriving,
  input  logic         flush_req,

  // ray state
  output logic         op_load,
  output logic         op_inc,
  output logic         op_end,
  output logic [7:0]   op_slot,
  output logic         count_ok,
  input  logic         op_ready,
  input  logic         result_valid,
  input  logic         result_ended,
  input  logic         result_full,

  // binning
  output logic         ref_req,
  output logic [23:0]  ref_leaf,
  output logic [7:0]   ref_slot,
  output logic         ref_ok,
  input  logic         ref_grant,
  input  logic         decide_ref,
  input  logic         ref_done,
  output logic         flush_start,

  // record space
  input  logic [3:0]   hit_free,
  input  logic         finish_empty,

  // hit record write of a load
  input  logic         load_ready,
  output logic         load_write,
  output logic [31:0]  load_distance,

  // ray read of the test sequencer
  input  logic         ray_read,
  input  logic [7:0]   ray_slot,
  output logic [191:0] ray_data,

  output logic [2:0]   error,
  output logic         busy
);

  logic        is_marker;
  logic        head_ref;
  logic        head_marker;
  logic        head_ld;
  logic        op_free;
  logic        check_busy;       // result of the intake operation arrives this cycle
  logic        ref_checked;      // the head reference has been counted in its pending count
  logic        ref_invalid;      // the head reference is dropped at its decision
  logic        ref_bad_count;
  logic        ref_in_flight;    // table read of the head reference under way
  logic        load_ok;
  logic        full_flushed;
  logic        check_ok;
  logic        slot_bad;
  logic        ray_write;
  logic        barrier_wait;
  logic [3:0]  barrier;
  logic [3:0]  present;

  // HEAD DECODE
  assign is_marker = head_data[31:8] == 24'hFFFFFF;
  assign head_ref = head_valid & ~head_load & ~is_marker;
  assign head_marker = head_valid & ~head_load & is_marker;
  assign head_ld = head_valid & head_load;
  assign count_ok = (head_data[31:27] != 5'd0) & (head_data[31:27] <= 5'd25);
  assign op_slot = head_data[7:0];
  assign ref_slot = head_data[7:0];
  assign ref_leaf = head_data[31:8];

  // RAY STATE OPERATIONS
  // An end marker waits for space for a final record, so a marker that finishes its ray never loses it.
  assign op_free = op_ready & ~check_busy & ~ref_in_flight & ~load_ok;
  assign op_load = head_ld & op_free;
  assign op_end = head_marker & op_free & finish_empty & (hit_free >= 4'd3);
  assign ref_req = head_ref & ~check_busy & ~ref_in_flight & (ref_checked | op_ready);
  assign op_inc = ref_grant & ~ref_checked;
  assign ref_ok = ref_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_busy <= 1'b0;
      ref_in_flight <= 1'b0;
    end else begin
      check_busy <= op_load | op_end | op_inc;
      if (ref_grant) begin
        ref_in_flight <= 1'b1;
      end else if (decide_ref) begin
        ref_in_flight <= 1'b0;
      end
    end
  end

  // CHECK RESULTS
  assign slot_bad = ~result_valid | result_ended;
  assign check_ok = ~slot_bad & count_ok & ~result_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_checked <= 1'b0;
      ref_invalid <= 1'b0;
      ref_bad_count <= 1'b0;
      load_ok <= 1'b0;
      full_flushed <= 1'b0;
    end else begin
      if (check_busy & head_ref) begin
        ref_checked <= check_ok;
        ref_invalid <= slot_bad;
        ref_bad_count <= ~count_ok;
      end else if (head_pop) begin
        ref_checked <= 1'b0;
        ref_invalid <= 1'b0;
        ref_bad_count <= 1'b0;
      end
      if (check_busy & head_ld) begin
        load_ok <= ~result_valid;
      end else if (ray_write) begin
        load_ok <= 1'b0;
      end
      if (head_pop) begin
        full_flushed <= 1'b0;
      end else if (flush_start) begin
        full_flushed <= 1'b1;
      end
    end
  end

  // POP AND ERRORS
  assign ray_write = load_ok & load_ready & ~ray_read;
  assign load_write = ray_write;
  assign load_distance = head_data[231:200];

  always_comb begin
    head_pop = 1'b0;
    error = 3'b000;
    if (check_busy & head_ld & result_valid) begin
      head_pop = 1'b1;
      error[0] = 1'b1;
    end
    if (ray_write) begin
      head_pop = 1'b1;
    end
    if (check_busy & head_marker) begin
      head_pop = 1'b1;
      error[1] = slot_bad;
    end
    if (decide_ref & (ref_invalid | ref_bad_count)) begin
      head_pop = 1'b1;
      error[1] = ref_invalid;
      error[2] = ref_bad_count;
    end
    if (decide_ref & ref_checked & ref_done) begin
      head_pop = 1'b1;
    end
  end

  // FLUSH BARRIER
  // A flush request waits until every command that arrived before it has left the queue,
  // so the references already sent are in the bundles it issues. A reference that waits on
  // a saturated pending count flushes at once.
  assign present = queue_count + 4'(arriving) - 4'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_wait <= 1'b0;
      barrier <= 4'd0;
    end else if (flush_req) begin
      barrier_wait <= present != 4'd0;
      barrier <= present;
    end else if (barrier_wait & head_pop) begin
      barrier <= barrier - 4'd1;
      barrier_wait <= barrier != 4'd1;
    end
  end

  always_comb begin
    flush_start = 1'b0;
    if (flush_req & (present == 4'd0)) begin
      flush_start = 1'b1;
    end
    if (~flush_req & barrier_wait & head_pop & (barrier == 4'd1)) begin
      flush_start = 1'b1;
    end
    if (check_busy & head_ref & ~slot_bad & count_ok & result_full & ~full_flushed) begin
      flush_start = 1'b1;
    end
  end

  // ORIGIN AND DIRECTION MEMORIES
  // Sequencer reads come first; the load waits for a cycle in which all three of its writes land.
  logic         ray_ce;
  logic [7:0]   ray_addr;
  logic [127:0] origin_rdata;
  logic [63:0]  direction_rdata;

  assign ray_ce = ray_read | ray_write;
  assign ray_addr = ray_read ? ray_slot : head_data[7:0];

  rbu_ram_256x128 u_origin (
    .clk   (clk),
    .ce    (ray_ce),
    .we    (ray_write),
    .addr  (ray_addr),
    .wdata (head_data[135:8]),
    .rdata (origin_rdata)
  );

  rbu_ram_256x64 u_direction (
    .clk   (clk),
    .ce    (ray_ce),
    .we    (ray_write),
    .addr  (ray_addr),
    .wdata (head_data[199:136]),
    .rdata (direction_rdata)
  );

  assign ray_data = {direction_rdata, origin_rdata};

  assign busy = check_busy | ref_in_flight | load_ok | barrier_wait;

endmodule
