// Spectrum bank, one fakeregfile_64x64 macro
module jerez_spectrum_ram (
  input         clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [31:0] write_bin,
  input         write_odd
);

  // A bin fills one half-word, chosen by the write mask
  wire [63:0] write_mask = {{32{write_odd}}, {32{~write_odd}}};

  fakeregfile_64x64 macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({write_bin, write_bin}),
    .wmask_in  (write_mask)
  );

endmodule
