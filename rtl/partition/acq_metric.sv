// -----------------------------------------------------------------------------
// acq_metric.sv
// Divider-free timing metric for four lags
// -----------------------------------------------------------------------------

module acq_metric #(
  parameter  int CORR_BITS    = 6,
  localparam int SHIFT        = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int SUM_WIDTH    = 2 * CORR_BITS + 9 - SHIFT,
  localparam int ENERGY_WIDTH = 2 * CORR_BITS + 8 - SHIFT
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic [4*SUM_WIDTH-1:0]    sum_re,
  input  logic [4*SUM_WIDTH-1:0]    sum_im,
  input  logic [4*ENERGY_WIDTH-1:0] sum_energy,
  input  logic                      window_early,
  input  logic                      window_in,
  input  logic                      first_in,
  input  logic                      last_in,
  output logic [63:0]               metric,
  output logic [4*SUM_WIDTH-1:0]    metric_re,
  output logic [4*SUM_WIDTH-1:0]    metric_im,
  output logic                      window_late,
  output logic                      window_out,
  output logic                      first_out,
  output logic                      last_out
);

  localparam int ABS_WIDTH = SUM_WIDTH - 1;
  localparam int LOG_WIDTH = 15;

  // Leading one and the ten bits below it, as 1024 * index + fraction
  function automatic logic [LOG_WIDTH-1:0] log_code(input logic [31:0] value);
    logic [4:0] index;
    logic [9:0] fraction;
    index = '0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        index = 5'(b);
      end
    end
    fraction = 10'((value << (5'd31 - index)) >> 21);
    return {index, fraction};
  endfunction

  // Data registers' clock and its enable, formed at the end of this file
  logic data_clk;
  logic data_open;

  // ---------------------------------------------------------------------------
  // Operand holding
  // ---------------------------------------------------------------------------

  // The running sums change with every word, so outside the window the first
  // stage's logic would switch for nothing. Its operands are held at zero
  // while the data registers' gate is closed; whenever the gate is open they
  // pass unchanged.
  logic [4*SUM_WIDTH-1:0]    held_re;
  logic [4*SUM_WIDTH-1:0]    held_im;
  logic [4*ENERGY_WIDTH-1:0] held_energy;

  assign held_re     = sum_re & {(4 * SUM_WIDTH){data_open}};
  assign held_im     = sum_im & {(4 * SUM_WIDTH){data_open}};
  assign held_energy = sum_energy & {(4 * ENERGY_WIDTH){data_open}};

  // ---------------------------------------------------------------------------
  // Absolute values and energy logarithm
  // ---------------------------------------------------------------------------

  logic [ABS_WIDTH-1:0] abs_re [4];
  logic [ABS_WIDTH-1:0] abs_im [4];
  logic [LOG_WIDTH-1:0] log_energy [4];
  logic [SUM_WIDTH-1:0] stage1_re [4];
  logic [SUM_WIDTH-1:0] stage1_im [4];
  logic [2:0]           tags1;

  for (genvar s = 0; s < 4; s++) begin : g_stage1
    logic signed [SUM_WIDTH-1:0] value_re;
    logic signed [SUM_WIDTH-1:0] value_im;
    logic [ENERGY_WIDTH-1:0]     energy;

    assign value_re = held_re[s*SUM_WIDTH +: SUM_WIDTH];
    assign value_im = held_im[s*SUM_WIDTH +: SUM_WIDTH];
    assign energy   = held_energy[s*ENERGY_WIDTH +: ENERGY_WIDTH];

    always_ff @(posedge data_clk) begin
      if (advance) begin
        abs_re[s]     <= ABS_WIDTH'(value_re[SUM_WIDTH-1] ? -value_re : value_re);
        abs_im[s]     <= ABS_WIDTH'(value_im[SUM_WIDTH-1] ? -value_im : value_im);
        log_energy[s] <= log_code(32'(energy));
        stage1_re[s]  <= value_re;
        stage1_im[s]  <= value_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags1 <= '0;
    end else if (advance) begin
      tags1 <= {window_in, first_in, last_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Larger and scaled smaller component
  // ---------------------------------------------------------------------------

  localparam logic signed [16:0] LOG_OFFSET = 17'sd15360;

  logic [ABS_WIDTH-1:0]    larger [4];
  logic [ABS_WIDTH-2:0]    smaller_part [4];
  logic signed [16:0]      energy_offset [4];
  logic [SUM_WIDTH-1:0]    stage2_re [4];
  logic [SUM_WIDTH-1:0]    stage2_im [4];
  logic [2:0]              tags2;

  for (genvar s = 0; s < 4; s++) begin : g_stage2
    logic                 re_larger;
    logic [ABS_WIDTH-2:0] part_re;
    logic [ABS_WIDTH-2:0] part_im;

    // Both scaled parts are formed while the comparison settles
    assign re_larger = abs_re[s] >= abs_im[s];
    assign part_re   = (ABS_WIDTH - 1)'(abs_re[s] >> 2) + (ABS_WIDTH - 1)'(abs_re[s] >> 3);
    assign part_im   = (ABS_WIDTH - 1)'(abs_im[s] >> 2) + (ABS_WIDTH - 1)'(abs_im[s] >> 3);

    always_ff @(posedge data_clk) begin
      if (advance) begin
        larger[s]        <= re_larger ? abs_re[s] : abs_im[s];
        smaller_part[s]  <= re_larger ? part_im : part_re;
        energy_offset[s] <= LOG_OFFSET - signed'(17'(log_energy[s]));
        stage2_re[s]     <= stage1_re[s];
        stage2_im[s]     <= stage1_im[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags2 <= '0;
    end else if (advance) begin
      tags2 <= tags1;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitude estimate
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0]    magnitude [4];
  logic signed [16:0]      energy_offset3 [4];
  logic [SUM_WIDTH-1:0]    stage3_re [4];
  logic [SUM_WIDTH-1:0]    stage3_im [4];
  logic [2:0]              tags3;

  for (genvar s = 0; s < 4; s++) begin : g_stage3
    always_ff @(posedge data_clk) begin
      if (advance) begin
        magnitude[s]      <= SUM_WIDTH'(larger[s]) + SUM_WIDTH'(smaller_part[s]);
        energy_offset3[s] <= energy_offset[s];
        stage3_re[s]      <= stage2_re[s];
        stage3_im[s]      <= stage2_im[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags3 <= '0;
    end else if (advance) begin
      tags3 <= tags2;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitude logarithm
  // ---------------------------------------------------------------------------

  // The energy is zero only when the correlation is, so testing the magnitude
  // alone covers both zero cases.
  logic [LOG_WIDTH-1:0]    log_magnitude [4];
  logic signed [16:0]      energy_offset4 [4];
  logic [3:0]              magnitude_zero;
  logic [SUM_WIDTH-1:0]    stage4_re [4];
  logic [SUM_WIDTH-1:0]    stage4_im [4];
  logic [2:0]              tags4;

  for (genvar s = 0; s < 4; s++) begin : g_stage4
    always_ff @(posedge data_clk) begin
      if (advance) begin
        log_magnitude[s]  <= log_code(32'(magnitude[s]));
        energy_offset4[s] <= energy_offset3[s];
        magnitude_zero[s] <= (magnitude[s] == '0);
        stage4_re[s]      <= stage3_re[s];
        stage4_im[s]      <= stage3_im[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags4 <= '0;
    end else if (advance) begin
      tags4 <= tags3;
    end
  end

  // ---------------------------------------------------------------------------
  // Antilogarithm of the ratio
  // ---------------------------------------------------------------------------

  logic [15:0]          ratio [4];
  logic [SUM_WIDTH-1:0] stage5_re [4];
  logic [SUM_WIDTH-1:0] stage5_im [4];
  logic [2:0]           tags5;

  for (genvar s = 0; s < 4; s++) begin : g_stage5
    logic signed [16:0] difference;
    logic [15:0]        value;

    assign difference = signed'(17'(log_magnitude[s])) + energy_offset4[s];
    assign value      = 16'((26'({1'b1, difference[9:0]}) << difference[13:10]) >> 10);

    always_ff @(posedge data_clk) begin
      if (advance) begin
        if (magnitude_zero[s] || difference[16]) begin
          ratio[s] <= '0;
        end else if (difference[15] || difference[14]) begin
          ratio[s] <= 16'hFFFF;
        end else begin
          ratio[s] <= value;
        end
        stage5_re[s] <= stage4_re[s];
        stage5_im[s] <= stage4_im[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags5 <= '0;
    end else if (advance) begin
      tags5 <= tags4;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate of the data registers
  // ---------------------------------------------------------------------------

  // Only words of the search window use the metric, so the data registers of
  // the five stages take the clock only while a window bit is at a stage's
  // input or one stage ahead of the pipeline: through the window and its
  // drain. The window, first and last bits stay on the free-running clock, so
  // a closing stage still passes its bits on. The enable is a register of the
  // cycle before, forced on while the reset is asserted so that the gated
  // registers see every reset cycle, and scan shift opens the gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_open <= 1'b0;
    end else begin
      data_open <= window_early | window_in | tags1[2] | tags2[2] | tags3[2] | tags4[2];
    end
  end

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (data_open | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // Outputs
  for (genvar s = 0; s < 4; s++) begin : g_output
    assign metric[16*s +: 16]                   = ratio[s];
    assign metric_re[s*SUM_WIDTH +: SUM_WIDTH]  = stage5_re[s];
    assign metric_im[s*SUM_WIDTH +: SUM_WIDTH]  = stage5_im[s];
  end

  assign window_late = tags4[2];
  assign window_out  = tags5[2];
  assign first_out   = tags5[1];
  assign last_out    = tags5[0];

endmodule
