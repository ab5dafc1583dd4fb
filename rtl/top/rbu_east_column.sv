// East column: ray and leaf ports, unit check, command queues by partition with credits, and the hit port.
module rbu_east_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION COPIES
  input  logic         cfg_loaded,
  input  logic         cfg_enable,
  input  logic [4:0]   cfg_unit,

  // TRAVERSAL PORTS
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [239:0] ray_data,
  input  logic         leaf_valid,
  output logic         leaf_ready,
  input  logic [39:0]  leaf_data,
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [95:0]  hit_data,

  // COMMANDS TOWARD THE WEST
  output logic         cmd_valid,
  output logic         cmd_load,
  output logic [2:0]   cmd_part,
  output logic [231:0] cmd_data,
  input  logic [7:0]   credit_return,

  // HIT RECORDS FROM THE SPINE
  input  logic         record_valid,
  input  logic [75:0]  record_data,  // partition [75:73], record [72:0]
  output logic         record_ready,

  // FLUSH
  input  logic         flush_in,
  output logic [7:0]   flush_out,    // one a partition

  // STATUS
  output logic [1:0]   unit_error,   // [0] ray load, [1] leaf reference
  output logic         commands_in_flight
);

  localparam logic [3:0] CREDITS = 4'(rbu_pkg::CMD_CREDITS);
  localparam int QUEUE_DEPTH = 4;                          // commands a partition
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  // RAY BUFFER
  logic         ray_accept;
  logic         ray_full;
  logic [239:0] ray_buffer;
  logic         ray_clk;

  assign ray_accept = ray_valid && ray_ready;

  rbu_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (ray_accept),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_buffer <= ray_data;
  end

  // LEAF QUEUE
  logic        leaf_accept;
  logic        leaf_pop;
  logic        leaf_present;
  logic        leaf_queue_full;
  logic [39:0] leaf_head;

  assign leaf_accept = leaf_valid && leaf_ready;

  rbu_fifo #(
    .WIDTH (40),
    .DEPTH (2)
  ) u_leaf_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (leaf_accept),
    .push_data (leaf_data),
    .pop       (leaf_pop),
    .head_data (leaf_head),
    .not_empty (leaf_present),
    .full      (leaf_queue_full)
  );

  // ORDER BETWEEN THE PORTS
  // Counts the queued references that were accepted before the buffered ray.
  logic [1:0] older_leaves;
  logic       ray_queued;
  logic       ray_oldest;

  assign ray_oldest = ray_full && !ray_queued && (older_leaves == 2'd0);

  // SORTING BY PARTITION
  // Each partition has a queue of its own, so a partition without credits holds back only its own
  // commands. A ray enters its partition's queue as a marker and its data waits in the ray buffer.
  logic [2:0]  ray_part;
  logic        ray_unit_ok;
  logic [2:0]  leaf_part;
  logic        leaf_unit_ok;
  logic        ray_direct;
  logic        ray_push;
  logic        ray_drop;
  logic        leaf_push;
  logic        leaf_drop;
  logic [7:0]  queue_push;
  logic [7:0]  queue_pop;
  logic [7:0]  queue_present;
  logic [7:0]  queue_full;
  logic [32:0] queue_push_data;
  logic [32:0] queue_head [8];
  logic [3:0]  credit [8];

  assign ray_part = ray_buffer[10:8];
  assign ray_unit_ok = (ray_buffer[15:11] == cfg_unit);
  assign leaf_part = leaf_head[10:8];
  assign leaf_unit_ok = (leaf_head[15:11] == cfg_unit);

  // A ray whose queue is empty goes straight out, ahead of the queues, so loads keep their rate.
  // A unit mismatch is dropped here and only raises its error.
  assign ray_direct = ray_oldest && ray_unit_ok && !queue_present[ray_part] && (credit[ray_part] != 4'd0);
  assign ray_push = ray_oldest && ray_unit_ok && !ray_direct && !queue_full[ray_part];
  assign ray_drop = ray_oldest && !ray_unit_ok;

  // A reference younger than the waiting ray must not pass it in the ray's own queue.
  assign leaf_drop = leaf_present && !leaf_unit_ok;
  assign leaf_push = leaf_present && leaf_unit_ok && !queue_full[leaf_part] && !ray_push
                     && !(ray_oldest && (leaf_part == ray_part));
  assign leaf_pop = leaf_push || leaf_drop;

  assign queue_push_data = ray_push ? {1'b1, 32'd0} : {1'b0, leaf_head[39:16], leaf_head[7:0]};

  for (genvar p = 0; p < 8; p++) begin : g_queue
    assign queue_push[p] = (ray_push && (ray_part == p[2:0])) || (leaf_push && (leaf_part == p[2:0]));

    rbu_fifo #(
      .WIDTH (33),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (queue_push[p]),
      .push_data (queue_push_data),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .not_empty (queue_present[p]),
      .full      (queue_full[p])
    );
  end

  // DISPATCH
  // Round robin over the queues whose partition has a credit. The pick is formed from registers
  // alone and a direct ray overrides it at the outputs, so the ray's checks and the pick run side
  // by side.
  logic [7:0] candidate;
  logic [2:0] last_pick;
  logic [2:0] pick_part;
  logic       pick_valid;
  logic       queue_go;
  logic       ray_go;

  for (genvar p = 0; p < 8; p++) begin : g_candidate
    assign candidate[p] = queue_present[p] && (credit[p] != 4'd0);
  end

  always_comb begin
    pick_part = last_pick;
    pick_valid = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (candidate[last_pick + 3'(k)]) begin
        pick_part = last_pick + 3'(k);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 3'd7;
    end else if (queue_go) begin
      last_pick <= pick_part;
    end
  end

  assign queue_go = pick_valid && !ray_direct;

  for (genvar p = 0; p < 8; p++) begin : g_pop
    assign queue_pop[p] = queue_go && (pick_part == p[2:0]);
  end

  assign cmd_valid = pick_valid || ray_direct;
  assign cmd_load = ray_direct || queue_head[pick_part][32];
  assign cmd_part = ray_direct ? ray_part : pick_part;
  assign cmd_data[231:32] = ray_buffer[239:40];
  assign cmd_data[31:0] = cmd_load ? {ray_buffer[39:16], ray_buffer[7:0]} : queue_head[pick_part][31:0];
  assign ray_go = cmd_valid && cmd_load;

  // BUFFER STATE AND READY
  logic       ray_full_next;
  logic [1:0] leaf_count;
  logic [1:0] leaf_count_next;

  assign ray_full_next = ray_accept || (ray_full && !ray_go && !ray_drop);
  assign leaf_count = leaf_queue_full ? 2'd2 : {1'b0, leaf_present};
  assign leaf_count_next = leaf_count + {1'b0, leaf_accept} - {1'b0, leaf_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_full <= 1'b0;
      ray_queued <= 1'b0;
      older_leaves <= 2'd0;
      ray_ready <= 1'b0;
      leaf_ready <= 1'b0;
    end else begin
      ray_full <= ray_full_next;
      ray_queued <= !ray_accept && ray_full_next && (ray_queued || ray_push);
      if (ray_accept) begin
        older_leaves <= leaf_count - {1'b0, leaf_pop};
      end else if (leaf_pop && (older_leaves != 2'd0)) begin
        older_leaves <= older_leaves - 2'd1;
      end
      ray_ready <= cfg_loaded && cfg_enable && !ray_full_next;
      leaf_ready <= cfg_loaded && (leaf_count_next != 2'd2);
    end
  end

  // CREDITS
  for (genvar p = 0; p < 8; p++) begin : g_credit
    logic taken;

    assign taken = cmd_valid && (cmd_part == p[2:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDITS;
      end else if (credit_return[p] && !taken) begin
        credit[p] <= credit[p] + 4'd1;
      end else if (taken && !credit_return[p]) begin
        credit[p] <= credit[p] - 4'd1;
      end
    end
  end

  // FLUSH
  // Each partition's flush goes out once the commands for that partition accepted before it have
  // left the ray buffer, the leaf queue and the partition's own queue, so that a stalled partition
  // delays no other's flush. The spine nodes delay the flush by as many registers as those
  // commands pass, so it reaches the partition after them.
  logic [COUNT_BITS-1:0] queue_count [8];
  logic [COUNT_BITS-1:0] older_count [8];
  logic [1:0]            leaf_before;
  logic [2:0]            leaf_tail_part;    // partition of the last reference accepted
  logic                  ray_before;
  logic [7:0]            flush_wait;
  logic [7:0]            flush_clear;

  for (genvar p = 0; p < 8; p++) begin : g_count
    logic [COUNT_BITS-1:0] count_next;
    logic                  older_push;
    logic                  leaf_held;

    assign count_next = queue_count[p] + COUNT_BITS'(queue_push[p]) - COUNT_BITS'(queue_pop[p]);
    assign older_push = (leaf_push && (leaf_part == p[2:0]) && (leaf_before != 2'd0))
                        || (ray_push && (ray_part == p[2:0]) && ray_before);

    // The references accepted before the flush are the first leaf_before entries of the two-entry
    // leaf queue, and with both of them older the second is the last one accepted.
    assign leaf_held = ((leaf_before != 2'd0) && (leaf_part == p[2:0]))
                       || ((leaf_before == 2'd2) && (leaf_tail_part == p[2:0]));
    assign flush_clear[p] = flush_wait[p] && (older_count[p] == '0) && !leaf_held
                            && !(ray_before && (ray_part == p[2:0]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[p] <= '0;
        older_count[p] <= '0;
        flush_wait[p] <= 1'b0;
        flush_out[p] <= 1'b0;
      end else begin
        queue_count[p] <= count_next;
        if (flush_in) begin
          older_count[p] <= count_next;
          flush_wait[p] <= 1'b1;
        end else begin
          older_count[p] <= older_count[p] + COUNT_BITS'(older_push) - COUNT_BITS'(queue_pop[p] && (older_count[p] != '0));
          if (flush_clear[p]) begin
            flush_wait[p] <= 1'b0;
          end
        end
        flush_out[p] <= flush_clear[p] && !flush_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_before <= 2'd0;
      leaf_tail_part <= 3'd0;
      ray_before <= 1'b0;
    end else begin
      if (leaf_accept) begin
        leaf_tail_part <= leaf_data[10:8];
      end
      if (flush_in) begin
        leaf_before <= leaf_count_next;
        ray_before <= ray_full_next && !(ray_queued || ray_push);
      end else begin
        if (leaf_pop && (leaf_before != 2'd0)) begin
          leaf_before <= leaf_before - 2'd1;
        end
        if (ray_push || ray_direct || ray_drop) begin
          ray_before <= 1'b0;
        end
      end
    end
  end

  // STATUS
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (credit[p] != CREDITS) begin
        credits_home = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_error <= 2'b00;
      commands_in_flight <= 1'b0;
    end else begin
      unit_error[0] <= ray_drop;
      unit_error[1] <= leaf_drop;
      commands_in_flight <= ray_full || leaf_present || (queue_present != 8'd0) || !credits_home || (flush_wait != 8'd0);
    end
  end

  // HIT PORT
  logic        record_queue_full;
  logic [75:0] record_head;

  rbu_fifo #(
    .WIDTH (76),
    .DEPTH (2)
  ) u_hit_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (record_valid),
    .push_data (record_data),
    .pop       (hit_valid && hit_ready),
    .head_data (record_head),
    .not_empty (hit_valid),
    .full      (record_queue_full)
  );

  assign record_ready = !record_queue_full;
  assign hit_data = {15'd0, record_head[72:8], cfg_unit, record_head[75:73], record_head[7:0]};

endmodule
