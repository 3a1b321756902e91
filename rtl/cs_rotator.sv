// Rotates segment sums by the five frequency hypotheses and accumulates them per lane.
// Lanes finish their segments in turn, so each group of sixteen lanes shares one port, and one
// segment sum per port and cycle goes through constant multipliers and a rounding adder that
// is split at bit 8, in five register stages.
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

  // Carry of the low byte of a rounded sum into bit 8, with both complement flags and the 128
  function automatic logic [1:0] low_carry(
    input logic [7:0] x,
    input logic [7:0] y,
    input logic carry_x,
    input logic carry_y
  );
    return 2'((10'(x) + 10'(y) + 10'(carry_x) + 10'(carry_y) + 10'd128) >> 8);
  endfunction

  // Upper bits of the same sum, which are the rounded result
  function automatic logic [ROT_W-1:0] upper_sum(
    input logic [PROD_W-9:0] x,
    input logic [PROD_W-9:0] y,
    input logic [1:0] carry
  );
    return ROT_W'(signed'(x)) + ROT_W'(signed'(y)) + ROT_W'(carry);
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
    logic signed [SEG_W+3:0] in_i9;
    logic signed [SEG_W+3:0] in_q9;

    logic any_done;
    logic [2:0] done_seg;
    logic [LANE_W-1:0] done_lane;
    logic signed [SEG_W-1:0] done_i;
    logic signed [SEG_W-1:0] done_q;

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

    // The multiples are built from sums of two terms, one per stage: 9 here, 17 and 45 = 5 x 9 in
    // stage 1, and 181 = 4 x 45 + 1 with the others in stage 2.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        in_seg <= '0;
        in_lane <= '0;
        in_i <= '0;
        in_q <= '0;
        in_i9 <= '0;
        in_q9 <= '0;
      end else begin
        in_valid <= any_done && !clear;
        in_seg <= done_seg;
        in_lane <= done_lane;
        in_i <= done_i;
        in_q <= done_q;
        in_i9 <= (SEG_W+4)'(done_i) + ((SEG_W+4)'(done_i) <<< 3);
        in_q9 <= (SEG_W+4)'(done_q) + ((SEG_W+4)'(done_q) <<< 3);
      end
    end

    // Stage 1: the multiples 17 and 45, with 1 and 9 passed on
    logic base_clk;
    logic base_valid;
    logic [2:0] base_seg;
    logic [LANE_W-1:0] base_lane;
    logic signed [SEG_W-1:0] base_i;
    logic signed [SEG_W-1:0] base_q;
    logic signed [SEG_W+3:0] base_i9;
    logic signed [SEG_W+3:0] base_q9;
    logic signed [SEG_W+4:0] base_i17;
    logic signed [SEG_W+4:0] base_q17;
    logic signed [SEG_W+5:0] base_i45;
    logic signed [SEG_W+5:0] base_q45;

    cs_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_valid <= 1'b0;
      end else begin
        base_valid <= in_valid && !clear;
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_seg <= '0;
        base_lane <= '0;
        base_i <= '0;
        base_q <= '0;
        base_i9 <= '0;
        base_q9 <= '0;
        base_i17 <= '0;
        base_q17 <= '0;
        base_i45 <= '0;
        base_q45 <= '0;
      end else begin
        base_seg <= in_seg;
        base_lane <= in_lane;
        base_i <= in_i;
        base_q <= in_q;
        base_i9 <= in_i9;
        base_q9 <= in_q9;
        base_i17 <= (SEG_W+5)'(in_i) + ((SEG_W+5)'(in_i) <<< 4);
        base_q17 <= (SEG_W+5)'(in_q) + ((SEG_W+5)'(in_q) <<< 4);
        base_i45 <= (SEG_W+6)'(in_i9) + ((SEG_W+6)'(in_i9) <<< 2);
        base_q45 <= (SEG_W+6)'(in_q9) + ((SEG_W+6)'(in_q9) <<< 2);
      end
    end

    // Stage 2: constant multiples and the decoded segment
    logic mult_clk;
    logic mult_valid;
    logic [2:0] mult_seg;
    logic [LANE_W-1:0] mult_lane;
    logic [7:0] mult_hot;
    multiples_t mult_i;
    multiples_t mult_q;

    cs_clock_gate u_mult_gate (
      .clk         (clk),
      .enable      (base_valid),
      .test_enable (scan_en),
      .gated_clk   (mult_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_valid <= 1'b0;
      end else begin
        mult_valid <= base_valid && !clear;
      end
    end

    always_ff @(posedge mult_clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_seg <= '0;
        mult_lane <= '0;
        mult_hot <= '0;
        mult_i <= '0;
        mult_q <= '0;
      end else begin
        mult_seg <= base_seg;
        mult_lane <= base_lane;
        mult_hot <= 8'b1 << base_seg;
        mult_i.x1 <= base_i;
        mult_i.x33 <= (SEG_W+6)'(base_i) + ((SEG_W+6)'(base_i) <<< 5);
        mult_i.x181 <= ((SEG_W+8)'(base_i45) <<< 2) + (SEG_W+8)'(base_i);
        mult_i.x111 <= ((SEG_W+7)'(base_i) <<< 7) - (SEG_W+7)'(base_i17);
        mult_i.x247 <= ((SEG_W+8)'(base_i) <<< 8) - (SEG_W+8)'(base_i9);
        mult_q.x1 <= base_q;
        mult_q.x33 <= (SEG_W+6)'(base_q) + ((SEG_W+6)'(base_q) <<< 5);
        mult_q.x181 <= ((SEG_W+8)'(base_q45) <<< 2) + (SEG_W+8)'(base_q);
        mult_q.x111 <= ((SEG_W+7)'(base_q) <<< 7) - (SEG_W+7)'(base_q17);
        mult_q.x247 <= ((SEG_W+8)'(base_q) <<< 8) - (SEG_W+8)'(base_q9);
      end
    end

    // Stage 3: the four products of each hypothesis pair
    // A negative product is held as its ones' complement, and stage 4 adds the missing one back
    // with the rounding constant, so that no carry chain of a negation sits behind the choice.
    // Products a and d take Wc, b and c take Ws.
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
        logic [PROD_W-1:0] mag_a;
        logic [PROD_W-1:0] mag_b;
        logic [PROD_W-1:0] mag_c;
        logic [PROD_W-1:0] mag_d;
        logic neg_a;
        logic neg_b;
        logic neg_c;
        logic neg_d;
        mag_a = '0;
        mag_b = '0;
        mag_c = '0;
        mag_d = '0;
        neg_a = 1'b0;
        neg_b = 1'b0;
        neg_c = 1'b0;
        neg_d = 1'b0;
        for (int s = 0; s < 8; s++) begin
          mag_a = mag_a | (magnitude(mult_i, WEIGHT_C[pair][s]) & {PROD_W{mult_hot[s]}});
          mag_b = mag_b | (magnitude(mult_q, WEIGHT_S[pair][s]) & {PROD_W{mult_hot[s]}});
          mag_c = mag_c | (magnitude(mult_i, WEIGHT_S[pair][s]) & {PROD_W{mult_hot[s]}});
          mag_d = mag_d | (magnitude(mult_q, WEIGHT_C[pair][s]) & {PROD_W{mult_hot[s]}});
          neg_a = neg_a | (mult_hot[s] && (WEIGHT_C[pair][s] < 0));
          neg_b = neg_b | (mult_hot[s] && (WEIGHT_S[pair][s] < 0));
          neg_c = neg_c | (mult_hot[s] && (WEIGHT_S[pair][s] < 0));
          neg_d = neg_d | (mult_hot[s] && (WEIGHT_C[pair][s] < 0));
        end
        next_a[pair] = mag_a ^ {PROD_W{neg_a}};
        next_b[pair] = mag_b ^ {PROD_W{neg_b}};
        next_c[pair] = mag_c ^ {PROD_W{neg_c}};
        next_d[pair] = mag_d ^ {PROD_W{neg_d}};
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

    // Stage 4: rounding carries out of the low byte, and the upper bits of the products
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

    logic half_clk;
    logic half_valid;
    logic [2:0] half_seg;
    logic [LANE_W-1:0] half_lane;
    logic signed [SEG_W-1:0] half_i;
    logic signed [SEG_W-1:0] half_q;
    logic [1:0][PROD_W-9:0] upper_a;
    logic [1:0][PROD_W-9:0] upper_b;
    logic [1:0][PROD_W-9:0] upper_c;
    logic [1:0][PROD_W-9:0] upper_d;
    logic [1:0][3:0][1:0] carry;

    cs_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (prod_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
      end else begin
        half_valid <= prod_valid && !clear;
      end
    end

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_seg <= '0;
        half_lane <= '0;
        half_i <= '0;
        half_q <= '0;
        upper_a <= '0;
        upper_b <= '0;
        upper_c <= '0;
        upper_d <= '0;
        carry <= '0;
      end else begin
        half_seg <= prod_seg;
        half_lane <= prod_lane;
        half_i <= prod_i;
        half_q <= prod_q;
        for (int pair = 0; pair < 2; pair++) begin
          upper_a[pair] <= prod_a[pair][PROD_W-1:8];
          upper_b[pair] <= prod_b[pair][PROD_W-1:8];
          upper_c[pair] <= prod_c[pair][PROD_W-1:8];
          upper_d[pair] <= prod_d[pair][PROD_W-1:8];
          carry[pair][0] <= low_carry(prod_a[pair][7:0], ~prod_b[pair][7:0],
                                      prod_neg_c[pair], !prod_neg_s[pair]);
          carry[pair][1] <= low_carry(prod_c[pair][7:0], prod_d[pair][7:0],
                                      prod_neg_s[pair], prod_neg_c[pair]);
          carry[pair][2] <= low_carry(prod_a[pair][7:0], prod_b[pair][7:0],
                                      prod_neg_c[pair], prod_neg_s[pair]);
          carry[pair][3] <= low_carry(prod_d[pair][7:0], ~prod_c[pair][7:0],
                                      prod_neg_c[pair], !prod_neg_s[pair]);
        end
      end
    end

    // Stage 5: rounded rotated sums, hypotheses in order -20 .. +20 kHz
    // Each hypothesis gets its own copy of the ring controls, to keep their fan-out small.
    logic rot_clk;
    logic rot_valid;
    logic [2:0] rot_seg;
    logic [LANE_W-1:0] rot_lane;
    logic [HYPS-1:0][1:0][ROT_W-1:0] rot;
    logic [HYPS-1:0] ring_first;
    logic [HYPS-1:0] ring_add;

    cs_clock_gate u_rot_gate (
      .clk         (clk),
      .enable      (half_valid),
      .test_enable (scan_en),
      .gated_clk   (rot_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rot_valid <= 1'b0;
        ring_first <= '0;
        ring_add <= '0;
      end else begin
        rot_valid <= half_valid && !clear;
        ring_first <= {HYPS{half_valid && !clear && (half_seg == 3'd0)}};
        ring_add <= {HYPS{half_valid && !clear && (half_seg != 3'd0)}};
      end
    end

    always_ff @(posedge rot_clk or negedge rst_n) begin
      if (!rst_n) begin
        rot_seg <= '0;
        rot_lane <= '0;
        rot <= '0;
      end else begin
        rot_seg <= half_seg;
        rot_lane <= half_lane;
        for (int pair = 0; pair < 2; pair++) begin
          rot[pair][0] <= upper_sum(upper_a[pair], ~upper_b[pair], carry[pair][0]);
          rot[pair][1] <= upper_sum(upper_c[pair], upper_d[pair], carry[pair][1]);
          rot[4-pair][0] <= upper_sum(upper_a[pair], upper_b[pair], carry[pair][2]);
          rot[4-pair][1] <= upper_sum(upper_d[pair], ~upper_c[pair], carry[pair][3]);
        end
        rot[2][0] <= ROT_W'(half_i);
        rot[2][1] <= ROT_W'(half_q);
      end
    end

    // Stage 6: accumulation ring
    logic [HYPS-1:0][1:0][ACC_W-1:0] head;
    logic [HYPS-1:0][1:0][ACC_W-1:0] sum;
    logic [HYPS-1:0][1:0][ACC_W-1:0] tail;

    always_comb begin
      for (int h = 0; h < HYPS; h++) begin
        for (int c = 0; c < 2; c++) begin
          sum[h][c] = head[h][c] + ACC_W'(signed'(rot[h][c]));
          if (ring_first[h]) begin
            tail[h][c] = ACC_W'(signed'(rot[h][c]));
          end else if (ring_add[h]) begin
            tail[h][c] = sum[h][c];
          end else begin
            tail[h][c] = head[h][c];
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
