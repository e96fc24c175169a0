// First bin latency of idle group reads, measured around the full-chip bench
`timescale 1ns/1ps

module first_bin_probe #(
    parameter int LIMIT = 11
) (
    input logic       clk,
    input logic       core_reset,
    input logic [1:0] bank_read,
    input logic       port_valid
);

    longint edge_count = 0;
    int quiet_edges = LIMIT;
    longint open_reads[$];
    int reads = 0;
    int shortest = 0;
    int longest = 0;

    // The idle rule is the RTL assertion's: a read with no read at the previous LIMIT edges and
    // no port valid at its own edge. Every open read closes at the first edge that sees a valid, and
    // counts one less than its edges, since a bin loaded at edge k is first seen at edge k + 1.
    always @(posedge clk) begin
        edge_count++;
        if (core_reset) begin
            open_reads.delete();
            quiet_edges = LIMIT;
        end else begin
            if (port_valid) begin
                foreach (open_reads[i]) begin
                    automatic int latency = int'(edge_count - open_reads[i]) - 1;
                    shortest = (reads == 0 || latency < shortest) ? latency : shortest;
                    longest = (reads == 0 || latency > longest) ? latency : longest;
                    reads++;
                end
                open_reads.delete();
            end

            if (bank_read != 2'd0) begin
                if (quiet_edges >= LIMIT && !port_valid) open_reads.push_back(edge_count);
                quiet_edges = 0;
            end else if (quiet_edges < LIMIT) begin
                quiet_edges++;
            end
        end
    end

    // Result
    // A read still open at the end is late only once it has gone past the limit without a bin.
    final begin
        automatic int late = 0;
        foreach (open_reads[i]) begin
            if (edge_count - open_reads[i] > LIMIT) late++;
        end

        if (reads == 0) $display("FIRST_BIN reads 0 min - max -");
        else $display("FIRST_BIN reads %0d min %0d max %0d", reads, shortest, longest);

        if (reads == 0) $display("FIRST_BIN FAIL no idle reads");
        else if (longest > LIMIT) $display("FIRST_BIN FAIL max %0d above %0d", longest, LIMIT);
        else if (late > 0) $display("FIRST_BIN FAIL %0d reads without a bin after %0d cycles", late, LIMIT);
        else $display("FIRST_BIN PASS");
    end

endmodule

module first_bin_probe_top;

    jerez_tb jerez_tb ();

    first_bin_probe probe (
        .clk(jerez_tb.dut.clk),
        .core_reset(jerez_tb.dut.core_reset),
        .bank_read(jerez_tb.dut.bank_read),
        .port_valid(jerez_tb.dut.out0_valid | jerez_tb.dut.out1_valid)
    );

endmodule
