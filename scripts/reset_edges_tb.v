// Clock edges at the SRAM macro pins while the core reset is asserted in mid-block
`timescale 1ns/1ps

module reset_edges_tb;

    parameter EDGE_LIMIT = 2;
    parameter RESET_CYCLES = 20;
    parameter BEFORE_CYCLES = 32;
    parameter PINS = 12;
    parameter MACROS = 7;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg [23:0] in_data = 24'd0;
    reg in_valid = 1'b0;
    reg apb_sel = 1'b0;
    reg apb_enable = 1'b0;
    reg apb_write = 1'b0;
    reg [11:0] apb_addr = 12'd0;
    reg [31:0] apb_wdata = 32'd0;

    wire [7:0]  scan_out;
    wire        in_ready;
    wire [31:0] out0_data;
    wire        out0_valid;
    wire [31:0] out1_data;
    wire        out1_valid;
    wire [31:0] apb_rdata;
    wire        apb_ready;
    wire        apb_slverr;

    jerez_bis dut (
        .clk(clk),
        .pclk(pclk),
        .rst_n(rst_n),
        .presetn(presetn),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .out0_data(out0_data),
        .out0_valid(out0_valid),
        .out0_ready(1'b1),
        .out1_data(out1_data),
        .out1_valid(out1_valid),
        .out1_ready(1'b1),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_addr(apb_addr),
        .apb_wdata(apb_wdata),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr)
    );

    // Clocks at the functional periods
    always #0.4545 clk = ~clk;
    always #2.5 pclk = ~pclk;

    // Macro clock pins
    // The spectrum banks and the ring are register files with a read and a write clock. A macro's count is the sum
    // over its pins, and the split is printed beside it. Macros 0 to 5 are judged and the ring is only reported.
    wire [PINS-1:0] macro_clock = {
        dut.ingest.ring.ring.wclk,
        dut.ingest.ring.ring.rclk,
        dut.coef.bank1.macro.clk,
        dut.coef.bank0.macro.clk,
        dut.spectrum.bank3.macro.wclk,
        dut.spectrum.bank3.macro.rclk,
        dut.spectrum.bank2.macro.wclk,
        dut.spectrum.bank2.macro.rclk,
        dut.spectrum.bank1.macro.wclk,
        dut.spectrum.bank1.macro.rclk,
        dut.spectrum.bank0.macro.wclk,
        dut.spectrum.bank0.macro.rclk
    };

    function [8*24-1:0] macro_name(input integer index);
        case (index)
            0: macro_name = "spectrum.bank0.macro";
            1: macro_name = "spectrum.bank1.macro";
            2: macro_name = "spectrum.bank2.macro";
            3: macro_name = "spectrum.bank3.macro";
            4: macro_name = "coef.bank0.macro";
            5: macro_name = "coef.bank1.macro";
            default: macro_name = "ingest.ring.ring";
        endcase
    endfunction

    // First pin of each macro, and whether it has a second
    function integer first_pin(input integer index);
        first_pin = (index < 4) ? 2 * index : ((index < 6) ? index + 4 : 10);
    endfunction

    function integer pin_count(input integer index);
        pin_count = (index == 4 || index == 5) ? 1 : 2;
    endfunction

    // Edge counters
    // An edge is counted in reset when core_reset is high as the pin rises. At the releasing edge the synchronizer
    // output falls only in the nonblocking region, so that edge is still counted, as the flops see it in reset.
    reg probing = 1'b0;
    reg watching = 1'b0;
    integer reset_edges [0:PINS-1];
    integer before_edges [0:PINS-1];
    integer unknown_samples [0:PINS-1];
    integer reset_clocks = 0;
    integer before_clocks = 0;

    genvar p;
    generate
        for (p = 0; p < PINS; p = p + 1) begin : probe
            reg last = 1'b0;

            always @(macro_clock[p]) begin
                if (probing && dut.core_reset === 1'b1) begin
                    if (macro_clock[p] !== 1'b0 && macro_clock[p] !== 1'b1)
                        unknown_samples[p] = unknown_samples[p] + 1;
                    else if (macro_clock[p] === 1'b1 && last === 1'b0)
                        reset_edges[p] = reset_edges[p] + 1;
                end
                if (watching && macro_clock[p] === 1'b1 && last === 1'b0)
                    before_edges[p] = before_edges[p] + 1;
                last = macro_clock[p];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (probing && dut.core_reset === 1'b1)
            reset_clocks = reset_clocks + 1;
        if (watching)
            before_clocks = before_clocks + 1;
    end

    task check_known;
        integer i;
        begin
            for (i = 0; i < PINS; i = i + 1)
                if (macro_clock[i] !== 1'b0 && macro_clock[i] !== 1'b1)
                    unknown_samples[i] = unknown_samples[i] + 1;
        end
    endtask

    // Input stream and outputs
    // Both ready inputs are tied high. The distributor is not restarted after a reset, because only the clock
    // edges are checked and any sample serves.
    reg traffic = 1'b1;

    always @(negedge clk) begin
        in_valid = traffic;
        in_data = $random;
    end

    // APB master
    task apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] rdata, output error);
        integer waits;
        begin
            @(negedge pclk);
            apb_sel = 1'b1;
            apb_write = write;
            apb_addr = address;
            apb_wdata = data;
            @(negedge pclk);
            apb_enable = 1'b1;
            waits = 0;
            while (apb_ready !== 1'b1 && waits < 600) begin
                waits = waits + 1;
                @(negedge pclk);
            end
            rdata = apb_rdata;
            error = (apb_slverr !== 1'b0) || (waits >= 600);
            @(negedge pclk);
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_write = 1'b0;
        end
    endtask

    reg [31:0] apb_data;
    reg apb_error;
    integer failures = 0;

    task apb_write_checked(input [11:0] address, input [31:0] data);
        begin
            apb_access(1'b1, address, data, apb_data, apb_error);
            if (apb_error) begin
                $display("RESET EDGES note: APB write to 0x%03h ended with apb_slverr", address);
                failures = failures + 1;
            end
        end
    endtask

    // Background commits
    // Commits keep the shadow coefficient bank written while blocks run, so that its clock is also busy when a
    // reset arrives. A commit that meets the reset is refused, which is expected.
    reg committing = 1'b0;
    integer commits = 0;
    integer refused = 0;
    integer commit_address = 0;

    initial begin
        wait (committing);
        while (committing) begin
            apb_access(1'b1, 12'h018, commit_address, apb_data, apb_error);
            apb_access(1'b1, 12'h020 + 4 * (commit_address % 6), $random, apb_data, apb_error);
            apb_access(1'b1, 12'h01c, 32'd0, apb_data, apb_error);
            if (apb_error)
                refused = refused + 1;
            else
                commits = commits + 1;
            commit_address = (commit_address + 1) % 64;
        end
    end

    // Block starts
    task wait_block_starts(input integer count);
        integer seen;
        integer cycles;
        begin
            seen = 0;
            cycles = 0;
            while (seen < count && cycles < 2000) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (dut.fft_start === 1'b1)
                    seen = seen + 1;
            end
            if (seen < count)
                $display("RESET EDGES note: no block start in %0d cycles", cycles);
        end
    endtask

    // Results
    integer edge_limit;
    integer most_bank = 0;
    integer most_ring = 0;
    integer macro_edges [0:MACROS-1];
    integer macro_before [0:MACROS-1];
    integer macro_unknown [0:MACROS-1];
    reg [8*96-1:0] verdict;
    reg failed = 1'b0;

    task fail_once(input [8*96-1:0] message);
        begin
            if (!failed)
                verdict = message;
            failed = 1'b1;
        end
    endtask

    // One core reset
    // The reset is timed either at a block position or, with on_commit, in a cycle where a coefficient commit
    // writes a bank. rst_n falls and rises the given time after a clk rising edge.
    task pulse_reset(input integer number, input integer position, input on_commit, input real phase);
        integer i;
        integer m;
        integer cycles;
        begin
            for (i = 0; i < PINS; i = i + 1) begin
                reset_edges[i] = 0;
                before_edges[i] = 0;
                unknown_samples[i] = 0;
            end
            reset_clocks = 0;
            before_clocks = 0;

            if (on_commit) begin
                @(posedge clk);
                #(phase);
                watching = 1'b1;
                cycles = 0;
                while (dut.commit_valid !== 1'b1 && cycles < 4000) begin
                    @(posedge clk);
                    #(phase);
                    cycles = cycles + 1;
                end
            end else begin
                repeat (position - BEFORE_CYCLES) @(posedge clk);
                #(phase);
                watching = 1'b1;
                repeat (BEFORE_CYCLES) @(posedge clk);
                #(phase);
            end
            watching = 1'b0;
            probing = 1'b1;
            check_known;
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            #(phase);
            rst_n = 1'b1;
            wait (dut.core_reset !== 1'b1);
            #0.1;
            check_known;
            probing = 1'b0;

            if (on_commit)
                $display("RESET EDGES reset %0d at %0t ps, %0s commit write, core reset over %0d clk edges", number,
                         $time, (cycles < 4000) ? "on a" : "with no", reset_clocks);
            else
                $display("RESET EDGES reset %0d at %0t ps, %0d cycles into a block, core reset over %0d clk edges",
                         number, $time, position, reset_clocks);
            for (m = 0; m < MACROS; m = m + 1) begin
                i = first_pin(m);
                macro_edges[m] = reset_edges[i];
                macro_before[m] = before_edges[i];
                macro_unknown[m] = unknown_samples[i];
                if (pin_count(m) == 2) begin
                    macro_edges[m] = macro_edges[m] + reset_edges[i + 1];
                    macro_before[m] = macro_before[m] + before_edges[i + 1];
                    macro_unknown[m] = macro_unknown[m] + unknown_samples[i + 1];
                end
                if (macro_unknown[m] != 0)
                    $write("EDGES %0s unknown", macro_name(m));
                else
                    $write("EDGES %0s %0d", macro_name(m), macro_edges[m]);
                if (pin_count(m) == 2)
                    $write(", rclk %0d and wclk %0d", reset_edges[i], reset_edges[i + 1]);
                $display(", %0d in the %0d cycles before", macro_before[m], before_clocks);
            end

            if (reset_clocks < RESET_CYCLES)
                fail_once("the core reset was not seen for the whole rst_n pulse");
            for (m = 0; m < MACROS; m = m + 1)
                if (macro_unknown[m] != 0)
                    fail_once({macro_name(m), " had an unknown clock pin in reset"});
            for (m = 0; m < MACROS - 1; m = m + 1) begin
                if (macro_edges[m] > edge_limit)
                    fail_once({macro_name(m), " saw more edges in reset than the limit"});
                if (macro_edges[m] > most_bank)
                    most_bank = macro_edges[m];
            end
            if (macro_edges[MACROS - 1] > most_ring)
                most_ring = macro_edges[MACROS - 1];
            if (!on_commit) begin
                if (macro_before[MACROS - 1] == 0)
                    fail_once("the ring saw no edge before the reset, so the probe is vacuous");
                if (macro_before[0] + macro_before[1] + macro_before[2] + macro_before[3] == 0)
                    fail_once("no spectrum bank saw an edge before the reset, so the probe is vacuous");
            end
        end
    endtask

    // Watchdog
    initial begin
        #200000;
        $display("RESET EDGES FAIL the run did not finish within 200 us");
        $finish;
    end

    integer ready_polls;
    integer resets = 0;

    initial begin
        edge_limit = EDGE_LIMIT;
        if ($value$plusargs("limit=%d", edge_limit))
            $display("RESET EDGES note: edge limit %0d", edge_limit);
        if ($test$plusargs("idle")) begin
            traffic = 1'b0;
            $display("RESET EDGES note: no input samples");
        end

        // Power-up reset, released apart as the two sources are unrelated
        #90;
        presetn = 1'b1;
        #13.3;
        rst_n = 1'b1;

        // Link and configuration
        ready_polls = 0;
        apb_data = 32'd0;
        while (apb_data[2] !== 1'b1 && ready_polls < 200) begin
            apb_access(1'b0, 12'h014, 32'd0, apb_data, apb_error);
            ready_polls = ready_polls + 1;
        end
        if (apb_data[2] !== 1'b1)
            fail_once("CORE_READY never rose after power-up");
        apb_write_checked(12'h000, 32'h3);
        apb_write_checked(12'h010, 32'h0);
        committing = 1'b1;
        wait_block_starts(4);

        // Resets in mid-block, over the four group phases with rst_n moving in each clk phase, then one on a
        // commit write
        for (resets = 1; resets <= 8; resets = resets + 1) begin
            pulse_reset(resets, 25 + 11 * resets, 1'b0, (resets <= 4) ? 0.2 : 0.65);
            wait_block_starts(3);
        end
        pulse_reset(resets, 0, 1'b1, 0.2);
        wait_block_starts(3);
        committing = 1'b0;

        if (failures != 0)
            fail_once("a configuration write was refused");
        if (failed)
            $display("RESET EDGES FAIL %0s (at most %0d bank edges, limit %0d)", verdict, most_bank, edge_limit);
        else
            $display("RESET EDGES PASS %0d resets, at most %0d bank edges (limit %0d), ring up to %0d, %0d commits",
                     resets, most_bank, edge_limit, most_ring, commits);
        $finish;
    end

endmodule
