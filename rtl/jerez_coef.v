// Coefficient store. Two banks, C0 and C1: the scheduler reads the bank its block was given, and a commit writes
// the other one (the shadow) while no swap is pending, so a macro never sees a read and a write in one cycle.
// A swap request toggles next_select, which the FFT samples into each block on the edge that decides its start,
// and active follows when the scheduler begins such a block, or at once when no block is in flight. A block whose
// start is being decided (fft_begin) counts as in flight.
module jerez_coef (
  input              clk,
  input              core_reset,
  input              scan_en,
  input              coef_read,
  input      [5:0]   coef_word,
  input              coef_bank,
  input      [1:0]   lane_load,
  input              coef_upper,
  input              commit_valid,
  input      [5:0]   commit_addr,
  input      [191:0] commit_data,
  input              swap_request,
  input              sched_begin,
  input              sched_bank,
  input              fft_busy,
  input              spec_busy,
  input              fft_start,
  input              fft_begin,
  input              open_load,
  input              open_select,
  output reg [23:0]  lane_coef0,
  output reg [23:0]  lane_coef1,
  output reg [23:0]  lane_coef2,
  output reg [23:0]  lane_coef3,
  output reg         next_select,
  output reg         active_bank,
  output reg         swap_pending
);

  reg unit_reset;

  always @(posedge clk)
    unit_reset <= core_reset;

  // Bank select
  wire idle = ~fft_busy & ~spec_busy & ~fft_start & ~fft_begin;
  wire next_select_new = open_load ? open_select : next_select ^ swap_request;

  // After an APB reset alone the core reopens with blocks possibly in flight, so active only follows the
  // reloaded select through the begin and idle rules to avoid switching banks inside a block.
  wire active_new = sched_begin ? sched_bank : (idle ? next_select_new : active_bank);

  always @(posedge clk) begin
    if (unit_reset) begin
      next_select <= 1'b0;
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      next_select <= next_select_new;
      active_bank <= active_new;
      swap_pending <= next_select_new ^ active_new;
    end
  end

  // Macro ports
  wire         read0 = coef_read & ~coef_bank;
  wire         read1 = coef_read & coef_bank;
  wire         write0 = commit_valid & active_bank;
  wire         write1 = commit_valid & ~active_bank;
  wire [191:0] bank_data0;
  wire [191:0] bank_data1;

  jerez_coef_ram bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read0 | write0),
    .write_enable (write0),
    .address      (write0 ? commit_addr : coef_word),
    .write_data   (commit_data),
    .read_data    (bank_data0)
  );

  jerez_coef_ram bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read1 | write1),
    .write_enable (write1),
    .address      (write1 ? commit_addr : coef_word),
    .write_data   (commit_data),
    .read_data    (bank_data1)
  );

  // Coefficient register, loaded the cycle after a read
  reg read_pending;
  reg read_bank;

  always @(posedge clk) begin
    if (unit_reset)
      read_pending <= 1'b0;
    else
      read_pending <= coef_read;
  end

  always @(posedge clk)
    read_bank <= coef_bank;

  wire word_clock;
  wire lane_clock0;
  wire lane_clock1;
  reg [191:0] word;

  jerez_clock_gate word_gate (
    .clk         (clk),
    .enable      (read_pending | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (word_clock)
  );

  always @(posedge word_clock)
    word <= read_bank ? bank_data1 : bank_data0;

  // Lane operands, taps of bin (s,u) in bits 95:0 and of (s,u') in 191:96
  wire [95:0] taps = coef_upper ? word[191:96] : word[95:0];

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

  always @(posedge lane_clock0) begin
    lane_coef0 <= taps[23:0];
    lane_coef1 <= taps[47:24];
  end

  always @(posedge lane_clock1) begin
    lane_coef2 <= taps[71:48];
    lane_coef3 <= taps[95:72];
  end

  // A single-port macro can't take a read and a write in one cycle
  always @(posedge clk)
    if (!unit_reset)
      assert (!(read0 & write0) && !(read1 & write1));

endmodule
