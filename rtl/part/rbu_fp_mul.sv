// Three-stage FP32 multiplier with flush to zero and round to nearest even.
module rbu_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int DIGITS = 13;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVELS = 7;

  // row count after each 3:2 reduction level
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // sign extension constant of the Booth rows
  function automatic logic [47:0] booth_constant();
    logic [47:0] sum;
    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum - (48'd1 << (25 + 2 * i));
    end
    return sum;
  endfunction

  // STAGE 1: CLASSIFY
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [24:0] a_mant;
  logic [26:0] b_bits;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max = a[30:23] == 8'd255;
  assign b_max = b[30:23] == 8'd255;
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_mant = {2'b01, a[22:0]};
  assign b_bits = {3'b001, b[22:0], 1'b0};

  // STAGE 1: BOOTH RADIX-4 PARTIAL PRODUCTS
  logic [47:0] tree [LEVELS+1][ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic [2:0]  code;
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] magnitude;
    logic [24:0] row;

    assign code = b_bits[2*digit+2:2*digit];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b011) | (code == 3'b100);
    assign negative = code[2];
    assign magnitude = ({25{one}} & a_mant) | ({25{two}} & {a_mant[23:0], 1'b0});
    assign row = magnitude ^ {25{negative}};

    assign tree[0][2*digit] = 48'({~negative, row}) << (2 * digit);
    assign tree[0][2*digit+1] = 48'(negative) << (2 * digit);
  end

  assign tree[0][ROWS-1] = booth_constant();

  // STAGE 1: CARRY-SAVE REDUCTION
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int GROUPS = IN_ROWS / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end
  end

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_sum <= tree[LEVELS][0];
    s1_carry <= tree[LEVELS][1];
    s1_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf <= a_inf | b_inf;
    s1_zero <= a_zero | b_zero;
  end

  // STAGE 2: CARRY PROPAGATE AND NORMALIZE
  // The low 22 bits only give a carry and a zero flag, so no sum is formed there.
  logic [22:0] low_carry;
  logic [21:0] low_zero_bits;
  logic        low_nonzero;
  logic [25:0] upper;
  logic        high;

  assign low_carry = {1'b0, s1_sum[21:0]} + {1'b0, s1_carry[21:0]};
  assign low_zero_bits = (s1_sum[21:0] ^ s1_carry[21:0]) ^ {s1_sum[20:0] | s1_carry[20:0], 1'b0};
  assign low_nonzero = low_zero_bits != 22'd0;
  assign upper = s1_sum[47:22] + s1_carry[47:22] + {25'd0, low_carry[22]};
  assign high = upper[25];

  logic [22:0] s2_frac;
  logic        s2_round;
  logic        s2_sticky;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_frac <= high ? upper[24:2] : upper[23:1];
    s2_round <= high ? upper[1] : upper[0];
    s2_sticky <= low_nonzero | (high & upper[0]);
    s2_exp <= {1'b0, s1_exp_sum} - 10'd127 + {9'd0, high};
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // STAGE 3: ROUND AND PACK
  logic        increment;
  logic [23:0] rounded;
  logic [9:0]  exp_final;
  logic        underflow;
  logic        overflow;

  assign increment = s2_round & (s2_sticky | s2_frac[0]);
  assign rounded = {1'b0, s2_frac} + {23'd0, increment};
  assign exp_final = s2_exp + {9'd0, rounded[23]};
  assign underflow = exp_final[9] | (exp_final == 10'd0);
  assign overflow = ~exp_final[9] & (exp_final[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= 32'h7FC00000;
    end else if (s2_inf | (~s2_zero & overflow)) begin
      product <= {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero | underflow) begin
      product <= {s2_sign, 31'd0};
    end else begin
      product <= {s2_sign, exp_final[7:0], rounded[22:0]};
    end
  end

endmodule
