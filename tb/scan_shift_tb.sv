// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a gate netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  TAIL         = 64;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                   scan_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in  = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // Every functional input is held low. The resets are held inactive, although
  // scan_mode keeps the synchronized resets released anyway.
  generate
    if (TOP_LEVEL) begin : top_level
      furling_acq dut (
        .north_sc0_data ('0), .north_sc0_valid (1'b0), .north_sc0_sof (1'b0),
        .north_sc1_data ('0), .north_sc1_valid (1'b0), .north_sc1_sof (1'b0),
        .north_sc2_data ('0), .north_sc2_valid (1'b0), .north_sc2_sof (1'b0),
        .north_sc3_data ('0), .north_sc3_valid (1'b0), .north_sc3_sof (1'b0),
        .north_sc4_data ('0), .north_sc4_valid (1'b0), .north_sc4_sof (1'b0),
        .north_sc5_data ('0), .north_sc5_valid (1'b0), .north_sc5_sof (1'b0),
        .north_sc6_data ('0), .north_sc6_valid (1'b0), .north_sc6_sof (1'b0),
        .north_sc7_data ('0), .north_sc7_valid (1'b0), .north_sc7_sof (1'b0),
        .ref_clk           (1'b0),
        .south_valid       (),
        .south_dispersion  (),
        .south_freq_offset (),
        .south_deskew      (),
        .south_status      (),
        .reg_clk           (1'b0),
        .reg_rst_n         (1'b1),
        .reg_req           (1'b0),
        .reg_write         (1'b0),
        .reg_addr          ('0),
        .reg_wdata         ('0),
        .reg_ack           (),
        .reg_rdata         (),
        .scan_clk          (scan_clk),
        .scan_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .core_rst_n        (1'b1),
        .pll_bypass        (1'b0)
      );
    end else begin : partition
      acq_subcarrier dut (
        .clk              (scan_clk),
        .rst_n            (1'b1),
        .sc_data          ('0),
        .sc_valid         (1'b0),
        .sc_sof           (1'b0),
        .cfg_window_start ('0),
        .rpt_valid        (),
        .rpt_delay        (),
        .rpt_phase        (),
        .rpt_metric       (),
        .scan_in          (scan_in),
        .scan_en          (1'b1),
        .scan_out         (scan_out),
        .scan_mode        (1'b1)
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so that two chains crossed
  // or a chain one flop short show as mismatches. Before shift t, scan_out
  // carries the bit that went in at shift t - CHAIN_LENGTH, inverted once for
  // every inverting link. Every flop starts unknown, so no known value may
  // leave a chain before its length.
  int          longest;
  logic [15:0] state;
  bit          stream      [CHAIN_COUNT][$];
  int          first_known [CHAIN_COUNT];
  int          mismatches  [CHAIN_COUNT];
  int          failures;
  bit          pass;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 16'hACE1 + 16'(2 * chain);
      for (int shift = 0; shift < longest + TAIL; shift++) begin
        stream[chain].push_back(state[0]);
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      first_known[chain] = -1;
      mismatches[chain]  = 0;
    end

    for (int shift = 0; shift < longest + TAIL; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][shift];
      end
      #(SHIFT_PERIOD / 2 - 1);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (stream[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end

      #1 scan_clk = 1'b1;
      #(SHIFT_PERIOD / 2) scan_clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pass = mismatches[chain] == 0 && first_known[chain] == CHAIN_LENGTH[chain];
      $display("chain %2d length %4d inverted %0d first known %4d mismatches %3d %s", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], first_known[chain], mismatches[chain],
               pass ? "PASS" : "FAIL");
      if (!pass) begin
        failures++;
      end
    end
    $display("scan shift: end of run, %0d of %0d chains failed", failures, CHAIN_COUNT);
    if (failures > 0) begin
      $error("scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
