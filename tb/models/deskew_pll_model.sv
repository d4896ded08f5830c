// ============================================================================
//  deskew_pll_model.sv
//  Behavioural deskew PLL for simulation
// ============================================================================

`timescale 1ps / 1ps

module deskew_pll (
  input  logic ref_clk,
  input  logic fb_clk,
  output logic clk_out,
  output logic lock
);

  localparam int LOCK_CYCLES = 64;
  localparam time STOP_TIMEOUT = 4000;

  // clock output
  assign clk_out = ref_clk;

  // lock after 64 reference cycles, lost when the reference stops
  int  edges;
  time last_edge;

  initial begin
    edges     = 0;
    lock      = 1'b0;
    last_edge = 0;
  end

  always @(posedge ref_clk) begin
    last_edge = $time;
    if (edges < LOCK_CYCLES) begin
      edges = edges + 1;
    end
    lock = edges >= LOCK_CYCLES;
  end

  always begin
    #(STOP_TIMEOUT);
    if (($time - last_edge) >= STOP_TIMEOUT) begin
      edges = 0;
      lock  = 1'b0;
    end
  end

endmodule
