// -----------------------------------------------------------------------------
// clock_gate.sv
// Glitch-free clock gate
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clock,
  input  logic enable,
  output logic clock_out
);

  // Kit cell, so that the enable is latched while the clock is low and the
  // gated clock never carries a runt pulse. The test enable is unused, since
  // every gated clock in this design is held low in scan shift.
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clock_out)
  );

endmodule
