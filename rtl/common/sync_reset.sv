// -----------------------------------------------------------------------------
// sync_reset.sv
// Reset synchronizer, asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan shift must not be disturbed by the functional reset
  assign rst_n = sync_stage2 | scan_mode;

endmodule
