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

  // STAGE 1: ALIGN AND ADD
  // A distance of 27 or more leaves only the sticky bit, so the shift saturates at 31.
  logic [23:0] minor_mant;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [26:0] lost;
  logic [26:0] aligned;
  logic        subtract;
  logic [27:0] total;

  assign minor_mant = {~(a_major ? b_zero : a_zero), minor[22:0]};
  assign shift = distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
  assign shifted = {minor_mant, 3'd0} >> shift;
  assign lost = ~(27'h7FFFFFF >> shift) & {minor_mant, 3'd0};
  assign aligned = {shifted[26:1], shifted[0] | (lost != 27'd0)};
  assign subtract = a[31] ^ b[31];
  assign total = subtract ? {1'b0, 1'b1, major[22:0], 3'd0} - {1'b0, aligned}
                          : {1'b0, 1'b1, major[22:0], 3'd0} + {1'b0, aligned};

  logic [27:0] s1_total;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_total <= total;
    s1_exp <= major[30:23];
    s1_sign <= major[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b[31];
  end

  // STAGE 2: NORMALIZE
  logic [4:0]  leading;
  logic [27:0] normal;
  logic        exact_zero;
  logic [9:0]  exp_normal;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (s1_total[i+1]) begin
        leading = 5'(26 - i);
      end
    end
  end

  assign normal = s1_total << leading;
  assign exact_zero = s1_total == 28'd0;
  assign exp_normal = {2'b00, s1_exp} + 10'd1 - {5'd0, leading};

  // STAGE 2: ROUND AND PACK
  logic        increment;
  logic [23:0] rounded;
  logic [9:0]  exp_final;
  logic        underflow;
  logic        overflow;

  assign increment = normal[3] & ((normal[2:0] != 3'd0) | normal[4]);
  assign rounded = {1'b0, normal[26:4]} + {23'd0, increment};
  assign exp_final = exp_normal + {9'd0, rounded[23]};
  assign underflow = exp_final[9] | (exp_final == 10'd0);
  assign overflow = ~exp_final[9] & (exp_final[8:0] >= 9'd255);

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
      sum <= {s1_sign, exp_final[7:0], rounded[22:0]};
    end
  end

endmodule
