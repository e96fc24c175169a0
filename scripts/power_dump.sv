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

endmodule
