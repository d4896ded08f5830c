// -----------------------------------------------------------------------------
// acq_subcarrier.sv
// Subcarrier acquisition partition
// -----------------------------------------------------------------------------

module acq_subcarrier #(
  parameter int CORR_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] sc_data,
  input  logic         sc_valid,
  input  logic         sc_sof,
  input  logic [10:0]  cfg_window_start,
  output logic         rpt_valid,
  output logic [21:0]  rpt_delay,
  output logic [15:0]  rpt_phase,
  output logic [15:0]  rpt_metric,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [3:0]   scan_out,
  input  logic         scan_mode
);

  localparam int SAMPLE_BITS  = 16 * CORR_BITS;
  localparam int SHIFT        = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0;
  localparam int C_WIDTH      = 2 * CORR_BITS + 1 - SHIFT;
  localparam int E_WIDTH      = 2 * CORR_BITS - SHIFT;
  localparam int SUM_WIDTH    = C_WIDTH + 8;
  localparam int ENERGY_WIDTH = E_WIDTH + 8;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_n;

  sync_reset u_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (reset_n)
  );

  // ---------------------------------------------------------------------------
  // Sample pipeline
  // ---------------------------------------------------------------------------

  logic                   advance;
  logic [SAMPLE_BITS-1:0] sample;
  logic                   live1;
  logic                   primed1;
  logic                   window1;
  logic                   first1;
  logic                   last1;
  logic [10:0]            window_start;

  acq_input #(
    .CORR_BITS (CORR_BITS)
  ) u_input (
    .clk              (clk),
    .rst_n            (reset_n),
    .sc_data          (sc_data),
    .sc_valid         (sc_valid),
    .sc_sof           (sc_sof),
    .cfg_window_start (cfg_window_start),
    .advance          (advance),
    .sample           (sample),
    .live             (live1),
    .primed           (primed1),
    .window           (window1),
    .first            (first1),
    .last             (last1),
    .window_start     (window_start)
  );

  logic [SAMPLE_BITS-1:0] sample_new;
  logic [SAMPLE_BITS-1:0] sample_old;
  logic                   live2;
  logic                   primed2;
  logic                   window2;
  logic                   first2;
  logic                   last2;
  logic [5:0]             write_address;
  logic [5:0]             read_address;

  acq_delay_line #(
    .CORR_BITS (CORR_BITS)
  ) u_delay_line (
    .clk           (clk),
    .rst_n         (reset_n),
    .advance       (advance),
    .sample_in     (sample),
    .live_in       (live1),
    .primed_in     (primed1),
    .window_in     (window1),
    .first_in      (first1),
    .last_in       (last1),
    .sample_new    (sample_new),
    .sample_old    (sample_old),
    .live_out      (live2),
    .primed_out    (primed2),
    .window_out    (window2),
    .first_out     (first2),
    .last_out      (last2),
    .write_address (write_address),
    .read_address  (read_address)
  );

  logic [4*C_WIDTH-1:0]     correlation_re;
  logic [4*C_WIDTH-1:0]     correlation_im;
  logic [4*E_WIDTH-1:0]     energy_new;
  logic [4*E_WIDTH-1:0]     energy_old;
  logic                     live4;
  logic                     primed4;
  logic                     window4;
  logic                     first4;
  logic                     last4;

  acq_correlator #(
    .CORR_BITS (CORR_BITS)
  ) u_correlator (
    .clk            (clk),
    .rst_n          (reset_n),
    .advance        (advance),
    .sample_new     (sample_new),
    .sample_old     (sample_old),
    .live_in        (live2),
    .primed_in      (primed2),
    .window_in      (window2),
    .first_in       (first2),
    .last_in        (last2),
    .correlation_re (correlation_re),
    .correlation_im (correlation_im),
    .energy_new     (energy_new),
    .energy_old     (energy_old),
    .live_out       (live4),
    .primed_out     (primed4),
    .window_out     (window4),
    .first_out      (first4),
    .last_out       (last4)
  );

  logic [4*C_WIDTH-1:0] leaving_re;
  logic [4*C_WIDTH-1:0] leaving_im;

  acq_product_history #(
    .CORR_BITS (CORR_BITS)
  ) u_product_history (
    .clk            (clk),
    .advance        (advance),
    .write_address  (write_address),
    .read_address   (read_address),
    .correlation_re (correlation_re),
    .correlation_im (correlation_im),
    .primed         (primed4),
    .leaving_re     (leaving_re),
    .leaving_im     (leaving_im)
  );

  logic [4*SUM_WIDTH-1:0]    sum_re;
  logic [4*SUM_WIDTH-1:0]    sum_im;
  logic [4*ENERGY_WIDTH-1:0] sum_energy;
  logic                      window6;
  logic                      window7;
  logic                      first7;
  logic                      last7;

  acq_running_sum #(
    .CORR_BITS (CORR_BITS)
  ) u_running_sum (
    .clk          (clk),
    .rst_n        (reset_n),
    .advance      (advance),
    .entering_re  (correlation_re),
    .entering_im  (correlation_im),
    .leaving_re   (leaving_re),
    .leaving_im   (leaving_im),
    .energy_new   (energy_new),
    .energy_old   (energy_old),
    .live_in      (live4),
    .window_in    (window4),
    .first_in     (first4),
    .last_in      (last4),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .sum_energy   (sum_energy),
    .window_early (window6),
    .window_out   (window7),
    .first_out    (first7),
    .last_out     (last7)
  );

  logic [63:0]            metric;
  logic [4*SUM_WIDTH-1:0] metric_re;
  logic [4*SUM_WIDTH-1:0] metric_im;
  logic                   window10;
  logic                   window11;
  logic                   first11;
  logic                   last11;

  acq_metric #(
    .CORR_BITS (CORR_BITS)
  ) u_metric (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .sum_energy   (sum_energy),
    .window_early (window6),
    .window_in    (window7),
    .first_in     (first7),
    .last_in      (last7),
    .metric       (metric),
    .metric_re    (metric_re),
    .metric_im    (metric_im),
    .window_late  (window10),
    .window_out   (window11),
    .first_out    (first11),
    .last_out     (last11)
  );

  // ---------------------------------------------------------------------------
  // Peak, refine and report
  // ---------------------------------------------------------------------------

  logic                 trace_read;
  logic [7:0]           trace_address;
  logic [63:0]          trace_data;
  logic                 closing;
  logic                 closed;
  logic [9:0]           peak_index;
  logic [15:0]          peak_metric;
  logic [SUM_WIDTH-1:0] peak_re;
  logic [SUM_WIDTH-1:0] peak_im;
  logic [10:0]          peak_window_start;

  acq_peak #(
    .CORR_BITS (CORR_BITS)
  ) u_peak (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .metric            (metric),
    .metric_re         (metric_re),
    .metric_im         (metric_im),
    .window_late       (window10),
    .window_in         (window11),
    .first_in          (first11),
    .last_in           (last11),
    .window_start      (window_start),
    .trace_read        (trace_read),
    .trace_address     (trace_address),
    .trace_data        (trace_data),
    .closing           (closing),
    .closed            (closed),
    .peak_index        (peak_index),
    .peak_metric       (peak_metric),
    .peak_re           (peak_re),
    .peak_im           (peak_im),
    .peak_window_start (peak_window_start)
  );

  logic        result_valid;
  logic [21:0] result_delay;
  logic [15:0] result_phase;
  logic [15:0] result_metric;

  acq_refine #(
    .CORR_BITS (CORR_BITS)
  ) u_refine (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .closing           (closing),
    .closed            (closed),
    .peak_index        (peak_index),
    .peak_metric       (peak_metric),
    .peak_re           (peak_re),
    .peak_im           (peak_im),
    .peak_window_start (peak_window_start),
    .trace_data        (trace_data),
    .trace_read        (trace_read),
    .trace_address     (trace_address),
    .result_valid      (result_valid),
    .result_delay      (result_delay),
    .result_phase      (result_phase),
    .result_metric     (result_metric)
  );

  acq_report u_report (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_delay  (result_delay),
    .result_phase  (result_phase),
    .result_metric (result_metric),
    .rpt_valid     (rpt_valid),
    .rpt_delay     (rpt_delay),
    .rpt_phase     (rpt_phase),
    .rpt_metric    (rpt_metric)
  );

endmodule
