// -----------------------------------------------------------------------------
// furling_acq_xcheck_tb.sv
// Unknown outputs of the top level after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module furling_acq_xcheck_tb;

  localparam int SUBCARRIERS       = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int CHECK_CYCLES      = 1400;
  localparam int MARKER_CYCLE      = 200;
  localparam int ACK_TIMEOUT       = 40;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         ref_clk    = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         pll_bypass = 1'b0;

  logic [127:0] sc_data [SUBCARRIERS];
  logic [7:0]   sc_valid = '0;
  logic [7:0]   sc_sof   = '0;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  logic         south_valid;
  logic [23:0]  south_dispersion;
  logic [15:0]  south_freq_offset;
  logic [191:0] south_deskew;
  logic [10:0]  south_status;

  // north_sc<k>_clk_out in bit k, south_clk_out in bit 8
  logic [8:0]   forwarded;

  furling_acq dut (
    .north_sc0_data    (sc_data[0]),
    .north_sc0_valid   (sc_valid[0]),
    .north_sc0_sof     (sc_sof[0]),
    .north_sc0_clk_out (forwarded[0]),
    .north_sc1_data    (sc_data[1]),
    .north_sc1_valid   (sc_valid[1]),
    .north_sc1_sof     (sc_sof[1]),
    .north_sc1_clk_out (forwarded[1]),
    .north_sc2_data    (sc_data[2]),
    .north_sc2_valid   (sc_valid[2]),
    .north_sc2_sof     (sc_sof[2]),
    .north_sc2_clk_out (forwarded[2]),
    .north_sc3_data    (sc_data[3]),
    .north_sc3_valid   (sc_valid[3]),
    .north_sc3_sof     (sc_sof[3]),
    .north_sc3_clk_out (forwarded[3]),
    .north_sc4_data    (sc_data[4]),
    .north_sc4_valid   (sc_valid[4]),
    .north_sc4_sof     (sc_sof[4]),
    .north_sc4_clk_out (forwarded[4]),
    .north_sc5_data    (sc_data[5]),
    .north_sc5_valid   (sc_valid[5]),
    .north_sc5_sof     (sc_sof[5]),
    .north_sc5_clk_out (forwarded[5]),
    .north_sc6_data    (sc_data[6]),
    .north_sc6_valid   (sc_valid[6]),
    .north_sc6_sof     (sc_sof[6]),
    .north_sc6_clk_out (forwarded[6]),
    .north_sc7_data    (sc_data[7]),
    .north_sc7_valid   (sc_valid[7]),
    .north_sc7_sof     (sc_sof[7]),
    .north_sc7_clk_out (forwarded[7]),
    .ref_clk           (ref_clk),
    .south_valid       (south_valid),
    .south_dispersion  (south_dispersion),
    .south_freq_offset (south_freq_offset),
    .south_deskew      (south_deskew),
    .south_status      (south_status),
    .south_clk_out     (forwarded[8]),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core_rst_n        (core_rst_n),
    .pll_bypass        (pll_bypass)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    forever begin
      #0.470588 ref_clk = 1'b1;
      #0.470588 ref_clk = 1'b0;
    end
  end

  // The register clock is offset so that its edges stay clear of ref_clk.
  initial begin
    #0.3;
    forever begin
      #2.0 reg_clk = ~reg_clk;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------

  // +no_reset leaves both reset pins high. With pll_bypass 1 nothing then
  // clears the core, and the check must fail.
  bit apply_reset = 1'b1;
  int bypass      = 0;

  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
    end
    void'($value$plusargs("pll_bypass=%d", bypass));
    pll_bypass = bypass[0];
    core_rst_n = !apply_reset;
    reg_rst_n  = !apply_reset;
    $display("xcheck: pll_bypass %0d, resets %s", bypass, apply_reset ? "applied" : "not applied");
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum length
  // ---------------------------------------------------------------------------

  bit core_reset_done = 1'b0;
  bit reg_reset_done  = 1'b0;
  bit checking;

  assign checking = core_reset_done && reg_reset_done;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge ref_clk);
    @(negedge ref_clk);
    core_rst_n      = 1'b1;
    core_reset_done = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n      = 1'b1;
    reg_reset_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Subcarrier inputs
  // ---------------------------------------------------------------------------

  // Random words with gaps on every subcarrier from time zero. One marker on
  // each subcarrier, late enough for the delay lines to have filled, so that a
  // search window, the reports and a fit all run inside the check.
  int core_cycle = 0;

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      sc_data[k] = '0;
    end
    forever begin
      @(negedge ref_clk);
      core_cycle++;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        sc_data[k]  = {$urandom, $urandom, $urandom, $urandom};
        sc_valid[k] = ($urandom_range(0, 9) != 0) || core_cycle == MARKER_CYCLE;
        sc_sof[k]   = core_cycle == MARKER_CYCLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  int accesses      = 0;
  int ack_timeouts  = 0;
  bit rdata_loaded  = 1'b0;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      ack_timeouts++;
      return;
    end
    rdata_loaded = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      ack_timeouts++;
      return;
    end
    accesses++;
  endtask

  // Distinct frequencies first, so that the fit is not degenerate, then reads
  // of every address and writes to unlisted ones.
  initial begin
    wait (reg_reset_done);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      access(1'b1, 8'h08 + 8'(k), 32'(k * 1200 - 4200 + $urandom_range(0, 99)));
    end
    forever begin
      if ($urandom_range(0, 3) == 0) begin
        access(1'b1, 8'($urandom_range(16, 255)), $urandom);
      end else begin
        access(1'b0, 8'($urandom_range(0, 15)), $urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  typedef struct {
    string name;
    int    samples;
    int    unknown;
    real   first;
  } watch_t;

  watch_t watches [string];
  string  watch_order [$];

  function automatic void sample(string name, bit unknown);
    if (!watches.exists(name)) begin
      watches[name] = '{name, 0, 0, 0.0};
      watch_order.push_back(name);
    end
    watches[name].samples++;
    if (unknown) begin
      if (watches[name].unknown == 0) begin
        watches[name].first = $realtime;
      end
      watches[name].unknown++;
    end
  endfunction

  int results = 0;

  always @(negedge ref_clk) begin
    if (checking) begin
      sample("south_valid", $isunknown(south_valid));
      sample("south_status", $isunknown(south_status));
      sample("south_dispersion", $isunknown(south_dispersion));
      sample("south_freq_offset", $isunknown(south_freq_offset));
      sample("south_deskew", $isunknown(south_deskew));
      sample("scan_out", $isunknown(scan_out));
      if (south_valid === 1'b1) begin
        results++;
      end
    end
  end

  // Forwarded clocks, a quarter period after each ref_clk edge
  always @(ref_clk) begin
    #0.235294;
    if (checking) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        sample($sformatf("north_sc%0d_clk_out", k), $isunknown(forwarded[k]));
      end
      sample("south_clk_out", $isunknown(forwarded[8]));
    end
  end

  // reg_rdata has no reset and is defined from the first acknowledge on.
  always @(negedge reg_clk) begin
    if (checking) begin
      sample("reg_ack", $isunknown(reg_ack));
      if (rdata_loaded) begin
        sample("reg_rdata", $isunknown(reg_rdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int failures = 0;

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 18) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void verdict(bit pass, string text);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    failures += !pass;
  endfunction

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge ref_clk);

    foreach (watch_order[i]) begin
      automatic watch_t watch = watches[watch_order[i]];
      if (watch.unknown == 0) begin
        verdict(1'b1, $sformatf("%s known in %0d samples", padded(watch.name), watch.samples));
      end else begin
        verdict(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0.3f ns",
                                padded(watch.name), watch.unknown, watch.samples, watch.first));
      end
    end
    if (!watches.exists("reg_rdata")) begin
      verdict(1'b0, {padded("reg_rdata"), " never loaded, no access was acknowledged"});
    end
    verdict(results > 0, $sformatf("%s %0d results in %0d core cycles", padded("results"), results, CHECK_CYCLES));
    verdict(accesses >= 8 && ack_timeouts == 0,
            $sformatf("%s %0d accesses completed, %0d timed out", padded("accesses"), accesses, ack_timeouts));

    if (failures > 0) begin
      $error("xcheck: %0d items failed", failures);
    end else begin
      $display("xcheck: all items passed");
    end
    $finish;
  end

endmodule
