// ============================================================================
//  furling_acq.sv
//  Subcarrier acquisition subsystem, top level
// ============================================================================

module furling_acq (
  input  logic [127:0] north_sc0_data,
  input  logic         north_sc0_valid,
  input  logic         north_sc0_sof,
  output logic         north_sc0_clk_out,
  input  logic [127:0] north_sc1_data,
  input  logic         north_sc1_valid,
  input  logic         north_sc1_sof,
  output logic         north_sc1_clk_out,
  input  logic [127:0] north_sc2_data,
  input  logic         north_sc2_valid,
  input  logic         north_sc2_sof,
  output logic         north_sc2_clk_out,
  input  logic [127:0] north_sc3_data,
  input  logic         north_sc3_valid,
  input  logic         north_sc3_sof,
  output logic         north_sc3_clk_out,
  input  logic [127:0] north_sc4_data,
  input  logic         north_sc4_valid,
  input  logic         north_sc4_sof,
  output logic         north_sc4_clk_out,
  input  logic [127:0] north_sc5_data,
  input  logic         north_sc5_valid,
  input  logic         north_sc5_sof,
  output logic         north_sc5_clk_out,
  input  logic [127:0] north_sc6_data,
  input  logic         north_sc6_valid,
  input  logic         north_sc6_sof,
  output logic         north_sc6_clk_out,
  input  logic [127:0] north_sc7_data,
  input  logic         north_sc7_valid,
  input  logic         north_sc7_sof,
  output logic         north_sc7_clk_out,

  input  logic         ref_clk,

  output logic         south_valid,
  output logic [23:0]  south_dispersion,
  output logic [15:0]  south_freq_offset,
  output logic [191:0] south_deskew,
  output logic [10:0]  south_status,
  output logic         south_clk_out,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         core_rst_n,
  input  logic         pll_bypass
);

  // --------------------------------------------------------------------------
  //  Deskew PLL
  // --------------------------------------------------------------------------

  logic pll_clk;
  logic pll_lock;
  logic fb_clk;

  deskew_pll u_pll (
    .ref_clk (ref_clk),
    .fb_clk  (fb_clk),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  // --------------------------------------------------------------------------
  //  North inputs
  // --------------------------------------------------------------------------

  logic [7:0][127:0] sc_data;
  logic [7:0]        sc_valid;
  logic [7:0]        sc_sof;

  assign sc_data[0]  = north_sc0_data;
  assign sc_valid[0] = north_sc0_valid;
  assign sc_sof[0]   = north_sc0_sof;
  assign sc_data[1]  = north_sc1_data;
  assign sc_valid[1] = north_sc1_valid;
  assign sc_sof[1]   = north_sc1_sof;
  assign sc_data[2]  = north_sc2_data;
  assign sc_valid[2] = north_sc2_valid;
  assign sc_sof[2]   = north_sc2_sof;
  assign sc_data[3]  = north_sc3_data;
  assign sc_valid[3] = north_sc3_valid;
  assign sc_sof[3]   = north_sc3_sof;
  assign sc_data[4]  = north_sc4_data;
  assign sc_valid[4] = north_sc4_valid;
  assign sc_sof[4]   = north_sc4_sof;
  assign sc_data[5]  = north_sc5_data;
  assign sc_valid[5] = north_sc5_valid;
  assign sc_sof[5]   = north_sc5_sof;
  assign sc_data[6]  = north_sc6_data;
  assign sc_valid[6] = north_sc6_valid;
  assign sc_sof[6]   = north_sc6_sof;
  assign sc_data[7]  = north_sc7_data;
  assign sc_valid[7] = north_sc7_valid;
  assign sc_sof[7]   = north_sc7_sof;

  // --------------------------------------------------------------------------
  //  Spine
  // --------------------------------------------------------------------------

  logic             core_clk;
  logic [7:0]       north_clk_out;
  logic             partition_rst_n;
  logic             core_rst_sync_n;
  logic [10:0]      cfg_window_start;
  logic [7:0]       stage_valid;
  logic [7:0][21:0] stage_delay;
  logic [7:0][15:0] stage_phase;
  logic [7:0][15:0] stage_metric;

  acq_spine u_spine (
    .ref_clk           (ref_clk),
    .pll_clk           (pll_clk),
    .pll_lock          (pll_lock),
    .pll_bypass        (pll_bypass),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .core_clk          (core_clk),
    .fb_clk            (fb_clk),
    .north_clk_out     (north_clk_out),
    .south_clk_out     (south_clk_out),
    .partition_rst_n   (partition_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .scan_en           (scan_en),
    .report_valid      (stage_valid),
    .report_delay      (stage_delay),
    .report_phase      (stage_phase),
    .report_metric     (stage_metric),
    .cfg_window_start  (cfg_window_start),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata[15:0]),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .south_valid       (south_valid),
    .south_dispersion  (south_dispersion),
    .south_freq_offset (south_freq_offset),
    .south_deskew      (south_deskew),
    .south_status      (south_status)
  );

  // --------------------------------------------------------------------------
  //  Forwarded clocks
  // --------------------------------------------------------------------------

  assign north_sc0_clk_out = north_clk_out[0];
  assign north_sc1_clk_out = north_clk_out[1];
  assign north_sc2_clk_out = north_clk_out[2];
  assign north_sc3_clk_out = north_clk_out[3];
  assign north_sc4_clk_out = north_clk_out[4];
  assign north_sc5_clk_out = north_clk_out[5];
  assign north_sc6_clk_out = north_clk_out[6];
  assign north_sc7_clk_out = north_clk_out[7];

  // The spine chains are stitched by the flow.
  assign scan_out[35:32] = 4'd0;

  // --------------------------------------------------------------------------
  //  Partitions and report transport
  // --------------------------------------------------------------------------

  logic [7:0]       rpt_valid;
  logic [7:0][21:0] rpt_delay;
  logic [7:0][15:0] rpt_phase;
  logic [7:0][15:0] rpt_metric;

  acq_subcarrier u_sc0 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[0]),
    .sc_valid         (sc_valid[0]),
    .sc_sof           (sc_sof[0]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[0]),
    .rpt_delay        (rpt_delay[0]),
    .rpt_phase        (rpt_phase[0]),
    .rpt_metric       (rpt_metric[0]),
    .scan_in          (scan_in[3:0]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[3:0]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[0]),
    .rpt_delay    (rpt_delay[0]),
    .rpt_phase    (rpt_phase[0]),
    .rpt_metric   (rpt_metric[0]),
    .stage_valid  (stage_valid[0]),
    .stage_delay  (stage_delay[0]),
    .stage_phase  (stage_phase[0]),
    .stage_metric (stage_metric[0])
  );

  acq_subcarrier u_sc1 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[1]),
    .sc_valid         (sc_valid[1]),
    .sc_sof           (sc_sof[1]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[1]),
    .rpt_delay        (rpt_delay[1]),
    .rpt_phase        (rpt_phase[1]),
    .rpt_metric       (rpt_metric[1]),
    .scan_in          (scan_in[7:4]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[7:4]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[1]),
    .rpt_delay    (rpt_delay[1]),
    .rpt_phase    (rpt_phase[1]),
    .rpt_metric   (rpt_metric[1]),
    .stage_valid  (stage_valid[1]),
    .stage_delay  (stage_delay[1]),
    .stage_phase  (stage_phase[1]),
    .stage_metric (stage_metric[1])
  );

  acq_subcarrier u_sc2 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[2]),
    .sc_valid         (sc_valid[2]),
    .sc_sof           (sc_sof[2]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[2]),
    .rpt_delay        (rpt_delay[2]),
    .rpt_phase        (rpt_phase[2]),
    .rpt_metric       (rpt_metric[2]),
    .scan_in          (scan_in[11:8]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[11:8]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage2 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[2]),
    .rpt_delay    (rpt_delay[2]),
    .rpt_phase    (rpt_phase[2]),
    .rpt_metric   (rpt_metric[2]),
    .stage_valid  (stage_valid[2]),
    .stage_delay  (stage_delay[2]),
    .stage_phase  (stage_phase[2]),
    .stage_metric (stage_metric[2])
  );

  acq_subcarrier u_sc3 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[3]),
    .sc_valid         (sc_valid[3]),
    .sc_sof           (sc_sof[3]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[3]),
    .rpt_delay        (rpt_delay[3]),
    .rpt_phase        (rpt_phase[3]),
    .rpt_metric       (rpt_metric[3]),
    .scan_in          (scan_in[15:12]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[15:12]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage3 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[3]),
    .rpt_delay    (rpt_delay[3]),
    .rpt_phase    (rpt_phase[3]),
    .rpt_metric   (rpt_metric[3]),
    .stage_valid  (stage_valid[3]),
    .stage_delay  (stage_delay[3]),
    .stage_phase  (stage_phase[3]),
    .stage_metric (stage_metric[3])
  );

  acq_subcarrier u_sc4 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[4]),
    .sc_valid         (sc_valid[4]),
    .sc_sof           (sc_sof[4]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[4]),
    .rpt_delay        (rpt_delay[4]),
    .rpt_phase        (rpt_phase[4]),
    .rpt_metric       (rpt_metric[4]),
    .scan_in          (scan_in[19:16]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[19:16]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage4 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[4]),
    .rpt_delay    (rpt_delay[4]),
    .rpt_phase    (rpt_phase[4]),
    .rpt_metric   (rpt_metric[4]),
    .stage_valid  (stage_valid[4]),
    .stage_delay  (stage_delay[4]),
    .stage_phase  (stage_phase[4]),
    .stage_metric (stage_metric[4])
  );

  acq_subcarrier u_sc5 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[5]),
    .sc_valid         (sc_valid[5]),
    .sc_sof           (sc_sof[5]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[5]),
    .rpt_delay        (rpt_delay[5]),
    .rpt_phase        (rpt_phase[5]),
    .rpt_metric       (rpt_metric[5]),
    .scan_in          (scan_in[23:20]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[23:20]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage5 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[5]),
    .rpt_delay    (rpt_delay[5]),
    .rpt_phase    (rpt_phase[5]),
    .rpt_metric   (rpt_metric[5]),
    .stage_valid  (stage_valid[5]),
    .stage_delay  (stage_delay[5]),
    .stage_phase  (stage_phase[5]),
    .stage_metric (stage_metric[5])
  );

  acq_subcarrier u_sc6 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[6]),
    .sc_valid         (sc_valid[6]),
    .sc_sof           (sc_sof[6]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[6]),
    .rpt_delay        (rpt_delay[6]),
    .rpt_phase        (rpt_phase[6]),
    .rpt_metric       (rpt_metric[6]),
    .scan_in          (scan_in[27:24]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[27:24]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage6 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[6]),
    .rpt_delay    (rpt_delay[6]),
    .rpt_phase    (rpt_phase[6]),
    .rpt_metric   (rpt_metric[6]),
    .stage_valid  (stage_valid[6]),
    .stage_delay  (stage_delay[6]),
    .stage_phase  (stage_phase[6]),
    .stage_metric (stage_metric[6])
  );

  acq_subcarrier u_sc7 (
    .clk              (core_clk),
    .rst_n            (partition_rst_n),
    .sc_data          (sc_data[7]),
    .sc_valid         (sc_valid[7]),
    .sc_sof           (sc_sof[7]),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid[7]),
    .rpt_delay        (rpt_delay[7]),
    .rpt_phase        (rpt_phase[7]),
    .rpt_metric       (rpt_metric[7]),
    .scan_in          (scan_in[31:28]),
    .scan_en          (scan_en),
    .scan_out         (scan_out[31:28]),
    .scan_mode        (scan_mode)
  );

  acq_report_stage u_report_stage7 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rpt_valid    (rpt_valid[7]),
    .rpt_delay    (rpt_delay[7]),
    .rpt_phase    (rpt_phase[7]),
    .rpt_metric   (rpt_metric[7]),
    .stage_valid  (stage_valid[7]),
    .stage_delay  (stage_delay[7]),
    .stage_phase  (stage_phase[7]),
    .stage_metric (stage_metric[7])
  );

endmodule
