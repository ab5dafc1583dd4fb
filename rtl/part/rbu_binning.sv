// Bundle table and ray lists, with bundle issue, the flush walk and the ageing sweep.
module rbu_binning (
  input  logic        clk,
  input  logic        rst_n,

  // head reference
  input  logic        ref_req,
  input  logic [23:0] ref_leaf,
  input  logic [7:0]  ref_slot,
  input  logic        ref_ok,
  input  logic        ref_ready,      // the slot state of the head reference is readable
  output logic        ref_grant,
  output logic        decide_ref,     // decision cycle of the head reference
  output logic        ref_done,       // the reference is in a bundle or parked

  // flush and ageing
  input  logic        flush_start,
  input  logic        ref_activity,
  input  logic [15:0] flush_idle,

  // issue queue
  input  logic        queue_room,
  output logic        issue_alloc,
  output logic [23:0] issue_leaf,
  output logic [4:0]  issue_count,
  output logic        issue_word_valid,
  output logic [1:0]  issue_word_index,
  output logic [31:0] issue_word,
  output logic        issue_push,

  output logic        bundle_any,
  output logic        busy
);

  logic [63:0] entry_valid;
  logic [63:0] entry_held;       // must issue, waiting for the issue queue
  logic [63:0] entry_touched;    // appended since the last ageing visit

  // TABLE READ STAGE
  logic       t_free;
  logic       retry_go;
  logic       walk_go;
  logic       walk_need;
  logic       walk_step;
  logic       t_go;
  logic [5:0] t_entry;
  logic [5:0] ref_entry;
  logic [5:0] held_entry;
  logic       walk_active;
  logic       walk_flush;
  logic [5:0] walk_ptr;
  logic       engine_req;
  logic       engine_busy;

  // HASH
  // The hash folds the whole leaf field, so the triangle count takes part in it.
  logic ref_held;

  assign ref_entry = ref_leaf[5:0] ^ ref_leaf[11:6] ^ ref_leaf[17:12] ^ ref_leaf[23:18];
  assign ref_held = entry_held[ref_entry];

  // PARKED REFERENCES
  // A reference to a held entry is accepted into the group of its leaf, so that one full issue
  // queue does not stall the shared command stream. Parked references count as pending for
  // their rays. Once the entry has issued, the group bins one by one ahead of the head reference.
  localparam int GROUPS = 2;
  localparam int GROUP_SLOTS = 8;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SLOT_BITS = $clog2(GROUP_SLOTS);

  logic [GROUPS-1:0][GROUP_SLOTS-1:0]      park_valid;
  logic [GROUPS-1:0][GROUP_SLOTS-1:0][7:0] park_slot;
  logic [GROUPS-1:0][23:0]                 group_leaf;
  logic [GROUPS-1:0][5:0]                  group_entry;
  logic [GROUPS-1:0]                       group_used;
  logic [GROUPS-1:0]                       group_ready;   // its entry has issued
  logic [GROUPS-1:0]                       group_flush;   // parked before the last flush walk began
  logic [GROUPS-1:0]                       group_take;    // can park the operation's leaf
  logic                                    park_any;
  logic                                    park_go;
  logic [GROUP_BITS-1:0]                   park_group;    // next group to bin
  logic [SLOT_BITS-1:0]                    park_pick;     // next slot of that group
  logic [GROUP_BITS-1:0]                   take_group;
  logic                                    take_any;
  logic [GROUP_SLOTS-1:0]                  pick_valid;
  logic [SLOT_BITS-1:0]                    park_free;     // free slot of the group that takes the reference
  logic [GROUPS-1:0][GROUP_SLOTS-1:0]      park_clear;
  logic [GROUPS-1:0][GROUP_SLOTS-1:0]      park_set;
  logic [GROUP_SLOTS-1:0][7:0]             pick_slots;
  logic [23:0]                             op_leaf;       // leaf and slot of the table operation
  logic [7:0]                              op_slot;

  assign park_any = |group_used;

  always_comb begin
    park_group = '0;
    take_group = '0;
    take_any = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      group_used[g] = |park_valid[g];
      if (group_ready[g]) begin
        park_group = GROUP_BITS'(g);
      end
    end
    // a group of the same leaf first, else an empty one
    for (int g = GROUPS - 1; g >= 0; g--) begin
      group_take[g] = group_used[g] ? (group_leaf[g] == op_leaf) & ~&park_valid[g] : 1'b1;
      if (!group_used[g]) begin
        take_group = GROUP_BITS'(g);
        take_any = 1'b1;
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_used[g] & group_take[g]) begin
        take_group = GROUP_BITS'(g);
        take_any = 1'b1;
      end
    end
  end

  assign pick_valid = park_valid[park_group];

  always_comb begin
    park_pick = '0;
    for (int i = GROUP_SLOTS - 1; i >= 0; i--) begin
      if (pick_valid[i]) begin
        park_pick = SLOT_BITS'(i);
      end
    end
  end

  // Held entry to retry. The pointer steps over entries that are not held and moves on after
  // each retry, so held entries issue in turn and none waits behind entries held later. Its
  // held flag is looked up a cycle early to keep the table address short. A held bit clears
  // only after its own retry, so the flag is never stale for a set bit, and a bit set as the
  // pointer arrives is caught on the next round.
  logic [5:0] held_next;
  logic       held_here;

  assign held_next = (held_here & ~retry_go) ? held_entry : held_entry + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_entry <= 6'd0;
      held_here <= 1'b0;
    end else begin
      held_entry <= held_next;
      held_here <= entry_held[held_next];
    end
  end

  // One operation at a time in the table stages, so each table read follows the last write.
  logic t1_valid;
  logic d_valid;
  logic d_ref;
  logic t1_ref;
  logic t1_park;                 // head reference to a held entry, to be parked
  logic t1_retry;                // parked reference binning again
  logic d_park;
  logic d_retry;
  logic [GROUP_BITS-1:0] t1_group;
  logic [GROUP_BITS-1:0] d_group;
  logic [SLOT_BITS-1:0]  t1_pick;
  logic [SLOT_BITS-1:0]  d_pick;
  logic                  d_take;       // a group can park the reference
  logic                  d_last;       // the parked reference is its group's last
  logic [GROUP_BITS-1:0] d_take_group;
  logic [5:0] t1_entry;
  logic [5:0] d_entry;

  assign t_free = ~t1_valid & ~d_valid & ~engine_req & ~engine_busy;
  assign retry_go = t_free & held_here & queue_room;
  assign park_go = t_free & ~retry_go & |group_ready;
  assign walk_need = entry_valid[walk_ptr] & ~entry_held[walk_ptr] & (walk_flush | ~entry_touched[walk_ptr]);
  assign walk_go = t_free & ~retry_go & ~park_go & walk_active & walk_need;
  assign walk_step = t_free & ~retry_go & ~park_go & walk_active & ~walk_need;
  assign ref_grant = ref_req & t_free & ~retry_go & ~park_go & ~walk_active;
  assign t_go = retry_go | park_go | walk_go | ref_grant;

  always_comb begin
    t_entry = ref_entry;
    if (retry_go) begin
      t_entry = held_entry;
    end else if (park_go) begin
      t_entry = group_entry[park_group];
    end else if (walk_go) begin
      t_entry = walk_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      t1_valid <= t_go;
      d_valid <= t1_valid | (d_valid & d_ref & ~ref_ready);
    end
  end

  // A reference decision waits while the slot state is busy with an entry completion.
  // The entry's valid bit cannot change between the table read and the decision, so it
  // is looked up a cycle early.
  logic d_hit_valid;

  always_ff @(posedge clk) begin
    t1_ref <= ref_grant;
    t1_park <= ref_grant & ref_held;
    t1_retry <= park_go;
    t1_group <= park_group;
    t1_pick <= park_pick;
    t1_entry <= t_entry;
    if (t1_valid) begin
      d_ref <= t1_ref;
      d_park <= t1_park;
      d_retry <= t1_retry;
      d_group <= t1_group;
      d_pick <= t1_pick;
      d_take <= take_any;
      d_last <= park_valid[t1_group] == (GROUP_SLOTS'(1) << t1_pick);
      d_entry <= t1_entry;
      d_hit_valid <= entry_valid[t1_entry];
    end
  end

  // The group index selects the park slots' valid bits, so it leaves reset known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_take_group <= '0;
    end else if (t1_valid) begin
      d_take_group <= take_group;
    end
  end

  // leaf and slot, held until the decision
  always_ff @(posedge clk) begin
    if (t_go) begin
      op_leaf <= park_go ? group_leaf[park_group] : ref_leaf;
      op_slot <= park_go ? pick_slots[park_pick] : ref_slot;
    end
  end

  // DECISION STAGE
  logic [27:0] table_rdata;
  logic [23:0] table_tag;
  logic [3:0]  table_count;
  logic        d_match;
  logic        d_bin;
  logic [3:0]  position;
  logic        table_write;
  logic [27:0] table_wdata;
  logic        list_write_new;
  logic        list_read_merge;
  logic        set_valid;
  logic        set_held;
  logic        issue_req;
  logic [3:0]  issue_count_stored;
  logic        binned;
  logic        park_write;

  assign table_tag = table_rdata[23:0];
  assign table_count = table_rdata[27:24];
  assign d_match = table_tag == op_leaf;
  assign position = table_count + 4'd1;
  assign decide_ref = d_valid & d_ref & ref_ready;
  assign d_bin = (decide_ref & ref_ok & ~d_park) | (d_valid & d_retry);

  always_comb begin
    binned = 1'b0;
    table_write = 1'b0;
    table_wdata = {4'd0, op_leaf};
    list_write_new = 1'b0;
    list_read_merge = 1'b0;
    set_valid = 1'b0;
    set_held = 1'b0;
    issue_req = 1'b0;
    issue_count_stored = table_count;
    if (d_bin) begin
      if (!d_hit_valid) begin
        // new bundle
        binned = 1'b1;
        table_write = 1'b1;
        list_write_new = 1'b1;
        set_valid = 1'b1;
      end else if (d_match) begin
        // append
        binned = 1'b1;
        table_write = 1'b1;
        table_wdata = {position, table_tag};
        list_write_new = position[1:0] == 2'd0;
        list_read_merge = position[1:0] != 2'd0;
        set_valid = 1'b1;
        issue_count_stored = position;
        if (position == 4'd15) begin
          issue_req = queue_room;
          set_held = ~queue_room;
        end
      end else begin
        // conflict, the reference bins after the old bundle has left
        issue_req = queue_room;
        set_held = ~queue_room;
      end
    end else if (d_valid & ~d_ref & ~d_retry & d_hit_valid) begin
      issue_req = queue_room;
      set_held = ~queue_room;
    end
  end

  // A head reference parks when its entry was held at its grant. Without a group for its leaf
  // it tries again.
  assign park_write = decide_ref & ref_ok & d_park & d_take;

  // Written out apart from binned, which has a wide fanout, because ref_done feeds the ray state.
  assign ref_done = decide_ref & ref_ok & (d_park ? d_take : (~d_hit_valid | d_match));

  // MERGE STAGE
  logic       m1_valid;
  logic       m_valid;
  logic [7:0] merge_addr;
  logic [1:0] merge_lane;
  logic [7:0] merge_slot;
  logic [31:0] list_rdata;
  logic [31:0] merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      m1_valid <= list_read_merge;
      m_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (list_read_merge) begin
      merge_addr <= {d_entry, position[3:2]};
      merge_lane <= position[1:0];
      merge_slot <= op_slot;
    end
  end

  // Constant lane selects only. Yosys writes a variable part-select write as a part-select with
  // a negative base, which Verilator misreads, so a merge into lanes 1 to 3 would write slot 0.
  always_comb begin
    merged = list_rdata;
    for (int lane = 0; lane < 4; lane++) begin
      if (merge_lane == lane) begin
        merged[8 * lane +: 8] = merge_slot;
      end
    end
  end

  // ISSUE ENGINE
  // Copies the four list words of an entry into the issue queue, after any merge write of that entry.
  logic       engine_start;
  logic [5:0] engine_entry;
  logic [2:0] engine_index;
  logic       capture1_valid;
  logic       capture2_valid;
  logic [1:0] capture1_index;
  logic [1:0] capture2_index;
  logic       engine_read;
  logic [23:0] engine_leaf;
  logic [4:0]  engine_count;

  assign engine_start = engine_req & ~m1_valid & ~m_valid;
  assign engine_read = engine_busy & ~engine_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_req <= 1'b0;
      engine_busy <= 1'b0;
      engine_index <= 3'd0;
      capture1_valid <= 1'b0;
      capture2_valid <= 1'b0;
    end else begin
      if (issue_req) begin
        engine_req <= 1'b1;
      end else if (engine_start) begin
        engine_req <= 1'b0;
      end
      if (engine_start) begin
        engine_busy <= 1'b1;
        engine_index <= 3'd0;
      end else if (engine_read) begin
        engine_index <= engine_index + 3'd1;
      end else if (issue_push) begin
        engine_busy <= 1'b0;
      end
      capture1_valid <= engine_read;
      capture2_valid <= capture1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_req) begin
      engine_entry <= d_entry;
      engine_leaf <= table_tag;
      engine_count <= {1'b0, issue_count_stored} + 5'd1;
    end
    capture1_index <= engine_index[1:0];
    capture2_index <= capture1_index;
  end

  assign issue_alloc = engine_start;
  assign issue_leaf = engine_leaf;
  assign issue_count = engine_count;
  assign issue_word_valid = capture2_valid;
  assign issue_word_index = capture2_index;
  assign issue_word = list_rdata;
  assign issue_push = capture2_valid & (capture2_index == 2'd3);

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 64'd0;
      entry_held <= 64'd0;
      entry_touched <= 64'd0;
    end else begin
      if (set_valid) begin
        entry_valid[d_entry] <= 1'b1;
        entry_touched[d_entry] <= 1'b1;
      end
      if (set_held) begin
        entry_held[d_entry] <= 1'b1;
      end
      if (walk_step & ~walk_flush) begin
        entry_touched[walk_ptr] <= 1'b0;
      end
      if (engine_start) begin
        entry_valid[engine_entry] <= 1'b0;
        entry_held[engine_entry] <= 1'b0;
        entry_touched[engine_entry] <= 1'b0;
      end
    end
  end

  // PARK GROUPS
  logic flush_begin;
  logic flush_rewalk;            // the pending flush walk repeats one for parked references
  logic drain_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      group_ready <= '0;
      group_flush <= '0;
    end else begin
      park_valid <= (park_valid & ~park_clear) | park_set;
      for (int g = 0; g < GROUPS; g++) begin
        if (engine_start & (group_entry[g] == engine_entry)) begin
          group_ready[g] <= group_used[g];
        end
        if (set_held & (group_entry[g] == d_entry)) begin
          group_ready[g] <= 1'b0;
        end
        if (!group_used[g]) begin
          group_flush[g] <= 1'b0;
        end
      end
      if (d_valid & d_retry) begin
        if (binned) begin
          if (d_last) begin
            group_ready[d_group] <= 1'b0;
          end
        end else begin
          group_ready[d_group] <= 1'b0;
        end
      end
      if (flush_begin & ~flush_rewalk) begin
        group_flush <= group_used;
      end
    end
  end

  // free slot of the group that takes the reference
  logic [GROUP_SLOTS-1:0] take_valid;

  assign take_valid = park_valid[d_take_group];

  always_comb begin
    park_free = '0;
    for (int i = GROUP_SLOTS - 1; i >= 0; i--) begin
      if (!take_valid[i]) begin
        park_free = SLOT_BITS'(i);
      end
    end
  end

  // Slot selects are decoded, so that no array takes two variable indices.

  for (genvar g = 0; g < GROUPS; g++) begin : g_park
    for (genvar i = 0; i < GROUP_SLOTS; i++) begin : g_slot
      logic [7:0] slot;

      assign park_clear[g][i] = d_valid & d_retry & binned & (d_group == GROUP_BITS'(g)) & (d_pick == SLOT_BITS'(i));
      assign park_set[g][i] = park_write & (d_take_group == GROUP_BITS'(g)) & (park_free == SLOT_BITS'(i));
      assign park_slot[g][i] = slot;

      always_ff @(posedge clk) begin
        if (park_set[g][i]) begin
          slot <= op_slot;
        end
      end
    end
  end

  assign pick_slots = park_slot[park_group];

  always_ff @(posedge clk) begin
    if (park_write) begin
      if (!group_used[d_take_group]) begin
        group_leaf[d_take_group] <= op_leaf;
        group_entry[d_take_group] <= d_entry;
      end
    end
  end

  // MEMORIES
  logic       table_ce;
  logic [5:0] table_addr;
  logic       list_ce;
  logic       list_we;
  logic [7:0] list_addr;
  logic [31:0] list_wdata;

  assign table_ce = t_go | table_write;
  assign table_addr = d_valid ? d_entry : t_entry;

  rbu_ram_64x28 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Decision, merge and engine cycles never overlap, so the port select uses registered stage flags.
  always_comb begin
    list_addr = {engine_entry, engine_index[1:0]};
    list_wdata = merged;
    if (d_valid) begin
      list_addr = {d_entry, d_hit_valid ? position[3:2] : 2'd0};
      list_wdata = {24'd0, op_slot};
    end else if (m_valid) begin
      list_addr = merge_addr;
    end
  end

  assign list_ce = list_write_new | list_read_merge | m_valid | engine_read;
  assign list_we = list_write_new | m_valid;

  rbu_ram_256x32 u_list (
    .clk   (clk),
    .ce    (list_ce),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  // FLUSH WALK AND AGEING SWEEP
  logic        flush_pending;
  logic        age_pending;
  logic        idle_flush;
  logic        idle_done;
  logic        age_done;

  // Parked references wait like the head reference, so they are not idleness either.
  logic waiting;

  assign waiting = ref_activity | park_any;

  // Both timers count down from FLUSH_IDLE in two halves with a registered borrow, which
  // makes a period up to a few cycles longer and keeps the 16-bit decrement off one path.
  rbu_binning_timer u_idle_timer (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart (waiting | idle_flush),
    .period (flush_idle),
    .done   (idle_done)
  );

  rbu_binning_timer u_age_timer (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart (age_done),
    .period (flush_idle),
    .done   (age_done)
  );

  assign idle_flush = ~waiting & idle_done & bundle_any;
  assign flush_begin = ~walk_active & flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_rewalk <= 1'b0;
      drain_wait <= 1'b0;
      age_pending <= 1'b0;
      walk_active <= 1'b0;
      walk_flush <= 1'b0;
      walk_ptr <= 6'd0;
    end else begin
      // a reference that waits restarts the idle timer, so back-pressure is not idleness
      if (age_done) begin
        age_pending <= 1'b1;
      end

      if (flush_start | idle_flush) begin
        flush_pending <= 1'b1;
      end

      // References parked when a flush walk begins bin only after their entries issue, maybe
      // behind the walk. Once all of them have binned, one more walk issues their bundles.
      if (drain_wait & ~walk_active & ~flush_pending & ~|group_flush) begin
        drain_wait <= 1'b0;
        flush_pending <= 1'b1;
        flush_rewalk <= 1'b1;
      end

      // walk over all entries
      if (!walk_active) begin
        if (flush_pending) begin
          walk_active <= 1'b1;
          walk_flush <= 1'b1;
          walk_ptr <= 6'd0;
          flush_pending <= flush_start | idle_flush;
          flush_rewalk <= 1'b0;
          if (!flush_rewalk) begin
            drain_wait <= park_any;
          end
        end else if (age_pending) begin
          walk_active <= 1'b1;
          walk_flush <= 1'b0;
          walk_ptr <= 6'd0;
          age_pending <= age_done;
        end
      end else if (walk_step) begin
        walk_ptr <= walk_ptr + 6'd1;
        walk_active <= walk_ptr != 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_any <= 1'b0;
    end else begin
      bundle_any <= (|entry_valid) | park_any;
    end
  end

  assign busy = ~t_free | m1_valid | m_valid;

endmodule
