// ============================================================================
//  spine_fdiv.sv
//  Iterative radix-4 binary32 divider, fixed latency
// ============================================================================

module spine_fdiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [3:0] STEPS = 4'd12;

  // --------------------------------------------------------------------------
  //  Operand registers
  // --------------------------------------------------------------------------

  logic [31:0] a_q;
  logic [31:0] b_q;
  logic        setup;

  always_ff @(posedge clk) begin
    if (start) begin
      a_q <= operand_a;
      b_q <= operand_b;
    end
  end

  // --------------------------------------------------------------------------
  //  Setup: first quotient bit, exponent and special cases
  // --------------------------------------------------------------------------

  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [24:0] once;
  logic [23:0] twice;
  logic        inf_result;

  assign zero_a     = a_q[30:23] == 8'd0;
  assign zero_b     = b_q[30:23] == 8'd0;
  assign inf_a      = a_q[30:23] == 8'hFF;
  assign inf_b      = b_q[30:23] == 8'hFF;
  assign sig_a      = {1'b1, a_q[22:0]};
  assign sig_b      = {1'b1, b_q[22:0]};
  assign once       = {1'b0, sig_a} - {1'b0, sig_b};
  assign twice      = 24'({sig_a, 1'b0} - {1'b0, sig_b});
  assign inf_result = (zero_b && !zero_a) || (inf_a && !inf_b && !zero_b);

  // --------------------------------------------------------------------------
  //  Iteration: two quotient bits a cycle
  // --------------------------------------------------------------------------

  logic [23:0]       remainder;
  logic [23:0]       divisor;
  logic [25:0]       divisor_triple;
  logic [23:0]       quotient;
  logic [3:0]        count;
  logic signed [9:0] exponent;
  logic              sign;
  logic              special_inf;
  logic              special_zero;
  logic              finish;

  logic [26:0] scaled;
  logic [26:0] minus_one;
  logic [26:0] minus_two;
  logic [26:0] minus_three;
  logic [1:0]  digit;
  logic [23:0] next_remainder;

  assign scaled      = {1'b0, remainder, 2'b00};
  assign minus_one   = scaled - {3'd0, divisor};
  assign minus_two   = scaled - {2'd0, divisor, 1'b0};
  assign minus_three = scaled - {1'b0, divisor_triple};

  always_comb begin
    if (minus_three[26:24] == 3'b000) begin
      digit          = 2'd3;
      next_remainder = minus_three[23:0];
    end else if (minus_two[26:24] == 3'b000) begin
      digit          = 2'd2;
      next_remainder = minus_two[23:0];
    end else if (minus_one[26:24] == 3'b000) begin
      digit          = 2'd1;
      next_remainder = minus_one[23:0];
    end else begin
      digit          = 2'd0;
      next_remainder = scaled[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup  <= 1'b0;
      count  <= 4'd0;
      finish <= 1'b0;
    end else begin
      setup  <= start;
      finish <= count == 4'd1;
      if (setup) begin
        count <= STEPS;
      end else if (count != 4'd0) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      remainder      <= once[24] ? twice[23:0] : once[23:0];
      divisor        <= sig_b;
      divisor_triple <= {2'b00, sig_b} + {1'b0, sig_b, 1'b0};
      quotient       <= 24'd0;
      exponent       <= $signed({2'b00, a_q[30:23]}) - $signed({2'b00, b_q[30:23]})
                      + (once[24] ? 10'sd126 : 10'sd127);
      sign           <= zero_b ? a_q[31] : a_q[31] ^ b_q[31];
      special_inf    <= inf_result;
      special_zero   <= !inf_result && (zero_a || zero_b || inf_a || inf_b);
    end else if (count != 4'd0) begin
      remainder <= next_remainder;
      quotient  <= {quotient[21:0], digit};
    end
  end

  // --------------------------------------------------------------------------
  //  Round and pack, captured by the register file while done is high
  // --------------------------------------------------------------------------

  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] final_exp;

  assign round_up  = quotient[0] && ((remainder != 24'd0) || quotient[1]);
  assign rounded   = {1'b0, quotient[23:1]} + {23'd0, round_up};
  assign final_exp = rounded[23] ? exponent + 10'sd1 : exponent;
  assign done      = finish;

  always_comb begin
    if (special_zero) begin
      result = 32'd0;
    end else if (special_inf || final_exp >= 10'sd255) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (final_exp <= 10'sd0) begin
      result = 32'd0;
    end else begin
      result = {sign, final_exp[7:0], rounded[22:0]};
    end
  end

endmodule
