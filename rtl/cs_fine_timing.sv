// Fine timing: three-point interpolation of a listed peak.
// We form a = m_plus - m_minus and b = 2 metric - m_minus - m_plus and find
// min(floor(8|a| / |b|), 8) by restoring division, one quotient bit per
// cycle. The sign is applied last, which gives truncation toward zero.
module cs_fine_timing
  import cs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [CMETRIC_W-1:0] metric,
  input  logic [CMETRIC_W-1:0] m_minus,
  input  logic [CMETRIC_W-1:0] m_plus,

  output logic                 done,
  output logic [4:0]           frac
);

  localparam int DIFF_W = CMETRIC_W + 1;
  localparam int CURV_W = CMETRIC_W + 2;
  localparam int REM_W = CMETRIC_W + 4;

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;

  logic signed [DIFF_W-1:0] slope;
  logic signed [CURV_W-1:0] curvature;
  logic                     negative;
  logic                     zero;
  logic [REM_W-1:0]         remainder;
  logic [REM_W-1:0]         divisor;
  logic [3:0]               quotient;
  logic [1:0]               step;

  logic [DIFF_W-1:0] slope_size;
  logic [CURV_W-1:0] curvature_size;
  logic [REM_W-1:0]  difference;
  logic              fits;

  assign slope_size = slope[DIFF_W-1] ? -slope : slope;
  assign curvature_size = curvature[CURV_W-1] ? -curvature : curvature;
  assign difference = remainder - divisor;
  assign fits = remainder >= divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slope <= '0;
      curvature <= '0;
      negative <= 1'b0;
      zero <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      step <= '0;
      done <= 1'b0;
      frac <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            slope <= DIFF_W'(m_plus) - DIFF_W'(m_minus);
            curvature <= (CURV_W'(metric) << 1) - CURV_W'(m_minus) - CURV_W'(m_plus);
            state <= MAGNITUDE;
          end
        end

        // Operands as magnitudes, divisor aligned for the clamp test
        MAGNITUDE: begin
          negative <= slope[DIFF_W-1] ^ curvature[CURV_W-1];
          zero <= (curvature == '0);
          remainder <= REM_W'(slope_size) << 3;
          divisor <= REM_W'(curvature_size) << 3;
          quotient <= '0;
          step <= 2'd3;
          state <= DIVIDE;
        end

        // Quotient bit 3 means a result of 8 or more, so we stop there
        DIVIDE: begin
          if (fits) begin
            remainder <= difference;
            quotient[step] <= 1'b1;
          end
          divisor <= divisor >> 1;
          step <= step - 2'd1;
          if ((step == 2'd0) | ((step == 2'd3) & fits)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          done <= 1'b1;
          if (zero) begin
            frac <= '0;
          end else if (negative) begin
            frac <= -5'(quotient);
          end else begin
            frac <= 5'(quotient);
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
