// -----------------------------------------------------------------------------
// furling_acq_tb.sv
// Self-checking top-level testbench of Furling-ACQ
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module furling_acq_tb;

  `include "tb/bench_events.svh"

  localparam int SUBCARRIERS      = 8;
  localparam int MAX_RESULTS      = 64;
  localparam int SUPERFRAME_GUARD = 1792;
  localparam int REPORT_TO_RESULT = 320;
  localparam int HOST_TIMEOUT     = 200;
  localparam int ACK_IN_FLIGHT    = 3;
  localparam int FORWARDED        = 9;
  localparam int FORWARD_JUDGED   = 2;
  localparam int FORWARD_START    = 5;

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

  logic [127:0] sc_data [SUBCARRIERS];
  logic [7:0]   sc_valid = '0;
  logic [7:0]   sc_sof   = '0;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         south_valid;
  logic [23:0]  south_dispersion;
  logic [15:0]  south_freq_offset;
  logic [191:0] south_deskew;
  logic [10:0]  south_status;
  logic [35:0]  scan_out;

  // north_sc<k>_clk_out in bit k, south_clk_out in bit 8
  logic [FORWARDED-1:0] forwarded;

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
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (36'd0),
    .scan_out          (scan_out),
    .core_rst_n        (core_rst_n),
    .pll_bypass        (pll_bypass)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns = 0.941176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) ref_clk = 1'b1;
      #(period_ns / 2.0) ref_clk = 1'b0;
    end
  end

  // Rising edges of ref_clk, which clocks the core in func and bypass. Edge n
  // opens cycle n of the bench.
  int      core_edges     = 0;
  realtime core_edge_time = 0.0;
  realtime core_period    = 0.0;

  always @(posedge ref_clk) begin
    if (core_edges > 0) begin
      core_period = $realtime - core_edge_time;
    end
    core_edge_time = $realtime;
    core_edges++;
  end

  function automatic realtime core_edge_at(input int edge_number);
    return core_edge_time + real'(edge_number - core_edges) * core_period;
  endfunction

  // The register clock starts 0.3 ns late so that its edges stay clear of the
  // reference clock edges for the first thousands of cycles. The host may
  // stretch one low phase to place an aimed request.
  localparam real REG_HALF_NS = 2.0;

  realtime reg_stretch = 0.0;

  initial begin
    #0.3;
    forever begin
      #(REG_HALF_NS);
      if (!reg_clk && reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [127:0] superframe [0:2*SUBCARRIERS*SUPERFRAME_WORDS-1];
  logic [63:0]  events     [0:MAX_EVENTS-1];
  logic [307:0] expected   [0:MAX_RESULTS-1];

  string test_name = "workload";
  string cases     = "tests/cases";
  int    event_count;
  int    expect_count;
  int    end_cycle;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  int unsigned cycle  = 0;
  int          errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Register host state
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic        alt_valid;
    logic [31:0] alt;
    logic [1:0]  sweep_kind;
    logic        sweep_core;
    logic [7:0]  sweep_offset;
    logic        aim;
    logic [19:0] aim_cycle;
  } access_t;

  typedef enum logic [1:0] {HOST_IDLE, HOST_REQUEST, HOST_RELEASE, HOST_ABANDONED} host_state_t;

  access_t     host_queue [$];
  access_t     current;
  host_state_t host_state        = HOST_IDLE;
  logic        alt_pending       = 1'b0;
  logic [31:0] alt_value         = '0;
  logic [1:0]  sweep_kind        = '0;
  logic        sweep_core        = 1'b0;
  logic [7:0]  sweep_offset      = '0;
  logic        aim_pending       = 1'b0;
  logic [19:0] aim_cycle         = '0;
  int          sweep_countdown   = -1;
  int          core_sweep_at     = -1;
  logic [1:0]  core_sweep_kind   = '0;
  int          core_reset_until  = 0;
  int          reg_reset_pending = 0;
  int          reg_reset_left    = 0;
  int          reg_reset_seen    = 0;
  int          core_low          = 0;
  int          host_timer        = 0;
  int          acks_seen         = 0;
  int          accesses_done     = 0;
  int          last_access_end   = 0;
  logic        last_ack          = 1'b0;
  logic        req_at_edge       = 1'b0;
  int          aimed_at          = -1;
  int          aimed_reads       = 0;
  bit          aimed_rising      = 1'b0;

  task automatic sweep_reset(input logic [1:0] kind);
    if (kind[0]) begin
      core_reset_until = cycle + 17;
      core_rst_n       = 1'b0;
    end
    if (kind[1]) begin
      reg_reset_left = 4;
      reg_rst_n      = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus playback
  // ---------------------------------------------------------------------------

  int          event_index = 0;
  logic [7:0]  running     = '0;
  int          gap        [SUBCARRIERS];
  int          pointer    [SUBCARRIERS];
  int          mark       [SUBCARRIERS];
  logic [1:0]  mode       [SUBCARRIERS];
  int          source     [SUBCARRIERS];
  logic [15:0] lane_value [SUBCARRIERS];
  int          quiet       = 0;
  int          in_reset    = 0;

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      gap[k]        = 0;
      pointer[k]    = 0;
      mark[k]       = 0;
      mode[k]       = MODE_SUPERFRAME;
      source[k]     = k;
      lane_value[k] = '0;
      sc_data[k]    = '0;
    end
  end

  task automatic queue_access(input logic write, input logic [39:0] operand);
    access_t access;
    access.write        = write;
    access.addr         = operand[7:0];
    access.data         = operand[39:8];
    access.alt_valid    = alt_pending;
    access.alt          = alt_value;
    access.sweep_kind   = sweep_kind;
    access.sweep_core   = sweep_core;
    access.sweep_offset = sweep_offset;
    access.aim          = aim_pending;
    access.aim_cycle    = aim_cycle;
    host_queue.push_back(access);
    alt_pending = 1'b0;
    sweep_kind  = '0;
    aim_pending = 1'b0;
  endtask

  task automatic apply_cycle();
    logic [7:0]   sof_forced;
    logic [7:0]   sof_value;
    logic         valid;
    logic [127:0] word;
    logic [3:0]   opcode;
    logic [39:0]  operand;

    sof_forced = '0;
    sof_value  = '0;
    while (event_index < event_count && events[event_index][63:44] == cycle) begin
      opcode  = events[event_index][43:40];
      operand = events[event_index][39:0];
      event_index++;
      case (opcode)
        EVENT_CORE_RESET: core_reset_until = cycle + int'(operand[15:0]);
        EVENT_REG_RESET:  reg_reset_pending = int'(operand[15:0]);
        EVENT_BYPASS: begin
          if ((core_rst_n || reg_rst_n) && operand[1:0] != {scan_mode, pll_bypass}) begin
            report_error("mode pins changed outside reset");
          end
          pll_bypass = operand[0];
          scan_mode  = operand[1];
        end
        EVENT_WRITE:      queue_access(1'b1, operand);
        EVENT_READ:       queue_access(1'b0, operand);
        EVENT_READ_ALT: begin
          alt_pending = 1'b1;
          alt_value   = operand[39:8];
        end
        EVENT_SWEEP: begin
          if (operand[11]) begin
            aim_pending = 1'b1;
            aim_cycle   = operand[31:12];
          end else begin
            sweep_offset = operand[7:0];
            sweep_kind   = operand[9:8];
            sweep_core   = operand[10];
          end
        end
        default: begin
          for (int k = 0; k < SUBCARRIERS; k++) begin
            if (operand[k]) begin
              case (opcode)
                EVENT_RUN:     running[k] = operand[8];
                EVENT_GAP:     gap[k] = int'(operand[23:8]);
                EVENT_POINTER: pointer[k] = int'(operand[18:8]);
                EVENT_MARK:    mark[k] = int'(operand[18:8]);
                EVENT_DATA: begin
                  mode[k]       = operand[9:8];
                  lane_value[k] = operand[31:16];
                  if (operand[15]) begin
                    source[k] = int'({operand[11], operand[14:12]});
                  end
                end
                EVENT_SOF: begin
                  sof_forced[k] = 1'b1;
                  sof_value[k]  = operand[8];
                end
                default: ;
              endcase
            end
          end
        end
      endcase
    end

    if (core_sweep_at == int'(cycle)) begin
      sweep_reset(core_sweep_kind);
      core_sweep_at = -1;
    end
    core_rst_n = cycle >= core_reset_until;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      valid = running[k] && gap[k] == 0;
      case (mode[k])
        MODE_SUPERFRAME: word = superframe[source[k] * SUPERFRAME_WORDS + pointer[k]];
        MODE_CONSTANT:   word = CONSTANT_WORD;
        MODE_LANE:       word = {8{lane_value[k]}};
        default:         word = '0;
      endcase
      sc_valid[k] = valid;
      sc_sof[k]   = sof_forced[k] ? sof_value[k] : (valid && pointer[k] == mark[k]);
      sc_data[k]  = valid ? word : ~word;
      if (valid) begin
        pointer[k] = (pointer[k] + 1 >= SUPERFRAME_WORDS) ? 0 : pointer[k] + 1;
      end
      if (gap[k] > 0) begin
        gap[k]--;
      end
    end
    quiet    = core_rst_n ? quiet + 1 : 0;
    in_reset = core_rst_n ? 0 : in_reset + 1;
    update_forward_state();
  endtask

  // ---------------------------------------------------------------------------
  // Result checks
  // ---------------------------------------------------------------------------

  int           next_expect  = 0;
  logic         last_valid   = 1'b0;
  logic [242:0] held         = '0;
  int           last_result  = -1;
  int           first_result = -1;
  int           result_count = 0;

  // Last results with status bit 8 (dispersion and deskew) or bit 9 (frequency
  // offset) clear since the last core reset, which a flagged result must
  // repeat. Until the first of each, the reset values are repeated.
  logic [23:0]  good_dispersion   = '0;
  logic [15:0]  good_freq_offset  = '0;
  logic [191:0] good_deskew       = '0;
  logic         dispersion_fitted = 1'b0;
  logic         offset_fitted     = 1'b0;
  int           held_results      = 0;
  int           reset_holds       = 0;

  // Angles wrap, so the frequency offset is compared modulo 2^16. Dispersion
  // and deskew saturate instead, and their two ends must not count as neighbours.
  function automatic logic near_angle(input logic [15:0] value, input logic [15:0] want);
    logic [15:0] difference;
    difference = value - want;
    return difference == 16'h0000 || difference == 16'h0001 || difference == 16'hFFFF;
  endfunction

  function automatic logic near_signed(input logic [23:0] value, input logic [23:0] want);
    int difference;
    difference = int'(signed'(value)) - int'(signed'(want));
    return difference >= -1 && difference <= 1;
  endfunction

  task automatic check_result(input logic [307:0] want);
    logic [10:0]  want_status;
    logic [23:0]  want_dispersion;
    logic [15:0]  want_freq_offset;
    logic [191:0] want_deskew;
    logic         match;

    want_status      = want[242:232];
    want_dispersion  = want[231:208];
    want_freq_offset = want[207:192];
    want_deskew      = want[191:0];
    match = south_status === want_status
            && near_signed(south_dispersion, want_dispersion)
            && near_angle(south_freq_offset, want_freq_offset);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      match = match && near_signed(south_deskew[24*k +: 24], want_deskew[24*k +: 24]);
    end
    if (!match) begin
      report_error($sformatf("result %0d is status %h dispersion %h offset %h deskew %h",
                             next_expect, south_status, south_dispersion, south_freq_offset,
                             south_deskew));
      report_error($sformatf("result %0d expected status %h dispersion %h offset %h deskew %h",
                             next_expect, want_status, want_dispersion, want_freq_offset,
                             want_deskew));
    end
    if (int'(cycle) - int'(want[275:244]) > REPORT_TO_RESULT) begin
      report_error($sformatf("result %0d comes %0d cycles after the last report",
                             next_expect, int'(cycle) - int'(want[275:244])));
    end
  endtask

  function automatic string held_name(input logic fitted);
    return fitted ? "the last good one" : "the reset value";
  endfunction

  task automatic check_hold();
    if (south_status[8] === 1'b1) begin
      held_results++;
      if (!dispersion_fitted || (south_status[9] === 1'b1 && !offset_fitted)) begin
        reset_holds++;
      end
      if (south_dispersion !== good_dispersion || south_deskew !== good_deskew) begin
        report_error($sformatf("degenerate result gives dispersion %h deskew %h, %s is %h and %h",
                               south_dispersion, south_deskew, held_name(dispersion_fitted),
                               good_dispersion, good_deskew));
      end
    end else begin
      good_dispersion   = south_dispersion;
      good_deskew       = south_deskew;
      dispersion_fitted = 1'b1;
    end
    if (south_status[9] === 1'b1) begin
      if (south_freq_offset !== good_freq_offset) begin
        report_error($sformatf("zero-weight result gives offset %h, %s is %h",
                               south_freq_offset, held_name(offset_fitted), good_freq_offset));
      end
    end else begin
      good_freq_offset = south_freq_offset;
      offset_fitted    = 1'b1;
    end
  endtask

  task automatic check_outputs();
    logic [31:0] want_cycle;
    logic [242:0] fields;

    want_cycle = (next_expect < expect_count) ? expected[next_expect][307:276] : '1;
    fields     = {south_status, south_dispersion, south_freq_offset, south_deskew};

    if (quiet >= 8 && $isunknown(south_valid)) begin
      report_error("south_valid is unknown");
    end
    if (south_valid === 1'b1 && last_valid === 1'b1) begin
      report_error("south_valid high for more than one cycle");
    end
    if (in_reset >= 4 && (south_valid !== 1'b0 || fields !== '0)) begin
      report_error("south outputs not zero in core reset");
    end
    if (in_reset >= 4) begin
      good_dispersion   = '0;
      good_freq_offset  = '0;
      good_deskew       = '0;
      dispersion_fitted = 1'b0;
      offset_fitted     = 1'b0;
    end

    if (want_cycle == cycle) begin
      if (south_valid !== 1'b1) begin
        report_error($sformatf("result %0d missing", next_expect));
      end else begin
        check_result(expected[next_expect]);
      end
      next_expect++;
    end else if (south_valid === 1'b1) begin
      report_error($sformatf("unexpected result status %h dispersion %h offset %h, next expected at cycle %0d",
                             south_status, south_dispersion, south_freq_offset, want_cycle));
    end

    if (quiet >= 8 && south_valid !== 1'b1 && fields !== held) begin
      report_error("south outputs changed without south_valid");
    end

    if (quiet == 0) begin
      last_result = -1;
    end
    if (south_valid === 1'b1) begin
      if (last_result >= 0 && int'(cycle) - last_result < SUPERFRAME_GUARD) begin
        report_error($sformatf("second result %0d cycles after the previous one",
                               int'(cycle) - last_result));
      end
      check_hold();
      if (first_result < 0) begin
        first_result = cycle;
      end
      last_result = cycle;
      result_count++;
    end

    check_aimed_cycle();
    held       = fields;
    last_valid = south_valid;
  endtask

  // ---------------------------------------------------------------------------
  // Forwarded clocks
  // ---------------------------------------------------------------------------

  // Edge n is the nth rising edge after the bench changes core_rst_n. The
  // forwarded clocks are low in func, in shift and while core_rst_n is low,
  // and in bypass they pulse on every edge from edge FORWARD_START after the
  // release. They are judged from edge FORWARD_JUDGED of the first core reset,
  // before which the gates may hold their power-up state.
  typedef enum logic [1:0] {FORWARD_OPEN, FORWARD_LOW, FORWARD_FOLLOW} forward_state_t;

  forward_state_t forward_state  = FORWARD_OPEN;
  bit             forward_judged = 1'b0;
  bit             bypass_asked   = 1'b0;
  int             follow_cycles  = 0;
  int             low_cycles [3];
  int             forward_pulses [FORWARDED];
  realtime        forward_rise   [FORWARDED];

  initial begin
    for (int k = 0; k < FORWARDED; k++) begin
      forward_pulses[k] = 0;
      forward_rise[k]   = -1.0;
    end
    for (int m = 0; m < 3; m++) begin
      low_cycles[m] = 0;
    end
  end

  function automatic string forwarded_name(input int k);
    return k < SUBCARRIERS ? $sformatf("north_sc%0d_clk_out", k) : "south_clk_out";
  endfunction

  function automatic string mode_name();
    if (!core_rst_n) begin
      return scan_mode ? "shift in core reset" : pll_bypass ? "bypass in core reset" : "func in core reset";
    end
    return scan_mode ? "shift" : pll_bypass ? "bypass" : "func";
  endfunction

  task automatic update_forward_state();
    logic bypass_mode;
    bypass_mode  = pll_bypass && !scan_mode;
    bypass_asked = bypass_asked || bypass_mode;
    if (in_reset >= FORWARD_JUDGED) begin
      forward_judged = 1'b1;
    end
    if (!forward_judged) begin
      forward_state = FORWARD_OPEN;
    end else if (!bypass_mode || !core_rst_n || quiet < FORWARD_START) begin
      forward_state = FORWARD_LOW;
    end else begin
      forward_state = FORWARD_FOLLOW;
    end
  endtask

  task automatic sample_forwarded(input logic high_phase);
    logic expected;
    if (forward_state == FORWARD_OPEN) begin
      return;
    end
    expected = high_phase && forward_state == FORWARD_FOLLOW;
    if (expected) begin
      follow_cycles++;
    end else if (high_phase) begin
      low_cycles[scan_mode ? 2 : pll_bypass ? 1 : 0]++;
    end
    for (int k = 0; k < FORWARDED; k++) begin
      if (forwarded[k] !== expected) begin
        report_error($sformatf("%s is %b in %s while ref_clk is %b", forwarded_name(k), forwarded[k],
                               mode_name(), high_phase));
      end
    end
  endtask

  // Samples a quarter period after each ref_clk edge, away from both edges
  always @(posedge ref_clk) begin
    #(period_ns / 4.0);
    sample_forwarded(1'b1);
  end

  always @(negedge ref_clk) begin
    #(period_ns / 4.0);
    sample_forwarded(1'b0);
  end

  // Every pulse is whole: it rises with ref_clk and lasts its high phase.
  for (genvar k = 0; k < FORWARDED; k++) begin : g_forwarded
    always @(posedge forwarded[k]) begin
      forward_rise[k] = forward_judged ? $realtime : -1.0;
      if (forward_judged) begin
        forward_pulses[k]++;
        if (forward_state == FORWARD_LOW) begin
          report_error($sformatf("%s rises in %s", forwarded_name(k), mode_name()));
        end
      end
    end

    always @(negedge forwarded[k]) begin
      realtime width;
      width = $realtime - forward_rise[k];
      if (forward_rise[k] >= 0.0 && (width < period_ns / 2.0 - 0.002 || width > period_ns / 2.0 + 0.002)) begin
        report_error($sformatf("%s pulse of %0.3f ns in %s", forwarded_name(k), width, mode_name()));
      end
    end
  end

  task automatic check_forwarded_pulses();
    int fewest;
    int most;
    fewest = forward_pulses[0];
    most   = forward_pulses[0];
    for (int k = 0; k < FORWARDED; k++) begin
      fewest = forward_pulses[k] < fewest ? forward_pulses[k] : fewest;
      most   = forward_pulses[k] > most ? forward_pulses[k] : most;
      if (forward_pulses[k] != follow_cycles) begin
        report_error($sformatf("%s gave %0d pulses for %0d cycles in bypass",
                               forwarded_name(k), forward_pulses[k], follow_cycles));
      end
    end
    if (fewest != most) begin
      report_error("the forwarded clocks gave different numbers of pulses");
    end
    if (bypass_asked && follow_cycles == 0) begin
      report_error("no cycle in bypass after a core reset, the forwarded clocks were not seen running");
    end
    if (!forward_judged) begin
      report_error("the core reset never lasted long enough to judge the forwarded clocks");
    end
    $display("test %s: forwarded clocks gave %0d to %0d pulses in %0d cycles of bypass",
             test_name, fewest, most, follow_cycles);
    $display("test %s: forwarded clocks held low for %0d cycles in func, %0d in bypass reset and %0d in shift",
             test_name, low_cycles[0], low_cycles[1], low_cycles[2]);
  endtask

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  task automatic start_access(input logic sweep);
    reg_write  = current.write;
    reg_addr   = current.addr;
    reg_wdata  = current.write ? current.data : 32'h0;
    reg_req    = 1'b1;
    acks_seen  = 0;
    host_timer = 0;
    host_state = HOST_REQUEST;
    sweep_countdown = -1;
    if (sweep && current.sweep_kind != 0 && current.sweep_core) begin
      core_sweep_at   = cycle + 1 + int'(current.sweep_offset);
      core_sweep_kind = current.sweep_kind;
    end else if (sweep && current.sweep_kind != 0) begin
      sweep_countdown = int'(current.sweep_offset);
    end
    if (sweep_countdown == 0) begin
      sweep_reset(current.sweep_kind);
      sweep_countdown = -1;
    end
  endtask

  task automatic check_read(input logic [31:0] data);
    if (!current.write && current.aim) begin
      aimed_reads++;
      if (data !== current.data) begin
        report_error($sformatf("read of %h in the cycle of result at %0d gives %h, expected %h",
                               current.addr, current.aim_cycle, data, current.data));
      end
    end else if (!current.write && data !== current.data && !(current.alt_valid && data === current.alt)) begin
      if (current.alt_valid) begin
        report_error($sformatf("read of %h gives %h, expected %h or %h",
                               current.addr, data, current.data, current.alt));
      end else begin
        report_error($sformatf("read of %h gives %h, expected %h", current.addr, data, current.data));
      end
    end
  endtask

  // Aimed reads. The core takes an access in the cycle that its second
  // synchronizer stage opens, so for an access in cycle A the request must
  // rise between the core edges that open cycles A-2 and A-1. The host
  // stretches one low phase of reg_clk to put that rising edge 0.4 of a
  // period after the first of them, clear of both, and the bench then checks
  // the edge and the result at the ports alone.
  localparam real AIM_PHASE = 0.4;

  task automatic aim_access(output bit ready);
    realtime edge_time;
    realtime wait_time;
    ready = 1'b1;
    if (!host_queue[0].aim) begin
      return;
    end
    edge_time = core_edge_at(int'(host_queue[0].aim_cycle) - 2) + AIM_PHASE * core_period;
    wait_time = edge_time - ($realtime + REG_HALF_NS);
    if (wait_time >= 2.0 * REG_HALF_NS) begin
      ready = 1'b0;
      return;
    end
    if (wait_time < 0.0) begin
      report_error($sformatf("read aimed at cycle %0d is queued too late", host_queue[0].aim_cycle));
    end else begin
      reg_stretch = wait_time;
    end
    aimed_at     = int'(host_queue[0].aim_cycle);
    aimed_rising = 1'b1;
  endtask

  always @(posedge reg_clk) begin
    realtime offset;
    if (aimed_rising) begin
      aimed_rising = 1'b0;
      offset = $realtime - core_edge_at(aimed_at - 2);
      if (offset < 0.2 * core_period || offset > 0.8 * core_period) begin
        report_error($sformatf("request aimed at cycle %0d rises %0.3f ns after the edge of cycle %0d",
                               aimed_at, offset, aimed_at - 2));
      end
      $display("test %s: read aimed at cycle %0d, request rises %0.3f ns after the core edge of cycle %0d",
               test_name, aimed_at, offset, aimed_at - 2);
    end
  end

  task automatic check_aimed_cycle();
    if (int'(cycle) != aimed_at) begin
      return;
    end
    if (south_valid !== 1'b1 || south_status[8] !== 1'b1) begin
      report_error($sformatf("read aimed at cycle %0d meets no result with status bit 8", aimed_at));
    end else begin
      $display("test %s: cycle %0d shows result status %h as the aimed read takes STATUS",
               test_name, aimed_at, south_status);
    end
  endtask

  always @(negedge reg_clk) begin
    logic        ack;
    logic [31:0] rdata;
    bit          ready;

    // Register side reset
    if (reg_reset_pending > 0) begin
      reg_reset_left    = reg_reset_pending;
      reg_reset_pending = 0;
    end
    if (reg_reset_left > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_left--;
    end else begin
      reg_rst_n = 1'b1;
    end
    reg_reset_seen = reg_rst_n ? 0 : reg_reset_seen + 1;
    core_low       = core_rst_n ? 0 : core_low + 1;

    // Reset swept over the transfer
    if (sweep_countdown > 0) begin
      sweep_countdown--;
      if (sweep_countdown == 0) begin
        sweep_reset(current.sweep_kind);
        sweep_countdown = -1;
      end
    end

    // Handshake rules
    ack   = reg_ack;
    rdata = reg_rdata;
    if (quiet >= 8 && reg_rst_n && $isunknown(ack)) begin
      report_error("reg_ack is unknown");
    end
    if (reg_reset_seen >= 2 && ack !== 1'b0) begin
      report_error("reg_ack high while reg_rst_n is low");
    end
    if (ack === 1'b1 && last_ack !== 1'b1) begin
      if (!req_at_edge) begin
        report_error("reg_ack rose without a request");
      end
      if (acks_seen > 0) begin
        report_error($sformatf("second acknowledge for one request to %h", current.addr));
      end
      if (core_low > ACK_IN_FLIGHT) begin
        report_error("reg_ack rose while the core is in reset");
      end
      acks_seen++;
    end
    if (ack === 1'b0 && last_ack === 1'b1 && req_at_edge && reg_reset_seen == 0 && core_low == 0) begin
      report_error("reg_ack fell while reg_req is high");
    end
    last_ack = ack;

    // Host
    case (host_state)
      HOST_IDLE: begin
        if (reg_rst_n && ack === 1'b0 && host_queue.size() > 0) begin
          aim_access(ready);
          if (ready) begin
            current = host_queue.pop_front();
            start_access(1'b1);
          end
        end
      end
      HOST_REQUEST: begin
        host_timer++;
        if (!reg_rst_n) begin
          reg_req    = 1'b0;
          host_state = HOST_ABANDONED;
        end else if (ack === 1'b1) begin
          check_read(rdata);
          reg_req    = 1'b0;
          host_state = HOST_RELEASE;
        end
      end
      HOST_RELEASE: begin
        host_timer++;
        if (ack === 1'b0) begin
          accesses_done++;
          last_access_end = cycle;
          host_state = HOST_IDLE;
        end
      end
      HOST_ABANDONED: begin
        host_timer++;
        if (reg_rst_n && ack === 1'b0) begin
          start_access(1'b0);
        end
      end
    endcase
    if (host_timer > HOST_TIMEOUT) begin
      report_error($sformatf("register port hangs on %s of %h",
                             current.write ? "write" : "read", current.addr));
      reg_req    = 1'b0;
      host_timer = 0;
      host_state = HOST_IDLE;
    end
    req_at_edge = reg_req;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/superframe.hex"}, superframe, 0, SUBCARRIERS*SUPERFRAME_WORDS-1);
    $readmemh({cases, "/top_diagonal_superframe.hex"}, superframe,
              SUBCARRIERS*SUPERFRAME_WORDS, 2*SUBCARRIERS*SUPERFRAME_WORDS-1);
    $readmemh({cases, "/top_", test_name, "_stim.hex"}, events);
    $readmemh({cases, "/top_", test_name, "_expect.hex"}, expected);

    end_cycle   = -1;
    event_count = 0;
    while (event_count < MAX_EVENTS && end_cycle < 0 && !$isunknown(events[event_count])) begin
      if (events[event_count][43:40] == EVENT_END) begin
        end_cycle = int'(events[event_count][63:44]);
      end
      event_count++;
    end
    expect_count = 0;
    while (expect_count < MAX_RESULTS && !$isunknown(expected[expect_count])
           && expected[expect_count][307:276] != '1) begin
      expect_count++;
    end
    if (end_cycle <= 0 || expect_count == MAX_RESULTS || $isunknown(expected[expect_count])) begin
      $display("ERROR case files of test %s are missing or unreadable", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d events, %0d results expected, %0d cycles, cases from %s",
             test_name, event_count, expect_count, end_cycle, cases);

    apply_cycle();
    forever begin
      @(negedge ref_clk);
      cycle++;
      check_outputs();
      if (cycle == end_cycle) begin
        if (next_expect != expect_count) begin
          report_error($sformatf("%0d of %0d results seen", next_expect, expect_count));
        end
        if (host_state != HOST_IDLE || host_queue.size() != 0) begin
          report_error("register accesses left unfinished");
        end
        if (test_name == "workload") begin
          if (result_count < 2) begin
            report_error("fewer than two results, no acquisition rate");
          end else begin
            $display("FIGURE acquisition_cycles %0d",
                     (last_result - first_result + result_count - 2) / (result_count - 1));
          end
        end
        $display("test %s: %0d results and %0d register accesses checked, the last ending in cycle %0d",
                 test_name, next_expect, accesses_done, last_access_end);
        $display("test %s: %0d degenerate results held earlier values, %0d of them the reset values",
                 test_name, held_results, reset_holds);
        $display("test %s: %0d reads met a result in its own cycle", test_name, aimed_reads);
        check_forwarded_pulses();
        finish_test();
      end
      apply_cycle();
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #1;
    #((end_cycle + 2000) * period_ns);
    report_error("watchdog expired");
    finish_test();
  end

endmodule
