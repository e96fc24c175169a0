`timescale 1ns / 1ps

// Link unit testbench, jerez_apb, jerez_handshake and jerez_coef wired as in jerez_bis, against APB resets alone
module link_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 5.0;
  localparam int FIRST_WORD = 4;
  localparam int WORDS = 4;
  localparam int TRIALS = 48;

  // apb_alive reaches the core 300 ps late, so that after some resets a clk edge takes the cleared req_toggle one
  // edge before the cleared apb_alive, and both leave the core's synchronizers at the same edge. The functional
  // constraints hold each of the two paths to 400 ps, so this skew is allowed.
  localparam real ALIVE_DELAY = 0.3;

  localparam bit [11:0] UPDATE = 12'h010;
  localparam bit [11:0] STATUS = 12'h014;
  localparam bit [11:0] COEF_ADDR = 12'h018;
  localparam bit [11:0] COMMIT = 12'h01c;
  localparam bit [11:0] STAGE0 = 12'h020;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #(CLK_PERIOD);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  wire core_reset;
  wire apb_reset;

  jerez_reset_sync core_reset_sync (.clk(clk), .reset_n(rst_n), .test_mode(test_mode), .reset(core_reset));
  jerez_reset_sync apb_reset_sync (.clk(pclk), .reset_n(presetn), .test_mode(test_mode), .reset(apb_reset));

  // APB side
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  wire apb_alive;
  wire apb_echo;
  wire req_toggle;
  wire req_commit;
  wire req_swap;
  wire [5:0] req_address;
  wire [39:0] req_config;
  wire [191:0] stage_word;
  wire [39:0] published_config;
  wire select;
  wire core_alive;
  wire core_echo;
  wire ack_toggle;
  wire ack_error;
  wire core_open;
  wire status_active;
  wire status_pending;
  wire status_select;

  jerez_apb apb (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_alive(apb_alive),
    .apb_echo(apb_echo),
    .req_toggle(req_toggle),
    .req_commit(req_commit),
    .req_swap(req_swap),
    .req_address(req_address),
    .req_config(req_config),
    .stage_word(stage_word),
    .published_config(published_config),
    .select(select),
    .core_alive(core_alive),
    .core_echo(core_echo),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .core_open(core_open),
    .core_active(status_active),
    .core_pending(status_pending),
    .core_select(status_select)
  );

  wire apb_alive_late;

  assign #(ALIVE_DELAY) apb_alive_late = apb_alive;

  // Core side
  wire [39:0] cfg_desc;
  wire swap_request;
  wire commit_valid;
  wire [5:0] commit_addr;
  wire [191:0] commit_data;
  wire open_load;
  wire open_select;
  wire next_select;
  wire active_bank;
  wire swap_pending;

  jerez_handshake handshake (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .apb_alive(apb_alive_late),
    .apb_echo(apb_echo),
    .req_toggle(req_toggle),
    .req_commit(req_commit),
    .req_swap(req_swap),
    .req_address(req_address),
    .req_config(req_config),
    .stage_word(stage_word),
    .published_config(published_config),
    .select(select),
    .core_alive(core_alive),
    .core_echo(core_echo),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .core_open(core_open),
    .status_active(status_active),
    .status_pending(status_pending),
    .status_select(status_select),
    .cfg_desc(cfg_desc),
    .swap_request(swap_request),
    .commit_valid(commit_valid),
    .commit_addr(commit_addr),
    .commit_data(commit_data),
    .open_load(open_load),
    .open_select(open_select),
    .next_select(next_select),
    .active_bank(active_bank),
    .swap_pending(swap_pending)
  );

  // FFT and scheduler idle, coefficient reads from the bench
  // The coefficient store connects by name (.*), so that the idle inputs below reach whichever of them the unit has.
  logic coef_read = 1'b0;
  logic [5:0] coef_word = '0;
  logic coef_bank = 1'b0;
  logic [1:0] lane_load = '0;
  logic coef_upper = 1'b0;
  wire sched_begin = 1'b0;
  wire sched_bank = 1'b0;
  wire fft_busy = 1'b0;
  wire spec_busy = 1'b0;
  wire fft_start = 1'b0;
  wire fft_begin = 1'b0;
  wire [23:0] lane_coef0;
  wire [23:0] lane_coef1;
  wire [23:0] lane_coef2;
  wire [23:0] lane_coef3;

  jerez_coef coef (.*);

  // Run state
  int errors = 0;
  bit [31:0] random_state = 32'h2545_f491;
  bit [191:0] bank_words[2][WORDS];
  bit bank;
  bit [191:0] staging;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("LINK FAIL %s (%.1f ns)", message, $realtime);
  endfunction

  // A clk edge that takes apb_alive before the delay, low on the APB side and still high at the core
  bit split;

  always @(posedge clk) if (!apb_alive && apb_alive_late) split = 1'b1;

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waits;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        $display("LINK FAIL %0d errors", errors);
        $finish;
      end
      @(negedge pclk);
    end
    rdata = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write to 0x%03h ended with apb_slverr", address));
  endtask

  task automatic read_status(output bit [3:0] status);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b0, STATUS, 32'h0, rdata, error);
    status = rdata[3:0];
  endtask

  task automatic wait_core_ready();
    bit [3:0] status;
    status = '0;
    for (int i = 0; i < 100 && !status[2]; i++) read_status(status);
    if (!status[2]) fail("CORE_READY never rose");
  endtask

  // Requests
  task automatic commit_word(int address);
    bit [31:0] rdata;
    bit error;
    staging = {random32(), random32(), random32(), random32(), random32(), random32()};
    for (int i = 0; i < 6; i++) apb_write_register(STAGE0 + 12'(4 * i), staging[32 * i +: 32]);
    apb_write_register(COEF_ADDR, 32'(address));
    apb_access(1'b1, COMMIT, random32(), rdata, error);
    if (error) fail($sformatf("COMMIT of word %0d ended with apb_slverr", address));
    else bank_words[!bank][address - FIRST_WORD] = staging;
  endtask

  task automatic swap();
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, UPDATE, 32'h2, rdata, error);
    if (error) fail("UPDATE with SWAP ended with apb_slverr");
    else bank = !bank;
  endtask

  // Both banks through the coefficient read port
  task automatic read_word(bit read_bank, int address, output bit [191:0] word);
    @(negedge clk);
    coef_read = 1'b1;
    coef_word = 6'(address);
    coef_bank = read_bank;
    @(negedge clk);
    coef_read = 1'b0;
    @(negedge clk);
    lane_load = 2'b11;
    coef_upper = 1'b0;
    @(negedge clk);
    word[95:0] = {lane_coef3, lane_coef2, lane_coef1, lane_coef0};
    coef_upper = 1'b1;
    @(negedge clk);
    word[191:96] = {lane_coef3, lane_coef2, lane_coef1, lane_coef0};
    lane_load = 2'b00;
    coef_upper = 1'b0;
  endtask

  // After a mismatch the bench takes the banks as read, so that each reset is judged on its own
  task automatic check_banks(string when);
    bit [3:0] status;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        bit [191:0] word;
        read_word(1'(b), FIRST_WORD + a, word);
        if (word !== bank_words[b][a]) begin
          fail($sformatf("%s: C%0d word %0d reads %h, %h committed", when, b, FIRST_WORD + a, word[31:0],
                         bank_words[b][a][31:0]));
          bank_words[b][a] = word;
        end
      end
    end
    read_status(status);
    if (active_bank !== bank || next_select !== bank || swap_pending !== 1'b0 ||
        status != {bank, 1'b1, 1'b0, bank}) begin
      fail($sformatf("%s: active bank %b, requested bank %b, pending %b, STATUS %h, bank C%0d expected", when,
                     active_bank, next_select, swap_pending, status, bank));
      bank = active_bank;
    end
  endtask

  // One APB reset after an odd number of requests since the link opened, the last a COMMIT or an UPDATE with SWAP
  int split_count[2];
  int failed_resets;

  task automatic reset_trial(int trial);
    bit swap_last;
    int requests;
    int address;
    real fall;
    real length;
    string name;
    int errors_before;

    swap_last = trial % 2;
    requests = (trial % 4 < 2) ? 1 : 3;
    address = FIRST_WORD + trial % WORDS;
    for (int i = 0; i < requests - 1; i++) commit_word(FIRST_WORD + (trial + i + 1) % WORDS);
    if (swap_last) swap();
    else commit_word(address);

    // Staging written anew and left uncommitted, COEF_ADDR kept
    apb_write_register(STAGE0, ~staging[31:0]);
    staging[31:0] = ~staging[31:0];

    // presetn alone, at a phase that moves from trial to trial
    fall = (trial * 1.37) - PCLK_PERIOD * $floor(trial * 1.37 / PCLK_PERIOD);
    case (trial % 5)
      0: length = 0.03;
      1: length = 1.3;
      2: length = 4.0;
      3: length = 7.0;
      default: length = 12.0;
    endcase
    repeat (trial % 3) @(posedge pclk);
    #(fall);
    split = 1'b0;
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;

    // STATUS is polled only once the reset has acted, since a read set up before it can still see CORE_READY
    repeat (4) @(posedge pclk);
    wait_core_ready();
    if (split) split_count[swap_last]++;

    if (swap_last && requests == 1) name = $sformatf("reset %0d after one UPDATE with SWAP", trial);
    else if (swap_last) name = $sformatf("reset %0d after %0d requests ending with UPDATE with SWAP", trial, requests);
    else if (requests == 1) name = $sformatf("reset %0d after one COMMIT", trial);
    else name = $sformatf("reset %0d after %0d COMMITs", trial, requests);
    name = $sformatf("%s, presetn low %.2f ns", name, length);
    if (split) name = {name, ", apb_alive one clk edge late"};
    errors_before = errors;
    check_banks(name);
    if (errors != errors_before) failed_resets++;
  endtask

  // Main sequence
  initial begin
    int pulses;
    bank = 1'b0;
    split_count[0] = 0;
    split_count[1] = 0;
    failed_resets = 0;
    repeat (10) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();

    // Both banks loaded, then a reset to start from toggles at 0
    for (int a = 0; a < WORDS; a++) commit_word(FIRST_WORD + a);
    swap();
    for (int a = 0; a < WORDS; a++) commit_word(FIRST_WORD + a);
    check_banks("after loading");
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_core_ready();
    check_banks("first reset");

    for (int trial = 0; trial < TRIALS; trial++) reset_trial(trial);

    pulses = split_count[0] + split_count[1];
    $display("%0d resets, %0d with apb_alive one clk edge late (%0d after a COMMIT, %0d after an UPDATE with SWAP)",
             TRIALS, pulses, split_count[0], split_count[1]);
    $display("%0d resets changed a bank or the bank selection", failed_resets);
    if (split_count[0] == 0 || split_count[1] == 0)
      fail("no reset brought apb_alive to the core one clk edge late after both kinds of request");
    if (errors == 0) $display("LINK PASS");
    else $display("LINK FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog expired");
    $display("LINK FAIL %0d errors", errors);
    $finish;
  end

endmodule
