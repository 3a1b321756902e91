// Livorno-CS top level: four antenna partitions, the search and secondary path, tracking, reports, registers,
// MBIST, TAP and the forward bus.
module livorno_cs
  import cs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [27:0]       sample0_iq,
  input  logic              sample0_valid,
  input  logic [27:0]       sample1_iq,
  input  logic              sample1_valid,
  input  logic [27:0]       sample2_iq,
  input  logic              sample2_valid,
  input  logic [27:0]       sample3_iq,
  input  logic              sample3_valid,

  output logic [63:0]       report_data,
  output logic              report_valid,
  input  logic              report_ready,

  output logic [23:0]       fcw_word,
  output logic              fcw_strobe,

  input  logic              pclk,
  input  logic              presetn,
  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  input  logic [2:0]        apb_pprot,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              tdo_en,

  output logic              bsr_capture,
  output logic              bsr_shift,
  output logic              bsr_update,
  output logic              bsr_mode,
  output logic              bsr_scan_out,
  input  logic              bsr_scan_in,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out,

  input  logic              fwd_clk,
  input  logic              fwd_rst_n,
  input  logic [135:0]      fwd_in,
  output logic [135:0]      fwd_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  cs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Registers
  logic        cfg_search_en;
  logic        cfg_track_en;
  logic        cfg_track_pci_en;
  logic [9:0]  cfg_track_pci;
  logic [23:0] cfg_window;
  logic [23:0] cfg_burst_period;
  logic [17:0] cfg_threshold;
  logic [3:0]  cfg_qshift;
  logic [15:0] cfg_carrier_mhz;
  logic [3:0]  cfg_track_kp;
  logic [3:0]  cfg_track_ki;
  logic [23:0] cfg_fcw_init;
  logic        count_clear;
  logic        apb_mbist_start;

  // MBIST
  logic        mbist_idle;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic [10:0] mbist_fail;
  logic        mbist_clear;
  logic        tap_start_req;
  logic        tap_start_ack;
  logic [3:0]  part_mbist_start;
  logic [3:0]  part_mbist_busy;
  logic [3:0]  part_mbist_done;
  logic [7:0]  part_mbist_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [31:0] fft_bist_dout;
  logic [31:0] chan_bist_dout;
  logic [31:0] result_bist_dout;

  // Samples
  logic [ANT*SAMPLE_W-1:0] part_iq;
  logic [ANT-1:0]          part_strobe;
  logic [SCOUNT_W-1:0]     sample_count;
  logic [ANT*16-1:0]       miss_count;
  logic                    miss_sticky;

  cs_sample_stage u_sample_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_iq      ({sample3_iq, sample2_iq, sample1_iq, sample0_iq}),
    .port_valid   ({sample3_valid, sample2_valid, sample1_valid, sample0_valid}),
    .count_clear  (count_clear),
    .part_iq      (part_iq),
    .part_strobe  (part_strobe),
    .sample_count (sample_count),
    .miss_count   (miss_count),
    .miss_sticky  (miss_sticky)
  );

  // Antenna partitions
  logic [ANT-1:0]                  metric_valid;
  logic [ANT*SCOUNT_W-1:0]         metric_pos;
  logic [ANT*2-1:0]                metric_seq;
  logic [ANT*HYPS*METRIC_W-1:0]    metric_value;
  logic [ANT-1:0]                  metric_busy;
  logic [ANT-1:0]                  metric_overrun;
  logic                            cap_arm;
  logic [SCOUNT_W-1:0]             cap_count;
  logic                            cap_release;
  logic [ANT-1:0]                  cap_frozen;
  logic [ANT-1:0]                  rb_req;
  logic [8:0]                      rb_addr;
  logic [ANT-1:0]                  rb_valid;
  logic [ANT*32-1:0]               rb_data;

  cs_antenna u_antenna0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:8]),
    .scan_out       (scan_out[13:8]),
    .sample_iq      (part_iq[27:0]),
    .sample_strobe  (part_strobe[0]),
    .cfg_search_en  (cfg_search_en),
    .cfg_qshift     (cfg_qshift),
    .cfg_clear      (mbist_clear),
    .metric_valid   (metric_valid[0]),
    .metric_pos     (metric_pos[23:0]),
    .metric_seq     (metric_seq[1:0]),
    .metric_value   (metric_value[79:0]),
    .metric_busy    (metric_busy[0]),
    .metric_overrun (metric_overrun[0]),
    .cap_arm        (cap_arm),
    .cap_count      (cap_count),
    .cap_release    (cap_release),
    .cap_frozen     (cap_frozen[0]),
    .rb_req         (rb_req[0]),
    .rb_addr        (rb_addr),
    .rb_valid       (rb_valid[0]),
    .rb_data        (rb_data[31:0]),
    .mbist_start    (part_mbist_start[0]),
    .mbist_busy     (part_mbist_busy[0]),
    .mbist_done     (part_mbist_done[0]),
    .mbist_fail     (part_mbist_fail[1:0])
  );

  cs_antenna u_antenna1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:14]),
    .scan_out       (scan_out[19:14]),
    .sample_iq      (part_iq[55:28]),
    .sample_strobe  (part_strobe[1]),
    .cfg_search_en  (cfg_search_en),
    .cfg_qshift     (cfg_qshift),
    .cfg_clear      (mbist_clear),
    .metric_valid   (metric_valid[1]),
    .metric_pos     (metric_pos[47:24]),
    .metric_seq     (metric_seq[3:2]),
    .metric_value   (metric_value[159:80]),
    .metric_busy    (metric_busy[1]),
    .metric_overrun (metric_overrun[1]),
    .cap_arm        (cap_arm),
    .cap_count      (cap_count),
    .cap_release    (cap_release),
    .cap_frozen     (cap_frozen[1]),
    .rb_req         (rb_req[1]),
    .rb_addr        (rb_addr),
    .rb_valid       (rb_valid[1]),
    .rb_data        (rb_data[63:32]),
    .mbist_start    (part_mbist_start[1]),
    .mbist_busy     (part_mbist_busy[1]),
    .mbist_done     (part_mbist_done[1]),
    .mbist_fail     (part_mbist_fail[3:2])
  );

  cs_antenna u_antenna2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[25:20]),
    .scan_out       (scan_out[25:20]),
    .sample_iq      (part_iq[83:56]),
    .sample_strobe  (part_strobe[2]),
    .cfg_search_en  (cfg_search_en),
    .cfg_qshift     (cfg_qshift),
    .cfg_clear      (mbist_clear),
    .metric_valid   (metric_valid[2]),
    .metric_pos     (metric_pos[71:48]),
    .metric_seq     (metric_seq[5:4]),
    .metric_value   (metric_value[239:160]),
    .metric_busy    (metric_busy[2]),
    .metric_overrun (metric_overrun[2]),
    .cap_arm        (cap_arm),
    .cap_count      (cap_count),
    .cap_release    (cap_release),
    .cap_frozen     (cap_frozen[2]),
    .rb_req         (rb_req[2]),
    .rb_addr        (rb_addr),
    .rb_valid       (rb_valid[2]),
    .rb_data        (rb_data[95:64]),
    .mbist_start    (part_mbist_start[2]),
    .mbist_busy     (part_mbist_busy[2]),
    .mbist_done     (part_mbist_done[2]),
    .mbist_fail     (part_mbist_fail[5:4])
  );

  cs_antenna u_antenna3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:26]),
    .scan_out       (scan_out[31:26]),
    .sample_iq      (part_iq[111:84]),
    .sample_strobe  (part_strobe[3]),
    .cfg_search_en  (cfg_search_en),
    .cfg_qshift     (cfg_qshift),
    .cfg_clear      (mbist_clear),
    .metric_valid   (metric_valid[3]),
    .metric_pos     (metric_pos[95:72]),
    .metric_seq     (metric_seq[7:6]),
    .metric_value   (metric_value[319:240]),
    .metric_busy    (metric_busy[3]),
    .metric_overrun (metric_overrun[3]),
    .cap_arm        (cap_arm),
    .cap_count      (cap_count),
    .cap_release    (cap_release),
    .cap_frozen     (cap_frozen[3]),
    .rb_req         (rb_req[3]),
    .rb_addr        (rb_addr),
    .rb_valid       (rb_valid[3]),
    .rb_data        (rb_data[127:96]),
    .mbist_start    (part_mbist_start[3]),
    .mbist_busy     (part_mbist_busy[3]),
    .mbist_done     (part_mbist_done[3]),
    .mbist_fail     (part_mbist_fail[7:6])
  );

  // Spine registers of the partition outputs that no unit registers itself
  logic [ANT-1:0]    metric_busy_q;
  logic [ANT-1:0]    metric_overrun_q;
  logic [ANT-1:0]    cap_frozen_q;
  logic [ANT-1:0]    rb_valid_q;
  logic [ANT*32-1:0] rb_data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      metric_busy_q <= '0;
      metric_overrun_q <= '0;
      cap_frozen_q <= '0;
      rb_valid_q <= '0;
      rb_data_q <= '0;
    end else begin
      metric_busy_q <= metric_busy;
      metric_overrun_q <= metric_overrun;
      cap_frozen_q <= cap_frozen;
      rb_valid_q <= rb_valid;
      rb_data_q <= rb_data;
    end
  end

  // Combining, peak list and fine timing
  logic                      comb_valid;
  logic [SCOUNT_W-1:0]       comb_pos;
  logic [1:0]                comb_seq;
  logic [HYPS*CMETRIC_W-1:0] comb_value;

  cs_combine u_combine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .metric_valid (metric_valid[0]),
    .metric_pos   (metric_pos[SCOUNT_W-1:0]),
    .metric_seq   (metric_seq[1:0]),
    .metric_value (metric_value),
    .comb_valid   (comb_valid),
    .comb_pos     (comb_pos),
    .comb_seq     (comb_seq),
    .comb_value   (comb_value)
  );

  logic                 cand_ready;
  logic [3:0]           cand_count;
  logic [2:0]           cand_index;
  logic [CMETRIC_W-1:0] cand_metric;
  logic [SCOUNT_W-1:0]  cand_pos;
  logic [1:0]           cand_seq;
  logic [2:0]           cand_hyp;
  logic [4:0]           cand_frac;
  logic                 cand_done;
  logic [2:0]           reg_index;
  logic [CMETRIC_W-1:0] reg_metric;
  logic [SCOUNT_W-1:0]  reg_pos;
  logic [1:0]           reg_seq;
  logic [2:0]           reg_hyp;
  logic [4:0]           reg_frac;
  logic                 reg_valid;
  logic [CMETRIC_W-1:0] reg_live_metric;
  logic [15:0]          list_drop_count;

  cs_peak u_peak (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .search_en       (cfg_search_en),
    .count_clear     (count_clear),
    .cfg_threshold   (cfg_threshold),
    .cfg_window      (cfg_window),
    .comb_valid      (comb_valid),
    .comb_pos        (comb_pos),
    .comb_seq        (comb_seq),
    .comb_value      (comb_value),
    .cand_ready      (cand_ready),
    .cand_count      (cand_count),
    .cand_index      (cand_index),
    .cand_metric     (cand_metric),
    .cand_pos        (cand_pos),
    .cand_seq        (cand_seq),
    .cand_hyp        (cand_hyp),
    .cand_frac       (cand_frac),
    .cand_done       (cand_done),
    .reg_index       (reg_index),
    .reg_metric      (reg_metric),
    .reg_pos         (reg_pos),
    .reg_seq         (reg_seq),
    .reg_hyp         (reg_hyp),
    .reg_frac        (reg_frac),
    .reg_valid       (reg_valid),
    .reg_live_metric (reg_live_metric),
    .drop_count      (list_drop_count)
  );

  // Secondary step
  logic        trk_active;
  logic        trk_req;
  logic [23:0] trk_pos;
  logic [15:0] trk_freq_hz;
  logic [9:0]  trk_pci;
  logic        trk_resp_valid;
  logic        trk_resp_skip;
  logic [23:0] trk_meas_pos;
  logic [4:0]  trk_meas_frac;
  logic [15:0] trk_residual_hz;
  logic        res_valid;
  logic [1:0]  res_kind;
  logic [9:0]  res_pci;
  logic [23:0] res_pos;
  logic [4:0]  res_frac;
  logic [15:0] res_freq_hz;
  logic [6:0]  res_quality;
  logic        secondary_busy;
  logic        dbg_req;
  logic        dbg_sel;
  logic [7:0]  dbg_addr;
  logic        dbg_ack;
  logic        dbg_refused;
  logic [31:0] dbg_data;

  cs_readback u_secondary (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sample_strobe   (part_strobe[0]),
    .sample_count    (sample_count),
    .cfg_burst_period (cfg_burst_period),
    .cfg_carrier_mhz (cfg_carrier_mhz),
    .cand_ready      (cand_ready),
    .cand_count      (cand_count),
    .cand_index      (cand_index),
    .cand_pos        (cand_pos),
    .cand_seq        (cand_seq),
    .cand_hyp        (cand_hyp),
    .cand_frac       (cand_frac),
    .cand_metric     (cand_metric),
    .cand_done       (cand_done),
    .trk_active      (trk_active),
    .trk_req         (trk_req),
    .trk_pos         (trk_pos),
    .trk_freq_hz     (trk_freq_hz),
    .trk_pci         (trk_pci),
    .trk_resp_valid  (trk_resp_valid),
    .trk_resp_skip   (trk_resp_skip),
    .trk_meas_pos    (trk_meas_pos),
    .trk_meas_frac   (trk_meas_frac),
    .trk_residual_hz (trk_residual_hz),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_pci         (res_pci),
    .res_pos         (res_pos),
    .res_frac        (res_frac),
    .res_freq_hz     (res_freq_hz),
    .res_quality     (res_quality),
    .cap_arm         (cap_arm),
    .cap_count       (cap_count),
    .cap_release     (cap_release),
    .cap_frozen      (cap_frozen_q),
    .rb_req          (rb_req),
    .rb_addr         (rb_addr),
    .rb_valid        (rb_valid_q),
    .rb_data         (rb_data_q),
    .busy            (secondary_busy),
    .dbg_req         (dbg_req),
    .dbg_sel         (dbg_sel),
    .dbg_addr        (dbg_addr),
    .dbg_ack         (dbg_ack),
    .dbg_refused     (dbg_refused),
    .dbg_data        (dbg_data),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .fft_bist_dout   (fft_bist_dout),
    .chan_bist_dout  (chan_bist_dout)
  );

  // Tracking
  logic [15:0] burst_skip_count;
  logic [15:0] residual_hz;

  cs_track u_track (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (mbist_clear),
    .count_clear      (count_clear),
    .cfg_track_en     (cfg_track_en),
    .cfg_track_pci_en (cfg_track_pci_en),
    .cfg_track_pci    (cfg_track_pci),
    .cfg_burst_period (cfg_burst_period),
    .cfg_track_kp     (cfg_track_kp),
    .cfg_track_ki     (cfg_track_ki),
    .cfg_fcw_init     (cfg_fcw_init),
    .res_valid        (res_valid),
    .res_kind         (res_kind),
    .res_pci          (res_pci),
    .res_pos          (res_pos),
    .res_freq_hz      (res_freq_hz),
    .trk_active       (trk_active),
    .trk_req          (trk_req),
    .trk_pos          (trk_pos),
    .trk_freq_hz      (trk_freq_hz),
    .trk_pci          (trk_pci),
    .trk_resp_valid   (trk_resp_valid),
    .trk_resp_skip    (trk_resp_skip),
    .trk_meas_pos     (trk_meas_pos),
    .trk_residual_hz  (trk_residual_hz),
    .fcw_word         (fcw_word),
    .fcw_strobe       (fcw_strobe),
    .skip_count       (burst_skip_count),
    .residual_hz      (residual_hz)
  );

  // Reports
  logic        report_empty;
  logic [15:0] report_drop_count;
  logic [15:0] cell_count;
  logic        result_dbg_req;
  logic [7:0]  result_dbg_addr;
  logic        result_dbg_ack;
  logic [31:0] result_dbg_data;

  cs_report u_report (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .res_valid    (res_valid),
    .res_kind     (res_kind),
    .res_pci      (res_pci),
    .res_pos      (res_pos),
    .res_frac     (res_frac),
    .res_freq_hz  (res_freq_hz),
    .res_quality  (res_quality),
    .report_data  (report_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .mbist_busy   (mbist_busy),
    .clear        (mbist_clear),
    .count_clear  (count_clear),
    .empty        (report_empty),
    .drop_count   (report_drop_count),
    .cell_count   (cell_count),
    .dbg_req      (result_dbg_req),
    .dbg_addr     (result_dbg_addr),
    .dbg_ack      (result_dbg_ack),
    .dbg_data     (result_dbg_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_dout    (result_bist_dout)
  );

  // The register block ignores PENABLE and PPROT, since it never ends a transfer before its first access cycle
  cs_apb_regs u_apb_regs (
    .pclk                (pclk),
    .prst_n              (apb_rst_n),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_search_en       (cfg_search_en),
    .cfg_track_en        (cfg_track_en),
    .cfg_track_pci_en    (cfg_track_pci_en),
    .cfg_track_pci       (cfg_track_pci),
    .cfg_window          (cfg_window),
    .cfg_burst_period    (cfg_burst_period),
    .cfg_threshold       (cfg_threshold),
    .cfg_qshift          (cfg_qshift),
    .cfg_carrier_mhz     (cfg_carrier_mhz),
    .cfg_track_kp        (cfg_track_kp),
    .cfg_track_ki        (cfg_track_ki),
    .cfg_fcw_init        (cfg_fcw_init),
    .count_clear         (count_clear),
    .mbist_start         (apb_mbist_start),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_fail          (mbist_fail),
    .stat_tracking       (trk_active),
    .stat_secondary_busy (secondary_busy),
    .stat_copy_waiting   (cand_ready),
    .metric_busy         (metric_busy_q),
    .metric_overrun      (metric_overrun_q),
    .miss_count          (miss_count),
    .miss_sticky         (miss_sticky),
    .list_drop_count     (list_drop_count),
    .burst_skip_count    (burst_skip_count),
    .report_drop_count   (report_drop_count),
    .cell_count          (cell_count),
    .residual_hz         (residual_hz),
    .reg_index           (reg_index),
    .reg_metric          (reg_metric),
    .reg_pos             (reg_pos),
    .reg_seq             (reg_seq),
    .reg_hyp             (reg_hyp),
    .reg_frac            (reg_frac),
    .reg_valid           (reg_valid),
    .reg_live_metric     (reg_live_metric),
    .dbg_req             (dbg_req),
    .dbg_sel             (dbg_sel),
    .dbg_addr            (dbg_addr),
    .dbg_ack             (dbg_ack),
    .dbg_refused         (dbg_refused),
    .dbg_data            (dbg_data),
    .result_dbg_req      (result_dbg_req),
    .result_dbg_addr     (result_dbg_addr),
    .result_dbg_ack      (result_dbg_ack),
    .result_dbg_data     (result_dbg_data)
  );

  // MBIST starts only from idle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_idle <= 1'b0;
    end else begin
      mbist_idle <= !cfg_search_en && !cfg_track_en && (metric_busy_q == '0) && !trk_active &&
                    !secondary_busy && !cand_ready && report_empty;
    end
  end

  cs_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .idle          (mbist_idle),
    .apb_start     (apb_mbist_start),
    .tap_start_req (tap_start_req),
    .tap_start_ack (tap_start_ack),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .refused       (mbist_refused),
    .clear         (mbist_clear),
    .part_start    (part_mbist_start),
    .part_busy     (part_mbist_busy),
    .part_done     (part_mbist_done),
    .part_fail     (part_mbist_fail),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     ({result_bist_dout, chan_bist_dout, fft_bist_dout})
  );

  // TAP
  cs_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bsr_capture     (bsr_capture),
    .bsr_shift       (bsr_shift),
    .bsr_update      (bsr_update),
    .bsr_mode        (bsr_mode),
    .bsr_scan_out    (bsr_scan_out),
    .bsr_scan_in     (bsr_scan_in),
    .mbist_start_req (tap_start_req),
    .mbist_start_ack (tap_start_ack),
    .mbist_status    ({mbist_refused, mbist_busy, mbist_done, mbist_fail})
  );

  // Forward bus
  cs_fwd_pipe u_fwd_pipe (
    .fwd_clk   (fwd_clk),
    .fwd_rst_n (fwd_rst_n),
    .test_mode (test_mode),
    .fwd_in    (fwd_in),
    .fwd_out   (fwd_out)
  );

  // The flow stitches the top's own chains, so their ends are tied here
  assign scan_out[TOP_OWN_SCAN-1:0] = '0;

endmodule
