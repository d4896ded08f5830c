// ============================================================================
//  deskew_pll.sv
//  Deskew PLL boundary, ports only
// ============================================================================

module deskew_pll (
  input  logic ref_clk,
  input  logic fb_clk,
  output logic clk_out,
  output logic lock
);

endmodule
