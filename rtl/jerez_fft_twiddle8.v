// W8 twiddle after stage 6: position 3 of every eight takes -j, positions 5 and 7 take W8^1 and W8^3
// W8^1 = (5793, -5793) and W8^3 = (-5793, -5793), so both are one constant multiplier by 5793 on the sum or
// difference of the components. The sign goes in before the multiplier because rounding half up is not symmetric.
// The other positions bypass. Position 0 of a block is at the input ARRIVAL cycles after fft_start, and the result
// leaves three cycles after its sample arrives.
module jerez_fft_twiddle8 #(
    parameter ARRIVAL = 72
) (
    input  wire        clk,
    input  wire        unit_reset,
    input  wire        start,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    localparam [2:0] START_POSITION = 3'((1024 + 1 - ARRIVAL) % 8);

    reg [2:0] position;

    always @(posedge clk) begin
        if (unit_reset) begin
            position <= 3'd0;
        end else if (start) begin
            position <= START_POSITION;
        end else begin
            position <= position + 1'b1;
        end
    end

    wire multiply = (position == 3'd5) | (position == 3'd7);
    wire turn = (position == 3'd3);
    wire first_eighth = (position == 3'd5);

    // Operands
    // W8^1 gives ((xr + xi) c, (xi - xr) c) and W8^3 gives ((xi - xr) c, -(xr + xi) c), with c = 5793 / 8192.
    wire [17:0] wide_re = {{2{in_re[15]}}, in_re};
    wire [17:0] wide_im = {{2{in_im[15]}}, in_im};
    wire [17:0] sum = wide_re + wide_im;
    wire [17:0] difference = wide_im - wide_re;
    wire [17:0] negated_sum = 18'd0 - wide_re - wide_im;
    wire [15:0] negated_re = 16'd0 - in_re;

    reg [17:0] operand_re;
    reg [17:0] operand_im;
    reg [31:0] pass_first;
    reg [31:0] pass_second;
    reg multiply_first;
    reg multiply_second;

    always @(posedge clk) begin
        if (multiply) begin
            operand_re <= first_eighth ? sum : difference;
            operand_im <= first_eighth ? difference : negated_sum;
        end
    end

    always @(posedge clk) begin
        if (!multiply) begin
            pass_first <= turn ? {negated_re, in_im} : {in_im, in_re};
        end
    end

    always @(posedge clk) begin
        if (!multiply_first) begin
            pass_second <= pass_first;
        end
    end

    always @(posedge clk) begin
        multiply_first <= multiply;
        multiply_second <= multiply_first;
    end

    // Constant products in two halves, 5793 = 4096 + 1024 + 512 + 128 + 32 + 1
    wire [28:0] scaled_re = {{11{operand_re[17]}}, operand_re};
    wire [28:0] scaled_im = {{11{operand_im[17]}}, operand_im};

    reg [28:0] upper_re;
    reg [28:0] lower_re;
    reg [28:0] upper_im;
    reg [28:0] lower_im;

    always @(posedge clk) begin
        if (multiply_first) begin
            upper_re <= (scaled_re << 12) + (scaled_re << 10) + (scaled_re << 9);
            lower_re <= (scaled_re << 7) + (scaled_re << 5) + scaled_re + 29'd4096;
            upper_im <= (scaled_im << 12) + (scaled_im << 10) + (scaled_im << 9);
            lower_im <= (scaled_im << 7) + (scaled_im << 5) + scaled_im + 29'd4096;
        end
    end

    // Sum and round
    wire [28:0] total_re = upper_re + lower_re;
    wire [28:0] total_im = upper_im + lower_im;

    always @(posedge clk) begin
        out_re <= multiply_second ? total_re[28:13] : pass_second[15:0];
        out_im <= multiply_second ? total_im[28:13] : pass_second[31:16];
    end

endmodule
