// Full-resolution sample ring in two SRAMs, capture freeze and read-back
module cs_ring
  import cs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  write_valid,
  input  logic [SCOUNT_W-1:0]   write_count,
  input  logic [SAMPLE_W-1:0]   write_sample,
  input  logic                  cap_arm,
  input  logic [SCOUNT_W-1:0]   cap_count,
  input  logic                  cap_release,
  output logic                  frozen,
  input  logic                  read_req,
  input  logic [8:0]            read_addr,
  output logic                  read_valid,
  output logic [31:0]           read_data,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [31:0]           bist_din,
  input  logic [31:0]           bist_bm,
  output logic [63:0]           bist_dout
);

  // Capture control
  logic armed;
  logic [SCOUNT_W-1:0] target;
  logic write;
  logic read;

  assign write = write_valid && !frozen;
  assign read = read_req && frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      frozen <= 1'b0;
      target <= '0;
    end else if (clear || cap_release) begin
      armed <= 1'b0;
      frozen <= 1'b0;
    end else begin
      if (cap_arm && !frozen) begin
        armed <= 1'b1;
        target <= cap_count;
      end else if (armed && write && (write_count == target)) begin
        armed <= 1'b0;
        frozen <= 1'b1;
      end
    end
  end

  // SRAM access, writes while running and reads while frozen
  logic [1:0] men;
  logic [7:0] addr;
  logic [31:0] din;
  logic [1:0][31:0] dout;

  assign men[0] = (write && !write_count[0]) || (read && !read_addr[0]);
  assign men[1] = (write && write_count[0]) || (read && read_addr[0]);
  assign addr = frozen ? read_addr[8:1] : write_count[8:1];
  assign din = {{(32 - SAMPLE_W){1'b0}}, write_sample};

  for (genvar k = 0; k < 2; k++) begin : g_sram
    cs_sram_256x32 u_sram (
      .clk       (clk),
      .men       (men[k]),
      .wen       (write),
      .ren       (read),
      .addr      (addr),
      .din       (din),
      .bm        ('1),
      .dout      (dout[k]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );
  end

  assign bist_dout = {dout[1], dout[0]};

  // Read response, registered by the port register
  logic read_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      read_valid <= read && !clear;
      read_odd <= read_addr[0];
    end
  end

  assign read_data = read_odd ? dout[1] : dout[0];

endmodule
