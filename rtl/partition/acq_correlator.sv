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
  output logic [4*E_WIDTH-1:0]     energy_new,
  output logic [4*E_WIDTH-1:0]     energy_old,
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
  // Products
  // ---------------------------------------------------------------------------

  // Each product is registered alone, since a product and a sum together do
  // not fit the slow corner at eight bits.
  logic signed [PW-2:0] product_ii [8];
  logic signed [PW-2:0] product_qq [8];
  logic signed [PW-2:0] product_qi [8];
  logic signed [PW-2:0] product_iq [8];
  logic [PW-3:0]        square_i_new [8];
  logic [PW-3:0]        square_q_new [8];
  logic [PW-3:0]        square_i_old [8];
  logic [PW-3:0]        square_q_old [8];
  logic [4:0]           tags_product;

  for (genvar lane = 0; lane < 8; lane++) begin : g_product
    logic signed [C-1:0] i_new;
    logic signed [C-1:0] q_new;
    logic signed [C-1:0] i_old;
    logic signed [C-1:0] q_old;

    assign i_new = sample_new[C*(2*lane) +: C];
    assign q_new = sample_new[C*(2*lane+1) +: C];
    assign i_old = sample_old[C*(2*lane) +: C];
    assign q_old = sample_old[C*(2*lane+1) +: C];

    always_ff @(posedge clk) begin
      if (advance) begin
        product_ii[lane]   <= i_new * i_old;
        product_qq[lane]   <= q_new * q_old;
        product_qi[lane]   <= q_new * i_old;
        product_iq[lane]   <= i_new * q_old;
        square_i_new[lane] <= i_new * i_new;
        square_q_new[lane] <= q_new * q_new;
        square_i_old[lane] <= i_old * i_old;
        square_q_old[lane] <= q_old * q_old;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_product <= '0;
    end else if (advance) begin
      tags_product <= {live_in, primed_in, window_in, first_in, last_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sums, rounded once
  // ---------------------------------------------------------------------------

  logic [4:0] tags_sum;

  for (genvar s = 0; s < 4; s++) begin : g_sum
    localparam int X = 2 * s;
    localparam int Y = 2 * s + 1;

    logic signed [PW:0] re;
    logic signed [PW:0] im;
    logic [PW-1:0]      energy_new_sum;
    logic [PW-1:0]      energy_old_sum;

    assign re = (PW + 1)'(product_ii[X]) + (PW + 1)'(product_qq[X])
              + (PW + 1)'(product_ii[Y]) + (PW + 1)'(product_qq[Y]) + signed'(ROUND);
    assign im = (PW + 1)'(product_qi[X]) - (PW + 1)'(product_iq[X])
              + (PW + 1)'(product_qi[Y]) - (PW + 1)'(product_iq[Y]) + signed'(ROUND);
    assign energy_new_sum = PW'(square_i_new[X]) + PW'(square_q_new[X])
                          + PW'(square_i_new[Y]) + PW'(square_q_new[Y]) + PW'(ROUND);
    assign energy_old_sum = PW'(square_i_old[X]) + PW'(square_q_old[X])
                          + PW'(square_i_old[Y]) + PW'(square_q_old[Y]) + PW'(ROUND);

    always_ff @(posedge clk) begin
      if (advance) begin
        correlation_re[s*C_WIDTH +: C_WIDTH] <= C_WIDTH'(re >>> SHIFT);
        correlation_im[s*C_WIDTH +: C_WIDTH] <= C_WIDTH'(im >>> SHIFT);
        energy_new[s*E_WIDTH +: E_WIDTH]     <= E_WIDTH'(energy_new_sum >> SHIFT);
        energy_old[s*E_WIDTH +: E_WIDTH]     <= E_WIDTH'(energy_old_sum >> SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_sum <= '0;
    end else if (advance) begin
      tags_sum <= tags_product;
    end
  end

  assign live_out   = tags_sum[4];
  assign primed_out = tags_sum[3];
  assign window_out = tags_sum[2];
  assign first_out  = tags_sum[1];
  assign last_out   = tags_sum[0];

endmodule
