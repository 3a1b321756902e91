// Forward IQ bus, two register stages on fwd_clk
module cs_fwd_pipe (
  input  logic         fwd_clk,
  input  logic         fwd_rst_n,
  input  logic         test_mode,
  input  logic [135:0] fwd_in,
  output logic [135:0] fwd_out
);

  logic rst_n;
  logic [135:0] stage1;
  logic [135:0] stage2;

  cs_reset_sync u_reset_sync (
    .clk       (fwd_clk),
    .rst_n_in  (fwd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Stage 1 sits at the west edge and stage 2 at the east edge
  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= fwd_in;
      stage2 <= stage1;
    end
  end

  assign fwd_out = stage2;

endmodule
