// ============================================================================
//  spine_clock.sv
//  Clock selection, feedback tap, forwarded clocks and resets
// ============================================================================

module spine_clock (
  input  logic       ref_clk,
  input  logic       pll_clk,
  input  logic       pll_lock,
  input  logic       pll_bypass,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic       core_clk,
  output logic       fb_clk,
  output logic [7:0] north_clk_out,
  output logic       south_clk_out,
  output logic       reg_clk_selected,
  output logic       partition_rst_n,
  output logic       core_rst_sync_n,
  output logic       reg_rst_sync_n
);

  // --------------------------------------------------------------------------
  //  Clock selection
  // --------------------------------------------------------------------------

  logic functional_clk;

  clock_mux u_bypass_mux (
    .clock0    (pll_clk),
    .clock1    (ref_clk),
    .select    (pll_bypass),
    .clock_out (functional_clk)
  );

  clock_mux u_core_scan_mux (
    .clock0    (functional_clk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (core_clk)
  );

  clock_mux u_reg_scan_mux (
    .clock0    (reg_clk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (reg_clk_selected)
  );

  // The clock tree builds the feedback branch from this net, matched to the
  // insertion delay of the partition clock pins.
  assign fb_clk = core_clk;

  // --------------------------------------------------------------------------
  //  Resets
  // --------------------------------------------------------------------------

  assign partition_rst_n = core_rst_n && (pll_bypass || pll_lock);

  sync_reset u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (partition_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_sync_n)
  );

  sync_reset u_reg_reset_sync (
    .clk         (reg_clk_selected),
    .async_rst_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (reg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  //  Forwarded clocks
  // --------------------------------------------------------------------------

  logic forward_enable_sync;
  logic forward_enable;

  sync_bit u_forward_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (pll_bypass),
    .q     (forward_enable_sync)
  );

  // The chains shift through the synchronizer, so scan_mode holds the gates
  // closed on its own. The synchronizer's reset acts only at a clock edge, so
  // the synchronized reset also closes them at once. Without it a stage left
  // high by shift would pass one pulse after scan_mode falls with the core in
  // reset.
  assign forward_enable = forward_enable_sync & core_rst_sync_n & ~scan_mode;

  // One gate a lane, placed by the clock tree stage at that lane's partition
  // drop, and one for the results, which hangs on the spine's tree.
  for (genvar lane = 0; lane < 8; lane++) begin : g_north
    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (forward_enable),
      .test_enable (1'b0),
      .clock_out   (north_clk_out[lane])
    );
  end

  clock_gate u_south_gate (
    .clock       (core_clk),
    .enable      (forward_enable),
    .test_enable (1'b0),
    .clock_out   (south_clk_out)
  );

endmodule
