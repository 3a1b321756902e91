// Peak search: best hypothesis per position, local maxima, sorted list.
// Three compare stages pick the best hypothesis of each combined record.
// A position is judged when the record two positions later of the same
// sequence arrives, against its four neighbours. A listed position is
// compared with the eight-entry live list in one cycle and inserted in the
// next. At the end of each window the live list goes to the working copy if
// the previous copy has been processed, fine timing then runs over the copy,
// and cand_ready rises.
module cs_peak
  import cs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      search_en,
  input  logic                      count_clear,
  input  logic [CMETRIC_W-1:0]      cfg_threshold,
  input  logic [SCOUNT_W-1:0]       cfg_window,

  input  logic                      comb_valid,
  input  logic [SCOUNT_W-1:0]       comb_pos,
  input  logic [1:0]                comb_seq,
  input  logic [HYPS*CMETRIC_W-1:0] comb_value,

  output logic                      cand_ready,
  output logic [3:0]                cand_count,
  input  logic [2:0]                cand_index,
  output logic [CMETRIC_W-1:0]      cand_metric,
  output logic [SCOUNT_W-1:0]       cand_pos,
  output logic [1:0]                cand_seq,
  output logic [2:0]                cand_hyp,
  output logic [4:0]                cand_frac,
  input  logic                      cand_done,

  input  logic [2:0]                reg_index,
  output logic [CMETRIC_W-1:0]      reg_metric,
  output logic [SCOUNT_W-1:0]       reg_pos,
  output logic [1:0]                reg_seq,
  output logic [2:0]                reg_hyp,
  output logic [4:0]                reg_frac,
  output logic                      reg_valid,
  output logic [CMETRIC_W-1:0]      reg_live_metric,

  output logic [15:0]               drop_count
);

  localparam int DEPTH = 8;

  typedef logic [CMETRIC_W-1:0] metric_t;
  typedef logic [SCOUNT_W-1:0]  pos_t;

  // Record tracking and window count
  logic               after_last_seq;
  pos_t               window_fill;
  pos_t               next_pos [SEQS];
  logic [SEQS-1:0]    next_known;

  logic    record_valid;
  logic    seq_ok;
  logic    batch_start;
  logic    window_end;
  logic    contiguous;
  metric_t value [HYPS];

  assign record_valid = comb_valid & search_en;
  assign seq_ok = comb_seq < 2'(SEQS);
  assign batch_start = after_last_seq & (comb_seq == 2'd0);
  assign window_end = batch_start & (window_fill >= cfg_window);

  always_comb begin
    contiguous = 1'b0;
    for (int q = 0; q < SEQS; q++) begin
      if (comb_seq == 2'(q)) begin
        contiguous = next_known[q] & (comb_pos == next_pos[q]);
      end
    end
  end

  for (genvar h = 0; h < HYPS; h++) begin : g_value
    assign value[h] = comb_value[h*CMETRIC_W +: CMETRIC_W];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_seq <= 1'b0;
      window_fill <= '0;
      next_known <= '0;
    end else if (!search_en) begin
      after_last_seq <= 1'b0;
      window_fill <= '0;
      next_known <= '0;
    end else if (comb_valid) begin
      after_last_seq <= (comb_seq == 2'd2);
      if (comb_seq == 2'd0) begin
        if (window_end) begin
          window_fill <= pos_t'(1);
        end else if (window_fill != '1) begin
          window_fill <= window_fill + 1'b1;
        end
      end
      for (int q = 0; q < SEQS; q++) begin
        if (comb_seq == 2'(q)) begin
          next_known[q] <= 1'b1;
        end
      end
    end
  end

  for (genvar q = 0; q < SEQS; q++) begin : g_next
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_pos[q] <= '0;
      end else if (record_valid & (comb_seq == 2'(q))) begin
        next_pos[q] <= comb_pos + 1'b1;
      end
    end
  end

  // Best hypothesis, stage 1: pairs
  logic       pair_valid;
  logic       pair_end;
  logic       pair_contiguous;
  logic [1:0] pair_seq;
  pos_t       pair_pos;
  metric_t    pair_low;
  logic [2:0] pair_low_hyp;
  metric_t    pair_high;
  logic [2:0] pair_high_hyp;
  metric_t    pair_last;
  logic       pair_clk;

  cs_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= record_valid & seq_ok;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_end <= 1'b0;
      pair_contiguous <= 1'b0;
      pair_seq <= '0;
      pair_pos <= '0;
      pair_low <= '0;
      pair_low_hyp <= '0;
      pair_high <= '0;
      pair_high_hyp <= '0;
      pair_last <= '0;
    end else begin
      pair_end <= window_end;
      pair_contiguous <= contiguous;
      pair_seq <= comb_seq;
      pair_pos <= comb_pos;
      if (value[1] > value[0]) begin
        pair_low <= value[1];
        pair_low_hyp <= 3'd1;
      end else begin
        pair_low <= value[0];
        pair_low_hyp <= 3'd0;
      end
      if (value[3] > value[2]) begin
        pair_high <= value[3];
        pair_high_hyp <= 3'd3;
      end else begin
        pair_high <= value[2];
        pair_high_hyp <= 3'd2;
      end
      pair_last <= value[4];
    end
  end

  // Best hypothesis, stage 2: pair winners
  logic       quad_valid;
  logic       quad_end;
  logic       quad_contiguous;
  logic [1:0] quad_seq;
  pos_t       quad_center;
  metric_t    quad_metric;
  logic [2:0] quad_hyp;
  metric_t    quad_last;
  logic       quad_clk;

  cs_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= pair_valid & search_en;
    end
  end

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_end <= 1'b0;
      quad_contiguous <= 1'b0;
      quad_seq <= '0;
      quad_center <= '0;
      quad_metric <= '0;
      quad_hyp <= '0;
      quad_last <= '0;
    end else begin
      quad_end <= pair_end;
      quad_contiguous <= pair_contiguous;
      quad_seq <= pair_seq;
      quad_center <= pair_pos - pos_t'(2);
      quad_last <= pair_last;
      if (pair_high > pair_low) begin
        quad_metric <= pair_high;
        quad_hyp <= pair_high_hyp;
      end else begin
        quad_metric <= pair_low;
        quad_hyp <= pair_low_hyp;
      end
    end
  end

  // Best hypothesis, stage 3: against the fifth
  logic       best_valid;
  logic       best_end;
  logic       best_contiguous;
  logic [1:0] best_seq;
  pos_t       best_center;
  metric_t    best_metric;
  logic [2:0] best_hyp;
  logic       best_clk;

  cs_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= quad_valid & search_en;
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_end <= 1'b0;
      best_contiguous <= 1'b0;
      best_seq <= '0;
      best_center <= '0;
      best_metric <= '0;
      best_hyp <= '0;
    end else begin
      best_end <= quad_end;
      best_contiguous <= quad_contiguous;
      best_seq <= quad_seq;
      best_center <= quad_center;
      if (quad_last > quad_metric) begin
        best_metric <= quad_last;
        best_hyp <= 3'd4;
      end else begin
        best_metric <= quad_metric;
        best_hyp <= quad_hyp;
      end
    end
  end

  // Neighbour history per sequence, slot k is k+1 positions back
  metric_t    history_metric [SEQS][4];
  logic [2:0] history_hyp [SEQS][2];
  logic [3:0] history_valid [SEQS];

  metric_t    near_metric [4];
  logic [2:0] center_hyp;
  logic [3:0] near_valid;
  metric_t    plus;
  metric_t    minus;
  logic [SEQS-1:0] listed_seq;
  logic       listed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      near_metric[k] = '0;
    end
    center_hyp = '0;
    near_valid = '0;
    for (int q = 0; q < SEQS; q++) begin
      if (best_seq == 2'(q)) begin
        for (int k = 0; k < 4; k++) begin
          near_metric[k] = history_metric[q][k];
        end
        center_hyp = history_hyp[q][1];
        near_valid = history_valid[q];
      end
    end
    if (!best_contiguous) begin
      near_valid = '0;
    end

    plus = near_valid[0] ? near_metric[0] : '0;
    minus = near_valid[2] ? near_metric[2] : '0;
  end

  // Each sequence judges its own centre, and best_seq picks one result, which keeps the history
  // multiplexer off the path to the list's enables.
  always_comb begin
    for (int q = 0; q < SEQS; q++) begin
      metric_t centre;
      metric_t later;
      metric_t earlier;
      metric_t earliest;
      logic [3:0] valid;
      valid = history_valid[q];
      centre = history_metric[q][1];
      later = valid[0] ? history_metric[q][0] : '0;
      earlier = valid[2] ? history_metric[q][2] : '0;
      earliest = valid[3] ? history_metric[q][3] : '0;
      listed_seq[q] = valid[1];
      listed_seq[q] = listed_seq[q] & (centre >= cfg_threshold);
      listed_seq[q] = listed_seq[q] & (centre > earlier);
      listed_seq[q] = listed_seq[q] & (centre > earliest);
      listed_seq[q] = listed_seq[q] & (centre >= later);
      listed_seq[q] = listed_seq[q] & (centre >= best_metric);
    end
    listed = 1'b0;
    for (int q = 0; q < SEQS; q++) begin
      if (best_seq == 2'(q)) begin
        listed = listed_seq[q];
      end
    end
    listed = listed & best_contiguous;
  end

  for (genvar q = 0; q < SEQS; q++) begin : g_history
    logic       shift;
    logic       history_clk;
    metric_t    metric_q [4];
    logic [2:0] hyp_q [2];
    logic [3:0] valid_q;

    assign shift = search_en & best_valid & (best_seq == 2'(q));

    cs_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          metric_q[k] <= '0;
        end
        hyp_q[0] <= '0;
        hyp_q[1] <= '0;
      end else begin
        metric_q[0] <= best_metric;
        for (int k = 1; k < 4; k++) begin
          metric_q[k] <= metric_q[k-1];
        end
        hyp_q[0] <= best_hyp;
        hyp_q[1] <= hyp_q[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else if (!search_en) begin
        valid_q <= '0;
      end else if (shift) begin
        valid_q <= {near_valid[2:0], 1'b1};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign history_metric[q][k] = metric_q[k];
    end
    assign history_hyp[q][0] = hyp_q[0];
    assign history_hyp[q][1] = hyp_q[1];
    assign history_valid[q] = valid_q;
  end

  // Listed position
  typedef struct packed {
    metric_t    metric;
    pos_t       pos;
    logic [1:0] seq;
    logic [2:0] hyp;
    metric_t    minus;
    metric_t    plus;
  } entry_t;

  logic   new_valid;
  logic   new_end;
  entry_t new_entry;
  logic   new_clk;

  cs_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (best_valid & listed),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_end <= 1'b0;
    end else begin
      new_valid <= best_valid & listed & search_en;
      new_end <= best_valid & best_end & search_en;
    end
  end

  always_ff @(posedge new_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_entry <= '0;
    end else begin
      new_entry.metric <= near_metric[1];
      new_entry.pos <= best_center;
      new_entry.seq <= best_seq;
      new_entry.hyp <= center_hyp;
      new_entry.minus <= minus;
      new_entry.plus <= plus;
    end
  end

  // Insertion stage
  logic             insert_valid;
  logic             insert_end;
  entry_t           insert_entry;
  logic [DEPTH-1:0] insert_above;
  logic             insert_clk;

  cs_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (new_valid),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_end <= 1'b0;
    end else begin
      insert_valid <= new_valid & search_en;
      insert_end <= new_end & search_en;
    end
  end

  always_ff @(posedge insert_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_entry <= '0;
    end else begin
      insert_entry <= new_entry;
    end
  end

  // Live list, sorted by falling metric
  entry_t           live [DEPTH];
  logic [DEPTH-1:0] live_valid;
  logic [3:0]       live_count;
  logic [DEPTH-1:0] take_new;
  logic [DEPTH-1:0] take_previous;

  for (genvar i = 0; i < DEPTH; i++) begin : g_live
    entry_t prior;
    logic   prior_valid;
    entry_t entry_q;
    logic   valid_q;
    logic   entry_clk;

    // Entry 0 is only ever written from the new position
    if (i == 0) begin : g_first
      assign take_new[i] = insert_valid & (insert_end | insert_above[0]);
      assign take_previous[i] = 1'b0;
      assign prior = insert_entry;
      assign prior_valid = 1'b1;
    end else begin : g_rest
      assign take_new[i] = insert_valid & ~insert_end & insert_above[i] & ~insert_above[i-1];
      assign take_previous[i] = insert_valid & ~insert_end & insert_above[i-1];
      assign prior = live[i-1];
      assign prior_valid = live_valid[i-1];
    end

    cs_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_new[i] | take_previous[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (take_new[i]) begin
        entry_q <= insert_entry;
      end else begin
        entry_q <= prior;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (!search_en) begin
        valid_q <= 1'b0;
      end else if (take_new[i]) begin
        valid_q <= 1'b1;
      end else if (take_previous[i]) begin
        valid_q <= prior_valid;
      end else if (insert_end) begin
        valid_q <= 1'b0;
      end
    end

    assign live[i] = entry_q;
    assign live_valid[i] = valid_q;
  end

  // The new position is compared with the list as it stands after this cycle's insertion, so two
  // positions listed in consecutive cycles still go in order. An equal metric does not pass an
  // existing entry, so the earlier stays first.
  logic             above_insert;
  logic [DEPTH-1:0] above_live;
  logic [DEPTH-1:0] above_next;

  assign above_insert = new_entry.metric > insert_entry.metric;

  for (genvar i = 0; i < DEPTH; i++) begin : g_above
    logic next_valid;
    logic next_greater;

    assign above_live[i] = new_entry.metric > live[i].metric;

    if (i == 0) begin : g_first
      assign next_valid = search_en & (take_new[i] | (~insert_end & live_valid[i]));
      assign next_greater = take_new[i] ? above_insert : above_live[i];
    end else begin : g_rest
      assign next_valid = search_en & (take_new[i] | (take_previous[i] ? live_valid[i-1]
                                                                        : (~insert_end & live_valid[i])));
      assign next_greater = take_new[i] ? above_insert : (take_previous[i] ? above_live[i-1] : above_live[i]);
    end

    assign above_next[i] = ~next_valid | next_greater;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_above <= '0;
    end else begin
      insert_above <= above_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= '0;
    end else if (!search_en) begin
      live_count <= '0;
    end else if (insert_end) begin
      live_count <= {3'd0, insert_valid};
    end else if (insert_valid & insert_above[DEPTH-1] & (live_count != 4'(DEPTH))) begin
      live_count <= live_count + 4'd1;
    end
  end

  // Working copy and its hand-over
  entry_t     copy [DEPTH];
  logic [4:0] copy_frac [DEPTH];
  logic [3:0] copy_count;
  logic       list_done;
  logic       copy_ready;
  logic       take_copy;
  logic       copy_clk;

  assign take_copy = insert_end & live_valid[0] & list_done;

  cs_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take_copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        copy[i] <= '0;
      end
      copy_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        copy[i] <= live[i];
      end
      copy_count <= live_count;
    end
  end

  // cand_ready is a register of its own, equal to copy_ready & ~list_done, because it travels to the
  // secondary step and into its job decision
  logic list_done_next;
  logic copy_ready_next;

  always_comb begin
    list_done_next = list_done;
    if (take_copy) begin
      list_done_next = 1'b0;
    end else if (cand_done & cand_ready) begin
      list_done_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done <= 1'b1;
      cand_ready <= 1'b0;
    end else begin
      list_done <= list_done_next;
      cand_ready <= copy_ready_next & ~list_done_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (count_clear) begin
      drop_count <= '0;
    end else if (insert_end & live_valid[0] & ~list_done & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Fine timing over the copy, one entry after the other
  logic       timing_start;
  logic [2:0] timing_index;
  logic       timing_done;
  logic [4:0] timing_frac;

  // The next entry's operands are registered in the cycle before its start, so the copy's read
  // multiplexer does not feed the interpolation's subtractions
  metric_t    timing_metric;
  metric_t    timing_minus;
  metric_t    timing_plus;
  logic [2:0] timing_next;

  assign timing_next = timing_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_metric <= '0;
      timing_minus <= '0;
      timing_plus <= '0;
    end else if (take_copy) begin
      timing_metric <= live[0].metric;
      timing_minus <= live[0].minus;
      timing_plus <= live[0].plus;
    end else if (timing_done) begin
      timing_metric <= copy[timing_next].metric;
      timing_minus <= copy[timing_next].minus;
      timing_plus <= copy[timing_next].plus;
    end
  end

  cs_fine_timing u_fine_timing (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (timing_start),
    .metric  (timing_metric),
    .m_minus (timing_minus),
    .m_plus  (timing_plus),
    .done    (timing_done),
    .frac    (timing_frac)
  );

  always_comb begin
    copy_ready_next = copy_ready;
    if (take_copy) begin
      copy_ready_next = 1'b0;
    end else if (timing_done && (4'(timing_index) + 4'd1 == copy_count)) begin
      copy_ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_start <= 1'b0;
      timing_index <= '0;
      copy_ready <= 1'b0;
    end else begin
      timing_start <= 1'b0;
      copy_ready <= copy_ready_next;
      if (take_copy) begin
        timing_start <= 1'b1;
        timing_index <= '0;
      end else if (timing_done) begin
        if (4'(timing_index) + 4'd1 != copy_count) begin
          timing_start <= 1'b1;
          timing_index <= timing_index + 3'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_frac
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_frac[i] <= '0;
      end else if (timing_done & (timing_index == 3'(i))) begin
        copy_frac[i] <= timing_frac;
      end
    end
  end

  // Read ports
  assign cand_count = copy_count;
  assign cand_metric = copy[cand_index].metric;
  assign cand_pos = copy[cand_index].pos;
  assign cand_seq = copy[cand_index].seq;
  assign cand_hyp = copy[cand_index].hyp;
  assign cand_frac = copy_frac[cand_index];

  assign reg_metric = copy[reg_index].metric;
  assign reg_pos = copy[reg_index].pos;
  assign reg_seq = copy[reg_index].seq;
  assign reg_hyp = copy[reg_index].hyp;
  assign reg_frac = copy_frac[reg_index];
  assign reg_valid = 4'(reg_index) < copy_count;
  assign reg_live_metric = live_valid[reg_index] ? live[reg_index].metric : '0;

endmodule
