// Group scheduler. It begins the oldest complete spectrum buffer and issues its groups g = 0 to 31, one every four
// cycles, and the next block follows group 31 with no gap. A group issues only when every sub-band enabled for the
// block holds two output credits. After the bank read at edge 0 the pipeline is fixed: read registers load at edge 1
// and the slots (0,u), (0,u'), (1,u), (1,u') load the lane operands at edges 2, 3, 4 and 5.
module jerez_scheduler (
  input             clk,
  input             core_reset,
  input             scan_en,
  input             head_ready,
  input      [1:0]  head_buffer,
  input      [26:0] head_desc,
  input             taken0,
  input             taken1,
  output reg        release_buffer,
  output reg [1:0]  bank_read,
  output     [5:0]  bank_address,
  output     [5:0]  bank_image_address,
  output            read_odd,
  output reg [1:0]  read_load,
  output reg [7:0]  lane_select,
  output reg [1:0]  lane_load,
  output reg        coef_upper,
  output reg        coef_read,
  output reg [5:0]  coef_word,
  output reg        coef_bank,
  output reg        sched_begin,
  output reg        sched_bank,
  output reg        op_valid,
  output reg        op_subband,
  output reg        op_cross,
  output reg        op_in_range
);

  reg unit_reset;

  always @(posedge clk)
    unit_reset <= core_reset;

  reg        running;
  reg [4:0]  next_group;
  reg [1:0]  spacing;
  reg [1:0]  block_buffer;
  reg [26:0] block_desc;
  reg [4:0]  credit0;
  reg [4:0]  credit1;

  // Issue decision. The four-cycle spacing also keeps a finished buffer from beginning twice, because the head moves
  // past it only after the release in cycle 1 of group 31, one cycle before the next issue can be decided.
  wire [1:0] enable_now = running ? block_desc[1:0] : head_desc[1:0];
  wire       bank_now = running ? block_desc[26] : head_desc[26];
  wire [1:0] buffer_now = running ? block_buffer : head_buffer;
  wire [4:0] group_now = running ? next_group : 5'd0;
  wire       credit_ok0 = ~enable_now[0] | (credit0[4:1] != 4'd0);
  wire       credit_ok1 = ~enable_now[1] | (credit1[4:1] != 4'd0);
  wire       issue = (spacing == 2'd0) & (running | head_ready) & credit_ok0 & credit_ok1;
  wire       start_block = issue & ~running;
  wire [3:0] image_now = 4'd0 - group_now[4:1] - {3'd0, group_now[0]};

  // Output credits
  wire [4:0] spent0 = {3'd0, issue & enable_now[0], 1'b0};
  wire [4:0] spent1 = {3'd0, issue & enable_now[1], 1'b0};

  always @(posedge clk) begin
    if (unit_reset) begin
      credit0 <= 5'd17;
      credit1 <= 5'd17;
    end else begin
      credit0 <= credit0 - spent0 + {4'd0, taken0};
      credit1 <= credit1 - spent1 + {4'd0, taken1};
    end
  end

  // Pipeline state
  reg        issue_valid;
  reg [4:0]  group;
  reg [1:0]  issue_buffer;
  reg [3:0]  image_word;
  reg [1:0]  issue_enable;
  reg        issue_bank;
  reg        fetch_valid;
  reg [1:0]  slots_left;
  reg [1:0]  slot_index;
  reg        slot_active;
  reg [1:0]  group_enable;
  reg        group_zero;
  reg [3:0]  group_range;
  reg        slot_valid;
  reg        slot_subband;
  reg        slot_cross;
  reg        slot_in_range;

  // Unit clock gate, open while a block is waiting or any group is in flight
  wire busy = head_ready | running | (spacing != 2'd0) | issue_valid | fetch_valid | release_buffer | coef_read
            | sched_begin | (slots_left != 2'd0) | slot_active | op_valid;
  wire unit_clock;

  jerez_clock_gate unit_gate (
    .clk         (clk),
    .enable      (busy | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (unit_clock)
  );

  // Block registers
  wire block_clock;

  jerez_clock_gate block_gate (
    .clk         (clk),
    .enable      (start_block | unit_reset),
    .test_enable (scan_en),
    .clk_gated   (block_clock)
  );

  always @(posedge block_clock) begin
    block_buffer <= head_buffer;
    block_desc <= head_desc;
  end

  // Group issue, bank read at the next edge
  always @(posedge unit_clock) begin
    if (unit_reset) begin
      running <= 1'b0;
      next_group <= 5'd0;
      spacing <= 2'd0;
      issue_valid <= 1'b0;
      bank_read <= 2'd0;
      sched_begin <= 1'b0;
    end else begin
      issue_valid <= issue;
      bank_read <= issue ? enable_now : 2'd0;
      sched_begin <= start_block;
      if (issue) begin
        running <= (group_now != 5'd31);
        next_group <= group_now + 5'd1;
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  always @(posedge unit_clock) begin
    if (issue) begin
      group <= group_now;
      issue_buffer <= buffer_now;
      image_word <= image_now;
      issue_enable <= enable_now;
      issue_bank <= bank_now;
    end
    if (start_block)
      sched_bank <= bank_now;
  end

  assign bank_address = {issue_buffer, group[4:1]};
  assign bank_image_address = {issue_buffer, image_word};
  assign read_odd = group[0];

  // Read registers load at edge 1, the buffer is released after the last coefficient read
  always @(posedge unit_clock) begin
    if (unit_reset) begin
      fetch_valid <= 1'b0;
      read_load <= 2'd0;
      release_buffer <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      read_load <= bank_read;
      release_buffer <= fetch_valid & (group == 5'd31);
      coef_read <= (issue & enable_now[0]) | (fetch_valid & issue_enable[1]);
    end
  end

  // Coefficient word g with the bank read, word 32+g two cycles later
  always @(posedge unit_clock) begin
    if (issue) begin
      coef_word <= {1'b0, group_now};
      coef_bank <= bank_now;
    end else if (fetch_valid) begin
      coef_word <= {1'b1, group};
      coef_bank <= issue_bank;
    end
  end

  // Active range of the four output bins
  wire [5:0] bin_direct = {1'b0, group};
  wire [5:0] bin_image = {1'b1, image_word, group[0]};
  wire [5:0] first0 = block_desc[7:2];
  wire [5:0] last0 = block_desc[13:8];
  wire [5:0] first1 = block_desc[19:14];
  wire [5:0] last1 = block_desc[25:20];
  wire [3:0] range_now;

  assign range_now[0] = (bin_direct >= first0) & (bin_direct <= last0);
  assign range_now[1] = (bin_image >= first0) & (bin_image <= last0);
  assign range_now[2] = (bin_direct >= first1) & (bin_direct <= last1);
  assign range_now[3] = (bin_image >= first1) & (bin_image <= last1);

  // Slot decode, one slot a cycle from edge 1
  wire       decode_active = fetch_valid | (slots_left != 2'd0);
  wire [1:0] decode_slot = fetch_valid ? 2'd0 : slot_index + 2'd1;
  wire [1:0] decode_enable = fetch_valid ? issue_enable : group_enable;
  wire       decode_zero = fetch_valid ? (group == 5'd0) : group_zero;
  wire [3:0] decode_range = fetch_valid ? range_now : group_range;
  wire       decode_subband = decode_slot[1];
  wire       decode_valid = decode_enable[decode_subband];
  wire       decode_cross = decode_enable[~decode_subband];
  wire       decode_in_range = decode_range[decode_slot];
  wire       load_direct = decode_active & decode_valid & decode_in_range;
  wire       load_cross = load_direct & decode_cross;

  // Lane j takes read register j xor slot, or (j & 2) xor slot for the self images of group 0
  wire [1:0] select1 = decode_zero ? decode_slot : decode_slot ^ 2'd1;
  wire [1:0] select3 = decode_zero ? decode_slot ^ 2'd2 : decode_slot ^ 2'd3;

  always @(posedge unit_clock) begin
    if (fetch_valid) begin
      group_enable <= issue_enable;
      group_zero <= (group == 5'd0);
      group_range <= range_now;
    end
    if (decode_active) begin
      slot_index <= decode_slot;
      coef_upper <= decode_slot[0];
    end
    if (load_direct)
      lane_select <= {select3, decode_slot ^ 2'd2, select1, decode_slot};
  end

  always @(posedge unit_clock) begin
    if (unit_reset) begin
      slots_left <= 2'd0;
      slot_active <= 1'b0;
      slot_valid <= 1'b0;
      slot_subband <= 1'b0;
      slot_cross <= 1'b0;
      slot_in_range <= 1'b0;
      lane_load <= 2'd0;
    end else begin
      slots_left <= fetch_valid ? 2'd3 : slots_left - {1'b0, decode_active};
      slot_active <= decode_active;
      slot_valid <= decode_active & decode_valid;
      lane_load <= {load_cross, load_direct};
      if (decode_active) begin
        slot_subband <= decode_subband;
        slot_cross <= decode_cross;
        slot_in_range <= decode_in_range;
      end
    end
  end

  // Slot control at edge 2, with the lane operands
  always @(posedge unit_clock) begin
    if (unit_reset) begin
      op_valid <= 1'b0;
      op_subband <= 1'b0;
      op_cross <= 1'b0;
      op_in_range <= 1'b0;
    end else begin
      op_valid <= slot_valid;
      op_subband <= slot_subband;
      op_cross <= slot_cross;
      op_in_range <= slot_in_range;
    end
  end

endmodule
