// Report queue. Each result becomes a 64-bit report word, stored as two words in the lower half of the result
// SRAM (64 slots) and offered on the valid/ready port in arrival order. Tracking reports are also logged in the
// upper half as a history of the last 64. One SRAM access per cycle: result writes first, then the fetch of the
// next report into the output register, then APB reads.
module cs_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  input  logic [1:0]  res_kind,
  input  logic [9:0]  res_pci,
  input  logic [23:0] res_pos,
  input  logic [4:0]  res_frac,
  input  logic [15:0] res_freq_hz,
  input  logic [6:0]  res_quality,

  output logic [63:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,

  input  logic        mbist_busy,
  input  logic        clear,
  input  logic        count_clear,
  output logic        empty,
  output logic [15:0] drop_count,
  output logic [15:0] cell_count,

  input  logic        dbg_req,
  input  logic [7:0]  dbg_addr,
  output logic        dbg_ack,
  output logic [31:0] dbg_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout
);

  localparam int SLOTS = 64;

  // Acceptance
  logic [6:0]  used;
  logic        taken;
  logic        pending;
  logic [63:0] pending_word;
  logic        pending_history;
  logic        accept;

  assign accept = res_valid && !pending && (used != 7'(SLOTS)) && !mbist_busy;
  assign empty = (used == 7'd0);

  // SRAM port
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;

  cs_sram_256x32 u_result_sram (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        (32'hFFFF_FFFF),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign bist_dout = sram_dout;

  // Pointers and counts
  logic [5:0]  write_slot;
  logic [5:0]  read_slot;
  logic [5:0]  history_slot;
  logic [6:0]  stored;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE_HIGH,
    S_HISTORY_LOW,
    S_HISTORY_HIGH,
    S_FETCH_HIGH,
    S_FETCH_WAIT,
    S_DEBUG_WAIT
  } state_t;

  state_t state;
  logic   fetch_low_q;
  logic   fetch_high_q;
  logic   debug_q;
  logic   dbg_pending;
  logic   [7:0] dbg_addr_q;

  // SRAM commands by state
  always_comb begin
    sram_men = 1'b0;
    sram_wen = 1'b0;
    sram_ren = 1'b0;
    sram_addr = '0;
    sram_din = '0;
    case (state)
      S_IDLE: begin
        if (pending) begin
          sram_men = 1'b1;
          sram_wen = 1'b1;
          sram_addr = {1'b0, write_slot, 1'b0};
          sram_din = pending_word[31:0];
        end else if ((stored != 7'd0) && !report_valid && !mbist_busy) begin
          sram_men = 1'b1;
          sram_ren = 1'b1;
          sram_addr = {1'b0, read_slot, 1'b0};
        end else if (dbg_pending) begin
          sram_men = 1'b1;
          sram_ren = 1'b1;
          sram_addr = dbg_addr_q;
        end
      end
      S_WRITE_HIGH: begin
        sram_men = 1'b1;
        sram_wen = 1'b1;
        sram_addr = {1'b0, write_slot, 1'b1};
        sram_din = pending_word[63:32];
      end
      S_HISTORY_LOW: begin
        sram_men = 1'b1;
        sram_wen = 1'b1;
        sram_addr = {1'b1, history_slot, 1'b0};
        sram_din = pending_word[31:0];
      end
      S_HISTORY_HIGH: begin
        sram_men = 1'b1;
        sram_wen = 1'b1;
        sram_addr = {1'b1, history_slot, 1'b1};
        sram_din = pending_word[63:32];
      end
      S_FETCH_HIGH: begin
        sram_men = 1'b1;
        sram_ren = 1'b1;
        sram_addr = {1'b0, read_slot, 1'b1};
      end
      default: ;
    endcase
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pending <= 1'b0;
      pending_word <= '0;
      pending_history <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      history_slot <= '0;
      stored <= '0;
      fetch_low_q <= 1'b0;
      fetch_high_q <= 1'b0;
      debug_q <= 1'b0;
      dbg_pending <= 1'b0;
      dbg_addr_q <= '0;
    end else if (clear) begin
      state <= S_IDLE;
      pending <= 1'b0;
      pending_history <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      history_slot <= '0;
      stored <= '0;
      fetch_low_q <= 1'b0;
      fetch_high_q <= 1'b0;
      debug_q <= 1'b0;
      dbg_pending <= 1'b0;
    end else begin
      fetch_low_q <= 1'b0;
      fetch_high_q <= 1'b0;
      debug_q <= 1'b0;

      if (dbg_req) begin
        dbg_pending <= 1'b1;
        dbg_addr_q <= dbg_addr;
      end

      if (accept) begin
        pending <= 1'b1;
        pending_word <= {res_kind, res_pci, res_pos, res_frac, res_freq_hz, res_quality};
        pending_history <= (res_kind == 2'b10);
      end

      case (state)
        S_IDLE: begin
          if (pending) begin
            state <= S_WRITE_HIGH;
          end else if ((stored != 7'd0) && !report_valid && !mbist_busy) begin
            fetch_low_q <= 1'b1;
            state <= S_FETCH_HIGH;
          end else if (dbg_pending) begin
            dbg_pending <= 1'b0;
            debug_q <= 1'b1;
            state <= S_DEBUG_WAIT;
          end
        end

        S_WRITE_HIGH: begin
          write_slot <= write_slot + 6'd1;
          stored <= stored + 7'd1;
          if (pending_history) begin
            state <= S_HISTORY_LOW;
          end else begin
            pending <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_HISTORY_LOW: begin
          state <= S_HISTORY_HIGH;
        end

        S_HISTORY_HIGH: begin
          history_slot <= history_slot + 6'd1;
          pending <= 1'b0;
          state <= S_IDLE;
        end

        S_FETCH_HIGH: begin
          fetch_high_q <= 1'b1;
          state <= S_FETCH_WAIT;
        end

        S_FETCH_WAIT: begin
          read_slot <= read_slot + 6'd1;
          stored <= stored - 7'd1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Output register and its read data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_data <= '0;
      report_valid <= 1'b0;
    end else if (clear) begin
      report_valid <= 1'b0;
    end else begin
      if (fetch_low_q) begin
        report_data[31:0] <= sram_dout;
      end
      if (fetch_high_q) begin
        report_data[63:32] <= sram_dout;
        report_valid <= 1'b1;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  // APB read answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_ack <= 1'b0;
      dbg_data <= '0;
    end else begin
      dbg_ack <= debug_q;
      if (debug_q) begin
        dbg_data <= sram_dout;
      end
    end
  end

  // Occupancy, from acceptance until the cycle after the report is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      used <= '0;
    end else if (clear) begin
      taken <= 1'b0;
      used <= '0;
    end else begin
      taken <= report_valid && report_ready;
      used <= used + 7'(accept) - 7'(taken);
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      cell_count <= '0;
    end else if (count_clear) begin
      drop_count <= '0;
      cell_count <= '0;
    end else begin
      if (res_valid && !accept && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (res_valid && (res_kind == 2'b01) && (cell_count != 16'hFFFF)) begin
        cell_count <= cell_count + 16'd1;
      end
    end
  end

endmodule
