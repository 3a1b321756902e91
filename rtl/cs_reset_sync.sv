// Reset synchronizer with asynchronous assert and two-flop release
module cs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Outside test mode only the last stage drives the flops' resets, so the raw pin reaches no flop but the two
  // stages here. test_mode is static, and the tester changes it only while the reset is held.
  assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
