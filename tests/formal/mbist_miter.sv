// March engine on the free-running clock against the same engine behind release 1.4's clock gate
module mbist_miter (
  input logic        rst_n,
  input logic        start,
  input logic [63:0] bist_dout
);

  // Solver steps, two per clock period
  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Reset in the first step
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  typedef struct packed {
    logic        busy;
    logic        done;
    logic [1:0]  fail;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } mbist_ports_t;

  mbist_ports_t old_ports;
  mbist_ports_t new_ports;

  cs_mbist #(
    .N (2)
  ) old_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (old_ports.busy),
    .done      (old_ports.done),
    .fail      (old_ports.fail),
    .bist_en   (old_ports.bist_en),
    .bist_men  (old_ports.bist_men),
    .bist_wen  (old_ports.bist_wen),
    .bist_ren  (old_ports.bist_ren),
    .bist_addr (old_ports.bist_addr),
    .bist_din  (old_ports.bist_din),
    .bist_bm   (old_ports.bist_bm),
    .bist_dout (bist_dout)
  );

  // The gate's enable as cs_antenna builds it, from registers on the free-running clock
  logic mbist_clk;
  logic start_d;
  logic busy_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d <= 1'b0;
      busy_d <= 1'b0;
    end else begin
      start_d <= start;
      busy_d <= new_ports.busy;
    end
  end

  cs_clock_gate mbist_gate (
    .clk         (clk),
    .enable      (start || start_d || busy_d),
    .test_enable (1'b0),
    .gated_clk   (mbist_clk)
  );

  cs_mbist #(
    .N (2)
  ) new_mbist (
    .clk       (mbist_clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (new_ports.busy),
    .done      (new_ports.done),
    .fail      (new_ports.fail),
    .bist_en   (new_ports.bist_en),
    .bist_men  (new_ports.bist_men),
    .bist_wen  (new_ports.bist_wen),
    .bist_ren  (new_ports.bist_ren),
    .bist_addr (new_ports.bist_addr),
    .bist_din  (new_ports.bist_din),
    .bist_bm   (new_ports.bist_bm),
    .bist_dout (bist_dout)
  );

  // Ports
  always_comb begin
    assert (old_ports == new_ports);
  end

  // Registers
  // read_data alone may differ, because the gated engine stops sampling bist_dout when idle. The compare
  // takes it only while check_valid[1] is set, so it must be equal then.
`define SAME(name) assert (old_mbist.name == new_mbist.name)
  always_comb begin
    `SAME(state);
    `SAME(checkerboard);
    `SAME(element);
    `SAME(step);
    `SAME(address);
    `SAME(drain_count);
    `SAME(op_invert);
    `SAME(op_checkerboard);
    `SAME(check_valid);
    `SAME(check_invert);
    `SAME(check_checkerboard);
    `SAME(check_odd);
    `SAME(expected_pair);
    if (old_mbist.check_valid[1]) begin
      `SAME(read_data);
    end
  end
`undef SAME

  // Idle engine
  // An engine whose clock stops must be in a state that the running one would hold. The drain phase lets the
  // check pipeline settle before busy falls: its inputs are final from the second drain cycle on, and
  // expected_pair and check_valid from the third. These facts hold in every state reachable from reset, and
  // without them the induction step starts from idle states in which the free-running engine still moves.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd2;

  logic inputs_final;
  logic pipeline_final;

  assign inputs_final = old_mbist.state == IDLE || (old_mbist.state == DRAIN && old_mbist.drain_count != 2'd0);
  assign pipeline_final = old_mbist.state == IDLE || (old_mbist.state == DRAIN && old_mbist.drain_count == 2'd2);

  always_comb begin
    assert (old_mbist.state != 2'd3);
    assert (old_mbist.busy == (old_mbist.state != IDLE));
    if (old_mbist.state == DRAIN) begin
      assert (old_mbist.drain_count != 2'd3);
    end
    if (inputs_final) begin
      assert (!old_mbist.bist_ren);
      assert (old_mbist.check_invert == old_mbist.op_invert);
      assert (old_mbist.check_checkerboard == old_mbist.op_checkerboard);
      assert (old_mbist.check_odd == old_mbist.bist_addr[0]);
    end
    if (pipeline_final) begin
      assert (!old_mbist.check_valid[0]);
      if (old_mbist.check_checkerboard) begin
        assert (old_mbist.expected_pair == ((old_mbist.check_odd ? 2'b10 : 2'b01) ^ {2{old_mbist.check_invert}}));
      end else begin
        assert (old_mbist.expected_pair == {2{old_mbist.check_invert}});
      end
    end
    if (old_mbist.state == IDLE) begin
      assert (!old_mbist.check_valid[1]);
    end
  end

  // Gate open outside idle
  // A running engine was either running or started in the cycle before, so one of the delayed enables is set.
  always_comb begin
    if (rst_n && new_mbist.state != IDLE) begin
      assert (busy_d || start_d);
    end
  end

endmodule
