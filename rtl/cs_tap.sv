// IEEE 1149.1 test access port on tck.
// The controller walks the sixteen standard states on tms. Instruction and data registers capture
// and shift on the rising edge of tck, the instruction changes on the falling edge in Update-IR,
// and tdo and tdo_en are driven from falling-edge flops so the pad can sample them half a cycle
// later. The boundary register lives in the pad ring and is steered through the bsr_ ports.
module cs_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_mode,
  output logic        bsr_scan_out,
  input  logic        bsr_scan_in,
  output logic        mbist_start_req,
  input  logic        mbist_start_ack,
  input  logic [13:0] mbist_status
);

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_5001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      bsr_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      bsr_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      bsr_mode <= (ir_shift == EXTEST);
    end
  end

  logic select_boundary;
  assign select_boundary = (instruction == EXTEST) || (instruction == SAMPLE_PRELOAD);

  // Core status, quasi-static because the fail bits settle well before done changes
  logic [13:0] status_sync;
  logic start_ack_sync;

  cs_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_status),
    .q     (status_sync)
  );

  cs_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_start_ack),
    .q     (start_ack_sync)
  );

  // Data registers share one shift register, tdi enters at the top of the selected one
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [4:0] dr_last;

  always_comb begin
    case (instruction)
      IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_last = 5'd31;
      end
      MBIST_CTRL: begin
        dr_capture = {31'd0, mbist_start_req};
        dr_last = 5'd0;
      end
      MBIST_STATUS: begin
        dr_capture = {18'd0, status_sync};
        dr_last = 5'd13;
      end
      default: begin
        dr_capture = 32'd0;
        dr_last = 5'd0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++) begin
        if (5'(i) == dr_last) begin
          dr_shift[i] <= tdi;
        end else if (i < 31) begin
          dr_shift[i] <= dr_shift[i + 1];
        end else begin
          dr_shift[i] <= 1'b0;
        end
      end
    end
  end

  // MBIST start request, held until the core acknowledges it
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_req <= 1'b0;
    end else if (start_ack_sync) begin
      mbist_start_req <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0]) begin
      mbist_start_req <= 1'b1;
    end
  end

  // Boundary register control
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bsr_capture <= 1'b0;
      bsr_shift <= 1'b0;
      bsr_update <= 1'b0;
    end else begin
      bsr_capture <= select_boundary && (next_state == CAPTURE_DR);
      bsr_shift <= select_boundary && (next_state == SHIFT_DR);
      bsr_update <= select_boundary && (next_state == UPDATE_DR);
    end
  end

  assign bsr_scan_out = tdi;

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= select_boundary ? bsr_scan_in : dr_shift[0];
      end
    end
  end

endmodule
