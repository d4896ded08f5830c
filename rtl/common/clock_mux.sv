// -----------------------------------------------------------------------------
// clock_mux.sv
// Static clock selection
// -----------------------------------------------------------------------------

module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // Kit cells, instantiated so that synthesis cannot merge the selections
  // into one gate with a hazard cover term. Such a term passes clock0 and
  // clock1 together whatever the select, so neither clock is ever stopped.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select_gate (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
