// ============================================================================
//  acq_spine.sv
//  Spine: report capture, fit, results, registers, clocks
// ============================================================================

module acq_spine (
  input  logic             ref_clk,
  input  logic             pll_clk,
  input  logic             pll_lock,
  input  logic             pll_bypass,
  input  logic             scan_clk,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic             core_rst_n,
  output logic             core_clk,
  output logic             fb_clk,
  output logic [7:0]       north_clk_out,
  output logic             south_clk_out,
  output logic             partition_rst_n,
  output logic             core_rst_sync_n,

  input  logic [7:0]       report_valid,
  input  logic [7:0][21:0] report_delay,
  input  logic [7:0][15:0] report_phase,
  input  logic [7:0][15:0] report_metric,
  output logic [10:0]      cfg_window_start,

  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             south_valid,
  output logic [23:0]      south_dispersion,
  output logic [15:0]      south_freq_offset,
  output logic [191:0]     south_deskew,
  output logic [10:0]      south_status
);

  // --------------------------------------------------------------------------
  //  Clocks and resets
  // --------------------------------------------------------------------------

  logic reg_clk_selected;
  logic reg_rst_sync_n;

  spine_clock u_clock (
    .ref_clk          (ref_clk),
    .pll_clk          (pll_clk),
    .pll_lock         (pll_lock),
    .pll_bypass       (pll_bypass),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_clk         (core_clk),
    .fb_clk           (fb_clk),
    .north_clk_out    (north_clk_out),
    .south_clk_out    (south_clk_out),
    .reg_clk_selected (reg_clk_selected),
    .partition_rst_n  (partition_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .reg_rst_sync_n   (reg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  //  Report capture
  // --------------------------------------------------------------------------

  logic             close;
  logic             capture_active;
  logic [7:0]       set_present;
  logic [7:0][21:0] set_delay;
  logic [7:0][15:0] set_phase;
  logic [7:0][15:0] set_metric;
  logic             late;
  logic             publish;

  spine_capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .report_valid   (report_valid),
    .report_delay   (report_delay),
    .report_phase   (report_phase),
    .report_metric  (report_metric),
    .publish        (publish),
    .close          (close),
    .active         (capture_active),
    .set_present    (set_present),
    .set_delay      (set_delay),
    .set_phase      (set_phase),
    .set_metric     (set_metric),
    .late           (late)
  );

  // --------------------------------------------------------------------------
  //  Fit
  // --------------------------------------------------------------------------

  logic [7:0][15:0] freq;
  logic             out_valid;
  logic [3:0]       out_slot;
  logic [31:0]      out_value;
  logic [15:0]      phase_reference;
  logic             degenerate;
  logic             zero_weight;
  logic             fit_running;

  spine_fit u_fit (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .may_start       (capture_active),
    .start           (close),
    .set_present     (set_present),
    .set_delay       (set_delay),
    .set_phase       (set_phase),
    .set_metric      (set_metric),
    .freq            (freq),
    .out_valid       (out_valid),
    .out_slot        (out_slot),
    .out_value       (out_value),
    .phase_reference (phase_reference),
    .publish         (publish),
    .degenerate      (degenerate),
    .zero_weight     (zero_weight),
    .running         (fit_running)
  );

  // --------------------------------------------------------------------------
  //  South results
  // --------------------------------------------------------------------------

  logic [7:0][23:0] deskew;

  spine_output u_output (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .fit_running       (fit_running),
    .out_valid         (out_valid),
    .out_slot          (out_slot),
    .out_value         (out_value),
    .phase_reference   (phase_reference),
    .publish           (publish),
    .degenerate        (degenerate),
    .zero_weight       (zero_weight),
    .missing           (~set_present),
    .late              (late),
    .south_valid       (south_valid),
    .south_dispersion  (south_dispersion),
    .south_freq_offset (south_freq_offset),
    .south_deskew      (deskew),
    .south_status      (south_status)
  );

  assign south_deskew = deskew;

  // --------------------------------------------------------------------------
  //  Register port
  // --------------------------------------------------------------------------

  spine_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .reg_clk           (reg_clk_selected),
    .reg_rst_n         (reg_rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .south_valid       (south_valid),
    .south_dispersion  (south_dispersion),
    .south_freq_offset (south_freq_offset),
    .south_status      (south_status),
    .window_start      (cfg_window_start),
    .freq              (freq)
  );

endmodule
