// Unit testbench for jerez_output: scoreboard, handshake and credit checks
`timescale 1ns/1ps

module output_tb;

    localparam int UNITS = 2;
    localparam int DEPTH = 18;
    localparam int SLOTS = 32;
    localparam int RANDOM_CYCLES = 20000;
    localparam int LONG_STALL = 48;
    localparam int STUCK_LIMIT = 16;
    localparam int DRAIN_LIMIT = 200;
    localparam int WATCHDOG_NS = 1000000;

    localparam int READY_RANDOM = 0;
    localparam int READY_HIGH = 1;
    localparam int READY_LOW = 2;
    localparam int READY_TOGGLE = 3;

    logic clk = 1'b0;
    logic core_reset = 1'b1;
    logic result_valid = 1'b0;
    logic result_subband = 1'b0;
    logic [31:0] result_data = '0;
    logic [UNITS-1:0] out_ready = '0;
    wire [UNITS-1:0][31:0] out_data;
    wire [UNITS-1:0] out_valid;
    wire [UNITS-1:0] taken;

    always #5 clk = ~clk;

    // One unit per subband on a shared result bus
    genvar g;
    generate
        for (g = 0; g < UNITS; g = g + 1) begin : unit
            jerez_output #(.SUBBAND(g)) dut (
                .clk(clk),
                .scan_en(1'b0),
                .core_reset(core_reset),
                .result_valid(result_valid),
                .result_subband(result_subband),
                .result_data(result_data),
                .out_data(out_data[g]),
                .out_valid(out_valid[g]),
                .out_ready(out_ready[g]),
                .taken(taken[g])
            );
        end
    endgenerate

    // Scoreboard
    integer seed;
    int cycle = 0;
    bit failed = 1'b0;
    bit reset_seen = 1'b0;
    logic [31:0] stored [0:UNITS-1][0:SLOTS-1];
    int head [UNITS];
    int count [UNITS];
    int credits [UNITS];
    bit last_valid [UNITS];
    logic [31:0] last_data [UNITS];
    bit last_transfer [UNITS];
    bit expect_offer [UNITS];
    int idle [UNITS];
    int stall [UNITS];
    int serial [UNITS];
    int delivered [UNITS];

    // Coverage
    int full_hits [UNITS];
    int long_stalls [UNITS];
    int loaded_resets [UNITS];
    int overlap_hits [0:UNITS-1][1:4];
    int chained_hits [0:UNITS-1][1:4];

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("UNIT FAIL cycle %0d: %s", cycle, reason);
            $finish(0);
        end
    endtask

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
    end

    function automatic int below(input int limit);
        below = $unsigned($random(seed)) % limit;
    endfunction

    task automatic clear_model();
        for (int u = 0; u < UNITS; u++) begin
            head[u] = 0;
            count[u] = 0;
            credits[u] = DEPTH;
            last_valid[u] = 1'b0;
            last_data[u] = '0;
            last_transfer[u] = 1'b0;
            expect_offer[u] = 1'b0;
            idle[u] = 0;
            stall[u] = 0;
        end
    endtask

    // Per-cycle checks
    task automatic check_unit(input int u);
        if (out_valid[u] !== 1'b0 && out_valid[u] !== 1'b1)
            fail($sformatf("unit %0d out_valid is %b", u, out_valid[u]));
        else if (taken[u] !== 1'b0 && taken[u] !== 1'b1)
            fail($sformatf("unit %0d taken is %b", u, taken[u]));
        else if (taken[u] !== last_transfer[u])
            fail($sformatf("unit %0d taken is %b but a word %s at the previous edge", u, taken[u],
                           last_transfer[u] ? "transferred" : "did not transfer"));
        else if (last_valid[u] && !last_transfer[u] && !out_valid[u])
            fail($sformatf("unit %0d dropped out_valid before word %h was taken", u, last_data[u]));
        else if (last_valid[u] && !last_transfer[u] && out_data[u] !== last_data[u])
            fail($sformatf("unit %0d changed out_data from %h to %h before it was taken", u, last_data[u],
                           out_data[u]));
        else if (expect_offer[u] && !out_valid[u])
            fail($sformatf("unit %0d does not offer word %h in the cycle after it was pushed into an empty unit",
                           u, stored[u][head[u]]));
        else if (out_valid[u] && count[u] == 0)
            fail($sformatf("unit %0d offers %h with no word outstanding", u, out_data[u]));
        else if (out_valid[u] && out_data[u] !== stored[u][head[u]])
            fail($sformatf("unit %0d offers %h, expected word %0d = %h", u, out_data[u], delivered[u],
                           stored[u][head[u]]));

        if (count[u] > 0 && !out_valid[u])
            idle[u]++;
        else
            idle[u] = 0;
        if (idle[u] > STUCK_LIMIT)
            fail($sformatf("unit %0d holds %0d words but has offered none for %0d cycles", u, count[u], idle[u]));
    endtask

    // Model update at the edge
    task automatic update_unit(input int u);
        bit transfer;
        bit push;
        int words;

        transfer = out_valid[u] && out_ready[u];
        push = result_valid && result_subband == 1'(u);
        words = count[u];

        if (transfer) begin
            head[u] = (head[u] + 1) % SLOTS;
            count[u]--;
            delivered[u]++;
        end

        if (push) begin
            if (credits[u] == 0)
                fail($sformatf("testbench pushed to unit %0d without a credit", u));
            credits[u]--;
            stored[u][(head[u] + count[u]) % SLOTS] = result_data;
            count[u]++;
            if (transfer && last_transfer[u])
                chained_hits[u][words > 4 ? 4 : words]++;
            else if (transfer)
                overlap_hits[u][words > 4 ? 4 : words]++;
        end
        if (taken[u])
            credits[u]++;
        if (credits[u] > DEPTH || count[u] > DEPTH)
            fail($sformatf("unit %0d has %0d credits and %0d words outstanding", u, credits[u], count[u]));

        if (count[u] == DEPTH)
            full_hits[u]++;
        if (out_valid[u] && !out_ready[u])
            stall[u]++;
        else
            stall[u] = 0;
        if (stall[u] == LONG_STALL)
            long_stalls[u]++;

        expect_offer[u] = push && words == 0;
        last_valid[u] = out_valid[u];
        last_data[u] = out_data[u];
        last_transfer[u] = transfer;
    endtask

    // Called just after a falling edge with the inputs for the next rising edge already driven.
    // Samples 1 ns before the rising edge, then returns at the following falling edge.
    task automatic tick();
        #4;
        if (core_reset) begin
            for (int u = 0; u < UNITS; u++)
                if (count[u] > 0)
                    loaded_resets[u]++;
            clear_model();
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            for (int u = 0; u < UNITS; u++)
                if (out_valid[u] !== 1'b0)
                    fail($sformatf("unit %0d out_valid is %b in the cycle after core_reset", u, out_valid[u]));
            if (result_valid)
                fail("testbench pushed in the internal reset cycle");
            clear_model();
            reset_seen = 1'b0;
        end else begin
            for (int u = 0; u < UNITS; u++)
                check_unit(u);
            for (int u = 0; u < UNITS; u++)
                update_unit(u);
        end

        @(posedge clk);
        cycle++;
        @(negedge clk);
    endtask

    // Stimulus
    // Credits restart at 18 after each core_reset edge, but the unit drops pushes for one more edge.
    function automatic bit can_push(input int u);
        can_push = credits[u] > 0 && (core_reset || !reset_seen);
    endfunction

    task automatic drive(input logic [UNITS-1:0] ready, input int target);
        out_ready = ready;
        result_valid = 1'b0;
        result_subband = 1'(below(2));
        result_data = $random(seed);
        if (target >= 0 && can_push(target)) begin
            result_valid = 1'b1;
            result_subband = 1'(target);
            result_data = {target[0], 15'(below(1 << 15)), serial[target][15:0]};
            serial[target]++;
        end
    endtask

    task automatic step(input logic [UNITS-1:0] ready, input int target);
        drive(ready, target);
        tick();
    endtask

    task automatic reset_for(input int edges);
        core_reset = 1'b1;
        repeat (edges)
            step(UNITS'(below(1 << UNITS)), below(4) == 0 ? below(UNITS) : -1);
        core_reset = 1'b0;
        step(UNITS'(below(1 << UNITS)), -1);
    endtask

    function automatic int outstanding();
        outstanding = 0;
        for (int u = 0; u < UNITS; u++)
            outstanding += count[u];
    endfunction

    task automatic drain();
        int waited = 0;
        while (outstanding() > 0 || out_valid !== '0) begin
            step('1, -1);
            waited++;
            if (waited > DRAIN_LIMIT)
                fail($sformatf("words left after %0d cycles with out_ready high", DRAIN_LIMIT));
        end
        repeat (4)
            step('1, -1);
    endtask

    // Directed sequences
    task automatic first_word(input int u);
        drain();
        step('0, u);
        repeat (LONG_STALL + 8)
            step('0, -1);
        step(UNITS'(1 << u), -1);
        step('0, -1);
        step('0, -1);
    endtask

    // A push at the edge of a transfer with WORDS stored, optionally right after another transfer
    task automatic overlap(input int u, input int words, input int chained);
        drain();
        repeat (words + chained)
            step('0, u);
        repeat (3)
            step('0, -1);
        if (chained > 0)
            step(UNITS'(1 << u), -1);
        step(UNITS'(1 << u), u);
        repeat (3)
            step('0, -1);
        drain();
    endtask

    task automatic fill_then_toggle(input int u);
        logic [UNITS-1:0] ready = '0;
        drain();
        while (credits[u] > 0)
            step('0, u);
        repeat (LONG_STALL + 8)
            step('0, -1);
        repeat (200) begin
            ready = ~ready;
            step(ready, u);
        end
        drain();
    endtask

    task automatic stream(input int u);
        drain();
        repeat (200)
            step('1, u);
        repeat (100)
            step('1, below(2) == 0 ? u : -1);
        drain();
    endtask

    task automatic loaded_reset(input int edges);
        drain();
        repeat (30)
            step('0, below(UNITS));
        step('1, -1);
        reset_for(edges);
        step(UNITS'(below(1 << UNITS)), 0);
        step(UNITS'(below(1 << UNITS)), 1);
        repeat (10)
            step(UNITS'(below(1 << UNITS)), -1);
        drain();
    endtask

    // Random traffic
    task automatic random_phase(input int cycles);
        int mode [UNITS];
        int ready_percent [UNITS];
        int push_percent;
        int target;
        logic [UNITS-1:0] ready = '0;

        for (int u = 0; u < UNITS; u++) begin
            mode[u] = below(4);
            ready_percent[u] = 10 + below(81);
        end
        push_percent = below(5) == 0 ? 100 : below(101);

        repeat (cycles) begin
            if (below(2500) == 0)
                reset_for(1 + below(3));

            for (int u = 0; u < UNITS; u++)
                case (mode[u])
                    READY_RANDOM: ready[u] = below(100) < ready_percent[u];
                    READY_HIGH: ready[u] = 1'b1;
                    READY_LOW: ready[u] = 1'b0;
                    READY_TOGGLE: ready[u] = ~ready[u];
                    default: ready[u] = 1'b0;
                endcase

            target = -1;
            if (below(100) < push_percent) begin
                target = below(UNITS);
                if (credits[target] == 0)
                    target = UNITS - 1 - target;
            end
            step(ready, target);
        end
    endtask

    task automatic check_coverage();
        for (int u = 0; u < UNITS; u++) begin
            if (full_hits[u] == 0)
                fail($sformatf("coverage: unit %0d never held %0d words", u, DEPTH));
            if (long_stalls[u] == 0)
                fail($sformatf("coverage: unit %0d never stalled for %0d cycles", u, LONG_STALL));
            if (loaded_resets[u] == 0)
                fail($sformatf("coverage: unit %0d never reset while holding words", u));
            for (int k = 1; k <= 4; k++)
                if (overlap_hits[u][k] == 0 || chained_hits[u][k] == 0)
                    fail($sformatf("coverage: unit %0d never had a push and a transfer with %0d words stored%s",
                                   u, k, overlap_hits[u][k] == 0 ? "" : " after another transfer"));
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("output_tb seed %0d", seed);
        for (int u = 0; u < UNITS; u++) begin
            serial[u] = 0;
            delivered[u] = 0;
            full_hits[u] = 0;
            long_stalls[u] = 0;
            loaded_resets[u] = 0;
            for (int k = 1; k <= 4; k++) begin
                overlap_hits[u][k] = 0;
                chained_hits[u][k] = 0;
            end
        end
        clear_model();

        reset_for(3);

        for (int u = 0; u < UNITS; u++) begin
            first_word(u);
            for (int chained = 0; chained < 2; chained++) begin
                overlap(u, 1, chained);
                overlap(u, 2, chained);
                overlap(u, 3, chained);
                overlap(u, 4, chained);
                overlap(u, 9, chained);
                overlap(u, DEPTH - 1 - chained, chained);
            end
            fill_then_toggle(u);
            stream(u);
        end
        loaded_reset(1);
        loaded_reset(2);

        while (cycle < RANDOM_CYCLES)
            random_phase(20 + below(400));

        drain();
        check_coverage();
        if (!failed) begin
            $display("output_tb %0d cycles, %0d and %0d words delivered", cycle, delivered[0], delivered[1]);
            $display("UNIT PASS");
        end
        $finish(0);
    end

endmodule
