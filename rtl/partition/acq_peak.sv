// -----------------------------------------------------------------------------
// acq_peak.sv
// Search window peak tracking and metric trace
// -----------------------------------------------------------------------------

module acq_peak #(
  parameter  int CORR_BITS = 6,
  localparam int SHIFT     = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int SUM_WIDTH = 2 * CORR_BITS + 9 - SHIFT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [63:0]            metric,
  input  logic [4*SUM_WIDTH-1:0] metric_re,
  input  logic [4*SUM_WIDTH-1:0] metric_im,
  input  logic                   window_late,
  input  logic                   window_in,
  input  logic                   first_in,
  input  logic                   last_in,
  input  logic [10:0]            window_start,
  input  logic                   trace_read,
  input  logic [7:0]             trace_address,
  output logic [63:0]            trace_data,
  output logic                   closing,
  output logic                   closed,
  output logic [9:0]             peak_index,
  output logic [15:0]            peak_metric,
  output logic [SUM_WIDTH-1:0]   peak_re,
  output logic [SUM_WIDTH-1:0]   peak_im,
  output logic [10:0]            peak_window_start
);

  // ---------------------------------------------------------------------------
  // Clock gate of the data registers
  // ---------------------------------------------------------------------------

  // The word and peak registers and the trace address are used only for
  // words of the search window, so they take the clock only while a window
  // bit is one stage ahead, at the input or in the word stage. The window,
  // first and last bits and the closing flag stay on the free-running clock.
  // The enable is a register of the cycle before, forced on in reset, and
  // scan shift opens the gate. The trace SRAM's clock is not gated.
  logic data_open;
  logic data_clk;
  logic [2:0] tags_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_open <= 1'b0;
    end else begin
      data_open <= window_late | window_in | tags_word[2];
    end
  end

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (data_open | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Metric trace
  // ---------------------------------------------------------------------------

  logic [7:0] word_address;
  logic [7:0] write_address;
  logic       trace_write;

  assign trace_write   = advance & window_in;
  assign write_address = first_in ? 8'd0 : word_address;

  always_ff @(posedge data_clk) begin
    if (trace_write) begin
      word_address <= write_address + 8'd1;
    end
  end

  // Refine reads only while no window is being written
  sram_1p_256x64 u_trace (
    .clk          (clk),
    .enable       (trace_write | trace_read),
    .write_enable (trace_write),
    .address      (trace_write ? write_address : trace_address),
    .write_data   (metric),
    .read_data    (trace_data)
  );

  // ---------------------------------------------------------------------------
  // Largest metric of the word
  // ---------------------------------------------------------------------------

  logic [15:0] metric_lag [4];

  for (genvar s = 0; s < 4; s++) begin : g_lag
    assign metric_lag[s] = metric[16*s +: 16];
  end

  // Ties go to the lower lag
  logic        low_pick;
  logic        high_pick;
  logic [15:0] low_metric;
  logic [15:0] high_metric;
  logic        upper_wins;
  logic [1:0]  lane;

  assign low_pick    = metric_lag[1] > metric_lag[0];
  assign high_pick   = metric_lag[3] > metric_lag[2];
  assign low_metric  = low_pick ? metric_lag[1] : metric_lag[0];
  assign high_metric = high_pick ? metric_lag[3] : metric_lag[2];
  assign upper_wins  = high_metric > low_metric;
  assign lane        = upper_wins ? {1'b1, high_pick} : {1'b0, low_pick};

  logic [15:0]          word_metric;
  logic [9:0]           word_index;
  logic [SUM_WIDTH-1:0] word_re;
  logic [SUM_WIDTH-1:0] word_im;

  always_ff @(posedge data_clk) begin
    if (advance) begin
      word_metric <= upper_wins ? high_metric : low_metric;
      word_index  <= {write_address, lane};
      word_re     <= metric_re[lane*SUM_WIDTH +: SUM_WIDTH];
      word_im     <= metric_im[lane*SUM_WIDTH +: SUM_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_word <= '0;
    end else if (advance) begin
      tags_word <= {window_in, first_in, last_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Window peak
  // ---------------------------------------------------------------------------

  logic take;

  assign take = advance && tags_word[2] && (tags_word[1] || word_metric > peak_metric);

  // A marker that arrives while this window's first word is in the pipeline
  // abandons the window, so the shadow copy taken here belongs to it.
  always_ff @(posedge data_clk) begin
    if (take) begin
      peak_metric <= word_metric;
      peak_index  <= word_index;
      peak_re     <= word_re;
      peak_im     <= word_im;
    end
    if (advance && tags_word[2] && tags_word[1]) begin
      peak_window_start <= window_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= advance & tags_word[2] & tags_word[0];
    end
  end

  // The flag's next value, from which the refinement's gate opens a cycle
  // early
  assign closing = rst_n & advance & tags_word[2] & tags_word[0];

endmodule
