`timescale 1ns/1ps
// Self-checking top-level testbench of the ray bundle unit.
module rbu_tb;

  // FILE SIZES
  localparam int MAX_RAYS = 4096;
  localparam int MAX_REFS = 16384;
  localparam int MAX_LEAVES = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int NONE = 16'hFFFF;
  localparam logic [23:0] END_MARKER = 24'hFFFFFF;
  localparam longint LINE_MASK = (64'd1 << 43) - 1;

  // REGISTER MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] UNIT_ID = 12'h008;
  localparam logic [11:0] FLUSH_IDLE = 12'h00C;
  localparam logic [11:0] LEAF_BASE_LO = 12'h010;
  localparam logic [11:0] LEAF_BASE_HI = 12'h014;
  localparam logic [11:0] INFO = 12'h018;
  localparam logic [11:0] ERROR = 12'h100;
  localparam logic [11:0] COMMAND = 12'h104;
  localparam logic [11:0] TESTS = 12'h110;
  localparam logic [11:0] CYCLES = 12'h114;
  localparam logic [11:0] BUNDLES = 12'h118;
  localparam logic [11:0] L1_REQUESTS = 12'h11C;
  localparam logic [11:0] MERGED = 12'h120;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [47:0]  l1_req_data;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [255:0] l1_rsp_data = '0;
  logic         nf_in_valid = 1'b0;
  logic [255:0] nf_in_data = '0;
  logic         nf_out_valid;
  logic [255:0] nf_out_data;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [239:0] ray_data = '0;
  logic         leaf_valid = 1'b0;
  logic         leaf_ready;
  logic [39:0]  leaf_data = '0;
  logic         hit_valid;
  logic         hit_ready = 1'b0;
  logic [95:0]  hit_data;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  rbu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_data  (l1_req_data),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_data  (l1_rsp_data),
    .nf_in_valid  (nf_in_valid),
    .nf_in_data   (nf_in_data),
    .nf_out_valid (nf_out_valid),
    .nf_out_data  (nf_out_data),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_data    (leaf_data),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  int     failures = 0;
  int     max_failures = 25;
  longint cycle = 0;
  longint rng_state = 64'h9E3779B97F4A7C15;

  // CASE DATA
  logic [351:0] ray_line [MAX_RAYS];
  logic [95:0]  ref_line [MAX_REFS];
  logic [127:0] leaf_line [MAX_LEAVES];
  logic [255:0] beat_line [MAX_BEATS];
  logic [63:0]  meta [8];
  int     ray_count = 0;
  int     file_rays = 0;
  int     ref_count = 0;
  int     leaf_count = 0;
  int     beat_count = 0;
  int     case_unit = 0;
  longint case_base [2];
  int     beat_of_line [longint];

  // RAY STATE
  bit     ray_accepted [MAX_RAYS];
  bit     ray_ended [MAX_RAYS];
  bit     ray_finished [MAX_RAYS];
  bit     ray_discarded [MAX_RAYS];
  bit     ray_progress [MAX_RAYS];
  int     ray_progress_count [MAX_RAYS];
  logic [31:0] ray_best_distance [MAX_RAYS];
  logic [31:0] ray_best_id [MAX_RAYS];
  longint ray_accept_cycle [MAX_RAYS];
  longint ray_end_cycle [MAX_RAYS];
  longint ray_final_cycle [MAX_RAYS];
  longint ray_last_leaf [MAX_RAYS];
  int     ref_gap [MAX_REFS];
  int     occupant [2048];
  bit     sent_field [int];

  // PHASE ACCOUNTING
  logic [31:0] quiet_bundles = '0;     // counters at the last quiet check
  logic [31:0] quiet_requests = '0;
  logic [31:0] quiet_merged = '0;
  int     phase_pending [32];
  int     phase_tests [32];
  logic [4:0] expected_error = '0;
  longint tests_sent = 0;             // since the last main reset
  longint l1_requests_seen = 0;       // since the last main reset
  longint first_accept_cycle = -1;
  longint last_end_cycle = -1;
  longint last_final_cycle = -1;
  int     finals_seen = 0;
  int     progress_seen = 0;

  // CONFIGURATION AS THE BENCH KNOWS IT
  int     lanes = 4;
  int     test_cycles = 8;
  int     flush_idle_reset = 6400;
  logic [4:0]  unit_apb = '0;
  logic [4:0]  unit_copy = '0;
  longint base_apb = 0;
  longint base_copy = 0;
  bit     progress_copy = 1'b0;
  bit     progress_strict = 1'b1;
  longint main_release_cycle = 0;
  bit     armed = 1'b0;
  int     apb_resets = 0;
  int     main_resets = 0;

  // RESET SWEEP
  int     sweep_step = 10;             // ns, one apb_clk cycle
  real    main_release_time = 0.0;
  logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h0FC, 12'h108, 12'h10C, 12'h124, 12'h200, 12'hFFC};

  // TRAFFIC KNOBS
  int     ray_idle_pct = 0;
  int     leaf_idle_pct = 0;
  int     hit_mode = 0;                // 0 always ready, 1 random, 2 random with long stalls
  int     hit_low_left = 0;
  bit     hit_hold = 1'b0;             // hit_ready low while set
  int     hit_pulses = 0;              // single cycles of hit_ready while held
  int     l1_latency_min = 100;
  int     l1_latency_max = 100;
  int     l1_req_stall_pct = 0;
  int     req_stall_left = 0;
  int     l1_rsp_gap_pct = 0;
  bit     l1_hold = 1'b0;              // no return while set
  int     nf_mode = 1;                 // 0 idle, 1 random, 2 driven by the sequence

  // TRAVERSAL UNIT QUEUES
  int     ray_queue [$];
  int     leaf_queue [$];
  bit     ray_busy = 1'b0;
  int     ray_current = 0;
  longint ray_last = 0;
  bit     leaf_busy = 1'b0;
  int     leaf_current = 0;
  longint leaf_last = 0;

  // PLACED TRAFFIC
  bit     placing = 1'b0;              // the bench picks slots and the order of leaf items
  int     rays_to_place [$];
  int     free_slots [8][$];
  int     rays_with_items [$];         // loaded rays with leaf items still to send
  int     next_item [MAX_RAYS];
  int     last_item [MAX_RAYS];

  // L1 MODEL
  typedef struct {
    longint line;
    int     beats;
    longint due;
  } l1_request_t;
  l1_request_t l1_queue [$];
  int     l1_outstanding = 0;
  int     l1_line_requests [longint];   // handshakes for each line address
  bit     rsp_busy = 1'b0;
  int     rsp_beat = 0;
  logic [2:0] rsp_ready_history = '0;

  // NODE-FETCH BUS HISTORY
  logic         nf_valid_history [8];
  logic [255:0] nf_data_history [8];
  logic [256:0] nf_script [$];         // valid and data, one entry a cycle

  // OUTPUT STABILITY
  bit           hit_held = 1'b0;
  logic [95:0]  hit_held_data = '0;
  bit           req_held = 1'b0;
  logic [47:0]  req_held_data = '0;
  longint       req_ready_low = 0;     // cycles with l1_req_ready low
  longint       req_ready_seen = 0;
  longint       req_waits = 0;         // cycles in which a request waited on l1_req_ready
  int           hit_epoch = 0;
  int           l1_epoch = 0;

  // UTILITIES

  function automatic longint unsigned random64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value = random64();
    return (limit <= 0) ? 0 : int'(value % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit percent(int chance);
    return random_below(100) < chance;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int k = 0; k < 4; k++)
      value[64*k +: 64] = random64();
    return value;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%.1f ns, cycle %0d] %s", $realtime, cycle, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  // FIELD ACCESS

  function automatic logic [15:0] ray_id(int r);
    return ray_line[r][15:0];
  endfunction

  function automatic logic [31:0] ray_max_distance(int r);
    return ray_line[r][239:208];
  endfunction

  function automatic logic [31:0] expected_distance(int r);
    return ray_line[r][271:240];
  endfunction

  function automatic logic [31:0] expected_id(int r);
    return ray_line[r][303:272];
  endfunction

  function automatic int ray_phase(int r);
    return int'(ray_line[r][311:304]);
  endfunction

  function automatic logic [7:0] ray_flags(int r);
    return ray_line[r][319:312];
  endfunction

  function automatic int ray_gap(int r);
    return int'(ray_line[r][335:320]);
  endfunction

  function automatic logic [23:0] ref_field(int k);
    return ref_line[k][39:16];
  endfunction

  function automatic int ref_ray(int k);
    return int'(ref_line[k][55:40]);
  endfunction

  function automatic int ref_phase(int k);
    return int'(ref_line[k][63:56]);
  endfunction

  function automatic logic [15:0] ref_flags(int k);
    return ref_line[k][79:64];
  endfunction

  function automatic int ceil_beats(int count);
    return (5 * count + 3) / 4;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int offset_ps;
    void'($value$plusargs("seed=%d", seed));
    offset_ps = 1737 + 500 * (seed % 11) + (seed * 37) % 200;
    #(offset_ps * 1ps);
    forever begin
      #5ns;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET OBSERVERS

  always @(negedge rst_n) begin
    if (armed) begin
      main_resets++;
      discard_main_state();
      #0.05ns;
      check_outputs_in_reset("as rst_n fell");
    end
  end

  always @(negedge apb_rst_n) begin
    apb_resets++;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    unit_apb = '0;
    base_apb = 0;
  end

  function automatic void check_outputs_in_reset(string when);
    if (ray_ready || leaf_ready || hit_valid || l1_req_valid || l1_rsp_ready || nf_out_valid)
      fail($sformatf("ready or valid output high %s: ray_ready %b leaf_ready %b hit_valid %b l1_req_valid %b l1_rsp_ready %b nf_out_valid %b",
                     when, ray_ready, leaf_ready, hit_valid, l1_req_valid, l1_rsp_ready, nf_out_valid));
  endfunction

  // A main reset discards every ray in flight, the traffic queues and the L1, and clears the counters.
  function automatic void discard_main_state();
    for (int slot = 0; slot < 2048; slot++)
      if (occupant[slot] >= 0) begin
        ray_discarded[occupant[slot]] = 1'b1;
        phase_pending[ray_phase(occupant[slot])]--;
        occupant[slot] = -1;
      end
    ray_queue.delete();
    leaf_queue.delete();
    rays_to_place.delete();
    rays_with_items.delete();
    refill_free_slots();
    ray_busy = 1'b0;
    leaf_busy = 1'b0;
    l1_queue.delete();
    l1_outstanding = 0;
    rsp_busy = 1'b0;
    rsp_beat = 0;
    tests_sent = 0;
    l1_requests_seen = 0;
    expected_error = '0;
  endfunction

  always @(posedge apb_clk)
    if (armed && !apb_rst_n && apb_ready)
      fail("apb_ready high during apb_rst_n");

  // TRAVERSAL UNIT: RAY PORT

  function automatic bit ray_eligible(int r);
    logic [7:0] flags = ray_flags(r);
    if (cycle < ray_last + ray_gap(r))
      return 1'b0;
    if (flags[4:0] != 0 || flags[5])
      return 1'b1;
    return occupant[ray_id(r)[10:0]] < 0;
  endfunction

  function automatic void ray_taken(int r);
    logic [7:0] flags = ray_flags(r);
    ray_accepted[r] = 1'b1;
    ray_accept_cycle[r] = cycle;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    if (flags[4:0] != 0) begin
      expected_error |= flags[4:0];
      ray_finished[r] = 1'b1;
      return;
    end
    if (flags[6])
      return;
    if (ray_id(r)[15:11] != unit_copy)
      fail($sformatf("case error: ray %04h loaded while the unit number is %0d", ray_id(r), unit_copy));
    if (occupant[ray_id(r)[10:0]] >= 0)
      fail($sformatf("case error: ray %04h loaded into a held slot", ray_id(r)));
    occupant[ray_id(r)[10:0]] = r;
    ray_best_distance[r] = ray_max_distance(r);
    ray_best_id[r] = 32'hFFFFFFFF;
    ray_progress[r] = progress_copy;
    ray_progress_count[r] = 0;
    if (placing && next_item[r] <= last_item[r])
      rays_with_items.push_back(r);
  endfunction

  function automatic void refill_free_slots();
    foreach (free_slots[part]) begin
      free_slots[part].delete();
      for (int slot = 0; slot < 256; slot++)
        if (occupant[256 * part + slot] < 0)
          free_slots[part].push_back(slot);
    end
  endfunction

  // Takes a free slot of a random partition for ray r and writes its ID into the ray and its items.
  function automatic bit place_ray(int r);
    int parts [$];
    int part;
    int pick;
    logic [15:0] id;
    for (int p = 0; p < 8; p++)
      if (free_slots[p].size() > 0)
        parts.push_back(p);
    if (parts.size() == 0)
      return 1'b0;
    part = parts[random_below(parts.size())];
    pick = random_below(free_slots[part].size());
    id = {unit_copy, 3'(part), 8'(free_slots[part][pick])};
    free_slots[part][pick] = free_slots[part][$];
    void'(free_slots[part].pop_back());
    ray_line[r][15:0] = id;
    for (int k = next_item[r]; k <= last_item[r]; k++)
      ref_line[k][15:0] = id;
    return 1'b1;
  endfunction

  // Next item of a random loaded ray. Each ray's references go in file order, its end marker last.
  function automatic int next_placed_item();
    int pick = random_below(rays_with_items.size());
    int r = rays_with_items[pick];
    int k = next_item[r]++;
    if (next_item[r] > last_item[r]) begin
      rays_with_items[pick] = rays_with_items[$];
      void'(rays_with_items.pop_back());
    end
    return k;
  endfunction

  // TRAVERSAL UNIT: LEAF PORT AND DRIVER

  function automatic bit leaf_eligible(int k);
    int r = ref_ray(k);
    logic [15:0] flags = ref_flags(k);
    if (r != NONE) begin
      if (!ray_accepted[r])
        return 1'b0;
      if (flags[5] && !ray_finished[r])
        return 1'b0;
      if (flags[6])
        return cycle >= ray_last_leaf[r] + ref_gap[k];
    end
    return cycle >= leaf_last + ref_gap[k];
  endfunction

  function automatic void leaf_taken(int k);
    int r = ref_ray(k);
    logic [15:0] flags = ref_flags(k);
    logic [23:0] field = ref_field(k);
    if (r != NONE)
      ray_last_leaf[r] = cycle;
    if (flags[4:0] != 0) begin
      expected_error |= flags[4:0];
      return;
    end
    if (r == NONE || occupant[ray_id(r)[10:0]] != r) begin
      fail($sformatf("case error: reference %0d for a ray that is not held", k));
      return;
    end
    if (field == END_MARKER) begin
      if (ray_ended[r])
        fail($sformatf("case error: second end marker for ray %04h", ray_id(r)));
      ray_ended[r] = 1'b1;
      ray_end_cycle[r] = cycle;
      last_end_cycle = cycle;
    end else begin
      tests_sent += longint'(field[23:19]);
      phase_tests[ray_phase(r)] += int'(field[23:19]);
      sent_field[int'(field)] = 1'b1;
    end
  endfunction

  // Both ports in one process, so that a reference can follow its load in the next cycle.
  always @(posedge clk) begin : traversal_unit
    if (!rst_n) begin
      ray_valid <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      if (ray_busy && ray_valid && ray_ready) begin
        ray_taken(ray_current);
        ray_busy = 1'b0;
        ray_last = cycle;
      end
      if (leaf_busy && leaf_valid && leaf_ready) begin
        leaf_taken(leaf_current);
        leaf_busy = 1'b0;
        leaf_last = cycle;
      end
      if (!ray_busy && ray_queue.size() > 0 && !percent(ray_idle_pct))
        if (ray_eligible(ray_queue[0])) begin
          ray_current = ray_queue.pop_front();
          ray_busy = 1'b1;
          ray_data <= ray_line[ray_current][239:0];
        end
      if (!ray_busy && rays_to_place.size() > 0)
        if (place_ray(rays_to_place[0])) begin
          ray_current = rays_to_place.pop_front();
          ray_busy = 1'b1;
          ray_data <= ray_line[ray_current][239:0];
        end
      ray_valid <= ray_busy;
      if (!leaf_busy && leaf_queue.size() > 0 && !percent(leaf_idle_pct))
        if (leaf_eligible(leaf_queue[0])) begin
          leaf_current = leaf_queue.pop_front();
          leaf_busy = 1'b1;
          leaf_data <= ref_line[leaf_current][39:0];
        end
      if (!leaf_busy && rays_with_items.size() > 0) begin
        leaf_current = next_placed_item();
        leaf_busy = 1'b1;
        leaf_data <= ref_line[leaf_current][39:0];
      end
      leaf_valid <= leaf_busy;
    end
  end

  // TRAVERSAL UNIT: HIT PORT

  function automatic bit hit_ready_next();
    if (hit_hold) begin
      if (hit_pulses == 0)
        return 1'b0;
      hit_pulses--;
      return 1'b1;
    end
    case (hit_mode)
      0: return 1'b1;
      1: return percent(60);
      default: begin
        if (hit_low_left > 0) begin
          hit_low_left--;
          return 1'b0;
        end
        if (random_below(1500) == 0) begin
          hit_low_left = random_range(50, 600);
          return 1'b0;
        end
        return percent(70);
      end
    endcase
  endfunction

  function automatic bit closer(logic [31:0] distance, logic [31:0] id, logic [31:0] than_distance,
                                logic [31:0] than_id);
    return distance < than_distance || (distance == than_distance && id < than_id);
  endfunction

  function automatic void take_record(logic [95:0] record);
    logic [15:0] id = record[15:0];
    logic [31:0] distance = record[47:16];
    logic [31:0] triangle = record[79:48];
    bit done = record[80];
    int r = occupant[id[10:0]];
    if (record[95:81] != 0)
      fail($sformatf("hit record %024h has reserved bits set", record));
    if (r < 0) begin
      fail($sformatf("record for ray %04h, which has no load in flight (done %b)", id, done));
      return;
    end
    if (id != ray_id(r)) begin
      fail($sformatf("record ray ID %04h differs from the held ray %04h", id, ray_id(r)));
      return;
    end
    if (!done) begin
      progress_seen++;
      if (!progress_copy)
        fail($sformatf("progress record for ray %04h while CONTROL.progress is 0", id));
      if (ray_best_distance[r][31] || !closer(distance, triangle, ray_best_distance[r], ray_best_id[r]))
        fail($sformatf("progress record for ray %04h (%08h, %08h) does not improve on (%08h, %08h)",
                       id, distance, triangle, ray_best_distance[r], ray_best_id[r]));
      if (closer(distance, triangle, expected_distance(r), expected_id(r)))
        fail($sformatf("progress record for ray %04h (%08h, %08h) is closer than the final (%08h, %08h)",
                       id, distance, triangle, expected_distance(r), expected_id(r)));
      ray_best_distance[r] = distance;
      ray_best_id[r] = triangle;
      ray_progress_count[r]++;
      return;
    end
    if (!ray_ended[r])
      fail($sformatf("final record for ray %04h before its end marker was accepted", id));
    if (distance != expected_distance(r) || triangle != expected_id(r))
      fail($sformatf("final record for ray %04h is (%08h, %08h), the model gives (%08h, %08h)",
                     id, distance, triangle, expected_distance(r), expected_id(r)));
    if (ray_progress[r] && progress_copy && progress_strict) begin
      if (expected_id(r) == 32'hFFFFFFFF && ray_progress_count[r] != 0)
        fail($sformatf("ray %04h sent progress records without a hit", id));
      if (expected_id(r) != 32'hFFFFFFFF &&
          (ray_best_distance[r] != distance || ray_best_id[r] != triangle))
        fail($sformatf("ray %04h: last progress record (%08h, %08h) differs from its final record",
                       id, ray_best_distance[r], ray_best_id[r]));
    end
    ray_finished[r] = 1'b1;
    ray_final_cycle[r] = cycle;
    occupant[id[10:0]] = -1;
    if (placing)
      free_slots[id[10:8]].push_back(int'(id[7:0]));
    phase_pending[ray_phase(r)]--;
    finals_seen++;
    last_final_cycle = cycle;
  endfunction

  always @(posedge clk) begin : hit_port
    if (!rst_n || hit_epoch != main_resets) begin
      hit_epoch = main_resets;
      hit_held = 1'b0;
      if (!rst_n && armed)
        check_outputs_in_reset("during rst_n");
    end else if (armed) begin
      if (hit_held && !(hit_valid && hit_data == hit_held_data))
        fail("hit_valid or hit_data changed before the transfer");
      if (hit_valid && hit_ready)
        take_record(hit_data);
      hit_held = hit_valid && !hit_ready;
      hit_held_data = hit_data;
    end
    hit_ready <= rst_n ? hit_ready_next() : 1'b0;
  end

  // L1 MODEL

  function automatic void check_request(logic [47:0] request);
    longint line = longint'(request[42:0]);
    int beats = int'(request[47:43]) + 1;
    longint offset = (line - base_copy) & LINE_MASK;
    bit found = 1'b0;
    if (offset[4:0] != 0 || offset >= (longint'(1) << 24)) begin
      fail($sformatf("L1 request %012h is not a leaf of LEAF_BASE %011h", request, base_copy));
      return;
    end
    for (int count = 1; count <= 25; count++)
      if (ceil_beats(count) == beats && sent_field.exists(int'({count[4:0], offset[23:5]})))
        found = 1'b1;
    if (!found)
      fail($sformatf("L1 request %012h (leaf %05h, %0d beats) matches no reference sent", request,
                     offset[23:5], beats));
  endfunction

  function automatic logic [255:0] beat_data(longint line);
    if (!beat_of_line.exists(line & LINE_MASK)) begin
      fail($sformatf("L1 read of line %011h outside every leaf", line & LINE_MASK));
      return random256();
    end
    return beat_line[beat_of_line[line & LINE_MASK]];
  endfunction

  // Stalls of 2 to 10 cycles start in 4% of the cycles and stalls of 30 to 120 cycles about every
  // 800, so that issued requests queue behind a waiting one. With single cycles at the rest of
  // the rate, l1_req_ready is low about l1_req_stall_pct of the time.
  function automatic bit l1_req_ready_next();
    if (req_stall_left > 0) begin
      req_stall_left--;
      return 1'b0;
    end
    if (l1_req_stall_pct == 0)
      return 1'b1;
    if (random_below(800) == 0) begin
      req_stall_left = random_range(29, 119);
      return 1'b0;
    end
    if (percent(4)) begin
      req_stall_left = random_range(1, 9);
      return 1'b0;
    end
    return !percent(l1_req_stall_pct - 21);
  endfunction

  always @(posedge clk) begin : l1_model
    if (!rst_n || l1_epoch != main_resets) begin
      l1_epoch = main_resets;
      req_held = 1'b0;
      rsp_ready_history = '0;
      l1_rsp_valid <= 1'b0;
      l1_req_ready <= 1'b0;
      rsp_busy = 1'b0;
    end else if (armed) begin
      if (req_held && !(l1_req_valid && l1_req_data == req_held_data))
        fail("l1_req_valid or l1_req_data changed before the transfer");
      req_held = l1_req_valid && !l1_req_ready;
      req_ready_seen++;
      req_ready_low += longint'(!l1_req_ready);
      req_waits += longint'(req_held);
      req_held_data = l1_req_data;

      if (l1_rsp_ready && rsp_ready_history != 0)
        fail($sformatf("l1_rsp_ready high twice within four cycles (history %b)", rsp_ready_history));
      rsp_ready_history = {rsp_ready_history[1:0], l1_rsp_ready};

      if (rsp_busy && l1_rsp_valid && l1_rsp_ready) begin
        rsp_busy = 1'b0;
        rsp_beat++;
        if (rsp_beat == l1_queue[0].beats) begin
          void'(l1_queue.pop_front());
          l1_outstanding--;
          rsp_beat = 0;
        end
      end

      if (l1_req_valid && l1_req_ready) begin
        l1_request_t request;
        check_request(l1_req_data);
        l1_requests_seen++;
        if (l1_line_requests.exists(longint'(l1_req_data[42:0])))
          l1_line_requests[longint'(l1_req_data[42:0])]++;
        else
          l1_line_requests[longint'(l1_req_data[42:0])] = 1;
        request.line = longint'(l1_req_data[42:0]);
        request.beats = int'(l1_req_data[47:43]) + 1;
        request.due = cycle + random_range(l1_latency_min, l1_latency_max);
        l1_queue.push_back(request);
        l1_outstanding++;
        if (l1_outstanding > 4)
          fail($sformatf("%0d L1 requests outstanding", l1_outstanding));
      end

      if (!rsp_busy && !l1_hold && l1_queue.size() > 0 && cycle >= l1_queue[0].due && !percent(l1_rsp_gap_pct)) begin
        rsp_busy = 1'b1;
        l1_rsp_data <= beat_data(l1_queue[0].line + rsp_beat);
      end
      l1_rsp_valid <= rsp_busy;
      l1_req_ready <= l1_req_ready_next();
    end
  end

  // NODE-FETCH BUS

  always @(posedge clk) begin : node_fetch
    int now;
    int back;
    now = int'(cycle % 8);
    back = int'((cycle + 4) % 8);
    if (armed && cycle >= 8) begin
      if (!rst_n) begin
        if (nf_out_valid)
          fail("nf_out_valid high during rst_n");
      end else if (nf_out_valid !== nf_valid_history[back]) begin
        fail($sformatf("nf_out_valid is %b, the entry had %b four cycles before", nf_out_valid,
                       nf_valid_history[back]));
      end else if (nf_out_valid && nf_out_data !== nf_data_history[back]) begin
        fail($sformatf("nf_out_data %064h differs from the entry four cycles before (%064h)", nf_out_data,
                       nf_data_history[back]));
      end
    end
    nf_valid_history[now] = nf_in_valid && rst_n;
    nf_data_history[now] = nf_in_data;
    if (!rst_n) begin
      nf_in_valid <= 1'b0;
    end else if (nf_mode == 1) begin
      nf_in_valid <= percent(40);
      nf_in_data <= random256();
    end else if (nf_script.size() > 0) begin
      nf_in_valid <= nf_script[0][256];
      nf_in_data <= nf_script[0][255:0];
      void'(nf_script.pop_front());
    end else begin
      nf_in_valid <= 1'b0;
    end
  end

  // APB MASTER

  // One process drives every APB transfer, so that the tasks below stay small.
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  bit          apb_answered = 1'b0;
  logic [31:0] apb_answer_rdata = '0;
  bit          apb_answer_error = 1'b0;
  bit          apb_answer_aborted = 1'b0;

  bit          apb_claimed = 1'b0;       // one task at a time owns the master
  int          apb_state = 0;            // 0 idle, 1 setup, 2 access
  int          apb_waited = 0;
  int          apb_request_resets = 0;

  function automatic void apb_finish(bit aborted);
    apb_answer_aborted = aborted;
    if (!aborted && apb_answer_error && !apb_request_write && apb_answer_rdata != 0)
      fail($sformatf("read of %03h with apb_slverr returned %08h", apb_request_address, apb_answer_rdata));
    if (!aborted && !apb_answer_error && apb_request_write)
      note_write(apb_request_address, apb_request_wdata);
    apb_state = 0;
    apb_request = 1'b0;
    apb_answered = 1'b1;
  endfunction

  always @(posedge apb_clk) begin : apb_master
    case (apb_state)
      0: if (apb_request) begin
        apb_answer_rdata = '0;
        apb_answer_error = 1'b0;
        if (!apb_rst_n) begin
          apb_finish(1'b1);
        end else begin
          apb_request_resets = apb_resets;
          apb_waited = 0;
          apb_sel <= 1'b1;
          apb_enable <= 1'b0;
          apb_write <= apb_request_write;
          apb_addr <= apb_request_address;
          apb_wdata <= apb_request_wdata;
          apb_state = 1;
        end
      end
      1: if (apb_resets != apb_request_resets) begin
        apb_finish(1'b1);
      end else begin
        apb_enable <= 1'b1;
        apb_state = 2;
      end
      default: if (apb_resets != apb_request_resets) begin
        apb_finish(1'b1);
      end else if (apb_ready || apb_waited > 400) begin
        if (!apb_ready)
          fail($sformatf("APB access of %03h not answered", apb_request_address));
        apb_answer_rdata = apb_rdata;
        apb_answer_error = apb_slverr;
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_finish(1'b0);
      end else begin
        apb_waited++;
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    while (apb_claimed)
      @(posedge apb_clk);
    apb_claimed = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_answered = 1'b0;
    apb_request = 1'b1;
    wait (apb_answered);
    rdata = apb_answer_rdata;
    error = apb_answer_error;
    aborted = apb_answer_aborted;
    apb_claimed = 1'b0;
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] wdata);
    case ({address[11:2], 2'b00})
      CONTROL: progress_copy = wdata[1];
      UNIT_ID: begin
        unit_apb = wdata[4:0];
        unit_copy = wdata[4:0];
      end
      LEAF_BASE_LO: begin
        base_apb = {base_apb[42:32], wdata};
        base_copy = {base_copy[42:32], wdata};
      end
      LEAF_BASE_HI: begin
        base_apb = {wdata[10:0], base_apb[31:0]};
        base_copy = {wdata[10:0], base_copy[31:0]};
      end
      default: ;
    endcase
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error, aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %03h: slverr %b aborted %b", address, error, aborted));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error, aborted;
    apb_access(1'b1, address, value, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08h to %03h: slverr %b aborted %b", value, address, error, aborted));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, want, mask));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] value;
    bit error, aborted;
    apb_access(write, address, wdata, value, error, aborted);
    if (!error)
      fail($sformatf("%s of %03h completed without apb_slverr", write ? "write" : "read", address));
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_main_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (!status[1] && polls < 100);
    if (!status[1])
      fail("STATUS.main_ready never set");
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (!status[0] && polls < limit);
    if (!status[0])
      fail("STATUS.idle never set with every ray finished");
  endtask

  task automatic configure(input logic [4:0] unit, input longint base, input int flush_idle, input bit progress);
    reg_write(CONTROL, 32'h0);
    reg_write(UNIT_ID, {27'b0, unit});
    reg_write(FLUSH_IDLE, flush_idle);
    reg_write(LEAF_BASE_LO, base[31:0]);
    reg_write(LEAF_BASE_HI, {21'b0, base[42:32]});
    reg_write(CONTROL, {30'b0, progress, 1'b1});
  endtask

  task automatic flush_command();
    reg_write(COMMAND, 32'h1);
  endtask

  // RESETS

  // Both resets are held for exactly their length, so they end at the phase at which they began.
  task automatic main_reset(int clk_cycles);
    rst_n = 1'b0;
    #(clk_cycles * period_ns);
    release_main();
  endtask

  function automatic void release_main();
    rst_n = 1'b1;
    main_release_cycle = cycle;
    main_release_time = $realtime;
    unit_copy = unit_apb;
    base_copy = base_apb;
  endfunction

  task automatic apb_reset(int apb_cycles);
    apb_rst_n = 1'b0;
    #(apb_cycles * 10ns);
    apb_rst_n = 1'b1;
  endtask

  // PHASES

  task automatic start_phase(int phase);
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == phase && !ray_accepted[r]) begin
        ray_queue.push_back(r);
        if (ray_flags(r)[4:0] == 0)
          phase_pending[phase]++;
      end
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) == phase)
        leaf_queue.push_back(k);
  endtask

  // The phase's rays load in file order into whichever slots are free, and their items go out in
  // random order once they are loaded. The case keeps each ray's items together, end marker last.
  task automatic start_placed_phase(int phase);
    placing = 1'b1;
    refill_free_slots();
    for (int r = 0; r < ray_count; r++) begin
      next_item[r] = 0;
      last_item[r] = -1;
    end
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) == phase) begin
        int r = ref_ray(k);
        if (last_item[r] < 0)
          next_item[r] = k;
        else if (last_item[r] != k - 1 || ref_field(k - 1) == END_MARKER)
          fail($sformatf("case error: items of ray %0d apart or after its end marker at %0d", r, k));
        last_item[r] = k;
      end
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == phase && !ray_accepted[r]) begin
        rays_to_place.push_back(r);
        phase_pending[phase]++;
      end
  endtask

  task automatic wait_sent(longint limit);
    longint start = cycle;
    while (ray_queue.size() > 0 || leaf_queue.size() > 0 || rays_to_place.size() > 0 || rays_with_items.size() > 0 ||
           ray_busy || leaf_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not accepted after %0d cycles: %0d loads and %0d references left",
                       limit, ray_queue.size() + rays_to_place.size() + ray_busy,
                       leaf_queue.size() + rays_with_items.size() + leaf_busy));
        report_stuck();
        ray_queue.delete();
        leaf_queue.delete();
        rays_to_place.delete();
        rays_with_items.delete();
        return;
      end
    end
  endtask

  task automatic wait_finals(int phase, longint limit);
    longint start = cycle;
    while (phase_pending[phase] > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("phase %0d: %0d rays without a final record after %0d cycles", phase,
                       phase_pending[phase], limit));
        report_stuck();
        return;
      end
    end
  endtask

  function automatic void report_stuck();
    int shown = 0;
    for (int slot = 0; slot < 2048; slot++)
      if (occupant[slot] >= 0 && shown < 8) begin
        int r = occupant[slot];
        $display("  waiting: ray %04h ended %b loaded at cycle %0d", ray_id(r), ray_ended[r], ray_accept_cycle[r]);
        shown++;
      end
  endfunction

  // Counters and ERROR once the unit is quiet: every test done, every bundle fetched once.
  task automatic check_quiet();
    logic [31:0] tests, bundles, requests, merged, cycles;
    longint read_start;
    wait_idle(200);
    reg_read(TESTS, tests);
    reg_read(BUNDLES, bundles);
    reg_read(L1_REQUESTS, requests);
    reg_read(MERGED, merged);
    if (tests != tests_sent[31:0])
      fail($sformatf("TESTS is %0d, the accepted references hold %0d tests", tests, tests_sent));
    if (requests != l1_requests_seen[31:0])
      fail($sformatf("L1_REQUESTS is %0d, the L1 saw %0d", requests, l1_requests_seen));
    if (bundles != requests + merged)
      fail($sformatf("BUNDLES %0d differs from L1_REQUESTS %0d plus MERGED %0d", bundles, requests, merged));
    quiet_bundles = bundles;
    quiet_requests = requests;
    quiet_merged = merged;
    read_start = cycle;
    reg_read(CYCLES, cycles);
    if (longint'(cycles) < read_start - main_release_cycle - 8 || longint'(cycles) > cycle - main_release_cycle + 8)
      fail($sformatf("CYCLES is %0d, expected %0d to %0d", cycles, read_start - main_release_cycle,
                     cycle - main_release_cycle));
    expect_errors();
  endtask

  // ERROR against the bits the case expects, then cleared.
  task automatic expect_errors();
    logic [31:0] error_bits;
    reg_read(ERROR, error_bits);
    if (error_bits[4:0] != expected_error || error_bits[31:5] != 0)
      fail($sformatf("ERROR is %08h, expected %02h", error_bits, expected_error));
    if (error_bits != 0) begin
      reg_write(ERROR, error_bits);
      reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
    end
    expected_error = '0;
  endtask

  // ERROR alone once the unit is quiet, for runs that check the counters only at their end.
  task automatic check_errors();
    wait_idle(200);
    expect_errors();
  endtask

  task automatic run_phase(int phase, bit flush_at_end, longint limit);
    start_phase(phase);
    wait_sent(limit);
    if (flush_at_end)
      flush_command();
    wait_finals(phase, limit);
  endtask

  // TESTS

  // COUNTER READINGS
  longint reading_taken [$];           // cycle at which the TESTS read started
  logic [31:0] reading_tests [$];
  logic [31:0] reading_cycles [$];
  bit     sampling = 1'b0;

  // Reads TESTS and CYCLES every 2,000 cycles while the workload dispatches. A reading still under
  // way when the last end marker is accepted is dropped, because the window closes before it.
  task automatic sample_counters();
    longint next = cycle;
    while (sampling) begin
      longint taken;
      longint read_start;
      logic [31:0] tests, cycles;
      while (sampling && cycle < next)
        @(posedge clk);
      if (!sampling)
        break;
      taken = cycle;
      reg_read(TESTS, tests);
      read_start = cycle;
      reg_read(CYCLES, cycles);
      if (longint'(cycles) < read_start - main_release_cycle - 8 || longint'(cycles) > cycle - main_release_cycle + 8)
        fail($sformatf("CYCLES is %0d, expected %0d to %0d", cycles, read_start - main_release_cycle,
                       cycle - main_release_cycle));
      if (longint'(tests) > tests_sent || (reading_tests.size() > 0 && tests < reading_tests[$]))
        fail($sformatf("TESTS reads %0d after %0d, with %0d tests sent", tests,
                       reading_tests.size() > 0 ? reading_tests[$] : 0, tests_sent));
      if (sampling) begin
        reading_taken.push_back(taken);
        reading_tests.push_back(tests);
        reading_cycles.push_back(cycles);
      end
      next += 2000;
    end
  endtask

  task automatic test_workload();
    logic [31:0] tests_before, tests_after, bundles, requests, merged;
    longint span;
    real whole_rate;
    real steady_rate;
    int first = -1;
    int last = -1;
    int references = 0;
    l1_latency_min = 90;
    l1_latency_max = 110;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b0);
    reg_read(TESTS, tests_before);
    first_accept_cycle = -1;
    for (int k = 0; k < ref_count; k++)
      if (ref_field(k) != END_MARKER)
        references++;

    // dispatch with counter readings alongside, then the flush at its end
    sampling = 1'b1;
    fork
      sample_counters();
    join_none
    start_placed_phase(0);
    wait_sent(400000);
    sampling = 1'b0;
    flush_command();
    wait_finals(0, 400000);
    span = last_final_cycle - first_accept_cycle + 1;
    $display("workload: dispatch ended %0d cycles after the first load, the last record came %0d cycles later",
             last_end_cycle - first_accept_cycle, last_final_cycle - last_end_cycle);
    reg_read(TESTS, tests_after);
    if (tests_after - tests_before != phase_tests[0])
      fail($sformatf("TESTS counted %0d, the accepted references hold %0d", tests_after - tests_before,
                     phase_tests[0]));
    counters(bundles, requests, merged);
    $display("workload: %0d rays, %0d references, %0d tests in %0d cycles", file_rays, references, phase_tests[0],
             span);
    $display("workload: %0d bundles of %.2f entries on average, %0d L1 requests, %0d merged", bundles,
             real'(references) / real'(bundles), requests, merged);
    $display("workload: mean bundle %.2f rays by TESTS / (8 x BUNDLES)", real'(phase_tests[0]) / (8.0 * real'(bundles)));

    // steady-state window between the readings
    foreach (reading_taken[k]) begin
      if (first < 0 && reading_taken[k] >= first_accept_cycle + 4000)
        first = k;
      if (reading_taken[k] < last_end_cycle)
        last = k;
    end
    if (first < 0 || last <= first) begin
      fail($sformatf("workload: %0d counter readings, too few for a steady-state window", reading_taken.size()));
    end else begin
      logic [31:0] tests_window = reading_tests[last] - reading_tests[first];
      logic [31:0] cycles_window = reading_cycles[last] - reading_cycles[first];
      steady_rate = 100.0 * real'(tests_window) * test_cycles / (8.0 * real'(cycles_window));
      $display("workload: window of %0d cycles from %0d to %0d cycles after the first load, %0d readings, %0d tests",
               cycles_window, reading_taken[first] - first_accept_cycle, reading_taken[last] - first_accept_cycle,
               last - first + 1, tests_window);
      $write("workload: rate in each reading of the window, %% of peak:");
      for (int k = first + 1; k <= last; k++)
        $write(" %.1f", 100.0 * real'(reading_tests[k] - reading_tests[k - 1]) * test_cycles /
                        (8.0 * real'(reading_cycles[k] - reading_cycles[k - 1])));
      $write("\n");
      $display("FIGURE test_rate_pct %.2f", steady_rate);
      if (steady_rate < 90.0)
        fail($sformatf("workload: steady-state rate %.2f%% of peak, below the specification's 90%%", steady_rate));
    end
    whole_rate = 100.0 * phase_tests[0] * test_cycles / (8.0 * span);
    $display("FIGURE test_rate_whole_pct %.2f", whole_rate);
    $display("FIGURE cycles %0d", span);
    check_quiet();
  endtask

  task automatic test_random();
    ray_idle_pct = 30;
    leaf_idle_pct = 20;
    hit_mode = 2;
    l1_latency_min = 10;
    l1_latency_max = 150;
    l1_req_stall_pct = 40;
    l1_rsp_gap_pct = 30;
    void'($value$plusargs("req_stall_pct=%d", l1_req_stall_pct));
    configure(5'(case_unit), case_base[0], 200, 1'b1);
    req_ready_low = 0;
    req_ready_seen = 0;
    req_waits = 0;
    run_phase(0, 1'b1, 300000);
    hit_mode = 0;
    check_quiet();
    if (progress_seen == 0)
      fail("no progress record in the random run");

    // The hold check on l1_req_valid and l1_req_data counts only if requests really waited.
    $display("random: l1_req_ready low in %.1f%% of %0d cycles, %0d cycles of a request waiting, %0d requests",
             100.0 * real'(req_ready_low) / real'(req_ready_seen), req_ready_seen, req_waits, l1_requests_seen);
    if (req_ready_low * 100 < req_ready_seen * 35 || req_ready_low * 100 > req_ready_seen * 45)
      fail("l1_req_ready stall rate outside 35 to 45%");
    if (req_waits < l1_requests_seen / 4)
      fail($sformatf("only %0d cycles of an L1 request waiting on l1_req_ready", req_waits));
  endtask

  task automatic counters(output logic [31:0] bundles, output logic [31:0] requests, output logic [31:0] merged);
    reg_read(BUNDLES, bundles);
    reg_read(L1_REQUESTS, requests);
    reg_read(MERGED, merged);
  endtask

  localparam int AGEING_PERIOD = 300;
  localparam int FILLER_GROUPS = 12;
  localparam logic [23:0] LEAF_L = 24'h400041;   // home entry 16
  localparam logic [23:0] LEAF_M = 24'h400011;   // home entry 1
  localparam logic [23:0] LEAF_Z = 24'h086100;   // partial bundle of the idle trials

  // SLOT RANGES

  function automatic bit in_slots(logic [15:0] id, int part, int low, int high);
    return int'(id[10:8]) == part && int'(id[7:0]) >= low && int'(id[7:0]) <= high;
  endfunction

  task automatic push_rays(int phase, int part, int low, int high);
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == phase && in_slots(ray_id(r), part, low, high)) begin
        ray_queue.push_back(r);
        phase_pending[phase]++;
      end
  endtask

  task automatic push_refs(int phase, int part, int low, int high, bit markers);
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) == phase && in_slots(ref_line[k][15:0], part, low, high) &&
          (ref_field(k) == END_MARKER) == markers)
        leaf_queue.push_back(k);
  endtask

  function automatic int line_requests(logic [23:0] field);
    longint line = (base_copy + longint'(field[18:0]) * 32) & LINE_MASK;
    return l1_line_requests.exists(line) ? l1_line_requests[line] : 0;
  endfunction

  // With the L1 held, sends filler bundles into partition 0 until one of them stays in its entry,
  // then one more, so that the issue queue is full whatever its depth.
  task automatic fill_issue_queue(int phase, output int groups, output logic [31:0] issued);
    logic [31:0] bundles;
    bit held = 1'b0;
    groups = 0;
    l1_hold = 1'b1;
    while (groups < FILLER_GROUPS) begin
      push_rays(phase, 0, 16 * groups, 16 * groups + 15);
      push_refs(phase, 0, 16 * groups, 16 * groups + 15, 1'b0);
      wait_sent(4000);
      wait_clk(50);
      reg_read(BUNDLES, bundles);
      groups++;
      issued = bundles - quiet_bundles;
      if (held)
        break;
      held = issued < groups;
    end
    if (!held)
      fail($sformatf("%0d full bundles in partition 0 with the L1 held, and none stayed in its entry", groups));
  endtask

  // Counters of one case against the interface note, from the last quiet check before it.
  task automatic expect_case(string name, int bundles, int l_requests, int m_requests,
                             logic [31:0] b0, logic [31:0] r0, logic [31:0] m0, int l0, int m_before);
    if (quiet_bundles - b0 != bundles || quiet_requests - r0 != bundles || quiet_merged != m0)
      fail($sformatf("%s: %0d bundles, %0d L1 requests, %0d merged; expected %0d, %0d and 0", name,
                     quiet_bundles - b0, quiet_requests - r0, quiet_merged - m0, bundles, bundles));
    if (line_requests(LEAF_L) - l0 != l_requests)
      fail($sformatf("%s: leaf %06h was fetched %0d times, expected %0d", name, LEAF_L,
                     line_requests(LEAF_L) - l0, l_requests));
    if (line_requests(LEAF_M) - m_before != m_requests)
      fail($sformatf("%s: leaf %06h was fetched %0d times, expected %0d", name, LEAF_M,
                     line_requests(LEAF_M) - m_before, m_requests));
  endtask

  task automatic test_bundles();
    logic [31:0] b0, r0, m0, b1, r1, m1;
    longint ageing_from;
    l1_latency_min = 30;
    l1_latency_max = 60;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b0);

    // sixteen references to one leaf issue one bundle without a flush
    // The spacing of one ray's closest-hit updates cannot be seen at the ports, so an RTL assertion holds it.
    counters(b0, r0, m0);
    for (int phase = 0; phase <= 1; phase++) begin
      if (phase > 0) begin
        b0 = quiet_bundles;
        r0 = quiet_requests;
        m0 = quiet_merged;
      end
      start_phase(phase);
      wait_clk(300);
      counters(b1, r1, m1);
      if (b1 - b0 != 1 || r1 - r0 != 1)
        fail($sformatf("phase %0d: 16 references gave %0d bundles and %0d L1 requests, expected 1 and 1",
                       phase, b1 - b0, r1 - r0));
      wait_finals(phase, 20000);
      check_quiet();
    end

    // the seventeenth reference waits for the flush
    b0 = quiet_bundles;
    start_phase(2);
    wait_sent(20000);
    begin
      longint start = cycle;
      while (phase_pending[2] > 1 && cycle - start < 3000)
        @(posedge clk);
    end
    wait_clk(200);
    if (phase_pending[2] != 1)
      fail($sformatf("seventeen references: %0d rays unfinished before the flush, expected 1", phase_pending[2]));
    reg_read(BUNDLES, b1);
    if (b1 - b0 != 1)
      fail($sformatf("seventeen references gave %0d bundles before the flush, expected 1", b1 - b0));
    flush_command();
    wait_finals(2, 20000);
    check_quiet();

    // Case A: sixteen references to L fill entry 16 while the queue is full, so it stays held. The
    // seventeenth waits, and after the release starts L's second bundle, which the eighteenth joins.
    begin
      int groups, l0, m_before;
      logic [31:0] issued, bundles;
      b0 = quiet_bundles;
      r0 = quiet_requests;
      m0 = quiet_merged;
      l0 = line_requests(LEAF_L);
      m_before = line_requests(LEAF_M);
      fill_issue_queue(8, groups, issued);
      push_rays(8, 0, 192, 209);
      push_refs(8, 0, 192, 207, 1'b0);
      wait_sent(4000);
      wait_clk(100);
      reg_read(BUNDLES, bundles);
      if (bundles - b0 != issued)
        fail($sformatf("case A: L's full bundle issued into a full queue (%0d bundles, %0d before)",
                       bundles - b0, issued));
      push_refs(8, 0, 208, 208, 1'b0);
      wait_sent(4000);
      wait_clk(100);
      l1_hold = 1'b0;
      push_refs(8, 0, 0, 16 * groups - 1, 1'b1);
      push_refs(8, 0, 192, 207, 1'b1);
      wait_sent(20000);
      begin
        longint start = cycle;
        bit open;
        do begin
          @(posedge clk);
          open = 1'b0;
          for (int r = 0; r < ray_count; r++)
            if (ray_phase(r) == 8 && in_slots(ray_id(r), 0, 192, 207))
              open |= !ray_finished[r];
        end while (open && cycle - start < 20000);
      end
      push_refs(8, 0, 209, 209, 1'b0);
      push_refs(8, 0, 208, 209, 1'b1);
      wait_sent(4000);
      flush_command();
      wait_finals(8, 20000);
      check_quiet();
      $display("bundles: case A with %0d filler bundles, %0d issued before the L1 was released", groups, issued);
      expect_case("case A", groups + 2, 2, 0, b0, r0, m0, l0, m_before);
    end

    // Case B: with L held on entry 16 and three rays of M open on entry 1, three references to L
    // wait and twelve to M behind them join M's open bundle. References to other entries go on,
    // so the rays of partition 1 behind all of them finish before the L1 is released.
    begin
      int groups, l0, m_before;
      logic [31:0] issued, bundles;
      bit open;
      longint start;
      b0 = quiet_bundles;
      r0 = quiet_requests;
      m0 = quiet_merged;
      l0 = line_requests(LEAF_L);
      m_before = line_requests(LEAF_M);
      fill_issue_queue(9, groups, issued);
      push_rays(9, 0, 192, 225);
      push_refs(9, 0, 211, 213, 1'b0);
      push_refs(9, 0, 192, 207, 1'b0);
      wait_sent(4000);
      wait_clk(100);
      reg_read(BUNDLES, bundles);
      if (bundles - b0 != issued)
        fail($sformatf("case B: a bundle issued into a full queue (%0d bundles, %0d before)", bundles - b0, issued));
      push_refs(9, 0, 208, 210, 1'b0);
      push_refs(9, 0, 214, 225, 1'b0);
      push_rays(9, 1, 0, 7);
      push_refs(9, 1, 0, 7, 1'b1);
      start = cycle;
      do begin
        @(posedge clk);
        open = 1'b0;
        for (int r = 0; r < ray_count; r++)
          if (ray_phase(r) == 9 && in_slots(ray_id(r), 1, 0, 7))
            open |= !ray_finished[r];
      end while (open && cycle - start < 3000);
      if (open)
        fail("case B: rays of partition 1 waited behind partition 0's references to a held entry");
      l1_hold = 1'b0;
      wait_sent(4000);
      push_refs(9, 0, 0, 16 * groups - 1, 1'b1);
      push_refs(9, 0, 192, 225, 1'b1);
      wait_sent(20000);
      flush_command();
      wait_finals(9, 20000);
      check_quiet();
      $display("bundles: case B with %0d filler bundles, %0d issued before the L1 was released", groups, issued);
      expect_case("case B", groups + 3, 2, 1, b0, r0, m0, l0, m_before);
    end

    // both park groups of every partition filled while the L1 is held
    // Each partition gets ten filler bundles, a full bundle of A and of B, and eight more
    // references to each, which form the second bundles of A and B.
    b0 = quiet_bundles;
    r0 = quiet_requests;
    m0 = quiet_merged;
    l1_hold = 1'b1;
    start_phase(18);
    wait_sent(20000);
    wait_clk(100);
    l1_hold = 1'b0;
    start_phase(19);
    wait_sent(20000);
    flush_command();
    wait_finals(18, 40000);
    check_quiet();
    if (quiet_bundles - b0 != 8 * 14 || quiet_requests - r0 != 8 * 14 || quiet_merged != m0)
      fail($sformatf("parking in every partition: %0d bundles, %0d L1 requests, %0d merged; expected %0d, %0d and 0",
                     quiet_bundles - b0, quiet_requests - r0, quiet_merged - m0, 8 * 14, 8 * 14));

    // A short ageing period from here on, for the lone bundles at the end. Its upper byte is not
    // zero, so the sweep timer borrows.
    reg_write(FLUSH_IDLE, AGEING_PERIOD);
    ageing_from = cycle + flush_idle_reset + 2 * AGEING_PERIOD;

    // a hundred leaves in one partition: at least 36 conflicts before any flush, 100 bundles in all
    // The L1 answers after 8 to 16 cycles here, because one partition fetching a leaf for each of its
    // 100 bundles would otherwise take most of the run.
    b0 = quiet_bundles;
    l1_latency_min = 8;
    l1_latency_max = 16;
    start_phase(3);
    wait_sent(20000);
    begin
      longint start = cycle;
      do
        reg_read(BUNDLES, b1);
      while (b1 - b0 < 36 && cycle - start < 2000);
    end
    if (b1 - b0 < 36)
      fail($sformatf("100 leaves in one partition issued %0d bundles before the flush, expected 36 or more",
                     b1 - b0));
    flush_command();
    wait_finals(3, 40000);
    check_quiet();
    if (quiet_bundles - b0 != 100)
      fail($sformatf("100 leaves gave %0d bundles, expected 100", quiet_bundles - b0));
    l1_latency_min = 30;
    l1_latency_max = 60;

    // four fetches held in the L1 fill its queue, then one leaf from all eight partitions merges
    b0 = quiet_bundles;
    r0 = quiet_requests;
    m0 = quiet_merged;
    l1_hold = 1'b1;
    start_phase(4);
    begin
      longint start = cycle;
      while (l1_requests_seen - longint'(r0) < 4 && cycle - start < 5000)
        @(posedge clk);
    end
    start_phase(5);
    wait_sent(20000);
    wait_clk(200);
    l1_hold = 1'b0;
    start_phase(6);
    wait_sent(20000);
    wait_finals(4, 40000);
    wait_finals(5, 40000);
    wait_finals(6, 40000);
    check_quiet();
    if (quiet_bundles - b0 != 12 || quiet_requests - r0 != 5 || quiet_merged - m0 != 7)
      fail($sformatf("merge: %0d bundles, %0d L1 requests, %0d merged; expected 12, 5 and 7",
                     quiet_bundles - b0, quiet_requests - r0, quiet_merged - m0));

    // a lone partial bundle in every partition issues by ageing while other entries keep filling
    // A sweep under way can finish at the old period, so the new one counts only after that.
    if (cycle < ageing_from)
      wait_clk(int'(ageing_from - cycle));
    start_phase(7);
    begin
      int lone [$];
      bit open;
      for (int r = 0; r < ray_count; r++)
        if (ray_phase(r) == 7 && ray_id(r)[7:0] == 8'd100)
          lone.push_back(r);
      do begin
        @(posedge clk);
        open = 1'b0;
        foreach (lone[k])
          open |= !ray_finished[lone[k]];
      end while (open && (leaf_queue.size() > 0 || leaf_busy));
      foreach (lone[k]) begin
        int r = lone[k];
        if (!ray_finished[r])
          fail($sformatf("lone reference of ray %04h not issued while other traffic ran", ray_id(r)));
        else if (ray_final_cycle[r] - ray_end_cycle[r] > 2 * AGEING_PERIOD + 600)
          fail($sformatf("lone reference of ray %04h took %0d cycles after its end marker", ray_id(r),
                         ray_final_cycle[r] - ray_end_cycle[r]));
      end
    end
    wait_sent(20000);
    flush_command();
    wait_finals(7, 20000);
    check_quiet();
    idle_trials();
  endtask

  // The sweep is first held on a period of 65,535 cycles, so that it visits each entry at most
  // once while the trials run and cannot issue a bundle appended after that period began. In
  // partition 3 a partial bundle of leaf Z then waits for a full idle period while references
  // wait on a held entry. Waiting references are not idleness, so Z stays open and its second
  // reference joins it. In trial 0 references to an open entry follow the waiting ones, and the
  // ray of partition 4 behind them must finish before the release.
  task automatic idle_trials();
    logic [31:0] bundles;
    reg_write(FLUSH_IDLE, 32'hFFFF);
    wait_clk(AGEING_PERIOD + 100);
    reg_write(FLUSH_IDLE, AGEING_PERIOD);
    l1_latency_min = 8;
    l1_latency_max = 16;
    for (int trial = 0; trial < 2; trial++) begin
      int phase = 10 + 4 * trial;
      int waiting = (trial == 0) ? 6 : 3;
      int z_before = line_requests(LEAF_Z);
      logic [31:0] b0 = quiet_bundles;
      longint opened;

      // four conflicts fill the issue queue
      l1_hold = 1'b1;
      start_phase(phase);
      wait_sent(4000);
      wait_clk(30);

      // Z opens, then a fifth conflict holds its entry and the references behind it wait
      opened = cycle;
      start_phase(phase + 1);
      if (trial == 0) begin
        int probe = -1;
        for (int r = 0; r < ray_count; r++)
          if (ray_phase(r) == phase && in_slots(ray_id(r), 4, 250, 250))
            probe = r;
        while (probe >= 0 && !ray_finished[probe] && cycle - opened < 1500)
          @(posedge clk);
        if (probe < 0 || !ray_finished[probe]) begin
          fail("idle trial 0: the ray of partition 4 waited behind partition 3's references to a held entry");
          l1_hold = 1'b0;
        end
      end
      wait_sent(4000);
      wait_clk(60);
      reg_read(BUNDLES, bundles);
      if (bundles - b0 != 4)
        fail($sformatf("idle trial %0d: %0d bundles issued with the L1 held, expected 4", trial, bundles - b0));
      while (cycle < opened + AGEING_PERIOD + 150)
        @(posedge clk);

      // the second reference to Z, the release, then the end markers
      start_phase(phase + 2);
      wait_sent(4000);
      l1_hold = 1'b0;
      start_phase(phase + 3);
      wait_sent(4000);
      flush_command();
      wait_finals(phase, 4000);
      check_quiet();
      if (line_requests(LEAF_Z) - z_before != 1)
        fail($sformatf("idle trial %0d: leaf %06h was fetched %0d times, so its bundle issued while %0d references waited",
                       trial, LEAF_Z, line_requests(LEAF_Z) - z_before, waiting));
    end
  endtask

  localparam int IDLE_PERIOD = 1000;

  task automatic test_flush();
    int flushes = 0;
    l1_latency_min = 20;
    l1_latency_max = 120;
    leaf_idle_pct = 10;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b0);

    // flush commands while references are on their way
    start_phase(0);
    while (leaf_queue.size() > 0 || leaf_busy) begin
      wait_clk(random_range(30, 250));
      flush_command();
      flushes++;
    end
    wait_sent(20000);
    flush_command();
    wait_finals(0, 8000);
    $display("flush: %0d flush commands during dispatch", flushes);
    check_quiet();

    // partial bundles wait for the flush at the end of dispatch
    leaf_idle_pct = 0;
    start_phase(1);
    wait_sent(20000);
    wait_clk(800);
    if (phase_pending[1] != 24)
      fail($sformatf("%0d rays finished before the flush at the end of dispatch", 24 - phase_pending[1]));
    flush_command();
    wait_finals(1, 4000);
    check_quiet();

    // every slot of every partition, four entries pending in every eighth slot, saturation in the last
    // The L1 answers after 40 to 50 cycles, so that the first entries of a ray are still pending
    // when its fourth reference arrives.
    l1_latency_min = 40;
    l1_latency_max = 50;
    run_phase(2, 1'b1, 30000);
    check_quiet();

    // A flush written while references stream into partition 3 must still issue the bundles that
    // were open before it. The rays in slots 0 to 7 end before the stream, so they finish without
    // a further flush, well inside the FLUSH_IDLE period.
    l1_latency_min = 20;
    l1_latency_max = 40;
    start_phase(3);
    begin
      int early [$];
      longint start = cycle;
      bit open;
      for (int r = 0; r < ray_count; r++)
        if (ray_phase(r) == 3 && ray_id(r)[7:0] < 8)
          early.push_back(r);
      do begin
        @(posedge clk);
        open = 1'b0;
        foreach (early[k])
          open |= !ray_ended[early[k]];
      end while (open && cycle - start < 4000);
      flush_command();
      if (leaf_queue.size() == 0)
        fail("flush during traffic: the stream into partition 3 ended before the flush");
      start = cycle;
      do begin
        @(posedge clk);
        open = 1'b0;
        foreach (early[k])
          open |= !ray_finished[early[k]];
      end while (open && cycle - start < 3000);
      if (open)
        fail("flush during traffic: bundles open before the flush were not issued within 3000 cycles");
    end
    wait_sent(20000);
    flush_command();
    wait_finals(3, 20000);
    check_quiet();

    // The idle flush issues each partition's lone bundle once the partition has been idle for
    // FLUSH_IDLE cycles. The partitions start an eighth of the period apart, so the ageing sweep
    // cannot issue all of them in time by itself.
    reg_write(FLUSH_IDLE, IDLE_PERIOD);
    start_phase(4);
    wait_sent(20000);
    wait_finals(4, 4 * IDLE_PERIOD);
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == 4 && ray_finished[r]) begin
        longint waited = ray_final_cycle[r] - ray_end_cycle[r];
        if (waited < IDLE_PERIOD - 20 || waited > IDLE_PERIOD + 400)
          fail($sformatf("idle flush: ray %04h finished %0d cycles after its end marker, FLUSH_IDLE is %0d",
                         ray_id(r), waited, IDLE_PERIOD));
      end
    check_quiet();
    stalled_flush();

    // column 0 in both rows, then column 1
    queued_flush(0, 8, 0);
    queued_flush(4, 12, 200);
    queued_flush(1, 16, 100);
  endtask

  // The flush walk visits 64 entries at three cycles each, 192 cycles, and the APB write, the
  // spine and the fetch path add about a hundred more. A flush that waits for the stalled
  // partition waits for the held L1, so any bound below the release tells the two apart.
  localparam int STALLED_FLUSH_BOUND = 400;

  // Partition 5 waits at its head with references and end markers behind it, the last of them
  // still in the top, when the flush is written. Partition 2's partial bundle must be requested
  // at once, and every reference of partition 5 must still issue by this flush, since the sweep
  // and the idle flush run on 65,535 cycles.
  task automatic stalled_flush();
    logic [31:0] b0, r0, m0, bundles;
    logic [23:0] lone_field;
    logic [2:0] phases_of [int];       // phases 5 to 7 that reference each leaf
    int fetched_before [int];
    longint written;

    // a sweep period under way ends at the old value
    reg_write(FLUSH_IDLE, 32'hFFFF);
    wait_clk(IDLE_PERIOD + 100);
    l1_latency_min = 60;
    l1_latency_max = 60;
    b0 = quiet_bundles;
    r0 = quiet_requests;
    m0 = quiet_merged;
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) >= 5 && ref_field(k) != END_MARKER) begin
        int field = int'(ref_field(k));
        logic [2:0] phase_bit = 3'b001 << (ref_phase(k) - 5);
        if (!phases_of.exists(field)) begin
          phases_of[field] = '0;
          fetched_before[field] = line_requests(ref_field(k));
        end
        phases_of[field] = phases_of[field] | phase_bit;
        if (ref_phase(k) == 7)
          lone_field = ref_field(k);
      end

    // ten full bundles with the L1 held, so the eighth to tenth leaves stay held
    l1_hold = 1'b1;
    start_phase(5);
    wait_sent(4000);
    wait_clk(100);
    reg_read(BUNDLES, bundles);
    if (bundles - b0 > 7)
      fail($sformatf("stalled flush: %0d of ten full bundles issued with the L1 held, so the eighth leaf is not held",
                     bundles - b0));

    // Both park groups fill, and the reference to the eighth leaf then waits at the head. The
    // partition takes the head and the seven end markers behind it on its eight credits, so the
    // first ray's two later references and its end marker are still in the top's queue when the
    // flush is written.
    start_phase(6);
    wait_sent(4000);
    start_phase(7);
    wait_sent(4000);
    wait_clk(20);
    if (line_requests(lone_field) != 0)
      fail($sformatf("stalled flush: leaf %06h was fetched before the flush", lone_field));

    written = cycle;
    flush_command();
    while (line_requests(lone_field) == 0 && cycle - written < STALLED_FLUSH_BOUND)
      @(posedge clk);
    if (line_requests(lone_field) == 0)
      fail($sformatf("stalled flush: partition 2's bundle of leaf %06h was not requested within %0d cycles of the flush",
                     lone_field, STALLED_FLUSH_BOUND));
    else
      $display("flush: partition 2's bundle requested %0d cycles after the flush write with partition 5 stalled",
               cycle - written);

    // release, then every ray finishes well inside the ageing period
    l1_hold = 1'b0;
    wait_finals(5, 20000);
    check_quiet();
    if (quiet_bundles - b0 != 16 || quiet_requests - r0 != 16 || quiet_merged != m0)
      fail($sformatf("stalled flush: %0d bundles, %0d L1 requests, %0d merged; expected 16, 16 and 0",
                     quiet_bundles - b0, quiet_requests - r0, quiet_merged - m0));
    foreach (fetched_before[field]) begin
      int want = $countones(phases_of[field]);
      if (line_requests(24'(field)) - fetched_before[field] != want)
        fail($sformatf("stalled flush: leaf %06h was fetched %0d times, expected %0d", field,
                       line_requests(24'(field)) - fetched_before[field], want));
    end
  endtask

  // The hit port opens up to 200 cycles after the write, and the partition's queue, the 192-cycle
  // walk and the fetch path add about 200 more, while a reference that misses the walk waits for
  // the idle flush at 65,535 cycles.
  localparam int QUEUED_FLUSH_BOUND = 1000;

  // A record let out at the hit port lets the next command in at the leaf port about 20 cycles
  // later, so a leaf port quiet for 60 cycles is held.
  localparam int METER_WAIT = 60;

  // The partition waits on an end marker at its head while its last references, accepted before
  // the flush write, are still in the top's queue for it. The flush must issue the bundle of the
  // last of them, leaf E, once the hit port runs again. FLUSH_IDLE is still 65,535 from the
  // stalled flush, so neither the idle flush nor the sweep can issue it in time.
  task automatic queued_flush(int part, int phase, int release_after);
    int fetched_before [int];
    int probe = -1;
    int last = -1;
    int last_before;
    int pulses = 0;
    bit held;
    longint quiet_from;
    longint last_pulse = 0;
    longint written;
    for (int k = 0; k < ref_count; k++)
      if ((ref_phase(k) == phase || ref_phase(k) == phase + 2) && ref_field(k) != END_MARKER) begin
        if (!fetched_before.exists(int'(ref_field(k))))
          fetched_before[int'(ref_field(k))] = line_requests(ref_field(k));
        last = k;
      end else if (ref_phase(k) == phase + 2) begin
        probe = k;
      end
    last_before = line_requests(ref_field(last));
    l1_latency_min = 40;
    l1_latency_max = 40;

    // fifteen entries of leaf A
    start_phase(phase);
    wait_sent(4000);
    wait_clk(200);

    // Each single cycle of hit_ready lets one record out, and so one more command in at the leaf
    // port. The pulses stop once the end marker behind the last reference is the one held there.
    hit_hold = 1'b1;
    start_phase(phase + 1);
    start_phase(phase + 2);
    quiet_from = cycle;
    while (!(leaf_busy && leaf_current == probe) && cycle - quiet_from < 4000) begin
      @(posedge clk);
      if (cycle - leaf_last > METER_WAIT && cycle - quiet_from > METER_WAIT && cycle - last_pulse > METER_WAIT) begin
        hit_pulses++;
        pulses++;
        last_pulse = cycle;
      end
    end
    wait_clk(50);
    held = leaf_busy && leaf_current == probe;
    if (!held)
      fail($sformatf("queued flush, partition %0d: the leaf port did not hold the end marker behind leaf %06h, so that reference may have left the top",
                     part, ref_field(last)));
    foreach (fetched_before[field])
      if (line_requests(24'(field)) != fetched_before[field])
        fail($sformatf("queued flush, partition %0d: leaf %06h was fetched before the flush", part, field));

    written = cycle;
    flush_command();
    if (held && !(leaf_busy && leaf_current == probe))
      fail($sformatf("queued flush, partition %0d: the end marker behind leaf %06h was taken during the flush write",
                     part, ref_field(last)));
    wait_clk(release_after);
    hit_hold = 1'b0;
    while (line_requests(ref_field(last)) == last_before && cycle - written < QUEUED_FLUSH_BOUND)
      @(posedge clk);
    if (line_requests(ref_field(last)) == last_before)
      fail($sformatf("queued flush, partition %0d: leaf %06h, referenced before the flush write, was not requested within %0d cycles of it",
                     part, ref_field(last), QUEUED_FLUSH_BOUND));
    else
      $display("flush: partition %0d, leaf %06h requested %0d cycles after the flush write, hit port released %0d cycles after it, %0d hit_ready pulses",
               part, ref_field(last), cycle - written, release_after, pulses);

    // the other end markers, then one fetch for each leaf
    start_phase(phase + 3);
    wait_sent(4000);
    flush_command();
    wait_finals(phase, 4000);
    check_quiet();
    foreach (fetched_before[field])
      if (line_requests(24'(field)) - fetched_before[field] != 1)
        fail($sformatf("queued flush, partition %0d: leaf %06h was fetched %0d times, expected once", part, field,
                       line_requests(24'(field)) - fetched_before[field]));
  endtask

  task automatic test_errors();
    l1_latency_min = 20;
    l1_latency_max = 40;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b0);
    for (int phase = 0; phase <= 5; phase++) begin
      run_phase(phase, 1'b1, 20000);
      wait_clk(30);
      check_errors();
    end

    // write one to clear leaves the other bits
    run_phase(6, 1'b1, 20000);
    wait_clk(30);
    reg_expect(ERROR, 32'h11, 32'hFFFFFFFF);
    reg_write(ERROR, 32'h0);
    reg_expect(ERROR, 32'h11, 32'hFFFFFFFF);
    reg_write(ERROR, 32'h1);
    reg_expect(ERROR, 32'h10, 32'hFFFFFFFF);
    reg_write(ERROR, 32'hFFFFFFEF);
    reg_expect(ERROR, 32'h10, 32'hFFFFFFFF);
    reg_write(ERROR, 32'h10);
    reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
    expected_error = '0;
    check_quiet();
  endtask

  task automatic test_ordering();
    int calibration [8];
    l1_latency_min = 30;
    l1_latency_max = 30;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b1);
    run_phase(0, 1'b1, 40000);
    check_quiet();

    // end markers swept across the last test of each ray: round 0 measures, rounds 1 to 4 sweep
    begin
      int rounds [5][8];
      for (int r = 0; r < ray_count; r++)
        if (ray_phase(r) == 1)
          rounds[ray_id(r)[7:0] - 40][ray_id(r)[10:8]] = r;
      for (int round = 0; round < 5; round++) begin
        int base_delay = 0;
        if (round > 0) begin
          base_delay = calibration[0];
          for (int p = 1; p < 8; p++)
            if (calibration[p] < base_delay)
              base_delay = calibration[p];
          base_delay = base_delay - 40 + (round - 1) * 8;
          if (base_delay < 0)
            base_delay = 0;
        end
        for (int k = 0; k < ref_count; k++)
          if (ref_phase(k) == 1 && ref_ray(k) >= 0 && ref_ray(k) != NONE &&
              ray_id(ref_ray(k))[7:0] - 40 == round) begin
            if (ref_field(k) == END_MARKER)
              ref_gap[k] = (round == 0) ? 0 : base_delay + int'(ray_id(ref_ray(k))[10:8]);
            leaf_queue.push_back(k);
          end
        for (int p = 0; p < 8; p++) begin
          ray_queue.push_back(rounds[round][p]);
          phase_pending[1]++;
        end
        wait_sent(20000);
        for (int p = 0; p < 8; p++) begin
          int r = rounds[round][p];
          longint start = cycle;
          while (!ray_finished[r] && cycle - start < 20000)
            @(posedge clk);
          if (!ray_finished[r])
            fail($sformatf("ray %04h of marker round %0d never finished", ray_id(r), round));
          if (round == 0)
            calibration[p] = int'(ray_final_cycle[r] - ray_end_cycle[r]);
        end
        if (round == 0)
          $display("ordering: end marker to final record %0d cycles in partition 0", calibration[0]);
      end
    end
    check_quiet();

    run_phase(2, 1'b1, 40000);
    check_quiet();
  endtask

  task automatic test_geometry();
    l1_latency_min = 20;
    l1_latency_max = 80;
    l1_rsp_gap_pct = 10;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b1);
    run_phase(0, 1'b1, 60000);
    check_quiet();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    int waited;

    // reset values
    reg_expect(CONTROL, 32'h0, 32'hFFFFFFFF);
    reg_expect(STATUS, 32'h103, 32'hFFFFFFFF);
    reg_expect(UNIT_ID, 32'h0, 32'hFFFFFFFF);
    reg_expect(FLUSH_IDLE, flush_idle_reset, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_LO, 32'h0, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_HI, 32'h0, 32'hFFFFFFFF);
    reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
    reg_expect(COMMAND, 32'h0, 32'hFFFFFFFF);
    reg_expect(TESTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(BUNDLES, 32'h0, 32'hFFFFFFFF);
    reg_expect(L1_REQUESTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(MERGED, 32'h0, 32'hFFFFFFFF);
    reg_read(CYCLES, value);
    if (value == 0)
      fail("CYCLES does not count");

    // access types
    reg_write(STATUS, 32'h100);
    reg_expect(STATUS, 32'h003, 32'hFFFFFFFF);
    reg_write(STATUS, 32'hFFFFFEFF);
    reg_expect(STATUS, 32'h003, 32'hFFFFFFFF);
    reg_write(UNIT_ID, 32'hFFFFFFFF);
    reg_expect(UNIT_ID, 32'h1F, 32'hFFFFFFFF);
    reg_write(FLUSH_IDLE, 32'hFFFFFFFF);
    reg_expect(FLUSH_IDLE, 32'hFFFF, 32'hFFFFFFFF);
    reg_write(LEAF_BASE_LO, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_LO, 32'hFFFFFFFF, 32'hFFFFFFFF);
    reg_write(LEAF_BASE_HI, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_HI, 32'h7FF, 32'hFFFFFFFF);
    reg_write(INFO, 32'h0);
    reg_expect(INFO, {8'h0, 8'(test_cycles), 8'd8, 8'(lanes)}, 32'hFFFFFFFF);
    reg_write(TESTS, 32'h55);
    reg_write(BUNDLES, 32'h55);
    reg_write(L1_REQUESTS, 32'h55);
    reg_write(MERGED, 32'h55);
    reg_write(ERROR, 32'hFFFFFFFF);
    reg_write(COMMAND, 32'h0);
    reg_expect(TESTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(BUNDLES, 32'h0, 32'hFFFFFFFF);
    reg_expect(L1_REQUESTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(MERGED, 32'h0, 32'hFFFFFFFF);
    reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
    reg_write(CONTROL, 32'hFFFFFFFF);
    reg_expect(CONTROL, 32'h3, 32'hFFFFFFFF);
    reg_expect(12'h00B, 32'h1F, 32'hFFFFFFFF);
    reg_expect(12'h001, 32'h3, 32'hFFFFFFFF);

    // LEAF_BASE is refused while enabled
    expect_slverr(1'b1, LEAF_BASE_LO, 32'h1234);
    expect_slverr(1'b1, LEAF_BASE_HI, 32'h12);
    reg_expect(LEAF_BASE_LO, 32'hFFFFFFFF, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_HI, 32'h7FF, 32'hFFFFFFFF);
    reg_write(CONTROL, 32'h0);

    // unmapped addresses
    foreach (unmapped[k]) begin
      expect_slverr(1'b0, unmapped[k], 32'h0);
      expect_slverr(1'b1, unmapped[k], 32'hFFFFFFFF);
    end

    // traffic on the first scene; a LEAF_BASE write while enabled changes nothing
    l1_latency_min = 20;
    l1_latency_max = 60;
    configure(5'(case_unit), case_base[0], flush_idle_reset, 1'b0);
    expect_slverr(1'b1, LEAF_BASE_LO, case_base[1][31:0]);
    run_phase(0, 1'b1, 20000);
    check_quiet();

    // scene change: disable with rays held, finish them, wait for idle, move the base, enable
    start_phase(1);
    wait_sent(20000);
    reg_write(CONTROL, 32'h0);
    wait_clk(20);
    start_phase(3);
    waited = 0;
    repeat (300) begin
      @(posedge clk);
      if (ray_ready)
        waited++;
    end
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == 3 && ray_accepted[r])
        waited++;
    if (waited != 0)
      fail($sformatf("ray_ready high or a load accepted (%0d) with CONTROL.enable at 0", waited));
    expect_slverr(1'b1, LEAF_BASE_LO, case_base[1][31:0]);
    reg_expect(LEAF_BASE_LO, case_base[0][31:0], 32'hFFFFFFFF);
    leaf_queue.delete();
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) == 2)
        leaf_queue.push_back(k);
    wait_sent_leaves(20000);
    flush_command();
    wait_finals(1, 20000);
    wait_idle(200);
    reg_write(LEAF_BASE_LO, case_base[1][31:0]);
    reg_write(LEAF_BASE_HI, {21'b0, case_base[1][42:32]});
    reg_expect(LEAF_BASE_LO, case_base[1][31:0], 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_HI, {21'b0, case_base[1][42:32]}, 32'hFFFFFFFF);
    for (int k = 0; k < ref_count; k++)
      if (ref_phase(k) == 3)
        leaf_queue.push_back(k);
    reg_write(CONTROL, 32'h1);
    wait_sent(20000);
    flush_command();
    wait_finals(3, 20000);
    check_quiet();
  endtask

  task automatic wait_sent_leaves(longint limit);
    longint start = cycle;
    while (leaf_queue.size() > 0 || leaf_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("end markers not accepted with CONTROL.enable at 0");
        leaf_queue.delete();
        return;
      end
    end
  endtask

  task automatic test_nfbus();
    nf_mode = 2;

    // isolated beats
    for (int k = 0; k < 16; k++) begin
      nf_script.push_back({1'b1, random256()});
      repeat (random_range(1, 7))
        nf_script.push_back({1'b0, random256()});
    end

    // walking one and walking zero, back to back
    for (int bit_index = 0; bit_index < 256; bit_index++)
      nf_script.push_back({1'b1, 256'b1 << bit_index});
    for (int bit_index = 0; bit_index < 256; bit_index++)
      nf_script.push_back({1'b1, ~(256'b1 << bit_index)});

    // alternating patterns, valid toggling under held data
    for (int k = 0; k < 64; k++)
      nf_script.push_back({k[0], k[1] ? {128{2'b10}} : {128{2'b01}}});

    // random bursts
    for (int k = 0; k < 400; k++)
      nf_script.push_back({percent(70), random256()});
    while (nf_script.size() > 0)
      @(posedge clk);
    wait_clk(8);
    nf_mode = 1;
  endtask

  // Reset runs

  task automatic start_traffic_and_wait(int phase, int finals);
    int target = finals_seen + finals;
    longint start = cycle;
    start_phase(phase);
    while (finals_seen < target && cycle - start < 100000)
      @(posedge clk);
    if (finals_seen < target)
      fail($sformatf("phase %0d: fewer than %0d final records before the reset", phase, finals));
  endtask

  task automatic check_ready_rise(longint released);
    longint start = cycle;
    while (!(ray_ready && leaf_ready) && cycle - start < 400)
      @(posedge clk);
    if (!(ray_ready && leaf_ready))
      fail("ray_ready and leaf_ready did not rise after the main reset");
    else if ($realtime - released > 16 * 10.0 + 20.0)
      fail($sformatf("ready rose %.1f ns after the main reset ended, more than 16 apb_clk cycles",
                     $realtime - released));
  endtask

  task automatic test_reset_main();
    l1_latency_min = 20;
    l1_latency_max = 60;
    configure(5'(case_unit), case_base[0], 200, 1'b0);
    reg_write(STATUS, 32'h100);
    start_traffic_and_wait(0, 4);

    // minimum-length main reset in mid-traffic, a main access during it
    fork
      main_reset_with_first_cycle_traffic();
      begin
        wait (!rst_n);
        repeat (3) @(posedge apb_clk);
        expect_slverr(1'b0, TESTS, 32'h0);
      end
    join
    check_ready_rise(main_release_time);
    reg_expect(STATUS, 32'h102, 32'hFFFFFFFE);
    reg_write(STATUS, 32'h100);
    reg_expect(STATUS, 32'h002, 32'hFFFFFFFE);
    reg_expect(UNIT_ID, case_unit, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_LO, case_base[0][31:0], 32'hFFFFFFFF);
    reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
    wait_sent(40000);
    flush_command();
    wait_finals(1, 40000);
    check_quiet();

    // a second reset while quiet, then more traffic
    @(posedge clk);
    #(period_ns * 0.3);
    main_reset(64);
    check_ready_rise(main_release_time);
    run_phase(2, 1'b1, 40000);
    check_quiet();
  endtask

  // Releases rst_n with a ray load and a node-fetch beat already presented in the first cycle.
  task automatic main_reset_with_first_cycle_traffic();
    int first = -1;
    logic [255:0] beat = random256();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    nf_mode = 2;
    repeat (64) @(posedge clk);
    for (int r = 0; r < ray_count; r++)
      if (ray_phase(r) == 1 && first < 0)
        first = r;
    start_phase(1);
    void'(ray_queue.pop_front());
    @(negedge clk);
    release_main();
    ray_current = first;
    ray_busy = 1'b1;
    ray_last = cycle;
    ray_valid = 1'b1;
    ray_data = ray_line[first][239:0];
    nf_in_valid = 1'b1;
    nf_in_data = beat;
    repeat (8) @(posedge clk);
    nf_mode = 1;
  endtask

  task automatic test_reset_apb();
    l1_latency_min = 20;
    l1_latency_max = 60;
    configure(5'(case_unit), case_base[0], 200, 1'b0);
    reg_write(STATUS, 32'h100);
    start_traffic_and_wait(0, 4);

    // minimum-length APB reset in mid-traffic, an access in the first cycle after it
    @(posedge apb_clk);
    #3ns;
    apb_reset(4);
    begin
      int waited = 0;
      apb_sel <= 1'b1;
      apb_enable <= 1'b0;
      apb_write <= 1'b0;
      apb_addr <= UNIT_ID;
      @(posedge apb_clk);
      apb_enable <= 1'b1;
      do begin
        @(posedge apb_clk);
        waited++;
      end while (!apb_ready && waited < 400);
      if (apb_rdata != 0 || apb_slverr)
        fail($sformatf("UNIT_ID reads %08h (slverr %b) in the first access after the APB reset", apb_rdata,
                       apb_slverr));
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
    end
    reg_expect(CONTROL, 32'h0, 32'hFFFFFFFF);
    reg_expect(LEAF_BASE_LO, 32'h0, 32'hFFFFFFFF);
    reg_expect(STATUS, 32'h100, 32'h100);
    wait_sent(40000);
    flush_command();
    wait_finals(0, 40000);
    check_quiet();

    // CONTROL written alone: the unit number and leaf base copies stay as they were
    reg_write(CONTROL, 32'h1);
    run_phase(1, 1'b1, 40000);
    check_quiet();
  endtask

  // Synthetic ray with no reference, used to probe the unit number copy.
  function automatic int synthetic_ray(logic [4:0] unit, logic [10:0] slot, bit dropped);
    int r = ray_count++;
    ray_line[r] = '0;
    ray_line[r][15:0] = {unit, slot};
    ray_line[r][207:176] = 32'h3F800000;
    ray_line[r][239:208] = 32'h42C80000;
    ray_line[r][271:240] = 32'h42C80000;
    ray_line[r][303:272] = 32'hFFFFFFFF;
    ray_line[r][311:304] = 8'd20;
    ray_line[r][319:312] = dropped ? 8'h01 : 8'h00;
    ray_accepted[r] = 1'b0;
    ray_ended[r] = 1'b0;
    ray_finished[r] = 1'b0;
    return r;
  endfunction

  // Synthetic end marker for a synthetic ray.
  function automatic int synthetic_end(int r, bit dropped);
    int k = ref_count++;
    ref_line[k] = '0;
    ref_line[k][15:0] = ray_id(r);
    ref_line[k][39:16] = END_MARKER;
    ref_line[k][55:40] = 16'(r);
    ref_line[k][63:56] = 8'd20;
    ref_line[k][79:64] = dropped ? 16'h0002 : 16'h0000;
    ref_gap[k] = 0;
    return k;
  endfunction

  // Loads a ray with no reference and ends it; returns 1 if its final record came back.
  task automatic probe_unit(input logic [4:0] unit, input logic [10:0] slot, input bit expect_drop,
                            output bit finished);
    int r = synthetic_ray(unit, slot, expect_drop);
    if (!expect_drop)
      phase_pending[20]++;
    ray_queue.push_back(r);
    leaf_queue.push_back(synthetic_end(r, expect_drop));
    wait_sent(4000);
    begin
      longint start = cycle;
      while (!ray_finished[r] && cycle - start < 600)
        @(posedge clk);
    end
    finished = ray_finished[r];
  endtask

  // Finds which unit number the main copy holds after an abandoned write: exactly one of the two loads.
  task automatic probe_copy(input logic [4:0] old_unit, input logic [4:0] new_unit, output logic [4:0] held);
    logic [31:0] error_bits;
    bit finished;
    int r = synthetic_ray(new_unit, 11'h0F0, 1'b0);
    ray_line[r][319:312] = 8'h40;
    ray_queue.push_back(r);
    wait_sent(4000);
    wait_clk(60);
    reg_read(ERROR, error_bits);
    if (error_bits[4:1] != 0)
      fail($sformatf("ERROR reads %08h after a unit probe", error_bits));
    if (error_bits[0]) begin
      held = old_unit;
      ray_finished[r] = 1'b1;
      reg_write(ERROR, 32'h1);
      unit_copy = held;
      probe_unit(held, 11'h0F3, 1'b0, finished);
      if (!finished)
        fail($sformatf("ray of unit %0d lost after the unit probe", held));
    end else begin
      held = new_unit;
      occupant[11'h0F0] = r;
      ray_best_distance[r] = ray_max_distance(r);
      ray_best_id[r] = 32'hFFFFFFFF;
      ray_progress[r] = 1'b0;
      phase_pending[20]++;
      leaf_queue.push_back(synthetic_end(r, 1'b0));
      wait_sent(4000);
      wait_finals(20, 2000);
      unit_copy = held;
    end
  endtask

  // Measures one APB transfer from its setup edge to its completion, in ns.
  task automatic transfer_time(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output int span);
    logic [31:0] rdata;
    bit error, aborted;
    real start;
    @(posedge apb_clk);
    start = $realtime;
    apb_access(write, address, wdata, rdata, error, aborted);
    span = int'($realtime - start);
  endtask

  task automatic test_reset_both();
    bit finished;
    int offsets = 0;
    int write_span, access_span;
    l1_latency_min = 20;
    l1_latency_max = 60;
    configure(5'(case_unit), case_base[0], 200, 1'b0);
    start_traffic_and_wait(0, 4);

    // both resets together in mid-traffic; the configuration returns to its reset values
    @(posedge clk);
    #(period_ns * 0.6);
    fork
      main_reset(64);
      apb_reset(4);
    join
    wait_main_ready();
    reg_expect(UNIT_ID, 32'h0, 32'hFFFFFFFF);
    reg_expect(CONTROL, 32'h0, 32'hFFFFFFFF);
    reg_expect(STATUS, 32'h103, 32'hFFFFFFFF);
    reg_write(STATUS, 32'h100);
    if (ray_ready)
      fail("ray_ready high after both resets with CONTROL.enable at 0");
    configure(5'(case_unit), case_base[0], 200, 1'b0);
    run_phase(1, 1'b1, 40000);
    check_quiet();

    // each reset swept across a configuration write (kinds 0, 1) and a main-register read (kinds 2, 3)
    // One offset falls in each apb_clk cycle of the transfer, and the point within the cycle moves by 3 ns
    // from one offset to the next, so the sweep also meets the main-clock side of the handshake at
    // different steps.
    transfer_time(1'b1, UNIT_ID, case_unit, write_span);
    transfer_time(1'b0, TESTS, 32'h0, access_span);
    $display("reset_both: UNIT_ID write takes %0d ns, TESTS read %0d ns", write_span, access_span);
    for (int kind = 0; kind < 4; kind++) begin
      int span = (kind < 2 ? write_span : access_span) + 4;
      for (int step = 0; step * sweep_step < span; step++) begin
        int offset = step * sweep_step + (3 * step) % sweep_step;
        logic [4:0] old_unit = unit_copy;
        logic [4:0] new_unit = unit_copy ^ 5'h0A;
        logic [4:0] held;
        logic [31:0] rdata;
        logic [31:0] tests_before = tests_sent[31:0];
        bit error, aborted;
        fork
          if (kind < 2)
            apb_access(1'b1, UNIT_ID, {27'b0, new_unit}, rdata, error, aborted);
          else
            apb_access(1'b0, TESTS, 32'h0, rdata, error, aborted);
          begin
            @(posedge apb_clk);
            #(offset * 1ns + 0.5ns);
            if (kind == 1 || kind == 3)
              apb_reset(4);
            else
              main_reset(64);
          end
        join
        offsets++;
        wait_main_ready();
        case (kind)
          0: begin
            // the register took the write and the main copy reloads from it
            reg_expect(UNIT_ID, {27'b0, new_unit}, 32'hFFFFFFFF);
            unit_copy = new_unit;
            probe_unit(new_unit, 11'h0F1, 1'b0, finished);
            if (!finished)
              fail($sformatf("offset %0d ns: ray of the new unit number lost after a main reset", offset));
          end
          1: begin
            // the register is back at 0, and the copy holds the old or the new number
            reg_expect(UNIT_ID, 32'h0, 32'hFFFFFFFF);
            probe_copy(old_unit, new_unit, held);
            reg_write(UNIT_ID, {27'b0, held});
            reg_write(CONTROL, 32'h1);
          end
          2: begin
            if (!aborted && !error && rdata != 0 && rdata != tests_before)
              fail($sformatf("offset %0d ns: TESTS read %0d across a main reset", offset, rdata));
            probe_unit(unit_copy, 11'h0F2, 1'b0, finished);
            if (!finished)
              fail($sformatf("offset %0d ns: unit idle after a main reset during a register read", offset));
          end
          default: begin
            reg_read(CYCLES, rdata);
            probe_unit(unit_copy, 11'h0F2, 1'b0, finished);
            if (!finished)
              fail($sformatf("offset %0d ns: unit idle after an APB reset during a register read", offset));
            reg_write(UNIT_ID, {27'b0, unit_copy});
            reg_write(CONTROL, 32'h1);
          end
        endcase
        reg_expect(ERROR, 32'h0, 32'hFFFFFFFF);
        expected_error = '0;
      end
    end
    $display("reset_both: %0d reset offsets swept", offsets);

    // full traffic afterwards on the configured unit number and leaf base
    reg_write(CONTROL, 32'h0);
    wait_idle(200);
    reg_write(UNIT_ID, case_unit);
    reg_write(LEAF_BASE_LO, case_base[0][31:0]);
    reg_write(LEAF_BASE_HI, {21'b0, case_base[0][42:32]});
    reg_write(CONTROL, 32'h1);
    run_phase(2, 1'b1, 40000);
    check_quiet();
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] info;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("max_failures=%d", max_failures));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    for (int k = 0; k < 2048; k++)
      occupant[k] = -1;
    for (int k = 0; k < 32; k++) begin
      phase_pending[k] = 0;
      phase_tests[k] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      nf_valid_history[k] = 1'b0;
      nf_data_history[k] = '0;
    end
    load_case();

    // power-on reset of both domains
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100ns;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    armed = 1'b1;
    release_main();
    wait_main_ready();
    reg_read(INFO, info);
    lanes = int'(info[7:0]);
    test_cycles = int'(info[23:16]);
    flush_idle_reset = 2 * 16 * 25 * test_cycles;
    if (lanes < 3 || lanes > 6 || info[15:8] != 8 || test_cycles != (31 + lanes - 1) / lanes || info[31:24] != 0)
      fail($sformatf("INFO reads %08h", info));
    $display("test %s, seed %0d, LANES %0d, %0d cycles per test", test_name, seed, lanes, test_cycles);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "bundles": test_bundles();
      "flush": test_flush();
      "errors": test_errors();
      "ordering": test_ordering();
      "geometry": test_geometry();
      "apb": test_apb();
      "nfbus": test_nfbus();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int r = 0; r < ray_count; r++)
      if (ray_accepted[r] && !ray_finished[r] && !ray_discarded[r])
        fail($sformatf("ray %04h never sent its final record", ray_id(r)));
    wait_clk(20);
    $display("%s: %0d final and %0d progress records checked in %0d cycles", test_name, finals_seen,
             progress_seen, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Watchdog of about three times the run's length.
  initial begin
    string name = "workload";
    longint limit;
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload": limit = 400000;
      "bundles", "flush", "reset_both": limit = 60000;
      "random", "ordering": limit = 40000;
      "nfbus": limit = 10000;
      default: limit = 30000;
    endcase
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d cycles", limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic load_case();
    string prefix = {"tests/cases/", test_name};
    if (test_name == "random")
      prefix = "tests/cases/random";
    $readmemh({prefix, "_meta.hex"}, meta);
    file_rays = int'(meta[0]);
    ray_count = file_rays;
    ref_count = int'(meta[1]);
    leaf_count = int'(meta[2]);
    beat_count = int'(meta[3]);
    case_unit = int'(meta[4]);
    case_base[0] = longint'(meta[6]);
    case_base[1] = longint'(meta[7]);
    if (ray_count > 0)
      $readmemh({prefix, "_rays.hex"}, ray_line, 0, ray_count - 1);
    if (ref_count > 0)
      $readmemh({prefix, "_refs.hex"}, ref_line, 0, ref_count - 1);
    if (leaf_count > 0)
      $readmemh({prefix, "_leaves.hex"}, leaf_line, 0, leaf_count - 1);
    if (beat_count > 0)
      $readmemh({prefix, "_beats.hex"}, beat_line, 0, beat_count - 1);
    for (int k = 0; k < ref_count; k++)
      ref_gap[k] = int'(ref_line[k][95:80]);
    for (int leaf = 0; leaf < leaf_count; leaf++)
      for (int beat = 0; beat < int'(leaf_line[leaf][127:96]); beat++)
        beat_of_line[(longint'(leaf_line[leaf][42:0]) + beat) & LINE_MASK] = int'(leaf_line[leaf][95:64]) + beat;
    for (int r = 0; r < MAX_RAYS; r++) begin
      ray_accepted[r] = 1'b0;
      ray_ended[r] = 1'b0;
      ray_finished[r] = 1'b0;
      ray_discarded[r] = 1'b0;
      ray_progress[r] = 1'b0;
      ray_progress_count[r] = 0;
      ray_last_leaf[r] = 0;
    end
  endtask

endmodule
