// Feedback delay line of an FFT stage, data_out(t) = data_in(t - DEPTH)
// Lines of 8 words or more are register files with a clock gate on each word, so only the word written is
// clocked. The write is registered first and the read is fetched a cycle early, which needs DEPTH >= 3.
module jerez_fft_delay #(
    parameter DEPTH = 32,
    parameter WIDTH = 32,
    parameter SLOT_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
    input  wire                     clk,
    input  wire                     unit_reset,
    input  wire                     scan_en,
    input  wire [SLOT_BITS-1:0]     slot,
    input  wire [WIDTH-1:0]         data_in,
    output reg  [WIDTH-1:0]         data_out
);

    genvar i;
    generate
        if (DEPTH >= 8) begin : file
            reg [WIDTH-1:0] write_data;
            reg [SLOT_BITS-1:0] write_slot;
            wire [WIDTH-1:0] word_value [0:DEPTH-1];
            wire [SLOT_BITS-1:0] read_slot = slot + 1'b1;

            always @(posedge clk) begin
                write_data <= data_in;
                write_slot <= slot;
                data_out <= word_value[read_slot];
            end

            for (i = 0; i < DEPTH; i = i + 1) begin : word
                wire write_enable = (write_slot == i) | unit_reset;
                wire clk_word;
                reg [WIDTH-1:0] value;

                jerez_clock_gate gate_word (
                    .clk(clk),
                    .enable(write_enable),
                    .test_enable(scan_en),
                    .clk_gated(clk_word)
                );

                always @(posedge clk_word) begin
                    value <= write_data;
                end

                assign word_value[i] = value;
            end
        end else begin : shift
            reg [WIDTH-1:0] value [0:DEPTH-1];

            always @(posedge clk) begin
                value[0] <= data_in;
            end

            for (i = 1; i < DEPTH; i = i + 1) begin : tap
                always @(posedge clk) begin
                    value[i] <= value[i-1];
                end
            end

            always @(*) begin
                data_out = value[DEPTH-1];
            end
        end
    endgenerate

endmodule
