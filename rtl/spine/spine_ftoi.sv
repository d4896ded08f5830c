// ============================================================================
//  spine_ftoi.sv
//  Binary32 to saturated 24-bit fixed point, three stages
// ============================================================================

module spine_ftoi (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [1:0]  fraction_bytes,
  input  logic [15:0] offset,
  output logic [23:0] result
);

  // --------------------------------------------------------------------------
  //  Input register
  // --------------------------------------------------------------------------

  logic [31:0] value_q;
  logic [1:0]  fraction_bytes_q;
  logic [15:0] offset_q;

  always_ff @(posedge clk) begin
    value_q          <= value;
    fraction_bytes_q <= fraction_bytes;
    offset_q         <= offset;
  end

  // --------------------------------------------------------------------------
  //  Stage 1: shift to the binary point
  // --------------------------------------------------------------------------

  logic signed [9:0] shift;
  logic [48:0]       shifted;
  logic              saturate;
  logic              below_half;

  assign shift      = 10'sd150 - $signed({2'b00, value_q[30:23]}) - $signed({5'd0, fraction_bytes_q, 3'b000});
  assign saturate   = shift <= 10'sd0;
  assign below_half = (shift >= 10'sd25) || (value_q[30:23] == 8'd0);
  assign shifted    = {1'b1, value_q[22:0], 25'd0} >> shift[4:0];

  logic [23:0] s1_integer;
  logic        s1_guard;
  logic        s1_sticky;
  logic        s1_sign;
  logic        s1_saturate;
  logic        s1_zero;
  logic [15:0] s1_offset;

  always_ff @(posedge clk) begin
    s1_integer  <= shifted[48:25];
    s1_guard    <= shifted[24];
    s1_sticky   <= |shifted[23:0];
    s1_sign     <= value_q[31];
    s1_saturate <= saturate;
    s1_zero     <= below_half && !saturate;
    s1_offset   <= offset_q;
  end

  // --------------------------------------------------------------------------
  //  Stage 2: round to nearest even
  // --------------------------------------------------------------------------

  logic [23:0] s2_magnitude;
  logic        s2_sign;
  logic        s2_saturate;
  logic [15:0] s2_offset;

  always_ff @(posedge clk) begin
    if (s1_zero) begin
      s2_magnitude <= 24'd0;
    end else begin
      s2_magnitude <= s1_integer + {23'd0, s1_guard && (s1_sticky || s1_integer[0])};
    end
    s2_sign     <= s1_sign;
    s2_saturate <= s1_saturate;
    s2_offset   <= s1_offset;
  end

  // --------------------------------------------------------------------------
  //  Stage 3: sign, saturation and offset
  // --------------------------------------------------------------------------

  logic        clip;
  logic [23:0] addend;
  logic        carry;

  assign clip = s2_saturate || (!s2_sign && s2_magnitude[23]);

  always_comb begin
    if (clip) begin
      addend = s2_sign ? 24'h800000 : 24'h7FFFFF;
      carry  = 1'b0;
    end else begin
      addend = s2_sign ? ~s2_magnitude : s2_magnitude;
      carry  = s2_sign;
    end
  end

  assign result = {{8{s2_offset[15]}}, s2_offset} + addend + {23'd0, carry};

endmodule
