// ============================================================================
//  spine_itof.sv
//  Exact integer to binary32 conversion, two stages
// ============================================================================

module spine_itof (
  input  logic        clk,
  input  logic [23:0] value,
  input  logic        fraction8,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  //  Input register
  // --------------------------------------------------------------------------

  logic [23:0] value_q;
  logic        fraction8_q;

  always_ff @(posedge clk) begin
    value_q   <= value;
    fraction8_q <= fraction8;
  end

  // --------------------------------------------------------------------------
  //  Stage 1: magnitude and leading zeros
  // --------------------------------------------------------------------------

  logic [22:0] magnitude;
  logic [4:0]  leading_zeros;

  assign magnitude = value_q[23] ? 23'(-value_q) : value_q[22:0];

  always_comb begin
    leading_zeros = 5'd23;
    for (int i = 0; i < 23; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(22 - i);
      end
    end
  end

  logic [22:0] s1_magnitude;
  logic [4:0]  s1_leading_zeros;
  logic        s1_sign;
  logic        s1_fraction8;

  always_ff @(posedge clk) begin
    s1_magnitude     <= magnitude;
    s1_leading_zeros <= leading_zeros;
    s1_sign          <= value_q[23];
    s1_fraction8       <= fraction8_q;
  end

  // --------------------------------------------------------------------------
  //  Stage 2: shift and pack, captured by the register file
  // --------------------------------------------------------------------------

  logic [22:0] shifted;
  logic [7:0]  exponent;

  assign shifted  = s1_magnitude << s1_leading_zeros;
  assign exponent = 8'd149 - {3'd0, s1_leading_zeros} - (s1_fraction8 ? 8'd8 : 8'd0);

  always_comb begin
    if (!shifted[22]) begin
      result = 32'd0;
    end else begin
      result = {s1_sign, exponent, shifted[21:0], 1'b0};
    end
  end

endmodule
