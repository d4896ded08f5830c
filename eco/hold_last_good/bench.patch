--- a/tb/furling_acq_tb.sv
+++ b/tb/furling_acq_tb.sv
@@ -147,6 +147,7 @@ module furling_acq_tb;
   logic [307:0] expected   [0:MAX_RESULTS-1];
 
   string test_name = "workload";
+  string cases     = "tests/cases";
   int    event_count;
   int    expect_count;
   int    end_cycle;
@@ -369,6 +370,13 @@ module furling_acq_tb;
   int           first_result = -1;
   int           result_count = 0;
 
+  // Last results with status bit 8 (dispersion and deskew) or bit 9 (frequency
+  // offset) clear since the last core reset, which a flagged result must repeat
+  logic [23:0]  good_dispersion  = '0;
+  logic [15:0]  good_freq_offset = '0;
+  logic [191:0] good_deskew      = '0;
+  int           held_results     = 0;
+
   // Angles wrap, so the frequency offset is compared modulo 2^16. Dispersion
   // and deskew saturate instead, and their two ends must not count as neighbours.
   function automatic logic near_angle(input logic [15:0] value, input logic [15:0] want);
@@ -414,6 +422,27 @@ module furling_acq_tb;
     end
   endtask
 
+  task automatic check_hold();
+    if (south_status[8] === 1'b1) begin
+      held_results++;
+      if (south_dispersion !== good_dispersion || south_deskew !== good_deskew) begin
+        report_error($sformatf("degenerate result gives dispersion %h deskew %h, the last good one %h and %h",
+                               south_dispersion, south_deskew, good_dispersion, good_deskew));
+      end
+    end else begin
+      good_dispersion = south_dispersion;
+      good_deskew     = south_deskew;
+    end
+    if (south_status[9] === 1'b1) begin
+      if (south_freq_offset !== good_freq_offset) begin
+        report_error($sformatf("zero-weight result gives offset %h, the last good one %h",
+                               south_freq_offset, good_freq_offset));
+      end
+    end else begin
+      good_freq_offset = south_freq_offset;
+    end
+  endtask
+
   task automatic check_outputs();
     logic [31:0] want_cycle;
     logic [242:0] fields;
@@ -430,6 +459,11 @@ module furling_acq_tb;
     if (in_reset >= 4 && (south_valid !== 1'b0 || fields !== '0)) begin
       report_error("south outputs not zero in core reset");
     end
+    if (in_reset >= 4) begin
+      good_dispersion  = '0;
+      good_freq_offset = '0;
+      good_deskew      = '0;
+    end
 
     if (want_cycle == cycle) begin
       if (south_valid !== 1'b1) begin
@@ -455,6 +489,7 @@ module furling_acq_tb;
         report_error($sformatf("second result %0d cycles after the previous one",
                                int'(cycle) - last_result));
       end
+      check_hold();
       if (first_result < 0) begin
         first_result = cycle;
       end
@@ -740,11 +775,12 @@ module furling_acq_tb;
 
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
@@ -764,8 +800,8 @@ module furling_acq_tb;
       $display("BENCH FAIL");
       $finish;
     end
-    $display("test %s: %0d events, %0d results expected, %0d cycles",
-             test_name, event_count, expect_count, end_cycle);
+    $display("test %s: %0d events, %0d results expected, %0d cycles, cases from %s",
+             test_name, event_count, expect_count, end_cycle, cases);
 
     apply_cycle();
     forever begin
@@ -789,6 +825,7 @@ module furling_acq_tb;
         end
         $display("test %s: %0d results and %0d register accesses checked, the last ending in cycle %0d",
                  test_name, next_expect, accesses_done, last_access_end);
+        $display("test %s: %0d degenerate results held the last good values", test_name, held_results);
         check_forwarded_pulses();
         finish_test();
       end
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -23,8 +23,9 @@ folder, and ``--case`` regenerates one top-level case. A full run takes about
 a minute.
 
 Both testbenches read the files with ``$readmemh`` and compare the outputs of
-the design against them. Every file starts with a comment line that names the
-generator, and the files are committed with it.
+the design against them. The top-level testbench reads them from the folder
+that ``+cases=DIR`` names, by default ``tests/cases``. Every file starts with
+a comment line that names the generator, and the files are committed with it.
 
 2 Superframe Data
 =================
@@ -155,6 +156,13 @@ counting edge n as the nth rising edge after the release of
 each of the nine clocks must have pulsed exactly once for every cycle of
 bypass, and a case that selects bypass must have run in it.
 
+Apart from the expected files, the bench holds every result to the rule of
+revision 1.1. A result with status bit 8 set must repeat the dispersion and
+the deskew offsets of the last result with bit 8 clear, and one with bit 9
+set the frequency offset of the last result with bit 9 clear. The values to
+repeat are zero after the core reset has been low for 4 cycles, until the
+first such result.
+
 =============  ==============================================================================
 Case           Stimulus
 =============  ==============================================================================
@@ -185,7 +193,12 @@ levels         constant input on subcarriers 0 to 3 and weak constant levels on
                200 cycles of bypass after the release, and func after the next reset
 single         one live subcarrier, then all eight on one frequency, then normal, then
                distinct frequencies whose rounded determinant is negative, then zero, then
-               small and positive, which saturates the dispersion
+               small and positive, which saturates the dispersion, then normal, all-zero
+               input, the second data set with the table rotated by one subcarrier, the
+               first set on one frequency, the second set with the normal table, and a core
+               reset, after which the zero table makes the first result degenerate. Each
+               result from the seventh on is read back through ``DISPERSION`` and
+               ``FREQ_OFFSET``
 edges          window starts that put peaks on lag 1023 and then on lag 0
 diagonal       the second data set on every input, then input k carries subcarrier k XOR 4
                of that set
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1052,7 +1052,8 @@ def top_levels(superframe):
 
 def top_single(superframe):
     """One live subcarrier, all live on one frequency, all on their own, then
-    frequency tables that the determinant guard must catch."""
+    frequency tables that the determinant guard must catch, then the held
+    results of degenerate and zero-weight sets, and a core reset."""
     case = TopCase("single")
     case.start_traffic(mask=1 << 3)
     case.program_frequencies(TOP_RESET + 4, [1000] * SUBCARRIERS)
@@ -1072,15 +1073,86 @@ def top_single(superframe):
     for number, table in enumerate(tables):
         case.program_frequencies(run.results[2 + number][0] + 20, table)
         run = run_system(case, superframe, 7000 + 2048 * (number + 1))
-    run = finish_top(case, superframe, run.results[5][0] + 40, 6)
+
+    planned = hold_sequence(case, superframe, run)
+    run = finish_top(case, superframe, planned[-1] + 20 + 2 * ACCESS_SPACING + 40, 12)
     statuses = [result["status"] for _, result in run.results]
-    if statuses != [0x1F7, 0x100, 0x000, 0x100, 0x100, 0x000]:
+    if statuses != [0x1F7, 0x100, 0x000, 0x100, 0x100, 0x000, 0x000, 0x300, 0x000, 0x100, 0x000, 0x100]:
         raise SystemExit("single: unexpected status %s" % statuses)
     if run.results[5][1]["dispersion"] not in (0x7FFFFF, -0x800000):
         raise SystemExit("single: the slope of the last table does not saturate")
+    check_held(run, planned)
     return run
 
 
+def hold_sequence(case, superframe, run):
+    """Results 6 to 11 of the single case, each read back through DISPERSION
+    and FREQ_OFFSET: a good result, all-zero input, the second data set with
+    the frequencies rotated by one subcarrier, the first set on one frequency,
+    the second set with the plain table, and a core reset, which clears the
+    frequency table."""
+    case.program_frequencies(run.results[5][0] + 20)
+    results = [run.results[5][0] + SUPERFRAME_WORDS * number for number in range(1, 7)]
+    trial = run_system(case, superframe, results[-1] + 40)
+    markers = lane_markers(trial, 0)
+    changes = [
+        (lambda cycle: case.stimulus.data(cycle, ALL, MODE_ZERO), None),
+        (lambda cycle: data_set(case, cycle, True), FREQUENCIES[1:] + FREQUENCIES[:1]),
+        (lambda cycle: data_set(case, cycle, False), [1000] * SUBCARRIERS),
+        (lambda cycle: data_set(case, cycle, True), FREQUENCIES),
+    ]
+    for result, (change, table) in zip(results, changes):
+        if table is not None:
+            case.program_frequencies(result + 20 + 2 * ACCESS_SPACING, table)
+        change(min(cycle for cycle in markers if cycle > result) - 400)
+    case.stimulus.core_reset(results[4] + 20 + 3 * ACCESS_SPACING, 24)
+    for result in results:
+        read_south(case, result)
+    return results
+
+
+def data_set(case, cycle, diagonal):
+    for k in range(SUBCARRIERS):
+        case.stimulus.data(cycle, 1 << k, MODE_SUPERFRAME, source=k, choose=True, diagonal=diagonal)
+
+
+def read_south(case, result):
+    case.read(result + 20, ADDR_DISPERSION)
+    case.read(result + 20 + ACCESS_SPACING, ADDR_FREQ_OFFSET)
+
+
+def check_held(run, planned):
+    """Held values must be nonzero, and a good result after a degenerate one
+    must change every output, so that holding and updating can be told apart."""
+    if [cycle for cycle, _ in run.results[6:]] != planned:
+        raise SystemExit("single: results 6 to 11 are not one superframe apart")
+
+    def outputs(index):
+        result = run.results[index][1]
+        return [result["dispersion"], result["freq_offset"]] + result["deskew"]
+
+    def fitted(values):
+        return values[:1] + values[2:]
+
+    held = [outputs(index) for index in range(12)]
+    good, silent, second, degenerate, third, first = held[6:]
+    if any(0 in held[index] for index in (2, 6, 8, 10)):
+        raise SystemExit("single: a held value is zero")
+    if fitted(held[3]) != fitted(held[2]) or fitted(held[4]) != fitted(held[2]):
+        raise SystemExit("single: results 3 and 4 do not hold result 2")
+    if silent != good:
+        raise SystemExit("single: the zero-weight result does not hold the good one")
+    if fitted(degenerate) != fitted(second) or degenerate[1] == second[1]:
+        raise SystemExit("single: the degenerate result does not hold dispersion and deskew alone")
+    for new, old in ((second, silent), (third, degenerate)):
+        if any(a == b for a, b in zip(new, old)):
+            raise SystemExit("single: a good result after a degenerate one leaves an output as it was")
+    if fitted(first) != [0] * (SUBCARRIERS + 1) or first[1] == 0:
+        raise SystemExit("single: the first result after the core reset is not zero with a fitted offset")
+    print("single: held dispersion %06x and offset %04x, then dispersion %06x"
+          % (good[0] & 0xFFFFFF, good[1] & 0xFFFF, second[0] & 0xFFFFFF))
+
+
 def top_edges(superframe):
     """Peaks on the last lag of the window, then on the first."""
     lead = 130
