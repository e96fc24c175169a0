// Single-path delay feedback butterfly of the FFT, feedback delay DEPTH
// In the first DEPTH cycles of every 2*DEPTH the input is stored and the stored differences of the previous group
// leave. In the second DEPTH cycles the halved sum leaves at once and the halved difference is stored. With ROTATE
// the differences of the last quarter are stored already multiplied by -j, which only swaps operands, because
// -((v + 1) >>> 1) equals (-v) >>> 1. Position 0 of a block is at the input ARRIVAL cycles after fft_start.
module jerez_fft_stage #(
    parameter DEPTH = 32,
    parameter ROTATE = 0,
    parameter ARRIVAL = 2
) (
    input  wire        clk,
    input  wire        unit_reset,
    input  wire        scan_en,
    input  wire        start,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    localparam BITS = $clog2(2 * DEPTH);
    localparam SLOT_BITS = (DEPTH > 1) ? BITS - 1 : 1;
    localparam [BITS-1:0] START_COUNT = BITS'((1024 + 1 - ARRIVAL) % (2 * DEPTH));

    // Position within the group of 2*DEPTH
    reg [BITS-1:0] count;

    always @(posedge clk) begin
        if (unit_reset) begin
            count <= {BITS{1'b0}};
        end else if (start) begin
            count <= START_COUNT;
        end else begin
            count <= count + 1'b1;
        end
    end

    wire second = count[BITS-1];
    wire rotate;
    wire [SLOT_BITS-1:0] slot;

    generate
        if (DEPTH > 1) begin : deep
            assign rotate = (ROTATE != 0) & second & count[BITS-2];
            assign slot = count[SLOT_BITS-1:0];
        end else begin : single
            assign rotate = 1'b0;
            assign slot = 1'b0;
        end
    endgenerate

    // Feedback delay
    wire [31:0] stored;
    wire [31:0] store_value;
    wire [15:0] held_re = stored[15:0];
    wire [15:0] held_im = stored[31:16];

    jerez_fft_delay #(
        .DEPTH(DEPTH),
        .WIDTH(32)
    ) delay (
        .clk(clk),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .slot(slot),
        .data_in(store_value),
        .data_out(stored)
    );

    // Butterfly
    wire [16:0] sum_re = {held_re[15], held_re} + {in_re[15], in_re} + 17'd1;
    wire [16:0] sum_im = {held_im[15], held_im} + {in_im[15], in_im} + 17'd1;

    wire [15:0] minuend_re = rotate ? held_im : held_re;
    wire [15:0] subtrahend_re = rotate ? in_im : in_re;
    wire [15:0] minuend_im = rotate ? in_re : held_im;
    wire [15:0] subtrahend_im = rotate ? held_re : in_im;
    wire [16:0] difference_re = {minuend_re[15], minuend_re} - {subtrahend_re[15], subtrahend_re} + 17'd1;
    wire [16:0] difference_im = {minuend_im[15], minuend_im} - {subtrahend_im[15], subtrahend_im} + {16'd0, ~rotate};

    assign store_value = second ? {difference_im[16:1], difference_re[16:1]} : {in_im, in_re};

    always @(posedge clk) begin
        out_re <= second ? sum_re[16:1] : held_re;
        out_im <= second ? sum_im[16:1] : held_im;
    end

endmodule
