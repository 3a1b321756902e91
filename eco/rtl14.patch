--- rtl/cs_antenna.sv
+++ rtl/cs_antenna.sv
@@ -276,10 +276,38 @@
     .bist_dout    (bist_dout)
   );
 
+  // The engine's registers all hold while it is idle and no start comes (its busy flag is high exactly while it is
+  // out of its idle state), so its clock stops then. Its read data register alone would follow the SRAM outputs
+  // when idle, but nothing reads it there: the compare takes it only two cycles after a BIST read. The enable comes
+  // from registers on the free-running clock, the start and its copy a cycle later to cover the cycle in which busy
+  // rises, and busy a cycle late, which opens the gate for one idle cycle after the run. These registers are reset
+  // with the core, so the gate stays closed while core_rst_n is low. A simulation that starts with core_rst_n already
+  // low, without a falling edge, can thus leave the engine's registers at their start values until the gate opens.
+  logic mbist_clk;
+  logic mbist_start_d;
+  logic mbist_busy_d;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      mbist_start_d <= 1'b0;
+      mbist_busy_d <= 1'b0;
+    end else begin
+      mbist_start_d <= mbist_start_q;
+      mbist_busy_d <= mbist_busy_int;
+    end
+  end
+
+  cs_clock_gate u_mbist_gate (
+    .clk         (clk),
+    .enable      (mbist_start_q || mbist_start_d || mbist_busy_d),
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
+// keeps the partial sums in a sixteen-entry ring, which brings a lane's partial sum back exactly when
+// its next segment sum arrives, sixteen active cycles later. The ring is four banks of four entries
+// that take turns, so each bank shifts only once in four cycles.
 module cs_rotator
   import cs_pkg::*;
 (
@@ -459,11 +460,24 @@
     end
 
     // Stage 6: accumulation ring
+    // Entry k of the ring lies in bank k mod 4. bank_sel names, one-hot, the bank whose head is read in this cycle;
+    // that bank alone shifts, taking the tail at its back, and the selection turns once per active cycle. A sum
+    // written now moves one place in each of its bank's turns and is read again sixteen active cycles later.
+    localparam int BANKS = 4;
+    localparam int DEPTH = RING / BANKS;
+
     logic [HYPS-1:0][1:0][ACC_W-1:0] head;
     logic [HYPS-1:0][1:0][ACC_W-1:0] sum;
     logic [HYPS-1:0][1:0][ACC_W-1:0] tail;
+    logic [BANKS-1:0] bank_sel;
+    logic [BANKS-1:0][DEPTH-1:0][HYPS-1:0][1:0][ACC_W-1:0] bank;
+    logic sel_clk;
 
     always_comb begin
+      head = '0;
+      for (int b = 0; b < BANKS; b++) begin
+        head = head | (bank[b][0] & {(HYPS * 2 * ACC_W){bank_sel[b]}});
+      end
       for (int h = 0; h < HYPS; h++) begin
         for (int c = 0; c < 2; c++) begin
           sum[h][c] = head[h][c] + ACC_W'(signed'(rot[h][c]));
@@ -478,26 +492,38 @@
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
+
+    always_ff @(posedge sel_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        bank_sel <= BANKS'(1);
+      end else begin
+        bank_sel <= {bank_sel[BANKS-2:0], bank_sel[BANKS-1]};
+      end
+    end
+
+    for (genvar b = 0; b < BANKS; b++) begin : g_bank
+      logic bank_clk;
 
-      cs_clock_gate u_ring_gate (
+      cs_clock_gate u_bank_gate (
         .clk         (clk),
-        .enable      (active),
+        .enable      (active && bank_sel[b]),
         .test_enable (scan_en),
-        .gated_clk   (ring_clk)
+        .gated_clk   (bank_clk)
       );
 
-      always_ff @(posedge ring_clk or negedge rst_n) begin
+      always_ff @(posedge bank_clk or negedge rst_n) begin
         if (!rst_n) begin
-          entry <= '0;
+          bank[b] <= '0;
         end else begin
-          entry <= {tail[h], entry[RING-1:1]};
+          bank[b] <= {tail, bank[b][DEPTH-1:1]};
         end
       end
-
-      assign head[h] = entry[0];
     end
 
     assign port_final[p] = rot_valid && (rot_seg == 3'd7);
