// -----------------------------------------------------------------------------
// acq_report.sv
// Report register on the spine-facing edge
// -----------------------------------------------------------------------------

module acq_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [21:0] result_delay,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_metric,
  output logic        rpt_valid,
  output logic [21:0] rpt_delay,
  output logic [15:0] rpt_phase,
  output logic [15:0] rpt_metric
);

  // The result registers load once a report, so they take the clock only in
  // the cycle of a result: the enable is the refinement's valid register,
  // forced on in reset so that they reset with the rest, and scan shift opens
  // the gate. The valid bit stays on the free-running clock.
  logic data_clk;

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (result_valid | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= result_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rpt_delay  <= '0;
      rpt_phase  <= '0;
      rpt_metric <= '0;
    end else if (result_valid) begin
      rpt_delay  <= result_delay;
      rpt_phase  <= result_phase;
      rpt_metric <= result_metric;
    end
  end

endmodule
