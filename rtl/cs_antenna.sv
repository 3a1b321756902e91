// Antenna partition: PSS correlator with five frequency hypotheses and the sample ring.
// Every data and control port is registered next to its pin. The quantized stream feeds the
// history and its lanes, whose segment sums go through the rotator to the metric stream. The
// full-resolution samples go to the ring, which the top freezes and reads back for the
// secondary step. The ring SRAMs have their own March test engine.
module cs_antenna
  import cs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [PART_SCAN-1:0]          scan_in,
  output logic [PART_SCAN-1:0]          scan_out,
  input  logic [SAMPLE_W-1:0]           sample_iq,
  input  logic                          sample_strobe,
  input  logic                          cfg_search_en,
  input  logic [3:0]                    cfg_qshift,
  input  logic                          cfg_clear,
  output logic                          metric_valid,
  output logic [SCOUNT_W-1:0]           metric_pos,
  output logic [1:0]                    metric_seq,
  output logic [HYPS*METRIC_W-1:0]      metric_value,
  output logic                          metric_busy,
  output logic                          metric_overrun,
  input  logic                          cap_arm,
  input  logic [SCOUNT_W-1:0]           cap_count,
  input  logic                          cap_release,
  output logic                          cap_frozen,
  input  logic                          rb_req,
  input  logic [8:0]                    rb_addr,
  output logic                          rb_valid,
  output logic [31:0]                   rb_data,
  input  logic                          mbist_start,
  output logic                          mbist_busy,
  output logic                          mbist_done,
  output logic [1:0]                    mbist_fail
);

  localparam int LANE_GROUPS = (LANES + 3) / 4;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Partition reset
  logic core_rst_n;

  cs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Input port registers
  logic [SAMPLE_W-1:0] sample_iq_q;
  logic sample_strobe_q;
  logic search_en_q;
  logic [3:0] qshift_q;
  logic clear_q;
  logic cap_arm_q;
  logic [SCOUNT_W-1:0] cap_count_q;
  logic cap_release_q;
  logic rb_req_q;
  logic [8:0] rb_addr_q;
  logic mbist_start_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_iq_q <= '0;
      sample_strobe_q <= 1'b0;
      search_en_q <= 1'b0;
      qshift_q <= '0;
      clear_q <= 1'b0;
      cap_arm_q <= 1'b0;
      cap_count_q <= '0;
      cap_release_q <= 1'b0;
      rb_req_q <= 1'b0;
      rb_addr_q <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      sample_iq_q <= sample_iq;
      sample_strobe_q <= sample_strobe;
      search_en_q <= cfg_search_en;
      qshift_q <= cfg_qshift;
      clear_q <= cfg_clear;
      cap_arm_q <= cap_arm;
      cap_count_q <= cap_count;
      cap_release_q <= cap_release;
      rb_req_q <= rb_req;
      rb_addr_q <= rb_addr;
      mbist_start_q <= mbist_start;
    end
  end

  // Counter and quantizer
  logic quant_valid;
  logic signed [QUANT_W-1:0] quant_i;
  logic signed [QUANT_W-1:0] quant_q;
  logic [SCOUNT_W-1:0] quant_count;
  logic [SAMPLE_W-1:0] ring_sample;

  cs_sample_in u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_iq     (sample_iq_q),
    .sample_strobe (sample_strobe_q),
    .qshift        (qshift_q),
    .quant_valid   (quant_valid),
    .quant_i       (quant_i),
    .quant_q       (quant_q),
    .quant_count   (quant_count),
    .ring_sample   (ring_sample)
  );

  // History and broadcast
  logic [LANE_GROUPS-1:0][2*QUANT_W-1:0] lane_sample;
  logic first_tag_valid;
  logic [6:0] first_tag_tap;
  logic first_tag_neg_re;
  logic first_tag_neg_im;
  logic [SCOUNT_W-1:0] batch_p0;
  logic batch_start;
  logic batch_done;
  logic busy;
  logic overrun;

  cs_history u_history (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (clear_q),
    .search_en   (search_en_q),
    .shift       (quant_valid),
    .shift_i     (quant_i),
    .shift_q     (quant_q),
    .shift_count (quant_count),
    .batch_done  (batch_done),
    .lane_sample (lane_sample),
    .tag_valid   (first_tag_valid),
    .tag_tap     (first_tag_tap),
    .tag_neg_re  (first_tag_neg_re),
    .tag_neg_im  (first_tag_neg_im),
    .batch_p0    (batch_p0),
    .batch_start (batch_start),
    .busy        (busy),
    .overrun     (overrun)
  );

  // Lanes, each one cycle behind the previous one in the tap sequence
  logic [LANES-1:0] tag_valid;
  logic [LANES-1:0][6:0] tag_tap;
  logic [LANES-1:0] tag_neg_re;
  logic [LANES-1:0] tag_neg_im;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0][2:0] lane_seg;
  logic [LANES-1:0][SEG_W-1:0] lane_sum_i;
  logic [LANES-1:0][SEG_W-1:0] lane_sum_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_valid <= '0;
      tag_tap <= '0;
      tag_neg_re <= '0;
      tag_neg_im <= '0;
    end else begin
      tag_valid <= {tag_valid[LANES-2:0], first_tag_valid} & {LANES{!clear_q}};
      tag_tap <= {tag_tap[LANES-2:0], first_tag_tap};
      tag_neg_re <= {tag_neg_re[LANES-2:0], first_tag_neg_re};
      tag_neg_im <= {tag_neg_im[LANES-2:0], first_tag_neg_im};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cs_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .clear      (clear_q),
      .sample     (lane_sample[i/4]),
      .tag_valid  (tag_valid[i]),
      .tag_tap    (tag_tap[i]),
      .tag_neg_re (tag_neg_re[i]),
      .tag_neg_im (tag_neg_im[i]),
      .done       (lane_done[i]),
      .done_seg   (lane_seg[i]),
      .sum_i      (lane_sum_i[i]),
      .sum_q      (lane_sum_q[i])
    );
  end

  // Rotation and accumulation
  logic total_valid;
  logic [$clog2(LANES)-1:0] total_lane;
  logic [HYPS-1:0][1:0][ACC_W-1:0] total;

  cs_rotator u_rotator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (clear_q),
    .active      (busy),
    .lane_done   (lane_done),
    .lane_seg    (lane_seg),
    .lane_sum_i  (lane_sum_i),
    .lane_sum_q  (lane_sum_q),
    .total_valid (total_valid),
    .total_lane  (total_lane),
    .total       (total)
  );

  // Metric records
  logic rec_valid;
  logic rec_last;
  logic [SCOUNT_W-1:0] rec_pos;
  logic [1:0] rec_seq;
  logic [HYPS*METRIC_W-1:0] rec_value;

  cs_metric u_metric (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (clear_q),
    .batch_start (batch_start),
    .batch_p0    (batch_p0),
    .total_valid (total_valid),
    .total_lane  (total_lane),
    .total       (total),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_pos     (rec_pos),
    .rec_seq     (rec_seq),
    .rec_value   (rec_value)
  );

  assign batch_done = rec_valid && rec_last;

  // Ring and its March test
  logic frozen;
  logic read_valid;
  logic [31:0] read_data;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [63:0] bist_dout;
  logic mbist_busy_int;
  logic mbist_done_int;
  logic [1:0] mbist_fail_int;

  cs_ring u_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (clear_q),
    .write_valid  (quant_valid),
    .write_count  (quant_count),
    .write_sample (ring_sample),
    .cap_arm      (cap_arm_q),
    .cap_count    (cap_count_q),
    .cap_release  (cap_release_q),
    .frozen       (frozen),
    .read_req     (rb_req_q),
    .read_addr    (rb_addr_q),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_dout    (bist_dout)
  );

  cs_mbist #(
    .N (2)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start_q),
    .busy      (mbist_busy_int),
    .done      (mbist_done_int),
    .fail      (mbist_fail_int),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (bist_dout)
  );

  // Output port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      metric_valid <= 1'b0;
      metric_pos <= '0;
      metric_seq <= '0;
      metric_value <= '0;
      metric_busy <= 1'b0;
      metric_overrun <= 1'b0;
      cap_frozen <= 1'b0;
      rb_valid <= 1'b0;
      rb_data <= '0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      metric_valid <= rec_valid;
      metric_pos <= rec_pos;
      metric_seq <= rec_seq;
      metric_value <= rec_value;
      metric_busy <= busy;
      metric_overrun <= overrun;
      cap_frozen <= frozen;
      rb_valid <= read_valid;
      rb_data <= read_data;
      mbist_busy <= mbist_busy_int;
      mbist_done <= mbist_done_int;
      mbist_fail <= mbist_fail_int;
    end
  end

endmodule
