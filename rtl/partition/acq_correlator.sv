// -----------------------------------------------------------------------------
// acq_correlator.sv
// Lag-256 products and energies for four symbols
// -----------------------------------------------------------------------------

module acq_correlator #(
  parameter  int CORR_BITS   = 6,
  localparam int SAMPLE_BITS = 16 * CORR_BITS,
  localparam int SHIFT       = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int C_WIDTH     = 2 * CORR_BITS + 1 - SHIFT,
  localparam int E_WIDTH     = 2 * CORR_BITS - SHIFT
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  input  logic [SAMPLE_BITS-1:0]   sample_new,
  input  logic [SAMPLE_BITS-1:0]   sample_old,
  input  logic                     live_in,
  input  logic                     primed_in,
  input  logic                     window_in,
  input  logic                     first_in,
  input  logic                     last_in,
  output logic [4*C_WIDTH-1:0]     correlation_re,
  output logic [4*C_WIDTH-1:0]     correlation_im,
  output logic [4*(E_WIDTH+1)-1:0] energy_delta,
  output logic                     live_out,
  output logic                     primed_out,
  output logic                     window_out,
  output logic                     first_out,
  output logic                     last_out
);

  localparam int C  = CORR_BITS;
  localparam int PW = 2 * CORR_BITS;
  localparam logic [PW:0] ROUND = (PW + 1)'((1 << SHIFT) >> 1);

  // ---------------------------------------------------------------------------
  // Products per polarization
  // ---------------------------------------------------------------------------

  logic signed [PW-1:0] part_re [8];
  logic signed [PW-1:0] part_im [8];
  logic [PW-2:0]        part_new [8];
  logic [PW-2:0]        part_old [8];
  logic [4:0]           tags_part;

  for (genvar lane = 0; lane < 8; lane++) begin : g_part
    logic signed [C-1:0] i_new;
    logic signed [C-1:0] q_new;
    logic signed [C-1:0] i_old;
    logic signed [C-1:0] q_old;
    logic signed [PW-1:0] re;
    logic signed [PW-1:0] im;
    logic [PW-2:0]        energy_new;
    logic [PW-2:0]        energy_old;

    assign i_new = sample_new[C*(2*lane) +: C];
    assign q_new = sample_new[C*(2*lane+1) +: C];
    assign i_old = sample_old[C*(2*lane) +: C];
    assign q_old = sample_old[C*(2*lane+1) +: C];

    assign re         = i_new * i_old + q_new * q_old;
    assign im         = q_new * i_old - i_new * q_old;
    assign energy_new = i_new * i_new + q_new * q_new;
    assign energy_old = i_old * i_old + q_old * q_old;

    always_ff @(posedge clk) begin
      if (advance) begin
        part_re[lane]  <= re;
        part_im[lane]  <= im;
        part_new[lane] <= energy_new;
        part_old[lane] <= energy_old;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_part <= '0;
    end else if (advance) begin
      tags_part <= {live_in, primed_in, window_in, first_in, last_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sums, rounded once
  // ---------------------------------------------------------------------------

  logic [4:0] tags_sum;

  for (genvar s = 0; s < 4; s++) begin : g_sum
    logic signed [PW:0] re;
    logic signed [PW:0] im;
    logic [PW-1:0]      energy_new;
    logic [PW-1:0]      energy_old;
    logic [E_WIDTH-1:0] scaled_new;
    logic [E_WIDTH-1:0] scaled_old;

    assign re         = (PW + 1)'(part_re[2*s]) + (PW + 1)'(part_re[2*s+1]) + signed'(ROUND);
    assign im         = (PW + 1)'(part_im[2*s]) + (PW + 1)'(part_im[2*s+1]) + signed'(ROUND);
    assign energy_new = PW'(part_new[2*s]) + PW'(part_new[2*s+1]) + PW'(ROUND);
    assign energy_old = PW'(part_old[2*s]) + PW'(part_old[2*s+1]) + PW'(ROUND);
    assign scaled_new = E_WIDTH'(energy_new >> SHIFT);
    assign scaled_old = E_WIDTH'(energy_old >> SHIFT);

    always_ff @(posedge clk) begin
      if (advance) begin
        correlation_re[s*C_WIDTH +: C_WIDTH]       <= C_WIDTH'(re >>> SHIFT);
        correlation_im[s*C_WIDTH +: C_WIDTH]       <= C_WIDTH'(im >>> SHIFT);
        energy_delta[s*(E_WIDTH+1) +: E_WIDTH+1] <= (E_WIDTH + 1)'(scaled_new) - (E_WIDTH + 1)'(scaled_old);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_sum <= '0;
    end else if (advance) begin
      tags_sum <= tags_part;
    end
  end

  assign live_out   = tags_sum[4];
  assign primed_out = tags_sum[3];
  assign window_out = tags_sum[2];
  assign first_out  = tags_sum[1];
  assign last_out   = tags_sum[0];

endmodule
