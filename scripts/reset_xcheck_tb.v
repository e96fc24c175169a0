// Four-state reset testbench: control outputs from an all-X start
`timescale 1ns/1ps

module reset_xcheck_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg apb_sel = 1'b0;
    reg apb_enable = 1'b0;
    reg apb_write = 1'b0;
    reg [11:0] apb_addr = 12'd0;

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
        .in_data(24'd0),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .out0_data(out0_data),
        .out0_valid(out0_valid),
        .out0_ready(1'b0),
        .out1_data(out1_data),
        .out1_valid(out1_valid),
        .out1_ready(1'b0),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_addr(apb_addr),
        .apb_wdata(32'd0),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr)
    );

    // Clocks at the functional periods
    always #0.4545 clk = ~clk;
    always #2.5 pclk = ~pclk;

    // Checks
    // Outputs change on rising edges, so they are sampled on falling ones. Checking starts in the last cycles of
    // reset, where every control register must already hold its reset value.
    reg checking = 1'b0;
    integer core_checks = 0;
    integer bus_checks = 0;
    integer unknown = 0;
    time first_unknown = 0;

    task report_unknown(input [8*12-1:0] name, input [31:0] value);
        begin
            if (unknown == 0) begin
                first_unknown = $time;
                $display("RESET unknown %0s = %b at %0t ps", name, value, $time);
            end
            unknown = unknown + 1;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            core_checks = core_checks + 1;
            if (^in_ready === 1'bx) report_unknown("in_ready", in_ready);
            if (^out0_valid === 1'bx) report_unknown("out0_valid", out0_valid);
            if (^out1_valid === 1'bx) report_unknown("out1_valid", out1_valid);
            if (^scan_out === 1'bx) report_unknown("scan_out", scan_out);
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            bus_checks = bus_checks + 1;
            if (^apb_ready === 1'bx) report_unknown("apb_ready", apb_ready);
            if (^apb_slverr === 1'bx) report_unknown("apb_slverr", apb_slverr);
        end
    end

    // Reset, release and one status read
    // The resets are released apart, on neither clock's edge, as the two sources are unrelated.
    integer wait_cycles;
    reg [31:0] status;

    initial begin
        #90;
        checking = 1'b1;
        #10.2;
        presetn = 1'b1;
        #13.3;
        rst_n = 1'b1;
        #1000;

        @(negedge pclk);
        apb_sel = 1'b1;
        apb_addr = 12'h014;
        @(negedge pclk);
        apb_enable = 1'b1;
        wait_cycles = 0;
        @(posedge pclk);
        while (apb_ready !== 1'b1 && wait_cycles < 16) begin
            wait_cycles = wait_cycles + 1;
            @(posedge pclk);
        end
        status = apb_rdata;
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        #1000;

        if (unknown != 0) begin
            $display("RESET FAIL %0d unknown control samples, the first at %0t ps", unknown, first_unknown);
        end else if (wait_cycles >= 16) begin
            $display("RESET FAIL the status read found apb_ready low for 16 cycles");
        end else begin
            $display("RESET PASS %0d clk and %0d pclk samples, 0 unknown, status %h", core_checks, bus_checks,
                     status);
        end
        $finish;
    end

endmodule
