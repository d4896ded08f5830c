// -----------------------------------------------------------------------------
// acq_delay_line.sv
// 64-word sample delay line in two register files
// -----------------------------------------------------------------------------

module acq_delay_line #(
  parameter  int CORR_BITS   = 6,
  localparam int SAMPLE_BITS = 16 * CORR_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic [SAMPLE_BITS-1:0] sample_in,
  input  logic                   live_in,
  input  logic                   primed_in,
  input  logic                   window_in,
  input  logic                   first_in,
  input  logic                   last_in,
  output logic [SAMPLE_BITS-1:0] sample_new,
  output logic [SAMPLE_BITS-1:0] sample_old,
  output logic                   live_out,
  output logic                   primed_out,
  output logic                   window_out,
  output logic                   first_out,
  output logic                   last_out,
  output logic [5:0]             write_address,
  output logic [5:0]             read_address
);

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  // Word n is written while word n+1 is read. In a stall the read port reads
  // the address it read last, so its output holds without a read enable.
  logic [5:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= pointer + 6'd1;
    end
  end

  assign write_address = pointer;
  assign read_address  = advance ? pointer + 6'd1 : pointer;

  // ---------------------------------------------------------------------------
  // Register files
  // ---------------------------------------------------------------------------

  // Bits above the samples are written as zero and never read back
  logic [127:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = 128'(sample_in);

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

  // ---------------------------------------------------------------------------
  // Aligned samples
  // ---------------------------------------------------------------------------

  // Words read before 64 have been written since reset are forced to zero
  always_ff @(posedge clk) begin
    if (advance) begin
      sample_new <= sample_in;
      sample_old <= primed_in ? read_word[SAMPLE_BITS-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_out   <= 1'b0;
      primed_out <= 1'b0;
      window_out <= 1'b0;
      first_out  <= 1'b0;
      last_out   <= 1'b0;
    end else if (advance) begin
      live_out   <= live_in;
      primed_out <= primed_in;
      window_out <= window_in;
      first_out  <= first_in;
      last_out   <= last_in;
    end
  end

endmodule
