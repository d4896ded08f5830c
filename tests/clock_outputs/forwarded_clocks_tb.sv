// -----------------------------------------------------------------------------
// forwarded_clocks_tb.sv
// Forwarded clocks through resets, bypass and shift
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module forwarded_clocks_tb;

  localparam real REF_HALF      = 0.470588;
  localparam real REF_QUARTER   = REF_HALF / 2;
  localparam real REG_HALF      = 2.0;
  localparam real SCAN_HALF     = 5.0;
  localparam real SAMPLE_STEP   = 0.05;
  localparam int  RESET_CYCLES  = 32;
  localparam int  MODE_SETTLE   = 4;
  localparam int  FUNC_CYCLES   = 400;
  localparam int  BYPASS_CYCLES = 300;
  localparam int  EXIT_CYCLES   = 100;
  localparam int  SHIFT_CYCLES  = 100;
  localparam int  FIRST_PULSE   = 5;
  localparam int  ERROR_LIMIT   = 10;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         ref_clk    = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         pll_bypass = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [35:0]  scan_in    = '0;
  wire  [35:0]  scan_out;

  wire          south_valid;
  wire  [23:0]  south_dispersion;
  wire  [15:0]  south_freq_offset;
  wire  [191:0] south_deskew;
  wire  [10:0]  south_status;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // north_sc<k>_clk_out in bit k, south_clk_out in bit 8
  wire  [8:0]   forwarded;

  furling_acq dut (
    .north_sc0_data    ('0),
    .north_sc0_valid   (1'b0),
    .north_sc0_sof     (1'b0),
    .north_sc0_clk_out (forwarded[0]),
    .north_sc1_data    ('0),
    .north_sc1_valid   (1'b0),
    .north_sc1_sof     (1'b0),
    .north_sc1_clk_out (forwarded[1]),
    .north_sc2_data    ('0),
    .north_sc2_valid   (1'b0),
    .north_sc2_sof     (1'b0),
    .north_sc2_clk_out (forwarded[2]),
    .north_sc3_data    ('0),
    .north_sc3_valid   (1'b0),
    .north_sc3_sof     (1'b0),
    .north_sc3_clk_out (forwarded[3]),
    .north_sc4_data    ('0),
    .north_sc4_valid   (1'b0),
    .north_sc4_sof     (1'b0),
    .north_sc4_clk_out (forwarded[4]),
    .north_sc5_data    ('0),
    .north_sc5_valid   (1'b0),
    .north_sc5_sof     (1'b0),
    .north_sc5_clk_out (forwarded[5]),
    .north_sc6_data    ('0),
    .north_sc6_valid   (1'b0),
    .north_sc6_sof     (1'b0),
    .north_sc6_clk_out (forwarded[6]),
    .north_sc7_data    ('0),
    .north_sc7_valid   (1'b0),
    .north_sc7_sof     (1'b0),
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
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          ('0),
    .reg_wdata         ('0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core_rst_n        (core_rst_n),
    .pll_bypass        (pll_bypass)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The edge time is set before the edge, so that a check woken by an
  // output change in the same time step already sees it.
  bit  ref_running = 1'b1;
  real ref_edge_time;

  initial begin
    forever begin
      #(REF_HALF);
      if (ref_running) begin
        ref_edge_time = $realtime;
        ref_clk       = ~ref_clk;
      end else begin
        ref_clk = 1'b0;
      end
    end
  end

  initial begin
    #0.3;
    forever begin
      #(REG_HALF) reg_clk = ~reg_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF) scan_clk = ~scan_clk;
    end
  end

  // Random chain data in shift, so that the netlist's synchronizer flops
  // carry ones as well as zeros
  always @(negedge scan_clk) begin
    if (scan_en) begin
      scan_in = {$urandom, $urandom};
    end else begin
      scan_in = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // LOW: all nine exactly 0 at every change and every sample. FOLLOW: a
  // change only at an edge of ref_clk, a rise only with ref_clk high and a
  // fall only with it low, so no runt pulse or glitch passes.
  typedef enum {FREE, LOW, FOLLOW} rule_type;

  rule_type   rule = FREE;
  string      phase;
  int         phase_errors;
  int         errors;
  int         samples;
  int         rises [9];
  logic [8:0] previous = 'x;

  function automatic string output_name(input int index);
    return index < 8 ? $sformatf("north_sc%0d_clk_out", index) : "south_clk_out";
  endfunction

  function automatic void fail(input string text);
    phase_errors++;
    errors++;
    if (phase_errors <= ERROR_LIMIT) begin
      $error("%s at %.3f ns: %s", phase, $realtime, text);
    end
  endfunction

  function automatic void expect_all(input logic value, input string when);
    for (int index = 0; index < 9; index++) begin
      if (forwarded[index] !== value) begin
        fail($sformatf("%s is %b %s, expected %b", output_name(index), forwarded[index], when, value));
        return;
      end
    end
  endfunction

  always @(forwarded) begin
    for (int index = 0; index < 9; index++) begin
      if (forwarded[index] !== previous[index]) begin
        if (previous[index] === 1'b0 && forwarded[index] === 1'b1) begin
          rises[index]++;
        end
        if (rule == FOLLOW) begin
          if ($isunknown(forwarded[index])) begin
            fail($sformatf("%s went unknown", output_name(index)));
          end else if ($realtime != ref_edge_time || forwarded[index] !== ref_clk) begin
            fail($sformatf("%s went %b apart from a ref_clk edge to that level", output_name(index),
                           forwarded[index]));
          end
        end
      end
    end
    if (rule == LOW) begin
      expect_all(1'b0, "at a change");
    end
    previous = forwarded;
  end

  initial begin
    forever begin
      #(SAMPLE_STEP);
      if (rule == LOW) begin
        samples++;
        expect_all(1'b0, "at a sample");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic begin_phase(input string name);
    phase        = name;
    phase_errors = 0;
    samples      = 0;
  endtask

  task automatic end_phase(input string text);
    $display("phase %s: %s, %0d samples, %0d errors: %s", phase, text, samples, phase_errors,
             phase_errors == 0 ? "PASS" : "FAIL");
  endtask

  // Every step starts and ends a quarter period into a phase of ref_clk, clear
  // of its edges.
  task automatic ref_cycles(input int count);
    repeat (count) begin
      @(posedge ref_clk);
    end
    #(REF_QUARTER);
  endtask

  task automatic to_low_phase();
    @(negedge ref_clk);
    #(REF_QUARTER);
  endtask

  task automatic assert_resets();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
  endtask

  task automatic release_resets();
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  // Released in a low phase, so that edge 1 is the next rising edge. Low up to
  // edge FIRST_PULSE - 1, then a pulse on every edge. The core reset is
  // asserted in the high phase of the last edge, and that pulse must still end
  // with ref_clk.
  task automatic run_bypass(input int cycles);
    int expected;

    release_resets();
    rule = FOLLOW;
    for (int index = 0; index < 9; index++) begin
      rises[index] = 0;
    end
    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
      @(posedge ref_clk);
      #(REF_QUARTER);
      expect_all(edge_number >= FIRST_PULSE, $sformatf("in the high phase of edge %0d", edge_number));
      if (edge_number == cycles) begin
        assert_resets();
      end
      to_low_phase();
      expect_all(1'b0, $sformatf("in the low phase after edge %0d", edge_number));
    end
    rule = LOW;

    expected = cycles - FIRST_PULSE + 1;
    for (int index = 0; index < 9; index++) begin
      if (rises[index] != expected) begin
        fail($sformatf("%s pulsed %0d times in %0d cycles, expected %0d", output_name(index), rises[index],
                       cycles, expected));
      end
    end
  endtask

  initial begin
    errors = 0;

    // Func: both resets from time zero, then the release
    begin_phase("func");
    #0.001;
    rule = LOW;
    ref_cycles(RESET_CYCLES);
    release_resets();
    ref_cycles(FUNC_CYCLES);
    end_phase($sformatf("low through %0d cycles of reset and %0d after", RESET_CYCLES, FUNC_CYCLES));

    // Bypass: the mode pin changes inside both resets
    begin_phase("bypass");
    to_low_phase();
    assert_resets();
    ref_cycles(MODE_SETTLE);
    pll_bypass = 1'b1;
    ref_cycles(RESET_CYCLES);
    to_low_phase();
    run_bypass(BYPASS_CYCLES);
    ref_cycles(RESET_CYCLES);
    end_phase($sformatf("low in reset, from edge %0d on %0d pulses on each, low again in reset", FIRST_PULSE,
                        BYPASS_CYCLES - FIRST_PULSE + 1));

    // Shift with the bypass still selected, first in reset with ref_clk
    // running, then released with ref_clk stopped
    begin_phase("shift");
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk);
    end
    #1.0;
    release_resets();
    ref_running = 1'b0;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk);
    end
    #1.0;
    end_phase($sformatf("low through %0d scan_clk cycles in reset and %0d released without ref_clk",
                        SHIFT_CYCLES, SHIFT_CYCLES));

    // Leaving shift inside both resets, with random chain data left in the
    // netlist's synchronizer flops, then bypass again
    begin_phase("shift exit");
    assert_resets();
    ref_running = 1'b1;
    ref_cycles(MODE_SETTLE);
    scan_en = 1'b0;
    ref_cycles(MODE_SETTLE);
    scan_mode = 1'b0;
    ref_cycles(RESET_CYCLES);
    to_low_phase();
    run_bypass(EXIT_CYCLES);
    ref_cycles(RESET_CYCLES);
    rule = FREE;
    end_phase($sformatf("low in reset after scan_mode fell, from edge %0d on %0d pulses on each", FIRST_PULSE,
                        EXIT_CYCLES - FIRST_PULSE + 1));

    if (errors == 0) begin
      $display("CLOCK OUTPUTS PASS");
    end else begin
      $display("CLOCK OUTPUTS FAIL, %0d errors", errors);
      $error("forwarded clocks: %0d errors", errors);
    end
    $finish;
  end

endmodule
