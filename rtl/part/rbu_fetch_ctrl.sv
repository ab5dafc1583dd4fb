// Leaf fetch requests and the fill of the two triangle staging memories.
module rbu_fetch_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // issue queue
  input  logic        bundle_waiting,
  input  logic [23:0] bundle_leaf,
  output logic        bundle_fetched,

  // fetch port
  output logic        fetch_valid,
  output logic [23:0] fetch_leaf,
  input  logic        fetch_ack,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,

  // test sequencer
  input  logic        stage_read,
  input  logic        stage_buffer,
  input  logic [6:0]  stage_row,
  output logic [63:0] stage_rdata0,
  output logic [63:0] stage_rdata1,
  output logic [1:0]  stage_ready,
  input  logic        stage_release,

  output logic        busy
);

  logic [1:0]      filling;
  logic [1:0][6:0] last_row;
  logic            request_buffer;
  logic            fill_buffer;
  logic            release_buffer;
  logic [6:0]      fill_row;
  logic            request;
  logic [7:0]      beats_x4;
  logic            fill_last;

  // REQUEST
  // The buffer is reserved when the request is made. Four fill words per beat,
  // ceil(5n/4) beats for n triangles.
  assign request = bundle_waiting & ~fetch_valid & ~filling[request_buffer] & ~stage_ready[request_buffer];
  assign beats_x4 = ((8'(bundle_leaf[23:19]) * 8'd5) + 8'd3) & 8'hFC;
  assign bundle_fetched = request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      request_buffer <= 1'b0;
    end else if (request) begin
      fetch_valid <= 1'b1;
      request_buffer <= ~request_buffer;
    end else if (fetch_ack) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      fetch_leaf <= bundle_leaf;
      last_row[request_buffer] <= 7'(beats_x4 - 8'd1);
    end
  end

  // FILL
  assign fill_last = fill_row == last_row[fill_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 2'b00;
      stage_ready <= 2'b00;
      fill_buffer <= 1'b0;
      release_buffer <= 1'b0;
      fill_row <= 7'd0;
    end else begin
      if (request) begin
        filling[request_buffer] <= 1'b1;
      end
      if (fill_valid) begin
        if (fill_last) begin
          filling[fill_buffer] <= 1'b0;
          stage_ready[fill_buffer] <= 1'b1;
          fill_buffer <= ~fill_buffer;
          fill_row <= 7'd0;
        end else begin
          fill_row <= fill_row + 7'd1;
        end
      end
      if (stage_release) begin
        stage_ready[release_buffer] <= 1'b0;
        release_buffer <= ~release_buffer;
      end
    end
  end

  // STAGING MEMORIES
  // A buffer is written only while filling and read only while ready, so the two never meet.
  logic [1:0][63:0] stage_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic       write;
    logic       read;
    logic [6:0] addr;

    assign write = fill_valid & (fill_buffer == 1'(b));
    assign read = stage_read & (stage_buffer == 1'(b));
    assign addr = write ? fill_row : stage_row;

    rbu_ram_128x64 u_stage (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (addr),
      .wdata (fill_data),
      .rdata (stage_rdata[b])
    );
  end

  assign stage_rdata0 = stage_rdata[0];
  assign stage_rdata1 = stage_rdata[1];

  assign busy = fetch_valid | (|filling) | (|stage_ready);

endmodule
