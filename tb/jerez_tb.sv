`timescale 1ns / 1ps

// Self-checking top-level testbench of jerez_bis
module jerez_tb;
  import jerez_ref::*;

  localparam int MAX_BLOCKS = 160;
  localparam int MAX_VERSIONS = 96;
  localparam int MAX_WORDS = 12288;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Ring timing in cycles (interface document, Input stream)
  localparam longint FFT_IDLE_START = 2;
  localparam longint FFT_DRAIN = 210;
  localparam longint RING_REUSE = 66;

  // Throughput (interface document, Input stream)
  localparam int BLOCK_CYCLES = 128;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] OFFSET = 12'h004;
  localparam bit [11:0] RANGE0 = 12'h008;
  localparam bit [11:0] RANGE1 = 12'h00c;
  localparam bit [11:0] UPDATE = 12'h010;
  localparam bit [11:0] STATUS = 12'h014;
  localparam bit [11:0] COEF_ADDR = 12'h018;
  localparam bit [11:0] COMMIT = 12'h01c;
  localparam bit [11:0] STAGE0 = 12'h020;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [23:0] in_data;
  logic in_valid;
  wire in_ready;
  wire [31:0] out0_data;
  wire out0_valid;
  logic out0_ready;
  wire [31:0] out1_data;
  wire out1_valid;
  logic out1_ready;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  jerez_bis dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out0_data(out0_data),
    .out0_valid(out0_valid),
    .out0_ready(out0_ready),
    .out1_data(out1_data),
    .out1_valid(out1_valid),
    .out1_ready(out1_ready),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // Run options
  string test_name;
  int seed;
  real period_ns;
  int errors;
  longint cycle;

  // Random numbers
  bit [31:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Failure reporting
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endfunction

  always @(posedge clk) begin
    if (errors > 12) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  end

  // Clocks
  initial begin
    real half;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    half = period_ns / 2.0;
    #(period_ns);
    forever #(half) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(1.7);
    forever #(2.5) pclk = ~pclk;
  end

  initial cycle = 0;

  always @(posedge clk) cycle = cycle + 1;

  // Blocks sent to the input
  bit [23:0] block_samples[MAX_BLOCKS][128];
  block_t block_spec_re[MAX_BLOCKS];
  block_t block_spec_im[MAX_BLOCKS];
  bit block_complete[MAX_BLOCKS];
  longint block_first_time[MAX_BLOCKS];
  longint block_last_time[MAX_BLOCKS];
  int block_version[MAX_BLOCKS];
  longint block_end_time[MAX_BLOCKS];
  int block_start_word[MAX_BLOCKS][2];
  int block_count;

  // Input driver state
  int send_block;
  int send_index;
  bit input_pause;
  int input_gap_percent;
  int pause_block;
  int pause_at_index;
  bit input_pending;
  longint last_input_time;
  longint reset_fall_cycle;
  longint reset_rise_cycle;

  // Output monitor state
  bit [31:0] received_data[2][MAX_WORDS];
  longint received_time[2][MAX_WORDS];
  int received_count[2];
  longint last_output_time;
  int ready_percent[2];
  int stall_percent;
  int stall_left[2];
  bit previous_valid[2];
  bit previous_taken[2];
  bit [31:0] previous_data[2];

  // Configuration versions seen by the core
  bit [39:0] version_desc[MAX_VERSIONS];
  bit version_bank[MAX_VERSIONS];
  int version_commits[MAX_VERSIONS];
  longint version_start[MAX_VERSIONS];
  longint version_done[MAX_VERSIONS];
  int version_count;

  // APB side as the bench expects it
  bit [31:0] register_ctrl;
  bit [31:0] register_offset;
  bit [31:0] register_range[2];
  bit [5:0] register_coef_addr;
  bit coef_addr_known;
  bit [31:0] staging[6];
  bit staging_known[6];
  bit select_bank;
  int request_count;
  localparam int MAX_COMMITS = 640;
  bit commit_bank[MAX_COMMITS];
  bit [5:0] commit_address[MAX_COMMITS];
  bit [191:0] commit_data[MAX_COMMITS];
  int commit_count;
  real apb_idle_time;

  // Phase bookkeeping
  int phase_first_block;
  int phase_first_word[2];
  int phase_min_version;
  bit phase_matched;

  // Scratch of the matcher
  int match_version[MAX_BLOCKS];
  int match_word[MAX_BLOCKS + 1][2];
  int match_block[MAX_BLOCKS];

  // Input driver, quiet until the first reset has acted
  always @(negedge clk) begin
    if (cycle < 4) begin
      in_valid = 1'b0;
    end else if (!rst_n) begin
      bit [31:0] junk;
      junk = random32();
      in_valid = 1'b1;
      in_data = junk[23:0];
      input_pending = 1'b0;
      if (cycle >= reset_fall_cycle + 3 && in_ready) fail("in_ready high while the core is in reset");
    end else begin
      bit present;
      present = 1'b0;
      if (send_block < block_count && !input_pause && !(send_block == pause_block && send_index == pause_at_index)) begin
        if (input_pending) present = 1'b1;
        else present = random_below(100) >= input_gap_percent;
      end
      in_valid = present;
      if (present) in_data = block_samples[send_block][send_index];
      input_pending = present && !in_ready;
      if (present && in_ready) begin
        last_input_time = cycle + 1;
        if (send_index == 0) block_first_time[send_block] = cycle + 1;
        if (send_index == 127) begin
          block_complete[send_block] = 1'b1;
          block_last_time[send_block] = cycle + 1;
          send_block++;
          send_index = 0;
        end else begin
          send_index++;
        end
      end
    end
  end

  // Output monitor
  task automatic watch_output(int s, bit valid, bit [31:0] data, output bit ready);
    bit exempt;
    exempt = !rst_n || cycle < reset_rise_cycle + 2 || cycle < reset_fall_cycle + 4;
    if (!exempt && previous_valid[s] && !previous_taken[s]) begin
      if (!valid) fail($sformatf("out%0d_valid fell before the word was taken", s));
      else if (data != previous_data[s]) fail($sformatf("out%0d_data changed while waiting for ready", s));
    end
    if (!rst_n && cycle >= reset_fall_cycle + 3 && valid) fail($sformatf("out%0d_valid high while the core is in reset", s));

    if (stall_left[s] > 0) begin
      stall_left[s]--;
      ready = 1'b0;
    end else if (random_below(1000) < stall_percent) begin
      stall_left[s] = random_range(20, 160);
      ready = 1'b0;
    end else begin
      ready = random_below(100) < ready_percent[s];
    end

    if (valid && ready) begin
      if (send_block == 0) fail($sformatf("out%0d word %08h taken before any block was sent", s, data));
      if (received_count[s] >= MAX_WORDS) begin
        fail("output word store full");
      end else begin
        received_data[s][received_count[s]] = data;
        received_time[s][received_count[s]] = cycle + 1;
        received_count[s]++;
        last_output_time = cycle + 1;
      end
    end
    previous_valid[s] = valid;
    previous_taken[s] = valid && ready;
    previous_data[s] = data;
  endtask

  always @(negedge clk) begin
    bit ready;
    if (cycle < 4) begin
      out0_ready = 1'b0;
      out1_ready = 1'b0;
    end else begin
      watch_output(0, out0_valid, out0_data, ready);
      out0_ready = ready;
      watch_output(1, out1_valid, out1_data, ready);
      out1_ready = ready;
    end
  end

  // APB master
  bit apb_request;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_wdata;
  bit [31:0] reply_rdata;
  bit reply_error;
  longint reply_setup;
  longint reply_done;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, output longint setup_cycle, output longint done_cycle);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = reply_rdata;
    error = reply_error;
    setup_cycle = reply_setup;
    done_cycle = reply_done;
  endtask

  initial begin
    apb_request = 1'b0;
    forever begin
      wait (apb_request);
      apb_transfer(request_write, request_address, request_wdata, reply_rdata, reply_error, reply_setup, reply_done);
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output longint setup_cycle, output longint done_cycle);
    int waits;
    if ($realtime != apb_idle_time) @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : random32();
    setup_cycle = cycle;

    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      waits++;
      if (waits > 600) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        finish_run();
      end
      @(negedge pclk);
    end
    rdata = apb_rdata;
    error = apb_slverr;
    done_cycle = cycle;

    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  task automatic apb_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    longint setup_cycle;
    longint done_cycle;
    apb_access(1'b1, address, data, rdata, error, setup_cycle, done_cycle);
    if (error) fail($sformatf("APB write to 0x%03h ended with apb_slverr", address));
  endtask

  task automatic apb_read_register(bit [11:0] address, output bit [31:0] data);
    bit error;
    longint setup_cycle;
    longint done_cycle;
    apb_access(1'b0, address, 32'h0, data, error, setup_cycle, done_cycle);
    if (error) fail($sformatf("APB read of 0x%03h ended with apb_slverr", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask);
    bit [31:0] data;
    apb_read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  task automatic read_status(output bit active, output bit pending, output bit ready, output bit selected);
    bit [31:0] data;
    apb_read_register(STATUS, data);
    active = data[0];
    pending = data[1];
    ready = data[2];
    selected = data[3];
  endtask

  // Configuration as held in the APB registers
  function automatic bit [39:0] register_desc();
    return make_desc(register_ctrl[0], register_ctrl[1], int'(register_offset[6:0]), int'(register_offset[14:8]),
                     int'(register_range[0][5:0]), int'(register_range[0][13:8]), int'(register_range[1][5:0]),
                     int'(register_range[1][13:8]));
  endfunction

  function automatic void add_version(bit [39:0] desc, bit bank, longint start, longint done);
    if (version_count >= MAX_VERSIONS) begin
      fail("too many configuration versions");
      return;
    end
    version_desc[version_count] = desc;
    version_bank[version_count] = bank;
    version_commits[version_count] = commit_count;
    version_start[version_count] = start;
    version_done[version_count] = done;
    $display("configuration %0d: enables %b, offsets %0d %0d, ranges %0d..%0d %0d..%0d, bank %0d", version_count,
             desc[1:0], desc_offset(desc, 0), desc_offset(desc, 1), desc_first(desc, 0), desc_last(desc, 0),
             desc_first(desc, 1), desc_last(desc, 1), bank);
    version_count++;
  endfunction

  task automatic write_config(bit [39:0] desc);
    bit [31:0] value;
    value = {30'h0, desc[1], desc[0]};
    if (value != register_ctrl) begin
      apb_write_register(CTRL, value);
      register_ctrl = value;
    end
    value = {17'h0, desc[15:9], 1'b0, desc[8:2]};
    if (value != register_offset) begin
      apb_write_register(OFFSET, value);
      register_offset = value;
    end
    value = {18'h0, desc[27:22], 2'b0, desc[21:16]};
    if (value != register_range[0]) begin
      apb_write_register(RANGE0, value);
      register_range[0] = value;
    end
    value = {18'h0, desc[39:34], 2'b0, desc[33:28]};
    if (value != register_range[1]) begin
      apb_write_register(RANGE1, value);
      register_range[1] = value;
    end
  endtask

  // Publish the registers, with a bank swap when asked
  task automatic publish(bit swap, int expect_result, output bit error);
    bit [31:0] rdata;
    longint setup_cycle;
    longint done_cycle;
    apb_access(1'b1, UPDATE, {30'h0, swap, 1'b0}, rdata, error, setup_cycle, done_cycle);
    if (expect_result == EXPECT_OK && error) fail($sformatf("UPDATE (swap %0d) ended with apb_slverr", swap));
    if (expect_result == EXPECT_ERROR && !error) fail($sformatf("UPDATE (swap %0d) was accepted, apb_slverr expected", swap));
    if (!error) begin
      request_count++;
      if (swap) select_bank = !select_bank;
      add_version(register_desc(), select_bank, setup_cycle, done_cycle);
    end
  endtask

  task automatic configure(bit [39:0] desc, bit swap);
    bit error;
    write_config(desc);
    publish(swap, EXPECT_OK, error);
  endtask

  // Coefficient commit of one word into the shadow bank
  task automatic commit_word(int address, bit [191:0] word, int expect_result, output bit error);
    bit [31:0] rdata;
    longint setup_cycle;
    longint done_cycle;
    for (int i = 0; i < 6; i++) begin
      if (!staging_known[i] || staging[i] != word[32 * i +: 32]) begin
        apb_write_register(STAGE0 + 12'(4 * i), word[32 * i +: 32]);
        staging[i] = word[32 * i +: 32];
        staging_known[i] = 1'b1;
      end
    end
    if (!coef_addr_known || register_coef_addr != 6'(address)) begin
      apb_write_register(COEF_ADDR, 32'(address));
      register_coef_addr = 6'(address);
      coef_addr_known = 1'b1;
    end
    apb_access(1'b1, COMMIT, random32(), rdata, error, setup_cycle, done_cycle);
    if (expect_result == EXPECT_OK && error) fail($sformatf("COMMIT of word %0d ended with apb_slverr", address));
    if (expect_result == EXPECT_ERROR && !error) fail($sformatf("COMMIT of word %0d was accepted, apb_slverr expected", address));
    if (!error) begin
      request_count++;
      if (commit_count >= MAX_COMMITS) begin
        fail("commit log full");
      end else begin
        commit_bank[commit_count] = !select_bank;
        commit_address[commit_count] = 6'(address);
        commit_data[commit_count] = word;
        commit_count++;
      end
    end
  endtask

  // Random coefficients, two staging registers changed from one word to the next
  task automatic load_random_words(int first, int last, int step);
    bit [191:0] word;
    bit error;
    for (int i = 0; i < 6; i++) word[32 * i +: 32] = staging_known[i] ? staging[i] : random32();
    for (int address = first; address <= last; address += step) begin
      int a;
      int b;
      a = random_below(6);
      b = (a + 1 + random_below(5)) % 6;
      word[32 * a +: 32] = random32();
      word[32 * b +: 32] = random32();
      commit_word(address, word, EXPECT_OK, error);
    end
  endtask

  task automatic load_words_for(bit [39:0] desc);
    for (int s = 0; s < 2; s++)
      for (int g = 0; g < 32; g++)
        if (desc_en(desc, s) && word_in_use(desc, s, g)) load_random_words(32 * s + g, 32 * s + g, 1);
  endtask

  // Wait until the core has taken any pending swap
  task automatic wait_swap_settled();
    bit active;
    bit pending;
    bit ready;
    bit selected;
    for (int i = 0; i < 200; i++) begin
      read_status(active, pending, ready, selected);
      if (!pending && active == select_bank && ready) return;
    end
    fail("bank swap never completed");
  endtask

  task automatic wait_core_ready();
    bit active;
    bit pending;
    bit ready;
    bit selected;
    for (int i = 0; i < 200; i++) begin
      read_status(active, pending, ready, selected);
      if (ready) begin
        if (selected != select_bank) fail($sformatf("STATUS.SELECT is %0d, expected %0d", selected, select_bank));
        return;
      end
    end
    fail("CORE_READY never rose");
  endtask

  // Stimulus blocks
  function automatic void new_block(int kind);
    bit [23:0] samples[128];
    block_t re;
    block_t im;
    bit overflow;
    int bin;
    int amplitude;
    int phase;
    if (block_count >= MAX_BLOCKS) begin
      fail("block store full");
      return;
    end
    bin = random_below(128);
    amplitude = random_range(1000, 2047);
    phase = random_below(128);
    for (int n = 0; n < 128; n++) begin
      int i_value;
      int q_value;
      real angle;
      case (kind)
        1: begin
          angle = 2.0 * 3.14159265358979 * real'((bin * n + phase) % 128) / 128.0;
          i_value = int'($floor(real'(amplitude) * $cos(angle) + 0.5));
          q_value = int'($floor(real'(amplitude) * $sin(angle) + 0.5));
        end
        2: begin
          i_value = random_below(2) != 0 ? 2047 : -2048;
          q_value = random_below(2) != 0 ? 2047 : -2048;
        end
        3: begin
          i_value = random_range(-40, 40);
          q_value = random_range(-40, 40);
        end
        default: begin
          i_value = random_range(-2048, 2047);
          q_value = random_range(-2048, 2047);
        end
      endcase
      samples[n] = {i_value[11:0], q_value[11:0]};
    end
    spectrum(samples, re, im, overflow);
    if (overflow) fail("stimulus block overflows 16 bits in the reference FFT");
    for (int n = 0; n < 128; n++) begin
      block_samples[block_count][n] = samples[n];
      block_spec_re[block_count][n] = re[n];
      block_spec_im[block_count][n] = im[n];
    end
    block_complete[block_count] = 1'b0;
    block_count++;
  endfunction

  // Block maker (kind -1 mixes random, tone, full-scale and quiet blocks)
  bit block_request;
  int block_request_count;
  int block_request_kind;

  task automatic queue_kind(int count, int kind);
    block_request_count = count;
    block_request_kind = kind;
    block_request = 1'b1;
    wait (!block_request);
  endtask

  task automatic queue_blocks(int count);
    queue_kind(count, -1);
  endtask

  initial begin
    block_request = 1'b0;
    forever begin
      wait (block_request);
      for (int i = 0; i < block_request_count; i++) begin
        int kind;
        kind = block_request_kind;
        if (kind < 0) kind = random_below(8) == 0 ? 1 : random_below(12) == 0 ? 2 : random_below(10) == 0 ? 3 : 0;
        new_block(kind);
      end
      block_request = 1'b0;
    end
  end

  // Wait until sample index of block has been offered
  task automatic wait_sample(int block, int index);
    while (send_block < block || (send_block == block && send_index < index)) @(posedge clk);
    if (send_block > block) fail($sformatf("bench lost its place: block %0d already sent", block));
  endtask

  task automatic wait_inputs_sent();
    longint start;
    start = cycle;
    while (send_block < block_count) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail("input blocks were never all taken");
        finish_run();
      end
    end
  endtask

  // Wait until every block has come out
  task automatic drain();
    int saved[2];
    int saved_stall;
    saved = ready_percent;
    saved_stall = stall_percent;
    stall_percent = 0;
    if (ready_percent[0] < 50) ready_percent[0] = 50;
    if (ready_percent[1] < 50) ready_percent[1] = 50;
    wait_inputs_sent();
    while (cycle - last_output_time < 500 || cycle - last_input_time < 500) @(posedge clk);
    ready_percent = saved;
    stall_percent = saved_stall;
  endtask

  // Expected words of block b under version v
  function automatic void expected_words(int b, int v, int s, output bins_t words, output int count, output bit unknown);
    coef_set_t coef;
    known_t known;
    block_t re;
    block_t im;
    known = '{default: 1'b0};
    coef = '{default: 192'h0};
    for (int i = 0; i < version_commits[v]; i++) begin
      if (commit_bank[i] == version_bank[v]) begin
        coef[commit_address[i]] = commit_data[i];
        known[commit_address[i]] = 1'b1;
      end
    end
    for (int n = 0; n < 128; n++) begin
      re[n] = block_spec_re[b][n];
      im[n] = block_spec_im[b][n];
    end
    expected_block(re, im, version_desc[v], coef, known, s, words, count, unknown);
  endfunction

  // Does block b under version v match the words from position start
  function automatic bit block_matches(int b, int v, int start[2], int stop[2], bit prefix, output int next[2],
                                       output string reason);
    bins_t words;
    int count;
    bit unknown;
    reason = "";
    for (int s = 0; s < 2; s++) begin
      int available;
      expected_words(b, v, s, words, count, unknown);
      available = stop[s] - start[s];
      next[s] = start[s];
      if (count == 0) continue;
      if (available < count && !prefix) begin
        reason = $sformatf("out%0d has %0d words left, block needs %0d", s, available, count);
        return 1'b0;
      end
      for (int j = 0; j < count && j < available; j++) begin
        if (received_data[s][start[s] + j] != words[j]) begin
          reason = $sformatf("out%0d word %0d of the block (bin %0d, cycle %0d): got %08h, expected %08h%s", s, j,
                             slot_bin(j), received_time[s][start[s] + j], received_data[s][start[s] + j], words[j],
                             unknown ? " (stimulus used an unloaded coefficient word)" : "");
          return 1'b0;
        end
      end
      next[s] = start[s] + ((available < count) ? available : count);
    end
    return 1'b1;
  endfunction

  function automatic longint first_word_time(int v, int start[2], int stop[2]);
    longint first;
    first = NEVER;
    for (int s = 0; s < 2; s++)
      if (desc_en(version_desc[v], s) && start[s] < stop[s] && received_time[s][start[s]] < first)
        first = received_time[s][start[s]];
    return first;
  endfunction

  function automatic int lowest_version(int b);
    int lowest;
    lowest = 0;
    for (int v = 0; v < version_count; v++)
      if (version_done[v] < block_last_time[b]) lowest = v;
    return lowest;
  endfunction

  // The matcher, the APB master and the block maker each run in a process of their own, so that Verilator
  // compiles their code once instead of inlining it at every call.
  bit match_request;
  bit match_prefix;

  task automatic end_phase(bit prefix);
    match_prefix = prefix;
    match_request = 1'b1;
    wait (!match_request);
  endtask

  initial begin
    match_request = 1'b0;
    forever begin
      wait (match_request);
      match_phase(match_prefix);
      match_request = 1'b0;
    end
  end

  // Match the words of this phase to its blocks, each block under one configuration, in order
  task automatic match_phase(bit prefix);
    int count;
    int stop[2];
    int k;
    int steps;
    int deepest;
    string deepest_reason;
    bit done;
    count = 0;
    for (int b = phase_first_block; b < block_count; b++) begin
      if (block_complete[b]) begin
        match_block[count] = b;
        count++;
      end else if (!prefix) begin
        fail($sformatf("block %0d was never fully sent", b));
      end
    end
    stop[0] = received_count[0];
    stop[1] = received_count[1];
    match_word[0][0] = phase_first_word[0];
    match_word[0][1] = phase_first_word[1];
    match_version[0] = -1;
    k = 0;
    steps = 0;
    deepest = -1;
    deepest_reason = "no configuration fits";
    done = 0;
    while (!done) begin
      steps++;
      if (steps > 20000) begin
        fail("matcher gave up");
        return;
      end
      if (k == count) begin
        if (prefix || (match_word[k][0] == stop[0] && match_word[k][1] == stop[1])) begin
          done = 1;
        end else begin
          if (k > deepest) begin
            deepest = k;
            deepest_reason = $sformatf("%0d extra words on out0 and %0d on out1 after the last block",
                                       stop[0] - match_word[k][0], stop[1] - match_word[k][1]);
          end
          k--;
          if (k < 0) done = 1;
        end
      end else begin
        int b;
        int v;
        int lowest;
        bit found;
        b = match_block[k];
        lowest = (k == 0) ? phase_min_version : match_version[k - 1];
        if (lowest_version(b) > lowest) lowest = lowest_version(b);
        v = (match_version[k] < lowest) ? lowest : match_version[k] + 1;
        found = 0;
        while (v < version_count && !found) begin
          int start[2];
          int next[2];
          string reason;
          start[0] = match_word[k][0];
          start[1] = match_word[k][1];
          if ((version_desc[v][1:0] != 2'b00) && version_start[v] < first_word_time(v, start, stop)) begin
            if (block_matches(b, v, start, stop, prefix, next, reason)) begin
              found = 1;
              match_version[k] = v;
              match_word[k + 1][0] = next[0];
              match_word[k + 1][1] = next[1];
            end else if (k >= deepest) begin
              deepest = k;
              deepest_reason = $sformatf("block %0d under configuration %0d: %s", b, v, reason);
            end
          end
          if (!found) v++;
        end
        if (found) begin
          k++;
          if (k < count) match_version[k] = -1;
        end else begin
          match_version[k] = -1;
          k--;
          if (k < 0) done = 1;
        end
      end
    end

    phase_matched = k >= 0;
    if (k < 0) begin
      fail($sformatf("outputs of blocks %0d..%0d match no consistent sequence of configurations", phase_first_block,
                     block_count - 1));
      $display("  deepest point: %s", deepest_reason);
    end else begin
      for (int i = 0; i < count; i++) begin
        int b;
        int v;
        bins_t words;
        int n;
        bit unknown;
        b = match_block[i];
        v = match_version[i];
        block_version[b] = v;
        block_start_word[b][0] = match_word[i][0];
        block_start_word[b][1] = match_word[i][1];
        block_end_time[b] = 0;
        for (int s = 0; s < 2; s++) begin
          expected_words(b, v, s, words, n, unknown);
          if (unknown) fail($sformatf("block %0d used coefficient words the bench never loaded", b));
          if (match_word[i + 1][s] > match_word[i][s] && received_time[s][match_word[i + 1][s] - 1] > block_end_time[b])
            block_end_time[b] = received_time[s][match_word[i + 1][s] - 1];
        end
      end
      if (count > 0) phase_min_version = match_version[count - 1];
      $display("phase of %0d blocks checked (%0d and %0d words), configurations %0d..%0d", count,
               stop[0] - phase_first_word[0], stop[1] - phase_first_word[1],
               count > 0 ? match_version[0] : -1, count > 0 ? match_version[count - 1] : -1);
    end
    phase_first_block = block_count;
    phase_first_word[0] = stop[0];
    phase_first_word[1] = stop[1];
    send_block = block_count;
    send_index = 0;
  endtask

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_fall_cycle = 0;
    repeat (12) @(negedge pclk);
    if (apb_ready !== 1'b0) fail("apb_ready high during APB reset");
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    @(negedge pclk);
    presetn = 1'b1;
    apb_idle_time = $realtime;
    add_version(make_desc(0, 0, 0, 0, 0, 63, 0, 63), 1'b0, 0, NEVER);
    phase_min_version = 0;
  endtask

  task automatic core_reset_begin();
    if (send_block >= block_count) $display("note: core reset with no input in flight");
    @(posedge clk);
    #(0.05);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
  endtask

  // Release the core reset with a new block offered in the first cycle
  task automatic core_reset_end(bit commit_first, bit pulse);
    bit [31:0] data;
    bit error;
    longint setup_cycle;
    longint done_cycle;
    if (pulse) begin
      // Hold the input until in_ready has fallen, because a sample taken in the first cycles of the reset is lost
      input_pause = 1'b1;
      #(0.3);
      rst_n = 1'b1;
      reset_rise_cycle = cycle;
      repeat (3) @(negedge clk);
      if (in_ready || out0_valid || out1_valid) fail("ports still open two cycles after a short reset pulse");
      end_phase(1'b1);
      queue_kind(1, 0);
      input_pause = 1'b0;
    end else begin
      end_phase(1'b1);
      queue_kind(1, 0);
      @(posedge clk);
      #(0.05);
      rst_n = 1'b1;
      reset_rise_cycle = cycle;
    end
    request_count = 0;
    add_version(version_desc[version_count - 1], select_bank, cycle, NEVER);
    phase_min_version = version_count - 1;
    if (commit_first) begin
      apb_access(1'b1, COMMIT, random32(), data, error, setup_cycle, done_cycle);
      if (error) $display("COMMIT in the first APB cycle after the core reset was refused");
      else $display("COMMIT in the first APB cycle after the core reset was accepted");
      if (!error) begin
        commit_bank[commit_count] = !select_bank;
        commit_address[commit_count] = register_coef_addr;
        for (int i = 0; i < 6; i++) commit_data[commit_count][32 * i +: 32] = staging[i];
        commit_count++;
      end
    end
    apb_read_register(STATUS, data);
    if (data[3] != select_bank) fail("STATUS.SELECT changed by a core reset");
  endtask

  task automatic apb_reset_pulse(int length);
    bit [31:0] data;
    @(negedge pclk);
    presetn = 1'b0;
    add_version(make_desc(0, 0, 0, 0, 0, 63, 0, 63), select_bank, cycle, NEVER);
    repeat (2) @(negedge pclk);
    for (int i = 0; i < length; i++) begin
      if (apb_ready !== 1'b0) fail("apb_ready high during APB reset");
      @(negedge pclk);
    end
    presetn = 1'b1;
    apb_idle_time = $realtime;
    register_ctrl = 0;
    register_offset = 0;
    register_range[0] = 32'h3f00;
    register_range[1] = 32'h3f00;
    request_count = 0;
    apb_read_register(CTRL, data);
    if (data != 0) fail($sformatf("CTRL reads %0h right after the APB reset", data));
    expect_register(COEF_ADDR, 0, 32'hffff_ffff);
    register_coef_addr = 0;
    coef_addr_known = 1'b1;
    for (int i = 0; i < 6; i++) begin
      apb_read_register(STAGE0 + 12'(4 * i), data);
      if (staging_known[i] && data != staging[i]) fail($sformatf("STAGE%0d lost its value in the APB reset", i));
      staging[i] = data;
      staging_known[i] = 1'b1;
    end
  endtask

  // Steady-state block period and slot cadence of a matched phase
  task automatic report_block_cycles(int first, int last);
    real input_mean;
    real output_mean;
    real mean;
    if (!phase_matched) begin
      fail("block_cycles not measured, the outputs of the phase were not matched");
      return;
    end
    if (last - first < 4) begin
      fail("too few blocks for block_cycles");
      return;
    end

    // The ring and the spectrum store can hide a slow input or a slow output for a few blocks, so the figure is the
    // slower of the two periods over the same blocks.
    input_mean = real'(block_last_time[last] - block_last_time[first]) / real'(last - first);
    output_mean = real'(block_end_time[last] - block_end_time[first]) / real'(last - first);
    mean = (input_mean > output_mean) ? input_mean : output_mean;
    $display("steady state from %0d ns to %0d ns", int'(real'(block_end_time[first]) * period_ns),
             int'(real'(block_end_time[last]) * period_ns));
    $display("block period over blocks %0d to %0d: %.2f cycles at the input, %.2f at the outputs", first, last,
             input_mean, output_mean);
    if (mean == $floor(mean)) $display("FIGURE block_cycles %0d", int'(mean));
    else $display("FIGURE block_cycles %.2f", mean);

    // Rate
    if (mean > real'(BLOCK_CYCLES))
      fail($sformatf("block_cycles %.2f over blocks %0d to %0d is above the limit of one block every %0d cycles",
                     mean, first, last, BLOCK_CYCLES));
  endtask

  task automatic check_cadence(int first, int last);
    if (!phase_matched) return;
    for (int b = first; b <= last; b++) begin
      longint base;
      bit both;
      both = version_desc[block_version[b]][1:0] == 2'b11;
      for (int s = 0; s < 2; s++) begin
        if (!desc_en(version_desc[block_version[b]], s)) continue;
        base = received_time[s][block_start_word[b][s]];
        for (int j = 1; j < 64; j++) begin
          longint expected;
          expected = base + 4 * (j / 2) + (j % 2);
          if (received_time[s][block_start_word[b][s] + j] != expected) begin
            fail($sformatf("block %0d out%0d word %0d left at cycle %0d, the group schedule gives %0d", b, s, j,
                           received_time[s][block_start_word[b][s] + j], expected));
            return;
          end
        end
      end
      if (both && received_time[1][block_start_word[b][1]] != received_time[0][block_start_word[b][0]] + 2)
        fail($sformatf("block %0d: out1 starts %0d cycles after out0, the group schedule gives 2", b,
                       received_time[1][block_start_word[b][1]] - received_time[0][block_start_word[b][0]]));
    end
  endtask

  // Reference model against the Python vectors
  bit [40:0] case_desc[64];
  bit [191:0] case_coef[64];
  bit [23:0] case_samples[4096];
  bit [32:0] case_out0[4096];
  bit [32:0] case_out1[4096];
  int case_blocks;
  int case_words[2];

  task automatic read_case(string name);
    case_desc = '{default: 41'h100_0000_0000};
    case_out0 = '{default: 33'h1_0000_0000};
    case_out1 = '{default: 33'h1_0000_0000};
    case_coef = '{default: 192'h0};
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_desc);
    $readmemh({"tests/cases/", name, ".coef.hex"}, case_coef);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_samples);
    $readmemh({"tests/cases/", name, ".out0.hex"}, case_out0);
    $readmemh({"tests/cases/", name, ".out1.hex"}, case_out1);
    case_blocks = 0;
    while (case_blocks < 64 && !case_desc[case_blocks][40]) case_blocks++;
    case_words[0] = 0;
    while (case_words[0] < 4096 && !case_out0[case_words[0]][32]) case_words[0]++;
    case_words[1] = 0;
    while (case_words[1] < 4096 && !case_out1[case_words[1]][32]) case_words[1]++;
    if (case_blocks == 0) fail($sformatf("case %s has no blocks", name));
  endtask

  function automatic bit [31:0] case_word(int s, int j);
    return (s == 0) ? case_out0[j][31:0] : case_out1[j][31:0];
  endfunction

  task automatic check_model_case(string name);
    int position[2];
    int mismatches;
    coef_set_t coef;
    read_case(name);
    for (int w = 0; w < 64; w++) coef[w] = case_coef[w];
    position = '{0, 0};
    mismatches = 0;
    for (int b = 0; b < case_blocks; b++) begin
      bit [23:0] samples[128];
      block_t re;
      block_t im;
      bit overflow;
      for (int n = 0; n < 128; n++) samples[n] = case_samples[128 * b + n];
      spectrum(samples, re, im, overflow);
      if (overflow) fail($sformatf("case %s block %0d overflows 16 bits in the reference FFT", name, b));
      for (int s = 0; s < 2; s++) begin
        bins_t words;
        int count;
        block_outputs(re, im, case_desc[b][39:0], coef, s, words, count);
        for (int j = 0; j < count; j++) begin
          if (position[s] >= case_words[s] || case_word(s, position[s]) != words[j]) mismatches++;
          position[s]++;
        end
      end
    end
    if (mismatches != 0 || position[0] != case_words[0] || position[1] != case_words[1])
      fail($sformatf("reference model disagrees with case %s: %0d words differ, %0d/%0d and %0d/%0d words", name,
                     mismatches, position[0], case_words[0], position[1], case_words[1]));
    else $display("reference model agrees with case %s (%0d blocks)", name, case_blocks);
  endtask

  // Start of every run
  task automatic start_run();
    staging_known = '{default: 1'b0};
    commit_count = 0;
    select_bank = 1'b0;
    register_ctrl = 0;
    register_offset = 0;
    register_range[0] = 32'h3f00;
    register_range[1] = 32'h3f00;
    coef_addr_known = 1'b0;
    reset_both();
    wait_core_ready();
  endtask

  // Load a full coefficient set into the shadow and swap it in with desc
  task automatic load_and_swap(bit [39:0] desc, bit full);
    if (full) load_random_words(0, 63, 1);
    else load_words_for(desc);
    configure(desc, 1'b1);
    wait_swap_settled();
  endtask

  function automatic bit [39:0] random_desc(bit allow_single);
    bit [1:0] enables;
    int first[2];
    int last[2];
    enables = 2'b11;
    if (allow_single && random_below(3) == 0) enables = random_below(2) != 0 ? 2'b01 : 2'b10;
    for (int s = 0; s < 2; s++) begin
      case (random_below(6))
        0: begin
          first[s] = random_below(64);
          last[s] = first[s];
        end
        1: begin
          first[s] = random_range(1, 63);
          last[s] = random_below(first[s]);
        end
        2, 3: begin
          first[s] = 0;
          last[s] = 63;
        end
        default: begin
          first[s] = random_below(64);
          last[s] = random_range(first[s], 63);
        end
      endcase
    end
    return make_desc(enables[0], enables[1], random_below(128), random_below(128), first[0], last[0], first[1], last[1]);
  endfunction

  // Tests
  task automatic test_workload();
    load_and_swap(make_desc(1, 1, 127, 31, 0, 63, 0, 63), 1'b1);
    phase_min_version = version_count - 1;
    queue_blocks(24);
    drain();
    end_phase(1'b0);
    check_cadence(phase_first_block - 24, phase_first_block - 1);
    report_block_cycles(phase_first_block - 20, phase_first_block - 1);
  endtask

  task automatic test_partial();
    load_and_swap(make_desc(1, 1, 100, 3, 0, 63, 0, 63), 1'b1);
    phase_min_version = version_count - 1;
    queue_blocks(22);
    wait_sample(1, 40);
    configure(make_desc(1, 0, 100, 3, 0, 63, 0, 63), 1'b0);
    drain();
    end_phase(1'b0);
    if (version_desc[block_version[0]][1] != 1'b1) fail("first block was not a full-load block");
    if (version_desc[block_version[2]][1] != 1'b0) fail("sub-band 1 still enabled two blocks after the update");
    report_block_cycles(6, 21);
  endtask

  task automatic test_idle();
    bit [31:0] data;
    bit error;
    longint setup_cycle;
    longint done_cycle;
    int seen[2];

    // Nothing enabled after reset
    queue_blocks(1);
    repeat (300) @(posedge clk);
    if (send_block != 0 || send_index != 0) fail("input taken with both sub-bands disabled after reset");
    input_pause = 1'b1;

    // Register access
    expect_register(CTRL, 0, 32'h3);
    expect_register(OFFSET, 0, 32'h7f7f);
    expect_register(RANGE0, 32'h3f00, 32'h3f3f);
    expect_register(RANGE1, 32'h3f00, 32'h3f3f);
    apb_write_register(OFFSET, 32'h0000_1234);
    expect_register(OFFSET, 32'h0000_1234, 32'hffff_ffff);
    apb_write_register(OFFSET, 32'hffff_ffff);
    expect_register(OFFSET, 32'h0000_7f7f, 32'hffff_ffff);
    apb_write_register(RANGE1, 32'hffff_ffff);
    expect_register(RANGE1, 32'h0000_3f3f, 32'hffff_ffff);
    apb_write_register(RANGE1, 32'h0000_3f00);
    apb_write_register(12'h005, 32'h0000_0000);
    expect_register(12'h006, 32'h0, 32'hffff_ffff);
    expect_register(UPDATE, 0, 32'hffff_ffff);
    expect_register(COMMIT, 0, 32'hffff_ffff);
    expect_register(COEF_ADDR, 0, 32'hffff_ffff);
    apb_write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'h4, 32'hffff_ffff);
    for (int i = 0; i < 6; i++) begin
      staging[i] = random32();
      apb_write_register(STAGE0 + 12'(4 * i), staging[i]);
      staging_known[i] = 1'b1;
    end
    for (int i = 0; i < 6; i++) expect_register(STAGE0 + 12'(4 * i), staging[i], 32'hffff_ffff);
    expect_register(12'h038, 0, 32'hffff_ffff);
    expect_register(12'h03c, 0, 32'hffff_ffff);
    apb_access(1'b1, 12'h100, 32'hffff_ffff, data, error, setup_cycle, done_cycle);
    if (error) fail("write to an undefined address ended with apb_slverr");
    expect_register(12'h100, 0, 32'hffff_ffff);
    apb_write_register(COEF_ADDR, 32'h2a);
    expect_register(COEF_ADDR, 32'h2a, 32'h3f);
    register_coef_addr = 6'h2a;
    coef_addr_known = 1'b1;
    expect_register(CTRL, 0, 32'h3);

    // Configured, no input
    load_and_swap(make_desc(1, 0, 17, 0, 0, 5, 0, 63), 1'b0);
    phase_min_version = version_count - 1;
    seen = received_count;
    $display("idle from %0d ns", int'($realtime));
    repeat (1500) @(posedge clk);
    $display("idle to %0d ns", int'($realtime));
    if (received_count != seen) fail("output appeared with no input");

    // A block stopped part way
    pause_block = 0;
    pause_at_index = 60;
    input_pause = 1'b0;
    repeat (400) @(posedge clk);
    if (send_block != 0 || send_index != 60) fail("input stalled before the pause");
    if (received_count != seen) fail("output appeared without a complete block");
    pause_block = -1;
    queue_blocks(1);
    drain();
    end_phase(1'b0);

    // Both sub-bands disabled
    configure(make_desc(0, 0, 17, 0, 0, 5, 0, 63), 1'b0);
    repeat (4) @(posedge clk);
    queue_blocks(1);
    seen = received_count;
    repeat (500) begin
      @(negedge clk);
      if (in_ready) begin
        fail("in_ready high with both sub-bands disabled");
        break;
      end
    end
    if (received_count != seen) fail("output appeared with both sub-bands disabled");
    configure(make_desc(0, 1, 17, 90, 0, 5, 60, 2), 1'b0);
    drain();
    end_phase(1'b0);

    // Both sub-bands disabled around an FFT start
    sweep_disable(1'b0, make_desc(1, 1, 17, 90, 0, 5, 60, 2));
    sweep_disable(1'b1, make_desc(1, 1, 17, 90, 0, 5, 60, 2));
  endtask

  task automatic test_backpressure();
    load_and_swap(make_desc(1, 1, 9, 77, 0, 15, 48, 63), 1'b0);
    phase_min_version = version_count - 1;
    ready_percent = '{62, 70};
    stall_percent = 4;
    queue_blocks(10);
    drain();
    end_phase(1'b0);
    ready_percent = '{35, 90};
    stall_percent = 0;
    input_gap_percent = 20;
    queue_blocks(4);
    drain();
    end_phase(1'b0);
  endtask

  task automatic test_core_reset();
    bit [39:0] desc;
    bit error;
    bit active;
    bit pending;
    bit ready;
    bit selected;
    int base;

    // Set A in bank 1 active, set B in bank 0, staging left half written
    desc = make_desc(1, 1, 40, 104, 0, 15, 48, 63);
    load_and_swap(desc, 1'b0);
    phase_min_version = version_count - 1;
    load_words_for(desc);
    for (int i = 0; i < 3; i++) begin
      staging[i] = random32();
      apb_write_register(STAGE0 + 12'(4 * i), staging[i]);
    end
    $display("requests before the first core reset: %0d", request_count);

    // Reset in mid-traffic, then requests that must be refused
    base = block_count;
    queue_blocks(4);
    wait_sample(base + 3, 50);
    core_reset_begin();
    repeat (30) @(negedge pclk);
    read_status(active, pending, ready, selected);
    if (ready) fail("STATUS.CORE_READY high during the core reset");
    commit_word(5, {6{random32()}}, EXPECT_ERROR, error);
    publish(1'b1, EXPECT_ERROR, error);
    publish(1'b0, EXPECT_ERROR, error);
    read_status(active, pending, ready, selected);
    if (selected != select_bank) fail("STATUS.SELECT changed by an UPDATE during the core reset");
    core_reset_end(1'b0, 1'b0);
    wait_core_ready();
    queue_blocks(2);
    drain();
    end_phase(1'b0);

    // Swap to B in mid-stream, reset during an input gap
    base = block_count;
    queue_blocks(3);
    wait_sample(base + 1, 0);
    configure(desc, 1'b1);
    $display("requests before the second core reset: %0d", request_count);
    pause_block = base + 2;
    pause_at_index = 50;
    wait_sample(base + 2, 50);
    repeat (700) @(posedge clk);
    core_reset_begin();
    repeat (6) @(posedge clk);
    pause_block = -1;
    core_reset_end(1'b0, 1'b0);
    wait_core_ready();
    queue_blocks(2);
    drain();
    end_phase(1'b0);

    // One word into the shadow, staging rewritten, reset pulse after an even number of requests
    configure(desc, 1'b0);
    commit_word(48, {6{random32()}}, EXPECT_OK, error);
    for (int i = 0; i < 6; i++) begin
      staging[i] = random32();
      apb_write_register(STAGE0 + 12'(4 * i), staging[i]);
    end
    apb_write_register(COEF_ADDR, 32'd47);
    register_coef_addr = 6'd47;
    $display("requests before the third core reset: %0d", request_count);
    base = block_count;
    queue_blocks(3);
    wait_sample(base + 2, 100);
    core_reset_begin();

    // A COMMIT at once after a short reset is refused or done, and the shadow bank must agree
    core_reset_end(1'b1, 1'b1);
    wait_core_ready();
    queue_blocks(1);
    drain();
    end_phase(1'b0);

    // Back to A, which must hold only the committed change
    configure(desc, 1'b1);
    wait_swap_settled();
    queue_blocks(2);
    drain();
    end_phase(1'b0);
  endtask

  task automatic test_apb_reset();
    bit [39:0] desc;
    bit active;
    bit pending;
    bit ready;
    bit selected;
    int base;

    // Set A active, first half of set B, staging partly written, odd request count
    desc = make_desc(1, 1, 64, 0, 0, 15, 48, 63);
    load_and_swap(desc, 1'b0);
    phase_min_version = version_count - 1;
    for (int g = 0; g < 8; g++) begin
      load_random_words(g, g, 1);
      load_random_words(33 + g, 33 + g, 1);
    end
    if (request_count % 2 == 0) configure(desc, 1'b0);
    for (int i = 0; i < 2; i++) begin
      staging[i] = random32();
      apb_write_register(STAGE0 + 12'(4 * i), staging[i]);
    end
    $display("requests before the first APB reset: %0d", request_count);
    base = block_count;
    queue_blocks(6);
    wait_sample(base + 3, 30);
    apb_reset_pulse(5);
    expect_register(OFFSET, 0, 32'h7f7f);
    expect_register(RANGE0, 32'h3f00, 32'h3f3f);
    expect_register(RANGE1, 32'h3f00, 32'h3f3f);
    wait_core_ready();
    read_status(active, pending, ready, selected);
    if (active != select_bank || pending) fail("coefficient bank changed by the APB reset");
    repeat (300) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      if (in_ready) begin
        fail("in_ready high after the APB reset restored the disabled defaults");
        break;
      end
    end

    // Back in service on set A, rest of set B, even request count
    configure(desc, 1'b0);
    for (int g = 8; g < 16; g++) begin
      load_random_words(g, g, 1);
      load_random_words(33 + g, 33 + g, 1);
    end
    if (request_count % 2 != 0) configure(desc, 1'b0);
    $display("requests before the second APB reset: %0d", request_count);
    base = block_count;
    queue_blocks(3);
    wait_sample(base + 1, 90);
    apb_reset_pulse(3);
    wait_core_ready();
    configure(desc, 1'b0);
    drain();
    end_phase(1'b0);

    // Set B, whose words must have survived both resets
    configure(desc, 1'b1);
    wait_swap_settled();
    queue_blocks(3);
    drain();
    end_phase(1'b0);

    // Resets that meet an UPDATE with SWAP, each bank holding the words of desc
    sweep_swap_reset(desc);
  endtask

  task automatic test_retune();
    bit [39:0] desc;
    bit [39:0] retuned;
    bit error;
    bit active;
    bit pending;
    bit ready;
    bit selected;

    desc = make_desc(1, 1, 12, 70, 0, 15, 48, 63);
    retuned = make_desc(1, 1, 50, 126, 0, 15, 48, 63);
    load_and_swap(desc, 1'b0);
    phase_min_version = version_count - 1;
    queue_blocks(24);

    // Shadow loaded while the active bank plays
    load_words_for(desc);
    if (send_block >= block_count - 2) fail("bench: traffic ended before the retune");

    // Swap and new offsets in one update, then a commit that must be refused
    wait_sample(send_block, 70);
    write_config(retuned);
    publish(1'b1, EXPECT_OK, error);
    read_status(active, pending, ready, selected);
    if (selected != select_bank) fail("STATUS.SELECT did not toggle on UPDATE with SWAP");
    commit_word(3, {6{random32()}}, EXPECT_ERROR, error);
    publish(1'b1, EXPECT_ERROR, error);
    wait_swap_settled();
    drain();
    end_phase(1'b0);

    // Requests while the core is in reset
    core_reset_begin();
    repeat (30) @(negedge pclk);
    commit_word(4, {6{random32()}}, EXPECT_ERROR, error);
    publish(1'b0, EXPECT_ERROR, error);
    core_reset_end(1'b0, 1'b0);
    wait_core_ready();
    queue_blocks(2);
    drain();
    end_phase(1'b0);
  endtask

  task automatic test_extremes();
    bit [39:0] configs[6];
    configs[0] = make_desc(1, 1, 0, 127, 0, 63, 0, 63);
    configs[1] = make_desc(1, 1, 64, 64, 40, 10, 32, 32);
    configs[2] = make_desc(1, 1, 127, 0, 0, 0, 63, 63);
    configs[3] = make_desc(1, 1, 5, 37, 63, 63, 0, 0);
    configs[4] = make_desc(0, 1, 127, 127, 0, 63, 1, 31);
    configs[5] = make_desc(1, 0, 0, 0, 31, 33, 0, 63);
    load_and_swap(configs[0], 1'b1);
    phase_min_version = version_count - 1;
    for (int c = 0; c < 6; c++) begin
      if (c > 0) configure(configs[c], 1'b0);
      queue_kind(2, 1);
      queue_kind(1, 2);
      wait_inputs_sent();
    end
    drain();
    end_phase(1'b0);
  endtask

  // Python vectors straight through the design, one descriptor per block
  task automatic test_fullscale();
    string names[3];
    names = '{"fullscale", "random", "extremes"};
    for (int c = 0; c < 3; c++) begin
      bit [39:0] current;
      bit error;
      int first_block;
      int first_word[2];
      int words_before[2];
      check_model_case(names[c]);
      for (int w = 0; w < 64; w++) commit_word(w, case_coef[w], EXPECT_OK, error);
      first_block = block_count;
      first_word = received_count;
      current = case_desc[0][39:0];
      configure(current, 1'b1);
      wait_swap_settled();
      phase_min_version = version_count - 1;
      words_before = '{0, 0};
      for (int b = 0; b < case_blocks; b++) begin
        bit [23:0] samples[128];
        block_t re;
        block_t im;
        bit overflow;
        if (b > 0 && case_desc[b][39:0] != current) begin
          // Block b-1 has started once its first word is out
          while (!((case_desc[b - 1][0] && received_count[0] - first_word[0] > words_before[0]) ||
                   (case_desc[b - 1][1] && received_count[1] - first_word[1] > words_before[1])))
            @(posedge clk);
          current = case_desc[b][39:0];
          configure(current, 1'b0);
        end
        if (b > 0) begin
          if (case_desc[b - 1][0]) words_before[0] += 64;
          if (case_desc[b - 1][1]) words_before[1] += 64;
        end
        for (int n = 0; n < 128; n++) begin
          samples[n] = case_samples[128 * b + n];
          block_samples[block_count][n] = samples[n];
        end
        spectrum(samples, re, im, overflow);
        for (int n = 0; n < 128; n++) begin
          block_spec_re[block_count][n] = re[n];
          block_spec_im[block_count][n] = im[n];
        end
        block_complete[block_count] = 1'b0;
        block_count++;
      end
      drain();
      for (int s = 0; s < 2; s++) begin
        int got;
        got = received_count[s] - first_word[s];
        if (got != case_words[s])
          fail($sformatf("case %s: %0d words on out%0d, %0d expected", names[c], got, s, case_words[s]));
        for (int j = 0; j < case_words[s] && j < got; j++) begin
          if (received_data[s][first_word[s] + j] != case_word(s, j)) begin
            fail($sformatf("case %s out%0d word %0d: got %08h, expected %08h", names[c], s, j,
                           received_data[s][first_word[s] + j], case_word(s, j)));
            break;
          end
        end
      end
      end_phase(1'b0);
    end
  endtask

  task automatic test_random();
    ready_percent[0] = random_range(60, 100);
    ready_percent[1] = random_range(60, 100);
    stall_percent = random_below(3);
    input_gap_percent = random_below(15);
    load_and_swap(random_desc(1'b1), 1'b1);
    phase_min_version = version_count - 1;
    queue_blocks(6);
    for (int i = 0; i < 2; i++) begin
      repeat (random_range(100, 700)) @(posedge clk);
      configure(random_desc(1'b1), 1'b0);
      queue_blocks(5);
    end

    // Shadow loaded under traffic, then swapped in with a new configuration
    queue_blocks(30);
    load_random_words(0, 63, 1);
    configure(random_desc(1'b1), 1'b1);
    queue_blocks(4);
    wait_swap_settled();
    repeat (random_range(100, 500)) @(posedge clk);
    configure(random_desc(1'b1), 1'b0);
    queue_blocks(5);
    drain();
    end_phase(1'b0);
  endtask

  // Ring timing, and a configuration held by a waiting buffer
  task automatic test_flow();
    int base;

    // Block 1 arrives a few cycles late, so the FFT drains before it starts and block 3 waits for the half of block 1
    load_and_swap(make_desc(1, 1, 20, 84, 0, 63, 0, 63), 1'b0);
    phase_min_version = version_count - 1;
    pause_block = 1;
    pause_at_index = 0;
    queue_kind(5, 0);
    while (!block_complete[0]) @(posedge clk);
    while (cycle < block_last_time[0] + 8) @(posedge clk);
    pause_block = -1;
    wait_inputs_sent();
    if (block_first_time[2] != block_last_time[1] + 1)
      fail($sformatf("block 2 waited %0d cycles for a free ring half", block_first_time[2] - block_last_time[1] - 1));
    if (block_first_time[3] != block_last_time[0] + FFT_IDLE_START + FFT_DRAIN + RING_REUSE)
      fail($sformatf("block 3 entered %0d cycles after the last sample of block 0, the ring timing gives %0d",
                     block_first_time[3] - block_last_time[0], FFT_IDLE_START + FFT_DRAIN + RING_REUSE));
    drain();
    end_phase(1'b0);

    // Five blocks so far, so this set starts in buffer 1 and its fourth block lands in buffer 0. The held outputs fill
    // the store and the ring with six blocks. The new configuration reaches the FFT with the fifth block while the
    // fourth still waits in the store, and that one must keep the configuration it sampled.
    ready_percent = '{0, 0};
    base = block_count;
    queue_kind(7, 0);
    repeat (2000) @(posedge clk);
    if (send_block - base != 6 || send_index != 0)
      fail($sformatf("held outputs: %0d blocks and %0d samples taken, 6 blocks expected", send_block - base, send_index));
    configure(make_desc(1, 0, 36, 84, 8, 40, 0, 63), 1'b0);
    ready_percent = '{100, 100};
    queue_blocks(2);
    drain();
    end_phase(1'b0);
  endtask

  // Both sub-bands disabled at an FFT start
  // A block is held at its last sample while an UPDATE with CTRL 0, or an APB reset alone, disables both sub-bands.
  // The last sample is released a set number of cycles after the request, so that the disable reaches the core at
  // chosen edges around the FFT start. The edge is read back from in_ready, which falls one cycle after it.
  localparam int MAX_TRIALS = 8;

  bit ready_watch;
  bit ready_rose;
  longint ready_fall;
  int trial_block[2 * MAX_TRIALS];
  int trial_landing[2 * MAX_TRIALS];
  int trial_old[2 * MAX_TRIALS];
  int trial_new[2 * MAX_TRIALS];
  int trial_count;

  always @(negedge clk) begin
    if (ready_watch) begin
      if (!in_ready && ready_fall == NEVER) ready_fall = cycle;
      if (in_ready && ready_fall != NEVER) ready_rose = 1'b1;
    end
  end

  function automatic string landing_name(int landing);
    return (landing < 0) ? "before the last sample" : $sformatf("at edge T+%0d", landing);
  endfunction

  function automatic string request_name(bit by_reset);
    string name;
    name = by_reset ? "APB reset" : "UPDATE";
    return name;
  endfunction

  // A block of 64 words on each stream has left since start_words
  function automatic bit block_out(int start_words[2]);
    return received_count[0] >= start_words[0] + 64 && received_count[1] >= start_words[1] + 64;
  endfunction

  task automatic disable_trial(bit by_reset, int delay, bit [39:0] resume, output int landing,
                               output longint latency);
    bit [39:0] desc;
    int block;
    int start_words[2];
    int old_version;
    longint start;
    longint disabled;
    bit done;

    // Block held at its last sample
    block = block_count;
    pause_block = block;
    pause_at_index = 127;
    queue_kind(1, 0);
    if (!by_reset) begin
      desc = register_desc();
      desc[1:0] = 2'b00;
      write_config(desc);
    end
    wait_sample(block, 127);
    repeat (4) @(posedge clk);
    start_words = received_count;
    old_version = version_count - 1;

    // Disable, with the last sample released delay cycles after the request
    @(posedge pclk);
    ready_fall = NEVER;
    ready_rose = 1'b0;
    ready_watch = 1'b1;
    done = 1'b0;
    fork
      begin
        bit error;
        if (by_reset) begin
          apb_reset_pulse(0);
          wait_core_ready();
        end else begin
          publish(1'b0, EXPECT_OK, error);
        end
        done = 1'b1;
      end
    join_none
    @(posedge clk);
    #(0.05);
    start = cycle;
    repeat (delay) @(posedge clk);
    pause_block = -1;
    wait (done);
    while (ready_fall == NEVER && cycle < start + 400) @(posedge clk);
    if (ready_fall == NEVER) begin
      fail("in_ready stayed high after both sub-bands were disabled");
      ready_fall = cycle;
    end
    disabled = ready_fall - 1;
    latency = disabled - start;
    landing = block_complete[block] ? int'(disabled - block_last_time[block]) : -1;

    // Enabled again 400 cycles after the disable, and the block must leave once
    while (cycle < disabled + 400) @(posedge clk);
    ready_watch = 1'b0;
    if (ready_rose) fail("in_ready rose again with both sub-bands disabled");
    configure(resume, 1'b0);
    while (!block_out(start_words) && cycle < disabled + 2000) @(posedge clk);
    $display("disable by %s %s of block %0d", request_name(by_reset), landing_name(landing), block);
    if (!block_out(start_words))
      fail($sformatf("block %0d never left after both sub-bands were disabled %s", block, landing_name(landing)));
    trial_block[trial_count] = block;
    trial_landing[trial_count] = landing;
    trial_old[trial_count] = old_version;
    trial_new[trial_count] = version_count - 1;
    trial_count++;
  endtask

  // Sweep until the disable has met edges T + 1 to T + 3, the first trial placing it well after the start
  task automatic sweep_disable(bit by_reset, bit [39:0] desc);
    bit hit[3];
    int first;
    int delay;
    int landing;
    longint latency;

    hit = '{0, 0, 0};
    first = trial_count;
    configure(desc, 1'b0);
    delay = 0;
    for (int t = 0; t < MAX_TRIALS; t++) begin
      bit [39:0] resume;
      int target;
      resume = desc;
      resume[8:2] = 7'(desc_offset(desc, 0) + 37 * (t + 1));
      resume[15:9] = 7'(desc_offset(desc, 1) + 53 * (t + 1));
      disable_trial(by_reset, delay, resume, landing, latency);
      if (landing >= 1 && landing <= 3) hit[landing - 1] = 1'b1;
      if (hit[0] && hit[1] && hit[2]) break;
      target = !hit[1] ? 2 : !hit[0] ? 1 : 3;
      delay = int'(latency) - target - 1;
      if (delay < 0) begin
        fail($sformatf("bench: the disable lands %0d cycles after the request, too soon to reach edge T+%0d",
                       latency, target));
        break;
      end
    end
    drain();
    end_phase(1'b0);

    // A block that waited takes the configuration that enabled it again, one that started keeps its own
    for (int i = first; i < trial_count; i++) begin
      int version;
      if (!phase_matched) break;
      version = block_version[trial_block[i]];
      if (trial_landing[i] <= 1 && version != trial_new[i])
        fail($sformatf("block %0d disabled %s left under configuration %0d, %0d expected", trial_block[i],
                       landing_name(trial_landing[i]), version, trial_new[i]));
      if (trial_landing[i] >= 3 && version != trial_old[i])
        fail($sformatf("block %0d disabled %s left under configuration %0d, %0d expected", trial_block[i],
                       landing_name(trial_landing[i]), version, trial_old[i]));
    end
    for (int r = 1; r <= 3; r++)
      if (!hit[r - 1])
        fail($sformatf("bench: no %s trial disabled both sub-bands at edge T+%0d", request_name(by_reset), r));
  endtask

  // APB reset pulses that meet an UPDATE with SWAP
  // presetn falls after the edge that takes the setup phase and before the next one, so the request may still reach
  // the core. Whether the core applied the swap is not known here, so the bench takes the bank from SELECT once
  // CORE_READY is back, and the swap after it must name the bank that the blocks read.
  localparam real PCLK_PERIOD = 5.0;

  int pclk_count;

  always @(posedge pclk) pclk_count++;

  task automatic swap_reset_trial(bit [39:0] desc, bit parity, real fall_cycles, real length_ns);
    bit [31:0] data;
    bit error;
    longint setup_cycle;
    longint done_cycle;
    bit active;
    bit pending;
    bit ready;
    bit selected;
    int start_words[2];

    // UPDATE with SWAP, presetn pulsed inside its first access cycle
    while (pclk_count % 2 != int'(parity)) @(posedge pclk);
    fork
      apb_access(1'b1, UPDATE, 32'h2, data, error, setup_cycle, done_cycle);
      begin
        wait (apb_sel && !apb_enable);
        #(fall_cycles * PCLK_PERIOD);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
      end
    join
    add_version(make_desc(0, 0, 0, 0, 0, 63, 0, 63), select_bank, setup_cycle, NEVER);
    register_ctrl = 0;
    register_offset = 0;
    register_range[0] = 32'h3f00;
    register_range[1] = 32'h3f00;
    register_coef_addr = 0;
    coef_addr_known = 1'b1;
    request_count = 0;

    // SELECT against the core once the link is open again
    ready = 1'b0;
    for (int i = 0; i < 200 && !ready; i++) read_status(active, pending, ready, selected);
    if (!ready) fail("CORE_READY never rose after the APB reset");
    read_status(active, pending, ready, selected);
    $display("presetn low %.2f ns, %.2f pclk after the setup of UPDATE with SWAP: apb_slverr %0d, STATUS 0x%02h",
             length_ns, fall_cycles, error, {selected, ready, pending, active});
    if (selected != active || pending)
      fail($sformatf("STATUS 0x%02h after an APB reset during UPDATE with SWAP, SELECT and ACTIVE apart",
                     {selected, ready, pending, active}));
    select_bank = selected;

    // A swap, and one block on the bank it names
    start_words = received_count;
    configure(desc, 1'b1);
    wait_swap_settled();
    queue_kind(1, 0);
    while (!block_out(start_words) && cycle < done_cycle + 3000) @(posedge clk);
    if (!block_out(start_words)) fail("block after the swap never left");
  endtask

  // Each timing runs on both pclk parities. A pclk period is about five and a half core periods, so the clk phase at
  // the edges after the fall differs by about half a core period between the two, and that phase decides whether the
  // swap reaches the APB side before its reset ends.
  task automatic sweep_swap_reset(bit [39:0] desc);
    real falls[8];
    real lengths[8];
    falls = '{0.9, 1.0, 1.1, 1.2, 1.3, 1.4, 1.0, 1.3};
    lengths = '{0.03, 1.5, 0.5, 1.0, 0.03, 0.3, 8.0, 14.0};
    for (int i = 0; i < 8; i++)
      for (int parity = 0; parity < 2; parity++) swap_reset_trial(desc, 1'(parity), falls[i], lengths[i]);
    drain();
    end_phase(1'b0);
  endtask

  // Watchdog
  initial begin
    #(120000.0);
    fail("watchdog expired");
    finish_run();
  end

  // Main sequence
  initial begin
    errors = 0;
    random_state = 32'h1234_5678;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
      random_state = (random_state ^ (random_state >> 16)) * 32'h85eb_ca6b;
      random_state = (random_state ^ (random_state >> 13)) * 32'hc2b2_ae35;
      random_state = random_state ^ (random_state >> 16);
      if (random_state == 0) random_state = 32'h1234_5678;
    end
    for (int i = 0; i < 8; i++) void'(random32());

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    in_valid = 1'b0;
    in_data = 24'h0;
    out0_ready = 1'b0;
    out1_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    rst_n = 1'b0;
    presetn = 1'b0;
    block_count = 0;
    send_block = 0;
    send_index = 0;
    input_pause = 1'b0;
    input_pending = 1'b0;
    input_gap_percent = 0;
    pause_block = -1;
    pause_at_index = -1;
    last_input_time = 0;
    last_output_time = 0;
    received_count = '{0, 0};
    ready_percent = '{100, 100};
    stall_percent = 0;
    stall_left = '{0, 0};
    previous_valid = '{0, 0};
    previous_taken = '{0, 0};
    version_count = 0;
    request_count = 0;
    phase_first_block = 0;
    phase_first_word = '{0, 0};
    phase_min_version = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    apb_idle_time = -1.0;
    ready_watch = 1'b0;
    trial_count = 0;
    pclk_count = 0;

    check_model_case("random");
    start_run();
    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "retune": test_retune();
      "extremes": test_extremes();
      "fullscale": test_fullscale();
      "random": test_random();
      "flow": test_flow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
