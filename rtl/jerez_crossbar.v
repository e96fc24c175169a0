// Bin crossbar, read registers and lane operand registers
module jerez_crossbar (
  input             clk,
  input             core_reset,
  input             scan_en,
  input      [63:0] bank_data0,
  input      [63:0] bank_data1,
  input      [63:0] bank_data2,
  input      [63:0] bank_data3,
  input             read_odd,
  input      [1:0]  read_load,
  input      [7:0]  lane_select,
  input      [1:0]  lane_load,
  output reg [31:0] lane_bin0,
  output reg [31:0] lane_bin1,
  output reg [31:0] lane_bin2,
  output reg [31:0] lane_bin3
);

  reg unit_reset;

  always @(posedge clk)
    unit_reset <= core_reset;

  wire read_clock0;
  wire read_clock1;
  wire lane_clock0;
  wire lane_clock1;

  jerez_clock_gate read_gate0 (
    .clk         (clk),
    .enable      (read_load[0] | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (read_clock0)
  );

  jerez_clock_gate read_gate1 (
    .clk         (clk),
    .enable      (read_load[1] | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (read_clock1)
  );

  jerez_clock_gate lane_gate0 (
    .clk         (clk),
    .enable      (lane_load[0] | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (lane_clock0)
  );

  jerez_clock_gate lane_gate1 (
    .clk         (clk),
    .enable      (lane_load[1] | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (lane_clock1)
  );

  // Read registers, half-word chosen by the group parity
  reg [31:0] read0;
  reg [31:0] read1;
  reg [31:0] read2;
  reg [31:0] read3;

  always @(posedge read_clock0) begin
    read0 <= read_odd ? bank_data0[63:32] : bank_data0[31:0];
    read1 <= read_odd ? bank_data1[63:32] : bank_data1[31:0];
  end

  always @(posedge read_clock1) begin
    read2 <= read_odd ? bank_data2[63:32] : bank_data2[31:0];
    read3 <= read_odd ? bank_data3[63:32] : bank_data3[31:0];
  end

  // Lane operands through a 4:1 mux
  wire [31:0] operand0 = lane_select[1] ? (lane_select[0] ? read3 : read2) : (lane_select[0] ? read1 : read0);
  wire [31:0] operand1 = lane_select[3] ? (lane_select[2] ? read3 : read2) : (lane_select[2] ? read1 : read0);
  wire [31:0] operand2 = lane_select[5] ? (lane_select[4] ? read3 : read2) : (lane_select[4] ? read1 : read0);
  wire [31:0] operand3 = lane_select[7] ? (lane_select[6] ? read3 : read2) : (lane_select[6] ? read1 : read0);

  always @(posedge lane_clock0) begin
    lane_bin0 <= operand0;
    lane_bin1 <= operand1;
  end

  always @(posedge lane_clock1) begin
    lane_bin2 <= operand2;
    lane_bin3 <= operand3;
  end

endmodule
