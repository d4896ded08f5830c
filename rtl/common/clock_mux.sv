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

  // The select input only changes while both clocks are held in reset
  assign clock_out = select ? clock1 : clock0;

endmodule
