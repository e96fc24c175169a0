// Streaming 128-point FFT, radix-2^2 single-path delay feedback, natural order in and bit-reversed order out.
// A block starts when the ring holds a complete block, a spectrum buffer is free and a sub-band is enabled, and only
// either 128 cycles after the previous start or once the pipeline has drained, so every stage keeps one position
// count for all blocks. Stage 1 reads each ring word twice, for the sums and then for the differences. The bins of a
// block leave one a cycle from 81 cycles after fft_start, with the descriptor sampled on the edge that decides its
// start (fft_begin), from the configuration and bank select that decided it.
module jerez_fft (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire [39:0] cfg_desc,
    input  wire        next_select,
    input  wire        spec_free,
    input  wire        ring_ready,
    output wire        ring_release,
    output wire        ring_read_clk,
    output wire        ring_read_enable,
    output wire [6:0]  ring_read_address,
    input  wire [63:0] ring_read_data,
    output wire        fft_begin,
    output reg         fft_start,
    output wire        fft_busy,
    output reg         bin_valid,
    output reg  [6:0]  bin_index,
    output reg  [31:0] bin_data,
    output reg  [1:0]  bin_hit,
    output reg         bin_last,
    output reg  [40:0] bin_desc
);

    // Cycle, counted from fft_start, at which position 0 of a block reaches each unit input
    localparam STAGE2_ARRIVAL = 2;
    localparam W128_ARRIVAL = STAGE2_ARRIVAL + 32 + 1;
    localparam STAGE3_ARRIVAL = W128_ARRIVAL + 3;
    localparam STAGE4_ARRIVAL = STAGE3_ARRIVAL + 16 + 1;
    localparam W32_ARRIVAL = STAGE4_ARRIVAL + 8 + 1;
    localparam STAGE5_ARRIVAL = W32_ARRIVAL + 3;
    localparam STAGE6_ARRIVAL = STAGE5_ARRIVAL + 4 + 1;
    localparam W8_ARRIVAL = STAGE6_ARRIVAL + 2 + 1;
    localparam STAGE7_ARRIVAL = W8_ARRIVAL + 3;
    localparam OUTPUT_ARRIVAL = STAGE7_ARRIVAL + 1 + 1;
    localparam [6:0] OUTPUT_START = 7'((1024 + 1 - OUTPUT_ARRIVAL) % 128);

    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    // Block start and ring reads
    reg reading;
    reg [6:0] read_position;
    reg read_half;
    reg pending;

    wire read_end = reading & (read_position == 7'd127);
    wire idle = ~reading & ~fft_start & ~fft_busy;
    wire enabled = cfg_desc[0] | cfg_desc[1];
    wire begin_block = ring_ready & spec_free & enabled & (idle | read_end);

    assign fft_begin = begin_block;

    always @(posedge clk) begin
        if (unit_reset) begin
            fft_start <= 1'b0;
            reading <= 1'b0;
            read_position <= 7'd0;
            read_half <= 1'b0;
        end else begin
            fft_start <= begin_block;
            reading <= begin_block | (reading & ~read_end);
            read_position <= begin_block ? 7'd0 : read_position + {6'd0, reading};
            read_half <= read_half ^ read_end;
        end
    end

    assign ring_release = reading & (read_position == 7'd64);
    assign ring_read_enable = reading;
    assign ring_read_address = {read_half, read_position[5:0]};

    // Unit clock
    wire clk_fft;
    wire fft_enable = fft_start | fft_busy | unit_reset;

    jerez_clock_gate gate_fft (
        .clk(clk),
        .enable(fft_enable),
        .test_enable(scan_en),
        .clk_gated(clk_fft)
    );

    // The ring read clock runs only during the 128 read cycles of a block.
    jerez_clock_gate gate_read (
        .clk(clk),
        .enable(reading | unit_reset),
        .test_enable(scan_en),
        .clk_gated(ring_read_clk)
    );

    // Stages
    wire [15:0] stage1_re;
    wire [15:0] stage1_im;
    wire [15:0] stage2_re;
    wire [15:0] stage2_im;
    wire [15:0] w128_re;
    wire [15:0] w128_im;
    wire [15:0] stage3_re;
    wire [15:0] stage3_im;
    wire [15:0] stage4_re;
    wire [15:0] stage4_im;
    wire [15:0] w32_re;
    wire [15:0] w32_im;
    wire [15:0] stage5_re;
    wire [15:0] stage5_im;
    wire [15:0] stage6_re;
    wire [15:0] stage6_im;
    wire [15:0] w8_re;
    wire [15:0] w8_im;
    wire [15:0] stage7_re;
    wire [15:0] stage7_im;

    jerez_fft_first stage1 (
        .clk(clk_fft),
        .read_pass(read_position[6]),
        .read_upper(read_position[5]),
        .ring_data(ring_read_data),
        .out_re(stage1_re),
        .out_im(stage1_im)
    );

    jerez_fft_stage #(
        .DEPTH(32),
        .ROTATE(0),
        .ARRIVAL(STAGE2_ARRIVAL)
    ) stage2 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(stage1_re),
        .in_im(stage1_im),
        .out_re(stage2_re),
        .out_im(stage2_im)
    );

    jerez_fft_twiddle #(
        .POINTS(128),
        .ARRIVAL(W128_ARRIVAL)
    ) w128 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .start(fft_start),
        .in_re(stage2_re),
        .in_im(stage2_im),
        .out_re(w128_re),
        .out_im(w128_im)
    );

    jerez_fft_stage #(
        .DEPTH(16),
        .ROTATE(1),
        .ARRIVAL(STAGE3_ARRIVAL)
    ) stage3 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(w128_re),
        .in_im(w128_im),
        .out_re(stage3_re),
        .out_im(stage3_im)
    );

    jerez_fft_stage #(
        .DEPTH(8),
        .ROTATE(0),
        .ARRIVAL(STAGE4_ARRIVAL)
    ) stage4 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(stage3_re),
        .in_im(stage3_im),
        .out_re(stage4_re),
        .out_im(stage4_im)
    );

    jerez_fft_twiddle #(
        .POINTS(32),
        .ARRIVAL(W32_ARRIVAL)
    ) w32 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .start(fft_start),
        .in_re(stage4_re),
        .in_im(stage4_im),
        .out_re(w32_re),
        .out_im(w32_im)
    );

    jerez_fft_stage #(
        .DEPTH(4),
        .ROTATE(1),
        .ARRIVAL(STAGE5_ARRIVAL)
    ) stage5 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(w32_re),
        .in_im(w32_im),
        .out_re(stage5_re),
        .out_im(stage5_im)
    );

    jerez_fft_stage #(
        .DEPTH(2),
        .ROTATE(0),
        .ARRIVAL(STAGE6_ARRIVAL)
    ) stage6 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(stage5_re),
        .in_im(stage5_im),
        .out_re(stage6_re),
        .out_im(stage6_im)
    );

    jerez_fft_twiddle8 #(
        .ARRIVAL(W8_ARRIVAL)
    ) w8 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .start(fft_start),
        .in_re(stage6_re),
        .in_im(stage6_im),
        .out_re(w8_re),
        .out_im(w8_im)
    );

    jerez_fft_stage #(
        .DEPTH(1),
        .ROTATE(0),
        .ARRIVAL(STAGE7_ARRIVAL)
    ) stage7 (
        .clk(clk_fft),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .start(fft_start),
        .in_re(w8_re),
        .in_im(w8_im),
        .out_re(stage7_re),
        .out_im(stage7_im)
    );

    // Block descriptor, sampled on the edge that decides the start, from the same configuration that decided it,
    // and moved to the bin bus with the first bin. A configuration or bank select applied on that edge belongs to
    // the next block. The unit clock is off on that edge when the FFT is idle, so the descriptor runs on clk.
    reg [40:0] start_desc;

    always @(posedge clk) begin
        if (begin_block) begin
            start_desc <= {next_select, cfg_desc};
        end
    end

    // Output position of the stage 7 result
    reg [6:0] output_position;

    always @(posedge clk_fft) begin
        if (unit_reset) begin
            output_position <= 7'd0;
        end else if (fft_start) begin
            output_position <= OUTPUT_START;
        end else begin
            output_position <= output_position + 7'd1;
        end
    end

    wire first_bin = (output_position == 7'd0);
    wire last_bin = (output_position == 7'd127);
    wire [6:0] bin = {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4], output_position[5], output_position[6]};
    wire [40:0] desc = (first_bin & pending) ? start_desc : bin_desc;
    wire valid = first_bin ? pending : bin_valid;

    // Window hits, (k - offset) mod 128 below 64
    wire [6:0] window0 = bin - desc[8:2];
    wire [6:0] window1 = bin - desc[15:9];
    wire [1:0] hit = {valid & desc[1] & ~window1[6], valid & desc[0] & ~window0[6]};

    always @(posedge clk_fft) begin
        if (unit_reset) begin
            pending <= 1'b0;
            bin_valid <= 1'b0;
            bin_hit <= 2'd0;
            bin_last <= 1'b0;
            bin_index <= 7'd0;
        end else begin
            pending <= fft_start | (pending & ~first_bin);
            bin_valid <= valid;
            bin_hit <= hit;
            bin_last <= valid & last_bin;
            bin_index <= bin;
        end
    end

    always @(posedge clk_fft) begin
        if (first_bin & pending) begin
            bin_desc <= start_desc;
        end
    end

    // Bins in no enabled window are not driven onto the bin bus.
    always @(posedge clk_fft) begin
        if (hit != 2'd0) begin
            bin_data <= {stage7_im, stage7_re};
        end
    end

    assign fft_busy = pending | bin_valid;

endmodule
