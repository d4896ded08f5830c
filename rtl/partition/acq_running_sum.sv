// -----------------------------------------------------------------------------
// acq_running_sum.sv
// Lag-256 running sums of correlation and energy
// -----------------------------------------------------------------------------

module acq_running_sum #(
  parameter  int CORR_BITS    = 6,
  localparam int SHIFT        = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int C_WIDTH      = 2 * CORR_BITS + 1 - SHIFT,
  localparam int E_WIDTH      = 2 * CORR_BITS - SHIFT,
  localparam int SUM_WIDTH    = C_WIDTH + 8,
  localparam int ENERGY_WIDTH = E_WIDTH + 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,
  input  logic [4*C_WIDTH-1:0]      entering_re,
  input  logic [4*C_WIDTH-1:0]      entering_im,
  input  logic [4*C_WIDTH-1:0]      leaving_re,
  input  logic [4*C_WIDTH-1:0]      leaving_im,
  input  logic [4*E_WIDTH-1:0]      energy_new,
  input  logic [4*E_WIDTH-1:0]      energy_old,
  input  logic                      live_in,
  input  logic                      window_in,
  input  logic                      first_in,
  input  logic                      last_in,
  output logic [4*SUM_WIDTH-1:0]    sum_re,
  output logic [4*SUM_WIDTH-1:0]    sum_im,
  output logic [4*ENERGY_WIDTH-1:0] sum_energy,
  output logic                      window_early,
  output logic                      window_out,
  output logic                      first_out,
  output logic                      last_out
);

  localparam int D_WIDTH = C_WIDTH + 1;
  localparam int F_WIDTH = E_WIDTH + 1;

  // ---------------------------------------------------------------------------
  // Per-symbol change
  // ---------------------------------------------------------------------------

  logic signed [D_WIDTH-1:0] delta_re [4];
  logic signed [D_WIDTH-1:0] delta_im [4];
  logic signed [F_WIDTH-1:0] delta_energy [4];
  logic [3:0]                tags_delta;

  for (genvar s = 0; s < 4; s++) begin : g_delta
    logic signed [C_WIDTH-1:0] new_re;
    logic signed [C_WIDTH-1:0] new_im;
    logic signed [C_WIDTH-1:0] old_re;
    logic signed [C_WIDTH-1:0] old_im;
    logic [E_WIDTH-1:0]        entering_energy;
    logic [E_WIDTH-1:0]        leaving_energy;

    assign new_re          = entering_re[s*C_WIDTH +: C_WIDTH];
    assign new_im          = entering_im[s*C_WIDTH +: C_WIDTH];
    assign old_re          = leaving_re[s*C_WIDTH +: C_WIDTH];
    assign old_im          = leaving_im[s*C_WIDTH +: C_WIDTH];
    assign entering_energy = energy_new[s*E_WIDTH +: E_WIDTH];
    assign leaving_energy  = energy_old[s*E_WIDTH +: E_WIDTH];

    always_ff @(posedge clk) begin
      if (advance) begin
        delta_re[s]     <= D_WIDTH'(new_re) - D_WIDTH'(old_re);
        delta_im[s]     <= D_WIDTH'(new_im) - D_WIDTH'(old_im);
        delta_energy[s] <= F_WIDTH'(entering_energy) - F_WIDTH'(leaving_energy);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_delta <= '0;
    end else if (advance) begin
      tags_delta <= {live_in, window_in, first_in, last_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix sums over the four symbols
  // ---------------------------------------------------------------------------

  // Each lag adds its prefix to the last lag of the previous word, so the
  // loop through the running sum holds a single adder.
  localparam int PD_WIDTH = D_WIDTH + 2;
  localparam int PF_WIDTH = F_WIDTH + 2;

  logic signed [PD_WIDTH-1:0] prefix_re [4];
  logic signed [PD_WIDTH-1:0] prefix_im [4];
  logic signed [PF_WIDTH-1:0] prefix_energy [4];
  logic [3:0]                 tags_prefix;

  logic signed [PD_WIDTH-1:0] pair_re_low;
  logic signed [PD_WIDTH-1:0] pair_re_high;
  logic signed [PD_WIDTH-1:0] pair_im_low;
  logic signed [PD_WIDTH-1:0] pair_im_high;
  logic signed [PF_WIDTH-1:0] pair_energy_low;
  logic signed [PF_WIDTH-1:0] pair_energy_high;

  assign pair_re_low      = PD_WIDTH'(delta_re[0]) + PD_WIDTH'(delta_re[1]);
  assign pair_re_high     = PD_WIDTH'(delta_re[2]) + PD_WIDTH'(delta_re[3]);
  assign pair_im_low      = PD_WIDTH'(delta_im[0]) + PD_WIDTH'(delta_im[1]);
  assign pair_im_high     = PD_WIDTH'(delta_im[2]) + PD_WIDTH'(delta_im[3]);
  assign pair_energy_low  = PF_WIDTH'(delta_energy[0]) + PF_WIDTH'(delta_energy[1]);
  assign pair_energy_high = PF_WIDTH'(delta_energy[2]) + PF_WIDTH'(delta_energy[3]);

  always_ff @(posedge clk) begin
    if (advance) begin
      prefix_re[0]     <= PD_WIDTH'(delta_re[0]);
      prefix_re[1]     <= pair_re_low;
      prefix_re[2]     <= pair_re_low + PD_WIDTH'(delta_re[2]);
      prefix_re[3]     <= pair_re_low + pair_re_high;
      prefix_im[0]     <= PD_WIDTH'(delta_im[0]);
      prefix_im[1]     <= pair_im_low;
      prefix_im[2]     <= pair_im_low + PD_WIDTH'(delta_im[2]);
      prefix_im[3]     <= pair_im_low + pair_im_high;
      prefix_energy[0] <= PF_WIDTH'(delta_energy[0]);
      prefix_energy[1] <= pair_energy_low;
      prefix_energy[2] <= pair_energy_low + PF_WIDTH'(delta_energy[2]);
      prefix_energy[3] <= pair_energy_low + pair_energy_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_prefix <= '0;
    end else if (advance) begin
      tags_prefix <= tags_delta;
    end
  end

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] running_re [4];
  logic signed [SUM_WIDTH-1:0] running_im [4];
  logic [ENERGY_WIDTH-1:0]     running_energy [4];
  logic [2:0]                  tags_sum;

  // Words still in the pipeline from before the reset carry no live tag and
  // must not reach the sums.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        running_re[s]     <= '0;
        running_im[s]     <= '0;
        running_energy[s] <= '0;
      end
    end else if (advance && tags_prefix[3]) begin
      for (int s = 0; s < 4; s++) begin
        running_re[s]     <= running_re[3] + SUM_WIDTH'(prefix_re[s]);
        running_im[s]     <= running_im[3] + SUM_WIDTH'(prefix_im[s]);
        running_energy[s] <= running_energy[3] + ENERGY_WIDTH'(prefix_energy[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_sum <= '0;
    end else if (advance) begin
      tags_sum <= tags_prefix[2:0];
    end
  end

  // Outputs
  for (genvar s = 0; s < 4; s++) begin : g_output
    assign sum_re[s*SUM_WIDTH +: SUM_WIDTH]           = running_re[s];
    assign sum_im[s*SUM_WIDTH +: SUM_WIDTH]           = running_im[s];
    assign sum_energy[s*ENERGY_WIDTH +: ENERGY_WIDTH] = running_energy[s];
  end

  // The window bit one stage ahead of the outputs, from which the metric
  // decides a cycle early whether its data registers need the clock
  assign window_early = tags_prefix[2];
  assign window_out   = tags_sum[2];
  assign first_out  = tags_sum[1];
  assign last_out   = tags_sum[0];

endmodule
