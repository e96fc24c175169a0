// Behavioural model of the kit single-port SRAM macro

module fakeram7_64x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [5:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
    end

    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
    end

endmodule
