// Tracking loop. It locks on the first identified cell allowed by CTRL and TRACK_PCI, then asks the secondary
// step for one measurement per SS burst at the predicted position. A measured burst updates the frequency
// estimate, the integrator and the control word over five pipeline stages and gives one fcw_strobe. A skipped
// burst keeps all three and only moves the prediction on by one burst period.
module cs_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count_clear,

  input  logic        cfg_track_en,
  input  logic        cfg_track_pci_en,
  input  logic [9:0]  cfg_track_pci,
  input  logic [23:0] cfg_burst_period,
  input  logic [3:0]  cfg_track_kp,
  input  logic [3:0]  cfg_track_ki,
  input  logic [23:0] cfg_fcw_init,

  input  logic        res_valid,
  input  logic [1:0]  res_kind,
  input  logic [9:0]  res_pci,
  input  logic [23:0] res_pos,
  input  logic [15:0] res_freq_hz,

  output logic        trk_active,
  output logic        trk_req,
  output logic [23:0] trk_pos,
  output logic [15:0] trk_freq_hz,
  output logic [9:0]  trk_pci,
  input  logic        trk_resp_valid,
  input  logic        trk_resp_skip,
  input  logic [23:0] trk_meas_pos,
  input  logic [15:0] trk_residual_hz,

  output logic [23:0] fcw_word,
  output logic        fcw_strobe,
  output logic [15:0] skip_count,
  output logic [15:0] residual_hz
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_REQUEST,
    T_WAIT,
    T_FREQ,
    T_SHIFT,
    T_INTEGRATE,
    T_SUM,
    T_WORD
  } state_t;

  state_t state;

  logic signed [15:0] freq;
  logic signed [31:0] integrator;
  logic        [23:0] predicted;
  logic signed [15:0] residual;
  logic signed [15:0] proportional;
  logic signed [23:0] integrator_step;
  logic signed [25:0] word_sum;

  logic lock;

  assign lock = res_valid && (res_kind == 2'b01) && cfg_track_en &&
                (!cfg_track_pci_en || (res_pci == cfg_track_pci));

  // Loop arithmetic
  logic signed [16:0] freq_sum;
  logic signed [15:0] freq_next;
  logic signed [23:0] freq_scaled;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic signed [25:0] word_sum_next;

  assign freq_sum = 17'(freq) + 17'(residual);
  assign freq_next = (freq_sum[16] == freq_sum[15]) ? freq_sum[15:0] :
                     freq_sum[16] ? 16'sh8000 : 16'sh7FFF;

  assign freq_scaled = {freq, 8'd0};
  assign integrator_sum = 33'(integrator) + 33'(integrator_step);
  assign integrator_next = (integrator_sum[32] == integrator_sum[31]) ? integrator_sum[31:0] :
                           integrator_sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;

  assign word_sum_next = 26'($signed({2'b00, cfg_fcw_init})) + 26'(integrator >>> 8) + 26'(proportional);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= T_IDLE;
      freq <= '0;
      integrator <= '0;
      predicted <= '0;
      residual <= '0;
      proportional <= '0;
      integrator_step <= '0;
      word_sum <= '0;
      trk_active <= 1'b0;
      trk_req <= 1'b0;
      trk_pos <= '0;
      trk_freq_hz <= '0;
      trk_pci <= '0;
      fcw_word <= '0;
      fcw_strobe <= 1'b0;
    end else if (clear || !cfg_track_en) begin
      state <= T_IDLE;
      freq <= '0;
      integrator <= '0;
      trk_active <= 1'b0;
      trk_req <= 1'b0;
      fcw_strobe <= 1'b0;
    end else begin
      trk_req <= 1'b0;
      fcw_strobe <= 1'b0;
      case (state)
        T_IDLE: begin
          if (lock) begin
            trk_active <= 1'b1;
            trk_pci <= res_pci;
            freq <= res_freq_hz;
            integrator <= '0;
            predicted <= res_pos + cfg_burst_period;
            state <= T_REQUEST;
          end
        end

        T_REQUEST: begin
          trk_req <= 1'b1;
          trk_pos <= predicted;
          trk_freq_hz <= freq;
          state <= T_WAIT;
        end

        T_WAIT: begin
          if (trk_resp_valid) begin
            if (trk_resp_skip) begin
              predicted <= predicted + cfg_burst_period;
              state <= T_REQUEST;
            end else begin
              residual <= trk_residual_hz;
              predicted <= trk_meas_pos + cfg_burst_period;
              state <= T_FREQ;
            end
          end
        end

        T_FREQ: begin
          freq <= freq_next;
          state <= T_SHIFT;
        end

        T_SHIFT: begin
          integrator_step <= freq_scaled >>> cfg_track_ki;
          proportional <= freq >>> cfg_track_kp;
          state <= T_INTEGRATE;
        end

        T_INTEGRATE: begin
          integrator <= integrator_next;
          state <= T_SUM;
        end

        T_SUM: begin
          word_sum <= word_sum_next;
          state <= T_WORD;
        end

        default: begin
          if (word_sum[25]) begin
            fcw_word <= '0;
          end else if (word_sum[24]) begin
            fcw_word <= 24'hFF_FFFF;
          end else begin
            fcw_word <= word_sum[23:0];
          end
          fcw_strobe <= 1'b1;
          state <= T_REQUEST;
        end
      endcase
    end
  end

  // Skip count and last residual
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
      residual_hz <= '0;
    end else begin
      if (count_clear) begin
        skip_count <= '0;
      end else if ((state == T_WAIT) && trk_resp_valid && trk_resp_skip && (skip_count != 16'hFFFF)) begin
        skip_count <= skip_count + 16'd1;
      end
      if ((state == T_WAIT) && trk_resp_valid && !trk_resp_skip) begin
        residual_hz <= trk_residual_hz;
      end
    end
  end

endmodule
