// Test sequencer that reads the rays and triangles of the ready bundle and starts one test per TEST_CYCLES.
module rbu_test_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // bundle in the staging memory
  input  logic [1:0]   stage_ready,
  input  logic [4:0]   bundle_count,
  input  logic [4:0]   bundle_triangles,
  input  logic [7:0]   bundle_slot,
  output logic [3:0]   bundle_entry,
  output logic         bundle_next,
  output logic         bundle_release,

  // ray and triangle reads
  output logic         ray_read,
  output logic [7:0]   ray_slot,
  input  logic [191:0] ray_data,
  output logic         stage_read,
  output logic         stage_buffer,
  output logic [6:0]   stage_row,
  input  logic [63:0]  stage_rdata0,
  input  logic [63:0]  stage_rdata1,

  // datapath
  output logic         start,
  output logic [191:0] ray,
  output logic [319:0] triangle,
  input  logic         done,

  // record space
  input  logic         progress_enable,
  input  logic [3:0]   hit_free,
  input  logic         keep_one,       // an end marker waits for one record place
  output logic [1:0]   reserve,

  // oldest test in flight
  output logic         flight_read,
  output logic [7:0]   flight_slot,
  output logic         flight_first,
  output logic         flight_last,
  output logic         flight_progress,

  output logic         busy
);

  localparam int TEST_CYCLES = rbu_pkg::TEST_CYCLES;
  localparam int LATENCY = rbu_pkg::ISECT_LATENCY;
  localparam int FLIGHT = (LATENCY + TEST_CYCLES - 1) / TEST_CYCLES + 1;

  // READ ISSUE
  // Reads for a test begin no earlier than the start of the test before it, because the
  // datapath samples the triangle rows and the held memory outputs in its start cycle.
  logic       issue_active;
  logic       issue_buffer;
  logic [3:0] entry;
  logic [4:0] triangle_index;
  logic [6:0] row;
  logic [2:0] phase;
  logic       armed;            // reads of the next test issued, start pending
  logic       first_read;
  logic       read_now;
  logic       entry_last;
  logic       triangle_last;
  logic [7:0] slot;

  assign entry_last = entry == 4'(bundle_count - 5'd1);
  assign triangle_last = triangle_index == (bundle_triangles - 5'd1);
  assign first_read = issue_active & (phase == 3'd0) & (~armed | start);
  assign read_now = first_read | (issue_active & (phase != 3'd0));
  assign bundle_entry = entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_buffer <= 1'b0;
      entry <= 4'd0;
      triangle_index <= 5'd0;
      row <= 7'd0;
      phase <= 3'd0;
    end else if (!issue_active) begin
      if (stage_ready[issue_buffer]) begin
        issue_active <= 1'b1;
        entry <= 4'd0;
        triangle_index <= 5'd0;
        row <= 7'd0;
        phase <= 3'd0;
      end
    end else if (read_now) begin
      if (phase == 3'd4) begin
        phase <= 3'd0;
        if (triangle_last) begin
          triangle_index <= 5'd0;
          row <= 7'd0;
          entry <= entry + 4'd1;
          if (entry_last) begin
            issue_active <= 1'b0;
            issue_buffer <= ~issue_buffer;
          end
        end else begin
          triangle_index <= triangle_index + 5'd1;
          row <= row + 7'd1;
        end
      end else begin
        phase <= phase + 3'd1;
        row <= row + 7'd1;
      end
    end
  end

  assign bundle_next = read_now & (phase == 3'd4) & triangle_last & entry_last;
  assign stage_read = read_now;
  assign stage_buffer = issue_buffer;
  assign stage_row = row;
  // The ray is read a cycle after the first row, from the slot register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_read <= 1'b0;
    end else begin
      ray_read <= first_read & (triangle_index == 5'd0);
    end
  end

  assign ray_slot = slot;

  // TAG OF THE ARMED TEST
  logic tag_first;
  logic tag_last;
  logic tag_bundle_last;
  logic tag_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (first_read) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      slot <= (triangle_index == 5'd0) ? bundle_slot : slot;
      tag_first <= triangle_index == 5'd0;
      tag_last <= triangle_last;
      tag_bundle_last <= triangle_last & entry_last;
      tag_buffer <= issue_buffer;
    end
  end

  // TRIANGLE ROWS
  // Rows 0 to 3 are kept here, and row 4 stays in the staging memory output until the start.
  logic       capture1_valid;
  logic       capture2_valid;
  logic [2:0] capture1_phase;
  logic [2:0] capture2_phase;
  logic       capture1_buffer;
  logic       capture2_buffer;
  logic [63:0] capture_data;
  logic [3:0][63:0] tri_rows;
  logic       tri_ready;
  logic       tri_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture1_valid <= 1'b0;
      capture2_valid <= 1'b0;
    end else begin
      capture1_valid <= read_now;
      capture2_valid <= capture1_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture1_phase <= phase;
    capture1_buffer <= issue_buffer;
    capture2_phase <= capture1_phase;
    capture2_buffer <= capture1_buffer;
  end

  assign capture_data = capture2_buffer ? stage_rdata1 : stage_rdata0;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        row_clk;
    logic [63:0] row_value;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture2_valid & (capture2_phase == 3'(r))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= capture_data;
    end

    assign tri_rows[r] = row_value;
  end

  assign tri_complete = tri_ready | (capture2_valid & (capture2_phase == 3'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
    end else if (start) begin
      tri_ready <= 1'b0;
    end else if (capture2_valid & (capture2_phase == 3'd4)) begin
      tri_ready <= 1'b1;
    end
  end

  assign triangle = {(tag_buffer ? stage_rdata1 : stage_rdata0), tri_rows};
  assign ray = ray_data;

  // START
  // The last test of an entry can produce a progress record and a final record, so it
  // starts only with space reserved for both.
  logic [3:0] spacing;
  logic       room;
  logic       progress_now;

  assign progress_now = progress_enable & tag_last;
  assign room = ~tag_last | (hit_free >= ({2'd0, progress_now, ~progress_now} + {3'd0, keep_one}));
  assign start = armed & tri_complete & (spacing == 4'd0) & room;
  assign reserve = (start & tag_last) ? (progress_now ? 2'd2 : 2'd1) : 2'd0;
  assign bundle_release = start & tag_bundle_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 4'd0;
    end else if (start) begin
      spacing <= 4'(TEST_CYCLES - 1);
    end else if (spacing != 4'd0) begin
      spacing <= spacing - 4'd1;
    end
  end

  // TESTS IN FLIGHT
  // Oldest first. The hit record of the oldest test is read two cycles before its result.
  logic [FLIGHT-1:0][10:0] flight;
  logic [3:0]  flight_count;
  logic [10:0] flight_new;
  logic [LATENCY-3:0] start_delay;

  assign flight_new = {progress_now, tag_last, tag_first, slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= 4'd0;
    end else begin
      flight_count <= flight_count + 4'(start) - 4'(done);
    end
  end

  for (genvar i = 0; i < FLIGHT; i++) begin : g_flight
    always_ff @(posedge clk) begin
      if (done) begin
        if (start & (flight_count == 4'(i + 1))) begin
          flight[i] <= flight_new;
        end else if (i < FLIGHT - 1) begin
          flight[i] <= flight[(i + 1) % FLIGHT];
        end
      end else if (start & (flight_count == 4'(i))) begin
        flight[i] <= flight_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LATENCY-4:0], start};
    end
  end

  assign flight_read = start_delay[LATENCY-3];
  assign {flight_progress, flight_last, flight_first, flight_slot} = flight[0];

  assign busy = issue_active | armed | (flight_count != 4'd0);

endmodule
