// Squared magnitude of the five hypothesis totals and the metric record of each position.
// The 12-bit magnitudes are squared in two halves of six bits, so that each register stage holds
// only small products or one adder tree. Sequence and position are attached at the ends.
module cs_metric
  import cs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clear,
  input  logic                                 batch_start,
  input  logic [SCOUNT_W-1:0]                  batch_p0,
  input  logic                                 total_valid,
  input  logic [$clog2(LANES)-1:0]             total_lane,
  input  logic [HYPS-1:0][1:0][ACC_W-1:0]      total,
  output logic                                 rec_valid,
  output logic                                 rec_last,
  output logic [SCOUNT_W-1:0]                  rec_pos,
  output logic [1:0]                           rec_seq,
  output logic [HYPS*METRIC_W-1:0]             rec_value
);

  localparam int LANE_W = $clog2(LANES);
  localparam int MAG_W = ACC_W - 1;
  localparam int HALF_W = MAG_W / 2;
  localparam int SUM_W = 2 * MAG_W + 1;
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);

  // A square is held without its bit 1, which is always 0
  function automatic logic [2*HALF_W-2:0] held_square(input logic [HALF_W-1:0] root);
    logic [2*HALF_W-1:0] wide_root;
    wide_root = {{HALF_W{1'b0}}, root};
    return {(2*HALF_W-2)'((wide_root * wide_root) >> 2), root[0]};
  endfunction

  function automatic logic [2*HALF_W-1:0] add_bit1(input logic [2*HALF_W-2:0] held);
    return {held[2*HALF_W-2:1], 1'b0, held[0]};
  endfunction

  // Sequence of each record
  logic [1:0] seq_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_count <= '0;
    end else if (clear || batch_start) begin
      seq_count <= '0;
    end else if (total_valid && (total_lane == LAST_LANE)) begin
      seq_count <= seq_count + 1'b1;
    end
  end

  // Stage 1: magnitudes
  logic mag_clk;
  logic mag_valid;
  logic mag_last;
  logic [1:0] mag_seq;
  logic [LANE_W-1:0] mag_lane;
  logic [HYPS-1:0][1:0][MAG_W-1:0] mag;

  cs_clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (mag_clk)
  );

  always_ff @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_last <= 1'b0;
      mag_seq <= '0;
      mag_lane <= '0;
      mag <= '0;
    end else begin
      mag_last <= (total_lane == LAST_LANE) && (seq_count == 2'd2);
      mag_seq <= seq_count;
      mag_lane <= total_lane;
      for (int h = 0; h < HYPS; h++) begin
        for (int c = 0; c < 2; c++) begin
          if (total[h][c][ACC_W-1]) begin
            mag[h][c] <= MAG_W'(-total[h][c]);
          end else begin
            mag[h][c] <= MAG_W'(total[h][c]);
          end
        end
      end
    end
  end

  // Stage 2: half-width products
  logic part_clk;
  logic part_valid;
  logic part_last;
  logic [1:0] part_seq;
  logic [LANE_W-1:0] part_lane;
  logic [HYPS-1:0][1:0][2*HALF_W-2:0] high_high;
  logic [HYPS-1:0][1:0][2*HALF_W-1:0] high_low;
  logic [HYPS-1:0][1:0][2*HALF_W-2:0] low_low;

  cs_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (mag_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_last <= 1'b0;
      part_seq <= '0;
      part_lane <= '0;
      high_high <= '0;
      high_low <= '0;
      low_low <= '0;
    end else begin
      part_last <= mag_last;
      part_seq <= mag_seq;
      part_lane <= mag_lane;
      for (int h = 0; h < HYPS; h++) begin
        for (int c = 0; c < 2; c++) begin
          high_high[h][c] <= held_square(mag[h][c][MAG_W-1:HALF_W]);
          high_low[h][c] <= mag[h][c][MAG_W-1:HALF_W] * mag[h][c][HALF_W-1:0];
          low_low[h][c] <= held_square(mag[h][c][HALF_W-1:0]);
        end
      end
    end
  end

  // Stage 3: sum of squares
  logic power_clk;
  logic power_valid;
  logic power_last;
  logic [1:0] power_seq;
  logic [LANE_W-1:0] power_lane;
  logic [HYPS-1:0][SUM_W-1:0] power;

  cs_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_last <= 1'b0;
      power_seq <= '0;
      power_lane <= '0;
      power <= '0;
    end else begin
      power_last <= part_last;
      power_seq <= part_seq;
      power_lane <= part_lane;
      for (int h = 0; h < HYPS; h++) begin
        power[h] <= (SUM_W'(add_bit1(high_high[h][0])) << (2 * HALF_W))
                  + (SUM_W'(add_bit1(high_high[h][1])) << (2 * HALF_W))
                  + (SUM_W'(high_low[h][0]) << (HALF_W + 1))
                  + (SUM_W'(high_low[h][1]) << (HALF_W + 1))
                  + SUM_W'(add_bit1(low_low[h][0]))
                  + SUM_W'(add_bit1(low_low[h][1]));
      end
    end
  end

  // Stage 4: scaled metric and record tags
  // No saturation is needed, because a segment sum is at most 256 in magnitude and a total at
  // most 2056, so the scaled power stays below 16,512.
  logic rec_clk;

  cs_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_last <= 1'b0;
      rec_pos <= '0;
      rec_seq <= '0;
      rec_value <= '0;
    end else begin
      rec_last <= power_last;
      rec_pos <= batch_p0 + SCOUNT_W'(power_lane);
      rec_seq <= power_seq;
      for (int h = 0; h < HYPS; h++) begin
        rec_value[h*METRIC_W +: METRIC_W] <= power[h][8 +: METRIC_W];
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      part_valid <= 1'b0;
      power_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      mag_valid <= total_valid && !clear;
      part_valid <= mag_valid && !clear;
      power_valid <= part_valid && !clear;
      rec_valid <= power_valid && !clear;
    end
  end

endmodule
