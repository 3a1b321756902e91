// Sample stage: port registers and the common sample strobe.
// A slot opens at the first valid of any antenna and takes every antenna's
// valid for 18 cycles. It closes once all four have delivered or at the end
// of that span. The close decision is registered, and one cycle later the four
// samples go to the partitions with a common strobe. An antenna that missed the
// slot gives a zero sample and a counted miss, so the partitions' sample counts
// never drift apart.
module cs_sample_stage
  import cs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [ANT*SAMPLE_W-1:0] port_iq,
  input  logic [ANT-1:0]          port_valid,
  input  logic                    count_clear,

  output logic [ANT*SAMPLE_W-1:0] part_iq,
  output logic [ANT-1:0]          part_strobe,
  output logic [SCOUNT_W-1:0]     sample_count,

  output logic [ANT*16-1:0]       miss_count,
  output logic                    miss_sticky
);

  localparam int SPAN = 17;

  logic [SAMPLE_W-1:0] input_iq [ANT];
  logic [ANT-1:0]      input_valid;
  logic [SAMPLE_W-1:0] held_iq [ANT];
  logic [ANT-1:0]      slot_got;
  logic                slot_open;
  logic [4:0]          slot_age;

  logic [ANT-1:0] got_next;
  logic [ANT-1:0] repeat_valid;
  logic [ANT-1:0] miss;
  logic           slot_active;
  logic           slot_close;

  logic           close_q;
  logic [ANT-1:0] close_got;
  logic [ANT-1:0] miss_q;
  logic           count_clear_q;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= port_valid;
    end
  end

  for (genvar a = 0; a < ANT; a++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_iq[a] <= '0;
      end else if (port_valid[a]) begin
        input_iq[a] <= port_iq[a*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  // Slot decision
  always_comb begin
    slot_active = slot_open | (|input_valid);
    got_next = input_valid;
    repeat_valid = '0;
    if (slot_open) begin
      got_next = slot_got | input_valid;
      repeat_valid = slot_got & input_valid;
    end
    slot_close = slot_active & ((&got_next) | (slot_open & (slot_age == 5'(SPAN))));
    miss = repeat_valid;
    if (slot_close) begin
      miss = repeat_valid | ~got_next;
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_age <= '0;
      slot_got <= '0;
    end else begin
      slot_open <= slot_active & ~slot_close;
      slot_got <= slot_close ? '0 : got_next;
      if (slot_open) begin
        slot_age <= slot_age + 5'd1;
      end else begin
        slot_age <= 5'd1;
      end
    end
  end

  // The close decision settles late in the cycle, so it is registered before it drives the 112 sample enables,
  // the count and the miss counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_q <= 1'b0;
      close_got <= '0;
      miss_q <= '0;
      count_clear_q <= 1'b0;
    end else begin
      close_q <= slot_close;
      close_got <= got_next;
      miss_q <= miss;
      count_clear_q <= count_clear;
    end
  end

  // Samples held in the open slot
  for (genvar a = 0; a < ANT; a++) begin : g_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_iq[a] <= '0;
      end else if (input_valid[a] & ~repeat_valid[a]) begin
        held_iq[a] <= input_iq[a];
      end
    end

    // A new slot can load held_iq at this same edge, and the copy still takes the closed slot's value
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_iq[a*SAMPLE_W +: SAMPLE_W] <= '0;
      end else if (close_q) begin
        part_iq[a*SAMPLE_W +: SAMPLE_W] <= close_got[a] ? held_iq[a] : '0;
      end
    end
  end

  // One strobe flop per partition to keep each net short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_strobe <= '0;
    end else begin
      part_strobe <= {ANT{close_q}};
    end
  end

  // Count of the strobed sample, all ones until the first strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '1;
    end else if (close_q) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // Miss counters
  for (genvar a = 0; a < ANT; a++) begin : g_miss
    logic [15:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_clear_q) begin
        count <= {15'd0, miss_q[a]};
      end else if (miss_q[a] & (count != 16'hFFFF)) begin
        count <= count + 16'd1;
      end
    end

    assign miss_count[a*16 +: 16] = count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_sticky <= 1'b0;
    end else if (count_clear_q) begin
      miss_sticky <= |miss_q;
    end else if (|miss_q) begin
      miss_sticky <= 1'b1;
    end
  end

endmodule
