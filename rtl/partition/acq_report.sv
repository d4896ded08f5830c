// -----------------------------------------------------------------------------
// acq_report.sv
// Report register on the spine-facing edge
// -----------------------------------------------------------------------------

module acq_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [21:0] result_delay,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_metric,
  output logic        rpt_valid,
  output logic [21:0] rpt_delay,
  output logic [15:0] rpt_phase,
  output logic [15:0] rpt_metric
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      rpt_delay  <= '0;
      rpt_phase  <= '0;
      rpt_metric <= '0;
    end else begin
      rpt_valid <= result_valid;
      if (result_valid) begin
        rpt_delay  <= result_delay;
        rpt_phase  <= result_phase;
        rpt_metric <= result_metric;
      end
    end
  end

endmodule
