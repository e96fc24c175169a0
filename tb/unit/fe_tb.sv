`timescale 1ns / 1ps

// Front-end unit testbench, jerez_ingest with its ring and jerez_fft against the array model of the FFT
module fe_tb;

    localparam int CASE_BLOCKS = 12;
    localparam int PATTERN_BLOCKS = 4;
    localparam int BLOCKS = CASE_BLOCKS + PATTERN_BLOCKS + 24;
    localparam int MAX_BLOCKS = 400;

    logic clk = 1'b0;
    logic core_reset = 1'b1;
    logic scan_en = 1'b0;
    logic [23:0] in_data = '0;
    logic in_valid = 1'b0;
    wire in_ready;
    logic [39:0] cfg_desc;
    logic next_select = 1'b0;
    logic spec_free = 1'b1;

    wire ring_ready;
    wire ring_release;
    wire ring_read_clk;
    wire ring_read_enable;
    wire [6:0] ring_read_address;
    wire [63:0] ring_read_data;
    wire fft_start;
    wire fft_busy;
    wire bin_valid;
    wire [6:0] bin_index;
    wire [31:0] bin_data;
    wire [1:0] bin_hit;
    wire bin_last;
    wire [40:0] bin_desc;

    jerez_ingest ingest (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .cfg_desc(cfg_desc),
        .ring_ready(ring_ready),
        .ring_take(fft_start),
        .ring_release(ring_release),
        .ring_read_clk(ring_read_clk),
        .ring_read_enable(ring_read_enable),
        .ring_read_address(ring_read_address),
        .ring_read_data(ring_read_data)
    );

    jerez_fft fft (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .cfg_desc(cfg_desc),
        .next_select(next_select),
        .spec_free(spec_free),
        .ring_ready(ring_ready),
        .ring_release(ring_release),
        .ring_read_clk(ring_read_clk),
        .ring_read_enable(ring_read_enable),
        .ring_read_address(ring_read_address),
        .ring_read_data(ring_read_data),
        .fft_start(fft_start),
        .fft_busy(fft_busy),
        .bin_valid(bin_valid),
        .bin_index(bin_index),
        .bin_data(bin_data),
        .bin_hit(bin_hit),
        .bin_last(bin_last),
        .bin_desc(bin_desc)
    );

    always #0.4545 clk = ~clk;

    logic [23:0] samples [0:BLOCKS*128-1];
    logic [31:0] expected [0:BLOCKS*128-1];

    string test;
    int errors = 0;
    longint cycle = 0;
    int seed = 1;
    int gap_percent = 0;
    int stall_percent = 0;

    // Input driver state
    int feed_block = 0;
    int feed_sample = 0;
    int feed_total = 40;
    bit feed_on = 1'b1;
    bit fire = 1'b0;

    // Block order seen by the FFT: feed block index per start, with its descriptor
    int order_block [0:MAX_BLOCKS-1];
    logic [40:0] order_desc [0:MAX_BLOCKS-1];
    longint order_cycle [0:MAX_BLOCKS-1];
    int completed_blocks [$];
    int starts = 0;
    int outputs = 0;
    int out_position = 0;
    logic [31:0] last_data;
    longint latency = -1;
    longint last_start = -1;
    int seamless = 0;
    int spacing_max = 0;
    int reset_count = 0;
    int checked_bins = 0;
    int blocks_fed = 0;
    bit free_seen = 1'b1;
    bit reset_seen = 1'b1;
    bit busy_expected;
    int quiet = 0;
    int block;
    logic [40:0] desc;
    logic [6:0] k;
    logic [6:0] u0;
    logic [6:0] u1;
    logic [1:0] hit;

    function automatic [6:0] bitrev(input [6:0] v);
        for (int i = 0; i < 7; i++) bitrev[i] = v[6 - i];
    endfunction

    task automatic fail(input string what);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Clean restart of the checker after a core reset
    task automatic forget();
        completed_blocks.delete();
        outputs = starts;
        out_position = 0;
    endtask

    // Driver and monitors, all at the falling edge
    always @(negedge clk) begin
        cycle++;

        // Input
        if (fire) begin
            feed_sample++;
            if (feed_sample == 128) begin
                completed_blocks.push_back(feed_block);
                blocks_fed++;
                feed_sample = 0;
                feed_block = (feed_block + 1) % BLOCKS;
                feed_total--;
            end
        end
        if (feed_on && feed_total > 0) begin
            if (!in_valid || fire) begin
                in_valid = ($urandom % 100) >= gap_percent;
            end else begin
                in_valid = 1'b1;
            end
        end else if (!in_valid || fire) begin
            in_valid = 1'b0;
        end
        in_data = samples[feed_block * 128 + feed_sample];
        fire = in_valid & in_ready;

        if (core_reset && reset_seen && in_ready) fail("in_ready high in reset");
        reset_seen = core_reset;

        // The unit resets follow core_reset a cycle later, so nothing is checked until they have settled.
        if (core_reset) quiet = 3;
        if (quiet > 0) begin
            quiet--;
            forget();
            if (fft_start) starts++;
            fire = fire & ~core_reset;
            last_data = bin_data;
        end else begin
            busy_expected = bin_valid || (starts > outputs);
            if ((^{in_ready, ring_ready, fft_start, fft_busy, bin_valid, bin_hit, bin_last, ring_read_enable, ring_release}) === 1'bx) begin
                fail("control output unknown after reset");
            end

            // Starts
            if (fft_start) begin
                if (completed_blocks.size() == 0) begin
                    fail("start without a complete block");
                end else begin
                    order_block[starts % MAX_BLOCKS] = completed_blocks.pop_front();
                    order_desc[starts % MAX_BLOCKS] = {next_select, cfg_desc};
                    order_cycle[starts % MAX_BLOCKS] = cycle;
                end
                if (last_start >= 0) begin
                    if (cycle - last_start < 128) fail("starts closer than 128 cycles");
                    if (cycle - last_start == 128) seamless++;
                    if (cycle - last_start > spacing_max) spacing_max = int'(cycle - last_start);
                end
                last_start = cycle;
                starts++;
            end

            // Bins
            if (bin_valid) begin
                block = order_block[outputs % MAX_BLOCKS];
                desc = order_desc[outputs % MAX_BLOCKS];
                k = bitrev(7'(out_position));
                u0 = k - desc[8:2];
                u1 = k - desc[15:9];
                hit = {desc[1] & ~u1[6], desc[0] & ~u0[6]};
                if (outputs >= starts) fail("bin without a started block");
                if (out_position == 0 && latency < 0) latency = cycle - order_cycle[outputs % MAX_BLOCKS];
                if (out_position == 0 && cycle - order_cycle[outputs % MAX_BLOCKS] != latency) fail("latency changed");
                if (bin_index !== k) fail($sformatf("bin_index %0d, expected %0d", bin_index, k));
                if (bin_hit !== hit) fail($sformatf("bin_hit %b, expected %b at bin %0d", bin_hit, hit, k));
                if (bin_desc !== desc) fail("bin_desc differs from the descriptor at start");
                if (bin_last !== (out_position == 127)) fail("bin_last misplaced");
                if (hit != 2'd0) begin
                    if (bin_data !== expected[block * 128 + out_position]) begin
                        fail($sformatf("block %0d position %0d: got %08x expected %08x", block, out_position, bin_data, expected[block * 128 + out_position]));
                    end
                    checked_bins++;
                end else if (bin_data !== last_data) begin
                    fail("bin_data moved without a hit");
                end
                out_position++;
                if (out_position == 128) begin
                    out_position = 0;
                    outputs++;
                end
            end else begin
                if (bin_hit != 2'd0 || bin_last) fail("bin_hit or bin_last without bin_valid");
                if (out_position != 0) fail("bin_valid fell inside a block");
            end
            last_data = bin_data;

            if (fft_busy !== busy_expected) fail("fft_busy wrong");
        end

        // Ring never reads and writes one word in one cycle
        if (ingest.ring.write_enable && ring_read_enable && ingest.ring.write_address == ring_read_address) begin
            fail("ring read and write on one word");
        end

        // Spectrum store stand-in, sometimes full
        if (fft_start && !free_seen) fail("start while no spectrum buffer was free");
        if (stall_percent > 0 && ($urandom % 100) < 3) spec_free = ($urandom % 100) >= stall_percent;
        free_seen = spec_free;
    end


    // Array model of the FFT, output in position order

    function automatic int halve(input int value);
        return (value + 1) >>> 1;
    endfunction

    task automatic check_range(input int value, input int block);
        if (value < -32768 || value > 32767) fail($sformatf("block %0d leaves 16 bits in the model", block));
    endtask

    int re [0:127];
    int im [0:127];

    task automatic butterfly(input int a, input int b, input int block);
        int ar = re[a];
        int ai = im[a];
        re[a] = halve(ar + re[b]);
        im[a] = halve(ai + im[b]);
        re[b] = halve(ar - re[b]);
        im[b] = halve(ai - im[b]);
        check_range(re[a], block);
        check_range(im[a], block);
        check_range(re[b], block);
        check_range(im[b], block);
    endtask

    task automatic model_block(input int block);
        int quarter_exponent [0:3] = '{0, 2, 1, 3};
        for (int n = 0; n < 128; n++) begin
            re[n] = int'($signed(samples[block * 128 + n][23:12])) * 8;
            im[n] = int'($signed(samples[block * 128 + n][11:0])) * 8;
        end
        for (int size = 128; size >= 8; size = size / 4) begin
            for (int b = 0; b < 128; b += size) begin
                for (int i = 0; i < size / 2; i++) butterfly(b + i, b + i + size / 2, block);
                for (int i = 3 * size / 4; i < size; i++) begin
                    int value = re[b + i];
                    re[b + i] = im[b + i];
                    im[b + i] = -value;
                end
                for (int h = 0; h < size; h += size / 2) begin
                    for (int i = 0; i < size / 4; i++) butterfly(b + h + i, b + h + i + size / 4, block);
                end
                for (int q = 0; q < 4; q++) begin
                    for (int n3 = 0; n3 < size / 4; n3++) begin
                        int e = n3 * quarter_exponent[q];
                        int p = b + q * size / 4 + n3;
                        if (e != 0) begin
                            real angle = 2.0 * 3.14159265358979323846 * e / size;
                            int wr = $rtoi($floor(8192.0 * $cos(angle) + 0.5));
                            int wi = $rtoi($floor(-8192.0 * $sin(angle) + 0.5));
                            int xr = re[p];
                            re[p] = (xr * wr - im[p] * wi + 4096) >>> 13;
                            im[p] = (xr * wi + im[p] * wr + 4096) >>> 13;
                            check_range(re[p], block);
                            check_range(im[p], block);
                        end
                    end
                end
            end
        end
        for (int i = 0; i < 128; i += 2) butterfly(i, i + 1, block);
        for (int i = 0; i < 128; i++) expected[block * 128 + i] = {im[i][15:0], re[i][15:0]};
    endtask

    // Worst-case blocks of the full-scale case, full-scale patterns, then random blocks
    task automatic make_blocks();
        logic [23:0] worst [0:CASE_BLOCKS*128-1];
        $readmemh("tests/cases/fullscale.in.hex", worst);
        for (int n = 0; n < CASE_BLOCKS * 128; n++) begin
            if ($isunknown(worst[n])) fail("tests/cases/fullscale.in.hex is short");
            samples[n] = worst[n];
        end
        for (int n = 0; n < 128; n++) begin
            samples[(CASE_BLOCKS + 0) * 128 + n] = {12'd2047, 12'd2047};
            samples[(CASE_BLOCKS + 1) * 128 + n] = {12'h800, 12'h800};
            samples[(CASE_BLOCKS + 2) * 128 + n] = n[0] ? {12'd2047, 12'h800} : {12'h800, 12'd2047};
            samples[(CASE_BLOCKS + 3) * 128 + n] = n[0] ? {12'h800, 12'd2047} : {12'd2047, 12'd2047};
        end
        for (int n = (CASE_BLOCKS + PATTERN_BLOCKS) * 128; n < BLOCKS * 128; n++) samples[n] = 24'($urandom);
        for (int block = 0; block < BLOCKS; block++) model_block(block);
    endtask

    task automatic run_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_drained(input int limit);
        int n = 0;
        while ((outputs < starts || completed_blocks.size() > 0 || feed_total > 0 && feed_on) && n < limit) begin
            @(negedge clk);
            n++;
        end
        if (n == limit) fail("stream did not drain");
        run_cycles(300);
    endtask

    task automatic pulse_reset(input int length);
        @(negedge clk);
        core_reset = 1'b1;
        reset_count++;
        run_cycles(length);
        core_reset = 1'b0;
        forget();
        // The source restarts at a block boundary, so a partial block is sent again.
        feed_sample = 0;
        fire = 1'b0;
        in_valid = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "stream";
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        make_blocks();
        cfg_desc = {6'd63, 6'd0, 6'd63, 6'd0, 7'd64, 7'd0, 2'b11};

        run_cycles(5);
        core_reset = 1'b0;

        if (test == "stream") begin
            // back-to-back blocks, every bin in exactly one window
            feed_total = BLOCKS;
            wait_drained(BLOCKS * 200);
            if (seamless < BLOCKS - 2) fail($sformatf("only %0d seamless starts", seamless));
        end else if (test == "offsets") begin
            // offsets and enables change between blocks, both windows overlap
            feed_total = 30;
            fork
                begin
                    while (feed_total > 0) begin
                        run_cycles(100 + $urandom % 200);
                        cfg_desc[8:2] = 7'($urandom);
                        cfg_desc[15:9] = 7'($urandom);
                        cfg_desc[1:0] = 2'(1 + $urandom % 3);
                        next_select = 1'($urandom);
                    end
                end
                wait_drained(30 * 300);
            join
        end else if (test == "gaps") begin
            // input gaps and a spectrum store that is sometimes full
            gap_percent = 20;
            stall_percent = 40;
            feed_total = 40;
            fork
                begin
                    while (feed_total > 0) begin
                        run_cycles(200 + $urandom % 400);
                        if (($urandom % 4) == 0) begin
                            cfg_desc[1:0] = 2'b00;
                            run_cycles(3);
                            for (int i = 0; i < 50; i++) begin
                                if (in_ready) fail("in_ready high with both sub-bands disabled");
                                @(negedge clk);
                            end
                        end
                        cfg_desc[1:0] = 2'(1 + $urandom % 3);
                        cfg_desc[8:2] = 7'($urandom);
                        cfg_desc[15:9] = 7'($urandom);
                    end
                end
                wait_drained(40 * 1000);
            join
            stall_percent = 0;
            spec_free = 1'b1;
        end else if (test == "reset") begin
            // reset in an input gap with a partial block in the ring, then in mid-traffic
            feed_total = 3;
            wait_drained(3 * 300);
            feed_total = 1;
            run_cycles(50);
            feed_on = 1'b0;
            run_cycles(200);
            pulse_reset(3);
            feed_on = 1'b1;
            feed_total = 4;
            in_valid = 1'b1;
            wait_drained(4 * 400);
            // mid-traffic reset while the FFT is busy
            feed_total = 6;
            run_cycles(400);
            pulse_reset(4);
            feed_total = 5;
            wait_drained(5 * 400);
            // short reset during the first cycle of a block
            feed_total = 3;
            while (!fft_start) @(negedge clk);
            pulse_reset(1);
            feed_total = 3;
            wait_drained(3 * 400);
        end else begin
            fail({"unknown test ", test});
        end

        if (outputs != starts) fail($sformatf("%0d starts but %0d blocks out", starts, outputs));
        if (reset_count == 0 && starts != blocks_fed) fail($sformatf("%0d blocks fed but %0d started", blocks_fed, starts));
        $display("latency %0d cycles", latency);
        $display("starts %0d, blocks out %0d, seamless %0d, longest spacing %0d, bins checked %0d, resets %0d", starts, outputs, seamless, spacing_max, checked_bins, reset_count);
        if (errors == 0 && checked_bins > 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
