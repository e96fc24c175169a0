// Multi-flop synchronizer for one level signal
module jerez_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] chain;

    always @(posedge clk) begin
        chain <= {chain[STAGES-2:0], data_in};
    end

    assign data_out = chain[STAGES-1];

endmodule
