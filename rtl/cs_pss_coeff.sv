// Sign coefficients of the three time-domain PSS sequences
module cs_pss_coeff (
  input  logic [1:0] seq,
  input  logic [6:0] tap,
  output logic       neg_re,
  output logic       neg_im
);

  // Bit t is set where the real or imaginary part of p[t] is negative
  localparam logic [127:0] NEG_RE_0 = 128'h09f305ca7feea65394caeffca7419f21;
  localparam logic [127:0] NEG_IM_0 = 128'h0ac3d72726436f90ec127b363628795e;
  localparam logic [127:0] NEG_RE_1 = 128'h921ab309b4891a07c0b1225b219ab093;
  localparam logic [127:0] NEG_IM_1 = 128'h50c7b3914bee7eea5103105aec6439ea;
  localparam logic [127:0] NEG_RE_2 = 128'h43559e97eda7cc4ee467cb6fd2f35585;
  localparam logic [127:0] NEG_IM_2 = 128'hdbae0503982fe920f6d017cc7ebf1448;

  always_comb begin
    case (seq)
      2'd1: begin
        neg_re = NEG_RE_1[tap];
        neg_im = NEG_IM_1[tap];
      end
      2'd2: begin
        neg_re = NEG_RE_2[tap];
        neg_im = NEG_IM_2[tap];
      end
      default: begin
        neg_re = NEG_RE_0[tap];
        neg_im = NEG_IM_0[tap];
      end
    endcase
  end

endmodule
