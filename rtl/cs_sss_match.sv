// Eight SSS candidates with the same m0 and consecutive m1 are correlated with U[0..126] in one pass, one element
// per cycle. Their scores, (Z >> 7) squared, are then formed one by one in the shared multiplier and compared in
// ascending N_ID1, so a tie keeps the lower N_ID1. Forty-two passes cover every N_ID1.
module cs_sss_match (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  output logic [8:0]  best_nid1,
  output logic [30:0] best_score,

  output logic        sss_load,
  output logic [1:0]  sss_block,
  output logic [3:0]  sss_group,
  output logic        sss_step,
  input  logic [7:0]  sss_sign,

  output logic        fft_men,
  output logic        fft_ren,
  output logic [7:0]  fft_addr,
  input  logic [31:0] fft_rdata,

  output logic        mul_valid,
  output logic [16:0] mul_x_i,
  output logic [16:0] mul_x_q,
  output logic [16:0] mul_w_i,
  output logic [16:0] mul_w_q,
  input  logic        mul_out_valid,
  input  logic [34:0] mul_out_i
);

  localparam int STEPS = 143;

  // Pass sequencing
  logic       active;
  logic [7:0] step;
  logic [1:0] block;
  logic [3:0] group;
  logic       last_pass;

  assign last_pass = (block == 2'd2) && (group == 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      block <= '0;
      group <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !active) begin
        active <= 1'b1;
        step <= '0;
        block <= '0;
        group <= '0;
      end else if (active) begin
        if (step == 8'(STEPS - 1)) begin
          step <= '0;
          if (last_pass) begin
            active <= 1'b0;
            done <= 1'b1;
          end else if (group == 4'd13) begin
            group <= '0;
            block <= block + 2'd1;
          end else begin
            group <= group + 4'd1;
          end
        end else begin
          step <= step + 8'd1;
        end
      end
    end
  end

  assign sss_load = active && (step == 8'd0);
  assign sss_block = block;
  assign sss_group = group;

  // Read U[n] in steps 1..127, accumulate it in steps 3..129
  logic read_u;
  logic accumulate;

  assign read_u = active && (step >= 8'd1) && (step <= 8'd127);
  assign accumulate = active && (step >= 8'd3) && (step <= 8'd129);
  assign sss_step = accumulate;
  assign fft_men = read_u;
  assign fft_ren = read_u;
  assign fft_addr = read_u ? {1'b1, 7'(step - 8'd1)} : '0;

  logic signed [22:0] sum_i [8];
  logic signed [22:0] sum_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        sum_i[i] <= '0;
        sum_q[i] <= '0;
      end
    end else if (active && (step == 8'd0)) begin
      for (int i = 0; i < 8; i++) begin
        sum_i[i] <= '0;
        sum_q[i] <= '0;
      end
    end else if (accumulate) begin
      for (int i = 0; i < 8; i++) begin
        if (sss_sign[i]) begin
          sum_i[i] <= sum_i[i] - 23'(signed'(fft_rdata[31:16]));
          sum_q[i] <= sum_q[i] - 23'(signed'(fft_rdata[15:0]));
        end else begin
          sum_i[i] <= sum_i[i] + 23'(signed'(fft_rdata[31:16]));
          sum_q[i] <= sum_q[i] + 23'(signed'(fft_rdata[15:0]));
        end
      end
    end
  end

  // Scores in steps 130..137, results back in steps 134..141
  logic        issue;
  logic [2:0]  issue_index;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign issue = active && (step >= 8'd130) && (step <= 8'd137);
  assign issue_index = 3'(step - 8'd130);
  assign scaled_i = 16'(sum_i[issue_index] >>> 7);
  assign scaled_q = 16'(sum_q[issue_index] >>> 7);
  assign mul_valid = issue;
  assign mul_x_i = issue ? 17'(scaled_i) : '0;
  assign mul_x_q = issue ? 17'(scaled_q) : '0;
  assign mul_w_i = issue ? 17'(scaled_i) : '0;
  assign mul_w_q = issue ? -17'(scaled_q) : '0;

  logic       retire;
  logic [2:0] retire_index;
  logic [8:0] retire_nid1;
  logic       have_best;

  assign retire = active && mul_out_valid && (step >= 8'd134) && (step <= 8'd141);
  assign retire_index = 3'(step - 8'd134);
  assign retire_nid1 = ({7'b0, block} * 9'd112) + {2'b0, group, 3'b0} + {6'b0, retire_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best <= 1'b0;
      best_nid1 <= '0;
      best_score <= '0;
    end else if (start && !active) begin
      have_best <= 1'b0;
      best_nid1 <= '0;
      best_score <= '0;
    end else if (retire) begin
      if (!have_best || (mul_out_i[30:0] > best_score)) begin
        have_best <= 1'b1;
        best_nid1 <= retire_nid1;
        best_score <= mul_out_i[30:0];
      end
    end
  end

endmodule
