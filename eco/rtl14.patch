--- rtl/cs_antenna.sv
+++ rtl/cs_antenna.sv
@@ -276,10 +276,22 @@
     .bist_dout    (bist_dout)
   );
 
+  // The engine's registers all hold while it is idle and no start comes (its busy flag is high exactly while it is
+  // out of its idle state), so its clock stops then. Its read data register alone would follow the SRAM outputs
+  // when idle, but nothing reads it there: the compare takes it only two cycles after a BIST read.
+  logic mbist_clk;
+
+  cs_clock_gate u_mbist_gate (
+    .clk         (clk),
+    .enable      (mbist_busy_int || mbist_start_q),
+    .test_enable (scan_en),
+    .gated_clk   (mbist_clk)
+  );
+
   cs_mbist #(
     .N (2)
   ) u_mbist (
-    .clk       (clk),
+    .clk       (mbist_clk),
     .rst_n     (core_rst_n),
     .start     (mbist_start_q),
     .busy      (mbist_busy_int),
--- rtl/cs_rotator.sv
+++ rtl/cs_rotator.sv
@@ -3,8 +3,9 @@
 // segment sum per port and cycle goes through constant multipliers and a rounding adder that
 // is split at bit 8, in five register stages.
 // Hypotheses h and 4-h use conjugate weights, so they share the same four products. Each port
-// keeps the partial sums in a sixteen-entry ring that turns once per cycle, which brings a lane's
-// partial sum back exactly when its next segment sum arrives, sixteen cycles later.
+// keeps the partial sums in sixteen entries that stay in place, and a pointer that turns once per
+// active cycle names the entry that is read and written back, which brings a lane's partial sum back
+// exactly when its next segment sum arrives, sixteen cycles later. Only the named entry is clocked.
 module cs_rotator
   import cs_pkg::*;
 (
@@ -459,11 +460,22 @@
     end
 
     // Stage 6: accumulation ring
+    // The entries do not move: ring_sel names, one-hot, the entry that is read as the head and written back with
+    // the tail, and turns once per active cycle, so an entry written now is read again sixteen active cycles later.
+    // Each entry has a clock gate of its own that opens only in its cycle, and the pointer stops with the ring
+    // while the search is idle.
     logic [HYPS-1:0][1:0][ACC_W-1:0] head;
     logic [HYPS-1:0][1:0][ACC_W-1:0] sum;
     logic [HYPS-1:0][1:0][ACC_W-1:0] tail;
+    logic [RING-1:0] ring_sel;
+    logic [RING-1:0][HYPS-1:0][1:0][ACC_W-1:0] slot;
+    logic sel_clk;
 
     always_comb begin
+      head = '0;
+      for (int k = 0; k < RING; k++) begin
+        head = head | (slot[k] & {(HYPS * 2 * ACC_W){ring_sel[k]}});
+      end
       for (int h = 0; h < HYPS; h++) begin
         for (int c = 0; c < 2; c++) begin
           sum[h][c] = head[h][c] + ACC_W'(signed'(rot[h][c]));
@@ -478,26 +490,38 @@
       end
     end
 
-    for (genvar h = 0; h < HYPS; h++) begin : g_ring
-      logic ring_clk;
-      logic [RING-1:0][1:0][ACC_W-1:0] entry;
+    cs_clock_gate u_sel_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (scan_en),
+      .gated_clk   (sel_clk)
+    );
 
-      cs_clock_gate u_ring_gate (
+    always_ff @(posedge sel_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        ring_sel <= RING'(1);
+      end else begin
+        ring_sel <= {ring_sel[RING-2:0], ring_sel[RING-1]};
+      end
+    end
+
+    for (genvar k = 0; k < RING; k++) begin : g_slot
+      logic slot_clk;
+
+      cs_clock_gate u_slot_gate (
         .clk         (clk),
-        .enable      (active),
+        .enable      (active && ring_sel[k]),
         .test_enable (scan_en),
-        .gated_clk   (ring_clk)
+        .gated_clk   (slot_clk)
       );
 
-      always_ff @(posedge ring_clk or negedge rst_n) begin
+      always_ff @(posedge slot_clk or negedge rst_n) begin
         if (!rst_n) begin
-          entry <= '0;
+          slot[k] <= '0;
         end else begin
-          entry <= {tail[h], entry[RING-1:1]};
+          slot[k] <= tail;
         end
       end
-
-      assign head[h] = entry[0];
     end
 
     assign port_final[p] = rot_valid && (rot_seg == 3'd7);
