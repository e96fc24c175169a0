// Core side of the APB link on clk.
// A request toggle from the APB side is acted on only while the link is open.
// Its held data is captured, the commit or update is applied one cycle later
// and the acknowledge toggle returns with an error bit. When the link opens,
// the core takes the published configuration, and after its own reset also
// the selected coefficient bank.
module jerez_handshake (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         apb_alive,
    input  wire         apb_echo,
    input  wire         req_toggle,
    input  wire         req_commit,
    input  wire         req_swap,
    input  wire [5:0]   req_address,
    input  wire [39:0]  req_config,
    input  wire [191:0] stage_word,
    input  wire [39:0]  published_config,
    input  wire         select,

    output reg          core_alive,
    output wire         core_echo,
    output reg          ack_toggle,
    output reg          ack_error,
    output reg          core_open,
    output reg          status_active,
    output reg          status_pending,
    output reg          status_select,

    output reg  [39:0]  cfg_desc,
    output wire         swap_request,
    output wire         commit_valid,
    output reg  [5:0]   commit_addr,
    output reg  [191:0] commit_data,
    output reg          open_load,
    output reg          open_select,

    input  wire         next_select,
    input  wire         active_bank,
    input  wire         swap_pending
);

    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    // Views of the APB side
    wire apb_alive_seen;
    wire echo_seen;
    wire req_seen;

    jerez_sync #(.STAGES(2)) sync_alive (.clk(clk), .data_in(apb_alive), .data_out(apb_alive_seen));
    jerez_sync #(.STAGES(2)) sync_echo (.clk(clk), .data_in(apb_echo), .data_out(echo_seen));
    jerez_sync #(.STAGES(3)) sync_req (.clk(clk), .data_in(req_toggle), .data_out(req_seen));

    assign core_echo = apb_alive_seen;

    // Link state
    reg fresh;
    reg opened;

    wire open_next = core_alive & echo_seen & apb_alive_seen & (core_open | ~req_seen);
    wire opening = open_next & ~core_open;

    always @(posedge clk) begin
        if (unit_reset) begin
            core_alive <= 1'b0;
        end else if (!echo_seen) begin
            core_alive <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (unit_reset) begin
            core_open <= 1'b0;
            opened <= 1'b0;
            open_load <= 1'b0;
        end else begin
            core_open <= open_next;
            opened <= opening;
            open_load <= opening & fresh;
        end
    end

    // Only a core reset reloads the bank select. After an APB reset alone the
    // select copy already equals ours, and loading the active bank then
    // could switch banks in the middle of a block.
    always @(posedge clk) begin
        if (unit_reset) begin
            fresh <= 1'b1;
        end else if (opening) begin
            fresh <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (opening) begin
            open_select <= select;
        end
    end

    // Request capture
    reg  take;
    reg  take_commit;
    reg  take_swap;
    wire capture_clock;

    // The toggle passes one more flop than alive, and pending also needs the unregistered view of alive, so a
    // toggle cleared at the edge where alive falls can't be taken even when alive is captured one edge after it.
    // The constraints bound the skew between the two bits below one core period.
    wire pending = core_open & apb_alive_seen & (req_seen ^ ack_toggle) & ~take;

    always @(posedge clk) begin
        if (unit_reset) begin
            take <= 1'b0;
        end else begin
            take <= pending;
        end
    end

    jerez_clock_gate gate_capture (.clk(clk), .enable(pending), .test_enable(scan_en), .clk_gated(capture_clock));

    always @(posedge capture_clock) begin
        take_commit <= req_commit;
        take_swap <= req_swap;
        commit_addr <= req_address;
        commit_data <= stage_word;
    end

    // Apply and acknowledge
    wire refused = swap_pending & (take_commit | take_swap);
    wire apply_update = take & ~take_commit & ~refused;

    assign commit_valid = take & take_commit & ~refused;
    assign swap_request = apply_update & take_swap;

    always @(posedge clk) begin
        if (unit_reset | ~apb_alive_seen) begin
            ack_toggle <= 1'b0;
        end else if (take) begin
            ack_toggle <= ~ack_toggle;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            ack_error <= refused;
        end
    end

    // Core configuration
    wire config_clock;

    jerez_clock_gate gate_config (.clk(clk), .enable(unit_reset | opened | apply_update), .test_enable(scan_en), .clk_gated(config_clock));

    always @(posedge config_clock) begin
        if (unit_reset) begin
            cfg_desc <= {6'd63, 6'd0, 6'd63, 6'd0, 7'd0, 7'd0, 1'b0, 1'b0};
        end else if (opened) begin
            cfg_desc <= published_config;
        end else if (apply_update) begin
            cfg_desc <= req_config;
        end
    end

    // Status toward the APB side
    always @(posedge clk) begin
        status_active <= active_bank;
        status_pending <= swap_pending;
        status_select <= next_select;
    end

endmodule
