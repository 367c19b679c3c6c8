# ============================================================================
# part_accum_read_ahead.patch    Segment read one cycle earlier
# ============================================================================
--- a/rtl/part_accum.sv
+++ b/rtl/part_accum.sv
@@ -132,7 +132,7 @@
             dump_hold  <= 1'b0;
             dump_valid <= 1'b0;
         end else begin
-            port_read  <= (issue_valid && issue_start) || dump_read;
+            port_read  <= (beat_valid && !beat_drop && (new_run || bin_change)) || dump_read;
             port_dump  <= dump_read;
             read_done  <= port_read;
             dump_fetch <= port_dump;
@@ -142,7 +142,7 @@
     end
 
     always_ff @(posedge clk) begin
-        port_addr <= dump_read ? dump_addr : issue_addr;
+        port_addr <= dump_read ? dump_addr : {beat_pair, beat_bin};
     end
 
     // ------------------------------------------------------------------------
@@ -375,6 +375,28 @@
         read_word <= memory_read_data;
     end
 
+    // A segment's word is read three cycles ahead of its add, so the read data
+    // waits one cycle here. A write of that word in the cycle after the read
+    // is missing from the read data and is taken from the last register.
+    logic                 read_patch;
+    logic                 hold_clk;
+    logic [WORD_BITS-1:0] hold_word;
+
+    always_ff @(posedge clk) begin
+        read_patch <= read_valid && read_start && port_write && memory_addr == read_addr;
+    end
+
+    clock_gate u_hold_gate (
+        .clk         (clk),
+        .enable      ((fetch_valid && fetch_start) || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+        hold_word <= read_patch ? last_word : read_word;
+    end
+
     // ------------------------------------------------------------------------
     // Start value, newest source first
     // ------------------------------------------------------------------------
@@ -417,7 +439,7 @@
                       | ({WORD_BITS{take_tail}}  & tail_word)
                       | ({WORD_BITS{take_head}}  & head_word)
                       | ({WORD_BITS{take_last}}  & last_word)
-                      | ({WORD_BITS{take_read}}  & read_word);
+                      | ({WORD_BITS{take_read}}  & hold_word);
 
     // ------------------------------------------------------------------------
     // Accumulate and saturate
