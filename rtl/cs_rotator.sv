// Rotates segment sums by the five frequency hypotheses and accumulates them per lane.
// Lanes finish their segments in turn, so each group of sixteen lanes shares one port, and one
// segment sum per port and cycle goes through constant multipliers in three register stages.
// Hypotheses h and 4-h use conjugate weights, so they share the same four products. Each port
// keeps the partial sums in a sixteen-entry ring that turns once per cycle, which brings a lane's
// partial sum back exactly when its next segment sum arrives, sixteen cycles later.
module cs_rotator
  import cs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    clear,
  input  logic                                    active,
  input  logic [LANES-1:0]                        lane_done,
  input  logic [LANES-1:0][2:0]                   lane_seg,
  input  logic [LANES-1:0][SEG_W-1:0]             lane_sum_i,
  input  logic [LANES-1:0][SEG_W-1:0]             lane_sum_q,
  output logic                                    total_valid,
  output logic [$clog2(LANES)-1:0]                total_lane,
  output logic [HYPS-1:0][1:0][ACC_W-1:0]         total
);

  localparam int PORTS = (LANES + 15) / 16;
  localparam int LANE_W = $clog2(LANES);
  localparam int PROD_W = SEG_W + 8;
  localparam int ROT_W = SEG_W + 1;
  localparam int RING = 16;

  // Weights 256 cos and -256 sin of the -20 kHz (pair 0) and -10 kHz (pair 1) hypotheses
  localparam int WEIGHT_C [2][8] = '{
    '{256, 222, 128, 0, -128, -222, -256, -222},
    '{256, 247, 222, 181, 128, 66, 0, -66}
  };
  localparam int WEIGHT_S [2][8] = '{
    '{0, 128, 222, 256, 222, 128, 0, -128},
    '{0, 66, 128, 181, 222, 247, 256, 247}
  };

  // Even weights are kept as their odd factor, so no register holds a constant zero
  typedef struct packed {
    logic signed [SEG_W-1:0] x1;
    logic signed [SEG_W+5:0] x33;
    logic signed [SEG_W+7:0] x181;
    logic signed [SEG_W+6:0] x111;
    logic signed [SEG_W+7:0] x247;
  } multiples_t;

  function automatic logic signed [PROD_W-1:0] magnitude(input multiples_t m, input int weight);
    int size;
    size = (weight < 0) ? -weight : weight;
    case (size)
      66: return PROD_W'(m.x33) <<< 1;
      128: return PROD_W'(m.x1) <<< 7;
      181: return PROD_W'(m.x181);
      222: return PROD_W'(m.x111) <<< 1;
      247: return PROD_W'(m.x247);
      256: return PROD_W'(m.x1) <<< 8;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [PROD_W:0] wide(input logic [PROD_W-1:0] x);
    return (PROD_W+1)'(signed'(x));
  endfunction

  // Sum of two complemented or plain products with their carries, rounded to the nearest
  function automatic logic signed [ROT_W-1:0] rounded_sum(
    input logic signed [PROD_W:0] x,
    input logic signed [PROD_W:0] y,
    input logic carry_x,
    input logic carry_y
  );
    logic signed [PROD_W:0] rounded;
    rounded = x + y + (PROD_W+1)'({carry_x}) + (PROD_W+1)'({carry_y}) + (PROD_W+1)'(128);
    return ROT_W'(rounded >>> 8);
  endfunction

  logic [PORTS-1:0] port_final;
  logic [PORTS-1:0][LANE_W-1:0] port_lane;
  logic [PORTS-1:0][HYPS-1:0][1:0][ACC_W-1:0] port_total;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int FIRST_LANE = 16 * p;
    localparam int LAST_LANE = (16 * p + 15 < LANES) ? 16 * p + 15 : LANES - 1;

    // Stage 0: the lane that finished a segment
    logic in_valid;
    logic [2:0] in_seg;
    logic [LANE_W-1:0] in_lane;
    logic signed [SEG_W-1:0] in_i;
    logic signed [SEG_W-1:0] in_q;

    logic any_done;
    logic [2:0] done_seg;
    logic [LANE_W-1:0] done_lane;
    logic [SEG_W-1:0] done_i;
    logic [SEG_W-1:0] done_q;

    always_comb begin
      any_done = 1'b0;
      done_seg = '0;
      done_lane = '0;
      done_i = '0;
      done_q = '0;
      for (int i = FIRST_LANE; i <= LAST_LANE; i++) begin
        any_done = any_done | lane_done[i];
        done_seg = done_seg | (lane_seg[i] & {3{lane_done[i]}});
        done_lane = done_lane | (LANE_W'(i) & {LANE_W{lane_done[i]}});
        done_i = done_i | (lane_sum_i[i] & {SEG_W{lane_done[i]}});
        done_q = done_q | (lane_sum_q[i] & {SEG_W{lane_done[i]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        in_seg <= '0;
        in_lane <= '0;
        in_i <= '0;
        in_q <= '0;
      end else begin
        in_valid <= any_done && !clear;
        in_seg <= done_seg;
        in_lane <= done_lane;
        in_i <= done_i;
        in_q <= done_q;
      end
    end

    // Stage 1: constant multiples
    logic mult_clk;
    logic mult_valid;
    logic [2:0] mult_seg;
    logic [LANE_W-1:0] mult_lane;
    multiples_t mult_i;
    multiples_t mult_q;

    cs_clock_gate u_mult_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (mult_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_valid <= 1'b0;
      end else begin
        mult_valid <= in_valid && !clear;
      end
    end

    always_ff @(posedge mult_clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_seg <= '0;
        mult_lane <= '0;
        mult_i <= '0;
        mult_q <= '0;
      end else begin
        mult_seg <= in_seg;
        mult_lane <= in_lane;
        mult_i.x1 <= in_i;
        mult_i.x33 <= (SEG_W+6)'(in_i * 33);
        mult_i.x181 <= (SEG_W+8)'(in_i * 181);
        mult_i.x111 <= (SEG_W+7)'(in_i * 111);
        mult_i.x247 <= (SEG_W+8)'(in_i * 247);
        mult_q.x1 <= in_q;
        mult_q.x33 <= (SEG_W+6)'(in_q * 33);
        mult_q.x181 <= (SEG_W+8)'(in_q * 181);
        mult_q.x111 <= (SEG_W+7)'(in_q * 111);
        mult_q.x247 <= (SEG_W+8)'(in_q * 247);
      end
    end

    // Stage 2: the four products of each hypothesis pair
    // A negative product is held as its ones' complement and a flag, and stage 3 adds the flag
    // back, so that no carry chain of a negation sits behind the weight choice.
    logic prod_clk;
    logic prod_valid;
    logic [2:0] prod_seg;
    logic [LANE_W-1:0] prod_lane;
    logic signed [SEG_W-1:0] prod_i;
    logic signed [SEG_W-1:0] prod_q;
    logic [1:0][PROD_W-1:0] prod_a;
    logic [1:0][PROD_W-1:0] prod_b;
    logic [1:0][PROD_W-1:0] prod_c;
    logic [1:0][PROD_W-1:0] prod_d;
    logic [1:0][PROD_W-1:0] next_a;
    logic [1:0][PROD_W-1:0] next_b;
    logic [1:0][PROD_W-1:0] next_c;
    logic [1:0][PROD_W-1:0] next_d;
    logic [1:0] prod_neg_c;
    logic [1:0] prod_neg_s;

    always_comb begin
      for (int pair = 0; pair < 2; pair++) begin
        logic signed [PROD_W-1:0] mag_a;
        logic signed [PROD_W-1:0] mag_b;
        logic signed [PROD_W-1:0] mag_c;
        logic signed [PROD_W-1:0] mag_d;
        logic neg_c;
        logic neg_s;
        mag_a = '0;
        mag_b = '0;
        mag_c = '0;
        mag_d = '0;
        neg_c = 1'b0;
        neg_s = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (mult_seg == 3'(s)) begin
            mag_a = magnitude(mult_i, WEIGHT_C[pair][s]);
            mag_b = magnitude(mult_q, WEIGHT_S[pair][s]);
            mag_c = magnitude(mult_i, WEIGHT_S[pair][s]);
            mag_d = magnitude(mult_q, WEIGHT_C[pair][s]);
            neg_c = (WEIGHT_C[pair][s] < 0);
            neg_s = (WEIGHT_S[pair][s] < 0);
          end
        end
        next_a[pair] = mag_a ^ {PROD_W{neg_c}};
        next_b[pair] = mag_b ^ {PROD_W{neg_s}};
        next_c[pair] = mag_c ^ {PROD_W{neg_s}};
        next_d[pair] = mag_d ^ {PROD_W{neg_c}};
      end
    end

    cs_clock_gate u_prod_gate (
      .clk         (clk),
      .enable      (mult_valid),
      .test_enable (scan_en),
      .gated_clk   (prod_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prod_valid <= 1'b0;
      end else begin
        prod_valid <= mult_valid && !clear;
      end
    end

    always_ff @(posedge prod_clk or negedge rst_n) begin
      if (!rst_n) begin
        prod_seg <= '0;
        prod_lane <= '0;
        prod_i <= '0;
        prod_q <= '0;
        prod_a <= '0;
        prod_b <= '0;
        prod_c <= '0;
        prod_d <= '0;
      end else begin
        prod_seg <= mult_seg;
        prod_lane <= mult_lane;
        prod_i <= mult_i.x1;
        prod_q <= mult_q.x1;
        prod_a <= next_a;
        prod_b <= next_b;
        prod_c <= next_c;
        prod_d <= next_d;
      end
    end

    // Stage 3: rounded rotated sums, hypotheses in order -20 .. +20 kHz
    always_comb begin
      for (int pair = 0; pair < 2; pair++) begin
        prod_neg_c[pair] = 1'b0;
        prod_neg_s[pair] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (prod_seg == 3'(s)) begin
            prod_neg_c[pair] = (WEIGHT_C[pair][s] < 0);
            prod_neg_s[pair] = (WEIGHT_S[pair][s] < 0);
          end
        end
      end
    end

    logic rot_clk;
    logic rot_valid;
    logic [2:0] rot_seg;
    logic [LANE_W-1:0] rot_lane;
    logic [HYPS-1:0][1:0][ROT_W-1:0] rot;

    cs_clock_gate u_rot_gate (
      .clk         (clk),
      .enable      (prod_valid),
      .test_enable (scan_en),
      .gated_clk   (rot_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rot_valid <= 1'b0;
      end else begin
        rot_valid <= prod_valid && !clear;
      end
    end

    always_ff @(posedge rot_clk or negedge rst_n) begin
      if (!rst_n) begin
        rot_seg <= '0;
        rot_lane <= '0;
        rot <= '0;
      end else begin
        rot_seg <= prod_seg;
        rot_lane <= prod_lane;
        for (int pair = 0; pair < 2; pair++) begin
          rot[pair][0] <= rounded_sum(wide(prod_a[pair]), wide(~prod_b[pair]),
                                      prod_neg_c[pair], !prod_neg_s[pair]);
          rot[pair][1] <= rounded_sum(wide(prod_c[pair]), wide(prod_d[pair]),
                                      prod_neg_s[pair], prod_neg_c[pair]);
          rot[4-pair][0] <= rounded_sum(wide(prod_a[pair]), wide(prod_b[pair]),
                                        prod_neg_c[pair], prod_neg_s[pair]);
          rot[4-pair][1] <= rounded_sum(wide(prod_d[pair]), wide(~prod_c[pair]),
                                        prod_neg_c[pair], !prod_neg_s[pair]);
        end
        rot[2][0] <= ROT_W'(prod_i);
        rot[2][1] <= ROT_W'(prod_q);
      end
    end

    // Stage 4: accumulation ring
    logic [HYPS-1:0][1:0][ACC_W-1:0] head;
    logic [HYPS-1:0][1:0][ACC_W-1:0] sum;
    logic [HYPS-1:0][1:0][ACC_W-1:0] tail;

    always_comb begin
      for (int h = 0; h < HYPS; h++) begin
        for (int c = 0; c < 2; c++) begin
          sum[h][c] = head[h][c] + ACC_W'(signed'(rot[h][c]));
          if (!rot_valid) begin
            tail[h][c] = head[h][c];
          end else if (rot_seg == 3'd0) begin
            tail[h][c] = ACC_W'(signed'(rot[h][c]));
          end else begin
            tail[h][c] = sum[h][c];
          end
        end
      end
    end

    for (genvar h = 0; h < HYPS; h++) begin : g_ring
      logic ring_clk;
      logic [RING-1:0][1:0][ACC_W-1:0] entry;

      cs_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= {tail[h], entry[RING-1:1]};
        end
      end

      assign head[h] = entry[0];
    end

    assign port_final[p] = rot_valid && (rot_seg == 3'd7);
    assign port_lane[p] = rot_lane;
    assign port_total[p] = sum;
  end

  // Finished lanes, one per cycle over all ports
  logic any_final;
  logic total_clk;
  logic [LANE_W-1:0] next_lane;
  logic [HYPS-1:0][1:0][ACC_W-1:0] next_total;

  always_comb begin
    any_final = 1'b0;
    next_lane = port_lane[0];
    next_total = port_total[0];
    for (int p = 0; p < PORTS; p++) begin
      any_final = any_final | port_final[p];
    end
    for (int p = 1; p < PORTS; p++) begin
      if (port_final[p]) begin
        next_lane = port_lane[p];
        next_total = port_total[p];
      end
    end
  end

  cs_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (any_final),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= any_final && !clear;
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_lane <= '0;
      total <= '0;
    end else begin
      total_lane <= next_lane;
      total <= next_total;
    end
  end

endmodule
