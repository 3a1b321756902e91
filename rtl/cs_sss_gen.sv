// PSS and SSS sequence generators for the channel estimate and the match
module cs_sss_gen (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pss_load,
  input  logic [1:0] pss_seq,
  input  logic       pss_step,
  output logic       pss_bit,

  input  logic       sss_load,
  input  logic [1:0] sss_block,
  input  logic [3:0] sss_group,
  input  logic [1:0] sss_seq,
  input  logic       sss_step,
  output logic [7:0] sss_sign
);

  // Start states, bit i holds x(k + i)
  logic [6:0] pss_start;
  logic [6:0] x0_start;
  logic [7:0] x1_start;

  always_comb begin
    case (pss_seq)
      2'd1: pss_start = 7'b0011000;
      2'd2: pss_start = 7'b0111111;
      default: pss_start = 7'b1110110;
    endcase
  end

  always_comb begin
    case ({sss_block, sss_seq})
      4'b0001: x0_start = 7'b0100100;
      4'b0010: x0_start = 7'b1011001;
      4'b0100: x0_start = 7'b1110010;
      4'b0101: x0_start = 7'b1110111;
      4'b0110: x0_start = 7'b1000011;
      4'b1000: x0_start = 7'b1111110;
      4'b1001: x0_start = 7'b1000111;
      4'b1010: x0_start = 7'b1101110;
      default: x0_start = 7'b0000001;
    endcase
  end

  always_comb begin
    case (sss_group)
      4'd1: x1_start = 8'b01100000;
      4'd2: x1_start = 8'b00101000;
      4'd3: x1_start = 8'b10011110;
      4'd4: x1_start = 8'b01101000;
      4'd5: x1_start = 8'b10101110;
      4'd6: x1_start = 8'b01111100;
      4'd7: x1_start = 8'b11100001;
      4'd8: x1_start = 8'b01001000;
      4'd9: x1_start = 8'b10110110;
      4'd10: x1_start = 8'b11110110;
      4'd11: x1_start = 8'b11000110;
      4'd12: x1_start = 8'b11010010;
      4'd13: x1_start = 8'b10011101;
      default: x1_start = 8'b10000001;
    endcase
  end

  // Generators
  logic [6:0] pss_state;
  logic [6:0] x0_state;
  logic [7:0] x1_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_state <= '0;
    end else if (pss_load) begin
      pss_state <= pss_start;
    end else if (pss_step) begin
      pss_state <= {pss_state[4] ^ pss_state[0], pss_state[6:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_state <= '0;
      x1_state <= '0;
    end else if (sss_load) begin
      x0_state <= x0_start;
      x1_state <= x1_start;
    end else if (sss_step) begin
      x0_state <= {x0_state[4] ^ x0_state[0], x0_state[6:1]};
      x1_state <= {x1_state[2] ^ x1_state[1], x1_state[7:1]};
    end
  end

  assign pss_bit = pss_state[0];
  assign sss_sign = x1_state ^ {8{x0_state[0]}};

endmodule
