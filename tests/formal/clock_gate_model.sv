// Clock gate as seen by the formal checks, in place of the kit cell
module cs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // This is the function of sg13g2_slgcp_1 without its timing: GATE | SCE goes through a latch that is
  // transparent while CLK is low, and GCLK = CLK & latch. A rising edge therefore passes only if the enable
  // was high just before it, as an enable flop would sample it, and a change of the enable while CLK is high
  // can neither cut nor stretch the pulse. The model takes the cell's setup and hold against CLK as met,
  // which is left to static timing.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
