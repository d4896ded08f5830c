// ============================================================================
//  spine_fmul.sv
//  Pipelined binary32 multiplier, four register stages
// ============================================================================

module spine_fmul (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  //  Operand registers
  // --------------------------------------------------------------------------

  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // --------------------------------------------------------------------------
  //  Stage 1: decode and partial products
  // --------------------------------------------------------------------------

  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign exp_a = a_q[30:23];
  assign exp_b = b_q[30:23];
  assign sig_a = {1'b1, a_q[22:0]};
  assign sig_b = {1'b1, b_q[22:0]};

  logic [23:0]       s1_high_high;
  logic [23:0]       s1_high_low;
  logic [23:0]       s1_low_high;
  logic [23:0]       s1_low_low;
  logic signed [9:0] s1_exp;
  logic              s1_sign;
  logic              s1_zero;
  logic              s1_inf;

  always_ff @(posedge clk) begin
    s1_high_high <= sig_a[23:12] * sig_b[23:12];
    s1_high_low  <= sig_a[23:12] * sig_b[11:0];
    s1_low_high  <= sig_a[11:0] * sig_b[23:12];
    s1_low_low   <= sig_a[11:0] * sig_b[11:0];
    s1_exp       <= $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd127;
    s1_sign      <= a_q[31] ^ b_q[31];
    s1_zero      <= (exp_a == 8'd0) || (exp_b == 8'd0);
    s1_inf       <= (exp_a == 8'hFF) || (exp_b == 8'hFF);
  end

  // --------------------------------------------------------------------------
  //  Stage 2: product sum
  // --------------------------------------------------------------------------

  logic [47:0]       s2_product;
  logic signed [9:0] s2_exp;
  logic              s2_sign;
  logic              s2_zero;
  logic              s2_inf;

  always_ff @(posedge clk) begin
    s2_product <= {s1_high_high, 24'd0}
                + {12'd0, s1_high_low, 12'd0}
                + {12'd0, s1_low_high, 12'd0}
                + {24'd0, s1_low_low};
    s2_exp     <= s1_exp;
    s2_sign    <= s1_sign;
    s2_zero    <= s1_zero;
    s2_inf     <= s1_inf;
  end

  // --------------------------------------------------------------------------
  //  Stage 3: normalize and round decision
  // --------------------------------------------------------------------------

  logic [22:0] norm_fraction;
  logic        norm_guard;
  logic        norm_sticky;

  always_comb begin
    if (s2_product[47]) begin
      norm_fraction = s2_product[46:24];
      norm_guard    = s2_product[23];
      norm_sticky   = |s2_product[22:0];
    end else begin
      norm_fraction = s2_product[45:23];
      norm_guard    = s2_product[22];
      norm_sticky   = |s2_product[21:0];
    end
  end

  logic [22:0]       s3_fraction;
  logic              s3_round_up;
  logic signed [9:0] s3_exp;
  logic              s3_sign;
  logic              s3_zero;
  logic              s3_inf;

  always_ff @(posedge clk) begin
    s3_fraction <= norm_fraction;
    s3_round_up <= norm_guard && (norm_sticky || norm_fraction[0]);
    s3_exp      <= s2_product[47] ? s2_exp + 10'sd1 : s2_exp;
    s3_sign     <= s2_sign;
    s3_zero     <= s2_zero;
    s3_inf      <= s2_inf;
  end

  // --------------------------------------------------------------------------
  //  Stage 4: round and pack, captured by the register file
  // --------------------------------------------------------------------------

  logic [23:0]       rounded;
  logic signed [9:0] final_exp;

  assign rounded   = {1'b0, s3_fraction} + {23'd0, s3_round_up};
  assign final_exp = rounded[23] ? s3_exp + 10'sd1 : s3_exp;

  always_comb begin
    if (s3_zero) begin
      result = 32'd0;
    end else if (s3_inf || final_exp >= 10'sd255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (final_exp <= 10'sd0) begin
      result = 32'd0;
    end else begin
      result = {s3_sign, final_exp[7:0], rounded[22:0]};
    end
  end

endmodule
