// -----------------------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the single-port 256x64 SRAM macro
// -----------------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        ce_in,
  input  logic        clk,
  input  logic [63:0] wd_in,
  input  logic        we_in
);

  logic [63:0] memory [256];

  // Output is undefined after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
