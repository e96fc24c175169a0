// Twiddle multiplier after a BF2II stage, W_POINTS^e with e = n3 * (0, 2, 1, 3)[quarter] of the position
// The twiddle comes from a quarter-wave cosine table a cycle ahead of its sample. Index 0 bypasses the multiplier,
// whose operand registers then hold. The complex product is formed from radix-4 Booth partial products, reduced to
// four carry-save rows in the first cycle and added and rounded in the second. Position 0 of a block is at the input
// ARRIVAL cycles after fft_start, and the result leaves three cycles after its sample arrives.
module jerez_fft_twiddle #(
    parameter POINTS = 128,
    parameter ARRIVAL = 35
) (
    input  wire        clk,
    input  wire        unit_reset,
    input  wire        start,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    localparam BITS = $clog2(POINTS);
    localparam SCALE = 7 - BITS;
    localparam [BITS-1:0] START_POSITION = BITS'((1024 + 2 - ARRIVAL) % POINTS);

    // Sign-extension constant of the fourteen Booth rows, plus the rounding half
    localparam [28:0] BIAS = 29'd4096 - (29'd5461 << 17);

    // round(8192 * cos(2 * pi * k / 128))
    function [13:0] cosine;
        input [5:0] k;
        begin
            case (k)
                6'd0: cosine = 14'd8192;
                6'd1: cosine = 14'd8182;
                6'd2: cosine = 14'd8153;
                6'd3: cosine = 14'd8103;
                6'd4: cosine = 14'd8035;
                6'd5: cosine = 14'd7946;
                6'd6: cosine = 14'd7839;
                6'd7: cosine = 14'd7713;
                6'd8: cosine = 14'd7568;
                6'd9: cosine = 14'd7405;
                6'd10: cosine = 14'd7225;
                6'd11: cosine = 14'd7027;
                6'd12: cosine = 14'd6811;
                6'd13: cosine = 14'd6580;
                6'd14: cosine = 14'd6333;
                6'd15: cosine = 14'd6070;
                6'd16: cosine = 14'd5793;
                6'd17: cosine = 14'd5501;
                6'd18: cosine = 14'd5197;
                6'd19: cosine = 14'd4880;
                6'd20: cosine = 14'd4551;
                6'd21: cosine = 14'd4212;
                6'd22: cosine = 14'd3862;
                6'd23: cosine = 14'd3503;
                6'd24: cosine = 14'd3135;
                6'd25: cosine = 14'd2760;
                6'd26: cosine = 14'd2378;
                6'd27: cosine = 14'd1990;
                6'd28: cosine = 14'd1598;
                6'd29: cosine = 14'd1202;
                6'd30: cosine = 14'd803;
                6'd31: cosine = 14'd402;
                default: cosine = 14'd0;
            endcase
        end
    endfunction

    // Booth row {negate, bits}, the row sign already inverted for the bias
    function [17:0] booth_row;
        input [15:0] x;
        input [2:0] triplet;
        input flip;
        reg one;
        reg two;
        reg negate;
        reg [16:0] multiple;
        begin
            one = triplet[1] ^ triplet[0];
            two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            negate = triplet[2] ^ flip;
            multiple = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
            multiple = multiple ^ {17{negate}};
            booth_row = {negate, ~multiple[16], multiple[15:0]};
        end
    endfunction

    // Negation bits of the seven rows of one product, each at its row's least significant bit
    function [28:0] spread;
        input [6:0] bits;
        integer i;
        begin
            spread = 29'd0;
            for (i = 0; i < 7; i = i + 1) begin
                spread[2*i] = bits[i];
            end
        end
    endfunction

    // Full adders across a row, {carry, sum}
    function [57:0] compress;
        input [28:0] a;
        input [28:0] b;
        input [28:0] c;
        reg [28:0] carry;
        begin
            carry = (a & b) | (a & c) | (b & c);
            compress = {carry[27:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // Position, one ahead of the input sample
    reg [BITS-1:0] position;

    always @(posedge clk) begin
        if (unit_reset) begin
            position <= {BITS{1'b0}};
        end else if (start) begin
            position <= START_POSITION;
        end else begin
            position <= position + 1'b1;
        end
    end

    // Exponent and table index
    wire [1:0] quarter = position[BITS-1:BITS-2];
    wire [BITS-3:0] column = position[BITS-3:0];
    wire [6:0] column_wide = {{(9-BITS){1'b0}}, column};
    wire [6:0] exponent = (quarter == 2'd1) ? {column_wide[5:0], 1'b0} : (quarter == 2'd2) ? column_wide : (quarter == 2'd3) ? column_wide + {column_wide[5:0], 1'b0} : 7'd0;
    wire [6:0] angle = exponent << SCALE;

    reg [1:0] table_quadrant;
    reg [5:0] table_near;
    reg [5:0] table_far;
    reg table_zero;

    always @(posedge clk) begin
        table_quadrant <= angle[6:5];
        table_near <= {1'b0, angle[4:0]};
        table_far <= 6'd32 - {1'b0, angle[4:0]};
        table_zero <= (quarter == 2'd0) | (column == {(BITS-2){1'b0}});
    end

    // Twiddle of the current sample
    wire [13:0] cosine_near = cosine(table_near);
    wire [13:0] cosine_far = cosine(table_far);
    wire [13:0] twiddle_re = (table_quadrant == 2'd0) ? cosine_near : (table_quadrant == 2'd1) ? -cosine_far : -cosine_near;
    wire [13:0] twiddle_im = (table_quadrant == 2'd0) ? -cosine_far : (table_quadrant == 2'd1) ? -cosine_near : cosine_far;

    // Operands, held while the twiddle is 1
    reg [15:0] operand_re;
    reg [15:0] operand_im;
    reg [13:0] weight_re;
    reg [13:0] weight_im;
    reg [31:0] bypass_first;
    reg [31:0] bypass_second;
    reg zero_first;
    reg zero_second;

    always @(posedge clk) begin
        if (!table_zero) begin
            operand_re <= in_re;
            operand_im <= in_im;
            weight_re <= twiddle_re;
            weight_im <= twiddle_im;
        end
    end

    always @(posedge clk) begin
        if (table_zero) begin
            bypass_first <= {in_im, in_re};
        end
    end

    always @(posedge clk) begin
        if (zero_first) begin
            bypass_second <= bypass_first;
        end
    end

    always @(posedge clk) begin
        zero_first <= table_zero;
        zero_second <= zero_first;
    end

    // Booth rows
    // re = xr * wr + xi * (-wi) and im = xr * wi + xi * wr, the negation done by flipping the digit signs.
    wire [14:0] digits_re = {weight_re, 1'b0};
    wire [14:0] digits_im = {weight_im, 1'b0};
    wire [28:0] rows_re [0:16];
    wire [28:0] rows_im [0:16];
    wire [6:0] negate_re_first;
    wire [6:0] negate_re_second;
    wire [6:0] negate_im_first;
    wire [6:0] negate_im_second;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : digit
            wire [17:0] re_first = booth_row(operand_re, digits_re[2*k+2:2*k], 1'b0);
            wire [17:0] re_second = booth_row(operand_im, digits_im[2*k+2:2*k], 1'b1);
            wire [17:0] im_first = booth_row(operand_re, digits_im[2*k+2:2*k], 1'b0);
            wire [17:0] im_second = booth_row(operand_im, digits_re[2*k+2:2*k], 1'b0);

            assign rows_re[2*k] = {12'd0, re_first[16:0]} << (2 * k);
            assign rows_re[2*k+1] = {12'd0, re_second[16:0]} << (2 * k);
            assign rows_im[2*k] = {12'd0, im_first[16:0]} << (2 * k);
            assign rows_im[2*k+1] = {12'd0, im_second[16:0]} << (2 * k);
            assign negate_re_first[k] = re_first[17];
            assign negate_re_second[k] = re_second[17];
            assign negate_im_first[k] = im_first[17];
            assign negate_im_second[k] = im_second[17];
        end
    endgenerate

    assign rows_re[14] = spread(negate_re_first);
    assign rows_re[15] = spread(negate_re_second);
    assign rows_re[16] = BIAS;
    assign rows_im[14] = spread(negate_im_first);
    assign rows_im[15] = spread(negate_im_second);
    assign rows_im[16] = BIAS;

    // Carry-save reduction, 17 rows to 12, 8, 6 and 4
    wire [28:0] level1_re [0:11];
    wire [28:0] level1_im [0:11];
    wire [28:0] level2_re [0:7];
    wire [28:0] level2_im [0:7];
    wire [28:0] level3_re [0:5];
    wire [28:0] level3_im [0:5];
    wire [28:0] level4_re [0:3];
    wire [28:0] level4_im [0:3];

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : first_level
            assign {level1_re[2*j+1], level1_re[2*j]} = compress(rows_re[3*j], rows_re[3*j+1], rows_re[3*j+2]);
            assign {level1_im[2*j+1], level1_im[2*j]} = compress(rows_im[3*j], rows_im[3*j+1], rows_im[3*j+2]);
        end
        for (j = 0; j < 4; j = j + 1) begin : second_level
            assign {level2_re[2*j+1], level2_re[2*j]} = compress(level1_re[3*j], level1_re[3*j+1], level1_re[3*j+2]);
            assign {level2_im[2*j+1], level2_im[2*j]} = compress(level1_im[3*j], level1_im[3*j+1], level1_im[3*j+2]);
        end
        for (j = 0; j < 2; j = j + 1) begin : third_level
            assign {level3_re[2*j+1], level3_re[2*j]} = compress(level2_re[3*j], level2_re[3*j+1], level2_re[3*j+2]);
            assign {level3_im[2*j+1], level3_im[2*j]} = compress(level2_im[3*j], level2_im[3*j+1], level2_im[3*j+2]);
            assign {level4_re[2*j+1], level4_re[2*j]} = compress(level3_re[3*j], level3_re[3*j+1], level3_re[3*j+2]);
            assign {level4_im[2*j+1], level4_im[2*j]} = compress(level3_im[3*j], level3_im[3*j+1], level3_im[3*j+2]);
        end
    endgenerate

    assign level1_re[10] = rows_re[15];
    assign level1_re[11] = rows_re[16];
    assign level1_im[10] = rows_im[15];
    assign level1_im[11] = rows_im[16];
    assign level3_re[4] = level2_re[6];
    assign level3_re[5] = level2_re[7];
    assign level3_im[4] = level2_im[6];
    assign level3_im[5] = level2_im[7];

    reg [28:0] partial_re [0:3];
    reg [28:0] partial_im [0:3];

    generate
        for (j = 0; j < 4; j = j + 1) begin : partial
            always @(posedge clk) begin
                if (!zero_first) begin
                    partial_re[j] <= level4_re[j];
                    partial_im[j] <= level4_im[j];
                end
            end
        end
    endgenerate

    // Sum and round
    wire [28:0] total_re = partial_re[0] + partial_re[1] + partial_re[2] + partial_re[3];
    wire [28:0] total_im = partial_im[0] + partial_im[1] + partial_im[2] + partial_im[3];

    always @(posedge clk) begin
        out_re <= zero_second ? bypass_second[15:0] : total_re[28:13];
        out_im <= zero_second ? bypass_second[31:16] : total_im[28:13];
    end

endmodule
