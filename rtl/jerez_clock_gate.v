// Integrated clock gate, kit cell ICGx1
module jerez_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire clk_gated
);

    ICGx1_ASAP7_75t_R gate (
        .GCLK(clk_gated),
        .ENA(enable),
        .SE(test_enable),
        .CLK(clk)
    );

endmodule
