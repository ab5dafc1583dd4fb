// APB slave: configuration registers, STATUS, INFO and transfers to the main domain.
module rbu_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,       // synchronized APB reset
  input  logic        rst_n,           // raw main reset
  input  logic        test_mode,
  input  logic        scan_en,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // TRANSFERS TO THE MAIN DOMAIN
  output logic        xfer_req,
  output logic        xfer_main,
  output logic        xfer_write,
  output logic [3:0]  xfer_addr,
  output logic [4:0]  xfer_wdata,
  output logic [65:0] xfer_config,
  input  logic        xfer_ack,        // clk domain
  input  logic [31:0] xfer_rdata,      // clk domain, stable while xfer_ack is high
  input  logic        xfer_error,      // clk domain, stable while xfer_ack is high
  input  logic        main_loaded,     // clk domain
  input  logic        main_idle        // clk domain
);

  localparam logic [15:0] FLUSH_IDLE_RESET = 16'(rbu_pkg::FLUSH_IDLE_RESET);
  localparam logic [31:0] INFO = {8'd0, 8'(rbu_pkg::TEST_CYCLES), 8'(rbu_pkg::PARTITIONS), 8'(rbu_pkg::LANES)};

  // SYNCHRONIZERS
  logic main_up;        // main domain out of reset, asserted low at once by rst_n
  logic ack;
  logic loaded;
  logic idle;

  rbu_reset_sync u_main_reset_sync (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (main_up)
  );

  rbu_sync u_ack_sync (
    .clk      (apb_clk),
    .data_in  (xfer_ack),
    .data_out (ack)
  );

  rbu_sync u_loaded_sync (
    .clk      (apb_clk),
    .data_in  (main_loaded),
    .data_out (loaded)
  );

  rbu_sync u_idle_sync (
    .clk      (apb_clk),
    .data_in  (main_idle),
    .data_out (idle)
  );

  // ADDRESS DECODE
  logic access;
  logic is_control;
  logic is_status;
  logic is_unit;
  logic is_flush_idle;
  logic is_base_low;
  logic is_base_high;
  logic is_info;
  logic is_config;
  logic is_main;

  assign access = apb_sel && apb_enable && !apb_ready;
  assign is_control = (apb_addr[11:2] == 10'h000);
  assign is_status = (apb_addr[11:2] == 10'h001);
  assign is_unit = (apb_addr[11:2] == 10'h002);
  assign is_flush_idle = (apb_addr[11:2] == 10'h003);
  assign is_base_low = (apb_addr[11:2] == 10'h004);
  assign is_base_high = (apb_addr[11:2] == 10'h005);
  assign is_info = (apb_addr[11:2] == 10'h006);
  assign is_config = is_control || is_unit || is_flush_idle || is_base_low || is_base_high;
  assign is_main = (apb_addr[11:2] == 10'h040) || (apb_addr[11:2] == 10'h041) || ((apb_addr[11:2] >= 10'h044) && (apb_addr[11:2] <= 10'h048));

  // CONFIGURATION REGISTERS
  logic        enable;
  logic        progress;
  logic [4:0]  unit;
  logic [15:0] flush_idle;
  logic [42:0] leaf_base;
  logic [65:0] config_now;
  logic [65:0] config_written;
  logic [31:0] config_read;

  assign config_now = {leaf_base, flush_idle, unit, progress, enable};

  always_comb begin
    config_written = config_now;
    config_read = 32'd0;
    if (is_control) begin
      config_written[1:0] = apb_wdata[1:0];
      config_read = {30'd0, progress, enable};
    end
    if (is_unit) begin
      config_written[6:2] = apb_wdata[4:0];
      config_read = {27'd0, unit};
    end
    if (is_flush_idle) begin
      config_written[22:7] = apb_wdata[15:0];
      config_read = {16'd0, flush_idle};
    end
    if (is_base_low) begin
      config_written[54:23] = apb_wdata;
      config_read = leaf_base[31:0];
    end
    if (is_base_high) begin
      config_written[65:55] = apb_wdata[10:0];
      config_read = {21'd0, leaf_base[42:32]};
    end
  end

  // TRANSFER CONTROL
  // The transfer registers have no reset: an APB reset during a transfer leaves the main side
  // reading the data that the transfer started with, never reset values.
  logic reload_needed;
  logic can_start;
  logic base_refused;
  logic start_reload;
  logic start_access;
  logic in_reload;
  logic abort;
  logic done;
  logic finish_now;
  logic config_commit;

  assign reload_needed = main_up && !loaded;
  assign can_start = !xfer_req && !ack;
  assign base_refused = (is_base_low || is_base_high) && (enable || !idle);
  assign start_reload = reload_needed && can_start;
  assign start_access = access && !reload_needed && can_start && main_up && (is_main || (is_config && apb_write && !base_refused));
  assign in_reload = !xfer_main && !xfer_write;
  assign abort = xfer_req && !main_up;
  assign done = xfer_req && main_up && ack;

  // Accesses that need no transfer, or that the main domain cannot take while in reset.
  assign finish_now = access && !xfer_req && !(is_main && main_up) && !(is_config && apb_write && main_up && !base_refused);

  assign config_commit = (finish_now && is_config && apb_write && !base_refused)
                       || ((abort || done) && !in_reload && !xfer_main && !(done && xfer_error));

  logic xfer_clk;

  rbu_clock_gate u_xfer_gate (
    .clk         (apb_clk),
    .enable      (start_reload || start_access),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_main <= !start_reload && is_main;
    xfer_write <= !start_reload && apb_write;
    xfer_addr <= apb_addr[5:2];
    xfer_wdata <= apb_wdata[4:0];
    xfer_config <= start_reload ? config_now : config_written;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      xfer_req <= 1'b0;
    end else if (start_reload || start_access) begin
      xfer_req <= 1'b1;
    end else if (abort || done) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      enable <= 1'b0;
      progress <= 1'b0;
      unit <= 5'd0;
      flush_idle <= FLUSH_IDLE_RESET;
      leaf_base <= 43'd0;
    end else if (config_commit) begin
      {leaf_base, flush_idle, unit, progress, enable} <= config_written;
    end
  end

  // STATUS
  logic main_reset;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      main_reset <= 1'b1;
    end else if (!main_up) begin
      main_reset <= 1'b1;
    end else if (finish_now && is_status && apb_write && apb_wdata[8]) begin
      main_reset <= 1'b0;
    end
  end

  // RESPONSE
  logic [31:0] read_now;
  logic        error_now;

  always_comb begin
    read_now = 32'd0;
    error_now = 1'b0;
    if (is_config) begin
      read_now = apb_write ? 32'd0 : config_read;
      error_now = apb_write && base_refused;
    end else if (is_status) begin
      read_now = apb_write ? 32'd0 : {23'd0, main_reset, 6'd0, loaded, idle};
    end else if (is_info) begin
      read_now = apb_write ? 32'd0 : INFO;
    end else begin
      error_now = 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= finish_now || ((abort || done) && !in_reload);
      if (finish_now) begin
        apb_slverr <= error_now;
        apb_rdata <= read_now;
      end else if (abort && !in_reload) begin
        apb_slverr <= xfer_main;
        apb_rdata <= 32'd0;
      end else if (done && !in_reload) begin
        apb_slverr <= xfer_error;
        apb_rdata <= xfer_rdata;
      end
    end
  end

endmodule
