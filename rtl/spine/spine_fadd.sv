// ============================================================================
//  spine_fadd.sv
//  Pipelined binary32 adder, five register stages
// ============================================================================

module spine_fadd (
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
  //  Stage 1: order by magnitude
  // --------------------------------------------------------------------------

  logic        normal_a;
  logic        normal_b;
  logic        inf_a;
  logic        inf_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        swap;
  logic [30:0] magnitude_big;
  logic [30:0] magnitude_small;

  assign normal_a        = a_q[30:23] != 8'd0;
  assign normal_b        = b_q[30:23] != 8'd0;
  assign inf_a           = a_q[30:23] == 8'hFF;
  assign inf_b           = b_q[30:23] == 8'hFF;
  assign magnitude_a     = {a_q[30:23], a_q[22:0] & {23{normal_a}}};
  assign magnitude_b     = {b_q[30:23], b_q[22:0] & {23{normal_b}}};
  assign swap            = magnitude_b > magnitude_a;
  assign magnitude_big   = swap ? magnitude_b : magnitude_a;
  assign magnitude_small = swap ? magnitude_a : magnitude_b;

  logic [23:0] s1_sig_big;
  logic [23:0] s1_sig_small;
  logic [7:0]  s1_exp_big;
  logic [7:0]  s1_shift;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_inf;
  logic        s1_cancel;

  always_ff @(posedge clk) begin
    s1_sig_big   <= {magnitude_big[30:23] != 8'd0, magnitude_big[22:0]};
    s1_sig_small <= {magnitude_small[30:23] != 8'd0, magnitude_small[22:0]};
    s1_exp_big   <= magnitude_big[30:23];
    s1_shift     <= magnitude_big[30:23] - magnitude_small[30:23];
    s1_sign      <= swap ? b_q[31] : a_q[31];
    s1_subtract  <= a_q[31] ^ b_q[31];
    s1_inf       <= inf_a || inf_b;
    s1_cancel    <= inf_a && inf_b && (a_q[31] ^ b_q[31]);
  end

  // --------------------------------------------------------------------------
  //  Stage 2: align the smaller operand
  // --------------------------------------------------------------------------

  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic        small_lost;

  assign small_wide = {s1_sig_small, 3'b000};

  always_comb begin
    if (s1_shift >= 8'd27) begin
      small_shifted = 27'd0;
      small_lost    = |s1_sig_small;
    end else begin
      small_shifted = small_wide >> s1_shift;
      small_lost    = |(small_wide & ~({27{1'b1}} << s1_shift));
    end
  end

  logic [23:0] s2_big;
  logic [26:0] s2_small;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_inf;
  logic        s2_cancel;

  always_ff @(posedge clk) begin
    s2_big      <= s1_sig_big;
    s2_small    <= {small_shifted[26:1], small_shifted[0] | small_lost};
    s2_exp      <= s1_exp_big;
    s2_sign     <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_inf      <= s1_inf;
    s2_cancel   <= s1_cancel;
  end

  // --------------------------------------------------------------------------
  //  Stage 3: add or subtract
  // --------------------------------------------------------------------------

  logic [27:0] s3_sum;
  logic [7:0]  s3_exp;
  logic        s3_sign;
  logic        s3_inf;
  logic        s3_cancel;

  always_ff @(posedge clk) begin
    if (s2_subtract) begin
      s3_sum <= {1'b0, s2_big, 3'b000} - {1'b0, s2_small};
    end else begin
      s3_sum <= {1'b0, s2_big, 3'b000} + {1'b0, s2_small};
    end
    s3_exp    <= s2_exp;
    s3_sign   <= s2_sign;
    s3_inf    <= s2_inf;
    s3_cancel <= s2_cancel;
  end

  // --------------------------------------------------------------------------
  //  Stage 4: normalize and round decision
  // --------------------------------------------------------------------------

  logic [4:0]  leading_zeros;
  logic [26:0] sum_shifted;
  logic [26:0] normalized;
  logic [9:0]  normalized_exp;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (s3_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign sum_shifted = s3_sum[26:0] << leading_zeros;

  always_comb begin
    if (s3_sum[27]) begin
      normalized     = {s3_sum[27:2], s3_sum[1] | s3_sum[0]};
      normalized_exp = {2'b00, s3_exp} + 10'd1;
    end else begin
      normalized     = sum_shifted;
      normalized_exp = {2'b00, s3_exp} - {5'd0, leading_zeros};
    end
  end

  logic [22:0]       s4_fraction;
  logic              s4_round_up;
  logic signed [9:0] s4_exp;
  logic              s4_sign;
  logic              s4_zero;
  logic              s4_inf;
  logic              s4_cancel;

  always_ff @(posedge clk) begin
    s4_fraction <= normalized[25:3];
    s4_round_up <= normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
    s4_exp      <= $signed(normalized_exp);
    s4_sign     <= s3_sign;
    s4_zero     <= !normalized[26];
    s4_inf      <= s3_inf;
    s4_cancel   <= s3_cancel;
  end

  // --------------------------------------------------------------------------
  //  Stage 5: round and pack, captured by the register file
  // --------------------------------------------------------------------------

  logic [23:0]       rounded;
  logic signed [9:0] final_exp;

  assign rounded   = {1'b0, s4_fraction} + {23'd0, s4_round_up};
  assign final_exp = rounded[23] ? s4_exp + 10'sd1 : s4_exp;

  always_comb begin
    if (s4_cancel) begin
      result = 32'd0;
    end else if (s4_inf || final_exp >= 10'sd255) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else if (s4_zero || final_exp <= 10'sd0) begin
      result = 32'd0;
    end else begin
      result = {s4_sign, final_exp[7:0], rounded[22:0]};
    end
  end

endmodule
