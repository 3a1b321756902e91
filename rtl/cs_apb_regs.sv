// APB4 register block. The pclk side answers ID, BUILD and every address error itself and hands every other
// access to the core side by a four-phase request and acknowledge through cs_sync. All core registers are stored
// on the core side, so APB writes and core updates meet in one domain. The core side raises its ready flag only
// after it has seen the request low, so a request left over from before a core reset ends with PSLVERR and is
// never performed late.
module cs_apb_regs
  import cs_pkg::*;
(
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic                 cfg_search_en,
  output logic                 cfg_track_en,
  output logic                 cfg_track_pci_en,
  output logic [9:0]           cfg_track_pci,
  output logic [23:0]          cfg_window,
  output logic [23:0]          cfg_burst_period,
  output logic [17:0]          cfg_threshold,
  output logic [3:0]           cfg_qshift,
  output logic [15:0]          cfg_carrier_mhz,
  output logic [3:0]           cfg_track_kp,
  output logic [3:0]           cfg_track_ki,
  output logic [23:0]          cfg_fcw_init,
  output logic                 count_clear,
  output logic                 mbist_start,

  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic                 mbist_refused,
  input  logic [10:0]          mbist_fail,
  input  logic                 stat_tracking,
  input  logic                 stat_secondary_busy,
  input  logic                 stat_copy_waiting,
  input  logic [ANT-1:0]       metric_busy,
  input  logic [ANT-1:0]       metric_overrun,
  input  logic [ANT*16-1:0]    miss_count,
  input  logic                 miss_sticky,
  input  logic [15:0]          list_drop_count,
  input  logic [15:0]          burst_skip_count,
  input  logic [15:0]          report_drop_count,
  input  logic [15:0]          cell_count,
  input  logic [15:0]          residual_hz,

  output logic [2:0]           reg_index,
  input  logic [17:0]          reg_metric,
  input  logic [23:0]          reg_pos,
  input  logic [1:0]           reg_seq,
  input  logic [2:0]           reg_hyp,
  input  logic [4:0]           reg_frac,
  input  logic                 reg_valid,
  input  logic [17:0]          reg_live_metric,

  output logic                 dbg_req,
  output logic                 dbg_sel,
  output logic [7:0]           dbg_addr,
  input  logic                 dbg_ack,
  input  logic                 dbg_refused,
  input  logic [31:0]          dbg_data,

  output logic                 result_dbg_req,
  output logic [7:0]           result_dbg_addr,
  input  logic                 result_dbg_ack,
  input  logic [31:0]          result_dbg_data
);

  localparam logic [31:0] ID_VALUE = 32'h4C43_5301;
  localparam logic [31:0] BUILD_VALUE = {16'd0, 8'(SCAN_W), 3'(ANT - 1), 5'(LANES)};

  // Word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_BUILD = 10'h001;
  localparam logic [9:0] A_CTRL = 10'h002;
  localparam logic [9:0] A_STATUS = 10'h003;
  localparam logic [9:0] A_WINDOW = 10'h004;
  localparam logic [9:0] A_BURST_PERIOD = 10'h005;
  localparam logic [9:0] A_THRESHOLD = 10'h006;
  localparam logic [9:0] A_QSHIFT = 10'h007;
  localparam logic [9:0] A_CARRIER = 10'h008;
  localparam logic [9:0] A_TRACK_LOOP = 10'h009;
  localparam logic [9:0] A_FCW_INIT = 10'h00A;
  localparam logic [9:0] A_TRACK_PCI = 10'h00B;
  localparam logic [9:0] A_MBIST_RESULT = 10'h00C;
  localparam logic [9:0] A_MISS0 = 10'h010;
  localparam logic [9:0] A_MISS1 = 10'h011;
  localparam logic [9:0] A_MISS2 = 10'h012;
  localparam logic [9:0] A_MISS3 = 10'h013;
  localparam logic [9:0] A_OVERRUN = 10'h014;
  localparam logic [9:0] A_BUSY_MAX = 10'h015;
  localparam logic [9:0] A_LIST_DROP = 10'h016;
  localparam logic [9:0] A_BURST_SKIP = 10'h017;
  localparam logic [9:0] A_REPORT_DROP = 10'h018;
  localparam logic [9:0] A_CELL_COUNT = 10'h019;
  localparam logic [9:0] A_RESIDUAL = 10'h01A;

  // pclk side

  logic        psel_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      psel_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
      pstrb_q <= '0;
    end else begin
      psel_q <= apb_psel;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
      pstrb_q <= apb_pstrb;
    end
  end

  // Address decode
  logic [9:0] pword;
  logic       p_local;
  logic       p_core_rw;
  logic       p_core_ro;
  logic       p_error;

  assign pword = paddr_q[11:2];

  always_comb begin
    p_local = (pword == A_ID) || (pword == A_BUILD);
    p_core_rw = (pword == A_CTRL) || ((pword >= A_WINDOW) && (pword <= A_TRACK_PCI));
    p_core_ro = (pword == A_STATUS) || (pword == A_MBIST_RESULT) ||
                ((pword >= A_MISS0) && (pword <= A_RESIDUAL)) ||
                ((pword >= 10'h020) && (pword <= 10'h03F)) ||
                (pword >= 10'h100);
    p_error = (paddr_q[1:0] != 2'b00) ||
              !(p_local || p_core_rw || p_core_ro) ||
              (pwrite_q && !p_core_rw);
  end

  // Crossing signals
  logic        req_p;
  logic [9:0]  req_word;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack_c;
  logic        ready_c;
  logic [31:0] resp_rdata;
  logic        resp_err;
  logic        ack_p;
  logic        ready_p;

  cs_sync #(.WIDTH(2)) u_sync_to_pclk (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({ack_c, ready_c}),
    .q     ({ack_p, ready_p})
  );

  // Hold off new transfers for two cycles after reset, until ready_p shows the core's real state
  logic [1:0] p_settle;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      p_settle <= '0;
    end else begin
      p_settle <= {p_settle[0], 1'b1};
    end
  end

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_DONE,
    P_SKIP
  } pstate_t;

  pstate_t pstate;

  // The cycle after P_DONE still shows the finished transfer on the registered inputs, so P_SKIP ignores it
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pstate <= P_IDLE;
      req_p <= 1'b0;
      req_word <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
      req_strb <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (pstate)
        P_IDLE: begin
          if (psel_q && p_settle[1]) begin
            if (p_error) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              pstate <= P_DONE;
            end else if (p_local) begin
              apb_pready <= 1'b1;
              apb_prdata <= (pword == A_ID) ? ID_VALUE : BUILD_VALUE;
              pstate <= P_DONE;
            end else if (!ready_p) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              pstate <= P_DONE;
            end else if (!ack_p) begin
              req_p <= 1'b1;
              req_word <= pword;
              req_write <= pwrite_q;
              req_wdata <= pwdata_q;
              req_strb <= pstrb_q;
              pstate <= P_WAIT;
            end
          end
        end

        P_WAIT: begin
          if (ack_p) begin
            req_p <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= resp_err;
            apb_prdata <= resp_err ? 32'd0 : resp_rdata;
            pstate <= P_DONE;
          end else if (!ready_p) begin
            req_p <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            pstate <= P_DONE;
          end
        end

        P_DONE: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          pstate <= P_SKIP;
        end

        default: begin
          pstate <= P_IDLE;
        end
      endcase
    end
  end

  // Core side

  logic req_c;

  cs_sync u_sync_to_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_p),
    .q     (req_c)
  );

  // Ready only once the synchronizer shows the real request and it is low
  logic [1:0] c_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_settle <= '0;
      ready_c <= 1'b0;
    end else begin
      c_settle <= {c_settle[0], 1'b1};
      if (c_settle[1] && !req_c) begin
        ready_c <= 1'b1;
      end
    end
  end

  // Configuration registers
  logic        ctrl_search_en;
  logic        ctrl_track_en;
  logic [23:0] window_reg;
  logic [23:0] burst_period_reg;
  logic [17:0] threshold_reg;
  logic [3:0]  qshift_reg;
  logic [15:0] carrier_reg;
  logic [7:0]  track_loop_reg;
  logic [23:0] fcw_init_reg;
  logic [9:0]  track_pci_reg;

  // Status kept here
  logic [15:0] overrun_count;
  logic        overrun_sticky;
  logic [15:0] busy_run;
  logic [15:0] busy_max;
  logic        busy_any_q;
  logic        overrun_any_q;

  // Access state
  typedef enum logic [2:0] {
    C_IDLE,
    C_DECODE,
    C_READ,
    C_SRAM,
    C_HOLD
  } cstate_t;

  cstate_t     cstate;
  logic [9:0]  c_word;
  logic        c_write;
  logic [31:0] c_wdata;
  logic [3:0]  c_strb;
  logic [31:0] c_mask;
  logic        c_sram_dbg;
  logic        c_sram_result;

  assign c_mask = {{8{c_strb[3]}}, {8{c_strb[2]}}, {8{c_strb[1]}}, {8{c_strb[0]}}};
  assign c_sram_dbg = (c_word >= 10'h100) && (c_word < 10'h300);
  assign c_sram_result = (c_word >= 10'h300);
  assign reg_index = c_word[4:2];

  // Read mux
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] cand_value;
  logic [31:0] cand_value_q;

  assign status_value = {23'd0, overrun_sticky, miss_sticky, mbist_refused, mbist_done, mbist_busy,
                         stat_copy_waiting, stat_secondary_busy, stat_tracking, cfg_search_en};

  always_comb begin
    case (c_word[1:0])
      2'd0: cand_value = {14'd0, reg_metric};
      2'd1: cand_value = {8'd0, reg_pos};
      2'd2: cand_value = {reg_valid, 21'd0, reg_frac, reg_hyp, reg_seq};
      default: cand_value = {14'd0, reg_live_metric};
    endcase
  end

  // The address decode is registered in C_DECODE, so C_READ only selects among the register values and
  // enables one register write
  localparam int HIT_COUNT = 23;
  localparam int HIT_CAND = HIT_COUNT - 1;
  localparam int HIT_CTRL = 0;
  localparam int HIT_WINDOW = 2;
  localparam int HIT_BURST_PERIOD = 3;
  localparam int HIT_THRESHOLD = 4;
  localparam int HIT_QSHIFT = 5;
  localparam int HIT_CARRIER = 6;
  localparam int HIT_TRACK_LOOP = 7;
  localparam int HIT_FCW_INIT = 8;
  localparam int HIT_TRACK_PCI = 9;
  localparam logic [9:0] HIT_ADDR [HIT_CAND] = '{
    A_CTRL, A_STATUS, A_WINDOW, A_BURST_PERIOD, A_THRESHOLD, A_QSHIFT, A_CARRIER, A_TRACK_LOOP, A_FCW_INIT,
    A_TRACK_PCI, A_MBIST_RESULT, A_MISS0, A_MISS1, A_MISS2, A_MISS3, A_OVERRUN, A_BUSY_MAX, A_LIST_DROP,
    A_BURST_SKIP, A_REPORT_DROP, A_CELL_COUNT, A_RESIDUAL
  };

  logic [HIT_COUNT-1:0] reg_hit;
  logic [HIT_COUNT-1:0] reg_hit_q;
  logic [31:0]          read_word [HIT_COUNT];

  always_comb begin
    for (int i = 0; i < HIT_CAND; i++) begin
      reg_hit[i] = (c_word == HIT_ADDR[i]);
    end
    reg_hit[HIT_CAND] = (c_word[9:5] == 5'b00001);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_hit_q <= '0;
    end else begin
      reg_hit_q <= reg_hit;
    end
  end

  // Register values in HIT_ADDR order
  always_comb begin
    read_word[HIT_CTRL] = {29'd0, cfg_track_pci_en, ctrl_track_en, ctrl_search_en};
    read_word[1] = status_value;
    read_word[HIT_WINDOW] = {8'd0, window_reg};
    read_word[HIT_BURST_PERIOD] = {8'd0, burst_period_reg};
    read_word[HIT_THRESHOLD] = {14'd0, threshold_reg};
    read_word[HIT_QSHIFT] = {28'd0, qshift_reg};
    read_word[HIT_CARRIER] = {16'd0, carrier_reg};
    read_word[HIT_TRACK_LOOP] = {24'd0, track_loop_reg};
    read_word[HIT_FCW_INIT] = {8'd0, fcw_init_reg};
    read_word[HIT_TRACK_PCI] = {22'd0, track_pci_reg};
    read_word[10] = {13'd0, mbist_refused, mbist_busy, mbist_done, 5'd0, mbist_fail};
    read_word[11] = {16'd0, miss_count[15:0]};
    read_word[12] = {16'd0, miss_count[31:16]};
    read_word[13] = {16'd0, miss_count[47:32]};
    read_word[14] = {16'd0, miss_count[63:48]};
    read_word[15] = {16'd0, overrun_count};
    read_word[16] = {16'd0, busy_max};
    read_word[17] = {16'd0, list_drop_count};
    read_word[18] = {16'd0, burst_skip_count};
    read_word[19] = {16'd0, report_drop_count};
    read_word[20] = {16'd0, cell_count};
    read_word[21] = {16'd0, residual_hz};
    read_word[HIT_CAND] = cand_value_q;
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < HIT_COUNT; i++) begin
      read_value = read_value | (read_word[i] & {32{reg_hit_q[i]}});
    end
  end

  // Candidate words come through cs_peak's read mux, so they get their own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_value_q <= '0;
    end else begin
      cand_value_q <= cand_value;
    end
  end

  // Core access sequence
  logic write_ctrl;

  assign write_ctrl = (cstate == C_READ) && c_write && reg_hit_q[HIT_CTRL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate <= C_IDLE;
      c_word <= '0;
      c_write <= 1'b0;
      c_wdata <= '0;
      c_strb <= '0;
      ack_c <= 1'b0;
      resp_rdata <= '0;
      resp_err <= 1'b1;
      dbg_req <= 1'b0;
      dbg_sel <= 1'b0;
      dbg_addr <= '0;
      result_dbg_req <= 1'b0;
      result_dbg_addr <= '0;
    end else begin
      dbg_req <= 1'b0;
      result_dbg_req <= 1'b0;
      case (cstate)
        C_IDLE: begin
          if (ready_c && req_c && !ack_c) begin
            c_word <= req_word;
            c_write <= req_write;
            c_wdata <= req_wdata;
            c_strb <= req_strb;
            cstate <= C_DECODE;
          end
        end

        C_DECODE: begin
          if ((c_sram_dbg || c_sram_result) && mbist_busy) begin
            resp_rdata <= '0;
            resp_err <= 1'b1;
            ack_c <= 1'b1;
            cstate <= C_HOLD;
          end else if (c_sram_dbg) begin
            dbg_req <= 1'b1;
            dbg_sel <= c_word[9];
            dbg_addr <= c_word[7:0];
            cstate <= C_SRAM;
          end else if (c_sram_result) begin
            result_dbg_req <= 1'b1;
            result_dbg_addr <= c_word[7:0];
            cstate <= C_SRAM;
          end else begin
            cstate <= C_READ;
          end
        end

        C_READ: begin
          resp_rdata <= c_write ? 32'd0 : read_value;
          resp_err <= 1'b0;
          ack_c <= 1'b1;
          cstate <= C_HOLD;
        end

        C_SRAM: begin
          if (dbg_ack) begin
            resp_rdata <= dbg_refused ? 32'd0 : dbg_data;
            resp_err <= dbg_refused;
            ack_c <= 1'b1;
            cstate <= C_HOLD;
          end else if (result_dbg_ack) begin
            resp_rdata <= result_dbg_data;
            resp_err <= 1'b0;
            ack_c <= 1'b1;
            cstate <= C_HOLD;
          end
        end

        default: begin
          if (!req_c) begin
            ack_c <= 1'b0;
            cstate <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Register writes
  logic config_write;
  logic config_clk;

  assign config_write = (cstate == C_READ) && c_write;

  // The gate also opens during reset. A simulator that starts with the reset already low sees no falling edge, and
  // these flops then load their reset values only on a clock edge.
  cs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_ctrl && c_strb[1] && c_wdata[8];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_search_en <= 1'b0;
      ctrl_track_en <= 1'b0;
      cfg_track_pci_en <= 1'b0;
      window_reg <= 24'd76800;
      burst_period_reg <= 24'd76800;
      threshold_reg <= '0;
      qshift_reg <= 4'd8;
      carrier_reg <= 16'd3500;
      track_loop_reg <= 8'h64;
      fcw_init_reg <= 24'h80_0000;
      track_pci_reg <= '0;
    end else begin
      if (reg_hit_q[HIT_CTRL] && c_strb[0]) begin
        ctrl_search_en <= c_wdata[0];
        ctrl_track_en <= c_wdata[1];
        cfg_track_pci_en <= c_wdata[2];
      end
      if (reg_hit_q[HIT_WINDOW]) begin
        window_reg <= (window_reg & ~c_mask[23:0]) | (c_wdata[23:0] & c_mask[23:0]);
      end
      if (reg_hit_q[HIT_BURST_PERIOD]) begin
        burst_period_reg <= (burst_period_reg & ~c_mask[23:0]) | (c_wdata[23:0] & c_mask[23:0]);
      end
      if (reg_hit_q[HIT_THRESHOLD]) begin
        threshold_reg <= (threshold_reg & ~c_mask[17:0]) | (c_wdata[17:0] & c_mask[17:0]);
      end
      if (reg_hit_q[HIT_QSHIFT]) begin
        qshift_reg <= (qshift_reg & ~c_mask[3:0]) | (c_wdata[3:0] & c_mask[3:0]);
      end
      if (reg_hit_q[HIT_CARRIER]) begin
        carrier_reg <= (carrier_reg & ~c_mask[15:0]) | (c_wdata[15:0] & c_mask[15:0]);
      end
      if (reg_hit_q[HIT_TRACK_LOOP]) begin
        track_loop_reg <= (track_loop_reg & ~c_mask[7:0]) | (c_wdata[7:0] & c_mask[7:0]);
      end
      if (reg_hit_q[HIT_FCW_INIT]) begin
        fcw_init_reg <= (fcw_init_reg & ~c_mask[23:0]) | (c_wdata[23:0] & c_mask[23:0]);
      end
      if (reg_hit_q[HIT_TRACK_PCI]) begin
        track_pci_reg <= (track_pci_reg & ~c_mask[9:0]) | (c_wdata[9:0] & c_mask[9:0]);
      end
    end
  end

  // Enables in effect, held low while MBIST runs
  logic search_en_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_search_en <= 1'b0;
      cfg_track_en <= 1'b0;
      search_en_prev <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      cfg_search_en <= ctrl_search_en && !mbist_busy;
      cfg_track_en <= ctrl_track_en && !mbist_busy;
      search_en_prev <= cfg_search_en;
      count_clear <= cfg_search_en && !search_en_prev;
    end
  end

  assign cfg_window = window_reg;
  assign cfg_burst_period = burst_period_reg;
  assign cfg_threshold = threshold_reg;
  assign cfg_qshift = qshift_reg;
  assign cfg_carrier_mhz = carrier_reg;
  assign cfg_track_kp = track_loop_reg[3:0];
  assign cfg_track_ki = track_loop_reg[7:4];
  assign cfg_fcw_init = fcw_init_reg;
  assign cfg_track_pci = track_pci_reg;

  // Overrun count and longest busy run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_any_q <= 1'b0;
      overrun_any_q <= 1'b0;
      overrun_count <= '0;
      overrun_sticky <= 1'b0;
      busy_run <= '0;
      busy_max <= '0;
    end else begin
      busy_any_q <= |metric_busy;
      overrun_any_q <= |metric_overrun;
      if (count_clear) begin
        overrun_count <= '0;
        overrun_sticky <= 1'b0;
        busy_run <= '0;
        busy_max <= '0;
      end else begin
        if (overrun_any_q) begin
          overrun_sticky <= 1'b1;
          if (overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
          end
        end
        if (busy_any_q) begin
          if (busy_run != 16'hFFFF) begin
            busy_run <= busy_run + 16'd1;
          end
        end else begin
          busy_run <= '0;
        end
        if (busy_run > busy_max) begin
          busy_max <= busy_run;
        end
      end
    end
  end

endmodule
