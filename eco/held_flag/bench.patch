--- a/tb/bench_events.svh
+++ b/tb/bench_events.svh
@@ -6,6 +6,8 @@
 // Event word: cycle [63:44], opcode [43:40], operand [39:0]
 // Data operand: lanes [7:0], mode [9:8], diagonal set [11], source [14:12],
 // source valid [15], lane value [31:16]
+// Sweep operand: offset [7:0], kind [9:8], in core cycles [10]; or aim [11]
+// with the core cycle of the next access in [31:12]
 localparam logic [3:0] EVENT_END        = 4'd0;
 localparam logic [3:0] EVENT_RUN        = 4'd1;
 localparam logic [3:0] EVENT_GAP        = 4'd2;
--- a/tb/furling_acq_tb.sv
+++ b/tb/furling_acq_tb.sv
@@ -123,12 +123,40 @@
     end
   end
 
+  // Rising edges of ref_clk, which clocks the core in func and bypass. Edge n
+  // opens cycle n of the bench.
+  int      core_edges     = 0;
+  realtime core_edge_time = 0.0;
+  realtime core_period    = 0.0;
+
+  always @(posedge ref_clk) begin
+    if (core_edges > 0) begin
+      core_period = $realtime - core_edge_time;
+    end
+    core_edge_time = $realtime;
+    core_edges++;
+  end
+
+  function automatic realtime core_edge_at(input int edge_number);
+    return core_edge_time + real'(edge_number - core_edges) * core_period;
+  endfunction
+
   // The register clock starts 0.3 ns late so that its edges stay clear of the
-  // reference clock edges for the first thousands of cycles.
+  // reference clock edges for the first thousands of cycles. The host may
+  // stretch one low phase to place an aimed request.
+  localparam real REG_HALF_NS = 2.0;
+
+  realtime reg_stretch = 0.0;
+
   initial begin
     #0.3;
     forever begin
-      #2.0 reg_clk = ~reg_clk;
+      #(REG_HALF_NS);
+      if (!reg_clk && reg_stretch > 0.0) begin
+        #(reg_stretch);
+        reg_stretch = 0.0;
+      end
+      reg_clk = ~reg_clk;
     end
   end
 
@@ -147,6 +175,7 @@
   logic [307:0] expected   [0:MAX_RESULTS-1];
 
   string test_name = "workload";
+  string cases     = "tests/cases";
   int    event_count;
   int    expect_count;
   int    end_cycle;
@@ -188,6 +217,8 @@
     logic [1:0]  sweep_kind;
     logic        sweep_core;
     logic [7:0]  sweep_offset;
+    logic        aim;
+    logic [19:0] aim_cycle;
   } access_t;
 
   typedef enum logic [1:0] {HOST_IDLE, HOST_REQUEST, HOST_RELEASE, HOST_ABANDONED} host_state_t;
@@ -200,6 +231,8 @@
   logic [1:0]  sweep_kind        = '0;
   logic        sweep_core        = 1'b0;
   logic [7:0]  sweep_offset      = '0;
+  logic        aim_pending       = 1'b0;
+  logic [19:0] aim_cycle         = '0;
   int          sweep_countdown   = -1;
   int          core_sweep_at     = -1;
   logic [1:0]  core_sweep_kind   = '0;
@@ -214,6 +247,9 @@
   int          last_access_end   = 0;
   logic        last_ack          = 1'b0;
   logic        req_at_edge       = 1'b0;
+  int          aimed_at          = -1;
+  int          aimed_reads       = 0;
+  bit          aimed_rising      = 1'b0;
 
   task automatic sweep_reset(input logic [1:0] kind);
     if (kind[0]) begin
@@ -263,9 +299,12 @@
     access.sweep_kind   = sweep_kind;
     access.sweep_core   = sweep_core;
     access.sweep_offset = sweep_offset;
+    access.aim          = aim_pending;
+    access.aim_cycle    = aim_cycle;
     host_queue.push_back(access);
     alt_pending = 1'b0;
     sweep_kind  = '0;
+    aim_pending = 1'b0;
   endtask
 
   task automatic apply_cycle();
@@ -299,9 +338,14 @@
           alt_value   = operand[39:8];
         end
         EVENT_SWEEP: begin
-          sweep_offset = operand[7:0];
-          sweep_kind   = operand[9:8];
-          sweep_core   = operand[10];
+          if (operand[11]) begin
+            aim_pending = 1'b1;
+            aim_cycle   = operand[31:12];
+          end else begin
+            sweep_offset = operand[7:0];
+            sweep_kind   = operand[9:8];
+            sweep_core   = operand[10];
+          end
         end
         default: begin
           for (int k = 0; k < SUBCARRIERS; k++) begin
@@ -512,6 +556,7 @@
       result_count++;
     end
 
+    check_aimed_cycle();
     held       = fields;
     last_valid = south_valid;
   endtask
@@ -677,7 +722,13 @@
   endtask
 
   task automatic check_read(input logic [31:0] data);
-    if (!current.write && data !== current.data && !(current.alt_valid && data === current.alt)) begin
+    if (!current.write && current.aim) begin
+      aimed_reads++;
+      if (data !== current.data) begin
+        report_error($sformatf("read of %h in the cycle of result at %0d gives %h, expected %h",
+                               current.addr, current.aim_cycle, data, current.data));
+      end
+    end else if (!current.write && data !== current.data && !(current.alt_valid && data === current.alt)) begin
       if (current.alt_valid) begin
         report_error($sformatf("read of %h gives %h, expected %h or %h",
                                current.addr, data, current.data, current.alt));
@@ -687,9 +738,66 @@
     end
   endtask
 
+  // Aimed reads. The core takes an access in the cycle that its second
+  // synchronizer stage opens, so for an access in cycle A the request must
+  // rise between the core edges that open cycles A-2 and A-1. The host
+  // stretches one low phase of reg_clk to put that rising edge 0.4 of a
+  // period after the first of them, clear of both, and the bench then checks
+  // the edge and the result at the ports alone.
+  localparam real AIM_PHASE = 0.4;
+
+  task automatic aim_access(output bit ready);
+    realtime edge_time;
+    realtime wait_time;
+    ready = 1'b1;
+    if (!host_queue[0].aim) begin
+      return;
+    end
+    edge_time = core_edge_at(int'(host_queue[0].aim_cycle) - 2) + AIM_PHASE * core_period;
+    wait_time = edge_time - ($realtime + REG_HALF_NS);
+    if (wait_time >= 2.0 * REG_HALF_NS) begin
+      ready = 1'b0;
+      return;
+    end
+    if (wait_time < 0.0) begin
+      report_error($sformatf("read aimed at cycle %0d is queued too late", host_queue[0].aim_cycle));
+    end else begin
+      reg_stretch = wait_time;
+    end
+    aimed_at     = int'(host_queue[0].aim_cycle);
+    aimed_rising = 1'b1;
+  endtask
+
+  always @(posedge reg_clk) begin
+    realtime offset;
+    if (aimed_rising) begin
+      aimed_rising = 1'b0;
+      offset = $realtime - core_edge_at(aimed_at - 2);
+      if (offset < 0.2 * core_period || offset > 0.8 * core_period) begin
+        report_error($sformatf("request aimed at cycle %0d rises %0.3f ns after the edge of cycle %0d",
+                               aimed_at, offset, aimed_at - 2));
+      end
+      $display("test %s: read aimed at cycle %0d, request rises %0.3f ns after the core edge of cycle %0d",
+               test_name, aimed_at, offset, aimed_at - 2);
+    end
+  end
+
+  task automatic check_aimed_cycle();
+    if (int'(cycle) != aimed_at) begin
+      return;
+    end
+    if (south_valid !== 1'b1 || south_status[8] !== 1'b1) begin
+      report_error($sformatf("read aimed at cycle %0d meets no result with status bit 8", aimed_at));
+    end else begin
+      $display("test %s: cycle %0d shows result status %h as the aimed read takes STATUS",
+               test_name, aimed_at, south_status);
+    end
+  endtask
+
   always @(negedge reg_clk) begin
     logic        ack;
     logic [31:0] rdata;
+    bit          ready;
 
     // Register side reset
     if (reg_reset_pending > 0) begin
@@ -744,8 +852,11 @@
     case (host_state)
       HOST_IDLE: begin
         if (reg_rst_n && ack === 1'b0 && host_queue.size() > 0) begin
-          current = host_queue.pop_front();
-          start_access(1'b1);
+          aim_access(ready);
+          if (ready) begin
+            current = host_queue.pop_front();
+            start_access(1'b1);
+          end
         end
       end
       HOST_REQUEST: begin
@@ -790,11 +901,12 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
-    $readmemh("tests/cases/superframe.hex", superframe, 0, SUBCARRIERS*SUPERFRAME_WORDS-1);
-    $readmemh("tests/cases/top_diagonal_superframe.hex", superframe,
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/superframe.hex"}, superframe, 0, SUBCARRIERS*SUPERFRAME_WORDS-1);
+    $readmemh({cases, "/top_diagonal_superframe.hex"}, superframe,
               SUBCARRIERS*SUPERFRAME_WORDS, 2*SUBCARRIERS*SUPERFRAME_WORDS-1);
-    $readmemh({"tests/cases/top_", test_name, "_stim.hex"}, events);
-    $readmemh({"tests/cases/top_", test_name, "_expect.hex"}, expected);
+    $readmemh({cases, "/top_", test_name, "_stim.hex"}, events);
+    $readmemh({cases, "/top_", test_name, "_expect.hex"}, expected);
 
     end_cycle   = -1;
     event_count = 0;
@@ -814,8 +926,8 @@
       $display("BENCH FAIL");
       $finish;
     end
-    $display("test %s: %0d events, %0d results expected, %0d cycles",
-             test_name, event_count, expect_count, end_cycle);
+    $display("test %s: %0d events, %0d results expected, %0d cycles, cases from %s",
+             test_name, event_count, expect_count, end_cycle, cases);
 
     apply_cycle();
     forever begin
@@ -841,6 +953,7 @@
                  test_name, next_expect, accesses_done, last_access_end);
         $display("test %s: %0d degenerate results held earlier values, %0d of them the reset values",
                  test_name, held_results, reset_holds);
+        $display("test %s: %0d reads met a result in its own cycle", test_name, aimed_reads);
         check_forwarded_pulses();
         finish_test();
       end
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -16,7 +16,7 @@
 sys.path.insert(0, ROOT)
 
 from model.partition import Subcarrier, correlate, metric, unpack_word  # noqa: E402
-from model.system import System  # noqa: E402
+from model.system import HELD_STATUS, System  # noqa: E402
 
 CASES = os.path.join(ROOT, "tests", "cases")
 HEADER = "// Generated by tests/gen_cases.py, do not edit"
@@ -73,6 +73,8 @@
 WRAP = 14
 MARK = 15
 
+AIM = 1 << 11
+
 MODE_SUPERFRAME = 0
 MODE_CONSTANT = 1
 MODE_ZERO = 2
@@ -248,6 +250,9 @@
     def sweep(self, cycle, offset, kind, core_cycles=False):
         self.add(cycle, SWEEP, offset | (kind << 8) | (int(core_cycles) << 10))
 
+    def aim(self, cycle, target):
+        self.add(cycle, SWEEP, AIM | (target << 12))
+
     def end(self, cycle):
         self.add(cycle, END)
 
@@ -589,6 +594,9 @@
 ACCESS_LANDING = 5
 ACCESS_MARGIN = 24
 
+# The model performs a queued access two cycles after the host takes it
+MODEL_ACCESS_CYCLES = 2
+
 # Mode changes: cycles of both resets ahead of a change, of shift, and of
 # bypass after a reset
 MODE_GUARD = 12
@@ -608,6 +616,7 @@
         self.stimulus = Stimulus()
         self.writes = []
         self.reads = []
+        self.aimed = []
         self.accesses = []
         self.stimulus.core_reset(0, TOP_RESET)
         self.stimulus.reg_reset(0, 4)
@@ -633,6 +642,11 @@
         self.space(cycle, True)
         self.reads.append((cycle, addr, span))
 
+    def aimed_read(self, cycle, target, addr=ADDR_STATUS):
+        """A read whose core access the bench places in cycle target exactly."""
+        self.space(cycle, True)
+        self.aimed.append((cycle, target, addr))
+
     def program_frequencies(self, first, frequencies=FREQUENCIES, lanes=range(SUBCARRIERS)):
         cycle = first
         for k in lanes:
@@ -651,6 +665,7 @@
         self.closes = []
         self.samples = {}
         self.staged = []
+        self.read_values = {}
 
 
 def run_system(case, superframe, last_cycle):
@@ -664,9 +679,25 @@
         for sample in range(cycle + ACCESS_LANDING - 2, cycle + ACCESS_LANDING + span):
             wanted.setdefault(sample, set()).add(addr)
 
+    # A read of STATUS clears the held flag, so the model performs it too: a
+    # span read just after its span, an aimed read in its own cycle.
+    performed = {}
+    for cycle, addr, span in case.reads:
+        if addr == ADDR_STATUS:
+            performed[cycle + ACCESS_LANDING + span - MODEL_ACCESS_CYCLES] = ("span", cycle, addr)
+    for cycle, target, addr in case.aimed:
+        performed[target - MODEL_ACCESS_CYCLES] = ("aimed", cycle, addr)
+    order = []
+
     for cycle, rst_n, _, valid, sof, data in case.stimulus.play(superframe, SUBCARRIERS, last_cycle):
         for addr, value in landing.get(cycle, []):
             system.write(addr, value)
+        if cycle in performed:
+            kind, read_cycle, addr = performed[cycle]
+            if not system.idle():
+                raise SystemExit("%s: the model's host is busy for the read at %d" % (case.name, read_cycle))
+            system.read(addr)
+            order.append((kind, read_cycle))
         result = system.step(list(zip(valid, sof, data)), rst_n)
         for k in range(SUBCARRIERS):
             if system.transport[k] is not None:
@@ -679,6 +710,8 @@
             run.staged.append(system.spine.staged)
         for addr in wanted.get(cycle, ()):
             run.samples[(cycle, addr)] = system.register_value(addr)
+    for key, (_, value) in zip(order, system.read_log):
+        run.read_values[key] = value
     return run
 
 
@@ -717,7 +750,14 @@
                   for sample in range(cycle + ACCESS_LANDING - 2, cycle + ACCESS_LANDING + span)}
         if len(values) != 1:
             raise SystemExit("%s: read of %02x at %d meets an update" % (case.name, addr, cycle))
-        case.stimulus.read_access(cycle, addr, values.pop())
+        value = values.pop()
+        if addr == ADDR_STATUS:
+            check_status_read(case, run, cycle, span, value)
+        case.stimulus.read_access(cycle, addr, value)
+    for cycle, target, addr in case.aimed:
+        value = check_aimed_read(case, run, cycle, target)
+        case.stimulus.aim(cycle, target)
+        case.stimulus.read_access(cycle, addr, value)
 
     case.stimulus.write(os.path.join(CASES, "top_%s_stim.hex" % case.name))
     lines = [WIDTH_HEADER % CORR_BITS]
@@ -733,6 +773,35 @@
     return run
 
 
+def check_status_read(case, run, cycle, span, value):
+    """No result may fall between the earliest landing of a STATUS read and
+    the model's own read after its span, which clears the held flag."""
+    first = cycle + ACCESS_LANDING - 2
+    last = cycle + ACCESS_LANDING + span
+    if any(first <= result <= last for result, _ in run.results):
+        raise SystemExit("%s: read of STATUS at %d meets a result" % (case.name, cycle))
+    if run.read_values.get(("span", cycle)) != value:
+        raise SystemExit("%s: the model's read of STATUS at %d gives %s, not %03x"
+                         % (case.name, cycle, run.read_values.get(("span", cycle)), value))
+
+
+def check_aimed_read(case, run, cycle, target):
+    """An aimed read must meet a result with status bit 8 whose status differs
+    from the previous one, with the held flag clear, so that a read one cycle
+    early, in the cycle or one cycle late gives three different words."""
+    cycles = [result for result, _ in run.results]
+    if target not in cycles or cycles.index(target) == 0:
+        raise SystemExit("%s: aimed read at %d meets no result after another" % (case.name, cycle))
+    index = cycles.index(target)
+    status = run.results[index][1]["status"]
+    previous = run.results[index - 1][1]["status"]
+    value = run.read_values.get(("aimed", cycle))
+    if not status & 0x100 or status == previous or value != status:
+        raise SystemExit("%s: aimed read at %d gives %s for status %03x after %03x"
+                         % (case.name, cycle, value, status, previous))
+    return value
+
+
 def lane_markers(run, lane):
     return [cycle for cycle, k in run.markers if k == lane]
 
@@ -1012,7 +1081,59 @@
     last = trial.results[2][0]
     case.read(last + 120, ADDR_WINDOW_START)
     case.read(last + 120 + ACCESS_SPACING, ADDR_FREQ0 + 5)
-    return finish_top(case, superframe, last + 120 + 2 * ACCESS_SPACING + 40, 3)
+    planned, end = held_sequence(case, superframe, last + 120 + 2 * ACCESS_SPACING)
+    run = finish_top(case, superframe, end, 8)
+    check_held_reads(case, run, planned)
+    return run
+
+
+HELD_STATUSES = [0x100, 0x300, 0x100, 0x300, 0x100]
+HELD_READS = [0x000, HELD_STATUS | 0x100, 0x100, HELD_STATUS | 0x300, HELD_STATUS | 0x100, 0x300,
+              HELD_STATUS | 0x300, 0x000]
+
+
+def held_sequence(case, superframe, first):
+    """Results 3 to 7 of the registers case and the reads of STATUS around
+    them. One frequency for every subcarrier makes each result degenerate,
+    and all-zero input in every other superframe makes it zero-weight. The
+    flag is set by the first result and read twice, set by the second and
+    kept through a read of another register and a write to STATUS, kept
+    through a register side reset alone after the third, met by a read in the
+    fourth's own cycle, and cleared by a core reset alone after the fifth."""
+    cycle = case.program_frequencies(first, [1000] * SUBCARRIERS)
+    case.read(cycle, ADDR_STATUS)
+    trial = run_system(case, superframe, first + 6 * SUPERFRAME_WORDS)
+    results = [result for result, _ in trial.results[3:8]]
+    markers = lane_markers(trial, 0)
+    for number, result in enumerate(results[:4]):
+        mode = MODE_ZERO if number % 2 == 0 else MODE_SUPERFRAME
+        case.stimulus.data(min(marker for marker in markers if marker > result) - 400, ALL, mode)
+
+    case.read(results[0] + 20, ADDR_STATUS)
+    case.read(results[0] + 20 + ACCESS_SPACING, ADDR_STATUS)
+    case.read(results[1] + 20, ADDR_RESULT_COUNT)
+    case.write(results[1] + 20 + ACCESS_SPACING, ADDR_STATUS, 0)
+    case.read(results[1] + 20 + 2 * ACCESS_SPACING, ADDR_STATUS)
+    case.stimulus.reg_reset(results[2] + 20, 6)
+    case.read(results[2] + 20, ADDR_STATUS, span=120)
+    case.aimed_read(results[3] - 30, results[3])
+    case.read(results[3] + 40, ADDR_STATUS)
+    case.stimulus.core_reset(results[4] + 20, 24)
+    case.read(results[4] + 44, ADDR_STATUS)
+    return results, results[4] + 44 + ACCESS_SPACING + 40
+
+
+def check_held_reads(case, run, planned):
+    if [cycle for cycle, _ in run.results[3:]] != planned:
+        raise SystemExit("registers: results 3 to 7 are not the planned ones")
+    statuses = [result["status"] for _, result in run.results[3:]]
+    if statuses != HELD_STATUSES:
+        raise SystemExit("registers: results 3 to 7 have status %s" % " ".join("%03x" % s for s in statuses))
+    reads = sorted([(cycle, value) for (_, cycle), value in run.read_values.items()])
+    values = [value for _, value in reads]
+    if values != HELD_READS:
+        raise SystemExit("registers: STATUS reads give %s" % " ".join("%03x" % v for v in values))
+    print("registers: STATUS reads %s, the aimed one in cycle %d" % (" ".join("%03x" % v for v in values), planned[3]))
 
 
 def top_markers(superframe):
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -23,8 +23,17 @@
 a minute.
 
 Both testbenches read the files with ``$readmemh`` and compare the outputs of
-the design against them. Every file starts with a comment line that names the
-generator, and the files are committed with it.
+the design against them. The top-level testbench reads them from the folder
+that ``+cases=DIR`` names, by default ``tests/cases``. Every file starts with
+a comment line that names the generator, and the files are committed with it.
+
+A register read carries the value that the model returns wherever the access
+lands in the cycles that a ``reg_clk`` phase allows, and the generator stops
+if the value could change there. A read of ``STATUS`` also clears the held
+flag, so the model performs it after that span, and no result may fall inside
+it. An aimed read is placed by the bench instead, with its core access in one
+given cycle, and carries the model's value for an access in exactly that
+cycle.
 
 2 Superframe Data
 =================
@@ -155,6 +164,14 @@
 each of the nine clocks must have pulsed exactly once for every cycle of
 bypass, and a case that selects bypass must have run in it.
 
+For an aimed read the bench stretches one low phase of ``reg_clk``, so that
+the request rises 0.4 of a core period after the core edge that opens cycle
+A − 2 and the access falls in cycle A. It checks from the ports alone that
+the request rose between the edges of cycles A − 2 and A − 1, that cycle A
+shows ``south_valid`` with status bit 8, and that the read returns the
+expected word, which for a read of ``STATUS`` differs from the words of a read
+one cycle early or late.
+
 Apart from the expected files, the bench holds every result to the rule of
 revision 1.1. A result with status bit 8 set must repeat the dispersion and
 the deskew offsets of the last result with bit 8 clear, and one with bit 9
@@ -188,7 +205,13 @@
 registers      ``WINDOW_START`` and ``FREQk`` written before the marker, in the window, at its
                end, in the collection window, during the fit, after the result and in the
                payload, with one subcarrier 60 cycles behind the others and window starts of
-               12, 300 and 100
+               12, 300 and 100. Then one frequency for all subcarriers and five more
+               results, degenerate and zero-weight in turn, with reads of ``STATUS``: two
+               after the first, one after the second and after a read of ``RESULT_COUNT``
+               and a write to ``STATUS``, one in the first cycle after a
+               ``reg_rst_n`` reset alone after the third, an aimed read in the cycle of the
+               fourth and one after it, and one in the first cycle after a core reset alone
+               after the fifth
 markers        dropped marker, marker with valid low, early and duplicated markers, and
                reports 600, 257 and 256 cycles ahead of the superframe rhythm
 late           one subcarrier stalled for 320 cycles and late from then on
