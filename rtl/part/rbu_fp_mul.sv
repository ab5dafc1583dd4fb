// Two-stage FP32 multiplier with flush to zero and round to nearest even.
module rbu_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int DIGITS = 13;
  localparam int COLUMNS = 48;
  localparam int ROWS = 2 * DIGITS;
  localparam int STAGES = 6;
  localparam int DEPTH = 16;
  localparam logic [47:0] BOOTH_CONSTANT = 48'h555556000000;   // minus the sum of 2^(25+2i)

  // bits of matrix row r: Booth rows, negation bits, then the constant
  function automatic logic [47:0] row_cover(int r);
    if (r < DIGITS) begin
      return 48'h3FFFFFF << (2 * r);
    end else if (r < ROWS - 1) begin
      return 48'd1 << (2 * (r - DIGITS));
    end
    return BOOTH_CONSTANT;
  endfunction

  function automatic logic row_bit(int r, int column);
    logic [47:0] bits;
    bits = row_cover(r);
    return bits[column];
  endfunction

  function automatic int row_position(int r, int column);
    int count;
    count = 0;
    for (int i = 0; i < r; i++) begin
      count += int'(row_bit(i, column));
    end
    return count;
  endfunction

  function automatic int dadda_target(int stage);
    int target;
    target = 2;
    for (int i = stage; i < STAGES - 1; i++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // Dadda plan, eight bits for each of height, full adders and half adders of a column at a stage
  localparam int PLAN_BITS = (STAGES + 1) * COLUMNS * 24;

  function automatic logic [PLAN_BITS-1:0] dadda_plan();
    logic [PLAN_BITS-1:0] result;
    int                   height [COLUMNS];
    int                   full [COLUMNS];
    int                   half [COLUMNS];
    int                   excess;
    result = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      height[c] = 0;
      for (int r = 0; r < ROWS; r++) begin
        height[c] += int'(row_bit(r, c));
      end
    end
    for (int s = 0; s <= STAGES; s++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        excess = height[c] - (s < STAGES ? dadda_target(s) : height[c]);
        if (c > 0) begin
          excess += full[c-1] + half[c-1];
        end
        full[c] = excess > 0 ? excess / 2 : 0;
        half[c] = excess > 0 ? excess % 2 : 0;
        result[(s*COLUMNS+c)*24+:8] = 8'(height[c]);
        result[(s*COLUMNS+c)*24+8+:8] = 8'(full[c]);
        result[(s*COLUMNS+c)*24+16+:8] = 8'(half[c]);
      end
      for (int c = COLUMNS - 1; c >= 0; c--) begin
        height[c] = height[c] - 2 * full[c] - half[c];
        if (c > 0) begin
          height[c] += full[c-1] + half[c-1];
        end
      end
    end
    return result;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = dadda_plan();

  function automatic int plan(int kind, int stage, int column);
    return int'(PLAN[(stage*COLUMNS+column)*24+8*kind+:8]);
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
  logic [47:0]      matrix [ROWS];
  logic [DEPTH-1:0] bits [STAGES+1][COLUMNS];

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
    assign matrix[digit] = 48'({~negative, row}) << (2 * digit);
    if (digit < DIGITS - 1) begin : g_negative
      assign matrix[DIGITS+digit] = 48'(negative) << (2 * digit);
    end
  end

  assign matrix[ROWS-1] = BOOTH_CONSTANT;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (row_bit(r, column)) begin : g_bit
        assign bits[0][column][row_position(r, column)] = matrix[r][column];
      end
    end
  end

  // STAGE 1: DADDA REDUCTION
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int HEIGHT = plan(0, stage, column);
      localparam int FULL = plan(1, stage, column);
      localparam int HALF = plan(2, stage, column);
      localparam int FULL_IN = column > 0 ? plan(1, stage, column - 1) : 0;
      localparam int HALF_IN = column > 0 ? plan(2, stage, column - 1) : 0;
      localparam int CARRY_BASE = FULL + HALF;
      localparam int PASS_BASE = CARRY_BASE + FULL_IN + HALF_IN;
      localparam int USED = 3 * FULL + 2 * HALF;

      logic [DEPTH-1:0] own;
      logic [DEPTH-1:0] previous;

      assign own = bits[stage][column];
      if (column > 0) begin : g_previous
        assign previous = bits[stage][column-1];
      end else begin : g_first
        assign previous = '0;
      end

      for (genvar k = 0; k < FULL; k++) begin : g_full_sum
        assign bits[stage+1][column][k] = own[3*k] ^ own[3*k+1] ^ own[3*k+2];
      end
      for (genvar k = 0; k < HALF; k++) begin : g_half_sum
        assign bits[stage+1][column][FULL+k] = own[3*FULL] ^ own[3*FULL+1];
      end
      for (genvar k = 0; k < FULL_IN; k++) begin : g_full_carry
        assign bits[stage+1][column][CARRY_BASE+k] = (previous[3*k] & previous[3*k+1]) | (previous[3*k] & previous[3*k+2]) | (previous[3*k+1] & previous[3*k+2]);
      end
      for (genvar k = 0; k < HALF_IN; k++) begin : g_half_carry
        assign bits[stage+1][column][CARRY_BASE+FULL_IN+k] = previous[3*FULL_IN] & previous[3*FULL_IN+1];
      end
      for (genvar k = USED; k < HEIGHT; k++) begin : g_pass
        assign bits[stage+1][column][PASS_BASE+k-USED] = own[k];
      end
    end
  end

  logic [47:0] reduced_sum;
  logic [47:0] reduced_carry;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_final
    localparam int HEIGHT = plan(0, STAGES, column);
    assign reduced_sum[column] = bits[STAGES][column][0];
    if (HEIGHT > 1) begin : g_two
      assign reduced_carry[column] = bits[STAGES][column][1];
    end else begin : g_one
      assign reduced_carry[column] = 1'b0;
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
