// Reset synchronizer, asynchronous assert and synchronous release
module jerez_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    reg [2:0] chain;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            chain <= 3'b000;
        end else begin
            chain <= {chain[1:0], 1'b1};
        end
    end

    // Test mode holds the output released to keep scan shift from resetting the units.
    assign reset = ~chain[2] & ~test_mode;

endmodule
