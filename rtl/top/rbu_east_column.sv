// East column: ray and leaf ports, unit check, command stream with credits, and the hit port.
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

  // STATUS
  output logic [1:0]   unit_error,   // [0] ray load, [1] leaf reference
  output logic         commands_in_flight
);

  localparam logic [3:0] CREDITS = 4'(rbu_pkg::CMD_CREDITS);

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
  logic       ray_oldest;

  assign ray_oldest = ray_full && (older_leaves == 2'd0);

  // DISPATCH
  logic [3:0] credit [8];
  logic       pick_ray;
  logic       pick_valid;
  logic [2:0] pick_part;
  logic       pick_unit_ok;
  logic       pick_credit;
  logic       dispatch;
  logic       ray_go;

  assign pick_ray = ray_oldest || !leaf_present;
  assign pick_valid = ray_full || leaf_present;
  assign pick_part = pick_ray ? ray_buffer[10:8] : leaf_head[10:8];
  assign pick_unit_ok = pick_ray ? (ray_buffer[15:11] == cfg_unit) : (leaf_head[15:11] == cfg_unit);
  assign pick_credit = (credit[pick_part] != 4'd0);

  // A unit mismatch leaves without a credit and only raises its error.
  assign dispatch = pick_valid && (pick_credit || !pick_unit_ok);
  assign ray_go = dispatch && pick_ray;
  assign leaf_pop = dispatch && !pick_ray;

  assign cmd_valid = dispatch && pick_unit_ok;
  assign cmd_load = pick_ray;
  assign cmd_part = pick_part;
  assign cmd_data[231:32] = ray_buffer[239:40];
  assign cmd_data[31:0] = pick_ray ? {ray_buffer[39:16], ray_buffer[7:0]} : {leaf_head[39:16], leaf_head[7:0]};

  // BUFFER STATE AND READY
  logic       ray_full_next;
  logic [1:0] leaf_count;
  logic [1:0] leaf_count_next;

  assign ray_full_next = ray_accept || (ray_full && !ray_go);
  assign leaf_count = leaf_queue_full ? 2'd2 : {1'b0, leaf_present};
  assign leaf_count_next = leaf_count + {1'b0, leaf_accept} - {1'b0, leaf_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_full <= 1'b0;
      older_leaves <= 2'd0;
      ray_ready <= 1'b0;
      leaf_ready <= 1'b0;
    end else begin
      ray_full <= ray_full_next;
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

    assign taken = cmd_valid && (pick_part == p[2:0]);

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
      unit_error[0] <= ray_go && !pick_unit_ok;
      unit_error[1] <= leaf_pop && !pick_unit_ok;
      commands_in_flight <= ray_full || leaf_present || !credits_home;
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
