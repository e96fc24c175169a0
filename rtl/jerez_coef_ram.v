// Coefficient bank, one fakeram7_64x256 macro
module jerez_coef_ram (
  input          clk,
  input          enable,
  input          write_enable,
  input  [5:0]   address,
  input  [191:0] write_data,
  output [191:0] read_data
);

  wire [255:0] macro_read_data;

  // Bits 255:192 are unused and always written as zero
  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({64'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[191:0];

endmodule
