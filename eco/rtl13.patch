--- rtl/livorno_cs.sv
+++ rtl/livorno_cs.sv
@@ -326,6 +326,41 @@
     .comb_value   (comb_value)
   );
 
+  // Search flush
+  // A batch that runs when the search is turned off goes on to its end inside the partitions. Its records are
+  // held off the peak search until metric_busy falls, so none of them reaches a search enabled meanwhile.
+  logic search_flush;
+  logic peak_valid;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      search_flush <= 1'b0;
+    end else begin
+      search_flush <= metric_busy_q[0] && (search_flush || !cfg_search_en);
+    end
+  end
+
+  assign peak_valid = comb_valid && !search_flush;
+
+  // The flush ends with the batch only because its last record reaches comb_valid in the cycle that metric_busy_q
+  // falls. The MBIST clear, which may end a batch early, is left out.
+  logic [3:0] clear_recent;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clear_recent <= '0;
+    end else begin
+      clear_recent <= {clear_recent[2:0], mbist_clear};
+    end
+  end
+
+  batch_end_aligned: assert property (@(posedge clk) disable iff (!core_rst_n || (|clear_recent) || mbist_clear)
+      $fell(metric_busy_q[0]) |-> comb_valid && comb_seq == 2'd2)
+    else $error("metric_busy fell without the batch's last record on comb_valid");
+  record_in_batch: assert property (@(posedge clk) disable iff (!core_rst_n || (|clear_recent) || mbist_clear)
+      comb_valid && !metric_busy_q[0] |-> $fell(metric_busy_q[0]))
+    else $error("record on comb_valid outside a batch of metric_busy");
+
   logic                 cand_ready;
   logic [3:0]           cand_count;
   logic [2:0]           cand_index;
@@ -353,7 +388,7 @@
     .count_clear     (count_clear),
     .cfg_threshold   (cfg_threshold),
     .cfg_window      (cfg_window),
-    .comb_valid      (comb_valid),
+    .comb_valid      (peak_valid),
     .comb_pos        (comb_pos),
     .comb_seq        (comb_seq),
     .comb_value      (comb_value),
