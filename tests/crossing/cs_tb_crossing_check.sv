// APB crossing checker of the grade's bench, compiled with it only by make check-crossing-153, since it reads
// the register block from inside the design, which the bench itself never does.

// Crossing checker, bound to the register block. A zero-delay simulation cannot show the mixed bits that a reset of
// one side would leave in the other side's flops, so we check the rule that excludes them. The held request fields
// keep their values from the raise of req_p until the core side has copied them, and the held response keeps its
// value from the rise of ack_c while the APB side waits for it (P_WAIT), whatever either reset does meantime. The
// state encodings are those of cs_apb_regs (C_IDLE and P_WAIT). In a netlist the block has no module of its own,
// and the bind has no target.
module cs_tb_crossing_check (
  input logic        pclk,
  input logic        clk,
  input logic        req_p,
  input logic [9:0]  req_word,
  input logic        req_write,
  input logic [31:0] req_wdata,
  input logic [3:0]  req_strb,
  input logic        req_c,
  input logic        ready_c,
  input logic        ack_c,
  input logic [2:0]  cstate,
  input logic [31:0] resp_rdata,
  input logic        resp_err,
  input logic        ack_p,
  input logic [1:0]  pstate
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] C_IDLE = 3'd0;
  localparam logic [1:0] P_WAIT = 2'd1;

  logic [46:0] request;
  logic [46:0] request_held;
  logic [32:0] response;
  logic [32:0] response_held;
  int          raised = 0;
  int          copied = 0;
  int          request_flagged = 0;
  int          answered = 0;
  int          taken = 0;
  int          response_flagged = 0;

  assign request = {req_word, req_write, req_wdata, req_strb};
  assign response = {resp_rdata, resp_err};

  // Each side's values are taken 1 ps after the edge that raised the flag, once its flops hold them. The core
  // copies a request at its third clk edge after the raise at the earliest.
  always begin
    @(posedge req_p);
    #1ps;
    request_held = request;
    raised++;
    livorno_cs_tb.crossing_held(1'b0);
  end

  always begin
    @(posedge ack_c);
    #1ps;
    response_held = response;
    answered++;
    livorno_cs_tb.crossing_held(1'b1);
  end

  // Request fields up to the core's copy
  always @(posedge clk) begin
    if (livorno_cs_tb.monitors_on && raised != copied && request_flagged != raised && request !== request_held) begin
      livorno_cs_tb.fail($sformatf("APB request fields %h changed to %h before the core side copied them",
                                   request_held, request));
      request_flagged = raised;
    end
    if (cstate == C_IDLE && ready_c && req_c && !ack_c) begin
      copied = raised;
    end
  end

  // Response while the APB side may take it
  always @(posedge pclk) begin
    if (answered != taken && pstate == P_WAIT) begin
      if (livorno_cs_tb.monitors_on && response_flagged != answered && response !== response_held) begin
        livorno_cs_tb.fail($sformatf("core response %h changed to %h while the APB side waited for it",
                                     response_held, response));
        response_flagged = answered;
      end
      if (ack_p) begin
        taken = answered;
      end
    end else if (answered != taken) begin
      taken = answered;
    end
  end

endmodule

bind cs_apb_regs cs_tb_crossing_check crossing_check (
  .pclk       (pclk),
  .clk        (clk),
  .req_p      (req_p),
  .req_word   (req_word),
  .req_write  (req_write),
  .req_wdata  (req_wdata),
  .req_strb   (req_strb),
  .req_c      (req_c),
  .ready_c    (ready_c),
  .ack_c      (ack_c),
  .cstate     (cstate),
  .resp_rdata (resp_rdata),
  .resp_err   (resp_err),
  .ack_p      (ack_p),
  .pstate     (pstate)
);
