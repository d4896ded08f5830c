// -----------------------------------------------------------------------------
// acq_subcarrier_tb.sv
// Self-checking testbench of the acquisition partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module acq_subcarrier_tb;

  `include "tb/bench_events.svh"

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic [127:0] sc_data          = '0;
  logic         sc_valid         = 1'b0;
  logic         sc_sof           = 1'b0;
  logic [10:0]  cfg_window_start = '0;
  logic         rpt_valid;
  logic [21:0]  rpt_delay;
  logic [15:0]  rpt_phase;
  logic [15:0]  rpt_metric;
  logic [3:0]   scan_out;

  acq_subcarrier dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sc_data          (sc_data),
    .sc_valid         (sc_valid),
    .sc_sof           (sc_sof),
    .cfg_window_start (cfg_window_start),
    .rpt_valid        (rpt_valid),
    .rpt_delay        (rpt_delay),
    .rpt_phase        (rpt_phase),
    .rpt_metric       (rpt_metric),
    .scan_in          (4'b0000),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns = 0.941176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [127:0] superframe [0:8*SUPERFRAME_WORDS-1];
  logic [63:0]  events     [0:MAX_EVENTS-1];
  logic [87:0]  expected   [0:255];

  string test_name = "continuous";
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
  // Stimulus playback
  // ---------------------------------------------------------------------------

  int          event_index = 0;
  int          reset_until = 0;
  logic        running     = 1'b0;
  int          gap         = 0;
  int          pointer     = 0;
  int          wrap        = SUPERFRAME_WORDS;
  int          mark        = 0;
  logic [1:0]  mode        = MODE_SUPERFRAME;
  int          source      = 0;
  logic [15:0] lane_value  = '0;
  logic [10:0] window      = '0;
  int          quiet       = 0;
  int          in_reset    = 0;

  task automatic apply_cycle();
    logic         sof_forced;
    logic         sof_value;
    logic         valid;
    logic [127:0] word;
    logic [3:0]   opcode;
    logic [39:0]  operand;

    sof_forced = 1'b0;
    sof_value  = 1'b0;
    while (event_index < event_count && events[event_index][63:44] == cycle) begin
      opcode  = events[event_index][43:40];
      operand = events[event_index][39:0];
      event_index++;
      if (opcode == EVENT_CORE_RESET) begin
        reset_until = cycle + int'(operand[15:0]);
      end else if (opcode == EVENT_WINDOW) begin
        window = operand[10:0];
      end else if (operand[0]) begin
        case (opcode)
          EVENT_RUN:     running = operand[8];
          EVENT_GAP:     gap = int'(operand[23:8]);
          EVENT_POINTER: pointer = int'(operand[18:8]);
          EVENT_WRAP:    wrap = int'(operand[19:8]);
          EVENT_MARK:    mark = int'(operand[18:8]);
          EVENT_DATA: begin
            mode       = operand[9:8];
            source     = int'(operand[14:12]);
            lane_value = operand[31:16];
          end
          EVENT_SOF: begin
            sof_forced = 1'b1;
            sof_value  = operand[8];
          end
          default: ;
        endcase
      end
    end

    valid = running && gap == 0;
    case (mode)
      MODE_SUPERFRAME: word = superframe[source * SUPERFRAME_WORDS + pointer];
      MODE_CONSTANT:   word = CONSTANT_WORD;
      MODE_LANE:       word = {8{lane_value}};
      default:         word = '0;
    endcase

    // Idle cycles carry the inverted word, so data taken without sc_valid shows
    rst_n            = cycle >= reset_until;
    cfg_window_start = window;
    sc_valid         = valid;
    sc_sof           = sof_forced ? sof_value : (valid && pointer == mark);
    sc_data          = valid ? word : ~word;
    quiet            = rst_n ? quiet + 1 : 0;
    in_reset         = rst_n ? 0 : in_reset + 1;

    if (valid) begin
      pointer = (pointer + 1 >= wrap) ? 0 : pointer + 1;
    end
    if (gap > 0) begin
      gap--;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report checks
  // ---------------------------------------------------------------------------

  int          next_expect = 0;
  logic        last_valid  = 1'b0;
  logic [53:0] held        = '0;

  task automatic check_outputs();
    logic [31:0] want_cycle;
    logic [21:0] want_delay;
    logic [15:0] want_phase;
    logic [15:0] want_metric;

    if (next_expect < expect_count) begin
      {want_cycle, want_delay, want_phase, want_metric} =
        {expected[next_expect][87:56], expected[next_expect][53:0]};
    end else begin
      want_cycle = '1;
      {want_delay, want_phase, want_metric} = '0;
    end

    if (quiet >= 4 && $isunknown(rpt_valid)) begin
      report_error("rpt_valid is unknown");
    end
    if (in_reset >= 3 && (rpt_valid !== 1'b0 || {rpt_delay, rpt_phase, rpt_metric} !== '0)) begin
      report_error("report outputs not zero in core reset");
    end
    if (rpt_valid === 1'b1 && last_valid === 1'b1) begin
      report_error("rpt_valid high for more than one cycle");
    end

    if (want_cycle == cycle) begin
      if (rpt_valid !== 1'b1) begin
        report_error($sformatf("report %0d missing (delay %h phase %h metric %h)",
                               next_expect, want_delay, want_phase, want_metric));
      end else if (rpt_delay !== want_delay || rpt_phase !== want_phase
                   || rpt_metric !== want_metric) begin
        report_error($sformatf("report %0d is delay %h phase %h metric %h, expected %h %h %h",
                               next_expect, rpt_delay, rpt_phase, rpt_metric,
                               want_delay, want_phase, want_metric));
      end
      next_expect++;
    end else if (rpt_valid === 1'b1) begin
      report_error($sformatf("unexpected report delay %h phase %h metric %h, next expected at cycle %0d",
                             rpt_delay, rpt_phase, rpt_metric, want_cycle));
    end

    if (quiet >= 4 && rpt_valid !== 1'b1 && {rpt_delay, rpt_phase, rpt_metric} !== held) begin
      report_error("report fields changed without rpt_valid");
    end

    held       = {rpt_delay, rpt_phase, rpt_metric};
    last_valid = rpt_valid;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/superframe.hex", superframe);
    $readmemh({"tests/cases/sc_", test_name, "_stim.hex"}, events);
    $readmemh({"tests/cases/sc_", test_name, "_expect.hex"}, expected);

    end_cycle   = -1;
    event_count = 0;
    while (event_count < MAX_EVENTS && end_cycle < 0 && !$isunknown(events[event_count])) begin
      if (events[event_count][43:40] == EVENT_END) begin
        end_cycle = int'(events[event_count][63:44]);
      end
      event_count++;
    end
    expect_count = 0;
    while (expect_count < 256 && !$isunknown(expected[expect_count])
           && expected[expect_count][87:56] != '1) begin
      expect_count++;
    end
    if (end_cycle <= 0 || expect_count == 256 || $isunknown(expected[expect_count])) begin
      $display("ERROR case files of test %s are missing or unreadable", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d events, %0d reports expected, %0d cycles",
             test_name, event_count, expect_count, end_cycle);

    apply_cycle();
    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (cycle == end_cycle) begin
        if (next_expect != expect_count) begin
          report_error($sformatf("%0d of %0d reports seen", next_expect, expect_count));
        end
        $display("test %s: %0d reports checked", test_name, next_expect);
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
