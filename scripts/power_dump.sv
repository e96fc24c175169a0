// Testbench with a VCD window, for the power estimate only
`timescale 1ns / 1ps
module power_dump;

    jerez_tb tb ();

    string file;
    real from_ns;
    real to_ns;

    // The run ends at the close of the window, so the file covers exactly the time being measured.
    initial begin
        if ($value$plusargs("vcd=%s", file)) begin
            if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 0.0;
            if (!$value$plusargs("to_ns=%f", to_ns)) to_ns = 0.0;
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, tb.dut);
            if (to_ns > from_ns) begin
                #(to_ns - from_ns);
                $dumpflush;
                $finish;
            end
        end
    end

    // At the end of a run, each input block's cycles (its first and last sample at the input, its last word at the
    // outputs) and a digest of its samples, so that the power script can find the same input blocks in two runs. The
    // lines begin with "- ", which the script's pass check skips.
    final begin
        for (int b = 0; b < tb.block_count; b++) begin
            bit [31:0] digest;
            digest = 32'h811c_9dc5;
            for (int n = 0; n < 128; n++) begin
                digest = (digest ^ 32'(tb.block_samples[b][n])) * 32'h0100_0193;
            end
            $display("- block %0d first %0d last %0d end %0d digest %08h", b, tb.block_first_time[b],
                     tb.block_last_time[b], tb.block_end_time[b], digest);
        end
    end

endmodule
