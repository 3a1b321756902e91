// Memory BIST sequencer for all eleven SRAMs.
// A start from the register block or the TAP is accepted only while the core reports idle, and
// then runs the top engine (FFT buffer, channel and result SRAMs) and the four partition engines
// together. A start that finds the core busy is refused and leaves a sticky flag. At the end the
// fail bits settle first, then clear pulses once and done rises as busy falls.
module cs_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,
  input  logic        apb_start,
  input  logic        tap_start_req,
  output logic        tap_start_ack,
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,
  output logic        refused,
  output logic        clear,
  output logic [3:0]  part_start,
  input  logic [3:0]  part_busy,
  input  logic [3:0]  part_done,
  input  logic [7:0]  part_fail,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic [31:0] bist_bm,
  input  logic [95:0] bist_dout
);

  // A run takes 5,123 cycles plus the pin registers on the way to the partitions. An engine that
  // has not finished by the time limit is counted as failed, so a dead partition cannot hang the run.
  localparam logic [12:0] TIME_LIMIT = 13'd8191;

  // The fail bits stay still for 9 cycles before done rises. The TAP synchronizes the status bit
  // by bit, and this order makes every capture that shows done also show the final fail bits.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  // TAP request
  logic tap_request;
  logic tap_request_seen;
  logic tap_start;

  cs_sync u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_start_req),
    .q     (tap_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request_seen <= 1'b0;
    end else begin
      tap_request_seen <= tap_request;
    end
  end

  assign tap_start = tap_request && !tap_request_seen;
  assign tap_start_ack = tap_request;

  // Partition status at the spine
  logic [3:0] part_busy_q;
  logic [3:0] part_done_q;
  logic [7:0] part_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_busy_q <= 4'd0;
      part_done_q <= 4'd0;
      part_fail_q <= 8'd0;
    end else begin
      part_busy_q <= part_busy;
      part_done_q <= part_done;
      part_fail_q <= part_fail;
    end
  end

  // Top engine
  logic engine_start;
  logic engine_busy;
  logic engine_done;
  logic [2:0] engine_fail;

  cs_mbist #(
    .N (3)
  ) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy),
    .done      (engine_done),
    .fail      (engine_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (bist_dout)
  );

  // Engine completion, top engine in bit 4
  logic [4:0] unit_seen_busy;
  logic [4:0] unit_finished;
  logic [4:0] unit_busy;
  logic [4:0] unit_done;
  logic [4:0] unit_ended;

  assign unit_busy = {engine_busy, part_busy_q};
  assign unit_done = {engine_done, part_done_q};

  always_comb begin
    for (int u = 0; u < 5; u++) begin
      unit_ended[u] = unit_seen_busy[u] && unit_done[u] && !unit_busy[u];
    end
  end

  // Sequencer
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE
  } state_t;

  state_t state;
  logic start_request;
  logic [12:0] run_cycles;
  logic [2:0] settle_count;

  assign start_request = apb_start || tap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 11'd0;
      refused <= 1'b0;
      clear <= 1'b0;
      engine_start <= 1'b0;
      part_start <= 4'd0;
      unit_seen_busy <= 5'd0;
      unit_finished <= 5'd0;
      run_cycles <= 13'd0;
      settle_count <= 3'd0;
    end else begin
      engine_start <= 1'b0;
      part_start <= 4'd0;
      clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request && idle) begin
            state <= RUN;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 11'd0;
            refused <= 1'b0;
            engine_start <= 1'b1;
            part_start <= 4'hF;
            unit_seen_busy <= 5'd0;
            unit_finished <= 5'd0;
            run_cycles <= 13'd0;
          end else if (start_request) begin
            refused <= 1'b1;
          end
        end

        RUN: begin
          run_cycles <= run_cycles + 13'd1;
          unit_seen_busy <= unit_seen_busy | unit_busy;
          for (int a = 0; a < 4; a++) begin
            if (!unit_finished[a] && (unit_ended[a] || run_cycles == TIME_LIMIT)) begin
              unit_finished[a] <= 1'b1;
              fail[3 + 2 * a] <= unit_ended[a] ? part_fail_q[2 * a] : 1'b1;
              fail[4 + 2 * a] <= unit_ended[a] ? part_fail_q[2 * a + 1] : 1'b1;
            end
          end
          if (!unit_finished[4] && (unit_ended[4] || run_cycles == TIME_LIMIT)) begin
            unit_finished[4] <= 1'b1;
            fail[2:0] <= unit_ended[4] ? engine_fail : 3'b111;
          end
          if (unit_finished == 5'h1F) begin
            state <= SETTLE;
            settle_count <= 3'd0;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == SETTLE_LAST - 3'd1) begin
            clear <= 1'b1;
          end
          if (settle_count == SETTLE_LAST) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
