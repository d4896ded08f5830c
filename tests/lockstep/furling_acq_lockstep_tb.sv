// -----------------------------------------------------------------------------
// furling_acq_lockstep_tb.sv
// Release 1.4 against the working tree, cycle by cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module furling_acq_lockstep_tb;

  `include "tb/bench_events.svh"

  localparam int SUBCARRIERS = 8;
  localparam int FORWARDED   = 9;
  localparam int SHOWN       = 12;

  // Side 0 is release 1.4, side 1 the working tree
  localparam int REFERENCE = 0;
  localparam int DESIGN    = 1;

  // Cycles from a partition's closed window flag to its report at the
  // capture input, and from a set closing to south_valid
  localparam int CAPTURE_AHEAD = 17;
  localparam int FIT_LATENCY   = 136;

  // ---------------------------------------------------------------------------
  // Both tops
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

  logic [127:0] sc_data [SUBCARRIERS];
  logic [7:0]   sc_valid = '0;
  logic [7:0]   sc_sof   = '0;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;

  // north_sc<k>_clk_out in bit k, south_clk_out in bit 8
  logic [FORWARDED-1:0] forwarded         [2];
  logic                 south_valid       [2];
  logic [23:0]          south_dispersion  [2];
  logic [15:0]          south_freq_offset [2];
  logic [191:0]         south_deskew      [2];
  logic [10:0]          south_status      [2];
  logic                 reg_ack           [2];
  logic [31:0]          reg_rdata         [2];
  logic [35:0]          scan_out          [2];

`define LOCKSTEP_PORTS(side) \
    .north_sc0_data    (sc_data[0]), \
    .north_sc0_valid   (sc_valid[0]), \
    .north_sc0_sof     (sc_sof[0]), \
    .north_sc0_clk_out (forwarded[side][0]), \
    .north_sc1_data    (sc_data[1]), \
    .north_sc1_valid   (sc_valid[1]), \
    .north_sc1_sof     (sc_sof[1]), \
    .north_sc1_clk_out (forwarded[side][1]), \
    .north_sc2_data    (sc_data[2]), \
    .north_sc2_valid   (sc_valid[2]), \
    .north_sc2_sof     (sc_sof[2]), \
    .north_sc2_clk_out (forwarded[side][2]), \
    .north_sc3_data    (sc_data[3]), \
    .north_sc3_valid   (sc_valid[3]), \
    .north_sc3_sof     (sc_sof[3]), \
    .north_sc3_clk_out (forwarded[side][3]), \
    .north_sc4_data    (sc_data[4]), \
    .north_sc4_valid   (sc_valid[4]), \
    .north_sc4_sof     (sc_sof[4]), \
    .north_sc4_clk_out (forwarded[side][4]), \
    .north_sc5_data    (sc_data[5]), \
    .north_sc5_valid   (sc_valid[5]), \
    .north_sc5_sof     (sc_sof[5]), \
    .north_sc5_clk_out (forwarded[side][5]), \
    .north_sc6_data    (sc_data[6]), \
    .north_sc6_valid   (sc_valid[6]), \
    .north_sc6_sof     (sc_sof[6]), \
    .north_sc6_clk_out (forwarded[side][6]), \
    .north_sc7_data    (sc_data[7]), \
    .north_sc7_valid   (sc_valid[7]), \
    .north_sc7_sof     (sc_sof[7]), \
    .north_sc7_clk_out (forwarded[side][7]), \
    .ref_clk           (ref_clk), \
    .south_valid       (south_valid[side]), \
    .south_dispersion  (south_dispersion[side]), \
    .south_freq_offset (south_freq_offset[side]), \
    .south_deskew      (south_deskew[side]), \
    .south_status      (south_status[side]), \
    .south_clk_out     (forwarded[side][8]), \
    .reg_clk           (reg_clk), \
    .reg_rst_n         (reg_rst_n), \
    .reg_req           (reg_req), \
    .reg_write         (reg_write), \
    .reg_addr          (reg_addr), \
    .reg_wdata         (reg_wdata), \
    .reg_ack           (reg_ack[side]), \
    .reg_rdata         (reg_rdata[side]), \
    .scan_clk          (scan_clk), \
    .scan_mode         (scan_mode), \
    .scan_en           (scan_en), \
    .scan_in           (scan_in), \
    .scan_out          (scan_out[side]), \
    .core_rst_n        (core_rst_n), \
    .pll_bypass        (pll_bypass)

  r14_furling_acq reference (`LOCKSTEP_PORTS(0));

  furling_acq candidate (`LOCKSTEP_PORTS(1));

  // ---------------------------------------------------------------------------
  // Seeded draws
  // ---------------------------------------------------------------------------

  // An own generator, so that a seed gives the same run on any simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return bound == 0 ? 0 : int'((random_state >> 11) % bound);
  endfunction

  function automatic bit chance(input int unsigned per_million);
    return draw(1000000) < per_million;
  endfunction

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

  // Edge n opens cycle n
  int      cycle       = 0;
  realtime edge_time   = 0.0;
  realtime core_period = 0.0;

  always @(posedge ref_clk) begin
    if (cycle > 0) begin
      core_period = $realtime - edge_time;
    end
    edge_time = $realtime;
    cycle++;
  end

  function automatic realtime edge_at(input int edge_number);
    return edge_time + real'(edge_number - cycle) * core_period;
  endfunction

  // The scan clock toggles on every fifth rising edge of ref_clk, so that
  // its edges never meet the comparison instants between those edges.
  int scan_divider = 0;

  always @(posedge ref_clk) begin
    scan_divider = scan_divider == 4 ? 0 : scan_divider + 1;
    if (scan_divider == 0) begin
      scan_clk = ~scan_clk;
    end
  end

  // The register clock runs at 4 ns. The host may stretch one low phase to
  // place a rising edge, either at random or to aim an access at one core
  // cycle.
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

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  string   phase_name = "start";
  longint  compared   = 0;
  int      mismatches = 0;
  int      unknowns   = 0;
  int      bench_errors = 0;
  int      shown      = 0;
  bit      x_armed    = 1'b0;

  // The comparison starts at edge 8 of the first reset, which both resets
  // hold from time zero, since the outputs are defined only from the first
  // core edge of a core reset.
  bit      compare_armed = 1'b0;

  always @(posedge ref_clk) begin
    if (cycle >= 8) begin
      compare_armed = 1'b1;
    end
  end

  task automatic show(input string text);
    if (shown < SHOWN) begin
      $display("%s", text);
    end
    shown++;
  endtask

  task automatic bench_error(input string text);
    bench_errors++;
    show($sformatf("LOCKSTEP ERROR cycle %0d (%s): %s", cycle, phase_name, text));
  endtask

  task automatic compare_port(input string name, input string instant, input bit judge_unknown,
                              input logic [191:0] old_value, input logic [191:0] new_value);
    compared++;
    if (old_value !== new_value) begin
      mismatches++;
      show($sformatf("LOCKSTEP MISMATCH cycle %0d (%s) %s %s: release 1.4 %0h, working tree %0h",
                     cycle, phase_name, name, instant, old_value, new_value));
    end else if (judge_unknown && x_armed && $isunknown(old_value)) begin
      unknowns++;
      show($sformatf("LOCKSTEP UNKNOWN cycle %0d (%s) %s %s: %0h on both sides",
                     cycle, phase_name, name, instant, old_value));
    end
  endtask

  function automatic string forwarded_name(input int k);
    return k < SUBCARRIERS ? $sformatf("north_sc%0d_clk_out", k) : "south_clk_out";
  endfunction

  task automatic compare_outputs(input string instant);
    for (int k = 0; k < FORWARDED; k++) begin
      compare_port(forwarded_name(k), instant, 1'b1, forwarded[REFERENCE][k], forwarded[DESIGN][k]);
    end
    compare_port("south_valid", instant, 1'b1, south_valid[REFERENCE], south_valid[DESIGN]);
    compare_port("south_dispersion", instant, 1'b1, south_dispersion[REFERENCE], south_dispersion[DESIGN]);
    compare_port("south_freq_offset", instant, 1'b1, south_freq_offset[REFERENCE], south_freq_offset[DESIGN]);
    compare_port("south_deskew", instant, 1'b1, south_deskew[REFERENCE], south_deskew[DESIGN]);
    compare_port("south_status", instant, 1'b1, south_status[REFERENCE], south_status[DESIGN]);
    compare_port("reg_ack", instant, 1'b1, reg_ack[REFERENCE], reg_ack[DESIGN]);
    compare_port("reg_rdata", instant, 1'b1, reg_rdata[REFERENCE], reg_rdata[DESIGN]);
    compare_port("scan_out", instant, 1'b1, scan_out[REFERENCE], scan_out[DESIGN]);
  endtask

  // Every port a quarter period after each edge of ref_clk, away from every
  // clock edge of the bench
  always @(posedge ref_clk) begin
    #(period_ns / 4.0);
    if (compare_armed) begin
      compare_outputs("after the rising edge");
      compare_pulses();
    end
    observe();
  end

  always @(negedge ref_clk) begin
    #(period_ns / 4.0);
    if (compare_armed) begin
      compare_outputs("after the falling edge");
    end
  end

  // Forwarded clocks between the instants: a level that differs 1 ps after
  // any change, and a pulse of any width, counted on each side.
  int clock_changes = 0;
  int pulses [2][FORWARDED];

  initial begin
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < FORWARDED; k++) begin
        pulses[side][k] = 0;
      end
    end
  end

  always @(forwarded[REFERENCE] or forwarded[DESIGN]) begin
    clock_changes++;
    if (compare_armed && forwarded[REFERENCE] !== forwarded[DESIGN]) begin
      fork
        begin
          #0.001;
          for (int k = 0; k < FORWARDED; k++) begin
            if (forwarded[REFERENCE][k] !== forwarded[DESIGN][k]) begin
              mismatches++;
              show($sformatf("LOCKSTEP MISMATCH cycle %0d (%s) %s between edges at %0.3f ns: release 1.4 %b, working tree %b",
                             cycle, phase_name, forwarded_name(k), $realtime,
                             forwarded[REFERENCE][k], forwarded[DESIGN][k]));
            end
          end
        end
      join_none
    end
  end

  for (genvar k = 0; k < FORWARDED; k++) begin : g_pulses
    always @(posedge forwarded[REFERENCE][k]) begin
      if (compare_armed) begin
        pulses[REFERENCE][k]++;
      end
    end
    always @(posedge forwarded[DESIGN][k]) begin
      if (compare_armed) begin
        pulses[DESIGN][k]++;
      end
    end
  end

  task automatic compare_pulses();
    for (int k = 0; k < FORWARDED; k++) begin
      compared++;
      if (pulses[REFERENCE][k] != pulses[DESIGN][k]) begin
        mismatches++;
        show($sformatf("LOCKSTEP MISMATCH cycle %0d (%s) %s pulse count: release 1.4 %0d, working tree %0d",
                       cycle, phase_name, forwarded_name(k), pulses[REFERENCE][k], pulses[DESIGN][k]));
        pulses[DESIGN][k] = pulses[REFERENCE][k];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Probes of release 1.4
  // ---------------------------------------------------------------------------

  // Internal signals of the reference side time the aimed accesses and
  // count what the stimulus reached. Nothing is compared through them.
  logic [7:0] probe_advance;
  logic [7:0] probe_marker;
  logic [7:0] probe_opens;
  logic [7:0] probe_closing;
  logic [7:0] probe_open;
  logic [7:0] probe_closed;
  logic [7:0] probe_report;
  logic [7:0] probe_word [SUBCARRIERS];

`define LOCKSTEP_PROBE(k) \
  assign probe_advance[k]  = reference.u_sc``k.u_input.advance; \
  assign probe_marker[k]   = reference.u_sc``k.u_input.marker_port; \
  assign probe_opens[k]    = reference.u_sc``k.u_input.opens; \
  assign probe_closing[k]  = reference.u_sc``k.u_input.closing; \
  assign probe_open[k]     = reference.u_sc``k.u_input.open; \
  assign probe_word[k]     = reference.u_sc``k.u_input.window_word; \
  assign probe_closed[k]   = reference.u_sc``k.closed; \
  assign probe_report[k]   = reference.u_sc``k.rpt_valid;

  `LOCKSTEP_PROBE(0)
  `LOCKSTEP_PROBE(1)
  `LOCKSTEP_PROBE(2)
  `LOCKSTEP_PROBE(3)
  `LOCKSTEP_PROBE(4)
  `LOCKSTEP_PROBE(5)
  `LOCKSTEP_PROBE(6)
  `LOCKSTEP_PROBE(7)

  logic        probe_collecting;
  logic        probe_ignoring;
  logic [10:0] probe_age;
  logic [7:0]  probe_present;
  logic [7:0]  probe_reports;
  logic        probe_close;
  logic        probe_access;
  logic        probe_core_reset_n;

  assign probe_collecting   = reference.u_spine.u_capture.collecting;
  assign probe_ignoring     = reference.u_spine.u_capture.ignoring;
  assign probe_age          = reference.u_spine.u_capture.age;
  assign probe_present      = reference.u_spine.u_capture.present;
  assign probe_reports      = reference.u_spine.u_capture.report_valid;
  assign probe_close        = reference.u_spine.u_capture.close;
  assign probe_access       = reference.u_spine.u_regs.access;
  assign probe_core_reset_n = reference.u_spine.core_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_PLAIN,
    KIND_FIT_START,
    KIND_MARKER,
    KIND_RESULT,
    KIND_AFTER_CORE_RESET,
    KIND_AFTER_REG_RESET,
    KIND_CASE_AIM
  } access_kind_t;

  typedef struct {
    logic         write;
    logic [7:0]   addr;
    logic [31:0]  data;
    access_kind_t kind;
    int           aim;
    logic [1:0]   sweep_kind;
    logic         sweep_core;
    logic [7:0]   sweep_offset;
  } access_t;

  typedef enum logic [1:0] {HOST_IDLE, HOST_REQUEST, HOST_RELEASE, HOST_ABANDONED} host_state_t;

  access_t     host_queue [$];
  access_t     aim_queue  [$];
  access_t     current;
  host_state_t host_state        = HOST_IDLE;
  int          host_timer        = 0;
  int          reg_reset_pending = 0;
  int          reg_reset_left    = 0;
  bit          reg_was_reset     = 1'b0;
  int          sweep_countdown   = -1;
  int          core_reset_until  = 0;
  int          core_sweep_at     = -1;
  logic [1:0]  core_sweep_kind   = '0;
  bit          random_phase      = 1'b0;

  int          aims_missed       = 0;

  function automatic access_t make_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                          input access_kind_t kind, input int aim);
    access_t access;
    access.write        = write;
    access.addr         = addr;
    access.data         = data;
    access.kind         = kind;
    access.aim          = aim;
    access.sweep_kind   = '0;
    access.sweep_core   = 1'b0;
    access.sweep_offset = '0;
    return access;
  endfunction

  function automatic bit host_busy();
    return host_state != HOST_IDLE || host_queue.size() != 0 || aim_queue.size() != 0;
  endfunction

  // Aims are kept in target order
  task automatic queue_aim(input access_t access);
    int position;
    position = 0;
    while (position < aim_queue.size() && aim_queue[position].aim <= access.aim) begin
      position++;
    end
    aim_queue.insert(position, access);
  endtask

  function automatic bit aim_pending(input int target);
    foreach (aim_queue[i]) begin
      if (aim_queue[i].aim > target - 48 && aim_queue[i].aim < target + 48) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_both(input int core_cycles, input int reg_cycles);
    core_reset_until  = cycle + core_cycles;
    core_rst_n        = 1'b0;
    reg_reset_pending = reg_cycles;
  endtask

  task automatic start_access(input bit sweep);
    reg_write  = current.write;
    reg_addr   = current.addr;
    reg_wdata  = current.write ? current.data : 32'h0;
    reg_req    = 1'b1;
    host_timer = 0;
    host_state = HOST_REQUEST;
    sweep_countdown = -1;
    if (sweep && current.sweep_kind != 0 && current.sweep_core) begin
      core_sweep_at   = cycle + 1 + int'(current.sweep_offset);
      core_sweep_kind = current.sweep_kind;
    end else if (sweep && current.sweep_kind != 0) begin
      sweep_countdown = int'(current.sweep_offset);
      if (sweep_countdown == 0) begin
        sweep_reset(current.sweep_kind);
        sweep_countdown = -1;
      end
    end
  endtask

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

  // Places the next rising edge of reg_clk 0.4 of a core period after the
  // edge that opens cycle aim - 2, so that the request passes the core's
  // synchronizer for an access in cycle aim.
  task automatic try_aim(output bit started);
    realtime target;
    realtime wait_time;
    started = 1'b0;
    while (aim_queue.size() > 0) begin
      target    = edge_at(aim_queue[0].aim - 2) + 0.4 * core_period;
      wait_time = target - ($realtime + REG_HALF_NS);
      if (wait_time >= 0.0) begin
        break;
      end
      aims_missed++;
      void'(aim_queue.pop_front());
    end
    if (aim_queue.size() == 0 || wait_time >= 2.0 * REG_HALF_NS) begin
      return;
    end
    reg_stretch = wait_time;
    current     = aim_queue.pop_front();
    start_access(1'b1);
    started = 1'b1;
  endtask

  always @(negedge reg_clk) begin
    logic ack;
    bit   started;

    // Register side reset
    if (reg_reset_pending > 0) begin
      reg_reset_left    = reg_reset_pending;
      reg_reset_pending = 0;
    end
    if (reg_reset_left > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_left--;
      reg_was_reset = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
    end

    // Reset swept over a transfer
    if (sweep_countdown > 0) begin
      sweep_countdown--;
      if (sweep_countdown == 0) begin
        sweep_reset(current.sweep_kind);
        sweep_countdown = -1;
      end
    end

    // A read of STATUS in the first cycle after the register side leaves
    // reset alone
    if (reg_rst_n && reg_was_reset) begin
      reg_was_reset = 1'b0;
      if (random_phase) begin
        host_queue.push_front(make_access(1'b0, 8'h02, '0, KIND_AFTER_REG_RESET, -1));
      end
    end

    ack = reg_ack[REFERENCE];
    case (host_state)
      HOST_IDLE: begin
        if (reg_rst_n && ack === 1'b0) begin
          try_aim(started);
          if (!started && host_queue.size() > 0 && (aim_queue.size() == 0 || aim_queue[0].aim > cycle + 64)) begin
            current = host_queue.pop_front();
            start_access(1'b1);
            if (random_phase && current.kind == KIND_PLAIN && chance(300000)) begin
              reg_stretch = real'(draw(3000)) / 1000.0;
            end
          end
        end
      end
      HOST_REQUEST: begin
        host_timer++;
        if (!reg_rst_n) begin
          reg_req    = 1'b0;
          host_state = HOST_ABANDONED;
        end else if (ack === 1'b1) begin
          reg_req    = 1'b0;
          host_state = HOST_RELEASE;
        end
      end
      HOST_RELEASE: begin
        host_timer++;
        if (ack === 1'b0) begin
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
    if (host_timer > 250) begin
      bench_error($sformatf("register port hangs on %s of %h", current.write ? "write" : "read", current.addr));
      reg_req    = 1'b0;
      host_timer = 0;
      host_state = HOST_IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Subcarrier inputs
  // ---------------------------------------------------------------------------

  logic [127:0] superframe [0:2*SUBCARRIERS*SUPERFRAME_WORDS-1];

  logic [7:0]  running = '0;
  int          gap        [SUBCARRIERS];
  int          pointer    [SUBCARRIERS];
  int          mark       [SUBCARRIERS];
  logic [1:0]  mode       [SUBCARRIERS];
  int          source     [SUBCARRIERS];
  logic [15:0] lane_value [SUBCARRIERS];

  // Markers planned in accepted words, and cycles in which no gap may start
  int          to_marker  [SUBCARRIERS];
  int          hold       [SUBCARRIERS];
  int          words      [SUBCARRIERS];
  int          plan       [SUBCARRIERS][$];
  int          global_gap = 0;
  logic [7:0]  sof_forced = '0;
  logic [7:0]  sof_value  = '0;

  task automatic reset_lanes();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      gap[k]        = 0;
      pointer[k]    = 0;
      mark[k]       = -1;
      mode[k]       = MODE_SUPERFRAME;
      source[k]     = k;
      lane_value[k] = '0;
      to_marker[k]  = -1;
      hold[k]       = 0;
      words[k]      = 0;
      plan[k].delete();
    end
    running    = '0;
    global_gap = 0;
  endtask

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      sc_data[k] = '0;
    end
    reset_lanes();
  end

  // Markers: the case rule (a pointer value), a countdown of accepted words,
  // a list of accepted word numbers, or forced by an event
  task automatic drive_lanes();
    logic         valid;
    logic         marker;
    logic [127:0] word;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      valid = running[k] && gap[k] == 0 && global_gap == 0;
      case (mode[k])
        MODE_SUPERFRAME: word = superframe[source[k] * SUPERFRAME_WORDS + pointer[k]];
        MODE_CONSTANT:   word = CONSTANT_WORD;
        MODE_LANE:       word = {8{lane_value[k]}};
        default:         word = '0;
      endcase
      marker = valid && (pointer[k] == mark[k] || to_marker[k] == 0
                         || (plan[k].size() > 0 && plan[k][0] == words[k]));
      if (sof_forced[k]) begin
        marker = sof_value[k];
      end
      sc_valid[k] = valid;
      sc_sof[k]   = marker;
      sc_data[k]  = valid ? word : ~word;
      if (valid) begin
        pointer[k] = (pointer[k] + 1 >= SUPERFRAME_WORDS) ? 0 : pointer[k] + 1;
        if (plan[k].size() > 0 && plan[k][0] == words[k]) begin
          void'(plan[k].pop_front());
        end
        words[k]++;
        if (to_marker[k] == 0) begin
          to_marker[k] = next_spacing();
        end else if (to_marker[k] > 0) begin
          to_marker[k]--;
        end
      end
      if (gap[k] > 0) begin
        gap[k]--;
      end
      if (hold[k] > 0) begin
        hold[k]--;
      end
    end
    if (global_gap > 0) begin
      global_gap--;
    end
    sof_forced = '0;
    count_inputs();
  endtask

  // Words to the next marker in the random runs
  function automatic int next_spacing();
    int unsigned pick;
    pick = draw(100);
    if (pick < 66) return SUPERFRAME_WORDS - 1;
    if (pick < 74) return SUPERFRAME_WORDS - 9 + int'(draw(17));
    if (pick < 80) return 300 + int'(draw(1700));
    if (pick < 86) return SUPERFRAME_WORDS + int'(draw(600));
    if (pick < 92) return 2 * SUPERFRAME_WORDS - 1;
    return int'(draw(40));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus counts
  // ---------------------------------------------------------------------------

  int markers_accepted    = 0;
  int markers_invalid     = 0;
  int core_resets         = 0;
  int random_core_resets  = 0;
  int random_reg_resets   = 0;
  int reg_resets          = 0;
  int both_resets         = 0;
  int writes_window       = 0;
  int writes_freq         = 0;
  int writes_other        = 0;
  int reads               = 0;
  int freq_at_fit_start   = 0;
  int freq_near_fit_start = 0;
  int window_at_marker    = 0;
  int reads_at_result     = 0;
  int status_after_core   = 0;
  int status_after_reg    = 0;
  int windows_opened      = 0;
  int windows_completed   = 0;
  int abandoned_first     = 0;
  int abandoned_middle    = 0;
  int abandoned_last      = 0;
  int reports             = 0;
  int sets_closed         = 0;
  int results             = 0;
  int bypass_cycles       = 0;
  int func_cycles         = 0;
  int shift_cycles        = 0;
  int cycles_compared     = 0;
  bit drain_offsets   [1:40];
  bit opening_offsets [1:40];

  logic       core_pin_was       = 1'b0;
  bit         first_after_core   = 1'b0;
  bit         first_after_reg    = 1'b0;
  int         window_write_cycle = -1;
  int         close_cycle        = -1;
  int         last_word_cycle [SUBCARRIERS];
  int         report_cycle    [SUBCARRIERS];
  bit         report_pending  [SUBCARRIERS];

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      last_word_cycle[k] = -1000;
      report_cycle[k]    = -1000;
      report_pending[k]  = 1'b0;
    end
    foreach (drain_offsets[i]) begin
      drain_offsets[i]   = 1'b0;
      opening_offsets[i] = 1'b0;
    end
  end

  // Inputs of cycle n are driven at its falling edge
  task automatic count_inputs();
    markers_accepted += $countones(sc_valid & sc_sof);
    markers_invalid  += $countones(~sc_valid & sc_sof);
    if (!core_rst_n && core_pin_was) begin
      core_resets++;
      if (!reg_rst_n || reg_reset_pending > 0) begin
        both_resets++;
      end
    end
    if (reg_rst_n && core_rst_n) begin
      x_armed = 1'b1;
    end
    core_pin_was = core_rst_n;
  endtask

  always @(negedge reg_rst_n) begin
    reg_resets++;
    first_after_reg = 1'b1;
  end

  // Cycle n seen a quarter period after the edge that opens it
  task automatic observe();
    int offset;
    if (scan_mode) begin
      shift_cycles++;
    end else if (pll_bypass) begin
      bypass_cycles++;
    end else begin
      func_cycles++;
    end
    cycles_compared++;

    // Window events are seen one cycle after their word at the port
    if ((probe_advance & probe_marker) != '0 && window_write_cycle == cycle - 1) begin
      window_at_marker++;
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      offset = cycle - 1 - last_word_cycle[k];
      if (probe_advance[k] && probe_opens[k]) begin
        windows_opened++;
        if (offset >= 1 && offset <= 40) begin
          opening_offsets[offset] = 1'b1;
        end
      end
      if (probe_advance[k] && probe_marker[k] && probe_open[k]) begin
        if (probe_word[k] == 8'd1) begin
          abandoned_first++;
        end else if (probe_word[k] == 8'd255) begin
          abandoned_last++;
        end else begin
          abandoned_middle++;
        end
      end
      if (probe_advance[k] && probe_marker[k] && offset >= 1 && offset <= 40
          && (report_pending[k] || report_cycle[k] >= cycle - 1)) begin
        drain_offsets[offset] = 1'b1;
      end
      if (probe_advance[k] && probe_closing[k]) begin
        windows_completed++;
        last_word_cycle[k] = cycle - 1;
        report_pending[k]  = 1'b1;
      end
      if (probe_report[k]) begin
        report_pending[k] = 1'b0;
        report_cycle[k]   = cycle;
      end
      if (!probe_core_reset_n) begin
        report_pending[k] = 1'b0;
      end
    end
    reports += $countones(probe_reports);

    if (probe_close) begin
      sets_closed++;
      close_cycle = cycle;
    end
    if (south_valid[REFERENCE] === 1'b1) begin
      results++;
    end

    if (probe_access) begin
      count_access(reference.u_spine.u_regs.reg_write, reference.u_spine.u_regs.reg_addr);
    end
    if (!core_rst_n || !probe_core_reset_n) begin
      first_after_core = 1'b1;
    end

    predict_close();
  endtask

  task automatic count_access(input logic write, input logic [7:0] addr);
    if (write) begin
      if (addr == 8'h01) begin
        writes_window++;
        window_write_cycle = cycle;
      end else if (addr >= 8'h08 && addr <= 8'h0F) begin
        writes_freq++;
        if (probe_close) begin
          freq_at_fit_start++;
        end else if (close_cycle == cycle - 1) begin
          freq_near_fit_start++;
        end
      end else begin
        writes_other++;
      end
    end else begin
      reads++;
      if (south_valid[REFERENCE] === 1'b1) begin
        reads_at_result++;
      end
      if (addr == 8'h02 && first_after_core) begin
        status_after_core++;
      end
      if (addr == 8'h02 && first_after_reg && !first_after_core) begin
        status_after_reg++;
      end
    end
    first_after_core = 1'b0;
    first_after_reg  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Fit starts foreseen
  // ---------------------------------------------------------------------------

  // The capture's rule run ahead over the reports that the partitions'
  // refinements will bring, so that a frequency write can be aimed at the
  // cycle in which a set closes and the fit copies the table.
  logic [7:0] coming [0:CAPTURE_AHEAD];
  int         aimed_close = -1;
  bit         aim_fits    = 1'b0;

  initial begin
    for (int i = 0; i <= CAPTURE_AHEAD; i++) begin
      coming[i] = '0;
    end
  end

  // The aimed cycle itself, or one before or after it
  function automatic int neighbour();
    int unsigned pick;
    pick = draw(8);
    return pick == 0 ? -1 : pick == 1 ? 1 : 0;
  endfunction

  task automatic predict_close();
    logic        collecting;
    logic        ignoring;
    logic [10:0] age;
    logic [7:0]  present;
    logic [7:0]  valid;
    logic        opening;
    logic [7:0]  accept;
    logic [7:0]  present_next;
    logic        close;

    for (int i = 0; i < CAPTURE_AHEAD; i++) begin
      coming[i] = coming[i + 1];
    end
    coming[CAPTURE_AHEAD] = probe_closed;
    if (!probe_core_reset_n) begin
      for (int i = 0; i <= CAPTURE_AHEAD; i++) begin
        coming[i] = '0;
      end
      return;
    end

    collecting = probe_collecting;
    ignoring   = probe_ignoring;
    age        = probe_age;
    present    = probe_present;
    for (int i = 1; i <= CAPTURE_AHEAD; i++) begin
      valid        = i == 1 ? probe_reports : coming[i - 1];
      opening      = !collecting && !ignoring && valid != '0;
      accept       = valid & ((opening ? 8'hFF : 8'h00) | (collecting ? ~present : 8'h00));
      present_next = (collecting ? present : 8'h00) | accept;
      close        = (opening || collecting) && (present_next == 8'hFF || (collecting && age == 11'd127));
      if (close && i >= 10 && cycle + i - 1 > aimed_close) begin
        aimed_close = cycle + i - 1;
        if (aim_fits && !aim_pending(aimed_close)) begin
          queue_aim(make_access(1'b1, 8'h08 + 8'(draw(8)), 32'(draw(65536)), KIND_FIT_START,
                                aimed_close + neighbour()));
          queue_aim(make_access(1'b0, draw(2) == 0 ? 8'h02 : 8'h03 + 8'(draw(3)), '0, KIND_RESULT,
                                aimed_close + FIT_LATENCY + neighbour()));
        end
        break;
      end
      present = present_next;
      if (close) begin
        collecting = 1'b0;
        ignoring   = 1'b1;
      end else if (opening) begin
        collecting = 1'b1;
      end
      if (opening) begin
        age = 11'd1;
      end else if (ignoring && age == 11'd1791) begin
        ignoring = 1'b0;
        age      = 11'd0;
      end else if (collecting || ignoring) begin
        age = age + 11'd1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Locked bench cases, played as that bench plays them
  // ---------------------------------------------------------------------------

  logic [63:0] events [0:MAX_EVENTS-1];
  string       cases = "tests/cases";

  task automatic run_case(input string name);
    int          event_count;
    int          end_cycle;
    int          event_index;
    int          start;
    int          case_cycle;
    logic [3:0]  opcode;
    logic [39:0] operand;
    logic [1:0]  sweep_kind;
    logic        sweep_core;
    logic [7:0]  sweep_offset;
    int          case_aim;
    access_t     access;

    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = 'x;
    end
    $readmemh({cases, "/top_", name, "_stim.hex"}, events);
    end_cycle   = -1;
    event_count = 0;
    while (event_count < MAX_EVENTS && end_cycle < 0 && !$isunknown(events[event_count])) begin
      if (events[event_count][43:40] == EVENT_END) begin
        end_cycle = int'(events[event_count][63:44]);
      end
      event_count++;
    end
    if (end_cycle <= 0) begin
      bench_error($sformatf("case file of %s is missing or unreadable", name));
      return;
    end

    // The case opens in both resets, where its mode is set
    begin_phase({"case ", name}, 1'b0, 1'b0);
    reset_lanes();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      mark[k] = 0;
    end
    sweep_kind   = '0;
    sweep_core   = 1'b0;
    sweep_offset = '0;
    case_aim     = -1;
    start        = cycle;
    event_index  = 0;
    core_reset_until = cycle;

    for (case_cycle = 0; case_cycle <= end_cycle; case_cycle++) begin
      while (event_index < event_count && int'(events[event_index][63:44]) == case_cycle) begin
        opcode  = events[event_index][43:40];
        operand = events[event_index][39:0];
        event_index++;
        case (opcode)
          EVENT_END: ;
          EVENT_CORE_RESET: core_reset_until = cycle + int'(operand[15:0]);
          EVENT_REG_RESET:  reg_reset_pending = int'(operand[15:0]);
          EVENT_BYPASS: begin
            if (core_rst_n || reg_rst_n) begin
              bench_error("case changes the mode pins outside both resets");
            end
            pll_bypass = operand[0];
            scan_mode  = operand[1];
            scan_en    = operand[1];
          end
          EVENT_WRITE, EVENT_READ: begin
            access = make_access(opcode == EVENT_WRITE, operand[7:0], operand[39:8], KIND_PLAIN, -1);
            access.sweep_kind   = sweep_kind;
            access.sweep_core   = sweep_core;
            access.sweep_offset = sweep_offset;
            sweep_kind = '0;
            if (case_aim >= 0) begin
              access.kind = KIND_CASE_AIM;
              access.aim  = case_aim;
              queue_aim(access);
              case_aim = -1;
            end else begin
              host_queue.push_back(access);
            end
          end
          EVENT_READ_ALT: ;
          EVENT_SWEEP: begin
            if (operand[11]) begin
              case_aim = start + int'(operand[31:12]);
            end else begin
              sweep_offset = operand[7:0];
              sweep_kind   = operand[9:8];
              sweep_core   = operand[10];
            end
          end
          EVENT_RUN, EVENT_GAP, EVENT_SOF, EVENT_POINTER, EVENT_DATA, EVENT_MARK: begin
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
          default: bench_error($sformatf("case %s uses event %0d, which the lockstep does not play", name, opcode));
        endcase
      end
      if (core_sweep_at == cycle) begin
        sweep_reset(core_sweep_kind);
        core_sweep_at = -1;
      end
      core_rst_n = cycle >= core_reset_until;
      drive_lanes();
      @(negedge ref_clk);
    end
    wait_host();
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // Both resets for 120 cycles, long enough for the PLL to lock, with the
  // mode set inside them
  task automatic begin_phase(input string name, input logic bypass, input logic shift);
    phase_name   = name;
    random_phase = 1'b0;
    aim_fits     = 1'b0;
    running      = '0;
    drive_lanes();
    reset_both(120, 6);
    core_rst_n = 1'b0;
    repeat (8) @(negedge ref_clk);
    if (core_rst_n || reg_rst_n) begin
      bench_error("mode pins changed outside both resets");
    end
    pll_bypass = bypass;
    scan_mode  = shift;
    scan_en    = 1'b0;
    repeat (4) @(negedge ref_clk);
  endtask

  task automatic hold_resets_until_released();
    while (cycle < core_reset_until) begin
      core_rst_n = 1'b0;
      drive_lanes();
      @(negedge ref_clk);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      core_rst_n = cycle >= core_reset_until;
      drive_lanes();
      @(negedge ref_clk);
    end
  endtask

  task automatic wait_host();
    int guard;
    guard = 0;
    while (host_busy() && guard < 4000) begin
      core_rst_n = cycle >= core_reset_until;
      drive_lanes();
      @(negedge ref_clk);
      guard++;
    end
    if (host_busy()) begin
      bench_error("register accesses left unfinished");
      host_queue.delete();
      aim_queue.delete();
    end
  endtask

  // The window start and the frequencies (2k - 7) x 1,536 of the case data
  task automatic program_registers(input int window_start);
    host_queue.push_back(make_access(1'b1, 8'h01, 32'(window_start), KIND_PLAIN, -1));
    for (int k = 0; k < SUBCARRIERS; k++) begin
      host_queue.push_back(make_access(1'b1, 8'h08 + 8'(k), 32'((2 * k - 7) * 1536), KIND_PLAIN, -1));
    end
    host_queue.push_back(make_access(1'b0, 8'h00, '0, KIND_PLAIN, -1));
    wait_host();
  endtask

  // ---------------------------------------------------------------------------
  // Random runs
  // ---------------------------------------------------------------------------

  function automatic int random_window_start();
    int unsigned pick;
    pick = draw(100);
    if (pick < 55) return int'(draw(160));
    if (pick < 90) return int'(draw(1793));
    return 1793 + int'(draw(255));
  endfunction

  function automatic logic [31:0] random_frequency(input int k);
    int unsigned pick;
    pick = draw(100);
    if (pick < 60) return 32'((2 * k - 7) * 1536 + int'(draw(65)) - 32);
    if (pick < 70) return 32'(1536);
    return 32'(draw(65536));
  endfunction

  task automatic queue_random_access();
    int unsigned pick;
    logic [7:0]  addr;
    pick = draw(100);
    if (pick < 25) begin
      host_queue.push_back(make_access(1'b1, 8'h01, 32'(random_window_start()), KIND_PLAIN, -1));
    end else if (pick < 50) begin
      addr = 8'h08 + 8'(draw(8));
      host_queue.push_back(make_access(1'b1, addr, random_frequency(int'(addr) - 8), KIND_PLAIN, -1));
    end else if (pick < 55) begin
      host_queue.push_back(make_access(1'b1, 8'(draw(256)), 32'(draw(65536)), KIND_PLAIN, -1));
    end else begin
      pick = draw(100);
      addr = pick < 30 ? 8'h02 : pick < 90 ? 8'(draw(16)) : 8'(draw(256));
      host_queue.push_back(make_access(1'b0, addr, '0, KIND_PLAIN, -1));
    end
  endtask

  task automatic restart_lanes(input bit aligned);
    int first;
    first = 70 + int'(draw(40));
    for (int k = 0; k < SUBCARRIERS; k++) begin
      running[k] = 1'b1;
      if (aligned) begin
        pointer[k]   = 0;
        to_marker[k] = first;
      end
    end
  endtask

  task automatic run_random(input string name, input logic bypass, input int length);
    int          stop;
    int          gap_rate;
    int          lane_gap_rate;
    int          lead;
    bit          aimed;
    logic [7:0]  soon;

    begin_phase(name, bypass, 1'b0);
    reset_lanes();
    hold_resets_until_released();
    idle(40);
    program_registers(int'(draw(120)));
    random_phase = 1'b1;
    aim_fits     = 1'b1;
    restart_lanes(1'b1);
    stop          = cycle + length;
    gap_rate      = 0;
    lane_gap_rate = 0;

    while (cycle < stop) begin
      // Stall rates change every few thousand cycles, zero included
      if (cycle % 3000 == 0) begin
        gap_rate      = draw(3) == 0 ? 0 : int'(draw(4000));
        lane_gap_rate = draw(3) == 0 ? 0 : int'(draw(1500));
      end

      // Resets
      if (core_rst_n && chance(300)) begin
        core_reset_until = cycle + 16 + int'(draw(48));
        core_rst_n       = 1'b0;
        if (chance(250000)) begin
          reg_reset_pending = 4 + int'(draw(4));
        end
        host_queue.push_front(make_access(1'b0, 8'h02, '0, KIND_AFTER_CORE_RESET, -1));
        random_core_resets++;
      end
      if (core_rst_n && reg_rst_n && reg_reset_left == 0 && chance(300)) begin
        reg_reset_pending = 4 + int'(draw(4));
        random_reg_resets++;
      end
      if (!core_rst_n && cycle >= core_reset_until) begin
        core_rst_n = 1'b1;
        restart_lanes(chance(500000));
      end

      // Stalls, none in the cycles before a planned marker
      soon = '0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        soon[k] = hold[k] > 0;
        if (!soon[k] && gap[k] == 0 && chance(lane_gap_rate)) begin
          gap[k] = 1 + int'(draw(12));
        end
      end
      if (soon == '0 && global_gap == 0 && chance(gap_rate)) begin
        global_gap = 1 + int'(draw(37));
      end

      // Markers 16 words ahead are held to their cycle, and a window start
      // write is aimed at that cycle or a neighbour
      lead  = 16;
      aimed = 1'b0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (running[k] && to_marker[k] == lead && gap[k] == 0 && global_gap == 0 && hold[k] == 0) begin
          hold[k] = lead + 1;
          if (!aimed && !aim_pending(cycle + lead) && chance(700000)) begin
            queue_aim(make_access(1'b1, 8'h01, 32'(random_window_start()), KIND_MARKER,
                                  cycle + lead + neighbour()));
            aimed = 1'b1;
          end
        end
      end

      // Markers with sc_valid low
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if ((gap[k] > 0 || global_gap > 0) && chance(2000)) begin
          sof_forced[k] = 1'b1;
          sof_value[k]  = 1'b1;
        end
      end

      // Register traffic
      if (!host_busy() && chance(6000)) begin
        queue_random_access();
      end

      drive_lanes();
      @(negedge ref_clk);
    end
    random_phase = 1'b0;
    aim_fits     = 1'b0;
    wait_host();
  endtask

  // ---------------------------------------------------------------------------
  // Directed marker spacings
  // ---------------------------------------------------------------------------

  // Markers at the accepted word numbers given, with continuous input and
  // the window start and the frequency table written once
  task automatic run_plan(input string name, input logic bypass, input int window_start, input int length);
    begin_phase(name, bypass, 1'b0);
    hold_resets_until_released();
    idle(40);
    program_registers(window_start);
    aim_fits = 1'b1;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      running[k] = 1'b1;
      pointer[k] = 0;
      words[k]   = 0;
    end
    idle(length);
    aim_fits = 1'b0;
    wait_host();
  endtask

  // Each round puts one offset on each lane: a completed window at first,
  // then a marker OFFSET words after its last word.
  task automatic plan_rounds(input int window_start, input int first_offset, input int rounds, input int spacing);
    int base;
    reset_lanes();
    for (int r = 0; r < rounds; r++) begin
      base = 80 + r * spacing;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        plan[k].push_back(base);
        plan[k].push_back(base + window_start + 255 + first_offset + 8 * r + k);
      end
    end
  endtask

  task automatic run_directed();
    int offsets [SUBCARRIERS];

    // Windows due 1 to 24 words after the last word of the one before, which
    // covers the three words of the guard and the 13 of the drain
    plan_rounds(0, 1, 3, 800);
    run_plan("windows after the drain", 1'b0, 0, 2500);

    // A marker in each cycle of the drain and of the refinement (31 cycles
    // after the last word with continuous input)
    plan_rounds(300, 1, 4, 1300);
    run_plan("markers in the drain and refinement", 1'b1, 300, 5300);

    // Windows abandoned at their first, middle and last word, next to a
    // marker on the word that would open one and on the word after the last
    reset_lanes();
    offsets = '{0, 1, 2, 127, 128, 254, 255, 256};
    for (int k = 0; k < SUBCARRIERS; k++) begin
      plan[k].push_back(80);
      plan[k].push_back(80 + 40 + offsets[k]);
      plan[k].push_back(80 + 40 + offsets[k] + 700);
      plan[k].push_back(80 + 40 + offsets[k] + 700 + 40 + offsets[k]);
    end
    run_plan("abandoned windows", 1'b0, 40, 2200);

    // Reports at the edges of the collection window and of the ignore
    // period: lane offsets of 0 to 129 cycles, then reports 1,791 and 1,792
    // cycles after the set opened
    reset_lanes();
    offsets = '{0, 1, 2, 126, 127, 128, 129, 64};
    for (int k = 0; k < SUBCARRIERS; k++) begin
      plan[k].push_back(80 + offsets[k]);
      plan[k].push_back(80 + (k == 1 ? 1791 : k == 2 ? 1792 : SUPERFRAME_WORDS + offsets[k]));
      plan[k].push_back(80 + 2 * SUPERFRAME_WORDS + 2 * k);
      plan[k].push_back(80 + 3 * SUPERFRAME_WORDS + (k == 7 ? 127 : 0));
    end
    run_plan("collection window edges", 1'b1, 0, 4 * SUPERFRAME_WORDS + 600);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int    seed = 1;
  int    random_length = 40000;
  string case_list [$] = '{"workload", "registers", "reset_core", "reset_reg", "reset_sweep", "gaps",
                           "markers", "late", "levels", "single", "edges", "diagonal"};

  task automatic finish_run(input bit whole);
    bit covered;
    int drain_hit;
    int opening_hit;

    drain_hit   = 0;
    opening_hit = 0;
    for (int i = 1; i <= 31; i++) begin
      drain_hit += drain_offsets[i];
    end
    for (int i = 4; i <= 24; i++) begin
      opening_hit += opening_offsets[i];
    end

    $display("lockstep stimulus: %0d cycles (%0d func, %0d bypass, %0d shift), seed %0d",
             cycles_compared, func_cycles, bypass_cycles, shift_cycles, seed);
    $display("lockstep stimulus: %0d markers accepted, %0d with sc_valid low, %0d reports, %0d sets closed, %0d results",
             markers_accepted, markers_invalid, reports, sets_closed, results);
    $display("lockstep stimulus: %0d windows opened, %0d completed, abandoned %0d at the first word, %0d in the middle, %0d at the last",
             windows_opened, windows_completed, abandoned_first, abandoned_middle, abandoned_last);
    $display("lockstep stimulus: windows opening 4 to 24 words after the last: %0d of 21 offsets; markers in the drain and refinement: %0d of 31 offsets",
             opening_hit, drain_hit);
    $display("lockstep stimulus: %0d core resets (%0d with reg_rst_n), %0d reg_rst_n resets",
             core_resets, both_resets, reg_resets);
    $display("lockstep stimulus: writes %0d WINDOW_START (%0d in a marker cycle), %0d FREQ (%0d in a fit's first cycle, %0d in its second), %0d other",
             writes_window, window_at_marker, writes_freq, freq_at_fit_start, freq_near_fit_start, writes_other);
    $display("lockstep stimulus: %0d reads (%0d in a result cycle), STATUS read first after %0d core and %0d reg_rst_n resets",
             reads, reads_at_result, status_after_core, status_after_reg);
    $display("lockstep stimulus: random runs %0d core resets and %0d reg_rst_n resets at random points, %0d aimed accesses missed their cycle",
             random_core_resets, random_reg_resets, aims_missed);
    $display("lockstep stimulus: %0d forwarded clock pulses a clock, %0d clock output changes checked between edges",
             pulses[REFERENCE][0], clock_changes);

    // A whole run counts only if the stimulus reached what it is there for
    covered = !whole || freq_at_fit_start > 0 && window_at_marker > 0 && reads_at_result > 0 && status_after_core > 0
              && status_after_reg > 0 && abandoned_first > 0 && abandoned_middle > 0 && abandoned_last > 0
              && drain_hit == 31 && opening_hit == 21 && bypass_cycles > 0 && func_cycles > 0
              && pulses[REFERENCE][0] > 0 && results > 0;
    if (!covered) begin
      bench_error("the stimulus missed an item that the run must reach");
    end

    if (mismatches == 0 && unknowns == 0 && bench_errors == 0) begin
      $display("LOCKSTEP PASS cycles=%0d compared=%0d", cycles_compared, compared);
      $finish;
    end else begin
      $display("LOCKSTEP FAIL mismatches=%0d unknowns=%0d bench_errors=%0d cycles=%0d compared=%0d",
               mismatches, unknowns, bench_errors, cycles_compared, compared);
      $fatal(1, "lockstep failed");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("random_cycles=%d", random_length));
    random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    void'(draw(1));
    $readmemh({cases, "/superframe.hex"}, superframe, 0, SUBCARRIERS*SUPERFRAME_WORDS-1);
    $readmemh({cases, "/top_diagonal_superframe.hex"}, superframe,
              SUBCARRIERS*SUPERFRAME_WORDS, 2*SUBCARRIERS*SUPERFRAME_WORDS-1);

    @(negedge ref_clk);
    foreach (case_list[i]) begin
      run_case(case_list[i]);
    end
    run_random("random func", 1'b0, random_length);
    run_random("random bypass", 1'b1, random_length);
    run_directed();
    finish_run(1'b1);
  end

  // A failing run stops once the lines shown are used up
  always @(negedge ref_clk) begin
    if (shown >= SHOWN) begin
      $display("lockstep stopped at cycle %0d after %0d lines of differences", cycle, SHOWN);
      finish_run(1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #1;
    #(400000.0 * period_ns + 2.0 * real'(random_length) * period_ns);
    bench_error("watchdog expired");
    $display("LOCKSTEP FAIL watchdog");
    $fatal(1, "lockstep watchdog");
  end

endmodule
