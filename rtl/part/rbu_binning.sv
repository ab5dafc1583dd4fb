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
  output logic        ref_done,       // the reference is in a bundle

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
  // The home entry folds the whole leaf field, so the triangle count takes part in it. A
  // reference whose home entry is held goes to its alternate entry, the low bits of the leaf
  // index, so a bundle waiting for the issue queue stops binning only when both are held.
  logic [5:0] home_entry;
  logic [5:0] alternate_entry;
  logic       home_held;
  logic       alternate_held;

  assign home_entry = ref_leaf[5:0] ^ ref_leaf[11:6] ^ ref_leaf[17:12] ^ ref_leaf[23:18];
  assign alternate_entry = ref_leaf[5:0];
  assign home_held = entry_held[home_entry];
  assign alternate_held = entry_held[alternate_entry];
  assign ref_entry = home_held ? alternate_entry : home_entry;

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
  logic [5:0] t1_entry;
  logic [5:0] d_entry;

  assign t_free = ~t1_valid & ~d_valid & ~engine_req & ~engine_busy;
  assign retry_go = t_free & held_here & queue_room;
  assign walk_need = entry_valid[walk_ptr] & ~entry_held[walk_ptr] & (walk_flush | ~entry_touched[walk_ptr]);
  assign walk_go = t_free & ~retry_go & walk_active & walk_need;
  assign walk_step = t_free & ~retry_go & walk_active & ~walk_need;
  assign ref_grant = ref_req & t_free & ~retry_go & ~walk_active & ~(home_held & alternate_held);
  assign t_go = retry_go | walk_go | ref_grant;
  assign t_entry = retry_go ? held_entry : (walk_go ? walk_ptr : ref_entry);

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
    t1_entry <= t_entry;
    if (t1_valid) begin
      d_ref <= t1_ref;
      d_entry <= t1_entry;
      d_hit_valid <= entry_valid[t1_entry];
    end
  end

  // DECISION STAGE
  logic [27:0] table_rdata;
  logic [23:0] table_tag;
  logic [3:0]  table_count;
  logic        d_match;
  logic [3:0]  position;
  logic        table_write;
  logic [27:0] table_wdata;
  logic        list_write_new;
  logic        list_read_merge;
  logic        set_valid;
  logic        set_held;
  logic        issue_req;
  logic [3:0]  issue_count_stored;

  assign table_tag = table_rdata[23:0];
  assign table_count = table_rdata[27:24];
  assign d_match = table_tag == ref_leaf;
  assign position = table_count + 4'd1;
  assign decide_ref = d_valid & d_ref & ref_ready;

  always_comb begin
    ref_done = 1'b0;
    table_write = 1'b0;
    table_wdata = {4'd0, ref_leaf};
    list_write_new = 1'b0;
    list_read_merge = 1'b0;
    set_valid = 1'b0;
    set_held = 1'b0;
    issue_req = 1'b0;
    issue_count_stored = table_count;
    if (decide_ref & ref_ok) begin
      if (!d_hit_valid) begin
        // new bundle
        ref_done = 1'b1;
        table_write = 1'b1;
        list_write_new = 1'b1;
        set_valid = 1'b1;
      end else if (d_match) begin
        // append
        ref_done = 1'b1;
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
        // conflict, the reference retries after the old bundle has left
        issue_req = queue_room;
        set_held = ~queue_room;
      end
    end else if (d_valid & ~d_ref & d_hit_valid) begin
      issue_req = queue_room;
      set_held = ~queue_room;
    end
  end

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
      merge_slot <= ref_slot;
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
      list_wdata = {24'd0, ref_slot};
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

  // Both timers count down from FLUSH_IDLE in two halves with a registered borrow, which
  // makes a period up to a few cycles longer and keeps the 16-bit decrement off one path.
  rbu_binning_timer u_idle_timer (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart (ref_activity | idle_flush),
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

  assign idle_flush = ~ref_activity & idle_done & bundle_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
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

      // walk over all entries
      if (!walk_active) begin
        if (flush_pending) begin
          walk_active <= 1'b1;
          walk_flush <= 1'b1;
          walk_ptr <= 6'd0;
          flush_pending <= flush_start | idle_flush;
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
      bundle_any <= |entry_valid;
    end
  end

  assign busy = ~t_free | m1_valid | m_valid;

endmodule
