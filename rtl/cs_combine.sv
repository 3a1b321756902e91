// Antenna combining of the partitions' metric streams
module cs_combine
  import cs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           metric_valid,
  input  logic [SCOUNT_W-1:0]            metric_pos,
  input  logic [1:0]                     metric_seq,
  input  logic [ANT*HYPS*METRIC_W-1:0]   metric_value,

  output logic                           comb_valid,
  output logic [SCOUNT_W-1:0]            comb_pos,
  output logic [1:0]                     comb_seq,
  output logic [HYPS*CMETRIC_W-1:0]      comb_value
);

  logic                         in_valid;
  logic [SCOUNT_W-1:0]          in_pos;
  logic [1:0]                   in_seq;
  logic [ANT*HYPS*METRIC_W-1:0] in_value;
  logic                         in_clk;
  logic                         out_clk;

  // Spine registers of the metric buses
  cs_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (metric_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= metric_valid;
    end
  end

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pos <= '0;
      in_seq <= '0;
      in_value <= '0;
    end else begin
      in_pos <= metric_pos;
      in_seq <= metric_seq;
      in_value <= metric_value;
    end
  end

  // Sum per hypothesis
  cs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= in_valid;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_pos <= '0;
      comb_seq <= '0;
    end else begin
      comb_pos <= in_pos;
      comb_seq <= in_seq;
    end
  end

  for (genvar h = 0; h < HYPS; h++) begin : g_hyp
    logic [CMETRIC_W-1:0] sum;

    always_comb begin
      sum = '0;
      for (int a = 0; a < ANT; a++) begin
        sum = sum + CMETRIC_W'(in_value[(a*HYPS+h)*METRIC_W +: METRIC_W]);
      end
    end

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        comb_value[h*CMETRIC_W +: CMETRIC_W] <= '0;
      end else begin
        comb_value[h*CMETRIC_W +: CMETRIC_W] <= sum;
      end
    end
  end

endmodule
