// March C- engine for N 256x32 SRAMs driven in parallel through their BIST ports.
// The test runs twice, first on a solid background (0x00000000 and its complement) and then on a
// checkerboard that alternates 0x55555555 and 0xAAAAAAAA from word to word. Every SRAM sees the
// same operations, and each one's read data is registered and compared to the expected word, so a
// mismatch sets that SRAM's own fail bit. The fail bits are valid when done rises.
module cs_mbist #(
  parameter int N = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic [N-1:0]    fail,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [7:0]      bist_addr,
  output logic [31:0]     bist_din,
  output logic [31:0]     bist_bm,
  input  logic [32*N-1:0] bist_dout
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic checkerboard;
  logic [2:0] element;
  logic step;
  logic [7:0] address;
  logic [1:0] drain_count;
  logic op_invert;
  logic op_checkerboard;

  // Current operation
  logic two_ops;
  logic descending;
  logic write_op;
  logic invert;
  logic last_step;
  logic last_address;
  logic [31:0] pattern;

  always_comb begin
    two_ops = (element >= 3'd1) && (element <= 3'd4);
    descending = (element == 3'd3) || (element == 3'd4);
    write_op = (element == 3'd0) || step;
    if (write_op) begin
      invert = (element == 3'd1) || (element == 3'd3);
    end else begin
      invert = (element == 3'd2) || (element == 3'd4);
    end
    last_step = !two_ops || step;
    last_address = descending ? (address == 8'd0) : (address == 8'd255);
    pattern = checkerboard ? (address[0] ? 32'hAAAA_AAAA : 32'h5555_5555) : 32'h0000_0000;
  end

  // Sequencer and SRAM controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      checkerboard <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      address <= 8'd0;
      drain_count <= 2'd0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_din <= 32'd0;
      op_invert <= 1'b0;
      op_checkerboard <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            checkerboard <= 1'b0;
            element <= 3'd0;
            step <= 1'b0;
            address <= 8'd0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        RUN: begin
          bist_men <= 1'b1;
          bist_wen <= write_op;
          bist_ren <= !write_op;
          bist_addr <= address;
          bist_din <= pattern ^ {32{invert}};
          op_invert <= invert;
          op_checkerboard <= checkerboard;
          if (!last_step) begin
            step <= 1'b1;
          end else if (!last_address) begin
            step <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            step <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (!checkerboard) begin
            step <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            checkerboard <= 1'b1;
          end else begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end
        end

        DRAIN: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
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

  assign bist_en = busy;
  assign bist_bm = 32'hFFFF_FFFF;

  // Read check pipeline
  // The expected bit pair (odd, even) is registered beside the read data, so the compare starts
  // from flops and not from a decode that fans out to every data bit.
  logic [1:0] check_valid;
  logic check_invert;
  logic check_checkerboard;
  logic check_odd;
  logic [32*N-1:0] read_data;
  logic [1:0] expected_pair;
  logic [31:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
      check_invert <= 1'b0;
      check_checkerboard <= 1'b0;
      check_odd <= 1'b0;
      read_data <= '0;
      expected_pair <= 2'b00;
    end else begin
      check_valid <= {check_valid[0], bist_ren};
      check_invert <= op_invert;
      check_checkerboard <= op_checkerboard;
      check_odd <= bist_addr[0];
      read_data <= bist_dout;
      if (check_checkerboard) begin
        expected_pair <= (check_odd ? 2'b10 : 2'b01) ^ {2{check_invert}};
      end else begin
        expected_pair <= {2{check_invert}};
      end
    end
  end

  assign expected = {16{expected_pair}};

  // Fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else if (check_valid[1]) begin
      for (int k = 0; k < N; k++) begin
        if (read_data[32*k +: 32] != expected) begin
          fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
