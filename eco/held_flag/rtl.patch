--- a/rtl/spine/spine_regs.sv
+++ b/rtl/spine/spine_regs.sv
@@ -126,6 +126,31 @@
   end
 
   // --------------------------------------------------------------------------
+  //  Held flag, STATUS bit 11
+  // --------------------------------------------------------------------------
+
+  // The flag is set by each result that the south registers publish with
+  // status bit 8 set, in the cycle in which south_valid shows it, and is
+  // cleared by a read of STATUS. A read in that same cycle returns the flag
+  // as it stood before the result, and the flag stays set, so the result is
+  // never lost between two reads. Only a core reset clears it otherwise.
+
+  logic held;
+  logic status_read;
+
+  assign status_read = access && !reg_write && (reg_addr == 8'h02);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+    end else if (south_valid && south_status[8]) begin
+      held <= 1'b1;
+    end else if (status_read) begin
+      held <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   //  Read data, held until the next access
   // --------------------------------------------------------------------------
 
@@ -136,7 +161,7 @@
     case (reg_addr)
       8'h00: selected = ID_VALUE;
       8'h01: selected = {21'd0, window_start};
-      8'h02: selected = {21'd0, south_status};
+      8'h02: selected = {20'd0, held, south_status};
       8'h03: selected = {16'd0, result_count};
       8'h04: selected = {{8{south_dispersion[23]}}, south_dispersion};
       8'h05: selected = {{16{south_freq_offset[15]}}, south_freq_offset};
