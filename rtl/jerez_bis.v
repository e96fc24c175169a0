// Jerez-BIS band-interleaving splitter engine, top level
module jerez_bis (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [23:0] in_data,
    input  wire        in_valid,
    output wire        in_ready,

    output wire [31:0] out0_data,
    output wire        out0_valid,
    input  wire        out0_ready,
    output wire [31:0] out1_data,
    output wire        out1_valid,
    input  wire        out1_ready,

    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr
);

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets
    wire core_reset;
    wire apb_reset;

    jerez_reset_sync core_reset_sync (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .reset(core_reset)
    );

    jerez_reset_sync apb_reset_sync (
        .clk(pclk),
        .reset_n(presetn),
        .test_mode(test_mode),
        .reset(apb_reset)
    );

    // APB side
    wire         apb_alive;
    wire         apb_echo;
    wire         req_toggle;
    wire         req_commit;
    wire         req_swap;
    wire [5:0]   req_address;
    wire [39:0]  req_config;
    wire [191:0] stage_word;
    wire [39:0]  published_config;
    wire         select;
    wire         core_alive;
    wire         core_echo;
    wire         ack_toggle;
    wire         ack_error;
    wire         core_open;
    wire         status_active;
    wire         status_pending;
    wire         status_select;

    jerez_apb apb (
        .pclk(pclk),
        .apb_reset(apb_reset),
        .scan_en(scan_en),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_addr(apb_addr),
        .apb_wdata(apb_wdata),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr),
        .apb_alive(apb_alive),
        .apb_echo(apb_echo),
        .req_toggle(req_toggle),
        .req_commit(req_commit),
        .req_swap(req_swap),
        .req_address(req_address),
        .req_config(req_config),
        .stage_word(stage_word),
        .published_config(published_config),
        .select(select),
        .core_alive(core_alive),
        .core_echo(core_echo),
        .ack_toggle(ack_toggle),
        .ack_error(ack_error),
        .core_open(core_open),
        .core_active(status_active),
        .core_pending(status_pending),
        .core_select(status_select)
    );

    // Core side of the link
    wire [39:0]  cfg_desc;
    wire         swap_request;
    wire         commit_valid;
    wire [5:0]   commit_addr;
    wire [191:0] commit_data;
    wire         open_load;
    wire         open_select;
    wire         next_select;
    wire         active_bank;
    wire         swap_pending;

    jerez_handshake handshake (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .apb_alive(apb_alive),
        .apb_echo(apb_echo),
        .req_toggle(req_toggle),
        .req_commit(req_commit),
        .req_swap(req_swap),
        .req_address(req_address),
        .req_config(req_config),
        .stage_word(stage_word),
        .published_config(published_config),
        .select(select),
        .core_alive(core_alive),
        .core_echo(core_echo),
        .ack_toggle(ack_toggle),
        .ack_error(ack_error),
        .core_open(core_open),
        .status_active(status_active),
        .status_pending(status_pending),
        .status_select(status_select),
        .cfg_desc(cfg_desc),
        .swap_request(swap_request),
        .commit_valid(commit_valid),
        .commit_addr(commit_addr),
        .commit_data(commit_data),
        .open_load(open_load),
        .open_select(open_select),
        .next_select(next_select),
        .active_bank(active_bank),
        .swap_pending(swap_pending)
    );

    // Front end
    wire        spec_free;
    wire        spec_busy;
    wire        fft_begin;
    wire        fft_start;
    wire        fft_busy;
    wire        bin_valid;
    wire [6:0]  bin_index;
    wire [31:0] bin_data;
    wire [1:0]  bin_hit;
    wire        bin_last;
    wire [40:0] bin_desc;

    wire        ring_ready;
    wire        ring_release;
    wire        ring_read_clk;
    wire        ring_read_enable;
    wire [6:0]  ring_read_address;
    wire [63:0] ring_read_data;

    jerez_ingest ingest (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .cfg_desc(cfg_desc),
        .ring_ready(ring_ready),
        .ring_take(fft_start),
        .ring_release(ring_release),
        .ring_read_clk(ring_read_clk),
        .ring_read_enable(ring_read_enable),
        .ring_read_address(ring_read_address),
        .ring_read_data(ring_read_data)
    );

    jerez_fft fft (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .cfg_desc(cfg_desc),
        .next_select(next_select),
        .spec_free(spec_free),
        .ring_ready(ring_ready),
        .ring_release(ring_release),
        .ring_read_clk(ring_read_clk),
        .ring_read_enable(ring_read_enable),
        .ring_read_address(ring_read_address),
        .ring_read_data(ring_read_data),
        .fft_begin(fft_begin),
        .fft_start(fft_start),
        .fft_busy(fft_busy),
        .bin_valid(bin_valid),
        .bin_index(bin_index),
        .bin_data(bin_data),
        .bin_hit(bin_hit),
        .bin_last(bin_last),
        .bin_desc(bin_desc)
    );

    // Spectrum store and group scheduler
    wire        head_ready;
    wire [1:0]  head_buffer;
    wire [26:0] head_desc;
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    wire [63:0] bank_data2;
    wire [63:0] bank_data3;
    wire        taken0;
    wire        taken1;
    wire        release_buffer;
    wire [1:0]  bank_read;
    wire [5:0]  bank_address;
    wire [5:0]  bank_image_address;
    wire        read_odd;
    wire [1:0]  read_load;
    wire [7:0]  lane_select;
    wire [1:0]  lane_load;
    wire        coef_upper;
    wire        coef_read;
    wire [5:0]  coef_word;
    wire        coef_bank;
    wire        sched_begin;
    wire        sched_bank;
    wire        op_valid;
    wire        op_subband;
    wire        op_cross;
    wire        op_in_range;

    jerez_spectrum spectrum (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .fft_start(fft_start),
        .bin_valid(bin_valid),
        .bin_index(bin_index),
        .bin_data(bin_data),
        .bin_hit(bin_hit),
        .bin_last(bin_last),
        .bin_desc(bin_desc),
        .read_enable(bank_read),
        .read_address(bank_address),
        .read_image_address(bank_image_address),
        .release_buffer(release_buffer),
        .spec_free(spec_free),
        .spec_busy(spec_busy),
        .head_ready(head_ready),
        .head_buffer(head_buffer),
        .head_desc(head_desc),
        .bank_data0(bank_data0),
        .bank_data1(bank_data1),
        .bank_data2(bank_data2),
        .bank_data3(bank_data3)
    );

    jerez_scheduler scheduler (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .head_ready(head_ready),
        .head_buffer(head_buffer),
        .head_desc(head_desc),
        .taken0(taken0),
        .taken1(taken1),
        .release_buffer(release_buffer),
        .bank_read(bank_read),
        .bank_address(bank_address),
        .bank_image_address(bank_image_address),
        .read_odd(read_odd),
        .read_load(read_load),
        .lane_select(lane_select),
        .lane_load(lane_load),
        .coef_upper(coef_upper),
        .coef_read(coef_read),
        .coef_word(coef_word),
        .coef_bank(coef_bank),
        .sched_begin(sched_begin),
        .sched_bank(sched_bank),
        .op_valid(op_valid),
        .op_subband(op_subband),
        .op_cross(op_cross),
        .op_in_range(op_in_range)
    );

    // Crossbar and coefficients
    wire [31:0] lane_bin0;
    wire [31:0] lane_bin1;
    wire [31:0] lane_bin2;
    wire [31:0] lane_bin3;
    wire [23:0] lane_coef0;
    wire [23:0] lane_coef1;
    wire [23:0] lane_coef2;
    wire [23:0] lane_coef3;

    jerez_crossbar crossbar (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .bank_data0(bank_data0),
        .bank_data1(bank_data1),
        .bank_data2(bank_data2),
        .bank_data3(bank_data3),
        .read_odd(read_odd),
        .read_load(read_load),
        .lane_select(lane_select),
        .lane_load(lane_load),
        .lane_bin0(lane_bin0),
        .lane_bin1(lane_bin1),
        .lane_bin2(lane_bin2),
        .lane_bin3(lane_bin3)
    );

    jerez_coef coef (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .coef_read(coef_read),
        .coef_word(coef_word),
        .coef_bank(coef_bank),
        .lane_load(lane_load),
        .coef_upper(coef_upper),
        .commit_valid(commit_valid),
        .commit_addr(commit_addr),
        .commit_data(commit_data),
        .swap_request(swap_request),
        .sched_begin(sched_begin),
        .sched_bank(sched_bank),
        .fft_busy(fft_busy),
        .spec_busy(spec_busy),
        .fft_start(fft_start),
        .fft_begin(fft_begin),
        .open_load(open_load),
        .open_select(open_select),
        .lane_coef0(lane_coef0),
        .lane_coef1(lane_coef1),
        .lane_coef2(lane_coef2),
        .lane_coef3(lane_coef3),
        .next_select(next_select),
        .active_bank(active_bank),
        .swap_pending(swap_pending)
    );

    // MAC lanes, 1 and 3 take image taps, 2 and 3 cross taps
    wire [28:0] product_re0;
    wire [28:0] product_im0;
    wire [28:0] product_re1;
    wire [28:0] product_im1;
    wire [28:0] product_re2;
    wire [28:0] product_im2;
    wire [28:0] product_re3;
    wire [28:0] product_im3;

    jerez_mac_lane #(.CONJUGATE(0), .CROSS(0)) lane0 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .op_valid(op_valid),
        .op_cross(op_cross),
        .op_in_range(op_in_range),
        .lane_bin(lane_bin0),
        .lane_coef(lane_coef0),
        .product_re(product_re0),
        .product_im(product_im0)
    );

    jerez_mac_lane #(.CONJUGATE(1), .CROSS(0)) lane1 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .op_valid(op_valid),
        .op_cross(op_cross),
        .op_in_range(op_in_range),
        .lane_bin(lane_bin1),
        .lane_coef(lane_coef1),
        .product_re(product_re1),
        .product_im(product_im1)
    );

    jerez_mac_lane #(.CONJUGATE(0), .CROSS(1)) lane2 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .op_valid(op_valid),
        .op_cross(op_cross),
        .op_in_range(op_in_range),
        .lane_bin(lane_bin2),
        .lane_coef(lane_coef2),
        .product_re(product_re2),
        .product_im(product_im2)
    );

    jerez_mac_lane #(.CONJUGATE(1), .CROSS(1)) lane3 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .op_valid(op_valid),
        .op_cross(op_cross),
        .op_in_range(op_in_range),
        .lane_bin(lane_bin3),
        .lane_coef(lane_coef3),
        .product_re(product_re3),
        .product_im(product_im3)
    );

    // Sum and output streams
    wire        result_valid;
    wire        result_subband;
    wire [31:0] result_data;

    jerez_lane_sum lane_sum (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .op_valid(op_valid),
        .op_subband(op_subband),
        .op_in_range(op_in_range),
        .product_re0(product_re0),
        .product_im0(product_im0),
        .product_re1(product_re1),
        .product_im1(product_im1),
        .product_re2(product_re2),
        .product_im2(product_im2),
        .product_re3(product_re3),
        .product_im3(product_im3),
        .result_valid(result_valid),
        .result_subband(result_subband),
        .result_data(result_data)
    );

    jerez_output #(.SUBBAND(0)) output0 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .result_valid(result_valid),
        .result_subband(result_subband),
        .result_data(result_data),
        .out_data(out0_data),
        .out_valid(out0_valid),
        .out_ready(out0_ready),
        .taken(taken0)
    );

    jerez_output #(.SUBBAND(1)) output1 (
        .clk(clk),
        .scan_en(scan_en),
        .core_reset(core_reset),
        .result_valid(result_valid),
        .result_subband(result_subband),
        .result_data(result_data),
        .out_data(out1_data),
        .out_valid(out1_valid),
        .out_ready(out1_ready),
        .taken(taken1)
    );

    // First bin latency check
    reg [22:0] read_history;
    reg [11:0] port_history;

    always @(posedge clk) begin
        if (core_reset) begin
            read_history <= 23'd0;
            port_history <= 12'd0;
        end else begin
            read_history <= {read_history[21:0], bank_read != 2'd0};
            port_history <= {port_history[10:0], out0_valid | out1_valid};
        end
    end

    // A group read into an idle pipeline, with both port registers empty,
    // must show its first bin at a port within 12 edges, so the bin was in
    // the port register at most 11 cycles after the read. Only this check
    // reads the history registers, and synthesis drops them with it.
    always @(posedge clk) begin
        if (!core_reset && read_history[11] && (read_history[22:12] == 11'd0) && !port_history[11]) begin
            first_bin_latency: assert (out0_valid || out1_valid || (port_history[10:0] != 11'd0));
        end
    end

endmodule
