--- tb/livorno_cs_tb.sv
+++ tb/livorno_cs_tb.sv
@@ -995,6 +995,16 @@
   // One acquisition from reset, to the last report or, for a list-only case, to the first copy
   int acquired_first;
 
+  // The channel SRAM after the MBIST run before a search. The secondary step writes only words 0 to 15 of each
+  // antenna's 64, one per group of eight elements, so the other 48 must still hold what the March test left.
+  logic [31:0] channel_before [256];
+
+  task automatic read_channel_buffer();
+    for (int k = 0; k < 256; k++) begin
+      apb_read(CHAN_BUF + 12'(4 * k), channel_before[k]);
+    end
+  endtask
+
   task automatic acquire(input string name, input int ready_percent, input logic probe_buffers,
                          input logic list_only, input logic mbist_first = 1'b0);
     int first;
@@ -1005,6 +1015,7 @@
     acquired_first = first;
     if (mbist_first) begin
       mbist_timed("MBIST before the search");
+      read_channel_buffer();
     end
     configure_case(1'b0, '0, 1'b0);
     run_search(int'(case_words[CFG_RUN]), 1'b1, probe_buffers);
@@ -1054,8 +1065,11 @@
           fail($sformatf("FFT_BUF word %0d is %h, model %h", k, data, case_words[FFT_BASE + k][31:0]));
         end
         apb_read(CHAN_BUF + 12'(4 * k), data);
-        if (data !== case_words[CHAN_BASE + k][31:0]) begin
+        if (k % 64 < 16 && data !== case_words[CHAN_BASE + k][31:0]) begin
           fail($sformatf("CHAN_BUF word %0d is %h, model %h", k, data, case_words[CHAN_BASE + k][31:0]));
+        end else if (k % 64 >= 16 && data !== channel_before[k]) begin
+          fail($sformatf("CHAN_BUF word %0d is %h, %h before the search: the step wrote outside the group words", k,
+                         data, channel_before[k]));
         end
       end
     end
@@ -3020,6 +3034,448 @@
     end
   endtask
 
+  // Three cells of one site with their PSS on the same sample, one on each N_ID2 and no noise. Each report must
+  // name one of the three cells, and the copy, the reports and the counters must be the model's.
+  task automatic test_cotimed();
+    acquire("cotimed", 100, 1'b0, 1'b0);
+  endtask
+
+  // Fine timing between samples. The fraction case holds one cell 0.24 of a sample early and one 0.24 late, each
+  // found in a copy of its own. Every entry of every copy and every report must give its cell's timing, as the case
+  // holds it to 1/16 of a sample, within 2/16.
+  localparam int FRACTION_TOLERANCE = 2;
+
+  // Timing error in 1/16 sample of a position against cell c, taken over the cell's repetition
+  function automatic int timing_error16(input int measured16, input int c);
+    int every;
+    int error16;
+    every = int'(case_words[TRUTH_BASE + 4 * c + 3]);
+    error16 = (measured16 - int'(case_words[TRUTH_BASE + 4 * c + 1])) % (16 * every);
+    if (error16 < 0) begin
+      error16 += 16 * every;
+    end
+    if (error16 > 8 * every) begin
+      error16 -= 16 * every;
+    end
+    return error16;
+  endfunction
+
+  task automatic check_copy_timing(input int copy_number);
+    for (int i = 0; i < 8; i++) begin
+      logic [31:0] fields;
+      int measured16;
+      int best;
+      int nearest;
+      fields = snapshot[3 * i + 2];
+      if (!fields[31]) begin
+        continue;
+      end
+      measured16 = int'(snapshot[3 * i + 1][23:0]) * 16 + int'($signed(fields[9:5]));
+      best = 1 << 20;
+      nearest = -1;
+      for (int c = 0; c < int'(case_words[CFG_CELLS]); c++) begin
+        int error16;
+        error16 = timing_error16(measured16, c);
+        if (case_words[TRUTH_BASE + 4 * c][9:0] % 3 == fields[1:0] && (error16 < 0 ? -error16 : error16) < best) begin
+          best = error16 < 0 ? -error16 : error16;
+          nearest = c;
+        end
+      end
+      if (nearest < 0 || best > 16) begin
+        fail($sformatf("copy %0d: CAND_%0d (pos %0d frac %0d seq %0d) is no cell of case %s", copy_number, i,
+                       snapshot[3 * i + 1][23:0], $signed(fields[9:5]), fields[1:0], case_name));
+      end else if (best > FRACTION_TOLERANCE) begin
+        fail($sformatf("copy %0d: CAND_%0d at pos %0d frac %0d is %0d/16 from pci %0d, which lies at %0d/16", copy_number,
+                       i, snapshot[3 * i + 1][23:0], $signed(fields[9:5]), timing_error16(measured16, nearest),
+                       case_words[TRUTH_BASE + 4 * nearest][9:0], case_words[TRUTH_BASE + 4 * nearest + 1]));
+      end
+    end
+  endtask
+
+  task automatic test_fraction();
+    logic [31:0] status;
+    logic waiting;
+    int first;
+    int copies;
+    load_case("fraction");
+    reset_all(RST_MIN);
+    report_ready_percent = 100;
+    first = sink.count;
+    configure_case(1'b0, '0, 1'b0);
+    snapshot_taken = 1'b0;
+    waiting = 1'b0;
+    copies = 0;
+    start_source(int'(case_words[CFG_RUN]));
+    while (!source_done) begin
+      apb_read(STATUS, status);
+      if (status[3] && !waiting) begin
+        take_snapshot();
+        if (copies == 0) begin
+          check_candidates();
+        end
+        check_copy_timing(copies);
+        copies++;
+      end
+      waiting = status[3];
+      repeat (40) @(posedge pclk);
+    end
+    stop_source();
+    drain_secondary();
+    $display("%0d copies of case %s", copies, case_name);
+    if (copies < int'(case_words[CFG_CELLS])) begin
+      fail($sformatf("%0d copies, expected one for each of the %0d cells", copies, case_words[CFG_CELLS]));
+    end
+    check_truth(first, sink.count, 2500, FRACTION_TOLERANCE);
+    check_counters();
+    check_reports(first);
+    check_no_overrun();
+    apb_write(CTRL, 32'h0);
+  endtask
+
+  // Three cells of one site on the same whole sample, one on each N_ID2, each with a gain of its own on every antenna
+  // and 30 LSB of noise. Under both neighbours of each cell's peak the other two cells lay a floor of a few percent of
+  // the peak. Every report must give its cell's timing within FRACTION_TOLERANCE, and the copy, the reports and the
+  // counters must be the model's. The copy's fractions are not held to the tolerance, because the specification
+  // gives the list's fine timing a coarser accuracy with other cells of the site present.
+  task automatic check_report_timing(input int first, input int last);
+    for (int k = first; k < last; k++) begin
+      logic [63:0] word;
+      int measured16;
+      int cell_index;
+      int error16;
+      word = sink.words[k];
+      measured16 = int'(word[51:28]) * 16 + int'($signed(word[27:23]));
+      cell_index = -1;
+      for (int c = 0; c < int'(case_words[CFG_CELLS]); c++) begin
+        if (report_pci(word) == case_words[TRUTH_BASE + 4 * c][9:0]) begin
+          cell_index = c;
+        end
+      end
+      if (cell_index < 0) begin
+        fail($sformatf("report %0d: pci %0d is no cell of case %s", k - first, report_pci(word), case_name));
+        continue;
+      end
+      error16 = timing_error16(measured16, cell_index);
+      if (error16 > FRACTION_TOLERANCE || error16 < -FRACTION_TOLERANCE) begin
+        fail($sformatf("report %0d: pci %0d at pos %0d frac %0d is %0d/16 from the cell, which lies at %0d/16",
+                       k - first, report_pci(word), word[51:28], $signed(word[27:23]), error16,
+                       case_words[TRUTH_BASE + 4 * cell_index + 1]));
+      end
+    end
+  endtask
+
+  task automatic test_cosited();
+    acquire("cosited", 100, 1'b0, 1'b0);
+    check_report_timing(acquired_first, sink.count);
+  endtask
+
+  // Burst prediction with a large drift correction. In the drift_lead case the clock drifts at a 1 MHz carrier, and
+  // the +20 kHz cell is the second entry of the copy. At 40 cycles a sample it is taken so soon after the first
+  // entry's result that the correction leaves its next burst less than 64 samples ahead, and the step must wait for
+  // the burst after it. The reports and counters must be the model's, and every report must give its cell's timing
+  // within FRACTION_TOLERANCE of the burst that the drifting clock places nearest.
+  function automatic int drifted_error16(input int measured16, input int c);
+    real position;
+    real spacing;
+    int bursts;
+    position = real'(case_words[TRUTH_BASE + 4 * c + 1]) / 16.0;
+    spacing = real'(case_words[TRUTH_BASE + 4 * c + 3])
+              * (1.0 - real'(int'(case_words[TRUTH_BASE + 4 * c + 2])) / (real'(case_words[CFG_CARRIER]) * 1.0e6));
+    bursts = int'((real'(measured16) / 16.0 - position) / spacing);
+    return measured16 - int'(16.0 * (position + real'(bursts) * spacing));
+  endfunction
+
+  task automatic test_drift_lead();
+    acquire("drift_lead", 100, 1'b0, 1'b0);
+    for (int k = acquired_first; k < sink.count; k++) begin
+      logic [63:0] word;
+      int measured16;
+      int cell_index;
+      int error16;
+      word = sink.words[k];
+      measured16 = int'(word[51:28]) * 16 + int'($signed(word[27:23]));
+      cell_index = -1;
+      for (int c = 0; c < int'(case_words[CFG_CELLS]); c++) begin
+        if (report_pci(word) == case_words[TRUTH_BASE + 4 * c][9:0]) begin
+          cell_index = c;
+        end
+      end
+      $display("report %0d: pci %0d pos %0d frac %0d freq %0d quality %0d", k - acquired_first, report_pci(word),
+               word[51:28], $signed(word[27:23]), $signed(word[22:7]), word[6:0]);
+      if (cell_index < 0) begin
+        fail($sformatf("report %0d: pci %0d is no cell of case %s", k - acquired_first, report_pci(word), case_name));
+        continue;
+      end
+      error16 = drifted_error16(measured16, cell_index);
+      if (error16 > FRACTION_TOLERANCE || error16 < -FRACTION_TOLERANCE) begin
+        fail($sformatf("report %0d: pci %0d at pos %0d frac %0d is %0d/16 from the cell's nearest burst",
+                       k - acquired_first, report_pci(word), word[51:28], $signed(word[27:23]), error16));
+      end
+    end
+  endtask
+
+  // Bursts shared by identification and tracking. The sharing case has four cells 420 samples apart, and the
+  // tracker locks on the first (TRACK_PCI) while the search goes on, so a copy waits for most of the run. After an
+  // identification the next job is the tracker's, and a request answered with a skip does not count as its turn,
+  // so two tracking measurements are at most two bursts apart while candidates wait. A gap counts as one with
+  // candidates waiting when a STATUS read between its two strobes showed the copy.
+  localparam int SHARING_MAX_BURSTS = 2;
+  localparam int SHARING_MIN_GAPS = 4;
+
+  task automatic test_sharing();
+    logic [31:0] status;
+    logic waited [0:255];
+    int first;
+    int first_strobe;
+    int period;
+    int gaps;
+    int longest;
+    load_case("sharing");
+    reset_all(RST_MIN);
+    report_ready_percent = 100;
+    first = sink.count;
+    period = int'(case_words[CFG_BURST]);
+    configure_case(1'b1, case_words[TRUTH_BASE][9:0], 1'b1);
+    snapshot_taken = 1'b0;
+    first_strobe = strobe_count;
+    for (int k = 0; k < 256; k++) begin
+      waited[k] = 1'b0;
+    end
+    start_source(int'(case_words[CFG_RUN]));
+    while (!source_done) begin
+      apb_read(STATUS, status);
+      if (!snapshot_taken && status[3]) begin
+        take_snapshot();
+      end
+      if (status[3] && strobe_count < 256) begin
+        waited[strobe_count] = 1'b1;
+      end
+      repeat (40) @(posedge pclk);
+    end
+    stop_source();
+
+    // Gap k lies between strobes k - 1 and k
+    gaps = 0;
+    longest = 0;
+    for (int k = first_strobe + 1; k < strobe_count && k < 256; k++) begin
+      int samples;
+      int bursts;
+      samples = int'((strobe_time[k] - strobe_time[k - 1]) / (2 * clk_half * cycles_per_sample));
+      bursts = (samples + period / 2) / period;
+      if (waited[k]) begin
+        gaps++;
+        longest = bursts > longest ? bursts : longest;
+        if (bursts > SHARING_MAX_BURSTS) begin
+          fail($sformatf("fcw_strobe %0d came %0d bursts (%0d samples) after the one before while candidates waited",
+                         k - first_strobe, bursts, samples));
+        end
+      end
+    end
+    $display("%0d fcw strobes in %0d samples, %0d gaps with candidates waiting, the longest %0d bursts",
+             strobe_count - first_strobe, case_words[CFG_RUN], gaps, longest);
+    if (gaps < SHARING_MIN_GAPS) begin
+      fail($sformatf("only %0d gaps between tracking measurements with candidates waiting, expected %0d or more", gaps,
+                     SHARING_MIN_GAPS));
+    end
+    check_truth(first, sink.count, 2500, 16);
+    check_candidates();
+    check_no_overrun();
+    apb_write(CTRL, 32'h0);
+  endtask
+
+  // MBIST starts from the TAP that meet a core reset. A request that the TAP raises while rst_n is low, or a few
+  // nanoseconds before it falls, is held through the reset. The core must acknowledge it afterwards, so that the TAP
+  // drops it, and run nothing: MBIST_RESULT shows neither busy nor done for a whole run's length, and the last word
+  // of each top SRAM keeps its content. The SRAM check is sharp only while no March test has run yet, which holds
+  // when this test comes first in its run. A TAP start with the core running must then pass.
+  localparam int MBIST_RESET_TRIALS = 4;
+  localparam int MBIST_RESET_GUARDS = 3;
+
+  task automatic mbist_reset_trial(input logic during_reset, input int trial);
+    logic [11:0] guard_address [MBIST_RESET_GUARDS];
+    logic [31:0] guard [MBIST_RESET_GUARDS];
+    logic [31:0] data;
+    logic [63:0] data_out;
+    logic [13:0] tap_status;
+    realtime lead;
+    realtime limit;
+    int busy_reads;
+    string label;
+    guard_address = '{FFT_BUF + 12'h3FC, CHAN_BUF + 12'h3FC, RESULT_BUF + 12'h3FC};
+    for (int k = 0; k < MBIST_RESET_GUARDS; k++) begin
+      apb_read(guard_address[k], guard[k]);
+    end
+
+    if (during_reset) begin
+      rst_n = 1'b0;
+      #($urandom_range(300, 100) * 1ns);
+      tap_instruction(4'b1000);
+      tap_shift_dr(64'h1, 1, data_out);
+      lead = $urandom_range(500, 100) * 1ns;
+      #(lead);
+      rst_n = 1'b1;
+      label = $sformatf("TAP start %0d during rst_n, released %0.0f ns after the update", trial, lead / 1ns);
+    end else begin
+      tap_instruction(4'b1000);
+      tap_shift_dr(64'h1, 1, data_out);
+      lead = $urandom_range(24000, 0) * 1ps;
+      #(lead);
+      rst_n = 1'b0;
+      #(RST_MIN + $urandom_range(200, 0) * 1ns);
+      rst_n = 1'b1;
+      label = $sformatf("TAP start %0d updated %0.3f ns before rst_n", trial, lead / 1ns);
+    end
+
+    // Nothing may run for the length of a whole run and more
+    #(CORE_READY_AFTER);
+    busy_reads = 0;
+    limit = $realtime + (MBIST_BUSY_CYCLES + 500) * 2 * clk_half;
+    while ($realtime < limit) begin
+      apb_read(MBIST_RESULT, data);
+      busy_reads += int'(data[17:16] != 2'b00);
+      repeat (10) @(posedge pclk);
+    end
+    if (busy_reads != 0) begin
+      fail($sformatf("%s: MBIST_RESULT %h, busy or done in %0d reads after the reset", label, data, busy_reads));
+    end
+    apb_expect(STATUS, 32'h70, 32'h0, {label, ", STATUS"});
+    tap_mbist_status(tap_status);
+    if (tap_status[13:11] !== 3'b000) begin
+      fail($sformatf("%s: TAP MBIST_STATUS %b after the reset, expected neither busy, done nor refused", label,
+                     tap_status));
+    end
+    tap_instruction(4'b1000);
+    tap_shift_dr(64'h0, 1, data_out);
+    if (data_out[0] !== 1'b0) begin
+      fail($sformatf("%s: the TAP still holds its MBIST request after the reset", label));
+    end
+    for (int k = 0; k < MBIST_RESET_GUARDS; k++) begin
+      apb_read(guard_address[k], data);
+      if (data !== guard[k]) begin
+        fail($sformatf("%s: SRAM word at %h changed from %h to %h", label, guard_address[k], guard[k], data));
+      end
+    end
+    $display("%s: nothing ran", label);
+  endtask
+
+  task automatic test_mbist_reset();
+    reset_all(RST_MIN);
+    tap_reset_by_tms();
+    for (int trial = 0; trial < 2 * MBIST_RESET_TRIALS; trial++) begin
+      mbist_reset_trial(trial % 2 == 0, trial);
+    end
+    mbist_from_tap("TAP start after the reset trials");
+    reset_all(RST_MIN);
+  endtask
+
+  // Resets across the APB crossing. presetn and then rst_n start in each core cycle of a write and of a read of a
+  // core register, so that either reset meets every step of the handshake. The crossing checker, which reads the
+  // register block's held fields from inside the design, is bound only in the own check's build
+  // (tests/crossing/cs_tb_crossing_check.sv), and +crossing_checker makes the test fail without it. The other RW registers hold values of their own, and only the addressed one may
+  // change: after presetn it holds the old or the written value, and after rst_n every register reads its reset value.
+  localparam int CROSSING_CYCLES = 40;
+  localparam int CROSSING_REGISTERS = 8;
+
+  // Transfers that the checker has followed, counted by the checker itself
+  int crossing_requests = 0;
+  int crossing_responses = 0;
+
+  function automatic void crossing_held(input logic response);
+    if (response) begin
+      crossing_responses++;
+    end else begin
+      crossing_requests++;
+    end
+  endfunction
+
+  logic [11:0] crossing_address [CROSSING_REGISTERS];
+  logic [31:0] crossing_reset [CROSSING_REGISTERS];
+  logic [31:0] crossing_mask [CROSSING_REGISTERS];
+  logic [31:0] crossing_value [CROSSING_REGISTERS];
+
+  task automatic crossing_fill();
+    for (int k = 0; k < CROSSING_REGISTERS; k++) begin
+      crossing_value[k] = $urandom() & crossing_mask[k];
+      apb_write(crossing_address[k], crossing_value[k]);
+    end
+  endtask
+
+  task automatic crossing_trial(input logic core_reset, input logic write, input int offset, input int target);
+    logic [31:0] written;
+    logic [31:0] data;
+    logic error;
+    string reset_name;
+    string access;
+    string label;
+    reset_name = "presetn";
+    access = "read";
+    if (core_reset) begin
+      reset_name = "rst_n";
+    end
+    if (write) begin
+      access = "write";
+    end
+    label = $sformatf("%s at core cycle %0d of a %s of %h", reset_name, offset, access, crossing_address[target]);
+    written = $urandom() & crossing_mask[target];
+    fork
+      apb_access(write, crossing_address[target], written, 4'hF, data, error);
+      begin
+        @(posedge pclk);
+        repeat (offset) @(posedge clk);
+        #1ns;
+        if (core_reset) begin
+          pulse_core_reset(RST_MIN);
+        end else begin
+          presetn = 1'b0;
+          #(PRESET_MIN);
+          presetn = 1'b1;
+        end
+      end
+    join
+    #(CORE_READY_AFTER);
+    if (!write && !error && data !== crossing_value[target] && !(core_reset && data === crossing_reset[target])) begin
+      fail($sformatf("%s: read %h, expected %h", label, data, crossing_value[target]));
+    end
+    for (int k = 0; k < CROSSING_REGISTERS; k++) begin
+      apb_read(crossing_address[k], data);
+      if (core_reset) begin
+        if (data !== crossing_reset[k]) begin
+          fail($sformatf("%s: %h reads %h, reset value %h", label, crossing_address[k], data, crossing_reset[k]));
+        end
+      end else if (data !== crossing_value[k] && !(write && k == target && data === written)) begin
+        fail($sformatf("%s: %h reads %h, held %h%s", label, crossing_address[k], data, crossing_value[k],
+                       write && k == target ? $sformatf(", written %h", written) : ""));
+      end
+      if (k == target && data === written) begin
+        crossing_value[k] = written;
+      end
+    end
+    if (core_reset) begin
+      crossing_fill();
+    end
+  endtask
+
+  task automatic test_crossing();
+    int trials;
+    crossing_address = '{WINDOW, BURST_PERIOD, THRESHOLD, QSHIFT, CARRIER, TRACK_LOOP, FCW_INIT, TRACK_PCI};
+    crossing_reset = '{32'd76800, 32'd76800, 32'd0, 32'd8, 32'd3500, 32'h64, 32'h80_0000, 32'd0};
+    crossing_mask = '{32'hFF_FFFF, 32'hFF_FFFF, 32'h3_FFFF, 32'hF, 32'hFFFF, 32'hFF, 32'hFF_FFFF, 32'h3FF};
+    reset_all(RST_MIN);
+    crossing_fill();
+    trials = 0;
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int offset = 0; offset < CROSSING_CYCLES; offset++) begin
+        crossing_trial(kind >= 2, kind % 2 == 0, offset, trials % CROSSING_REGISTERS);
+        trials++;
+      end
+    end
+    $display("%0d resets across APB transfers, %0d requests and %0d responses followed by the crossing checker", trials,
+             crossing_requests, crossing_responses);
+    if ($test$plusargs("crossing_checker") && (crossing_requests == 0 || crossing_responses == 0)) begin
+      fail("the crossing checker followed no transfer: it is not bound");
+    end
+  endtask
+
   // Watchdog
   initial begin
     real limit_ms;
@@ -3120,6 +3576,13 @@
         "track_off_wait": test_track_off_wait();
         "track_mbist_job": test_track_mbist_job();
         "track_loop": test_track_loop();
+        "cotimed": test_cotimed();
+        "fraction": test_fraction();
+        "cosited": test_cosited();
+        "drift_lead": test_drift_lead();
+        "sharing": test_sharing();
+        "mbist_reset": test_mbist_reset();
+        "crossing": test_crossing();
         default: fail($sformatf("unknown test %s", part));
       endcase
     end
