--- rtl/cs_apb_regs.sv
+++ rtl/cs_apb_regs.sv
@@ -35,6 +35,7 @@
   output logic [23:0]          cfg_fcw_init,
   output logic                 count_clear,
   output logic                 mbist_start,
+  output logic                 ctrl_idle,
 
   input  logic                 mbist_busy,
   input  logic                 mbist_done,
@@ -579,6 +580,10 @@
     end
   end
 
+  // CTRL.search_en and CTRL.track_en as written, for the MBIST start: a start written together with either
+  // enable, or while either is set, is refused
+  assign ctrl_idle = !ctrl_search_en && !ctrl_track_en;
+
   // Enables in effect, held low while MBIST runs
   logic search_en_prev;
 
--- rtl/cs_readback.sv
+++ rtl/cs_readback.sv
@@ -524,7 +524,8 @@
   assign idle_settled = (state == S_IDLE) && settled;
   assign cand_waiting = cand_left_q && !list_finished;
   assign list_empty = idle_settled && cand_none_q && !list_finished;
-  assign grant_track = idle_settled && pending_seen && (last_ident || !cand_waiting);
+  // A held request is granted only while the tracker is still locked: it is dropped when tracking ends
+  assign grant_track = idle_settled && trk_active && pending_seen && (last_ident || !cand_waiting);
   assign grant_ident = idle_settled && !grant_track && cand_waiting && !(trk_active && last_ident);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -538,7 +539,7 @@
       pending_pos <= trk_pos;
       pending_freq <= trk_freq_hz;
       pending_pci <= trk_pci;
-    end else if (grant_track) begin
+    end else if (grant_track || !trk_active) begin
       trk_pending <= 1'b0;
     end
   end
@@ -1115,8 +1116,11 @@
           end
         end
 
+        // A tracking job that ends after tracking has ended gives neither answer nor report. trk_active can
+        // rise again only on an identification result, which no tracking job gives, so its level at the end
+        // tells whether tracking ended during the job.
         S_SKIP: begin
-          trk_resp_valid <= 1'b1;
+          trk_resp_valid <= trk_active;
           trk_resp_skip <= 1'b1;
           state <= S_IDLE;
         end
@@ -1339,9 +1343,9 @@
         end
 
         S_TRACK_DONE: begin
-          trk_resp_valid <= 1'b1;
+          trk_resp_valid <= trk_active;
           trk_resp_skip <= 1'b0;
-          res_valid <= 1'b1;
+          res_valid <= trk_active;
           state <= S_IDLE;
         end
 
--- rtl/livorno_cs.sv
+++ rtl/livorno_cs.sv
@@ -96,6 +96,7 @@
 
   // MBIST
   logic        mbist_idle;
+  logic        ctrl_idle;
   logic        mbist_busy;
   logic        mbist_done;
   logic        mbist_refused;
@@ -568,6 +569,7 @@
     .cfg_fcw_init        (cfg_fcw_init),
     .count_clear         (count_clear),
     .mbist_start         (apb_mbist_start),
+    .ctrl_idle           (ctrl_idle),
     .mbist_busy          (mbist_busy),
     .mbist_done          (mbist_done),
     .mbist_refused       (mbist_refused),
@@ -604,7 +606,7 @@
     .result_dbg_data     (result_dbg_data)
   );
 
-  // MBIST starts only from idle
+  // MBIST starts only from idle, and only while CTRL holds both enables low (ctrl_idle, as written)
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       mbist_idle <= 1'b0;
@@ -617,7 +619,7 @@
   cs_mbist_ctrl u_mbist_ctrl (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .idle          (mbist_idle),
+    .idle          (mbist_idle && ctrl_idle),
     .apb_start     (apb_mbist_start),
     .tap_start_req (tap_start_req),
     .tap_start_ack (tap_start_ack),
