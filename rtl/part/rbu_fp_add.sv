// Two-stage FP32 adder with flush to zero and round to nearest even.
module rbu_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE 1: CLASSIFY AND ORDER BY MAGNITUDE
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        a_major;
  logic [31:0] major;
  logic [31:0] minor;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max = a[30:23] == 8'd255;
  assign b_max = b[30:23] == 8'd255;
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_major = a[30:0] >= b[30:0];
  assign major = a_major ? a : b;
  assign minor = a_major ? b : a;
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = a_major ? a_minus_b : b_minus_a;

  // STAGE 1: ALIGN
  // A distance of 27 or more leaves only the sticky bit, so the shift saturates at 31.
  logic        minor_zero;
  logic [23:0] minor_mant;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [26:0] lost;
  logic [26:0] aligned;

  assign minor_zero = a_major ? b_zero : a_zero;
  assign minor_mant = minor_zero ? 24'd0 : {1'b1, minor[22:0]};
  assign shift = distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
  assign shifted = {minor_mant, 3'd0} >> shift;
  assign lost = ~(27'h7FFFFFF << shift) & {minor_mant, 3'd0};
  assign aligned = {shifted[26:1], shifted[0] | (lost != 27'd0)};

  logic [22:0] s1_major;
  logic [26:0] s1_aligned;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_major <= major[22:0];
    s1_aligned <= aligned;
    s1_subtract <= a[31] ^ b[31];
    s1_exp <= major[30:23];
    s1_sign <= major[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b[31];
  end

  // STAGE 2: ADD
  logic [27:0] total;

  assign total = s1_subtract ? {2'b01, s1_major, 3'd0} - {1'b0, s1_aligned}
                             : {2'b01, s1_major, 3'd0} + {1'b0, s1_aligned};

  // STAGE 2: ROUND
  // Only a result with its leading one in bit 27, 26 or 25 can be inexact, so rounding runs beside
  // the leading zero count instead of after the normalizing shift.
  logic [1:0]  position;
  logic [22:0] near_frac;
  logic        guard;
  logic        sticky;
  logic        increment;
  logic [23:0] rounded;
  logic [7:0]  exp_rounded;

  assign position = total[27] ? 2'd2 : total[26] ? 2'd1 : 2'd0;

  always_comb begin
    case (position)
      2'd2: begin
        near_frac = total[26:4];
        guard = total[3];
        sticky = total[2:0] != 3'd0;
      end
      2'd1: begin
        near_frac = total[25:3];
        guard = total[2];
        sticky = total[1:0] != 2'd0;
      end
      default: begin
        near_frac = total[24:2];
        guard = total[1];
        sticky = total[0];
      end
    endcase
  end

  assign increment = guard & (sticky | near_frac[0]);
  assign rounded = {1'b0, near_frac} + {23'd0, increment};
  assign exp_rounded = s1_exp - 8'd1 + {6'd0, position} + {7'd0, rounded[23]};

  // STAGE 2: NORMALIZE
  logic [4:0]  leading;
  logic [26:0] shifted_total;
  logic [7:0]  exp_shifted;
  logic        exact_zero;
  logic        rounding_path;
  logic [1:0]  carry;
  logic [22:0] frac_final;
  logic [7:0]  exp_final;
  logic        underflow;
  logic        overflow;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (total[i+1]) begin
        leading = 5'(26 - i);
      end
    end
  end

  assign shifted_total = total[26:0] << (leading - 5'd1);
  assign exp_shifted = s1_exp + 8'd1 - {3'd0, leading};
  assign exact_zero = total == 28'd0;
  assign rounding_path = total[27] | total[26] | total[25];
  assign frac_final = rounding_path ? rounded[22:0] : shifted_total[25:3];
  assign exp_final = rounding_path ? exp_rounded : exp_shifted;

  // Range checks compare s1_exp with small constants instead of waiting for the exponent sum, so they
  // run beside the leading zero count. A shifted result has leading >= 3 and cannot overflow.
  assign carry = position + {1'b0, rounded[23]};
  assign underflow = rounding_path ? ({2'b00, s1_exp} + {8'd0, carry} <= 10'd1) : ({3'd0, leading} > s1_exp);
  assign overflow = rounding_path & ({2'b00, s1_exp} + {8'd0, carry} >= 10'd256);

  always_ff @(posedge clk) begin
    if (s1_nan) begin
      sum <= 32'h7FC00000;
    end else if (s1_inf) begin
      sum <= {s1_inf_sign, 8'hFF, 23'd0};
    end else if (s1_zero) begin
      sum <= {s1_zero_sign, 31'd0};
    end else if (exact_zero) begin
      sum <= 32'd0;
    end else if (overflow) begin
      sum <= {s1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum <= {s1_sign, 31'd0};
    end else begin
      sum <= {s1_sign, exp_final, frac_final};
    end
  end

endmodule
