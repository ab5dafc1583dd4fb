`timescale 1ns/1ps
// Four-state run of rbu_top: no control output unknown in or after reset, and fetches from the north row.
module fourstate_tb;

  localparam int SCAN_CHAINS = rbu_pkg::SCAN_CHAINS;

  // RESET LENGTHS
  // The resets are held low for their minimum lengths, so the run also shows that these
  // lengths clear every control flop, including those behind the registered partition reset.
  localparam realtime MAIN_RESET_TIME = 64.0;     // 64 clk cycles, more than 4 apb_clk cycles
  localparam realtime APB_RESET_TIME = 40.0;      // 4 apb_clk cycles, more than 16 clk cycles

  localparam int POWER_UP_CYCLES = 20;            // clk cycles with unknown state before reset
  localparam int SETTLE_CYCLES = 600;             // clk cycles checked after release
  localparam int APB_TIMEOUT = 200;               // apb_clk cycles
  localparam int RECORD_TIMEOUT = 3000;           // clk cycles
  localparam int FETCH_TIMEOUT = 1000;            // clk cycles from the flush
  localparam int MAX_REPORTS = 20;

  // REGISTER MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMAND = 12'h104;

  // TEST RAY
  localparam logic [15:0] RAY_ID = {5'd0, 3'd5, 8'd17};
  localparam logic [31:0] MAX_DISTANCE = 32'h42C80000;   // 100.0
  localparam logic [23:0] END_MARKER = 24'hFFFFFF;
  localparam logic [31:0] DIRECTION_Z = 32'h3F800000;   // 1.0

  // FETCH CASES
  // One ray in each north-row partition and one in the south row, each with a single reference and
  // flushed alone. Every leaf holds one triangle that the ray meets at 5.0, with the leaf index as
  // its ID. LEAF_BASE stays 0, so the request is {5'd1, index x 32}, one triangle being two beats.
  typedef struct packed {
    logic [15:0] ray;
    logic [23:0] leaf;
    logic [47:0] request;
    logic [95:0] record;
  } fetch_case_t;

  localparam int FETCH_CASES = 5;

  fetch_case_t fetch_cases [FETCH_CASES] = '{
    '{16'h0111, {5'd1, 19'h00011}, 48'h0800_0000_0220, {15'd0, 1'b1, 32'h0000_0011, 32'h40A0_0000, 16'h0111}},
    '{16'h0411, {5'd1, 19'h00014}, 48'h0800_0000_0280, {15'd0, 1'b1, 32'h0000_0014, 32'h40A0_0000, 16'h0411}},
    '{16'h0511, {5'd1, 19'h00010}, 48'h0800_0000_0200, {15'd0, 1'b1, 32'h0000_0010, 32'h40A0_0000, 16'h0511}},
    '{16'h0611, {5'd1, 19'h00016}, 48'h0800_0000_02C0, {15'd0, 1'b1, 32'h0000_0016, 32'h40A0_0000, 16'h0611}},
    '{16'h0711, {5'd1, 19'h00017}, 48'h0800_0000_02E0, {15'd0, 1'b1, 32'h0000_0017, 32'h40A0_0000, 16'h0711}}
  };

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 clk = ~clk;

  // The APB clock is offset, so that none of its edges meets a clk edge.
  initial begin
    #2.25;
    forever #5 apb_clk = ~apb_clk;
  end

  // INPUTS
  logic                   rst_n = 1'b1;
  logic                   apb_rst_n = 1'b1;
  logic                   l1_req_ready = 1'b1;
  logic                   l1_rsp_valid = 1'b0;
  logic [255:0]           l1_rsp_data = '0;
  logic                   nf_in_valid = 1'b0;
  logic [255:0]           nf_in_data = '0;
  logic                   ray_valid = 1'b0;
  logic [239:0]           ray_data = '0;
  logic                   leaf_valid = 1'b0;
  logic [39:0]            leaf_data = '0;
  logic                   hit_ready = 1'b1;
  logic                   apb_sel = 1'b0;
  logic                   apb_enable = 1'b0;
  logic                   apb_write = 1'b0;
  logic [11:0]            apb_addr = '0;
  logic [31:0]            apb_wdata = '0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic                   l1_req_valid;
  logic [47:0]            l1_req_data;
  logic                   l1_rsp_ready;
  logic                   nf_out_valid;
  logic [255:0]           nf_out_data;
  logic                   ray_ready;
  logic                   leaf_ready;
  logic                   hit_valid;
  logic [95:0]            hit_data;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  rbu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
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
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // OUTPUT CHECKS
  // In reset the ready and valid outputs must also be exactly 0.
  bit    check_main = 1'b0;              // clk-domain outputs
  bit    check_apb = 1'b0;               // apb_ready
  bit    check_slverr = 1'b0;
  bit    main_in_reset = 1'b0;
  bit    apb_in_reset = 1'b0;
  string phase = "power-up";
  int    errors = 0;
  int    checks = 0;

  task automatic report(input string name, input logic value, input string rule);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR at %0.3f ns (%s): %s = %b, %s", $realtime, phase, name, value, rule);
    end
  endtask

  task automatic expect_control(input string name, input logic value, input bit in_reset);
    checks++;
    if ($isunknown(value)) begin
      report(name, value, "must be 0 or 1");
    end else if (in_reset && value !== 1'b0) begin
      report(name, value, "must be 0 while its reset is low");
    end
  endtask

  task automatic check_outputs();
    if (check_main) begin
      expect_control("ray_ready", ray_ready, main_in_reset);
      expect_control("leaf_ready", leaf_ready, main_in_reset);
      expect_control("hit_valid", hit_valid, main_in_reset);
      expect_control("l1_req_valid", l1_req_valid, main_in_reset);
      expect_control("l1_rsp_ready", l1_rsp_ready, main_in_reset);
      expect_control("nf_out_valid", nf_out_valid, main_in_reset);
    end
    if (check_apb) begin
      expect_control("apb_ready", apb_ready, apb_in_reset);
    end
    if (check_slverr) begin
      expect_control("apb_slverr", apb_slverr, 1'b0);
    end
  endtask

  // Sampled at every falling clk edge, which falls between the edges of both clocks.
  always @(negedge clk) begin
    check_outputs();
  end

  // SNAPSHOT FILE
  // Every signal of the design is dumped once after release, for the check of internal state.
  string snapshot_file;

  initial begin
    if (!$value$plusargs("snapshot=%s", snapshot_file)) begin
      snapshot_file = "fourstate_snapshot.vcd";
    end
  end

  // PORT MONITORS
  // Transfers are sampled at the falling edge before their rising edge, like the output checks.
  int          cycle = 0;
  logic [47:0] l1_requests [$];
  int          l1_request_cycles [$];
  logic [47:0] l1_unanswered [$];
  logic [95:0] hit_records [$];
  int          hit_cycles [$];

  always @(negedge clk) begin
    cycle++;
    if (l1_req_valid === 1'b1 && l1_req_ready === 1'b1) begin
      l1_requests.push_back(l1_req_data);
      l1_request_cycles.push_back(cycle);
      l1_unanswered.push_back(l1_req_data);
    end
    if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
      hit_records.push_back(hit_data);
      hit_cycles.push_back(cycle);
    end
  end

  // MODEL L1
  function automatic logic [255:0] leaf_beat(input logic [42:0] line);
    logic [511:0] leaf;

    if (line[4:0] > 5'd1) begin
      return '0;
    end
    leaf = '0;
    leaf[95:0] = {32'h40A00000, 32'hBF800000, 32'hBF800000};       // v0 = (-1, -1, 5)
    leaf[191:96] = {32'h0, 32'h0, 32'h40800000};                    // e1 = (4, 0, 0)
    leaf[287:192] = {32'h0, 32'h40800000, 32'h0};                   // e2 = (0, 4, 0)
    leaf[319:288] = {13'd0, line[23:5]};                            // triangle ID
    return leaf[256*line[0] +: 256];
  endfunction

  initial begin
    logic [47:0] request;
    bit          taken;

    forever begin
      @(negedge clk);
      if (l1_unanswered.size() != 0) begin
        request = l1_unanswered.pop_front();
        for (int beat = 0; beat <= int'(request[47:43]); beat++) begin
          l1_rsp_valid = 1'b1;
          l1_rsp_data = leaf_beat(request[42:0] + 43'(beat));
          // Ready is read late in the cycle, after any change that the new valid causes.
          do begin
            #0.25;
            taken = (l1_rsp_ready === 1'b1);
            @(negedge clk);
          end while (!taken);
        end
        l1_rsp_valid = 1'b0;
        l1_rsp_data = '0;
      end
    end
  end

  // PHASES
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fail(input string message);
    $display("OUTPUTS FAIL: %s", message);
    $finish;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;

    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= wdata;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h not completed in %0d apb_clk cycles", address, APB_TIMEOUT));
      end
    end while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic send_ray(input logic [239:0] data);
    int waited;

    @(negedge clk);
    ray_valid = 1'b1;
    ray_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > RECORD_TIMEOUT) begin
        fail("ray load not accepted");
      end
    end while (ray_ready !== 1'b1);
    #0.1;
    ray_valid = 1'b0;
    ray_data = '0;
  endtask

  task automatic send_leaf(input logic [39:0] data, input string name);
    int waited;

    @(negedge clk);
    leaf_valid = 1'b1;
    leaf_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > RECORD_TIMEOUT) begin
        fail($sformatf("%s not accepted", name));
      end
    end while (leaf_ready !== 1'b1);
    #0.1;
    leaf_valid = 1'b0;
    leaf_data = '0;
  endtask

  task automatic fetch_error(input string message);
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  // A ray with one reference, flushed by software, must give its leaf's L1 request and its final record.
  task automatic check_fetch(input fetch_case_t expected);
    logic [31:0] rdata;
    logic        slverr;
    int          flush_cycle;
    logic [47:0] request;
    logic [95:0] record;
    int          request_after;
    int          record_after;

    phase = $sformatf("fetch, partition %0d", expected.ray[10:8]);
    send_ray({MAX_DISTANCE, DIRECTION_Z, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, expected.ray});
    send_leaf({expected.leaf, expected.ray}, "leaf reference");
    send_leaf({END_MARKER, expected.ray}, "end marker");

    flush_cycle = cycle;
    apb_access(1'b1, COMMAND, 32'd1, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("COMMAND write gave slverr %b", slverr));
    end

    // L1 request
    checks++;
    while (l1_requests.size() == 0) begin
      if (cycle - flush_cycle > FETCH_TIMEOUT) begin
        fetch_error($sformatf("no L1 request for ray 0x%04h in %0d clk cycles after the flush", expected.ray,
                              FETCH_TIMEOUT));
        fail($sformatf("no L1 request for ray 0x%04h", expected.ray));
      end
      @(posedge clk);
    end
    request = l1_requests.pop_front();
    request_after = l1_request_cycles.pop_front() - flush_cycle;
    if (request !== expected.request) begin
      fetch_error($sformatf("l1_req_data = %012h, expected %012h", request, expected.request));
    end

    // Final record
    checks++;
    while (hit_records.size() == 0) begin
      if (cycle - flush_cycle > FETCH_TIMEOUT) begin
        fetch_error($sformatf("no final record for ray 0x%04h in %0d clk cycles after the flush", expected.ray,
                              FETCH_TIMEOUT));
        fail($sformatf("no final record for ray 0x%04h", expected.ray));
      end
      @(posedge clk);
    end
    record = hit_records.pop_front();
    record_after = hit_cycles.pop_front() - flush_cycle;
    if (record !== expected.record) begin
      fetch_error($sformatf("hit_data = %024h, expected %024h", record, expected.record));
    end

    $display("partition %0d, ray 0x%04h: L1 request 0x%012h and final record 0x%024h, %0d and %0d clk cycles after the flush",
             expected.ray[10:8], expected.ray, request, record, request_after, record_after);
  endtask

  initial begin
    logic [31:0] rdata;
    logic        slverr;
    realtime     asserted;
    int          waited;

    // POWER-UP
    // Both resets start high, so every flop and memory word is unknown when they fall.
    wait_clk(POWER_UP_CYCLES);
    #0.25;

    // RESET
    phase = "reset";
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    asserted = $realtime;
    main_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    #0.01;
    check_main = 1'b1;
    check_apb = 1'b1;
    check_outputs();

    // apb_slverr has a synchronous reset, so it is checked from the second apb_clk edge of the reset.
    repeat (2) @(posedge apb_clk);
    #0.01;
    check_slverr = 1'b1;

    #(asserted + APB_RESET_TIME - $realtime);
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    #(asserted + MAIN_RESET_TIME - $realtime);
    rst_n = 1'b1;
    main_in_reset = 1'b0;

    // AFTER RELEASE
    phase = "after release";
    wait_clk(SETTLE_CYCLES);
    @(negedge clk);
    $dumpfile(snapshot_file);
    $dumpvars(0, dut);
    #0.2;
    $dumpoff;

    // STATUS READ
    phase = "STATUS read";
    apb_access(1'b0, STATUS, 32'd0, rdata, slverr);
    if ($isunknown(rdata) || $isunknown(slverr)) begin
      $display("ERROR at %0.3f ns (%s): STATUS read gave %h, slverr %b", $realtime, phase, rdata, slverr);
      errors++;
    end
    $display("STATUS read 0x%08h, slverr %b", rdata, slverr);

    // RAY LOAD AND END MARKER
    phase = "ray load";
    apb_access(1'b1, CONTROL, 32'd1, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("CONTROL write gave slverr %b", slverr));
    end
    send_ray({MAX_DISTANCE, DIRECTION_Z, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, RAY_ID});

    phase = "end marker";
    send_leaf({END_MARKER, RAY_ID}, "end marker");

    phase = "final record";
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > RECORD_TIMEOUT) begin
        fail($sformatf("no final record for ray 0x%04h in %0d clk cycles", RAY_ID, RECORD_TIMEOUT));
      end
    end while (hit_valid !== 1'b1);
    if ($isunknown(hit_data)) begin
      $display("ERROR at %0.3f ns (%s): hit_data = %h", $realtime, phase, hit_data);
      errors++;
    end
    $display("final record 0x%024h after %0d clk cycles", hit_data, waited);

    // FETCHES
    // The records and requests seen so far belong to the ray above.
    wait_clk(20);
    l1_requests.delete();
    l1_request_cycles.delete();
    hit_records.delete();
    hit_cycles.delete();
    for (int i = 0; i < FETCH_CASES; i++) begin
      check_fetch(fetch_cases[i]);
    end

    phase = "after traffic";
    wait_clk(200);
    if (l1_requests.size() != 0 || hit_records.size() != 0) begin
      $display("ERROR at %0.3f ns (%s): %0d more L1 requests and %0d more hit records", $realtime, phase,
               l1_requests.size(), hit_records.size());
      errors++;
    end

    if (errors == 0) begin
      $display("OUTPUTS PASS: %0d checks, no control output unknown, every fetch as expected", checks);
    end else begin
      $display("OUTPUTS FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
