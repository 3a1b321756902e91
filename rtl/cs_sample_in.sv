// Sample counter, quantizer and ring write data
module cs_sample_in
  import cs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SAMPLE_W-1:0]        sample_iq,
  input  logic                       sample_strobe,
  input  logic [3:0]                 qshift,
  output logic                       quant_valid,
  output logic signed [QUANT_W-1:0]  quant_i,
  output logic signed [QUANT_W-1:0]  quant_q,
  output logic [SCOUNT_W-1:0]        quant_count,
  output logic [SAMPLE_W-1:0]        ring_sample
);

  localparam logic signed [IQ_W-1:0] QUANT_MAX = (1 <<< (QUANT_W - 1)) - 1;
  localparam logic signed [IQ_W-1:0] QUANT_MIN = -(1 <<< (QUANT_W - 1));

  logic counting;
  logic low_full;
  logic signed [IQ_W-1:0] in_i;
  logic signed [IQ_W-1:0] in_q;
  logic signed [IQ_W-1:0] shifted_i;
  logic signed [IQ_W-1:0] shifted_q;
  logic signed [QUANT_W-1:0] sat_i;
  logic signed [QUANT_W-1:0] sat_q;

  // Quantizer
  assign in_i = sample_iq[2*IQ_W-1:IQ_W];
  assign in_q = sample_iq[IQ_W-1:0];
  assign shifted_i = in_i >>> qshift;
  assign shifted_q = in_q >>> qshift;

  always_comb begin
    if (shifted_i > QUANT_MAX) begin
      sat_i = QUANT_MAX[QUANT_W-1:0];
    end else if (shifted_i < QUANT_MIN) begin
      sat_i = QUANT_MIN[QUANT_W-1:0];
    end else begin
      sat_i = shifted_i[QUANT_W-1:0];
    end
    if (shifted_q > QUANT_MAX) begin
      sat_q = QUANT_MAX[QUANT_W-1:0];
    end else if (shifted_q < QUANT_MIN) begin
      sat_q = QUANT_MIN[QUANT_W-1:0];
    end else begin
      sat_q = shifted_q[QUANT_W-1:0];
    end
  end

  // Count and output register
  // The count goes up in two halves, and low_full marks a lower half that the next strobe will
  // carry out of, so no carry runs through all 24 bits.
  localparam int LOW_W = SCOUNT_W / 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      low_full <= 1'b0;
      quant_valid <= 1'b0;
      quant_i <= '0;
      quant_q <= '0;
      quant_count <= '0;
      ring_sample <= '0;
    end else begin
      quant_valid <= sample_strobe;
      if (sample_strobe) begin
        counting <= 1'b1;
        quant_i <= sat_i;
        quant_q <= sat_q;
        if (counting) begin
          quant_count[LOW_W-1:0] <= quant_count[LOW_W-1:0] + 1'b1;
          quant_count[SCOUNT_W-1:LOW_W] <= quant_count[SCOUNT_W-1:LOW_W]
                                           + (SCOUNT_W-LOW_W)'(low_full);
          low_full <= (quant_count[LOW_W-1:0] == LOW_W'(2 ** LOW_W - 2));
        end else begin
          quant_count <= '0;
          low_full <= 1'b0;
        end
        ring_sample <= sample_iq;
      end
    end
  end

endmodule
