// Main-domain registers: configuration copies, ERROR, COMMAND and the counters.
module rbu_main_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TRANSFERS FROM THE APB DOMAIN
  input  logic        xfer_req,       // apb_clk level, acted on at its rising edge
  input  logic        xfer_main,      // main register, else configuration
  input  logic        xfer_write,     // a configuration transfer without write reloads every copy
  input  logic [3:0]  xfer_addr,      // register address [5:2]
  input  logic [4:0]  xfer_wdata,
  input  logic [65:0] xfer_config,    // leaf base, flush idle, unit, progress, enable
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,
  output logic        loaded,
  output logic        idle,

  // CONFIGURATION COPIES
  output logic        cfg_enable,
  output logic        cfg_progress,
  output logic [4:0]  cfg_unit,
  output logic [15:0] cfg_flush_idle,
  output logic [42:0] cfg_leaf_base,
  output logic        flush,

  // EVENTS
  input  logic [1:0]  unit_error,
  input  logic [2:0]  part_error,
  input  logic [3:0]  tests,
  input  logic [3:0]  bundles,
  input  logic        l1_request,
  input  logic [2:0]  merged,
  input  logic        partitions_idle,
  input  logic        commands_in_flight,
  input  logic        fetch_busy
);

  localparam logic [15:0] FLUSH_IDLE_RESET = 16'(rbu_pkg::FLUSH_IDLE_RESET);

  // REQUEST SYNCHRONIZER
  logic request;
  logic act;

  rbu_sync u_req_sync (
    .clk      (clk),
    .data_in  (xfer_req),
    .data_out (request)
  );

  assign act = request && !xfer_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (act) begin
      xfer_ack <= 1'b1;
    end else if (!request) begin
      xfer_ack <= 1'b0;
    end
  end

  // TRANSFER DECODE
  logic reload;
  logic config_write;
  logic main_write;
  logic main_read;
  logic base_write;
  logic base_allowed;

  assign reload = act && !xfer_main && !xfer_write;
  assign config_write = act && !xfer_main && xfer_write;
  assign main_write = act && xfer_main && xfer_write;
  assign main_read = act && xfer_main && !xfer_write;
  assign base_write = config_write && ((xfer_addr == 4'd4) || (xfer_addr == 4'd5));

  // LEAF_BASE changes only while no ray can be loaded and nothing is in flight.
  assign base_allowed = !cfg_enable && idle;

  // CONFIGURATION COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_progress <= 1'b0;
      cfg_unit <= 5'd0;
      cfg_flush_idle <= FLUSH_IDLE_RESET;
      cfg_leaf_base <= 43'd0;
    end else begin
      if (reload) begin
        loaded <= 1'b1;
      end
      if (reload || (config_write && (xfer_addr == 4'd0))) begin
        cfg_enable <= xfer_config[0];
        cfg_progress <= xfer_config[1];
      end
      if (reload || (config_write && (xfer_addr == 4'd2))) begin
        cfg_unit <= xfer_config[6:2];
      end
      if (reload || (config_write && (xfer_addr == 4'd3))) begin
        cfg_flush_idle <= xfer_config[22:7];
      end
      if (reload || (base_write && base_allowed && (xfer_addr == 4'd4))) begin
        cfg_leaf_base[31:0] <= xfer_config[54:23];
      end
      if (reload || (base_write && base_allowed && (xfer_addr == 4'd5))) begin
        cfg_leaf_base[42:32] <= xfer_config[65:55];
      end
    end
  end

  // ERROR AND COMMAND
  logic [4:0] error;
  logic [4:0] error_clear;

  assign error_clear = (main_write && (xfer_addr == 4'd0)) ? xfer_wdata : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 5'd0;
      flush <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | {part_error, unit_error};
      flush <= main_write && (xfer_addr == 4'd1) && xfer_wdata[0];
    end
  end

  // COUNTERS
  logic [31:0] test_count;
  logic [31:0] cycle_count;
  logic [31:0] bundle_count;
  logic [31:0] request_count;
  logic [31:0] merged_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_count <= 32'd0;
      cycle_count <= 32'd0;
      bundle_count <= 32'd0;
      request_count <= 32'd0;
      merged_count <= 32'd0;
    end else begin
      test_count <= test_count + {28'd0, tests};
      cycle_count <= cycle_count + 32'd1;
      bundle_count <= bundle_count + {28'd0, bundles};
      request_count <= request_count + {31'd0, l1_request};
      merged_count <= merged_count + {29'd0, merged};
    end
  end

  // IDLE
  // The partitions' idle and the returned credits reach this point along different paths,
  // so idle is reported only after eight quiet cycles in a row.
  logic       quiet;
  logic [2:0] quiet_count;

  assign quiet = partitions_idle && !commands_in_flight && !fetch_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 3'd7;
      idle <= 1'b1;
    end else if (!quiet) begin
      quiet_count <= 3'd0;
      idle <= 1'b0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end else begin
      idle <= 1'b1;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (xfer_addr)
      4'd0: read_value = {27'd0, error};
      4'd4: read_value = test_count;
      4'd5: read_value = cycle_count;
      4'd6: read_value = bundle_count;
      4'd7: read_value = request_count;
      4'd8: read_value = merged_count;
      default: read_value = 32'd0;
    endcase
  end

  rbu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xfer_rdata <= main_read ? read_value : 32'd0;
    xfer_error <= base_write && !base_allowed;
  end

endmodule
