// -----------------------------------------------------------------------------
// acq_product_history.sv
// 64-word history of rounded products
// -----------------------------------------------------------------------------

module acq_product_history #(
  parameter  int CORR_BITS = 6,
  localparam int SHIFT     = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int C_WIDTH   = 2 * CORR_BITS + 1 - SHIFT
) (
  input  logic                 clk,
  input  logic                 advance,
  input  logic [5:0]           write_address,
  input  logic [5:0]           read_address,
  input  logic [4*C_WIDTH-1:0] correlation_re,
  input  logic [4*C_WIDTH-1:0] correlation_im,
  input  logic                 primed,
  output logic [4*C_WIDTH-1:0] leaving_re,
  output logic [4*C_WIDTH-1:0] leaving_im
);

  // Bits above the products are written as zero and never read back
  logic [127:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = 128'({correlation_im, correlation_re});

  sram_1r1w_64x64 u_low (
    .clk           (clk),
    .write_enable  (advance),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_word[63:0])
  );

  sram_1r1w_64x64 u_high (
    .clk           (clk),
    .write_enable  (advance),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_word[127:64])
  );

  // Words read before 64 have been written since reset are forced to zero
  assign leaving_re = primed ? read_word[4*C_WIDTH-1:0] : '0;
  assign leaving_im = primed ? read_word[8*C_WIDTH-1:4*C_WIDTH] : '0;

endmodule
