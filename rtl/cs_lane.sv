// One correlator lane: 16-tap segment sums of one timing position
module cs_lane
  import cs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,
  input  logic [2*QUANT_W-1:0]      sample,
  input  logic                      tag_valid,
  input  logic [6:0]                tag_tap,
  input  logic                      tag_neg_re,
  input  logic                      tag_neg_im,
  output logic                      done,
  output logic [2:0]                done_seg,
  output logic signed [SEG_W-1:0]   sum_i,
  output logic signed [SEG_W-1:0]   sum_q
);

  localparam int TERM_W = QUANT_W + 2;

  // Product with the conjugate sign coefficient
  logic signed [TERM_W-1:0] a;
  logic signed [TERM_W-1:0] b;
  logic signed [TERM_W-1:0] a_re;
  logic signed [TERM_W-1:0] a_im;
  logic signed [TERM_W-1:0] b_re;
  logic signed [TERM_W-1:0] b_im;
  logic signed [TERM_W-1:0] term_i;
  logic signed [TERM_W-1:0] term_q;

  assign a = TERM_W'(signed'(sample[2*QUANT_W-1:QUANT_W]));
  assign b = TERM_W'(signed'(sample[QUANT_W-1:0]));
  assign a_re = tag_neg_re ? -a : a;
  assign a_im = tag_neg_im ? -a : a;
  assign b_re = tag_neg_re ? -b : b;
  assign b_im = tag_neg_im ? -b : b;
  assign term_i = a_re + b_im;
  assign term_q = b_re - a_im;

  // Segment accumulator
  logic acc_clk;
  logic first;
  logic last;

  assign first = (tag_tap[3:0] == 4'd0);
  assign last = (tag_tap[3:0] == 4'd15);

  cs_clock_gate u_gate (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (first) begin
      sum_i <= SEG_W'(term_i);
      sum_q <= SEG_W'(term_q);
    end else begin
      sum_i <= sum_i + SEG_W'(term_i);
      sum_q <= sum_q + SEG_W'(term_q);
    end
  end

  // In the cycle after a segment's last tap the tag holds the next tap, so the finished segment
  // is the one before it, also after tap 127.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= tag_valid && last && !clear;
    end
  end

  assign done_seg = tag_tap[6:4] - 1'b1;

endmodule
