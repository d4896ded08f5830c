// -----------------------------------------------------------------------------
// clock_gate.sv
// Glitch-free clock gate
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  // Kit cell, so that the enable is latched while the clock is low and the
  // gated clock never carries a runt pulse. The gate opens on either enable.
  // Each instance decides its own enable and test enable: the register gates
  // take scan_en as test enable and force the enable on in reset, while the
  // forwarded clocks' gates tie the test enable low, since those clocks must
  // stay low in scan shift.
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clock_out)
  );

endmodule
