// Two-stage FP32 multiplier with flush to zero and round to nearest even.
module rbu_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int DIGITS = 13;

  function automatic logic [47:0] sum3(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] carry3(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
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
  // The sign extension of every row is folded into the constant bits {~s, s, s} of row 0 and {1, ~s}
  // of the others, and the negation bit of a row is placed in the two free low bits of the next row.
  logic [47:0] partial [DIGITS];

  always_comb begin
    logic [2:0]  code;
    logic        one;
    logic        two;
    logic        negative;
    logic        previous_negative;
    logic [24:0] magnitude;
    logic [24:0] row;

    previous_negative = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      code = b_bits[2*digit+:3];
      one = code[1] ^ code[0];
      two = (code == 3'b011) | (code == 3'b100);
      negative = code[2];
      magnitude = ({25{one}} & a_mant) | ({25{two}} & {a_mant[23:0], 1'b0});
      row = magnitude ^ {25{negative}};
      if (digit == 0) begin
        partial[digit] = 48'({~negative, negative, negative, row});
      end else begin
        partial[digit] = (48'({1'b1, ~negative, row}) << (2 * digit)) | (48'(previous_negative) << (2 * digit - 2));
      end
      previous_negative = negative;
    end
  end

  // STAGE 1: CARRY-SAVE TREE
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] reduced_sum;
  logic [47:0] reduced_carry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = sum3(partial[3*i], partial[3*i+1], partial[3*i+2]);
      level1[2*i+1] = carry3(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    level1[8] = partial[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i] = sum3(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i] = sum3(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = carry3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    reduced_sum = sum3(level4[0], level4[1], level4[2]);
    reduced_carry = carry3(level4[0], level4[1], level4[2]);
  end

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_sum <= reduced_sum;
    s1_carry <= reduced_carry;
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

  logic [22:0] frac;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_biased;

  assign frac = high ? upper[24:2] : upper[23:1];
  assign guard = high ? upper[1] : upper[0];
  assign sticky = low_nonzero | (high & upper[0]);
  assign exp_biased = {1'b0, s1_exp_sum} - 10'd127 + {9'd0, high};

  // STAGE 2: ROUND AND PACK
  logic        increment;
  logic [23:0] rounded;
  logic [9:0]  exp_final;
  logic        underflow;
  logic        overflow;

  assign increment = guard & (sticky | frac[0]);
  assign rounded = {1'b0, frac} + {23'd0, increment};
  assign exp_final = exp_biased + {9'd0, rounded[23]};
  assign underflow = exp_final[9] | (exp_final == 10'd0);
  assign overflow = ~exp_final[9] & (exp_final[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (s1_nan) begin
      product <= 32'h7FC00000;
    end else if (s1_inf | (~s1_zero & overflow)) begin
      product <= {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero | underflow) begin
      product <= {s1_sign, 31'd0};
    end else begin
      product <= {s1_sign, exp_final[7:0], rounded[22:0]};
    end
  end

endmodule
