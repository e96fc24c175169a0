// First FFT butterfly, fed with sample pairs (x[n], x[n+64]) straight from the ring
// Pass 1 gives the sums and pass 2 the differences, multiplied by -j from n = 32 on. The inputs are 12-bit samples
// placed in bits 14:3, so halving their sum is exact and the butterfly works on 13 bits. The ring data arrives the
// cycle after its read, and the pass and quarter of that read are registered to meet it.
module jerez_fft_first (
    input  wire        clk,
    input  wire        read_pass,
    input  wire        read_upper,
    input  wire [63:0] ring_data,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    reg pass;
    reg rotate;

    always @(posedge clk) begin
        pass <= read_pass;
        rotate <= read_pass & read_upper;
    end

    // Sample fields, I in 23:12 and Q in 11:0
    wire [11:0] low_i = ring_data[23:12];
    wire [11:0] low_q = ring_data[11:0];
    wire [11:0] high_i = ring_data[55:44];
    wire [11:0] high_q = ring_data[43:32];

    // Sum or difference, -j swaps the operands
    wire [11:0] left_re = rotate ? low_q : low_i;
    wire [11:0] right_re = rotate ? high_q : high_i;
    wire [11:0] left_im = rotate ? high_i : low_q;
    wire [11:0] right_im = rotate ? low_i : high_q;

    wire [12:0] result_re = pass ? {left_re[11], left_re} - {right_re[11], right_re} : {left_re[11], left_re} + {right_re[11], right_re};
    wire [12:0] result_im = pass ? {left_im[11], left_im} - {right_im[11], right_im} : {left_im[11], left_im} + {right_im[11], right_im};

    always @(posedge clk) begin
        out_re <= {result_re[12], result_re, 2'd0};
        out_im <= {result_im[12], result_im, 2'd0};
    end

endmodule
