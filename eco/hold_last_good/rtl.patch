--- a/rtl/spine/spine_output.sv
+++ b/rtl/spine/spine_output.sv
@@ -96,6 +96,12 @@
   //  South registers
   // --------------------------------------------------------------------------
 
+  // A result that can't be computed holds the last good one: with the
+  // degenerate flag (status bit 8) the dispersion and every deskew offset
+  // keep the last result that had it clear, and with the zero-weight flag
+  // (bit 9) the frequency offset keeps its last result too. All are zero
+  // from reset until the first good result.
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       south_valid       <= 1'b0;
@@ -106,10 +112,14 @@
     end else begin
       south_valid <= publish;
       if (publish) begin
-        south_dispersion  <= degenerate ? 24'd0 : staged_dispersion;
-        south_freq_offset <= zero_weight ? 16'd0 : staged_freq_offset;
-        south_deskew      <= degenerate ? '0 : staged_deskew;
-        south_status      <= {late, zero_weight, degenerate, missing};
+        if (!degenerate) begin
+          south_dispersion <= staged_dispersion;
+          south_deskew     <= staged_deskew;
+        end
+        if (!zero_weight) begin
+          south_freq_offset <= staged_freq_offset;
+        end
+        south_status <= {late, zero_weight, degenerate, missing};
       end
     end
   end
