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

  // lock after 64 reference cycles with feedback, lost when either stops
  int  edges;
  time last_edge;
  bit  feedback_seen;

  initial begin
    edges         = 0;
    lock          = 1'b0;
    last_edge     = 0;
    feedback_seen = 1'b0;
  end

  always @(posedge fb_clk) begin
    feedback_seen = 1'b1;
  end

  // A reference cycle counts towards lock only if a feedback edge came in
  // it. A loop without feedback never locks.
  always @(posedge ref_clk) begin
    last_edge = $time;
    if (!feedback_seen) begin
      edges = 0;
    end else if (edges < LOCK_CYCLES) begin
      edges = edges + 1;
    end
    feedback_seen = 1'b0;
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
