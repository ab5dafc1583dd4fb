// Moller-Trumbore ray-triangle test on LANES multipliers and LANES adders under a fixed schedule.
module rbu_isect #(
  parameter int LANES = rbu_pkg::LANES,
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [191:0]         ray,
  input  logic [319:0]         triangle,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 done,
  output logic                 hit,
  output logic [31:0]          t,
  output logic [31:0]          tri_id,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int CYCLES = (31 + LANES - 1) / LANES;
  localparam int CONFIG = LANES - 3;

  // SCHEDULE
  // Every test is aligned to a phase counter and then runs a modulo schedule of period CYCLES,
  // so a unit or hold register slot is never claimed by two tests whatever the spacing of starts.
  // One 48-bit row per operation, byte 0 first: unit (0 multiply, 1 add), lane, cycle after the
  // aligned start, source of operand a, source of operand b, negation of b. Row 0 is the last
  // entry of a configuration. Rows follow the interface note: the six p products, px py pz,
  // tx ty tz, the six q products, qx qy qz, then the three products and two sums of det, uu, vv
  // and tt each, then det*x0, 2-y0, x1, det*x1, 2-y1, x2, u, v, t and s.
  // Sources: 0-14 captured ray and triangle words, then the multiplier outputs, adder outputs,
  // hold registers, the constant 2.0 and the seeds. The rows come from a schedule search that
  // minimized hold registers and operand sources.
  localparam int OPERATIONS = 51;
  localparam int WRITE_MAX = 48;
  localparam int SEED_MAX = 2;

  localparam logic [4*OPERATIONS*48-1:0] OP_TABLE = {
    // 6 lanes
    48'h0010141f0401, 48'h0012361c0200, 48'h00122f1c0100, 48'h0012271c0500, 48'h00192e190300, 48'h010f3b170401,
    48'h000f24140000, 48'h00193d110000, 48'h01103b0f0401, 48'h00173c0c0100, 48'h0014190c0201, 48'h0013100a0401,
    48'h001830090500, 48'h00351a070400, 48'h001836070100, 48'h0018120c0101, 48'h000f110a0301, 48'h001831090300,
    48'h001a33070000, 48'h003718070200, 48'h00322f0e0001, 48'h001412080101, 48'h00353a090100, 48'h001832050500,
    48'h00331a050300, 48'h0014190a0201, 48'h001110080401, 48'h001538070500, 48'h002c18050200, 48'h001a2d050100,
    48'h011239070301, 48'h011413050501, 48'h011211050301, 48'h002d32040300, 48'h002c33030000, 48'h002119020500,
    48'h002d1a020400, 48'h002c1a020300, 48'h002118020200, 48'h010802000501, 48'h010701000301, 48'h010600000401,
    48'h011030050001, 48'h01120f030301, 48'h011114030501, 48'h001f1b020100, 48'h000d03000400, 48'h000e03000300,
    48'h000c05000000, 48'h000d05000200, 48'h000e04000500,
    // 5 lanes
    48'h00100f200001, 48'h0031351f0000, 48'h00312b1d0100, 48'h0031301d0000, 48'h00152a190200, 48'h010f38170101,
    48'h001320140000, 48'h00183a110400, 48'h010f380f0401, 48'h0016390c0000, 48'h0027150e0201, 48'h0012310c0101,
    48'h00342e0a0300, 48'h00152c090300, 48'h003735080300, 48'h0034150f0201, 48'h00102a0d0101, 48'h00342f0a0200,
    48'h00332d0a0100, 48'h003736080200, 48'h0032140a0401, 48'h001012080001, 48'h00152c060100, 48'h001430050100,
    48'h00152f050300, 48'h002b150a0201, 48'h001311080101, 48'h001527060300, 48'h002814050200, 48'h002915050400,
    48'h012912070301, 48'h011328070101, 48'h01110f050001, 48'h002918020100, 48'h002816040300, 48'h002716040400,
    48'h002914020400, 48'h002814020200, 48'h002718020000, 48'h010802000001, 48'h010701000401, 48'h013332020201,
    48'h01132d040101, 48'h011013030001, 48'h011211030101, 48'h001d19010400, 48'h000d03000000, 48'h000e03000100,
    48'h000c05000400, 48'h000d05000300, 48'h000e04000200,
    // 4 lanes
    48'h00292a220301, 48'h00282e240100, 48'h00121f1e0100, 48'h00122b1e0000, 48'h0034261b0300, 48'h011135170101,
    48'h001219140200, 48'h003716110300, 48'h0112350f0301, 48'h0013360c0300, 48'h0010280e0001, 48'h00120f0a0201,
    48'h00322f0b0100, 48'h002315070000, 48'h002416070300, 48'h000f140c0301, 48'h0010110a0101, 48'h003229090000,
    48'h001522070100, 48'h001625070200, 48'h0033160b0001, 48'h002d2a090301, 48'h00142d060300, 48'h001630050200,
    48'h001431050100, 48'h002d130a0001, 48'h00120f080001, 48'h002714060200, 48'h002b16050300, 48'h002c14050000,
    48'h010f11060301, 48'h01100f050201, 48'h011211050301, 48'h002c30030000, 48'h002b31030200, 48'h002716020100,
    48'h002c15020000, 48'h002b15020300, 48'h002714020200, 48'h010802000201, 48'h010701000101, 48'h010600000301,
    48'h011011040101, 48'h01120f030301, 48'h011011030101, 48'h002422010100, 48'h002325010200, 48'h000e03000300,
    48'h000c05000000, 48'h000d05000100, 48'h000e04000200,
    // 3 lanes
    48'h00110f230001, 48'h00241a200100, 48'h001a22200000, 48'h001a21200200, 48'h0014231c0100, 48'h010f2e1a0201,
    48'h002315170000, 48'h001230130200, 48'h01112e110001, 48'h002f130e0200, 48'h0029140e0001, 48'h0028110c0201,
    48'h00141a090100, 48'h001d1f080100, 48'h001c1f090200, 48'h0028130f0101, 48'h0021270d0101, 48'h00141b090000,
    48'h00141f070000, 48'h00141e080000, 48'h0026120c0001, 48'h001e100a0001, 48'h001226060000, 48'h001327050100,
    48'h002512070100, 48'h0025140c0101, 48'h001d110a0201, 48'h001222060200, 48'h002413050200, 48'h001220070200,
    48'h011011070201, 48'h011110050201, 48'h010f10060201, 48'h002027040100, 48'h002425040200, 48'h002213020200,
    48'h002012020100, 48'h002426030000, 48'h002227030100, 48'h010802000001, 48'h010701000201, 48'h010600000101,
    48'h011110040001, 48'h010f11030101, 48'h01290f050001, 48'h001c1f010200, 48'h001d1e010100, 48'h000e03000000,
    48'h000c05000200, 48'h000d05000100, 48'h001a1f020000
  };

  // Hold register writes, byte 0 first: register, cycle after the aligned start, source.
  localparam logic [31:0] HOLD_COUNT = 32'h201f1e19;
  localparam logic [31:0] WRITE_COUNT = 32'h29302626;
  localparam logic [4*WRITE_MAX*24-1:0] WRITE_TABLE = {
    // 6 lanes
    24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h22081f,
    24'h0f061e, 24'h111f1e, 24'h21061d, 24'h101f1d, 24'h20061c, 24'h141f1c, 24'h1f061b, 24'h2b1a1b,
    24'h1e061a, 24'h15071a, 24'h251e19, 24'h1b0618, 24'h190218, 24'h100c17, 24'h180217, 24'h1d0616,
    24'h130315, 24'h1c0615, 24'h291a14, 24'h160a14, 24'h0f1413, 24'h090012, 24'h0a0011, 24'h2a1410,
    24'h170e0f, 24'h28140e, 24'h160e0d, 24'h26160c, 24'h15100b, 24'h24180a, 24'h231209, 24'h170c08,
    24'h1a0207, 24'h0b0006, 24'h030005, 24'h0c0004, 24'h0d0003, 24'h050002, 24'h0e0001, 24'h040000,
    // 5 lanes
    24'h14071e, 24'h1e071d, 24'h261e1c, 24'h1d071c, 24'h17091b, 24'h110d1b, 24'h15091a, 24'h06001a,
    24'h100919, 24'h000019, 24'h120b18, 24'h111c18, 24'h231a17, 24'h180217, 24'h212116, 24'h160416,
    24'h1b0716, 24'h102015, 24'h1a0715, 24'h0f0314, 24'h0f2014, 24'h190714, 24'h1c0713, 24'h140213,
    24'h120912, 24'h241812, 24'h110b11, 24'h131411, 24'h100510, 24'h090010, 24'h13050f, 24'h0a000f,
    24'h120d0e, 24'h0b000e, 24'h25170d, 24'h16100c, 24'h16110b, 24'h22130a, 24'h180c09, 24'h201a08,
    24'h1f1307, 24'h160c06, 24'h030005, 24'h0c0004, 24'h0d0003, 24'h050002, 24'h0e0001, 24'h040000,
    // 4 lanes
    24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000,
    24'h000000, 24'h000000, 24'h14191d, 24'h12091c, 24'h16081b, 24'h16021a, 24'h140219, 24'h162418,
    24'h170818, 24'h1b2417, 24'h212017, 24'h110816, 24'h110916, 24'h150216, 24'h090015, 24'h1d1d14,
    24'h0a0014, 24'h100813, 24'h102113, 24'h180812, 24'h0f2112, 24'h150c11, 24'h121e11, 24'h0b0010,
    24'h12140f, 24'h03000e, 24'h0c000d, 24'h0d000c, 24'h04000b, 24'h20180a, 24'h131009, 24'h1e1608,
    24'h160e07, 24'h1c1506, 24'h130d05, 24'h1a1c04, 24'h191403, 24'h130c02, 24'h050001, 24'h0e0000,
    // 3 lanes
    24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000, 24'h000000,
    24'h000000, 24'h000000, 24'h162418, 24'h102317, 24'h0f2316, 24'h112315, 24'h100c14, 24'h100314,
    24'h100b13, 24'h0f0c13, 24'h0f0b12, 24'h140212, 24'h0f0911, 24'h120211, 24'h110910, 24'h130210,
    24'h191b0f, 24'h0a000f, 24'h11160e, 24'h181c0d, 24'h0b000d, 24'h0f0a0c, 24'h17190c, 24'h09000b,
    24'h14070a, 24'h14080a, 24'h04000a, 24'h100809, 24'h030009, 24'h110808, 24'h0d0008, 24'h0c0007,
    24'h050006, 24'h101f05, 24'h0e0005, 24'h121004, 24'h131103, 24'h120e02, 24'h151901, 24'h130e00
  };

  // Seeds, one byte each: source of the determinant.
  localparam logic [31:0] SEED_COUNT = 32'h02020202;
  localparam logic [4*SEED_MAX*8-1:0] SEED_TABLE = {16'h2317, 16'h1f16, 16'h1913, 16'h1513};

  // Hit rule, byte 0 first: cycle, then the sources of det, u, v, s and t.
  localparam logic [4*48-1:0] FINAL_TABLE = {48'h391938373421, 48'h0f142e2d2f22, 48'h102f2a292e27, 48'h2c122b2a2d25};

  // table fields of this configuration
  function automatic int op_field(int index, int field);
    return int'(OP_TABLE[((CONFIG*OPERATIONS+index)*6+field)*8+:8]);
  endfunction

  function automatic int write_field(int index, int field);
    return int'(WRITE_TABLE[((CONFIG*WRITE_MAX+index)*3+field)*8+:8]);
  endfunction

  function automatic int final_field(int field);
    return int'(FINAL_TABLE[(CONFIG*6+field)*8+:8]);
  endfunction

  localparam int HOLDS = int'(HOLD_COUNT[CONFIG*8+:8]);
  localparam int WRITES = int'(WRITE_COUNT[CONFIG*8+:8]);
  localparam int SEEDS = int'(SEED_COUNT[CONFIG*8+:8]);
  localparam int FINAL_CYCLE = final_field(0);
  localparam int LATENCY = FINAL_CYCLE + CYCLES + 1;   // worst alignment wait included
  localparam int MUL_BASE = 15;
  localparam int ADD_BASE = MUL_BASE + LANES;
  localparam int HOLD_BASE = ADD_BASE + LANES;
  localparam int TWO_SOURCE = HOLD_BASE + HOLDS;
  localparam int SEED_BASE = TWO_SOURCE + 1;
  localparam int SOURCES = SEED_BASE + SEEDS;
  localparam int PASS_STAGES = (LATENCY - 2 + CYCLES) / CYCLES;

  // The package constant must follow this schedule.
  if (LANES == rbu_pkg::LANES) begin : g_latency_check
    initial assert (LATENCY == rbu_pkg::ISECT_LATENCY);
  end

  // CONTROL
  logic [$clog2(CYCLES)-1:0] phase;
  logic                      pending;
  logic                      aligned;
  logic [FINAL_CYCLE:0]      step;       // a test is i cycles past its aligned start
  logic [LATENCY-2:0]        issued;     // a test started i + 1 cycles ago

  assign aligned = pending & (phase == '0);
  assign step[0] = aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      pending <= 1'b0;
      step[FINAL_CYCLE:1] <= '0;
      issued <= '0;
      done <= 1'b0;
    end else begin
      phase <= (int'(phase) == CYCLES - 1) ? '0 : phase + 1'b1;
      pending <= start | (pending & ~aligned);
      step[FINAL_CYCLE:1] <= step[FINAL_CYCLE-1:0];
      issued <= {issued[LATENCY-3:0], start};
      done <= issued[LATENCY-2];
    end
  end

  // CAPTURE
  // The ray and triangle words wait here for the aligned start, which is at most CYCLES cycles away.
  logic [31:0] captured [15];

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 6; i++) begin
        captured[i] <= ray[32*i+:32];
      end
      for (int i = 0; i < 9; i++) begin
        captured[6+i] <= triangle[32*i+:32];
      end
    end
  end

  // TRIANGLE ID AND TAG
  logic [31:0]          id_stage [PASS_STAGES];
  logic [TAG_WIDTH-1:0] tag_stage [PASS_STAGES];

  always_ff @(posedge clk) begin
    if (start) begin
      id_stage[0] <= triangle[319:288];
      tag_stage[0] <= tag_in;
    end
    for (int i = 1; i < PASS_STAGES; i++) begin
      if (issued[CYCLES*i-1]) begin
        id_stage[i] <= id_stage[i-1];
        tag_stage[i] <= tag_stage[i-1];
      end
    end
    if (issued[LATENCY-2]) begin
      tri_id <= id_stage[PASS_STAGES-1];
      tag_out <= tag_stage[PASS_STAGES-1];
    end
  end

  // SOURCES
  logic [31:0] source [SOURCES];
  logic [31:0] mul_out [LANES];
  logic [31:0] add_out [LANES];
  logic [31:0] hold [HOLDS];

  for (genvar i = 0; i < 15; i++) begin : g_captured
    assign source[i] = captured[i];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_unit_source
    assign source[MUL_BASE+k] = mul_out[k];
    assign source[ADD_BASE+k] = add_out[k];
  end

  for (genvar r = 0; r < HOLDS; r++) begin : g_hold_source
    assign source[HOLD_BASE+r] = hold[r];
  end

  assign source[TWO_SOURCE] = 32'h40000000;

  for (genvar s = 0; s < SEEDS; s++) begin : g_seed
    rbu_isect_seed u_seed (
      .det  (source[SEED_TABLE[(CONFIG*SEED_MAX+s)*8+:8]]),
      .seed (source[SEED_BASE+s])
    );
  end

  // OPERAND SELECT
  // Each source is gated by the OR of the schedule steps that read it on a port, found at elaboration.
  function automatic logic [FINAL_CYCLE:0] select_mask(int unit, int lane, int port, int index);
    logic [FINAL_CYCLE:0] mask;
    mask = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (op_field(i, 0) == unit && op_field(i, 1) == lane) begin
        if ((port < 2 && op_field(i, 3 + port) == index) || (port == 2 && op_field(i, 5) == 1)) begin
          mask[op_field(i, 2)] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [FINAL_CYCLE:0] write_mask(int register, int index);
    logic [FINAL_CYCLE:0] mask;
    mask = '0;
    for (int w = 0; w < WRITES; w++) begin
      if (write_field(w, 0) == register && write_field(w, 2) == index) begin
        mask[write_field(w, 1)] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [31:0] operand [2][LANES][2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      for (genvar port = 0; port < 2; port++) begin : g_port
        logic [31:0] term [SOURCES];
        for (genvar index = 0; index < SOURCES; index++) begin : g_source
          localparam logic [FINAL_CYCLE:0] MASK = select_mask(unit, k, port, index);
          if (MASK != '0) begin : g_used
            assign term[index] = {32{(step & MASK) != '0}} & source[index];
          end else begin : g_unused
            assign term[index] = '0;
          end
        end
        always_comb begin
          operand[unit][k][port] = '0;
          for (int index = 0; index < SOURCES; index++) begin
            operand[unit][k][port] = operand[unit][k][port] | term[index];
          end
        end
      end
    end
  end

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [31:0] mul_a;
    logic [31:0] mul_b;
    logic [31:0] add_a;
    logic [31:0] add_b;

    localparam logic [FINAL_CYCLE:0] NEGATE = select_mask(1, k, 2, 0);

    assign mul_a = operand[0][k][0];
    assign mul_b = operand[0][k][1];
    assign add_a = operand[1][k][0];
    assign add_b = operand[1][k][1] ^ {(step & NEGATE) != '0, 31'd0};

    rbu_fp_mul u_mul (
      .clk     (clk),
      .a       (mul_a),
      .b       (mul_b),
      .product (mul_out[k])
    );

    rbu_fp_add u_add (
      .clk (clk),
      .a   (add_a),
      .b   (add_b),
      .sum (add_out[k])
    );
  end

  // HOLD REGISTERS
  for (genvar r = 0; r < HOLDS; r++) begin : g_hold
    logic [31:0] term [SOURCES];
    logic [SOURCES-1:0] loads;
    logic [31:0] value;

    for (genvar index = 0; index < SOURCES; index++) begin : g_source
      localparam logic [FINAL_CYCLE:0] MASK = write_mask(r, index);
      if (MASK != '0) begin : g_used
        assign loads[index] = (step & MASK) != '0;
      end else begin : g_unused
        assign loads[index] = 1'b0;
      end
      assign term[index] = {32{loads[index]}} & source[index];
    end

    always_comb begin
      value = '0;
      for (int index = 0; index < SOURCES; index++) begin
        value = value | term[index];
      end
    end

    always_ff @(posedge clk) begin
      if (loads != '0) begin
        hold[r] <= value;
      end
    end
  end

  // HIT RULE
  // A NaN in u or v makes s the canonical NaN, which fails the s test, so u and v need only a sign check.
  logic [31:0] det;
  logic [31:0] u;
  logic [31:0] v;
  logic [31:0] s;
  logic [31:0] distance;
  logic        det_valid;
  logic        u_valid;
  logic        v_valid;
  logic        s_valid;
  logic        distance_valid;

  assign det = source[final_field(1)];
  assign u = source[final_field(2)];
  assign v = source[final_field(3)];
  assign s = source[final_field(4)];
  assign distance = source[final_field(5)];
  assign det_valid = (det[30:23] != 8'd0) & (det[30:23] != 8'd255);
  assign u_valid = ~u[31] | (u[30:23] == 8'd0);
  assign v_valid = ~v[31] | (v[30:23] == 8'd0);
  assign s_valid = s[31] | (s[30:0] <= 31'h3F800000);
  assign distance_valid = ~distance[31] & (distance[30:23] != 8'd0) & (distance[30:23] != 8'd255);

  always_ff @(posedge clk) begin
    if (step[FINAL_CYCLE]) begin
      hit <= det_valid & u_valid & v_valid & s_valid & distance_valid;
      t <= distance;
    end
  end

endmodule
