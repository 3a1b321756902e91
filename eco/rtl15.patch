--- rtl/cs_apb_regs.sv
+++ rtl/cs_apb_regs.sv
@@ -195,10 +195,6 @@
     if (!prst_n) begin
       pstate <= P_IDLE;
       req_p <= 1'b0;
-      req_word <= '0;
-      req_write <= 1'b0;
-      req_wdata <= '0;
-      req_strb <= '0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       apb_prdata <= '0;
@@ -220,10 +216,6 @@
               pstate <= P_DONE;
             end else if (!ack_p) begin
               req_p <= 1'b1;
-              req_word <= pword;
-              req_write <= pwrite_q;
-              req_wdata <= pwdata_q;
-              req_strb <= pstrb_q;
               pstate <= P_WAIT;
             end
           end
@@ -258,6 +250,21 @@
     end
   end
 
+  // Held request fields. The core side copies them while req_c is high, so they have no reset: presetn clears only
+  // req_p and leaves the fields as the master set them up until the next request is raised.
+  logic p_take;
+
+  assign p_take = (pstate == P_IDLE) && psel_q && p_settle[1] && !p_error && !p_local && ready_p && !ack_p;
+
+  always_ff @(posedge pclk) begin
+    if (p_take) begin
+      req_word <= pword;
+      req_write <= pwrite_q;
+      req_wdata <= pwdata_q;
+      req_strb <= pstrb_q;
+    end
+  end
+
   // Core side
 
   logic req_c;
@@ -439,8 +446,6 @@
       c_wdata <= '0;
       c_strb <= '0;
       ack_c <= 1'b0;
-      resp_rdata <= '0;
-      resp_err <= 1'b1;
       dbg_req <= 1'b0;
       dbg_sel <= 1'b0;
       dbg_addr <= '0;
@@ -462,8 +467,6 @@
 
         C_DECODE: begin
           if ((c_sram_dbg || c_sram_result) && mbist_busy) begin
-            resp_rdata <= '0;
-            resp_err <= 1'b1;
             ack_c <= 1'b1;
             cstate <= C_HOLD;
           end else if (c_sram_dbg) begin
@@ -481,21 +484,15 @@
         end
 
         C_READ: begin
-          resp_rdata <= c_write ? 32'd0 : read_value;
-          resp_err <= 1'b0;
           ack_c <= 1'b1;
           cstate <= C_HOLD;
         end
 
         C_SRAM: begin
           if (dbg_ack) begin
-            resp_rdata <= dbg_refused ? 32'd0 : dbg_data;
-            resp_err <= dbg_refused;
             ack_c <= 1'b1;
             cstate <= C_HOLD;
           end else if (result_dbg_ack) begin
-            resp_rdata <= result_dbg_data;
-            resp_err <= 1'b0;
             ack_c <= 1'b1;
             cstate <= C_HOLD;
           end
@@ -511,6 +508,48 @@
     end
   end
 
+  // Held response. The pclk side takes it on the synchronized acknowledge, which rst_n can clear only after it has
+  // been seen, so the response has no reset: it is loaded with ack_c and stays until the next access.
+  logic        resp_load;
+  logic [31:0] resp_rdata_next;
+  logic        resp_err_next;
+
+  always_comb begin
+    resp_load = 1'b0;
+    resp_rdata_next = '0;
+    resp_err_next = 1'b1;
+    case (cstate)
+      C_DECODE: begin
+        resp_load = (c_sram_dbg || c_sram_result) && mbist_busy;
+      end
+      C_READ: begin
+        resp_load = 1'b1;
+        resp_rdata_next = c_write ? 32'd0 : read_value;
+        resp_err_next = 1'b0;
+      end
+      C_SRAM: begin
+        if (dbg_ack) begin
+          resp_load = 1'b1;
+          resp_rdata_next = dbg_refused ? 32'd0 : dbg_data;
+          resp_err_next = dbg_refused;
+        end else if (result_dbg_ack) begin
+          resp_load = 1'b1;
+          resp_rdata_next = result_dbg_data;
+          resp_err_next = 1'b0;
+        end
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (resp_load) begin
+      resp_rdata <= resp_rdata_next;
+      resp_err <= resp_err_next;
+    end
+  end
+
   // Register writes
   logic config_write;
   logic config_clk;
--- rtl/cs_chan_est.sv
+++ rtl/cs_chan_est.sv
@@ -1,7 +1,8 @@
-// In estimate mode we take one PSS bin per cycle from the FFT buffer, remove the PSS sign, scale it to 8 bits and
-// pack two elements to a word of the channel SRAM. In combine mode every element has a slot of three cycles (read
-// Y, read U, write U of the element two slots back), and conj(H) Y goes through the shared multiplier with the
-// rounding shift sh + 2.
+// In estimate mode we take one PSS bin per cycle from the FFT buffer, remove the PSS sign and write the mean of
+// each group of eight elements, scaled to 8 bits, to one word of the channel SRAM. The mean suppresses another
+// cell's PSS, which changes sign from element to element once our sign is removed, while a slowly varying channel
+// passes. In combine mode every element has a slot of three cycles (read Y, read U, write U of the element two
+// slots back), and conj(H) Y goes through the shared multiplier with the rounding shift sh + 2.
 module cs_chan_est (
   input  logic        clk,
   input  logic        rst_n,
@@ -41,15 +42,14 @@
   input  logic [34:0] mul_out_q
 );
 
-  function automatic logic [7:0] scale8(input logic signed [16:0] value, input logic [2:0] amount);
-    logic signed [17:0] offset;
-    logic signed [17:0] scaled;
+  // The sum arrives with its rounding offset already added
+  function automatic logic [7:0] mean8(input logic signed [19:0] value, input logic [2:0] amount);
+    logic signed [19:0] scaled;
     logic [7:0]         result;
-    offset = (amount == 3'd0) ? 18'sd0 : (18'sd1 <<< (amount - 3'd1));
-    scaled = (18'(value) + offset) >>> amount;
-    if (scaled > 18'sd127) begin
+    scaled = value >>> (4'(amount) + 4'd3);
+    if (scaled > 20'sd127) begin
       result = 8'h7f;
-    end else if (scaled < -18'sd128) begin
+    end else if (scaled < -20'sd128) begin
       result = 8'h80;
     end else begin
       result = scaled[7:0];
@@ -111,16 +111,19 @@
     end
   end
 
-  // Estimate mode, element n read in slot n and scaled two cycles later
+  // Estimate mode, element n read in slot n and summed two cycles later
   logic       estimate_read;
   logic [1:0] estimate_valid;
   logic [6:0] element;
   logic [7:0] h_i;
   logic [7:0] h_q;
-  logic [15:0] even_element;
-  logic        pair_write;
-  logic [31:0] pair_word;
-  logic [5:0]  pair_index;
+  logic signed [19:0] sum_i;
+  logic signed [19:0] sum_q;
+  logic signed [19:0] total_i;
+  logic signed [19:0] total_q;
+  logic        group_write;
+  logic [31:0] group_word;
+  logic [3:0]  group_index;
 
   assign estimate_read = active && !mode_combine && (slot < 8'd128);
   assign pss_load = start && !active;
@@ -140,9 +143,13 @@
     end
   end
 
+  // A group's sum starts from the rounding offset 2^(sh + 2), to keep an adder off the path to the word. Element
+  // 127 is left out, and group 15 is divided by 8 all the same.
   always_comb begin
     logic signed [16:0] bin_i;
     logic signed [16:0] bin_q;
+    logic signed [19:0] base_i;
+    logic signed [19:0] base_q;
     bin_i = 17'(signed'(fft_rdata[31:16]));
     bin_q = 17'(signed'(fft_rdata[15:0]));
     if (pss_bit) begin
@@ -150,28 +157,39 @@
       bin_q = -bin_q;
     end
     if (element == 7'd127) begin
-      h_i = '0;
-      h_q = '0;
+      bin_i = '0;
+      bin_q = '0;
+    end
+    if (element[2:0] == 3'd0) begin
+      base_i = 20'sd4 <<< shift;
+      base_q = 20'sd4 <<< shift;
     end else begin
-      h_i = scale8(bin_i, shift);
-      h_q = scale8(bin_q, shift);
+      base_i = sum_i;
+      base_q = sum_q;
     end
+    total_i = base_i + 20'(bin_i);
+    total_q = base_q + 20'(bin_q);
+    h_i = mean8(total_i, shift);
+    h_q = mean8(total_q, shift);
   end
 
+  // Both halves of the word hold the group's value
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      even_element <= '0;
-      pair_write <= 1'b0;
-      pair_word <= '0;
-      pair_index <= '0;
+      sum_i <= '0;
+      sum_q <= '0;
+      group_write <= 1'b0;
+      group_word <= '0;
+      group_index <= '0;
     end else begin
-      pair_write <= estimate_valid[1] && element[0];
-      if (estimate_valid[1] && !element[0]) begin
-        even_element <= {h_i, h_q};
+      group_write <= estimate_valid[1] && (element[2:0] == 3'd7);
+      if (estimate_valid[1]) begin
+        sum_i <= total_i;
+        sum_q <= total_q;
       end
-      if (estimate_valid[1] && element[0]) begin
-        pair_word <= {h_i, h_q, even_element};
-        pair_index <= element[6:1];
+      if (estimate_valid[1] && (element[2:0] == 3'd7)) begin
+        group_word <= {h_i, h_q, h_i, h_q};
+        group_index <= element[6:3];
       end
     end
   end
@@ -223,15 +241,15 @@
     end
   end
 
-  // Multiplier operands, conj(H) times Y
-  logic [15:0] channel_half;
+  // Multiplier operands, conj(H) times Y. Element 127 takes H = 0, so its U stays 0.
+  logic [15:0] weight;
 
-  assign channel_half = combine_element[0] ? chan_rdata[31:16] : chan_rdata[15:0];
+  assign weight = (combine_element == 7'd127) ? 16'd0 : chan_rdata[15:0];
   assign mul_valid = combine_active && (slot_phase == 2'd2) && (slot < 8'd128);
   assign mul_x_i = mul_valid ? 17'(signed'(fft_rdata[31:16])) : '0;
   assign mul_x_q = mul_valid ? 17'(signed'(fft_rdata[15:0])) : '0;
-  assign mul_w_i = mul_valid ? 17'(signed'(channel_half[15:8])) : '0;
-  assign mul_w_q = mul_valid ? -17'(signed'(channel_half[7:0])) : '0;
+  assign mul_w_i = mul_valid ? 17'(signed'(weight[15:8])) : '0;
+  assign mul_w_q = mul_valid ? -17'(signed'(weight[7:0])) : '0;
   assign mul_shift = mul_valid ? {1'b0, shift} + 4'd2 : '0;
 
   // SRAM ports
@@ -251,11 +269,11 @@
       fft_ren = 1'b1;
       fft_addr = {1'b0, slot[6:0] ^ 7'd64};
     end
-    if (pair_write) begin
+    if (group_write) begin
       chan_men = 1'b1;
       chan_wen = 1'b1;
-      chan_addr = {antenna, pair_index};
-      chan_din = pair_word;
+      chan_addr = {antenna, 2'b00, group_index};
+      chan_din = group_word;
     end
     if (combine_active) begin
       case (slot_phase)
@@ -265,7 +283,7 @@
           fft_addr = {1'b0, combine_element ^ 7'd64};
           chan_men = (slot < 8'd128);
           chan_ren = (slot < 8'd128);
-          chan_addr = {antenna, combine_element[6:1]};
+          chan_addr = {antenna, 2'b00, combine_element[6:3]};
         end
         2'd1: begin
           fft_men = (slot < 8'd128) && !first_antenna;
--- rtl/cs_fine_timing.sv
+++ rtl/cs_fine_timing.sv
@@ -1,7 +1,9 @@
-// Fine timing: three-point interpolation of a listed peak.
-// We form a = m_plus - m_minus and b = 2 metric - m_minus - m_plus and find
-// min(floor(8|a| / |b|), 8) by restoring division, one quotient bit per
-// cycle. The sign is applied last, which gives truncation toward zero.
+// Fine timing: the offset of a listed peak in 1/16 sample from its two neighbours.
+// For a main lobe close to sinc^2, the difference between the larger neighbour and the smaller one, taken against
+// the peak, gives the offset, and a floor that other cells lay under both neighbours cancels in it. We find the
+// largest q (0 to 8) with 1024 (side - other) >= C_q metric, one test per cycle in the order of a binary search that
+// starts with the clamp at 8, and give it the larger neighbour's sign. Each C_q (8, 24, 48, 80, 136, 256, 384, 640)
+// is a sum of at most two powers of two, which makes each test a shift-and-add.
 module cs_fine_timing
   import cs_pkg::*;
 (
@@ -17,9 +19,7 @@
   output logic [4:0]           frac
 );
 
-  localparam int DIFF_W = CMETRIC_W + 1;
-  localparam int CURV_W = CMETRIC_W + 2;
-  localparam int REM_W = CMETRIC_W + 4;
+  localparam int SCALED_W = CMETRIC_W + 10;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -30,34 +30,71 @@
 
   state_t state;
 
-  logic signed [DIFF_W-1:0] slope;
-  logic signed [CURV_W-1:0] curvature;
-  logic                     negative;
-  logic                     zero;
-  logic [REM_W-1:0]         remainder;
-  logic [REM_W-1:0]         divisor;
-  logic [3:0]               quotient;
-  logic [1:0]               step;
-
-  logic [DIFF_W-1:0] slope_size;
-  logic [CURV_W-1:0] curvature_size;
-  logic [REM_W-1:0]  difference;
-  logic              fits;
-
-  assign slope_size = slope[DIFF_W-1] ? -slope : slope;
-  assign curvature_size = curvature[CURV_W-1] ? -curvature : curvature;
-  assign difference = remainder - divisor;
-  assign fits = remainder >= divisor;
+  logic [CMETRIC_W-1:0] peak;
+  logic [CMETRIC_W-1:0] minus;
+  logic [CMETRIC_W-1:0] plus;
+  logic [CMETRIC_W-1:0] side;
+  logic                 negative;
+  logic                 equal;
+  logic [3:0]           quotient;
+  logic [1:0]           step;
+
+  logic [3:0]          trial;
+  logic [SCALED_W-1:0] scaled_first;
+  logic [SCALED_W-1:0] scaled_second;
+  logic [SCALED_W+1:0] margin;
+  logic                fits;
+
+  assign trial = quotient | (4'd1 << step);
+
+  // C_q metric for q = 1..8 (8, 24, 48, 80, 136, 256, 384, 640) as two shifted copies of the metric
+  always_comb begin
+    logic [SCALED_W-1:0] wide;
+    wide = SCALED_W'(peak);
+    scaled_second = '0;
+    case (trial)
+      4'd1: scaled_first = wide << 3;
+      4'd2: begin
+        scaled_first = wide << 4;
+        scaled_second = wide << 3;
+      end
+      4'd3: begin
+        scaled_first = wide << 5;
+        scaled_second = wide << 4;
+      end
+      4'd4: begin
+        scaled_first = wide << 6;
+        scaled_second = wide << 4;
+      end
+      4'd5: begin
+        scaled_first = wide << 7;
+        scaled_second = wide << 3;
+      end
+      4'd6: scaled_first = wide << 8;
+      4'd7: begin
+        scaled_first = wide << 8;
+        scaled_second = wide << 7;
+      end
+      default: begin
+        scaled_first = wide << 9;
+        scaled_second = wide << 7;
+      end
+    endcase
+  end
+
+  // Written as one three-operand difference to get a carry-save stage and a single carry chain
+  assign margin = {2'b0, side, 10'b0} - {2'b0, scaled_first} - {2'b0, scaled_second};
+  assign fits = !margin[SCALED_W+1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
-      slope <= '0;
-      curvature <= '0;
+      peak <= '0;
+      minus <= '0;
+      plus <= '0;
+      side <= '0;
       negative <= 1'b0;
-      zero <= 1'b0;
-      remainder <= '0;
-      divisor <= '0;
+      equal <= 1'b0;
       quotient <= '0;
       step <= '0;
       done <= 1'b0;
@@ -67,30 +104,28 @@
       case (state)
         IDLE: begin
           if (start) begin
-            slope <= DIFF_W'(m_plus) - DIFF_W'(m_minus);
-            curvature <= (CURV_W'(metric) << 1) - CURV_W'(m_minus) - CURV_W'(m_plus);
+            peak <= metric;
+            minus <= m_minus;
+            plus <= m_plus;
             state <= MAGNITUDE;
           end
         end
 
-        // Operands as magnitudes, divisor aligned for the clamp test
+        // Difference of the neighbours and the larger one's sign
         MAGNITUDE: begin
-          negative <= slope[DIFF_W-1] ^ curvature[CURV_W-1];
-          zero <= (curvature == '0);
-          remainder <= REM_W'(slope_size) << 3;
-          divisor <= REM_W'(curvature_size) << 3;
+          negative <= minus > plus;
+          equal <= (minus == plus);
+          side <= (minus > plus) ? minus - plus : plus - minus;
           quotient <= '0;
           step <= 2'd3;
           state <= DIVIDE;
         end
 
-        // Quotient bit 3 means a result of 8 or more, so we stop there
+        // The first step tests q = 8 and stops there when it passes, the others set bits 2 to 0
         DIVIDE: begin
           if (fits) begin
-            remainder <= difference;
-            quotient[step] <= 1'b1;
+            quotient <= trial;
           end
-          divisor <= divisor >> 1;
           step <= step - 2'd1;
           if ((step == 2'd0) | ((step == 2'd3) & fits)) begin
             state <= FINISH;
@@ -99,7 +134,7 @@
 
         FINISH: begin
           done <= 1'b1;
-          if (zero) begin
+          if (equal) begin
             frac <= '0;
           end else if (negative) begin
             frac <= -5'(quotient);
--- rtl/cs_mbist_ctrl.sv
+++ rtl/cs_mbist_ctrl.sv
@@ -37,10 +37,14 @@
   // by bit, and this order makes every capture that shows done also show the final fail bits.
   localparam logic [2:0] SETTLE_LAST = 3'd7;
 
-  // TAP request
-  logic tap_request;
-  logic tap_request_seen;
-  logic tap_start;
+  // TAP request. The TAP holds its request through a core reset, so a start is taken only once the synchronizer
+  // shows the real level and that level has been low. A request left over from the reset is still acknowledged, so
+  // the TAP drops it, and runs nothing.
+  logic       tap_request;
+  logic       tap_request_seen;
+  logic [1:0] tap_settle;
+  logic       tap_armed;
+  logic       tap_start;
 
   cs_sync u_tap_sync (
     .clk   (clk),
@@ -52,12 +56,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tap_request_seen <= 1'b0;
+      tap_settle <= '0;
+      tap_armed <= 1'b0;
     end else begin
       tap_request_seen <= tap_request;
+      tap_settle <= {tap_settle[0], 1'b1};
+      if (tap_settle[1] && !tap_request) begin
+        tap_armed <= 1'b1;
+      end
     end
   end
 
-  assign tap_start = tap_request && !tap_request_seen;
+  assign tap_start = tap_armed && tap_request && !tap_request_seen;
   assign tap_start_ack = tap_request;
 
   // Partition status at the spine
--- rtl/cs_peak.sv
+++ rtl/cs_peak.sv
@@ -654,7 +654,7 @@
   logic [4:0] timing_frac;
 
   // The next entry's operands are registered in the cycle before its start, so the copy's read
-  // multiplexer does not feed the interpolation's subtractions
+  // multiplexer does not feed the interpolation's comparisons
   metric_t    timing_metric;
   metric_t    timing_minus;
   metric_t    timing_plus;
--- rtl/cs_readback.sv
+++ rtl/cs_readback.sv
@@ -561,6 +561,7 @@
   logic [23:0] period;
   logic [23:0] distance;
   logic [23:0] lead_distance;
+  logic        lead_short;
   logic [27:0] dividend;
   logic [23:0] divisor;
   logic [23:0] remainder;
@@ -822,8 +823,8 @@
   logic        need_plus;
   logic        pick_pending;
   logic [3:0]  pick_offset;
-  logic [37:0] fraction_numerator;
-  logic [36:0] fraction_denominator;
+  logic [33:0] fraction_side;
+  logic        fraction_equal;
   logic        fraction_negative;
   logic [3:0]  fraction_magnitude;
   logic [1:0]  fraction_step;
@@ -858,18 +859,61 @@
   logic [23:0]        carrier_hundred;
   logic [24:0]        divide_trial;
   logic [33:0]        metric_total;
-  logic signed [38:0] fraction_difference;
-  logic [40:0]        fraction_trial;
+  logic [3:0]         fraction_trial;
+  logic               fraction_fits;
   logic [3:0]         level_bits;
 
   assign carrier_hundred = {2'b0, cfg_carrier_mhz, 6'b0} + {3'b0, cfg_carrier_mhz, 5'b0}
                          + {6'b0, cfg_carrier_mhz, 2'b0};
   assign divide_trial = {remainder, dividend[27]};
   assign metric_total = metric_sum + mul_out_i[33:0];
-  assign fraction_difference = 39'(signed'({1'b0, plus_metric})) - 39'(signed'({1'b0, minus_metric}));
-  assign fraction_trial = {3'b0, fraction_denominator, 1'b0} << (2'd3 - fraction_step);
+  assign fraction_trial = fraction_magnitude | (4'd1 << (2'd3 - fraction_step));
   assign level_bits = 4'(leading_one({20'b0, level_max})) + 4'(level_max != 14'd0);
 
+  // C_q M for q = 1..8 (8, 24, 48, 80, 136, 256, 384, 640) as two shifted copies of M
+  logic [43:0] scaled_first;
+  logic [43:0] scaled_second;
+  logic [45:0] fraction_margin;
+
+  always_comb begin
+    logic [43:0] wide;
+    wide = 44'(best_metric);
+    scaled_second = '0;
+    case (fraction_trial)
+      4'd1: scaled_first = wide << 3;
+      4'd2: begin
+        scaled_first = wide << 4;
+        scaled_second = wide << 3;
+      end
+      4'd3: begin
+        scaled_first = wide << 5;
+        scaled_second = wide << 4;
+      end
+      4'd4: begin
+        scaled_first = wide << 6;
+        scaled_second = wide << 4;
+      end
+      4'd5: begin
+        scaled_first = wide << 7;
+        scaled_second = wide << 3;
+      end
+      4'd6: scaled_first = wide << 8;
+      4'd7: begin
+        scaled_first = wide << 8;
+        scaled_second = wide << 7;
+      end
+      default: begin
+        scaled_first = wide << 9;
+        scaled_second = wide << 7;
+      end
+    endcase
+  end
+
+  // The test 1024 (side - other) >= C_q M is written as one three-operand difference, which synthesis maps to a
+  // carry-save stage and a single carry chain rather than an adder followed by a comparator
+  assign fraction_margin = {2'b0, fraction_side, 10'b0} - {2'b0, scaled_first} - {2'b0, scaled_second};
+  assign fraction_fits = !fraction_margin[45];
+
   // Sequencer
   logic [3:0]  offset_index;
   logic [7:0]  step_count;
@@ -994,6 +1038,7 @@
       cand_done <= 1'b0;
       elapsed <= '0;
       lead_distance <= '0;
+      lead_short <= 1'b0;
       dividend <= '0;
       divisor <= '0;
       remainder <= '0;
@@ -1026,8 +1071,8 @@
       pick_pending <= 1'b0;
       pick_offset <= '0;
       step_count <= '0;
-      fraction_numerator <= '0;
-      fraction_denominator <= '0;
+      fraction_side <= '0;
+      fraction_equal <= 1'b0;
       fraction_negative <= 1'b0;
       fraction_magnitude <= '0;
       fraction_step <= '0;
@@ -1096,10 +1141,11 @@
             job_hyp <= 3'd2;
             job_pci <= pending_pci;
             job_freq <= pending_freq;
-            last_ident <= 1'b0;
+            // A skip does not count as the tracker's turn
             if (pending_late) begin
               state <= S_SKIP;
             end else begin
+              last_ident <= 1'b0;
               predicted <= pending_pos;
               state <= S_POSITION;
             end
@@ -1169,18 +1215,29 @@
           end
         end
 
+        // A correction that moves the burst earlier must leave the corrected position itself the lead ahead of
+        // the take, so that the rings write every sample that the step reads after the take
         S_POSITION: begin
           if (!job_track && !hyp_zero && (cfg_carrier_mhz != 16'd0)) begin
             predicted <= hyp_negative ? (position_base + dividend[23:0]) : (position_base - dividend[23:0]);
           end
+          lead_short <= !hyp_zero && !hyp_negative && (cfg_carrier_mhz != 16'd0)
+                        && (signed'(lead_distance - dividend[23:0]) < signed'(LEAD));
           state <= S_ARM;
         end
 
+        // A short lead moves on to the next burst and computes its correction again
         S_ARM: begin
-          cap_arm <= 1'b1;
-          cap_count <= predicted + 24'd456;
-          step_count <= '0;
-          state <= S_FROZEN;
+          if (lead_short) begin
+            lead_distance <= lead_distance + period;
+            elapsed <= elapsed + {2'b0, period};
+            state <= S_DIVIDE_SETUP;
+          end else begin
+            cap_arm <= 1'b1;
+            cap_count <= predicted + 24'd456;
+            step_count <= '0;
+            state <= S_FROZEN;
+          end
         end
 
         S_FROZEN: begin
@@ -1238,9 +1295,10 @@
         // One cycle more after the last offset, for its pick
         S_FRAC_SETUP: begin
           if (!pick_pending) begin
-            fraction_negative <= fraction_difference[38];
-            fraction_numerator <= fraction_difference[38] ? 38'(-fraction_difference) << 4 : 38'(fraction_difference) << 4;
-            fraction_denominator <= 37'({best_metric, 1'b0}) - 37'(minus_metric) - 37'(plus_metric);
+            fraction_negative <= minus_metric > plus_metric;
+            fraction_equal <= (minus_metric == plus_metric);
+            fraction_side <= (minus_metric > plus_metric) ? minus_metric - plus_metric
+                                                          : plus_metric - minus_metric;
             fraction_magnitude <= '0;
             fraction_step <= '0;
             found_pos <= predicted - 24'd4 + 24'(best_offset);
@@ -1248,23 +1306,22 @@
           end
         end
 
+        // One test of q per cycle, the clamp at 8 first and then bits 2 to 0
         S_FRAC: begin
           fraction_step <= fraction_step + 2'd1;
-          // The numerator register holds the remainder from the first step on
           if (fraction_step == 2'd0) begin
-            if ((best_offset == 4'd0) || (best_offset == 4'd8) || (fraction_denominator == '0)) begin
+            if ((best_offset == 4'd0) || (best_offset == 4'd8) || fraction_equal) begin
               fraction_magnitude <= '0;
               fraction_step <= 2'd0;
               state <= S_P1B_READ;
-            end else if ({3'b0, fraction_numerator} >= fraction_trial) begin
+            end else if (fraction_fits) begin
               fraction_magnitude <= 4'd8;
               fraction_step <= 2'd0;
               state <= S_P1B_READ;
             end
           end else begin
-            if ({3'b0, fraction_numerator} >= fraction_trial) begin
-              fraction_numerator <= 38'({3'b0, fraction_numerator} - fraction_trial);
-              fraction_magnitude <= fraction_magnitude | (4'd1 << (2'd3 - fraction_step));
+            if (fraction_fits) begin
+              fraction_magnitude <= fraction_trial;
             end
             if (fraction_step == 2'd3) begin
               state <= S_P1B_READ;
