// The secondary step takes a candidate or a tracking request, captures its burst in the four rings and reads
// it back one antenna at a time through the shared multiplier, which derotates every sample. Pass 1 correlates
// the PSS at nine offsets and measures the residual frequency with a CORDIC. For a candidate, pass 2 then loads
// the PSS and SSS of every antenna into the FFT, estimates the channel, combines the SSS spectra and runs the match.
module cs_readback
  import cs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sample_strobe,
  input  logic [SCOUNT_W-1:0] sample_count,
  input  logic [23:0]         cfg_burst_period,
  input  logic [15:0]         cfg_carrier_mhz,

  input  logic                cand_ready,
  input  logic [3:0]          cand_count,
  output logic [2:0]          cand_index,
  input  logic [CMETRIC_W-1:0] cand_metric,
  input  logic [SCOUNT_W-1:0] cand_pos,
  input  logic [1:0]          cand_seq,
  input  logic [2:0]          cand_hyp,
  input  logic [4:0]          cand_frac,
  output logic                cand_done,

  input  logic                trk_active,
  input  logic                trk_req,
  input  logic [SCOUNT_W-1:0] trk_pos,
  input  logic [15:0]         trk_freq_hz,
  input  logic [9:0]          trk_pci,
  output logic                trk_resp_valid,
  output logic                trk_resp_skip,
  output logic [SCOUNT_W-1:0] trk_meas_pos,
  output logic [4:0]          trk_meas_frac,
  output logic [15:0]         trk_residual_hz,

  output logic                res_valid,
  output logic [1:0]          res_kind,
  output logic [9:0]          res_pci,
  output logic [SCOUNT_W-1:0] res_pos,
  output logic [4:0]          res_frac,
  output logic [15:0]         res_freq_hz,
  output logic [6:0]          res_quality,

  output logic                cap_arm,
  output logic [SCOUNT_W-1:0] cap_count,
  output logic                cap_release,
  input  logic [ANT-1:0]      cap_frozen,
  output logic [ANT-1:0]      rb_req,
  output logic [8:0]          rb_addr,
  input  logic [ANT-1:0]      rb_valid,
  input  logic [32*ANT-1:0]   rb_data,

  output logic                busy,

  input  logic                dbg_req,
  input  logic                dbg_sel,
  input  logic [7:0]          dbg_addr,
  output logic                dbg_ack,
  output logic                dbg_refused,
  output logic [31:0]         dbg_data,

  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [31:0]         bist_din,
  input  logic [31:0]         bist_bm,
  output logic [31:0]         fft_bist_dout,
  output logic [31:0]         chan_bist_dout
);

  localparam logic [23:0] MIN_PERIOD = 24'd2048;
  localparam logic [23:0] LEAD = 24'd64;
  localparam int CREDITS = 8;

  // Time-domain PSS signs, bit t set where the part is negative
  localparam logic [127:0] PSS_RE_NEG0 = 128'h09f305ca7feea65394caeffca7419f21;
  localparam logic [127:0] PSS_IM_NEG0 = 128'h0ac3d72726436f90ec127b363628795e;
  localparam logic [127:0] PSS_RE_NEG1 = 128'h921ab309b4891a07c0b1225b219ab093;
  localparam logic [127:0] PSS_IM_NEG1 = 128'h50c7b3914bee7eea5103105aec6439ea;
  localparam logic [127:0] PSS_RE_NEG2 = 128'h43559e97eda7cc4ee467cb6fd2f35585;
  localparam logic [127:0] PSS_IM_NEG2 = 128'hdbae0503982fe920f6d017cc7ebf1448;

  function automatic logic [15:0] cordic_step_angle(input logic [3:0] step);
    logic [15:0] value;
    case (step)
      4'd0: value = 16'd8192;
      4'd1: value = 16'd4836;
      4'd2: value = 16'd2555;
      4'd3: value = 16'd1297;
      4'd4: value = 16'd651;
      4'd5: value = 16'd326;
      4'd6: value = 16'd163;
      4'd7: value = 16'd81;
      4'd8: value = 16'd41;
      4'd9: value = 16'd20;
      4'd10: value = 16'd10;
      4'd11: value = 16'd5;
      4'd12: value = 16'd3;
      4'd13: value = 16'd1;
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  function automatic logic [1:0] modulo3(input logic [9:0] value);
    logic [3:0] sum;
    sum = 4'd0;
    for (int i = 0; i < 10; i++) begin
      sum = (sum + (i[0] ? {2'b0, value[i], 1'b0} : {3'b0, value[i]})) % 4'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  function automatic logic [5:0] leading_one(input logic [33:0] value);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 34; i++) begin
      if (value[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  typedef enum logic [5:0] {
    S_IDLE,
    S_SKIP,
    S_PREDICT,
    S_DIVIDE_SETUP,
    S_DIVIDE,
    S_POSITION,
    S_ARM,
    S_FROZEN,
    S_INC1,
    S_P1A_READ,
    S_P1A_METRIC,
    S_FRAC_SETUP,
    S_FRAC,
    S_P1B_READ,
    S_P1B_PRODUCT,
    S_CORDIC_SETUP,
    S_CORDIC,
    S_RESIDUAL,
    S_TRACK_DONE,
    S_INC2,
    S_SSS_PHASE,
    S_PSS_LOAD,
    S_PSS_FFT,
    S_PSS_EST,
    S_SSS_LOAD,
    S_SSS_FFT,
    S_SSS_COMBINE,
    S_MATCH,
    S_RESULT,
    S_NEXT
  } state_t;

  state_t state;
  state_t state_previous;
  logic   settled;
  logic   wait_issue;

  // Operands of the single products issued by the sequencer
  logic [16:0] arith_x_i;
  logic [16:0] arith_x_q;
  logic [16:0] arith_w_i;
  logic [16:0] arith_w_q;
  logic [3:0]  arith_shift;
  logic [16:0] issue_x_i;
  logic [16:0] issue_x_q;
  logic [16:0] issue_w_i;
  logic [16:0] issue_w_q;
  logic [3:0]  issue_shift;
  logic        dbg_sel_held;

  // Sample count
  logic [23:0] now_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_count <= '0;
    end else if (sample_strobe) begin
      now_count <= sample_count;
    end
  end

  // Shared multiplier port
  logic        mul_valid;
  logic        mul_table;
  logic [7:0]  mul_index;
  logic [16:0] mul_x_i;
  logic [16:0] mul_x_q;
  logic [16:0] mul_w_i;
  logic [16:0] mul_w_q;
  logic [3:0]  mul_shift;
  logic        mul_load;
  logic        mul_out_valid;
  logic [34:0] mul_out_i;
  logic [34:0] mul_out_q;

  logic        own_mul_valid;
  logic        own_mul_table;
  logic [7:0]  own_mul_index;
  logic [16:0] own_mul_x_i;
  logic [16:0] own_mul_x_q;
  logic [16:0] own_mul_w_i;
  logic [16:0] own_mul_w_q;
  logic [3:0]  own_mul_shift;
  logic        own_mul_load;

  logic        est_mul_valid;
  logic [16:0] est_mul_x_i;
  logic [16:0] est_mul_x_q;
  logic [16:0] est_mul_w_i;
  logic [16:0] est_mul_w_q;
  logic [3:0]  est_mul_shift;

  logic        match_mul_valid;
  logic [16:0] match_mul_x_i;
  logic [16:0] match_mul_x_q;
  logic [16:0] match_mul_w_i;
  logic [16:0] match_mul_w_q;

  // Only one unit drives the multiplier at a time, and an idle unit drives zeros
  assign mul_valid = own_mul_valid | est_mul_valid | match_mul_valid;
  assign mul_table = own_mul_table;
  assign mul_index = own_mul_index;
  assign mul_x_i = own_mul_x_i | est_mul_x_i | match_mul_x_i;
  assign mul_x_q = own_mul_x_q | est_mul_x_q | match_mul_x_q;
  assign mul_w_i = own_mul_w_i | est_mul_w_i | match_mul_w_i;
  assign mul_w_q = own_mul_w_q | est_mul_w_q | match_mul_w_q;
  assign mul_shift = own_mul_shift | est_mul_shift;
  assign mul_load = own_mul_load;

  // SRAM ports
  logic        fft_men;
  logic        fft_wen;
  logic        fft_ren;
  logic [7:0]  fft_addr;
  logic [31:0] fft_din;
  logic [31:0] fft_dout;
  logic [31:0] fft_rdata;
  logic        chan_men;
  logic        chan_wen;
  logic        chan_ren;
  logic [7:0]  chan_addr;
  logic [31:0] chan_din;
  logic [31:0] chan_dout;
  logic [31:0] chan_rdata;

  logic        unit_fft_men;
  logic        unit_fft_wen;
  logic        unit_fft_ren;
  logic [7:0]  unit_fft_addr;
  logic [31:0] unit_fft_din;
  logic        est_fft_men;
  logic        est_fft_wen;
  logic        est_fft_ren;
  logic [7:0]  est_fft_addr;
  logic [31:0] est_fft_din;
  logic        match_fft_men;
  logic        match_fft_ren;
  logic [7:0]  match_fft_addr;
  logic        est_chan_men;
  logic        est_chan_wen;
  logic        est_chan_ren;
  logic [7:0]  est_chan_addr;
  logic [31:0] est_chan_din;
  logic        dbg_read;

  assign fft_men = unit_fft_men | est_fft_men | match_fft_men | (dbg_read && !dbg_sel);
  assign fft_wen = unit_fft_wen | est_fft_wen;
  assign fft_ren = unit_fft_ren | est_fft_ren | match_fft_ren | (dbg_read && !dbg_sel);
  assign fft_addr = unit_fft_addr | est_fft_addr | match_fft_addr | ((dbg_read && !dbg_sel) ? dbg_addr : 8'd0);
  assign fft_din = unit_fft_din | est_fft_din;
  assign chan_men = est_chan_men | (dbg_read && dbg_sel);
  assign chan_wen = est_chan_wen;
  assign chan_ren = est_chan_ren | (dbg_read && dbg_sel);
  assign chan_addr = est_chan_addr | ((dbg_read && dbg_sel) ? dbg_addr : 8'd0);
  assign chan_din = est_chan_din;

  cs_sram_256x32 u_fft_sram (
    .clk       (clk),
    .men       (fft_men),
    .wen       (fft_wen),
    .ren       (fft_ren),
    .addr      (fft_addr),
    .din       (fft_din),
    .bm        (32'hffff_ffff),
    .dout      (fft_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cs_sram_256x32 u_chan_sram (
    .clk       (clk),
    .men       (chan_men),
    .wen       (chan_wen),
    .ren       (chan_ren),
    .addr      (chan_addr),
    .din       (chan_din),
    .bm        (32'hffff_ffff),
    .dout      (chan_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign fft_bist_dout = fft_dout;
  assign chan_bist_dout = chan_dout;

  // Read data registered before any use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_rdata <= '0;
      chan_rdata <= '0;
    end else begin
      fft_rdata <= fft_dout;
      chan_rdata <= chan_dout;
    end
  end

  // Units
  logic       load_start;
  logic       fft_start;
  logic       fft_done;
  logic       est_start;
  logic       est_combine;
  logic       est_done;
  logic       match_start;
  logic       match_done;
  logic [8:0] match_nid1;
  logic [30:0] match_score;
  logic       pss_load;
  logic       pss_step;
  logic       pss_bit;
  logic       sss_load;
  logic [1:0] sss_block;
  logic [3:0] sss_group;
  logic       sss_step;
  logic [7:0] sss_sign;
  logic [1:0] job_seq;
  logic [1:0] antenna;
  logic [2:0] channel_shift;

  cs_fft128 u_fft (
    .clk           (clk),
    .rst_n         (rst_n),
    .mul_valid     (mul_valid),
    .mul_table     (mul_table),
    .mul_index     (mul_index),
    .mul_x_i       (mul_x_i),
    .mul_x_q       (mul_x_q),
    .mul_w_i       (mul_w_i),
    .mul_w_q       (mul_w_q),
    .mul_shift     (mul_shift),
    .mul_load      (mul_load),
    .mul_out_valid (mul_out_valid),
    .mul_out_i     (mul_out_i),
    .mul_out_q     (mul_out_q),
    .load_start    (load_start),
    .fft_start     (fft_start),
    .fft_done      (fft_done),
    .sram_men      (unit_fft_men),
    .sram_wen      (unit_fft_wen),
    .sram_ren      (unit_fft_ren),
    .sram_addr     (unit_fft_addr),
    .sram_din      (unit_fft_din),
    .sram_rdata    (fft_rdata)
  );

  cs_chan_est u_chan (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (est_start),
    .combine       (est_combine),
    .antenna       (antenna),
    .shift         (channel_shift),
    .done          (est_done),
    .pss_load      (pss_load),
    .pss_step      (pss_step),
    .pss_bit       (pss_bit),
    .fft_men       (est_fft_men),
    .fft_wen       (est_fft_wen),
    .fft_ren       (est_fft_ren),
    .fft_addr      (est_fft_addr),
    .fft_din       (est_fft_din),
    .fft_rdata     (fft_rdata),
    .chan_men      (est_chan_men),
    .chan_wen      (est_chan_wen),
    .chan_ren      (est_chan_ren),
    .chan_addr     (est_chan_addr),
    .chan_din      (est_chan_din),
    .chan_rdata    (chan_rdata),
    .mul_valid     (est_mul_valid),
    .mul_x_i       (est_mul_x_i),
    .mul_x_q       (est_mul_x_q),
    .mul_w_i       (est_mul_w_i),
    .mul_w_q       (est_mul_w_q),
    .mul_shift     (est_mul_shift),
    .mul_out_valid (mul_out_valid),
    .mul_out_i     (mul_out_i),
    .mul_out_q     (mul_out_q)
  );

  cs_sss_gen u_gen (
    .clk       (clk),
    .rst_n     (rst_n),
    .pss_load  (pss_load),
    .pss_seq   (job_seq),
    .pss_step  (pss_step),
    .pss_bit   (pss_bit),
    .sss_load  (sss_load),
    .sss_block (sss_block),
    .sss_group (sss_group),
    .sss_seq   (job_seq),
    .sss_step  (sss_step),
    .sss_sign  (sss_sign)
  );

  cs_sss_match u_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (match_start),
    .done          (match_done),
    .best_nid1     (match_nid1),
    .best_score    (match_score),
    .sss_load      (sss_load),
    .sss_block     (sss_block),
    .sss_group     (sss_group),
    .sss_step      (sss_step),
    .sss_sign      (sss_sign),
    .fft_men       (match_fft_men),
    .fft_ren       (match_fft_ren),
    .fft_addr      (match_fft_addr),
    .fft_rdata     (fft_rdata),
    .mul_valid     (match_mul_valid),
    .mul_x_i       (match_mul_x_i),
    .mul_x_q       (match_mul_x_q),
    .mul_w_i       (match_mul_w_i),
    .mul_w_q       (match_mul_w_q),
    .mul_out_valid (mul_out_valid),
    .mul_out_q     (mul_out_q)
  );

  // Job selection
  logic        job_track;
  logic [23:0] job_pos;
  logic [2:0]  job_hyp;
  logic [15:0] job_freq;
  logic [9:0]  job_pci;
  logic        last_ident;
  logic        trk_pending;
  logic [23:0] pending_pos;
  logic [15:0] pending_freq;
  logic [9:0]  pending_pci;
  logic        list_finished;
  logic        cand_waiting;
  logic        grant_track;
  logic        grant_ident;
  logic        list_empty;

  // The candidate interface and the request's advance test are registered, and S_IDLE decides from its second
  // cycle on, when the registers describe the current index and request. This keeps the search unit's read
  // multiplexer and the 24-bit advance test off the job registers' enables. A request is taken only after its
  // fields have been held for a cycle, and the advance test uses the count of the next cycle, so it sees the
  // same count as the decision.
  logic        cand_left_q;
  logic        cand_none_q;
  logic [23:0] cand_pos_q;
  logic [1:0]  cand_seq_q;
  logic [2:0]  cand_hyp_q;
  logic        pending_seen;
  logic        pending_late;
  logic [23:0] now_next;
  logic        idle_settled;

  assign now_next = sample_strobe ? sample_count : now_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_left_q <= 1'b0;
      cand_none_q <= 1'b0;
      cand_pos_q <= '0;
      cand_seq_q <= '0;
      cand_hyp_q <= '0;
      pending_seen <= 1'b0;
      pending_late <= 1'b0;
    end else begin
      cand_left_q <= cand_ready && ({1'b0, cand_index} < cand_count);
      cand_none_q <= cand_ready && (cand_count == 4'd0);
      cand_pos_q <= cand_pos;
      cand_seq_q <= cand_seq;
      cand_hyp_q <= cand_hyp;
      pending_seen <= trk_pending && !trk_req && !grant_track;
      pending_late <= signed'(pending_pos - now_next) < signed'(LEAD);
    end
  end

  assign idle_settled = (state == S_IDLE) && settled;
  assign cand_waiting = cand_left_q && !list_finished;
  assign list_empty = idle_settled && cand_none_q && !list_finished;
  assign grant_track = idle_settled && pending_seen && (last_ident || !cand_waiting);
  assign grant_ident = idle_settled && !grant_track && cand_waiting && !(trk_active && last_ident);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_pending <= 1'b0;
      pending_pos <= '0;
      pending_freq <= '0;
      pending_pci <= '0;
    end else if (trk_req) begin
      trk_pending <= 1'b1;
      pending_pos <= trk_pos;
      pending_freq <= trk_freq_hz;
      pending_pci <= trk_pci;
    end else if (grant_track) begin
      trk_pending <= 1'b0;
    end
  end

  logic [15:0] hyp_freq;

  always_comb begin
    case (cand_hyp_q)
      3'd0: hyp_freq = -16'sd20000;
      3'd1: hyp_freq = -16'sd10000;
      3'd3: hyp_freq = 16'sd10000;
      3'd4: hyp_freq = 16'sd20000;
      default: hyp_freq = 16'sd0;
    endcase
  end

  // Burst prediction
  logic [25:0] elapsed;
  logic [23:0] period;
  logic [23:0] distance;
  logic [23:0] lead_distance;
  logic [27:0] dividend;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [4:0]  divide_step;
  logic        hyp_zero;
  logic        hyp_negative;
  logic [23:0] predicted;

  assign period = (cfg_burst_period < MIN_PERIOD) ? MIN_PERIOD : cfg_burst_period;
  assign distance = job_pos + elapsed[23:0] - now_count;
  assign hyp_zero = (job_hyp == 3'd2);
  assign hyp_negative = (job_hyp < 3'd2);

  // Drift-free burst position, registered for S_POSITION, which follows the 28 divide steps with job_pos and
  // elapsed held
  logic [23:0] position_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_base <= '0;
    end else begin
      position_base <= job_pos + elapsed[23:0];
    end
  end

  // Read engine
  logic [23:0] read_base;
  logic [7:0]  read_length;
  logic [7:0]  read_issued;
  logic [3:0]  in_flight;
  logic        read_active;
  logic        read_request;
  logic        response_valid;
  logic [31:0] response_word;
  // The phase is kept half a table step (2048) ahead, so its top byte is the rounded table index
  logic [19:0] phase;
  logic [19:0] phase_start;
  logic [19:0] increment;
  logic        load_mode;

  assign read_active = (state == S_P1A_READ) || (state == S_P1B_READ) || (state == S_PSS_LOAD)
                    || (state == S_SSS_LOAD);
  assign read_request = read_active && (read_issued < read_length) && (in_flight < 4'(CREDITS));
  assign load_mode = (state == S_PSS_LOAD) || (state == S_SSS_LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req <= '0;
      rb_addr <= '0;
    end else begin
      rb_req <= read_request ? (4'b0001 << antenna) : 4'b0000;
      rb_addr <= 9'(read_base + 24'(read_issued));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_word <= '0;
    end else begin
      response_valid <= |rb_valid;
      response_word <= rb_data[32 * antenna +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(read_request) - 4'(response_valid);
    end
  end

  // Derotation of each response
  always_comb begin
    own_mul_valid = 1'b0;
    own_mul_table = 1'b0;
    own_mul_index = '0;
    own_mul_x_i = '0;
    own_mul_x_q = '0;
    own_mul_w_i = '0;
    own_mul_w_q = '0;
    own_mul_shift = '0;
    own_mul_load = 1'b0;
    if (response_valid && read_active) begin
      own_mul_valid = 1'b1;
      own_mul_table = 1'b1;
      own_mul_index = phase[19:12];
      own_mul_x_i = 17'(signed'(response_word[27:14]));
      own_mul_x_q = 17'(signed'(response_word[13:0]));
      own_mul_shift = 4'd14;
      own_mul_load = load_mode;
    end else if (wait_issue) begin
      own_mul_valid = 1'b1;
      own_mul_shift = issue_shift;
      own_mul_x_i = issue_x_i;
      own_mul_x_q = issue_x_q;
      own_mul_w_i = issue_w_i;
      own_mul_w_q = issue_w_q;
    end
  end

  // Correlator, one offset at a time, with the two halves apart
  logic               z_valid;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic [7:0]         sample_index;
  logic               coeff_re;
  logic               coeff_im;
  logic signed [23:0] acc_i [2];
  logic signed [23:0] acc_q [2];
  logic signed [23:0] whole_i;
  logic signed [23:0] whole_q;

  // The state decode for z_valid is taken a cycle late. No product arrives in the first cycle of a read
  // state or of the state after it, because a read's 128 products end with the transition.
  logic correlating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlating <= 1'b0;
    end else begin
      correlating <= (state == S_P1A_READ) || (state == S_P1B_READ);
    end
  end

  assign z_valid = mul_out_valid && correlating;
  assign z_i = 16'(mul_out_i);
  assign z_q = 16'(mul_out_q);

  // The coefficient signs are looked up a cycle ahead, at the index of the next product, from a copy of the
  // sequence taken a cycle after job_seq, which changes only in S_IDLE, so the copy is never stale during a read.
  logic [7:0] index_next;
  logic [1:0] coeff_seq;
  logic       look_re;
  logic       look_im;

  always_comb begin
    if (!read_active) begin
      index_next = '0;
    end else if (z_valid) begin
      index_next = sample_index + 8'd1;
    end else begin
      index_next = sample_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_seq <= '0;
    end else begin
      coeff_seq <= (job_seq == 2'd3) ? 2'd0 : job_seq;
    end
  end

  always_comb begin
    case (coeff_seq)
      2'd1: begin
        look_re = PSS_RE_NEG1[index_next[6:0]];
        look_im = PSS_IM_NEG1[index_next[6:0]];
      end
      2'd2: begin
        look_re = PSS_RE_NEG2[index_next[6:0]];
        look_im = PSS_IM_NEG2[index_next[6:0]];
      end
      default: begin
        look_re = PSS_RE_NEG0[index_next[6:0]];
        look_im = PSS_IM_NEG0[index_next[6:0]];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_re <= PSS_RE_NEG0[0];
      coeff_im <= PSS_IM_NEG0[0];
    end else begin
      coeff_re <= look_re;
      coeff_im <= look_im;
    end
  end

  logic signed [16:0] term_i;
  logic signed [16:0] term_q;

  always_comb begin
    logic signed [16:0] re_i;
    logic signed [16:0] re_q;
    logic signed [16:0] im_i;
    logic signed [16:0] im_q;
    re_i = coeff_re ? -17'(z_i) : 17'(z_i);
    re_q = coeff_re ? -17'(z_q) : 17'(z_q);
    im_i = coeff_im ? -17'(z_i) : 17'(z_i);
    im_q = coeff_im ? -17'(z_q) : 17'(z_q);
    term_i = re_i + im_q;
    term_q = re_q - im_i;
  end

  assign whole_i = acc_i[0] + acc_i[1];
  assign whole_q = acc_q[0] + acc_q[1];

  // Metric, level and phase products
  logic [33:0]        metric_sum;
  logic [13:0]        level_max;
  logic [3:0]         issue_count;
  logic [3:0]         retire_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        acc_i[j] <= '0;
        acc_q[j] <= '0;
      end
    end else if (z_valid) begin
      acc_i[sample_index[6]] <= acc_i[sample_index[6]] + 24'(term_i);
      acc_q[sample_index[6]] <= acc_q[sample_index[6]] + 24'(term_q);
    end else if (wait_issue && ((state == S_P1A_METRIC) || (state == S_P1B_PRODUCT))) begin
      for (int j = 0; j < 2; j++) begin
        acc_i[j] <= '0;
        acc_q[j] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else begin
      sample_index <= index_next;
    end
  end

  logic [13:0] magnitude_i;
  logic [13:0] magnitude_q;

  assign magnitude_i = response_word[27] ? 14'(-signed'(response_word[27:14])) : response_word[27:14];
  assign magnitude_q = response_word[13] ? 14'(-signed'(response_word[13:0])) : response_word[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_max <= '0;
    end else if (state == S_INC1) begin
      level_max <= '0;
    end else if (response_valid && (state == S_P1A_READ)) begin
      if ((magnitude_i >= magnitude_q) && (magnitude_i > level_max)) begin
        level_max <= magnitude_i;
      end else if ((magnitude_q > magnitude_i) && (magnitude_q > level_max)) begin
        level_max <= magnitude_q;
      end
    end
  end

  // Pick and fraction
  logic [33:0] best_metric;
  logic [3:0]  best_offset;
  logic [33:0] previous_metric;
  logic [33:0] minus_metric;
  logic [33:0] plus_metric;
  logic        need_plus;
  logic        pick_pending;
  logic [3:0]  pick_offset;
  logic [37:0] fraction_numerator;
  logic [36:0] fraction_denominator;
  logic        fraction_negative;
  logic [3:0]  fraction_magnitude;
  logic [1:0]  fraction_step;
  logic [4:0]  frac;
  logic [23:0] found_pos;

  // CORDIC
  logic signed [39:0] cordic_x;
  logic signed [39:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic [3:0]         cordic_step;
  logic signed [15:0] residual;
  logic [15:0]        freq2;

  // The sign coefficients turn the two halves of a clean PSS against each other, so we remove that angle.
  // It is registered to keep the job_seq decode off the residual step, which comes long after job_seq is set.
  logic [15:0] phase_bias;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_bias <= 16'd1419;
    end else begin
      case (job_seq)
        2'd1: phase_bias <= 16'd515;
        2'd2: phase_bias <= -16'd2750;
        default: phase_bias <= 16'd1419;
      endcase
    end
  end

  // Arithmetic of the sequencer steps
  logic [23:0]        carrier_hundred;
  logic [24:0]        divide_trial;
  logic [33:0]        metric_total;
  logic signed [38:0] fraction_difference;
  logic [40:0]        fraction_trial;
  logic [3:0]         level_bits;

  assign carrier_hundred = {2'b0, cfg_carrier_mhz, 6'b0} + {3'b0, cfg_carrier_mhz, 5'b0}
                         + {6'b0, cfg_carrier_mhz, 2'b0};
  assign divide_trial = {remainder, dividend[27]};
  assign metric_total = metric_sum + mul_out_i[33:0];
  assign fraction_difference = 39'(signed'({1'b0, plus_metric})) - 39'(signed'({1'b0, minus_metric}));
  assign fraction_trial = {3'b0, fraction_denominator, 1'b0} << (2'd3 - fraction_step);
  assign level_bits = 4'(leading_one({20'b0, level_max})) + 4'(level_max != 14'd0);

  // Sequencer
  logic [3:0]  offset_index;
  logic [7:0]  step_count;

  always_comb begin
    arith_x_i = '0;
    arith_x_q = '0;
    arith_w_i = '0;
    arith_w_q = '0;
    arith_shift = '0;
    case (state)
      S_INC1: begin
        arith_x_i = 17'(signed'(job_freq));
        arith_w_i = 17'd8948;
        arith_shift = 4'd15;
      end
      S_INC2: begin
        arith_x_i = 17'(signed'(freq2));
        arith_w_i = 17'd8948;
        arith_shift = 4'd15;
      end
      S_SSS_PHASE: begin
        arith_x_i = 17'(signed'(increment[15:0]));
        arith_w_i = 17'd274;
      end
      S_RESIDUAL: begin
        arith_x_i = 17'(signed'(cordic_angle));
        arith_w_i = 17'd30000;
        arith_shift = 4'd15;
      end
      S_P1A_METRIC: begin
        arith_x_i = 17'(whole_i >>> 8);
        arith_x_q = 17'(whole_q >>> 8);
        arith_w_i = 17'(whole_i >>> 8);
        arith_w_q = -17'(whole_q >>> 8);
      end
      S_P1B_PRODUCT: begin
        arith_x_i = 17'(acc_i[1] >>> 7);
        arith_x_q = 17'(acc_q[1] >>> 7);
        arith_w_i = 17'(acc_i[0] >>> 7);
        arith_w_q = -17'(acc_q[0] >>> 7);
      end
      default: begin
        arith_shift = '0;
      end
    endcase
  end

  // A product is issued from the second cycle of its state, and its inputs are held from the state's first
  // cycle on, so the operands can be registered without a cycle of delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_x_i <= '0;
      issue_x_q <= '0;
      issue_w_i <= '0;
      issue_w_q <= '0;
      issue_shift <= '0;
    end else begin
      issue_x_i <= arith_x_i;
      issue_x_q <= arith_x_q;
      issue_w_i <= arith_w_i;
      issue_w_q <= arith_w_q;
      issue_shift <= arith_shift;
    end
  end

  // While settled, the state equals last cycle's, so the decode can come from a register
  logic issue_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= 1'b0;
    end else begin
      case (state)
        S_INC1,
        S_INC2,
        S_SSS_PHASE,
        S_RESIDUAL,
        S_P1A_METRIC,
        S_P1B_PRODUCT: issue_state <= 1'b1;
        default: issue_state <= 1'b0;
      endcase
    end
  end

  assign wait_issue = settled && issue_state && (issue_count == 4'd0);

  // Counters restart in the first cycle of every state, and products are issued from the second
  assign settled = (state == state_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_previous <= S_IDLE;
      issue_count <= '0;
      retire_count <= '0;
    end else begin
      state_previous <= state;
      if (!settled) begin
        issue_count <= '0;
        retire_count <= '0;
      end else begin
        issue_count <= issue_count + 4'(wait_issue);
        retire_count <= retire_count + 4'(mul_out_valid);
      end
    end
  end

  assign busy = (state != S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job_track <= 1'b0;
      job_pos <= '0;
      job_seq <= '0;
      job_hyp <= '0;
      job_pci <= '0;
      job_freq <= '0;
      last_ident <= 1'b0;
      list_finished <= 1'b0;
      cand_index <= '0;
      cand_done <= 1'b0;
      elapsed <= '0;
      lead_distance <= '0;
      dividend <= '0;
      divisor <= '0;
      remainder <= '0;
      divide_step <= '0;
      predicted <= '0;
      cap_arm <= 1'b0;
      cap_count <= '0;
      cap_release <= 1'b0;
      antenna <= '0;
      offset_index <= '0;
      read_base <= '0;
      read_length <= '0;
      read_issued <= '0;
      phase <= 20'd2048;
      phase_start <= '0;
      increment <= '0;
      load_start <= 1'b0;
      fft_start <= 1'b0;
      est_start <= 1'b0;
      est_combine <= 1'b0;
      match_start <= 1'b0;
      channel_shift <= '0;
      metric_sum <= '0;
      best_metric <= '0;
      best_offset <= '0;
      previous_metric <= '0;
      minus_metric <= '0;
      plus_metric <= '0;
      need_plus <= 1'b0;
      pick_pending <= 1'b0;
      pick_offset <= '0;
      step_count <= '0;
      fraction_numerator <= '0;
      fraction_denominator <= '0;
      fraction_negative <= 1'b0;
      fraction_magnitude <= '0;
      fraction_step <= '0;
      frac <= '0;
      found_pos <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_angle <= '0;
      cordic_step <= '0;
      residual <= '0;
      freq2 <= '0;
      res_valid <= 1'b0;
      trk_resp_valid <= 1'b0;
      trk_resp_skip <= 1'b0;
    end else begin
      cap_arm <= 1'b0;
      cap_release <= 1'b0;
      cand_done <= 1'b0;
      load_start <= 1'b0;
      fft_start <= 1'b0;
      est_start <= 1'b0;
      match_start <= 1'b0;
      res_valid <= 1'b0;
      trk_resp_valid <= 1'b0;

      if (!cand_ready) begin
        list_finished <= 1'b0;
      end

      if (response_valid && read_active) begin
        phase <= phase + increment;
      end

      if (read_request) begin
        read_issued <= read_issued + 8'd1;
      end

      // Best offset so far, kept with its two neighbours for the fraction
      if (pick_pending) begin
        pick_pending <= 1'b0;
        metric_sum <= '0;
        previous_metric <= metric_sum;
        if (need_plus) begin
          plus_metric <= metric_sum;
          need_plus <= 1'b0;
        end
        if ((pick_offset == 4'd0) || (metric_sum > best_metric)) begin
          best_metric <= metric_sum;
          best_offset <= pick_offset;
          minus_metric <= previous_metric;
          need_plus <= 1'b1;
        end
      end

      case (state)
        S_IDLE: begin
          step_count <= '0;
          if (list_empty) begin
            list_finished <= 1'b1;
            cand_done <= 1'b1;
            cand_index <= '0;
          end else if (grant_track) begin
            job_track <= 1'b1;
            job_pos <= pending_pos;
            job_seq <= modulo3(pending_pci);
            job_hyp <= 3'd2;
            job_pci <= pending_pci;
            job_freq <= pending_freq;
            last_ident <= 1'b0;
            if (pending_late) begin
              state <= S_SKIP;
            end else begin
              predicted <= pending_pos;
              state <= S_POSITION;
            end
          end else if (grant_ident) begin
            job_track <= 1'b0;
            job_pos <= cand_pos_q;
            job_seq <= cand_seq_q;
            job_hyp <= cand_hyp_q;
            job_pci <= '0;
            job_freq <= hyp_freq;
            last_ident <= 1'b1;
            elapsed <= {2'b0, period};
            state <= S_PREDICT;
          end
        end

        S_SKIP: begin
          trk_resp_valid <= 1'b1;
          trk_resp_skip <= 1'b1;
          state <= S_IDLE;
        end

        // The distance to the burst is registered in the first cycle and then stepped with elapsed, so the
        // lead test works on a register and not on the three-term sum
        S_PREDICT: begin
          if (!settled) begin
            lead_distance <= distance;
          end else if (signed'(lead_distance) < signed'(LEAD)) begin
            lead_distance <= lead_distance + period;
            elapsed <= elapsed + {2'b0, period};
          end else begin
            state <= S_DIVIDE_SETUP;
          end
        end

        S_DIVIDE_SETUP: begin
          divisor <= {carrier_hundred[22:0], 1'b0};
          dividend <= (hyp_negative ? ((job_hyp == 3'd0) ? {elapsed, 2'b0} : {1'b0, elapsed, 1'b0})
                                    : ((job_hyp == 3'd4) ? {elapsed, 2'b0} : {1'b0, elapsed, 1'b0}))
                      + {4'b0, carrier_hundred};
          remainder <= '0;
          divide_step <= '0;
          if (hyp_zero || (cfg_carrier_mhz == 16'd0)) begin
            predicted <= job_pos + elapsed[23:0];
            state <= S_POSITION;
          end else begin
            state <= S_DIVIDE;
          end
        end

        S_DIVIDE: begin
          // The quotient bits enter the dividend from below as its bits leave at the top, so after the 28 steps
          // the dividend register holds the quotient
          if (divide_trial >= {1'b0, divisor}) begin
            remainder <= 24'(divide_trial - {1'b0, divisor});
            dividend <= {dividend[26:0], 1'b1};
          end else begin
            remainder <= divide_trial[23:0];
            dividend <= {dividend[26:0], 1'b0};
          end
          divide_step <= divide_step + 5'd1;
          if (divide_step == 5'd27) begin
            state <= S_POSITION;
          end
        end

        S_POSITION: begin
          if (!job_track && !hyp_zero && (cfg_carrier_mhz != 16'd0)) begin
            predicted <= hyp_negative ? (position_base + dividend[23:0]) : (position_base - dividend[23:0]);
          end
          state <= S_ARM;
        end

        S_ARM: begin
          cap_arm <= 1'b1;
          cap_count <= predicted + 24'd456;
          step_count <= '0;
          state <= S_FROZEN;
        end

        S_FROZEN: begin
          if (cap_frozen == '0) begin
            step_count <= 8'd1;
          end
          if ((step_count != 8'd0) && (&cap_frozen)) begin
            state <= S_INC1;
          end
        end

        S_INC1: begin
          if (mul_out_valid) begin
            increment <= 20'(signed'(mul_out_i[15:0]));
            metric_sum <= '0;
            offset_index <= '0;
            antenna <= '0;
            read_base <= predicted - 24'd4;
            read_length <= 8'd128;
            read_issued <= '0;
            phase <= 20'd2048;
            state <= S_P1A_READ;
          end
        end

        S_P1A_READ: begin
          if (z_valid && (sample_index == 8'd127)) begin
            state <= S_P1A_METRIC;
          end
        end

        // The metric of an offset is complete after antenna 3. It is compared in the next cycle (pick_pending),
        // while the next offset's read already starts.
        S_P1A_METRIC: begin
          if (mul_out_valid) begin
            read_issued <= '0;
            phase <= 20'd2048;
            state <= S_P1A_READ;
            metric_sum <= metric_total;
            if (antenna != 2'd3) begin
              antenna <= antenna + 2'd1;
            end else begin
              antenna <= '0;
              pick_pending <= 1'b1;
              pick_offset <= offset_index;
              offset_index <= offset_index + 4'd1;
              read_base <= read_base + 24'd1;
              if (offset_index == 4'd8) begin
                state <= S_FRAC_SETUP;
              end
            end
          end
        end

        // One cycle more after the last offset, for its pick
        S_FRAC_SETUP: begin
          if (!pick_pending) begin
            fraction_negative <= fraction_difference[38];
            fraction_numerator <= fraction_difference[38] ? 38'(-fraction_difference) << 4 : 38'(fraction_difference) << 4;
            fraction_denominator <= 37'({best_metric, 1'b0}) - 37'(minus_metric) - 37'(plus_metric);
            fraction_magnitude <= '0;
            fraction_step <= '0;
            found_pos <= predicted - 24'd4 + 24'(best_offset);
            state <= S_FRAC;
          end
        end

        S_FRAC: begin
          fraction_step <= fraction_step + 2'd1;
          // The numerator register holds the remainder from the first step on
          if (fraction_step == 2'd0) begin
            if ((best_offset == 4'd0) || (best_offset == 4'd8) || (fraction_denominator == '0)) begin
              fraction_magnitude <= '0;
              fraction_step <= 2'd0;
              state <= S_P1B_READ;
            end else if ({3'b0, fraction_numerator} >= fraction_trial) begin
              fraction_magnitude <= 4'd8;
              fraction_step <= 2'd0;
              state <= S_P1B_READ;
            end
          end else begin
            if ({3'b0, fraction_numerator} >= fraction_trial) begin
              fraction_numerator <= 38'({3'b0, fraction_numerator} - fraction_trial);
              fraction_magnitude <= fraction_magnitude | (4'd1 << (2'd3 - fraction_step));
            end
            if (fraction_step == 2'd3) begin
              state <= S_P1B_READ;
            end
          end
          antenna <= '0;
          read_base <= predicted - 24'd4 + 24'(best_offset);
          read_length <= 8'd128;
          read_issued <= '0;
          phase <= 20'd2048;
          cordic_x <= '0;
          cordic_y <= '0;
        end

        S_P1B_READ: begin
          frac <= fraction_negative ? 5'(-signed'({1'b0, fraction_magnitude})) : {1'b0, fraction_magnitude};
          if (z_valid && (sample_index == 8'd127)) begin
            state <= S_P1B_PRODUCT;
          end
        end

        S_P1B_PRODUCT: begin
          if (mul_out_valid) begin
            cordic_x <= cordic_x + 40'(signed'(mul_out_i));
            cordic_y <= cordic_y + 40'(signed'(mul_out_q));
            if (antenna == 2'd3) begin
              if (job_track) begin
                cap_release <= 1'b1;
              end
              state <= S_CORDIC_SETUP;
            end else begin
              antenna <= antenna + 2'd1;
              read_issued <= '0;
              phase <= 20'd2048;
              state <= S_P1B_READ;
            end
          end
        end

        // The angle starts from minus the sequence's bias, so the CORDIC ends with theta itself
        S_CORDIC_SETUP: begin
          // The cross product Z was summed in the CORDIC registers
          if (cordic_x < 0) begin
            cordic_x <= -cordic_x;
            cordic_y <= -cordic_y;
            cordic_angle <= 16'h8000 - phase_bias;
          end else begin
            cordic_angle <= 16'h0000 - phase_bias;
          end
          cordic_step <= '0;
          state <= S_CORDIC;
        end

        S_CORDIC: begin
          if (!cordic_y[39]) begin
            cordic_x <= cordic_x + (cordic_y >>> cordic_step);
            cordic_y <= cordic_y - (cordic_x >>> cordic_step);
            cordic_angle <= cordic_angle + cordic_step_angle(cordic_step);
          end else begin
            cordic_x <= cordic_x - (cordic_y >>> cordic_step);
            cordic_y <= cordic_y + (cordic_x >>> cordic_step);
            cordic_angle <= cordic_angle - cordic_step_angle(cordic_step);
          end
          cordic_step <= cordic_step + 4'd1;
          if (cordic_step == 4'd13) begin
            state <= S_RESIDUAL;
          end
        end

        S_RESIDUAL: begin
          if (mul_out_valid) begin
            residual <= 16'(mul_out_i);
            freq2 <= saturate16(18'(signed'(job_freq)) + 18'(signed'(mul_out_i[16:0])));
            state <= job_track ? S_TRACK_DONE : S_INC2;
          end
        end

        S_TRACK_DONE: begin
          trk_resp_valid <= 1'b1;
          trk_resp_skip <= 1'b0;
          res_valid <= 1'b1;
          state <= S_IDLE;
        end

        S_INC2: begin
          if (mul_out_valid) begin
            increment <= 20'(signed'(mul_out_i[15:0]));
            state <= S_SSS_PHASE;
          end
        end

        S_SSS_PHASE: begin
          if (mul_out_valid) begin
            phase_start <= mul_out_i[19:0];
            step_count <= '0;
            channel_shift <= (level_bits > 4'd10) ? 3'(level_bits - 4'd10) : 3'd0;
            antenna <= '0;
            read_base <= found_pos;
            read_length <= 8'd128;
            read_issued <= '0;
            phase <= 20'd2048;
            load_start <= 1'b1;
            state <= S_PSS_LOAD;
          end
        end

        S_PSS_LOAD: begin
          if (mul_out_valid && (step_count == 8'd127)) begin
            step_count <= '0;
            fft_start <= 1'b1;
            state <= S_PSS_FFT;
          end else if (mul_out_valid) begin
            step_count <= step_count + 8'd1;
          end
        end

        S_PSS_FFT: begin
          if (fft_done) begin
            est_start <= 1'b1;
            est_combine <= 1'b0;
            state <= S_PSS_EST;
          end
        end

        S_PSS_EST: begin
          if (est_done) begin
            read_issued <= '0;
            load_start <= 1'b1;
            if (antenna == 2'd3) begin
              antenna <= '0;
              read_base <= found_pos + 24'd274;
              phase <= phase_start + 20'd2048;
              state <= S_SSS_LOAD;
            end else begin
              antenna <= antenna + 2'd1;
              phase <= 20'd2048;
              state <= S_PSS_LOAD;
            end
          end
        end

        S_SSS_LOAD: begin
          if (mul_out_valid && (step_count == 8'd127)) begin
            step_count <= '0;
            fft_start <= 1'b1;
            if (antenna == 2'd3) begin
              cap_release <= 1'b1;
            end
            state <= S_SSS_FFT;
          end else if (mul_out_valid) begin
            step_count <= step_count + 8'd1;
          end
        end

        S_SSS_FFT: begin
          if (fft_done) begin
            est_start <= 1'b1;
            est_combine <= 1'b1;
            state <= S_SSS_COMBINE;
          end
        end

        S_SSS_COMBINE: begin
          if (est_done) begin
            if (antenna == 2'd3) begin
              match_start <= 1'b1;
              state <= S_MATCH;
            end else begin
              antenna <= antenna + 2'd1;
              read_issued <= '0;
              phase <= phase_start + 20'd2048;
              load_start <= 1'b1;
              state <= S_SSS_LOAD;
            end
          end
        end

        S_MATCH: begin
          if (match_done) begin
            state <= S_RESULT;
          end
        end

        S_RESULT: begin
          res_valid <= 1'b1;
          state <= S_NEXT;
        end

        S_NEXT: begin
          if ({1'b0, cand_index} + 4'd1 >= cand_count) begin
            cand_index <= '0;
            list_finished <= 1'b1;
            cand_done <= 1'b1;
          end else begin
            cand_index <= cand_index + 3'd1;
          end
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Result and measurement fields come from the registers that hold them from the end of pass 1 and of the
  // match until the next job, and are read only with res_valid and trk_resp_valid
  assign res_kind = job_track ? 2'b10 : 2'b01;
  assign res_pci = job_track ? job_pci : (({1'b0, match_nid1} << 1) + {1'b0, match_nid1} + {8'b0, job_seq});
  assign res_pos = found_pos;
  assign res_frac = frac;
  assign res_freq_hz = freq2;
  assign res_quality = job_track ? 7'(leading_one(best_metric)) : 7'(leading_one({3'b0, match_score}));
  assign trk_meas_pos = found_pos;
  assign trk_meas_frac = frac;
  assign trk_residual_hz = residual;

  // Debug reads, refused while a job runs
  logic       dbg_pipe;

  assign dbg_read = dbg_req && (state == S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_pipe <= '0;
      dbg_ack <= 1'b0;
      dbg_refused <= 1'b0;
    end else begin
      dbg_pipe <= dbg_read;
      dbg_ack <= (dbg_req && (state != S_IDLE)) || dbg_pipe;
      dbg_refused <= dbg_req && (state != S_IDLE);
    end
  end

  // The read registers take the SRAM data in the cycle of dbg_ack, and the register block reads it then
  assign dbg_data = dbg_sel_held ? chan_rdata : fft_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_sel_held <= 1'b0;
    end else if (dbg_read) begin
      dbg_sel_held <= dbg_sel;
    end
  end

  // Read-back credit rule
  credit_taken: assert property (@(posedge clk) disable iff (!rst_n) !(|rb_valid) || in_flight > 4'(response_valid))
    else $error("read-back response with no request in flight");
  credit_limit: assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 4'(CREDITS))
    else $error("%0d read-back requests in flight, %0d credits", in_flight, CREDITS);

endmodule
