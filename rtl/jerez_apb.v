// APB slave on pclk and the request side of the link to the core.
// Plain accesses finish without a wait state, so ready, read data and the
// error flag load from the setup phase and writes land one cycle later from
// the captured bus. UPDATE and COMMIT hold the bus until the core toggles its
// acknowledge back, and they fail at once while the core link is down.
module jerez_apb (
    input  wire         pclk,
    input  wire         apb_reset,
    input  wire         scan_en,

    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output reg  [31:0]  apb_rdata,
    output reg          apb_ready,
    output reg          apb_slverr,

    output reg          apb_alive,
    output wire         apb_echo,
    output reg          req_toggle,
    output reg          req_commit,
    output reg          req_swap,
    output reg  [5:0]   req_address,
    output reg  [39:0]  req_config,
    output wire [191:0] stage_word,
    output reg  [39:0]  published_config,
    output reg          select,

    input  wire         core_alive,
    input  wire         core_echo,
    input  wire         ack_toggle,
    input  wire         ack_error,
    input  wire         core_open,
    input  wire         core_active,
    input  wire         core_pending,
    input  wire         core_select
);

    localparam [3:0] ADDR_CTRL = 4'd0;
    localparam [3:0] ADDR_OFFSET = 4'd1;
    localparam [3:0] ADDR_RANGE0 = 4'd2;
    localparam [3:0] ADDR_RANGE1 = 4'd3;
    localparam [3:0] ADDR_UPDATE = 4'd4;
    localparam [3:0] ADDR_STATUS = 4'd5;
    localparam [3:0] ADDR_COEF = 4'd6;
    localparam [3:0] ADDR_COMMIT = 4'd7;

    reg unit_reset;

    always @(posedge pclk) begin
        unit_reset <= apb_reset;
    end

    // Status from the core
    wire core_alive_seen;
    wire echo_seen;
    wire ack_seen;
    wire open_seen;
    wire active_seen;
    wire pending_seen;
    wire select_seen;

    jerez_sync #(.STAGES(2)) sync_alive (.clk(pclk), .data_in(core_alive), .data_out(core_alive_seen));
    jerez_sync #(.STAGES(2)) sync_echo (.clk(pclk), .data_in(core_echo), .data_out(echo_seen));
    jerez_sync #(.STAGES(3)) sync_ack (.clk(pclk), .data_in(ack_toggle), .data_out(ack_seen));
    jerez_sync #(.STAGES(2)) sync_open (.clk(pclk), .data_in(core_open), .data_out(open_seen));
    jerez_sync #(.STAGES(2)) sync_active (.clk(pclk), .data_in(core_active), .data_out(active_seen));
    jerez_sync #(.STAGES(2)) sync_pending (.clk(pclk), .data_in(core_pending), .data_out(pending_seen));
    jerez_sync #(.STAGES(2)) sync_select (.clk(pclk), .data_in(core_select), .data_out(select_seen));

    assign apb_echo = core_alive_seen;

    // Link state
    reg link_open;

    wire link_next = apb_alive & echo_seen & core_alive_seen & (link_open | ~ack_seen);
    wire core_ready = link_open & open_seen;

    // Alive rises only once the core has echoed it back as low. A reset of
    // one cycle is then still seen by the core.
    always @(posedge pclk) begin
        if (unit_reset) begin
            apb_alive <= 1'b0;
        end else if (!echo_seen) begin
            apb_alive <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (unit_reset) begin
            link_open <= 1'b0;
        end else begin
            link_open <= link_next;
        end
    end

    // Setup phase decode
    reg busy;
    reg access;
    reg launch;
    reg waiting;

    wire start = apb_sel & ~busy;
    wire mapped = (apb_addr[11:6] == 6'd0);
    wire [3:0] index = apb_addr[5:2];
    wire is_request = apb_write & mapped & ((index == ADDR_UPDATE) | (index == ADDR_COMMIT));

    // Captured bus
    reg         write_held;
    reg         mapped_held;
    reg [3:0]   index_held;
    reg [31:0]  wdata_held;
    wire        capture_clock;

    jerez_clock_gate gate_capture (.clk(pclk), .enable(start), .test_enable(scan_en), .clk_gated(capture_clock));

    always @(posedge capture_clock) begin
        write_held <= apb_write;
        mapped_held <= mapped;
        index_held <= index;
        wdata_held <= apb_wdata;
    end

    wire write_access = access & write_held & mapped_held;

    // Configuration registers
    reg        enable0;
    reg        enable1;
    reg [6:0]  offset0;
    reg [6:0]  offset1;
    reg [5:0]  first0;
    reg [5:0]  last0;
    reg [5:0]  first1;
    reg [5:0]  last1;
    reg [5:0]  coef_address;
    wire       config_clock;

    wire config_write = write_access & ((index_held <= ADDR_RANGE1) | (index_held == ADDR_COEF));

    jerez_clock_gate gate_config (.clk(pclk), .enable(config_write | unit_reset), .test_enable(scan_en), .clk_gated(config_clock));

    always @(posedge config_clock) begin
        if (unit_reset) begin
            enable0 <= 1'b0;
            enable1 <= 1'b0;
        end else if (index_held == ADDR_CTRL) begin
            enable0 <= wdata_held[0];
            enable1 <= wdata_held[1];
        end
    end

    always @(posedge config_clock) begin
        if (unit_reset) begin
            offset0 <= 7'd0;
            offset1 <= 7'd0;
        end else if (index_held == ADDR_OFFSET) begin
            offset0 <= wdata_held[6:0];
            offset1 <= wdata_held[14:8];
        end
    end

    always @(posedge config_clock) begin
        if (unit_reset) begin
            first0 <= 6'd0;
            last0 <= 6'd63;
        end else if (index_held == ADDR_RANGE0) begin
            first0 <= wdata_held[5:0];
            last0 <= wdata_held[13:8];
        end
    end

    always @(posedge config_clock) begin
        if (unit_reset) begin
            first1 <= 6'd0;
            last1 <= 6'd63;
        end else if (index_held == ADDR_RANGE1) begin
            first1 <= wdata_held[5:0];
            last1 <= wdata_held[13:8];
        end
    end

    always @(posedge config_clock) begin
        if (unit_reset) begin
            coef_address <= 6'd0;
        end else if (index_held == ADDR_COEF) begin
            coef_address <= wdata_held[5:0];
        end
    end

    wire [39:0] current_config = {last1, first1, last0, first0, offset1, offset0, enable1, enable0};

    // Staging word
    genvar w;
    generate
        for (w = 0; w < 6; w = w + 1) begin : stage
            reg  [31:0] word;
            wire        word_clock;
            wire        word_write = write_access & (index_held == 4'd8 + w);

            jerez_clock_gate gate_word (.clk(pclk), .enable(word_write), .test_enable(scan_en), .clk_gated(word_clock));

            always @(posedge word_clock) begin
                word <= wdata_held;
            end

            assign stage_word[32*w+31:32*w] = word;
        end
    endgenerate

    // Held request data
    wire request_clock;

    jerez_clock_gate gate_request (.clk(pclk), .enable(launch), .test_enable(scan_en), .clk_gated(request_clock));

    always @(posedge request_clock) begin
        req_commit <= (index_held == ADDR_COMMIT);
        req_swap <= (index_held == ADDR_UPDATE) & wdata_held[1];
        req_address <= coef_address;
        req_config <= current_config;
    end

    // The core may clear its acknowledge while we wait. A lost link is
    // therefore checked before the toggles are compared.
    wire link_lost = waiting & ~core_alive_seen;
    wire answered = waiting & core_alive_seen & (ack_seen == req_toggle);
    wire accepted = answered & ~ack_error;

    always @(posedge pclk) begin
        if (unit_reset | ~core_alive_seen) begin
            req_toggle <= 1'b0;
        end else if (launch) begin
            req_toggle <= ~req_toggle;
        end
    end

    // Published configuration
    wire published_clock;

    jerez_clock_gate gate_published (.clk(pclk), .enable((accepted & ~req_commit) | unit_reset), .test_enable(scan_en), .clk_gated(published_clock));

    always @(posedge published_clock) begin
        if (unit_reset) begin
            published_config <= {6'd63, 6'd0, 6'd63, 6'd0, 7'd0, 7'd0, 1'b0, 1'b0};
        end else begin
            published_config <= req_config;
        end
    end

    // From the APB reset until the link is open again the bank select follows
    // the core, so a swap sent before the reset and applied after it is
    // still copied. The core then resumes with its own bank when it samples
    // this copy.
    reg select_follow;

    always @(posedge pclk) begin
        if (unit_reset) begin
            select_follow <= 1'b1;
        end else if (link_open) begin
            select_follow <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (unit_reset | select_follow) begin
            select <= select_seen;
        end else if (accepted & req_swap) begin
            select <= ~select;
        end
    end

    // Transfer control
    always @(posedge pclk) begin
        if (unit_reset) begin
            access <= 1'b0;
            launch <= 1'b0;
        end else begin
            access <= start;
            launch <= start & is_request & core_ready;
        end
    end

    always @(posedge pclk) begin
        if (unit_reset) begin
            waiting <= 1'b0;
        end else begin
            waiting <= launch | (waiting & ~link_lost & ~answered);
        end
    end

    always @(posedge pclk) begin
        if (unit_reset) begin
            busy <= 1'b0;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else if (apb_ready) begin
            busy <= 1'b0;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            apb_ready <= ~is_request | ~core_ready;
            apb_slverr <= is_request & ~core_ready;
        end else begin
            apb_ready <= link_lost | answered;
            apb_slverr <= link_lost | (answered & ack_error);
        end
    end

    // Read data
    reg  [31:0] read_value;
    wire        read_clock;

    always @(*) begin
        case (index)
            ADDR_CTRL: read_value = {30'd0, enable1, enable0};
            ADDR_OFFSET: read_value = {17'd0, offset1, 1'b0, offset0};
            ADDR_RANGE0: read_value = {18'd0, last0, 2'd0, first0};
            ADDR_RANGE1: read_value = {18'd0, last1, 2'd0, first1};
            ADDR_STATUS: read_value = {28'd0, select, core_ready, pending_seen, active_seen};
            ADDR_COEF: read_value = {26'd0, coef_address};
            4'd8: read_value = stage_word[31:0];
            4'd9: read_value = stage_word[63:32];
            4'd10: read_value = stage_word[95:64];
            4'd11: read_value = stage_word[127:96];
            4'd12: read_value = stage_word[159:128];
            4'd13: read_value = stage_word[191:160];
            default: read_value = 32'd0;
        endcase
    end

    jerez_clock_gate gate_read (.clk(pclk), .enable(start & ~apb_write), .test_enable(scan_en), .clk_gated(read_clock));

    always @(posedge read_clock) begin
        apb_rdata <= mapped ? read_value : 32'd0;
    end

endmodule
