--- tb/livorno_cs_tb.sv
+++ tb/livorno_cs_tb.sv
@@ -40,7 +40,10 @@
   localparam realtime TRST_MIN = 40ns;
   localparam realtime CORE_READY_AFTER = 100ns;
 
-  localparam int CYCLES_PER_SAMPLE = 36;
+  // Core cycles per sample period: 36 at 138.24 MHz, and 40 in the 153.6 MHz grade (+cycles_per_sample=40). Cases
+  // are read from tests/cases/NAME, or at another setting from the folder with its suffix (NAME_40).
+  localparam int INTERFACE_CYCLES = 36;
+  localparam int SLOT_CYCLES = 18;
   localparam int APB_TIMEOUT = 200;
   localparam int DRAIN_CYCLES = 80000;
 
@@ -60,12 +63,14 @@
   localparam int CFG_MODEL = 18;
   localparam int CFG_RESET_END = 20;
   localparam int CFG_DRIFT = 21;
+  localparam int CFG_CYCLES = 22;
   localparam int TRUTH_BASE = 'h040;
   localparam int CAND_BASE = 'h080;
   localparam int COUNT_BASE = 'h0A0;
   localparam int REPORT_BASE = 'h0C0;
   localparam int FFT_BASE = 'h200;
   localparam int CHAN_BASE = 'h300;
+  localparam int TRACK_BASE = 'h140;
   localparam int LOOP_MAX = 8192;
 
   // DUT ports
@@ -129,6 +134,9 @@
   int          fwd_errors;
   int          fwd_checked;
   int          sink_errors;
+  int          cycles_per_sample = INTERFACE_CYCLES;
+  string       case_root = "tests/cases";
+  string       case_suffix = "";
 
   cs_tb_forward forward (
     .fwd_clk   (fwd_clk),
@@ -159,8 +167,12 @@
   // Clocks
   initial begin
     real period;
+    int cycles;
+    if (!$value$plusargs("cycles_per_sample=%d", cycles)) begin
+      cycles = INTERFACE_CYCLES;
+    end
     if (!$value$plusargs("period_ns=%f", period)) begin
-      period = 7.233;
+      period = (cycles == INTERFACE_CYCLES) ? 7.233 : 1.0e3 / (3.84 * real'(cycles));
     end
     clk_half = period / 2.0 * 1ns;
     clk = 1'b0;
@@ -197,7 +209,7 @@
   logic [3:0]   forced_valid = '0;
   logic         mirror = 1'b0;
   int           sample_shift = 0;
-  int           sample_spacing = CYCLES_PER_SAMPLE;
+  int           sample_spacing = INTERFACE_CYCLES;
   logic         batch_pattern = 1'b0;
   logic         sss_blank = 1'b0;
   int           extra_drop_index = -1;
@@ -324,6 +336,7 @@
   // Control word monitor
   int          strobe_count = 0;
   realtime     strobe_time [0:255];
+  logic [23:0] strobe_word [0:255];
   logic [23:0] last_fcw;
   logic        quiet_window = 1'b0;
   string       quiet_reason;
@@ -347,6 +360,7 @@
       if (fcw_strobe) begin
         if (strobe_count < 256) begin
           strobe_time[strobe_count] = $realtime;
+          strobe_word[strobe_count] = fcw_word;
         end
         strobe_count++;
       end
@@ -656,21 +670,27 @@
   string case_name;
 
   task automatic load_case(input string name);
-    case_name = name;
+    int generated_cycles;
+    case_name = {name, case_suffix};
     for (int k = 0; k < 1024; k++) begin
       case_words[k] = '0;
     end
-    $readmemh({"tests/cases/", name, "/samples.hex"}, samples);
-    $readmemh({"tests/cases/", name, "/case.hex"}, case_words);
+    $readmemh({case_root, "/", case_name, "/samples.hex"}, samples);
+    $readmemh({case_root, "/", case_name, "/case.hex"}, case_words);
+    generated_cycles = (case_words[CFG_CYCLES] == 0) ? INTERFACE_CYCLES : int'(case_words[CFG_CYCLES]);
+    if (generated_cycles != cycles_per_sample) begin
+      fail($sformatf("case %s was generated for %0d cycles a sample, the bench runs at %0d: play the cases of that rate",
+                     case_name, generated_cycles, cycles_per_sample));
+    end
     loop_length = int'(case_words[CFG_LOOP]);
     if (loop_length == 0 || loop_length > LOOP_MAX) begin
-      fail($sformatf("case %s: no samples (loop %0d)", name, loop_length));
+      fail($sformatf("case %s: no samples (loop %0d)", case_name, loop_length));
       loop_length = 1;
     end
     for (int a = 0; a < 4; a++) begin
       skew[a] = int'(case_words[CFG_SKEW + a]);
     end
-    $display("case %s: %0d loop samples, %0d run, %0d cells, window %0d, threshold %0d", name, loop_length,
+    $display("case %s: %0d loop samples, %0d run, %0d cells, window %0d, threshold %0d", case_name, loop_length,
              case_words[CFG_RUN], case_words[CFG_CELLS], case_words[CFG_WINDOW], case_words[CFG_THRESHOLD]);
   endtask
 
@@ -1016,7 +1036,7 @@
     end
     apb_read(BUILD, build);
     apb_read(BUSY_MAX, busy);
-    load = 100.0 * real'(busy[15:0]) / real'(CYCLES_PER_SAMPLE * build_lanes(build));
+    load = 100.0 * real'(busy[15:0]) / real'(cycles_per_sample * build_lanes(build));
     $display("BUSY_MAX %0d cycles, LANES %0d", busy[15:0], build_lanes(build));
     if (busy[15:0] == 0) begin
       fail("BUSY_MAX is 0 after a search");
@@ -1112,7 +1132,7 @@
       @(posedge clk);
     end
     stop_source();
-    sample_spacing = CYCLES_PER_SAMPLE;
+    sample_spacing = cycles_per_sample;
     limit = $realtime + DRAIN_CYCLES * 2 * clk_half;
     while (sink.count == first && $realtime < limit) begin
       @(posedge clk);
@@ -1223,9 +1243,9 @@
 
   task automatic test_lanes();
     acquire("lanes", 100, 1'b0, 1'b1);
-    mirror_search(CYCLES_PER_SAMPLE, 1'b0, 8, 2, 128, 320, 1'b1);
+    mirror_search(cycles_per_sample, 1'b0, 8, 2, 128, 320, 1'b1);
     mirror_search(20, 1'b0, 6, 1, 128, 500, 1'b0);
-    mirror_search(CYCLES_PER_SAMPLE, 1'b1, 6, 1, 128, 420, 1'b0);
+    mirror_search(cycles_per_sample, 1'b1, 6, 1, 128, 420, 1'b0);
   endtask
 
   // First copy of the whole-chain model for the lanes case's antenna 0 shifted right by 8 on all
@@ -1333,7 +1353,7 @@
     if (model_copy && !copy_seen) begin
       fail("no copy in the mirrored search");
     end
-    if (spacing < CYCLES_PER_SAMPLE || pattern) begin
+    if (spacing < cycles_per_sample || pattern) begin
       apb_read(OVERRUN_COUNT, data);
       $display("OVERRUN_COUNT %0d", data[15:0]);
       if (data[15:0] == 0) begin
@@ -1347,7 +1367,7 @@
     apb_write(CTRL, 32'h0);
     mirror = 1'b0;
     sample_shift = 0;
-    sample_spacing = CYCLES_PER_SAMPLE;
+    sample_spacing = cycles_per_sample;
     batch_pattern = 1'b0;
   endtask
 
@@ -1491,7 +1511,7 @@
     wait_status(1, 1'b1, 2000, "tracking lock", reached);
 
     // A burst taken by identification is a skipped one for the tracker
-    limit = $realtime + 3 * burst_period * CYCLES_PER_SAMPLE * 2 * clk_half;
+    limit = $realtime + 3 * burst_period * cycles_per_sample * 2 * clk_half;
     data = '0;
     while (data[15:0] == 0 && $realtime < limit) begin
       repeat (100) @(posedge pclk);
@@ -1533,7 +1553,7 @@
     end
     for (int k = first_strobe + 1; k < strobe_count && k < 256; k++) begin
       int gap;
-      gap = int'((strobe_time[k] - strobe_time[k - 1]) / (2 * clk_half * CYCLES_PER_SAMPLE));
+      gap = int'((strobe_time[k] - strobe_time[k - 1]) / (2 * clk_half * cycles_per_sample));
       if (gap < burst_period - 8 || gap > burst_period + 8) begin
         fail($sformatf("fcw_strobe %0d came %0d samples after the one before", k, gap));
       end
@@ -1734,7 +1754,7 @@
     tap_reset_by_tms();
     configure_case(1'b0, '0, 1'b0);
     start_source(int'(case_words[CFG_RUN]));
-    repeat (300 * CYCLES_PER_SAMPLE) @(posedge clk);
+    repeat (300 * cycles_per_sample) @(posedge clk);
 
     // rst_n alone: the APB side, the TAP and the forward bus go on
     fork
@@ -2279,7 +2299,7 @@
   localparam int JOB_OFF = JOB_FREEZE + 56;
 
   // Tracking on again, and off 56 samples after the freeze of its first job, about 3,850 cycles before that
-  // job ends. The samples keep the interface's 36 cycles, so the identification that locks ends about 1,290
+  // job ends. The samples keep the interface's rate, so the identification that locks ends about 1,290
   // samples after its burst, and the job's burst one loop later is still some 750 samples ahead of the request.
   task automatic end_tracking_in_job();
     logic [31:0] skips;
@@ -2627,7 +2647,7 @@
 
   // Core cycles since the valid of sample index was driven, negative before it
   function automatic int cycles_since(input int index);
-    return (source_index - index) * CYCLES_PER_SAMPLE + source_phase - 1;
+    return (source_index - index) * cycles_per_sample + source_phase - 1;
   endfunction
 
   task automatic write_after_sample(input int index, input logic [11:0] address, input logic [31:0] data,
@@ -2643,7 +2663,7 @@
     apb_write(address, data);
     $display("%s: write of %h to %h from %0d to %0d cycles after the valid of sample %0d", what, data, address,
              started, cycles_since(index), index);
-    if (cycles_since(index) >= CYCLES_PER_SAMPLE) begin
+    if (cycles_since(index) >= cycles_per_sample) begin
       fail($sformatf("%s: the write after sample %0d ended %0d cycles after its valid, past the next sample", what,
                      index, cycles_since(index)));
     end
@@ -2917,6 +2937,81 @@
     stop_source();
   endtask
 
+  // Tracking from its lock, against the whole-chain model. The track case's first copy holds its cell alone, and the
+  // search goes off once that copy waits, so the cell's identification locks the tracker and every later burst is
+  // the tracker's. The case holds the model's measured bursts from TRACK_BASE: their number, then for each burst its
+  // kind-10 report and {residual, fcw_word}. The lock's report, those reports and fcw_word at each strobe must be the
+  // model's, the strobes one BURST_PERIOD apart, RESIDUAL the last residual and no burst skipped.
+  task automatic test_track_loop();
+    logic [31:0] data;
+    logic [63:0] word;
+    logic [63:0] expected;
+    logic ready;
+    logic arrived;
+    int job_burst;
+    int lock_report;
+    int lock_strobe;
+    int bursts;
+    int period;
+    int last_sample;
+    lock_report = sink.count;
+    lock_on_track_case(job_burst, ready);
+    if (!ready) begin
+      stop_source();
+      return;
+    end
+    lock_strobe = strobe_count;
+    check_model_present();
+    bursts = int'(case_words[TRACK_BASE]);
+    if (!model_needed || bursts == 0 || bursts > 16) begin
+      fail($sformatf("case %s holds no tracking expectation (%0d bursts)", case_name, bursts));
+      stop_source();
+      return;
+    end
+    period = int'(case_words[CFG_BURST]);
+    if (sink.words[lock_report] !== case_words[REPORT_BASE + 1]) begin
+      fail($sformatf("report of the lock is %h, model %h", sink.words[lock_report], case_words[REPORT_BASE + 1]));
+    end
+
+    // The measured bursts, one BURST_PERIOD apart from the lock's
+    last_sample = job_burst + (bursts - 1) * period + HELD_WATCH;
+    wait_report(lock_report + bursts, last_sample, arrived);
+    repeat (200) @(posedge clk);
+    apb_read(RESIDUAL, data);
+    apb_expect(BURST_SKIP_COUNT, 32'hFFFF, 32'd0, "BURST_SKIP_COUNT while tracking alone from the lock");
+    stop_source();
+    apb_write(CTRL, 32'h0);
+    if (sink.count - lock_report - 1 < bursts || strobe_count - lock_strobe < bursts) begin
+      fail($sformatf("%0d reports and %0d fcw strobes after the lock by sample %0d, model %0d of each",
+                     sink.count - lock_report - 1, strobe_count - lock_strobe, last_sample, bursts));
+      return;
+    end
+    for (int k = 0; k < bursts; k++) begin
+      word = sink.words[lock_report + 1 + k];
+      expected = case_words[TRACK_BASE + 1 + 2 * k];
+      $display("tracked burst %0d: report %h, fcw_word %h", k, word, strobe_word[(lock_strobe + k) % 256]);
+      if (word !== expected) begin
+        fail($sformatf("tracking report %0d is %h, model %h", k, word, expected));
+      end
+      if (strobe_word[(lock_strobe + k) % 256] !== case_words[TRACK_BASE + 2 + 2 * k][23:0]) begin
+        fail($sformatf("fcw_word %h at strobe %0d after the lock, model %h", strobe_word[(lock_strobe + k) % 256], k,
+                       case_words[TRACK_BASE + 2 + 2 * k][23:0]));
+      end
+      if (k > 0) begin
+        int gap;
+        gap = int'((strobe_time[(lock_strobe + k) % 256] - strobe_time[(lock_strobe + k - 1) % 256])
+                   / (2 * clk_half * cycles_per_sample));
+        if (gap < period - 8 || gap > period + 8) begin
+          fail($sformatf("fcw_strobe %0d after the lock came %0d samples after the one before", k, gap));
+        end
+      end
+    end
+    if (data[15:0] !== case_words[TRACK_BASE + 2 * bursts][39:24]) begin
+      fail($sformatf("RESIDUAL %0d after the last measured burst, model %0d", $signed(data[15:0]),
+                     $signed(case_words[TRACK_BASE + 2 * bursts][39:24])));
+    end
+  endtask
+
   // Watchdog
   initial begin
     real limit_ms;
@@ -2954,7 +3049,20 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "tap";
     end
+    if (!$value$plusargs("cycles_per_sample=%d", cycles_per_sample)) begin
+      cycles_per_sample = INTERFACE_CYCLES;
+    end
+    if (cycles_per_sample != INTERFACE_CYCLES) begin
+      case_suffix = $sformatf("_%0d", cycles_per_sample);
+    end
+    void'($value$plusargs("case_suffix=%s", case_suffix));
+    void'($value$plusargs("case_root=%s", case_root));
+    sample_spacing = cycles_per_sample;
     $display("run %s", test_name);
+    $display("%0d core cycles a sample, cases from %s/NAME%s", cycles_per_sample, case_root, case_suffix);
+    if (cycles_per_sample < SLOT_CYCLES) begin
+      fail($sformatf("%0d cycles a sample leave no room for the 17-cycle slot of the sample stage", cycles_per_sample));
+    end
 
     // Power-on: every reset starts high for a moment, so that its assertion is an edge also for flops whose
     // clock gate is closed, as it is in silicon, whatever state the simulator starts in
@@ -3003,6 +3111,7 @@
         "restart_phases": test_restart_phases();
         "track_off_wait": test_track_off_wait();
         "track_mbist_job": test_track_mbist_job();
+        "track_loop": test_track_loop();
         default: fail($sformatf("unknown test %s", part));
       endcase
     end
