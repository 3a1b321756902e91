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
  input  logic [34:0] mul_out_q
);

  localparam int STEPS = 144;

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

  // Read U[n] in steps 1..127, accumulate it in steps 3..129. The generators run one step ahead and their
  // signs are registered, which keeps the generator logic off the eight accumulators.
  logic       read_u;
  logic       accumulate;
  logic [7:0] sign_q;

  assign read_u = active && (step >= 8'd1) && (step <= 8'd127);
  assign accumulate = active && (step >= 8'd3) && (step <= 8'd129);
  assign sss_step = active && (step >= 8'd2) && (step <= 8'd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_q <= '0;
    end else begin
      sign_q <= sss_sign;
    end
  end
  assign fft_men = read_u;
  assign fft_ren = read_u;
  assign fft_addr = read_u ? {1'b1, 7'(step - 8'd1)} : '0;

  // Each 23-bit sum is kept as a 12-bit low half and an 11-bit high half. The low half's carry enters the
  // high half one step later, which halves the adder chain, and the last carry is added when the sum is
  // read out.
  logic [11:0] low_i [8];
  logic [11:0] low_q [8];
  logic [10:0] high_i [8];
  logic [10:0] high_q [8];
  logic [7:0]  carry_i;
  logic [7:0]  carry_q;
  logic [10:0] top_i [8];
  logic [10:0] top_q [8];
  logic [22:0] data_i;
  logic [22:0] data_q;

  assign data_i = 23'(signed'(fft_rdata[31:16]));
  assign data_q = 23'(signed'(fft_rdata[15:0]));

  for (genvar i = 0; i < 8; i++) begin : g_sum
    logic [22:0] term_i;
    logic [22:0] term_q;
    logic [12:0] next_low_i;
    logic [12:0] next_low_q;

    // A subtraction adds the complement and a carry in
    assign term_i = sign_q[i] ? ~data_i : data_i;
    assign term_q = sign_q[i] ? ~data_q : data_q;
    assign next_low_i = 13'(low_i[i]) + 13'(term_i[11:0]) + 13'(sign_q[i]);
    assign next_low_q = 13'(low_q[i]) + 13'(term_q[11:0]) + 13'(sign_q[i]);
    assign top_i[i] = high_i[i] + 11'(carry_i[i]);
    assign top_q[i] = high_q[i] + 11'(carry_q[i]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_i[i] <= '0;
        low_q[i] <= '0;
        high_i[i] <= '0;
        high_q[i] <= '0;
        carry_i[i] <= 1'b0;
        carry_q[i] <= 1'b0;
      end else if (active && (step == 8'd0)) begin
        low_i[i] <= '0;
        low_q[i] <= '0;
        high_i[i] <= '0;
        high_q[i] <= '0;
        carry_i[i] <= 1'b0;
        carry_q[i] <= 1'b0;
      end else if (accumulate) begin
        low_i[i] <= next_low_i[11:0];
        low_q[i] <= next_low_q[11:0];
        carry_i[i] <= next_low_i[12];
        carry_q[i] <= next_low_q[12];
        high_i[i] <= high_i[i] + term_i[22:12] + 11'(carry_i[i]);
        high_q[i] <= high_q[i] + term_q[22:12] + 11'(carry_q[i]);
      end
    end
  end

  // Scores picked in steps 130..137 and registered, so the multiplier takes them in steps 131..138 and
  // returns them in steps 136..143, the last step of the pass. The operands are Z and j conj(Z), whose
  // product has |Z|^2 as its imaginary part, which needs no negation on the way in.
  logic        issue;
  logic [2:0]  issue_index;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign issue = active && (step >= 8'd130) && (step <= 8'd137);
  assign issue_index = 3'(step - 8'd130);
  assign scaled_i = {top_i[issue_index], low_i[issue_index][11:7]};
  assign scaled_q = {top_q[issue_index], low_q[issue_index][11:7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      mul_x_i <= '0;
      mul_x_q <= '0;
      mul_w_i <= '0;
      mul_w_q <= '0;
    end else begin
      mul_valid <= issue;
      mul_x_i <= issue ? 17'(scaled_i) : '0;
      mul_x_q <= issue ? 17'(scaled_q) : '0;
      mul_w_i <= issue ? 17'(scaled_q) : '0;
      mul_w_q <= issue ? 17'(scaled_i) : '0;
    end
  end

  logic       retire;
  logic [2:0] retire_index;
  logic [8:0] retire_nid1;
  logic       have_best;

  assign retire = active && mul_out_valid && (step >= 8'd136) && (step <= 8'd143);
  assign retire_index = 3'(step - 8'd136);
  assign retire_nid1 = ({7'b0, block} * 9'd112) + {2'b0, group, 3'b0} + {6'b0, retire_index};

  // Each score is registered before its compare. The last one is compared in the cycle of done, so the
  // winner is still ready in the cycle after done.
  logic        compare;
  logic [30:0] score;
  logic [8:0]  score_nid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      score <= '0;
      score_nid1 <= '0;
    end else begin
      compare <= retire;
      if (retire) begin
        score <= mul_out_q[30:0];
        score_nid1 <= retire_nid1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best <= 1'b0;
      best_nid1 <= '0;
      best_score <= '0;
    end else if (start && !active) begin
      have_best <= 1'b0;
      best_nid1 <= '0;
      best_score <= '0;
    end else if (compare) begin
      if (!have_best || (score > best_score)) begin
        have_best <= 1'b1;
        best_nid1 <= score_nid1;
        best_score <= score;
      end
    end
  end

endmodule
