// Four-way sum of the lane products, rounding and saturation.
// The slot control arrives with the lane operands at edge 2 and is delayed here to meet the
// products. The sum is registered at edge 7, and the rounded, saturated bin goes straight to the
// output units, which load it at edge 8.
module jerez_lane_sum (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_reset,
    input  wire        op_valid,
    input  wire        op_subband,
    input  wire        op_in_range,
    input  wire [28:0] product_re0,
    input  wire [28:0] product_im0,
    input  wire [28:0] product_re1,
    input  wire [28:0] product_im1,
    input  wire [28:0] product_re2,
    input  wire [28:0] product_im2,
    input  wire [28:0] product_re3,
    input  wire [28:0] product_im3,
    output wire        result_valid,
    output wire        result_subband,
    output wire [31:0] result_data
);

    // Slot control, edges 3 to 7
    reg unit_reset;
    reg [4:0] valid_pipe;
    reg [4:0] subband_pipe;
    reg [4:0] in_range_pipe;

    wire control_enable = op_valid | (|valid_pipe) | unit_reset;
    wire sum_enable = (valid_pipe[3] & in_range_pipe[3]) | unit_reset;
    wire clk_control;
    wire clk_sum;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    jerez_clock_gate gate_control (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .clk_gated(clk_control)
    );

    jerez_clock_gate gate_sum (
        .clk(clk),
        .enable(sum_enable),
        .test_enable(scan_en),
        .clk_gated(clk_sum)
    );

    always @(posedge clk_control) begin
        if (unit_reset) begin
            valid_pipe <= 5'd0;
            subband_pipe <= 5'd0;
            in_range_pipe <= 5'd0;
        end else begin
            valid_pipe <= {valid_pipe[3:0], op_valid};
            subband_pipe <= {subband_pipe[3:0], op_subband};
            in_range_pipe <= {in_range_pipe[3:0], op_in_range};
        end
    end

    // Edge 7: four-way sum
    // The rounding constant 1024 is added here, which leaves only the saturation for the cycle
    // into the output register.
    wire [30:0] term_re0 = {{2{product_re0[28]}}, product_re0};
    wire [30:0] term_im0 = {{2{product_im0[28]}}, product_im0};
    wire [30:0] term_re1 = {{2{product_re1[28]}}, product_re1};
    wire [30:0] term_im1 = {{2{product_im1[28]}}, product_im1};
    wire [30:0] term_re2 = {{2{product_re2[28]}}, product_re2};
    wire [30:0] term_im2 = {{2{product_im2[28]}}, product_im2};
    wire [30:0] term_re3 = {{2{product_re3[28]}}, product_re3};
    wire [30:0] term_im3 = {{2{product_im3[28]}}, product_im3};
    wire [30:0] first_sum_re = term_re0 ^ term_re1 ^ term_re2;
    wire [30:0] first_carry_re = ((term_re0 & term_re1) | (term_re0 & term_re2) | (term_re1 & term_re2)) << 1;
    wire [30:0] second_sum_re = first_sum_re ^ first_carry_re ^ term_re3;
    wire [30:0] second_carry_re = ((first_sum_re & first_carry_re) | (first_sum_re & term_re3) | (first_carry_re & term_re3)) << 1;
    wire [30:0] third_sum_re = second_sum_re ^ second_carry_re ^ 31'd1024;
    wire [30:0] third_carry_re = ((second_sum_re & second_carry_re) | ((second_sum_re | second_carry_re) & 31'd1024)) << 1;
    wire [30:0] total_re = third_sum_re + third_carry_re;

    wire [30:0] first_sum_im = term_im0 ^ term_im1 ^ term_im2;
    wire [30:0] first_carry_im = ((term_im0 & term_im1) | (term_im0 & term_im2) | (term_im1 & term_im2)) << 1;
    wire [30:0] second_sum_im = first_sum_im ^ first_carry_im ^ term_im3;
    wire [30:0] second_carry_im = ((first_sum_im & first_carry_im) | (first_sum_im & term_im3) | (first_carry_im & term_im3)) << 1;
    wire [30:0] third_sum_im = second_sum_im ^ second_carry_im ^ 31'd1024;
    wire [30:0] third_carry_im = ((second_sum_im & second_carry_im) | ((second_sum_im | second_carry_im) & 31'd1024)) << 1;
    wire [30:0] total_im = third_sum_im + third_carry_im;

    reg [19:0] sum_re;
    reg [19:0] sum_im;

    always @(posedge clk_sum) begin
        sum_re <= total_re[30:11];
        sum_im <= total_im[30:11];
    end

    // Saturation and range
    wire overflow_re = (sum_re[19:15] != {5{sum_re[19]}});
    wire overflow_im = (sum_im[19:15] != {5{sum_im[19]}});
    wire [15:0] limit_re = {sum_re[19], {15{~sum_re[19]}}};
    wire [15:0] limit_im = {sum_im[19], {15{~sum_im[19]}}};
    wire [15:0] bin_re = overflow_re ? limit_re : sum_re[15:0];
    wire [15:0] bin_im = overflow_im ? limit_im : sum_im[15:0];

    assign result_valid = valid_pipe[4];
    assign result_subband = subband_pipe[4];
    assign result_data = {bin_im, bin_re} & {32{in_range_pipe[4]}};

endmodule
