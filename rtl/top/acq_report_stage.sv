// ============================================================================
//  acq_report_stage.sv
//  Transport register for one partition report
// ============================================================================

module acq_report_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rpt_valid,
  input  logic [21:0] rpt_delay,
  input  logic [15:0] rpt_phase,
  input  logic [15:0] rpt_metric,
  output logic        stage_valid,
  output logic [21:0] stage_delay,
  output logic [15:0] stage_phase,
  output logic [15:0] stage_metric
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rpt_valid;
    end
  end

  // The partition's report registers change only in the cycle that its valid
  // bit marks, so the data registers take the clock only then: the enable is
  // the partition's valid register, forced on in reset, and scan shift opens
  // the gate. The valid bit stays on the free-running clock.
  logic data_clk;

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (rpt_valid | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_delay  <= rpt_delay;
    stage_phase  <= rpt_phase;
    stage_metric <= rpt_metric;
  end

endmodule
