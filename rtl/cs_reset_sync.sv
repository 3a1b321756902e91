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

  // In test mode the pin drives the reset directly. This is an AND-OR rather than a mux because
  // release_n is low whenever rst_n_in is, and the form cannot glitch when test_mode changes.
  assign rst_n_out = rst_n_in && (test_mode || release_n);

endmodule
