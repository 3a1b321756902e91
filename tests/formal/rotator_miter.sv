// Release 1.3 rotator against release 1.4's, with the invariant that closes the induction
module rotator_miter
  import cs_pkg::*;
(
  input logic                        rst_n,
  input logic                        scan_en,
  input logic                        clear,
  input logic                        active,
  input logic [LANES-1:0]            lane_done,
  input logic [LANES-1:0][2:0]       lane_seg,
  input logic [LANES-1:0][SEG_W-1:0] lane_sum_i,
  input logic [LANES-1:0][SEG_W-1:0] lane_sum_q
);

  localparam int LANE_W = $clog2(LANES);
  localparam int RING = 16;

  // Solver steps, two per clock period
  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Reset in the first step, functional mode throughout
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  logic old_valid;
  logic new_valid;
  logic [LANE_W-1:0] old_lane;
  logic [LANE_W-1:0] new_lane;
  logic [HYPS-1:0][1:0][ACC_W-1:0] old_total;
  logic [HYPS-1:0][1:0][ACC_W-1:0] new_total;

  cs_rotator_rel13 old_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .active      (active),
    .lane_done   (lane_done),
    .lane_seg    (lane_seg),
    .lane_sum_i  (lane_sum_i),
    .lane_sum_q  (lane_sum_q),
    .total_valid (old_valid),
    .total_lane  (old_lane),
    .total       (old_total)
  );

  cs_rotator new_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .active      (active),
    .lane_done   (lane_done),
    .lane_seg    (lane_seg),
    .lane_sum_i  (lane_sum_i),
    .lane_sum_q  (lane_sum_q),
    .total_valid (new_valid),
    .total_lane  (new_lane),
    .total       (new_total)
  );

  // Ports
  always_comb begin
    assert (old_valid == new_valid);
    assert (old_lane == new_lane);
    assert (old_total == new_total);
  end

  // Pipeline registers
`define SAME(name) assert (old_rotator.g_port[0].name == new_rotator.g_port[0].name)
  always_comb begin
    `SAME(in_valid);
    `SAME(in_seg);
    `SAME(in_lane);
    `SAME(in_i);
    `SAME(in_q);
    `SAME(in_i9);
    `SAME(in_q9);
    `SAME(base_valid);
    `SAME(base_seg);
    `SAME(base_lane);
    `SAME(base_i);
    `SAME(base_q);
    `SAME(base_i9);
    `SAME(base_q9);
    `SAME(base_i17);
    `SAME(base_q17);
    `SAME(base_i45);
    `SAME(base_q45);
    `SAME(mult_valid);
    `SAME(mult_seg);
    `SAME(mult_lane);
    `SAME(mult_hot);
    `SAME(mult_i);
    `SAME(mult_q);
    `SAME(prod_valid);
    `SAME(prod_seg);
    `SAME(prod_lane);
    `SAME(prod_i);
    `SAME(prod_q);
    `SAME(prod_a);
    `SAME(prod_b);
    `SAME(prod_c);
    `SAME(prod_d);
    `SAME(half_valid);
    `SAME(half_seg);
    `SAME(half_lane);
    `SAME(half_i);
    `SAME(half_q);
    `SAME(upper_a);
    `SAME(upper_b);
    `SAME(upper_c);
    `SAME(upper_d);
    `SAME(carry);
    `SAME(rot_valid);
    `SAME(rot_seg);
    `SAME(rot_lane);
    `SAME(rot);
    `SAME(ring_first);
    `SAME(ring_add);
  end
`undef SAME

  // Ring
  // Release 1.3 shifts entry[k + 1] into entry[k] and reads entry[0]. Release 1.4 reads the head of the bank
  // that bank_sel names, shifts that bank alone and then turns bank_sel, so entry[k] is held in
  // bank[(s + k) mod 4][k / 4] while bank_sel[s] is set. The relation is written out for every s with constant
  // indices, because the solvers handle that far better than a decoded pointer used as a variable index.
  localparam int BANKS = 4;
  localparam int DEPTH = RING / BANKS;

  logic [BANKS-1:0] bank_sel;

  assign bank_sel = new_rotator.g_port[0].bank_sel;

  always_comb begin
    assert (bank_sel != '0);
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_sel
    always_comb begin
      if (bank_sel[s]) begin
        assert ((bank_sel & ~(BANKS'(1) << s)) == '0);
      end
    end

    for (genvar h = 0; h < HYPS; h++) begin : g_hyp
      for (genvar k = 0; k < RING; k++) begin : g_entry
        always_comb begin
          if (bank_sel[s]) begin
            assert (new_rotator.g_port[0].bank[(s + k) % BANKS][k / DEPTH][h]
                    == old_rotator.g_port[0].g_ring[h].entry[k]);
          end
        end
      end
    end
  end

endmodule
