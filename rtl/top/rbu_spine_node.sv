// Spine node under one column: port registers of its two partitions and the spine traffic passing it.
module rbu_spine_node #(
  parameter int COLUMN = 0        // partitions COLUMN (south row) and COLUMN + 4 (north row)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RESET AND CONFIGURATION
  input  logic                cfg_progress,
  input  logic [15:0]         cfg_flush_idle,
  input  logic [1:0]          flush,          // [0] south, [1] north
  output logic                part_rst_n,
  output logic                part_cfg_progress,
  output logic [15:0]         part_cfg_flush_idle,
  output logic [1:0]          part_flush_req,

  // COMMANDS, EAST TO WEST
  input  logic                cmd_in_valid,
  input  logic                cmd_in_load,
  input  logic [2:0]          cmd_in_part,
  input  logic [231:0]        cmd_in_data,
  output logic                cmd_out_valid,
  output logic                cmd_out_load,
  output logic [2:0]          cmd_out_part,
  output logic [231:0]        cmd_out_data,   // also the partitions' cmd_data
  output logic [1:0]          part_cmd_valid, // [0] south, [1] north

  // FILL WORDS, WEST TO EAST
  input  logic                fill_in_valid,
  input  logic [7:0]          fill_in_mask,
  input  logic [63:0]         fill_in_data,
  output logic                fill_out_valid,
  output logic [7:0]          fill_out_mask,
  output logic [63:0]         fill_out_data,  // also the partitions' fill_data
  output logic [1:0]          part_fill_valid,

  // FETCH REQUESTS WEST, ACKNOWLEDGES EAST
  input  logic [7:0]          fetch_in_valid,
  input  logic [7:0][23:0]    fetch_in_leaf,
  output logic [7:0]          fetch_out_valid,
  output logic [7:0][23:0]    fetch_out_leaf,
  input  logic [1:0]          part_fetch_valid,
  input  logic [1:0][23:0]    part_fetch_leaf,
  input  logic [7:0]          ack_in,
  output logic [7:0]          ack_out,
  output logic [1:0]          part_fetch_ack,

  // HIT RECORDS, WEST TO EAST
  input  logic                hit_in_valid,
  input  logic [75:0]         hit_in_data,
  output logic                hit_in_ready,
  output logic                hit_out_valid,
  output logic [75:0]         hit_out_data,
  input  logic                hit_out_ready,
  input  logic [1:0]          part_hit_valid,
  input  logic [1:0][72:0]    part_hit_data,
  output logic [1:0]          part_hit_credit,

  // STATUS, WEST TO EAST
  input  logic                status_in_idle,
  input  logic [3:0]          status_in_tests,
  input  logic [3:0]          status_in_bundles,
  input  logic [2:0]          status_in_error,
  input  logic [7:0]          status_in_credit,
  output logic                status_out_idle,
  output logic [3:0]          status_out_tests,
  output logic [3:0]          status_out_bundles,
  output logic [2:0]          status_out_error,
  output logic [7:0]          status_out_credit,
  input  logic [1:0]          part_idle,
  input  logic [1:0][2:0]     part_error,
  input  logic [1:0]          part_test_done,
  input  logic [1:0]          part_bundle_issued,
  input  logic [1:0]          part_cmd_credit
);

  localparam logic [2:0] SOUTH = 3'(COLUMN);
  localparam logic [2:0] NORTH = 3'(COLUMN + 4);
  localparam logic [7:0] EAST_OF_NODE = ~((8'h11 << (COLUMN + 1)) - 8'h11);  // partitions in columns east of this one

  // RESET AND CONFIGURATION
  // Each node keeps its own copies for its column, which synthesis would otherwise merge into one
  // register that drives all eight partitions from one place.
  (* keep *)
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
    part_cfg_progress <= cfg_progress;
    part_cfg_flush_idle <= cfg_flush_idle;
  end

  // The flush passes as many registers in this node as a command for this column passes on the
  // spine, one for each node from column 3 westward, so that it reaches the partitions two cycles
  // after the last command that the east column sent them before it, in every column.
  localparam int FLUSH_STAGES = 4 - COLUMN;

  logic [FLUSH_STAGES-1:0][1:0] flush_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_stage <= '0;
    end else begin
      flush_stage[0] <= flush;
      for (int s = 1; s < FLUSH_STAGES; s++) begin
        flush_stage[s] <= flush_stage[s-1];
      end
    end
  end

  assign part_flush_req = flush_stage[FLUSH_STAGES-1];

  // COMMANDS
  logic cmd_clk;

  rbu_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_in_valid),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_out_load <= cmd_in_load;
    cmd_out_part <= cmd_in_part;
    cmd_out_data <= cmd_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_out_valid <= 1'b0;
      part_cmd_valid <= 2'b00;
    end else begin
      cmd_out_valid <= cmd_in_valid && (cmd_in_part[1:0] < SOUTH[1:0]);
      part_cmd_valid[0] <= cmd_in_valid && (cmd_in_part == SOUTH);
      part_cmd_valid[1] <= cmd_in_valid && (cmd_in_part == NORTH);
    end
  end

  // FILL WORDS
  logic fill_clk;

  rbu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_in_valid),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_out_mask <= fill_in_mask;
    fill_out_data <= fill_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_out_valid <= 1'b0;
      part_fill_valid <= 2'b00;
    end else begin
      fill_out_valid <= fill_in_valid && ((fill_in_mask & EAST_OF_NODE) != 8'h00);
      part_fill_valid[0] <= fill_in_valid && fill_in_mask[SOUTH];
      part_fill_valid[1] <= fill_in_valid && fill_in_mask[NORTH];
    end
  end

  // FETCH REQUESTS AND ACKNOWLEDGES
  // Columns west of this node carry neither, so their bits are tied off.
  for (genvar p = 0; p < 8; p++) begin : g_fetch
    if ((p % 4) == COLUMN) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fetch_out_valid[p] <= 1'b0;
          ack_out[p] <= 1'b0;
        end else begin
          fetch_out_valid[p] <= part_fetch_valid[p / 4];
          ack_out[p] <= ack_in[p];
        end
      end

      always_ff @(posedge clk) begin
        fetch_out_leaf[p] <= part_fetch_leaf[p / 4];
      end
    end else if ((p % 4) > COLUMN) begin : g_east
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fetch_out_valid[p] <= 1'b0;
          ack_out[p] <= 1'b0;
        end else begin
          fetch_out_valid[p] <= fetch_in_valid[p];
          ack_out[p] <= ack_in[p];
        end
      end

      always_ff @(posedge clk) begin
        fetch_out_leaf[p] <= fetch_in_leaf[p];
      end
    end else begin : g_west
      assign fetch_out_valid[p] = 1'b0;
      assign fetch_out_leaf[p] = 24'd0;
      assign ack_out[p] = 1'b0;
    end
  end

  assign part_fetch_ack[0] = ack_out[SOUTH];
  assign part_fetch_ack[1] = ack_out[NORTH];

  // HIT QUEUES
  // Each partition queue holds one record for each of its hit credits and takes the partition's
  // hit port straight into flip-flops.
  logic [2:0]       source_valid;   // [0] south, [1] north, [2] west
  logic [2:0][75:0] source_data;
  logic [2:0]       grant;

  for (genvar side = 0; side < 2; side++) begin : g_part_queue
    logic [72:0] head;
    logic        queue_full;

    rbu_fifo #(
      .WIDTH     (73),
      .DEPTH     (rbu_pkg::HIT_CREDITS),
      .LATE_PUSH (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (part_hit_valid[side]),
      .push_data (part_hit_data[side]),
      .pop       (grant[side]),
      .head_data (head),
      .not_empty (source_valid[side]),
      .full      (queue_full)
    );

    assign source_data[side] = {(side == 0) ? SOUTH : NORTH, head};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_hit_credit[side] <= 1'b0;
      end else begin
        part_hit_credit[side] <= grant[side];
      end
    end
  end

  if (COLUMN > 0) begin : g_west_queue
    logic west_full;

    rbu_fifo #(
      .WIDTH (76),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (hit_in_valid),
      .push_data (hit_in_data),
      .pop       (grant[2]),
      .head_data (source_data[2]),
      .not_empty (source_valid[2]),
      .full      (west_full)
    );

    assign hit_in_ready = !west_full;
  end else begin : g_no_west
    assign source_valid[2] = 1'b0;
    assign source_data[2] = 76'd0;
    assign hit_in_ready = 1'b0;
  end

  // ROUND-ROBIN MERGE
  // The source after the last one granted comes first, in the order south, north, west.
  logic [1:0] last_grant;
  logic [1:0] start;

  assign start = (last_grant == 2'd2) ? 2'd0 : last_grant + 2'd1;

  always_comb begin
    grant = 3'b000;
    for (int step = 2; step >= 0; step--) begin
      if (source_valid[(int'(start) + step) % 3]) begin
        grant = 3'b000;
        grant[(int'(start) + step) % 3] = 1'b1;
      end
    end
    if (!hit_out_ready) begin
      grant = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (grant[0]) begin
      last_grant <= 2'd0;
    end else if (grant[1]) begin
      last_grant <= 2'd1;
    end else if (grant[2]) begin
      last_grant <= 2'd2;
    end
  end

  assign hit_out_valid = (grant != 3'b000);
  assign hit_out_data = ({76{grant[0]}} & source_data[0]) | ({76{grant[1]}} & source_data[1]) | ({76{grant[2]}} & source_data[2]);

  // STATUS
  logic [1:0]      idle_q;
  logic [1:0][2:0] error_q;
  logic [1:0]      test_done_q;
  logic [1:0]      bundle_issued_q;
  logic [1:0]      cmd_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 2'b11;
      error_q <= '0;
      test_done_q <= 2'b00;
      bundle_issued_q <= 2'b00;
      cmd_credit_q <= 2'b00;
    end else begin
      idle_q <= part_idle;
      error_q <= part_error;
      test_done_q <= part_test_done;
      bundle_issued_q <= part_bundle_issued;
      cmd_credit_q <= part_cmd_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_out_idle <= 1'b1;
      status_out_tests <= 4'd0;
      status_out_bundles <= 4'd0;
      status_out_error <= 3'd0;
      status_out_credit <= 8'd0;
    end else begin
      status_out_idle <= status_in_idle && idle_q[0] && idle_q[1];
      status_out_tests <= status_in_tests + {3'd0, test_done_q[0]} + {3'd0, test_done_q[1]};
      status_out_bundles <= status_in_bundles + {3'd0, bundle_issued_q[0]} + {3'd0, bundle_issued_q[1]};
      status_out_error <= status_in_error | error_q[0] | error_q[1];
      for (int p = 0; p < 8; p++) begin
        if ((p % 4) == COLUMN) begin
          status_out_credit[p] <= cmd_credit_q[p / 4];
        end else if ((p % 4) < COLUMN) begin
          status_out_credit[p] <= status_in_credit[p];
        end else begin
          status_out_credit[p] <= 1'b0;
        end
      end
    end
  end

endmodule
