// We run a radix-2 decimation-in-time FFT in place in words 0..127 of the FFT buffer, bit-reversed in and in
// natural order out, halving in every stage. Each butterfly has a slot of four cycles (read a, read b, and the two
// writes of the butterfly two slots back), so a stage takes 66 slots. The complex multiplier here is the only one
// of the secondary step. The other units drive its operands while the FFT is idle, and results tagged as load
// data are written to the buffer in bit-reversed order.
module cs_fft128 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mul_valid,
  input  logic        mul_table,
  input  logic [7:0]  mul_index,
  input  logic [16:0] mul_x_i,
  input  logic [16:0] mul_x_q,
  input  logic [16:0] mul_w_i,
  input  logic [16:0] mul_w_q,
  input  logic [3:0]  mul_shift,
  input  logic        mul_load,
  output logic        mul_out_valid,
  output logic [34:0] mul_out_i,
  output logic [34:0] mul_out_q,

  input  logic        load_start,
  input  logic        fft_start,
  output logic        fft_done,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_din,
  input  logic [31:0] sram_rdata
);

  // Sine table, Q1.14, 2 pi r / 256
  function automatic logic [14:0] sine_value(input logic [6:0] r);
    logic [14:0] value;
    case (r)
      7'd0: value = 15'd0;
      7'd1: value = 15'd402;
      7'd2: value = 15'd804;
      7'd3: value = 15'd1205;
      7'd4: value = 15'd1606;
      7'd5: value = 15'd2006;
      7'd6: value = 15'd2404;
      7'd7: value = 15'd2801;
      7'd8: value = 15'd3196;
      7'd9: value = 15'd3590;
      7'd10: value = 15'd3981;
      7'd11: value = 15'd4370;
      7'd12: value = 15'd4756;
      7'd13: value = 15'd5139;
      7'd14: value = 15'd5520;
      7'd15: value = 15'd5897;
      7'd16: value = 15'd6270;
      7'd17: value = 15'd6639;
      7'd18: value = 15'd7005;
      7'd19: value = 15'd7366;
      7'd20: value = 15'd7723;
      7'd21: value = 15'd8076;
      7'd22: value = 15'd8423;
      7'd23: value = 15'd8765;
      7'd24: value = 15'd9102;
      7'd25: value = 15'd9434;
      7'd26: value = 15'd9760;
      7'd27: value = 15'd10080;
      7'd28: value = 15'd10394;
      7'd29: value = 15'd10702;
      7'd30: value = 15'd11003;
      7'd31: value = 15'd11297;
      7'd32: value = 15'd11585;
      7'd33: value = 15'd11866;
      7'd34: value = 15'd12140;
      7'd35: value = 15'd12406;
      7'd36: value = 15'd12665;
      7'd37: value = 15'd12916;
      7'd38: value = 15'd13160;
      7'd39: value = 15'd13395;
      7'd40: value = 15'd13623;
      7'd41: value = 15'd13842;
      7'd42: value = 15'd14053;
      7'd43: value = 15'd14256;
      7'd44: value = 15'd14449;
      7'd45: value = 15'd14635;
      7'd46: value = 15'd14811;
      7'd47: value = 15'd14978;
      7'd48: value = 15'd15137;
      7'd49: value = 15'd15286;
      7'd50: value = 15'd15426;
      7'd51: value = 15'd15557;
      7'd52: value = 15'd15679;
      7'd53: value = 15'd15791;
      7'd54: value = 15'd15893;
      7'd55: value = 15'd15986;
      7'd56: value = 15'd16069;
      7'd57: value = 15'd16143;
      7'd58: value = 15'd16207;
      7'd59: value = 15'd16261;
      7'd60: value = 15'd16305;
      7'd61: value = 15'd16340;
      7'd62: value = 15'd16364;
      7'd63: value = 15'd16379;
      default: value = 15'd16384;
    endcase
    return value;
  endfunction

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] reversed;
    for (int i = 0; i < 7; i++) begin
      reversed[i] = value[6 - i];
    end
    return reversed;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Run state
  logic       running;
  logic [2:0] stage;
  logic [6:0] slot;
  logic [1:0] phase;
  logic       last_cycle;

  assign last_cycle = running && (slot == 7'd65) && (phase == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= 3'd0;
      slot <= 7'd0;
      phase <= 2'd0;
    end else if (fft_start && !running) begin
      running <= 1'b1;
      stage <= 3'd0;
      slot <= 7'd0;
      phase <= 2'd0;
    end else if (running) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        if (slot == 7'd65) begin
          slot <= 7'd0;
          stage <= stage + 3'd1;
          if (stage == 3'd6) begin
            running <= 1'b0;
          end
        end else begin
          slot <= slot + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done <= 1'b0;
    end else begin
      fft_done <= last_cycle && (stage == 3'd6);
    end
  end

  // Butterfly addresses
  logic [5:0] read_index;
  logic [5:0] write_index;
  logic [6:0] read_a;
  logic [6:0] read_b;
  logic [6:0] write_a;
  logic [6:0] write_b;
  logic [7:0] twiddle;
  logic [6:0] half_span;

  assign half_span = 7'd1 << stage;
  assign read_index = slot[5:0];
  assign write_index = 6'(slot - 7'd2);

  always_comb begin
    logic [6:0] wide_read;
    logic [6:0] wide_write;
    wide_read = {1'b0, read_index};
    wide_write = {1'b0, write_index};
    read_a = ((wide_read >> stage) << (stage + 3'd1)) | (wide_read & (half_span - 7'd1));
    write_a = ((wide_write >> stage) << (stage + 3'd1)) | (wide_write & (half_span - 7'd1));
    read_b = read_a | half_span;
    write_b = write_a | half_span;
    twiddle = {1'b0, 7'(((wide_read & (half_span - 7'd1)) << (3'd6 - stage)))} << 1;
  end

  // Butterfly operands
  logic        issue_butterfly;
  logic [31:0] operand_a;
  logic [31:0] operand_a_delayed;

  assign issue_butterfly = running && (phase == 2'd3) && !slot[6];

  // Slot and stage hold through a slot, so the twiddle index can come from a register
  logic [7:0] twiddle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_q <= '0;
    end else begin
      twiddle_q <= twiddle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_a_delayed <= '0;
    end else begin
      if (running && (phase == 2'd2) && !slot[6]) begin
        operand_a <= sram_rdata;
      end
      if (running && (phase == 2'd0)) begin
        operand_a_delayed <= operand_a;
      end
    end
  end

  // Multiplier operand select
  logic               select_valid;
  logic               select_table;
  logic [7:0]         select_index;
  logic signed [16:0] select_x_i;
  logic signed [16:0] select_x_q;
  logic signed [16:0] select_w_i;
  logic signed [16:0] select_w_q;
  logic [3:0]         select_shift;
  logic               select_load;

  always_comb begin
    if (running) begin
      select_valid = issue_butterfly;
      select_table = 1'b1;
      select_index = twiddle_q;
      select_x_i = {sram_rdata[31], sram_rdata[31:16]};
      select_x_q = {sram_rdata[15], sram_rdata[15:0]};
      select_w_i = '0;
      select_w_q = '0;
      select_shift = 4'd14;
      select_load = 1'b0;
    end else begin
      select_valid = mul_valid;
      select_table = mul_table;
      select_index = mul_index;
      select_x_i = mul_x_i;
      select_x_q = mul_x_q;
      select_w_i = mul_w_i;
      select_w_q = mul_w_q;
      select_shift = mul_shift;
      select_load = mul_load;
    end
  end

  // Table lookup, w = cos - j sin, with the sign of the sine folded into each quadrant
  logic signed [16:0] table_cos;
  logic signed [16:0] table_minus_sin;

  always_comb begin
    logic [6:0] low;
    logic [6:0] high;
    low = {1'b0, select_index[5:0]};
    high = 7'd64 - low;
    case (select_index[7:6])
      2'd0: begin
        table_cos = 17'(sine_value(high));
        table_minus_sin = -17'(sine_value(low));
      end
      2'd1: begin
        table_cos = -17'(sine_value(low));
        table_minus_sin = -17'(sine_value(high));
      end
      2'd2: begin
        table_cos = -17'(sine_value(high));
        table_minus_sin = 17'(sine_value(low));
      end
      default: begin
        table_cos = 17'(sine_value(low));
        table_minus_sin = 17'(sine_value(high));
      end
    endcase
  end

  // Multiplier stage 0, operands
  // The complex product takes three real products (x_i + x_q) w_i, x_i (w_q - w_i) and x_q (w_i + w_q), whose
  // sums give the same exact real and imaginary parts as the four products of the direct form. The pre-sums
  // are formed here, so each real product is 17 x 18 bits.
  logic               op_valid;
  logic               op_internal;
  logic               op_load;
  logic [3:0]         op_shift;
  logic signed [16:0] op_w_i;
  logic signed [16:0] op_x_i;
  logic signed [16:0] op_x_q;
  logic signed [17:0] op_x_sum;
  logic signed [17:0] op_w_diff;
  logic signed [17:0] op_w_sum;
  logic signed [16:0] weight_i;
  logic signed [16:0] weight_q;

  assign weight_i = select_table ? table_cos : select_w_i;
  assign weight_q = select_table ? table_minus_sin : select_w_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_internal <= 1'b0;
      op_load <= 1'b0;
      op_shift <= '0;
      op_w_i <= '0;
      op_x_i <= '0;
      op_x_q <= '0;
      op_x_sum <= '0;
      op_w_diff <= '0;
      op_w_sum <= '0;
    end else begin
      op_valid <= select_valid;
      op_internal <= running;
      op_load <= select_load;
      op_shift <= select_shift;
      if (select_valid) begin
        op_w_i <= weight_i;
        op_x_i <= select_x_i;
        op_x_q <= select_x_q;
        op_x_sum <= 18'(select_x_i) + 18'(select_x_q);
        op_w_diff <= 18'(weight_q) - 18'(weight_i);
        op_w_sum <= 18'(weight_i) + 18'(weight_q);
      end
    end
  end

  // Stage 1, partial products
  // The 17-bit factor of each real product is split into a signed top part (bits 16:12) and two unsigned parts of
  // six bits, so each multiplier is at most 18 x 7. The parts are shifted into place in stage 2 and the complex
  // sums follow in stage 3.
  logic               product_valid;
  logic               product_internal;
  logic               product_load;
  logic [3:0]         product_shift;
  logic signed [22:0] top_1;
  logic signed [22:0] top_2;
  logic signed [22:0] top_3;
  logic signed [23:0] middle_1;
  logic signed [23:0] middle_2;
  logic signed [23:0] middle_3;
  logic signed [23:0] low_1;
  logic signed [23:0] low_2;
  logic signed [23:0] low_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_internal <= 1'b0;
      product_load <= 1'b0;
      product_shift <= '0;
      top_1 <= '0;
      top_2 <= '0;
      top_3 <= '0;
      middle_1 <= '0;
      middle_2 <= '0;
      middle_3 <= '0;
      low_1 <= '0;
      low_2 <= '0;
      low_3 <= '0;
    end else begin
      product_valid <= op_valid;
      product_internal <= op_internal;
      product_load <= op_load;
      product_shift <= op_shift;
      if (op_valid) begin
        top_1 <= op_x_sum * signed'(op_w_i[16:12]);
        top_2 <= op_w_diff * signed'(op_x_i[16:12]);
        top_3 <= op_w_sum * signed'(op_x_q[16:12]);
        middle_1 <= op_x_sum * signed'({1'b0, op_w_i[11:6]});
        middle_2 <= op_w_diff * signed'({1'b0, op_x_i[11:6]});
        middle_3 <= op_w_sum * signed'({1'b0, op_x_q[11:6]});
        low_1 <= op_x_sum * signed'({1'b0, op_w_i[5:0]});
        low_2 <= op_w_diff * signed'({1'b0, op_x_i[5:0]});
        low_3 <= op_w_sum * signed'({1'b0, op_x_q[5:0]});
      end
    end
  end

  // Stage 2, whole products
  logic               whole_valid;
  logic               whole_internal;
  logic               whole_load;
  logic [3:0]         whole_shift;
  logic signed [34:0] whole_1;
  logic signed [34:0] whole_2;
  logic signed [34:0] whole_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_valid <= 1'b0;
      whole_internal <= 1'b0;
      whole_load <= 1'b0;
      whole_shift <= '0;
      whole_1 <= '0;
      whole_2 <= '0;
      whole_3 <= '0;
    end else begin
      whole_valid <= product_valid;
      whole_internal <= product_internal;
      whole_load <= product_load;
      whole_shift <= product_shift;
      if (product_valid) begin
        whole_1 <= (35'(top_1) <<< 12) + (35'(middle_1) <<< 6) + 35'(low_1);
        whole_2 <= (35'(top_2) <<< 12) + (35'(middle_2) <<< 6) + 35'(low_2);
        whole_3 <= (35'(top_3) <<< 12) + (35'(middle_3) <<< 6) + 35'(low_3);
      end
    end
  end

  // Stage 3, sums
  logic               sum_valid;
  logic               sum_internal;
  logic               sum_load;
  logic [3:0]         sum_shift;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_internal <= 1'b0;
      sum_load <= 1'b0;
      sum_shift <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_valid <= whole_valid;
      sum_internal <= whole_internal;
      sum_load <= whole_load;
      sum_shift <= whole_shift;
      if (whole_valid) begin
        sum_i <= whole_1 - whole_3;
        sum_q <= whole_1 + whole_2;
      end
    end
  end

  // Stage 4, rounding shift
  logic               out_internal;
  logic               out_load;
  logic signed [34:0] round_i;
  logic signed [34:0] round_q;

  always_comb begin
    logic signed [35:0] offset;
    offset = (sum_shift == 4'd0) ? 36'sd0 : (36'sd1 <<< (sum_shift - 4'd1));
    round_i = 35'((36'(sum_i) + offset) >>> sum_shift);
    round_q = 35'((36'(sum_q) + offset) >>> sum_shift);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_out_valid <= 1'b0;
      out_internal <= 1'b0;
      out_load <= 1'b0;
      mul_out_i <= '0;
      mul_out_q <= '0;
    end else begin
      mul_out_valid <= sum_valid;
      out_internal <= sum_internal;
      out_load <= sum_load;
      if (sum_valid) begin
        mul_out_i <= round_i;
        mul_out_q <= round_q;
      end
    end
  end

  // Butterfly sums
  // The product of slot s leaves the multiplier in the first cycle of slot s + 2, the last cycle in which
  // operand_a_delayed still holds that slot's a, so the results are ready for the writes in phases 2 and 3.
  logic signed [17:0] top_i;
  logic signed [17:0] top_q;
  logic signed [17:0] bottom_i;
  logic signed [17:0] bottom_q;
  logic [31:0]        result_a;
  logic [31:0]        result_b;

  always_comb begin
    logic signed [17:0] a_i;
    logic signed [17:0] a_q;
    logic signed [17:0] t_i;
    logic signed [17:0] t_q;
    a_i = 18'(signed'(operand_a_delayed[31:16]));
    a_q = 18'(signed'(operand_a_delayed[15:0]));
    t_i = 18'(mul_out_i);
    t_q = 18'(mul_out_q);
    top_i = (a_i + t_i + 18'sd1) >>> 1;
    top_q = (a_q + t_q + 18'sd1) >>> 1;
    bottom_i = (a_i - t_i + 18'sd1) >>> 1;
    bottom_q = (a_q - t_q + 18'sd1) >>> 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
      result_b <= '0;
    end else if (mul_out_valid && out_internal) begin
      result_a <= {saturate16(top_i), saturate16(top_q)};
      result_b <= {saturate16(bottom_i), saturate16(bottom_q)};
    end
  end

  // Load counter
  logic [6:0]  load_count;
  logic [31:0] load_word;

  assign load_word = {saturate16(18'(mul_out_i)), saturate16(18'(mul_out_q))};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (load_start) begin
      load_count <= '0;
    end else if (mul_out_valid && out_load) begin
      load_count <= load_count + 7'd1;
    end
  end

  // SRAM port
  always_comb begin
    sram_men = 1'b0;
    sram_wen = 1'b0;
    sram_ren = 1'b0;
    sram_addr = '0;
    sram_din = '0;
    if (running) begin
      case (phase)
        2'd0: begin
          sram_men = !slot[6];
          sram_ren = !slot[6];
          sram_addr = {1'b0, read_a};
        end
        2'd1: begin
          sram_men = !slot[6];
          sram_ren = !slot[6];
          sram_addr = {1'b0, read_b};
        end
        2'd2: begin
          sram_men = (slot >= 7'd2);
          sram_wen = (slot >= 7'd2);
          sram_addr = {1'b0, write_a};
          sram_din = result_a;
        end
        default: begin
          sram_men = (slot >= 7'd2);
          sram_wen = (slot >= 7'd2);
          sram_addr = {1'b0, write_b};
          sram_din = result_b;
        end
      endcase
    end else if (mul_out_valid && out_load) begin
      sram_men = 1'b1;
      sram_wen = 1'b1;
      sram_addr = {1'b0, bit_reverse(load_count)};
      sram_din = load_word;
    end
  end

endmodule
