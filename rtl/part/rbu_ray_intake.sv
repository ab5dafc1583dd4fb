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
  input  logic         flush_req,

  // ray state of the head command's slot
  output logic [7:0]   head_slot,
  input  logic         op_ready,
  input  logic         read_valid,
  input  logic         read_ended,
  input  logic         read_full,
  output logic         op_load,
  output logic         op_end,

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

  output logic         marker_waiting,
  output logic [2:0]   error,
  output logic         busy
);

  logic        is_marker;
  logic        count_ok;
  logic        head_ref;
  logic        head_marker;
  logic        head_ld;
  logic        slot_bad;
  logic        ref_in_flight;    // table read of the head reference under way
  logic        load_go;
  logic        marker_go;
  logic        ray_write;
  logic        full_flushed;
  logic        barrier_wait;
  logic [3:0]  barrier;
  logic        flush_seen;
  logic        pop_seen;
  logic        full_seen;

  // HEAD DECODE
  assign is_marker = head_data[31:8] == 24'hFFFFFF;
  assign head_ref = head_valid & ~head_load & ~is_marker;
  assign head_marker = head_valid & ~head_load & is_marker;
  assign head_ld = head_valid & head_load;
  assign count_ok = (head_data[31:27] != 5'd0) & (head_data[31:27] <= 5'd25);
  assign head_slot = head_data[7:0];
  assign ref_slot = head_data[7:0];
  assign ref_leaf = head_data[31:8];
  assign slot_bad = ~read_valid | read_ended;

  // LOADS AND END MARKERS
  // A load waits for a cycle in which its three writes land. An end marker waits for
  // space for a final record, so a marker that finishes its ray never loses it.
  assign load_go = head_ld & op_ready & (read_valid | (load_ready & ~ray_read));
  assign ray_write = load_go & ~read_valid;
  assign op_load = ray_write;
  assign load_write = ray_write;
  assign load_distance = head_data[231:200];
  assign marker_go = head_marker & op_ready & finish_empty & (hit_free != 4'd0);
  assign op_end = marker_go & ~slot_bad;

  // REFERENCES
  // The table read starts as soon as the reference is at the head. The slot checks and
  // the pending increment happen in the decision cycle.
  assign ref_req = head_ref & ~ref_in_flight;
  assign ref_ok = ~slot_bad & count_ok & ~read_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_in_flight <= 1'b0;
      full_flushed <= 1'b0;
      marker_waiting <= 1'b0;
    end else begin
      marker_waiting <= head_marker;
      if (ref_grant) begin
        ref_in_flight <= 1'b1;
      end else if (decide_ref) begin
        ref_in_flight <= 1'b0;
      end
      if (head_pop) begin
        full_flushed <= 1'b0;
      end else if (full_seen) begin
        full_flushed <= 1'b1;
      end
    end
  end

  // POP AND ERRORS
  always_comb begin
    head_pop = 1'b0;
    error = 3'b000;
    if (load_go) begin
      head_pop = 1'b1;
      error[0] = read_valid;
    end
    if (marker_go) begin
      head_pop = 1'b1;
      error[1] = slot_bad;
    end
    if (decide_ref) begin
      head_pop = slot_bad | ~count_ok | ref_done;
      error[1] = slot_bad;
      error[2] = ~count_ok;
    end
  end

  // FLUSH BARRIER
  // A flush request waits until every command that arrived before it has left the queue,
  // so the references already sent are in the bundles it issues. The queue count of the
  // cycle after the request holds exactly those commands. A reference that waits on a
  // saturated pending count flushes at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      pop_seen <= 1'b0;
      full_seen <= 1'b0;
      barrier_wait <= 1'b0;
      barrier <= 4'd0;
    end else begin
      flush_seen <= flush_req;
      pop_seen <= head_pop;
      full_seen <= decide_ref & ~slot_bad & count_ok & read_full & ~full_flushed;
      if (flush_seen) begin
        barrier_wait <= 1'b1;
        barrier <= queue_count;
      end else if (barrier_wait & (barrier == 4'd0)) begin
        barrier_wait <= 1'b0;
      end else if (pop_seen & (barrier != 4'd0)) begin
        barrier <= barrier - 4'd1;
      end
    end
  end

  assign flush_start = (barrier_wait & (barrier == 4'd0)) | full_seen;

  // ORIGIN AND DIRECTION MEMORIES
  // Sequencer reads have priority over load writes.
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

  assign busy = ref_in_flight | barrier_wait;

endmodule
