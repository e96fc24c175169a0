// Scan shift testbench for the netlist written from the layout database
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int WATCHDOG_NS = 200000;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    wire        in_ready;
    wire [31:0] out0_data;
    wire        out0_valid;
    wire [31:0] out1_data;
    wire        out1_valid;
    wire [31:0] apb_rdata;
    wire        apb_ready;
    wire        apb_slverr;

    // Shift mode with both resets released
    jerez_bis dut (
        .clk(clk),
        .pclk(pclk),
        .rst_n(1'b1),
        .presetn(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .in_data(24'd0),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .out0_data(out0_data),
        .out0_valid(out0_valid),
        .out0_ready(1'b0),
        .out1_data(out1_data),
        .out1_valid(out1_valid),
        .out1_ready(1'b0),
        .apb_sel(1'b0),
        .apb_enable(1'b0),
        .apb_write(1'b0),
        .apb_addr(12'd0),
        .apb_wdata(32'd0),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr)
    );

    int length [CHAINS];
    bit invert [CHAINS];
    bit pattern [CHAINS][2 * MAX_LENGTH + 64];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_miss [CHAINS];

    initial begin
        #(WATCHDOG_NS * 1ns);
        $display("SCAN FAIL watchdog at %0t", $time);
        $fatal(1);
    end

    initial begin
        int seed;
        int longest;
        int cycles;
        int flops;
        int total_compared;
        int total_mismatches;
        bit [31:0] state;

        // Chain lengths and inversion
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        longest = 0;
        flops = 0;
        for (int i = 0; i < CHAINS; i++) begin
            string name;
            int value;
            name = $sformatf("length%0d=%%d", i);
            if (!$value$plusargs(name, length[i]) || length[i] < 1 || length[i] > MAX_LENGTH) begin
                $display("SCAN FAIL no valid +length%0d", i);
                $fatal(1);
            end
            name = $sformatf("invert%0d=%%d", i);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL no +invert%0d", i);
                $fatal(1);
            end
            invert[i] = value[0];
            if (length[i] > longest) longest = length[i];
            flops += length[i];
        end

        // Pseudo-random bits, one xorshift stream per chain
        cycles = 2 * longest + 32;
        for (int i = 0; i < CHAINS; i++) begin
            state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (i * 32'h85ebca6b);
            if (state == 0) state = 32'h1;
            for (int t = 0; t < cycles; t++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[i][t] = state[0];
            end
            compared[i] = 0;
            mismatches[i] = 0;
            first_miss[i] = -1;
        end

        // Shift
        // Inputs change and outputs are sampled with the clocks low, half a period from either edge.
        for (int t = 0; t < cycles; t++) begin
            for (int i = 0; i < CHAINS; i++) begin
                scan_in[i] = pattern[i][t];
            end
            #5ns;
            clk = 1'b1;
            pclk = 1'b1;
            #5ns;
            clk = 1'b0;
            pclk = 1'b0;
            for (int i = 0; i < CHAINS; i++) begin
                if (t >= length[i] - 1) begin
                    bit expected;
                    expected = pattern[i][t - length[i] + 1] ^ invert[i];
                    compared[i]++;
                    if (scan_out[i] !== expected) begin
                        mismatches[i]++;
                        if (first_miss[i] < 0) first_miss[i] = t;
                    end
                end
            end
        end

        // Results
        total_compared = 0;
        total_mismatches = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (mismatches[i] == 0) begin
                $display("chain %0d length %0d compared %0d mismatches 0", i, length[i], compared[i]);
            end else begin
                $display("chain %0d length %0d compared %0d mismatches %0d, the first at cycle %0d", i, length[i],
                         compared[i], mismatches[i], first_miss[i]);
            end
            total_compared += compared[i];
            total_mismatches += mismatches[i];
        end
        if (total_mismatches != 0) begin
            $display("SCAN FAIL chains %0d flops %0d bits %0d mismatches %0d", CHAINS, flops, total_compared,
                     total_mismatches);
            $fatal(1);
        end
        $display("SCAN PASS chains %0d flops %0d bits %0d mismatches 0", CHAINS, flops, total_compared);
        $finish;
    end

endmodule
