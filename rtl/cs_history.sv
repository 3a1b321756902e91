// Quantized sample history, batch scheduler and sample broadcast to the lanes.
// The history shifts in every quantized sample, newest first, and holds the last 128+2*LANES.
// A batch starts in the cycle after the last sample of its LANES positions arrives, and reads the
// history oldest first, once per sequence, while new samples keep shifting in, so the read index
// follows both.
// The read takes two register stages and ends in one broadcast copy per group of four lanes.
module cs_history
  import cs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   clear,
  input  logic                                   search_en,
  input  logic                                   shift,
  input  logic signed [QUANT_W-1:0]              shift_i,
  input  logic signed [QUANT_W-1:0]              shift_q,
  input  logic [SCOUNT_W-1:0]                    shift_count,
  input  logic                                   batch_done,
  output logic [(LANES+3)/4-1:0][2*QUANT_W-1:0]  lane_sample,
  output logic                                   tag_valid,
  output logic [6:0]                             tag_tap,
  output logic                                   tag_neg_re,
  output logic                                   tag_neg_im,
  output logic [SCOUNT_W-1:0]                    batch_p0,
  output logic                                   batch_start,
  output logic                                   busy,
  output logic                                   overrun
);

  localparam int DEPTH = 128 + 2 * LANES;
  localparam int HIST_GROUPS = (DEPTH + 15) / 16;
  localparam int LANE_GROUPS = (LANES + 3) / 4;
  localparam int IDX_W = $clog2(DEPTH);
  localparam int STEP_W = $clog2(128 + LANES);
  localparam int ENTRY_W = 2 * QUANT_W;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(127 + LANES);
  localparam logic [IDX_W-1:0] START_INDEX = IDX_W'(LANES + 126);
  localparam logic [SCOUNT_W-1:0] BATCH_STEP = SCOUNT_W'(LANES);

  // History shift register, read stage A picks one entry per group of sixteen
  logic [HIST_GROUPS-1:0][ENTRY_W-1:0] group_pick;
  logic [IDX_W-1:0] read_index;

  for (genvar g = 0; g < HIST_GROUPS; g++) begin : g_hist
    localparam int SIZE = (16 * g + 16 <= DEPTH) ? 16 : DEPTH - 16 * g;
    logic hist_clk;
    logic [SIZE-1:0][ENTRY_W-1:0] entry;
    logic [15:0][ENTRY_W-1:0] padded;
    logic [ENTRY_W-1:0] entry_in;

    if (g == 0) begin : g_head
      assign entry_in = {shift_i, shift_q};
    end else begin : g_next
      assign entry_in = g_hist[g-1].entry[15];
    end

    cs_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (hist_clk)
    );

    always_ff @(posedge hist_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {entry[SIZE-2:0], entry_in};
      end
    end

    always_comb begin
      padded = '0;
      padded[SIZE-1:0] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_pick[g] <= '0;
      end else begin
        group_pick[g] <= padded[read_index[3:0]];
      end
    end
  end

  // Batch grid and scheduler
  logic grid_valid;
  logic [SCOUNT_W-1:0] grid_p0;
  logic [SCOUNT_W-1:0] grid_next;
  logic [SCOUNT_W/2:0] grid_low;
  logic [IDX_W-1:0] fill;
  logic [IDX_W-1:0] fill_next;
  logic fill_last;
  logic ready;
  logic advance;
  logic launch;
  logic run;
  logic [1:0] seq;
  logic [STEP_W-1:0] step;
  logic [IDX_W-1:0] base;
  logic [IDX_W-1:0] base_next;

  // The next grid start is added in two halves and settles two cycles after grid_p0 changes,
  // which is long before the next batch can be ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_low <= '0;
      grid_next <= '0;
    end else begin
      grid_low <= (SCOUNT_W/2+1)'(grid_p0[SCOUNT_W/2-1:0]) + (SCOUNT_W/2+1)'(BATCH_STEP);
      grid_next <= {grid_p0[SCOUNT_W-1:SCOUNT_W/2] + (SCOUNT_W/2)'(grid_low[SCOUNT_W/2]),
                    grid_low[SCOUNT_W/2-1:0]};
    end
  end

  // Fill counts the samples from the batch's first position to the newest one. fill_last flags
  // the count before START_INDEX, so that ready comes straight from flops.
  assign fill_next = fill + 1'b1;
  assign ready = grid_valid && search_en && shift && fill_last;
  assign base_next = base + IDX_W'(shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      grid_p0 <= '0;
      fill <= '0;
      fill_last <= 1'b0;
      advance <= 1'b0;
      launch <= 1'b0;
      batch_p0 <= '0;
      batch_start <= 1'b0;
      busy <= 1'b0;
      overrun <= 1'b0;
      run <= 1'b0;
      seq <= '0;
      step <= '0;
      base <= '0;
      read_index <= '0;
    end else if (clear) begin
      grid_valid <= 1'b0;
      advance <= 1'b0;
      launch <= 1'b0;
      batch_start <= 1'b0;
      busy <= 1'b0;
      overrun <= 1'b0;
      run <= 1'b0;
    end else begin
      batch_start <= 1'b0;
      overrun <= 1'b0;

      // A ready batch starts in the next cycle, so that ready drives only a few flops. The grid
      // moves on in that cycle too, also past a dropped batch.
      advance <= ready;
      launch <= ready && !busy;
      if (advance) begin
        grid_p0 <= grid_next;
      end

      if (!search_en) begin
        grid_valid <= 1'b0;
      end else if (!grid_valid && shift) begin
        grid_valid <= 1'b1;
        grid_p0 <= shift_count;
        fill <= '0;
        fill_last <= 1'b0;
      end else if (ready) begin
        fill <= fill_next - IDX_W'(LANES);
        fill_last <= 1'b0;
      end else if (shift) begin
        fill <= fill_next;
        fill_last <= (fill == START_INDEX - IDX_W'(2));
      end

      if (batch_done) begin
        busy <= 1'b0;
      end

      // A batch that becomes ready while the previous one runs is dropped
      if (ready && busy) begin
        overrun <= 1'b1;
      end

      // The batch's first sample is at START_INDEX, one further if a sample came in since ready
      if (launch) begin
        batch_p0 <= grid_p0;
        batch_start <= 1'b1;
        busy <= 1'b1;
        run <= 1'b1;
        seq <= '0;
        step <= '0;
        base <= START_INDEX + IDX_W'(shift);
        read_index <= START_INDEX + IDX_W'(shift);
      end else if (run) begin
        base <= base_next;
        if (step == LAST_STEP) begin
          step <= '0;
          read_index <= base_next;
          if (seq == 2'd2) begin
            run <= 1'b0;
          end else begin
            seq <= seq + 1'b1;
          end
        end else begin
          step <= step + 1'b1;
          read_index <= read_index + IDX_W'(shift) - 1'b1;
        end
      end
    end
  end

  // Coefficient of the first lane's tap
  logic coef_neg_re;
  logic coef_neg_im;

  cs_pss_coeff u_coeff (
    .seq    (seq),
    .tap    (step[6:0]),
    .neg_re (coef_neg_re),
    .neg_im (coef_neg_im)
  );

  // Read stage A tags
  logic [IDX_W-5:0] pick_group;
  logic tag_a_valid;
  logic [6:0] tag_a_tap;
  logic tag_a_neg_re;
  logic tag_a_neg_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_group <= '0;
      tag_a_valid <= 1'b0;
      tag_a_tap <= '0;
      tag_a_neg_re <= 1'b0;
      tag_a_neg_im <= 1'b0;
    end else begin
      pick_group <= read_index[IDX_W-1:4];
      tag_a_valid <= run && !clear && (step <= STEP_W'(127));
      tag_a_tap <= step[6:0];
      tag_a_neg_re <= coef_neg_re;
      tag_a_neg_im <= coef_neg_im;
    end
  end

  // Read stage B: the broadcast sample
  logic [ENTRY_W-1:0] broadcast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
      tag_valid <= 1'b0;
      tag_tap <= '0;
      tag_neg_re <= 1'b0;
      tag_neg_im <= 1'b0;
    end else begin
      broadcast <= '0;
      for (int g = 0; g < HIST_GROUPS; g++) begin
        if (pick_group == (IDX_W-4)'(g)) begin
          broadcast <= group_pick[g];
        end
      end
      tag_valid <= tag_a_valid && !clear;
      tag_tap <= tag_a_tap;
      tag_neg_re <= tag_a_neg_re;
      tag_neg_im <= tag_a_neg_im;
    end
  end

  // Stage C: one copy per group of four lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample <= '0;
    end else begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        lane_sample[g] <= broadcast;
      end
    end
  end

endmodule
