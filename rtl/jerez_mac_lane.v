// Complex multiply lane for one tap of an output bin.
// The bin and the Booth-encoded coefficient are copied in at edge 3, so the long wires from the
// crossbar and the coefficient store end in a register. Edge 4 holds the four real products in
// carry-save form, edge 5 the resolved products and edge 6 the complex combine. An image tap
// (CONJUGATE) swaps the signs in the combine adders rather than negate an operand, because
// -32768 has no 16-bit negation.
module jerez_mac_lane #(
    parameter CONJUGATE = 0,
    parameter CROSS = 0
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_reset,
    input  wire        op_valid,
    input  wire        op_cross,
    input  wire        op_in_range,
    input  wire [31:0] lane_bin,
    input  wire [23:0] lane_coef,
    output reg  [28:0] product_re,
    output reg  [28:0] product_im
);

    // Slot activity
    // A cross lane whose slot finds the other sub-band disabled loads zero once and then holds it.
    // The sum always adds four lanes, and a held product would belong to an earlier bin.
    reg unit_reset;
    reg active_operand;
    reg active_partial;
    reg active_product;
    reg clear_operand;
    reg clear_partial;
    reg clear_product;
    reg holding;

    wire slot_used = op_valid & op_in_range;
    wire slot_active = slot_used & (op_cross | (CROSS == 0));
    wire slot_clear = slot_used & ~op_cross & (CROSS != 0);
    wire clear_now = clear_product & holding;
    wire control_enable = slot_used | active_operand | active_partial | active_product | clear_operand | clear_partial | clear_product | unit_reset;
    wire operand_enable = slot_active | unit_reset;
    wire partial_enable = active_operand | unit_reset;
    wire product_enable = active_partial | unit_reset;
    wire combine_enable = active_product | clear_now | unit_reset;

    wire clk_control;
    wire clk_operand;
    wire clk_partial;
    wire clk_product;
    wire clk_combine;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    jerez_clock_gate gate_control (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .clk_gated(clk_control)
    );

    jerez_clock_gate gate_operand (
        .clk(clk),
        .enable(operand_enable),
        .test_enable(scan_en),
        .clk_gated(clk_operand)
    );

    jerez_clock_gate gate_partial (
        .clk(clk),
        .enable(partial_enable),
        .test_enable(scan_en),
        .clk_gated(clk_partial)
    );

    jerez_clock_gate gate_product (
        .clk(clk),
        .enable(product_enable),
        .test_enable(scan_en),
        .clk_gated(clk_product)
    );

    jerez_clock_gate gate_combine (
        .clk(clk),
        .enable(combine_enable),
        .test_enable(scan_en),
        .clk_gated(clk_combine)
    );

    always @(posedge clk_control) begin
        if (unit_reset) begin
            active_operand <= 1'b0;
            active_partial <= 1'b0;
            active_product <= 1'b0;
            clear_operand <= 1'b0;
            clear_partial <= 1'b0;
            clear_product <= 1'b0;
            holding <= 1'b1;
        end else begin
            active_operand <= slot_active;
            active_partial <= active_operand;
            active_product <= active_partial;
            clear_operand <= slot_clear;
            clear_partial <= clear_operand;
            clear_product <= clear_partial;
            holding <= active_product | (holding & ~clear_product);
        end
    end

    // Edge 3: operand copy, coefficients Booth-encoded on the way in
    wire [12:0] coef_re_padded = {lane_coef[23:12], 1'b0};
    wire [12:0] coef_im_padded = {lane_coef[11:0], 1'b0};
    wire [5:0] re_one_next;
    wire [5:0] re_two_next;
    wire [5:0] im_one_next;
    wire [5:0] im_two_next;

    genvar i;
    genvar p;
    generate
        for (i = 0; i < 6; i = i + 1) begin : digit
            wire [2:0] re_bits = coef_re_padded[2*i+2:2*i];
            wire [2:0] im_bits = coef_im_padded[2*i+2:2*i];
            assign re_one_next[i] = re_bits[1] ^ re_bits[0];
            assign re_two_next[i] = (re_bits == 3'b100) | (re_bits == 3'b011);
            assign im_one_next[i] = im_bits[1] ^ im_bits[0];
            assign im_two_next[i] = (im_bits == 3'b100) | (im_bits == 3'b011);
        end
    endgenerate

    reg [15:0] bin_re;
    reg [15:0] bin_im;
    reg [5:0] re_one;
    reg [5:0] re_two;
    reg [5:0] re_neg;
    reg [5:0] im_one;
    reg [5:0] im_two;
    reg [5:0] im_neg;

    always @(posedge clk_operand) begin
        bin_re <= lane_bin[15:0];
        bin_im <= lane_bin[31:16];
        re_one <= re_one_next;
        re_two <= re_two_next;
        re_neg <= {lane_coef[23], lane_coef[21], lane_coef[19], lane_coef[17], lane_coef[15], lane_coef[13]};
        im_one <= im_one_next;
        im_two <= im_two_next;
        im_neg <= {lane_coef[11], lane_coef[9], lane_coef[7], lane_coef[5], lane_coef[3], lane_coef[1]};
    end

    // Edge 4: carry-save products ac, bd, ad, bc
    wire [15:0] multiplicand [0:3];
    wire [5:0] digit_one [0:3];
    wire [5:0] digit_two [0:3];
    wire [5:0] digit_neg [0:3];

    assign multiplicand[0] = bin_re;
    assign multiplicand[1] = bin_im;
    assign multiplicand[2] = bin_re;
    assign multiplicand[3] = bin_im;
    assign digit_one[0] = re_one;
    assign digit_one[1] = im_one;
    assign digit_one[2] = im_one;
    assign digit_one[3] = re_one;
    assign digit_two[0] = re_two;
    assign digit_two[1] = im_two;
    assign digit_two[2] = im_two;
    assign digit_two[3] = re_two;
    assign digit_neg[0] = re_neg;
    assign digit_neg[1] = im_neg;
    assign digit_neg[2] = im_neg;
    assign digit_neg[3] = re_neg;

    reg [27:0] partial_sum [0:3];
    reg [27:0] partial_carry [0:3];
    reg [27:0] product [0:3];

    generate
        for (p = 0; p < 4; p = p + 1) begin : tree
            wire [15:0] x = multiplicand[p];
            wire [17:0] single = {x[15], x[15], x};
            wire [17:0] double = {x[15], x, 1'b0};
            wire [27:0] row [0:6];

            // Each row carries its sign as an inverted top bit, and the constant in row 6
            // (683 << 17) restores the sign extension. Booth negation is a one's complement
            // here, with the +1 of digit i placed in the empty bit 2i of row i+1.
            for (i = 0; i < 6; i = i + 1) begin : select
                wire [17:0] magnitude = ({18{digit_one[p][i]}} & single) | ({18{digit_two[p][i]}} & double);
                wire [17:0] term = magnitude ^ {18{digit_neg[p][i]}};
                wire [17:0] biased = {~term[17], term[16:0]};
                wire [27:0] shifted = {10'd0, biased} << (2*i);
                if (i == 0) begin : first
                    assign row[0] = shifted;
                end else begin : next
                    assign row[i] = shifted | ({27'd0, digit_neg[p][i-1]} << (2*i-2));
                end
            end

            assign row[6] = 28'h5560000 | ({27'd0, digit_neg[p][5]} << 10);

            wire [27:0] sum_a = row[0] ^ row[1] ^ row[2];
            wire [27:0] carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            wire [27:0] sum_b = row[3] ^ row[4] ^ row[5];
            wire [27:0] carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            wire [27:0] sum_c = sum_a ^ carry_a ^ sum_b;
            wire [27:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            wire [27:0] sum_d = sum_c ^ carry_c ^ carry_b;
            wire [27:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
            wire [27:0] sum_e = sum_d ^ carry_d ^ row[6];
            wire [27:0] carry_e = ((sum_d & carry_d) | (sum_d & row[6]) | (carry_d & row[6])) << 1;

            always @(posedge clk_partial) begin
                partial_sum[p] <= sum_e;
                partial_carry[p] <= carry_e;
            end

            // Edge 5: resolved product
            always @(posedge clk_product) begin
                product[p] <= partial_sum[p] + partial_carry[p];
            end
        end
    endgenerate

    // Edge 6: complex combine
    wire [28:0] product_ac = {product[0][27], product[0]};
    wire [28:0] product_bd = {product[1][27], product[1]};
    wire [28:0] product_ad = {product[2][27], product[2]};
    wire [28:0] product_bc = {product[3][27], product[3]};

    always @(posedge clk_combine) begin
        if (clear_product) begin
            product_re <= 29'd0;
            product_im <= 29'd0;
        end else if (CONJUGATE) begin
            product_re <= product_ac + product_bd;
            product_im <= product_ad - product_bc;
        end else begin
            product_re <= product_ac - product_bd;
            product_im <= product_ad + product_bc;
        end
    end

endmodule
