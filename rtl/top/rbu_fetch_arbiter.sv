// Fetch arbiter: one pending leaf fetch per partition, merged into L1 requests.
module rbu_fetch_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [42:0]     leaf_base,

  // PARTITION FETCHES
  input  logic [7:0]      fetch_valid,
  input  logic [7:0][23:0] fetch_leaf,
  output logic [7:0]      fetch_ack,

  // ISSUED REQUESTS
  output logic            request_push,
  output logic [47:0]     request_data,
  input  logic            request_full,   // L1 port stage
  output logic [7:0]      request_mask,
  output logic [4:0]      request_beats,  // beats minus one
  input  logic            request_done,

  // STATUS
  output logic            busy,
  output logic [2:0]      merged
);

  // A partition's fetch_valid still shows the acknowledged fetch for a spine and partition round trip,
  // so each partition is ignored for this many cycles after its acknowledge. The round trip to
  // column 3 is ten cycles when the partition drops fetch_valid one cycle after its port register.
  localparam logic [3:0] HOLDOFF = 4'd15;

  // PENDING FETCHES
  logic [3:0] holdoff [8];
  logic [7:0] pending;
  logic       grant;
  logic [7:0] join_mask;

  for (genvar p = 0; p < 8; p++) begin : g_pending
    assign pending[p] = fetch_valid[p] && (holdoff[p] == 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holdoff[p] <= 4'd0;
      end else if (grant && join_mask[p]) begin
        holdoff[p] <= HOLDOFF;
      end else if (holdoff[p] != 4'd0) begin
        holdoff[p] <= holdoff[p] - 4'd1;
      end
    end
  end

  // ROUND-ROBIN PICK
  // The pick is registered and checked again at the grant, which keeps the leaf compare off the
  // round-robin path.
  logic [2:0]  last_pick;
  logic [2:0]  pick;
  logic        pick_valid;
  logic [2:0]  pick_q;
  logic        pick_valid_q;
  logic [23:0] pick_leaf_q;

  always_comb begin
    pick = last_pick;
    pick_valid = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (pending[last_pick + 3'(k)]) begin
        pick = last_pick + 3'(k);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_valid && !grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= pick;
    pick_leaf_q <= fetch_leaf[pick];
  end

  for (genvar p = 0; p < 8; p++) begin : g_join
    assign join_mask[p] = pending[p] && (fetch_leaf[p] == pick_leaf_q);
  end

  // GRANT
  // A request counts as outstanding from its grant, so the ones still waiting in the L1 port stage are
  // held to the limit of four as well.
  logic [2:0]  outstanding;
  logic        grant_valid;
  logic [23:0] grant_leaf;
  logic [7:0]  grant_mask;
  logic        advance;

  assign grant = pick_valid_q && pending[pick_q] && !grant_valid && (outstanding < 3'd4);
  assign advance = grant_valid && !request_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 3'd7;
      grant_valid <= 1'b0;
      fetch_ack <= 8'd0;
      outstanding <= 3'd0;
    end else begin
      if (grant) begin
        last_pick <= pick_q;
      end
      if (grant) begin
        grant_valid <= 1'b1;
      end else if (advance) begin
        grant_valid <= 1'b0;
      end
      fetch_ack <= grant ? join_mask : 8'd0;
      if (grant && !request_done) begin
        outstanding <= outstanding + 3'd1;
      end else if (request_done && !grant) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_leaf <= pick_leaf_q;
      grant_mask <= join_mask;
    end
  end

  // REQUEST WORD
  // A leaf of n triangles is ceil(5n/4) beats, sent as the beat count minus one.
  logic [6:0]  beat_sum;
  logic [4:0]  beats;
  logic [42:0] line_address;

  assign beat_sum = {grant_leaf[23:19], 2'b00} + {2'b00, grant_leaf[23:19]} - 7'd1;
  assign beats = beat_sum[6:2];
  assign line_address = leaf_base + {19'd0, grant_leaf[18:0], 5'd0};

  assign request_push = advance;
  assign request_data = {beats, line_address};
  assign request_mask = grant_mask;
  assign request_beats = beats;

  // STATUS
  logic [3:0] ack_count;

  always_comb begin
    ack_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      ack_count = ack_count + {3'd0, fetch_ack[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      merged <= 3'd0;
    end else begin
      busy <= (outstanding != 3'd0);
      merged <= (ack_count == 4'd0) ? 3'd0 : 3'(ack_count - 4'd1);
    end
  end

endmodule
