// In estimate mode we take one PSS bin per cycle from the FFT buffer, remove the PSS sign, scale it to 8 bits and
// pack two elements to a word of the channel SRAM. In combine mode every element has a slot of three cycles (read
// Y, read U, write U of the element two slots back), and conj(H) Y goes through the shared multiplier with the
// rounding shift sh + 2.
module cs_chan_est (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        combine,
  input  logic [1:0]  antenna,
  input  logic [2:0]  shift,
  output logic        done,

  output logic        pss_load,
  output logic        pss_step,
  input  logic        pss_bit,

  output logic        fft_men,
  output logic        fft_wen,
  output logic        fft_ren,
  output logic [7:0]  fft_addr,
  output logic [31:0] fft_din,
  input  logic [31:0] fft_rdata,

  output logic        chan_men,
  output logic        chan_wen,
  output logic        chan_ren,
  output logic [7:0]  chan_addr,
  output logic [31:0] chan_din,
  input  logic [31:0] chan_rdata,

  output logic        mul_valid,
  output logic [16:0] mul_x_i,
  output logic [16:0] mul_x_q,
  output logic [16:0] mul_w_i,
  output logic [16:0] mul_w_q,
  output logic [3:0]  mul_shift,
  input  logic        mul_out_valid,
  input  logic [34:0] mul_out_i,
  input  logic [34:0] mul_out_q
);

  function automatic logic [7:0] scale8(input logic signed [16:0] value, input logic [2:0] amount);
    logic signed [17:0] offset;
    logic signed [17:0] scaled;
    logic [7:0]         result;
    offset = (amount == 3'd0) ? 18'sd0 : (18'sd1 <<< (amount - 3'd1));
    scaled = (18'(value) + offset) >>> amount;
    if (scaled > 18'sd127) begin
      result = 8'h7f;
    end else if (scaled < -18'sd128) begin
      result = 8'h80;
    end else begin
      result = scaled[7:0];
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [35:0] value);
    logic [15:0] result;
    if (value > 36'sd32767) begin
      result = 16'h7fff;
    end else if (value < -36'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Sequencing
  logic       active;
  logic       mode_combine;
  logic [1:0] slot_phase;
  logic [7:0] slot;
  logic       finish;

  always_comb begin
    if (mode_combine) begin
      finish = active && (slot == 8'd129) && (slot_phase == 2'd2);
    end else begin
      finish = active && (slot == 8'd130);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode_combine <= 1'b0;
      slot_phase <= '0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start && !active) begin
        active <= 1'b1;
        mode_combine <= combine;
        slot_phase <= '0;
        slot <= '0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (active) begin
        if (!mode_combine || (slot_phase == 2'd2)) begin
          slot_phase <= '0;
          slot <= slot + 8'd1;
        end else begin
          slot_phase <= slot_phase + 2'd1;
        end
      end
    end
  end

  // Estimate mode, element n read in slot n and scaled two cycles later
  logic       estimate_read;
  logic [1:0] estimate_valid;
  logic [6:0] element;
  logic [7:0] h_i;
  logic [7:0] h_q;
  logic [15:0] even_element;
  logic        pair_write;
  logic [31:0] pair_word;
  logic [5:0]  pair_index;

  assign estimate_read = active && !mode_combine && (slot < 8'd128);
  assign pss_load = start && !active;
  assign pss_step = estimate_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= '0;
      element <= '0;
    end else begin
      estimate_valid <= {estimate_valid[0], estimate_read};
      if (estimate_valid[1]) begin
        element <= element + 7'd1;
      end else if (start && !active) begin
        element <= '0;
      end
    end
  end

  always_comb begin
    logic signed [16:0] bin_i;
    logic signed [16:0] bin_q;
    bin_i = 17'(signed'(fft_rdata[31:16]));
    bin_q = 17'(signed'(fft_rdata[15:0]));
    if (pss_bit) begin
      bin_i = -bin_i;
      bin_q = -bin_q;
    end
    if (element == 7'd127) begin
      h_i = '0;
      h_q = '0;
    end else begin
      h_i = scale8(bin_i, shift);
      h_q = scale8(bin_q, shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_element <= '0;
      pair_write <= 1'b0;
      pair_word <= '0;
      pair_index <= '0;
    end else begin
      pair_write <= estimate_valid[1] && element[0];
      if (estimate_valid[1] && !element[0]) begin
        even_element <= {h_i, h_q};
      end
      if (estimate_valid[1] && element[0]) begin
        pair_word <= {h_i, h_q, even_element};
        pair_index <= element[6:1];
      end
    end
  end

  // Combine mode
  logic        combine_active;
  logic [6:0]  combine_element;
  logic [6:0]  write_element;
  logic [15:0] held_u_i;
  logic [15:0] held_u_q;
  logic [15:0] prior_u_i;
  logic [15:0] prior_u_q;
  logic [31:0] new_u;
  logic        first_antenna;

  assign combine_active = active && mode_combine;
  assign combine_element = slot[6:0];
  assign write_element = 7'(slot - 8'd2);
  assign first_antenna = (antenna == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_u_i <= '0;
      held_u_q <= '0;
    end else if (combine_active && (slot_phase == 2'd0)) begin
      held_u_i <= first_antenna ? 16'd0 : fft_rdata[31:16];
      held_u_q <= first_antenna ? 16'd0 : fft_rdata[15:0];
    end
  end

  // The product of slot s arrives in the second cycle of slot s + 2, after held_u has taken the next
  // element, so U is held once more for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_u_i <= '0;
      prior_u_q <= '0;
    end else if (combine_active && (slot_phase == 2'd1)) begin
      prior_u_i <= held_u_i;
      prior_u_q <= held_u_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_u <= '0;
    end else if (combine_active && mul_out_valid) begin
      new_u <= {saturate16(36'(signed'(prior_u_i)) + 36'(signed'(mul_out_i))),
                saturate16(36'(signed'(prior_u_q)) + 36'(signed'(mul_out_q)))};
    end
  end

  // Multiplier operands, conj(H) times Y
  logic [15:0] channel_half;

  assign channel_half = combine_element[0] ? chan_rdata[31:16] : chan_rdata[15:0];
  assign mul_valid = combine_active && (slot_phase == 2'd2) && (slot < 8'd128);
  assign mul_x_i = mul_valid ? 17'(signed'(fft_rdata[31:16])) : '0;
  assign mul_x_q = mul_valid ? 17'(signed'(fft_rdata[15:0])) : '0;
  assign mul_w_i = mul_valid ? 17'(signed'(channel_half[15:8])) : '0;
  assign mul_w_q = mul_valid ? -17'(signed'(channel_half[7:0])) : '0;
  assign mul_shift = mul_valid ? {1'b0, shift} + 4'd2 : '0;

  // SRAM ports
  always_comb begin
    fft_men = 1'b0;
    fft_wen = 1'b0;
    fft_ren = 1'b0;
    fft_addr = '0;
    fft_din = '0;
    chan_men = 1'b0;
    chan_wen = 1'b0;
    chan_ren = 1'b0;
    chan_addr = '0;
    chan_din = '0;
    if (estimate_read) begin
      fft_men = 1'b1;
      fft_ren = 1'b1;
      fft_addr = {1'b0, slot[6:0] ^ 7'd64};
    end
    if (pair_write) begin
      chan_men = 1'b1;
      chan_wen = 1'b1;
      chan_addr = {antenna, pair_index};
      chan_din = pair_word;
    end
    if (combine_active) begin
      case (slot_phase)
        2'd0: begin
          fft_men = (slot < 8'd128);
          fft_ren = (slot < 8'd128);
          fft_addr = {1'b0, combine_element ^ 7'd64};
          chan_men = (slot < 8'd128);
          chan_ren = (slot < 8'd128);
          chan_addr = {antenna, combine_element[6:1]};
        end
        2'd1: begin
          fft_men = (slot < 8'd128) && !first_antenna;
          fft_ren = (slot < 8'd128) && !first_antenna;
          fft_addr = {1'b1, combine_element};
        end
        default: begin
          fft_men = (slot >= 8'd2);
          fft_wen = (slot >= 8'd2);
          fft_addr = {1'b1, write_element};
          fft_din = new_u;
        end
      endcase
    end
  end

endmodule
