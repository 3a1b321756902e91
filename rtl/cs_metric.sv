// Squared magnitude of the five hypothesis totals and the metric record of each position.
// The 12-bit magnitudes are squared in halves of six bits, with the cross product in two parts of
// three bits, so that each register stage holds only small products or one short adder tree. The
// squares keep their upper 16 bits and the carry out of their summed low bytes. Sequence and
// position are attached at the ends.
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

  // Stage 2: half-width products, the cross product in two parts of three bits
  logic part_clk;
  logic part_valid;
  logic part_last;
  logic [1:0] part_seq;
  logic [LANE_W-1:0] part_lane;
  logic [HYPS-1:0][1:0][2*HALF_W-2:0] high_high;
  logic [HYPS-1:0][1:0][HALF_W+2:0] high_upper;
  logic [HYPS-1:0][1:0][HALF_W+2:0] high_lower;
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
      high_upper <= '0;
      high_lower <= '0;
      low_low <= '0;
    end else begin
      part_last <= mag_last;
      part_seq <= mag_seq;
      part_lane <= mag_lane;
      for (int h = 0; h < HYPS; h++) begin
        for (int c = 0; c < 2; c++) begin
          high_high[h][c] <= held_square(mag[h][c][MAG_W-1:HALF_W]);
          high_upper[h][c] <= mag[h][c][MAG_W-1:HALF_W] * mag[h][c][HALF_W-1:3];
          high_lower[h][c] <= mag[h][c][MAG_W-1:HALF_W] * mag[h][c][2:0];
          low_low[h][c] <= held_square(mag[h][c][HALF_W-1:0]);
        end
      end
    end
  end

  // Stage 3: upper bytes of the squares and the carry out of the sum of their low bytes
  // The position is added in two halves too. batch_p0 stays put until the batch's last record
  // has left, so it is the same in both stages.
  logic square_clk;
  logic square_valid;
  logic square_last;
  logic [1:0] square_seq;
  logic [SCOUNT_W/2:0] square_pos;
  logic [HYPS-1:0][1:0][METRIC_W-1:0] square;
  logic [HYPS-1:0] square_carry;

  cs_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_last <= 1'b0;
      square_seq <= '0;
      square_pos <= '0;
      square <= '0;
      square_carry <= '0;
    end else begin
      square_last <= part_last;
      square_seq <= part_seq;
      square_pos <= (SCOUNT_W/2+1)'(batch_p0[SCOUNT_W/2-1:0]) + (SCOUNT_W/2+1)'(part_lane);
      for (int h = 0; h < HYPS; h++) begin
        logic [1:0][2*MAG_W-1:0] full;
        for (int c = 0; c < 2; c++) begin
          full[c] = ((2*MAG_W)'(add_bit1(high_high[h][c])) << (2 * HALF_W))
                  + ((2*MAG_W)'(high_upper[h][c]) << (HALF_W + 4))
                  + ((2*MAG_W)'(high_lower[h][c]) << (HALF_W + 1))
                  + (2*MAG_W)'(add_bit1(low_low[h][c]));
          square[h][c] <= full[c][8 +: METRIC_W];
        end
        square_carry[h] <= 1'((9'(full[0][7:0]) + 9'(full[1][7:0])) >> 8);
      end
    end
  end

  // Stage 4: scaled metric and record tags
  // No saturation is needed, because a segment sum is at most 256 in magnitude and a total at
  // most 2056, so the scaled power stays below 16,512.
  logic rec_clk;

  cs_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (square_valid),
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
      rec_last <= square_last;
      rec_pos <= {batch_p0[SCOUNT_W-1:SCOUNT_W/2] + (SCOUNT_W/2)'(square_pos[SCOUNT_W/2]),
                  square_pos[SCOUNT_W/2-1:0]};
      rec_seq <= square_seq;
      for (int h = 0; h < HYPS; h++) begin
        rec_value[h*METRIC_W +: METRIC_W] <= square[h][0] + square[h][1]
                                             + METRIC_W'(square_carry[h]);
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      part_valid <= 1'b0;
      square_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      mag_valid <= total_valid && !clear;
      part_valid <= mag_valid && !clear;
      square_valid <= part_valid && !clear;
      rec_valid <= square_valid && !clear;
    end
  end

endmodule
