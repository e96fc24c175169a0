// Input stream into the ring. Sample j of a block goes to word j mod 64 of the block's half, in bits 23:0 for
// j < 64 and bits 55:32 otherwise, one cycle after it is captured at the pin. A half is claimed by the first
// sample of a block and freed when the FFT begins pass 2 over it. in_ready is a register, so it is computed for the
// worst case in which the transfer of the current cycle, not yet visible, also takes place.
module jerez_ingest (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire [23:0] in_data,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [39:0] cfg_desc,
    output wire        ring_ready,
    input  wire        ring_take,
    input  wire        ring_release,
    input  wire        ring_read_clk,
    input  wire        ring_read_enable,
    input  wire [6:0]  ring_read_address,
    output wire [63:0] ring_read_data
);

    reg unit_reset;
    reg ready_seen;
    reg valid_seen;
    reg [23:0] sample;
    reg [6:0] write_index;
    reg write_half;
    reg [1:0] halves_claimed;
    reg [1:0] blocks_complete;
    wire clk_capture;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    // Pin capture
    // The capture clock also runs the cycle after in_ready falls, so that ready_seen clears behind the last transfer.
    wire capture_enable = in_ready | ready_seen | unit_reset;

    jerez_clock_gate gate_capture (
        .clk(clk),
        .enable(capture_enable),
        .test_enable(scan_en),
        .clk_gated(clk_capture)
    );

    always @(posedge clk_capture) begin
        if (unit_reset) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= in_ready;
        end
    end

    always @(posedge clk_capture) begin
        valid_seen <= in_valid;
        sample <= in_data;
    end

    // Ring write
    // The macro write clock has its own gate, so an idle stream with in_ready high does not clock the ring.
    wire accept = valid_seen & ready_seen;
    wire block_first = (write_index == 7'd0);
    wire block_last = (write_index == 7'd127);
    wire clk_write;

    jerez_clock_gate gate_write (
        .clk(clk),
        .enable(accept | unit_reset),
        .test_enable(scan_en),
        .clk_gated(clk_write)
    );

    jerez_ring_ram ring (
        .read_clk(ring_read_clk),
        .read_enable(ring_read_enable),
        .read_address(ring_read_address),
        .read_data(ring_read_data),
        .write_clk(clk_write),
        .write_enable(accept),
        .write_address({write_half, write_index[5:0]}),
        .write_data({8'd0, sample, 8'd0, sample}),
        .write_mask({{8'd0, {24{write_index[6]}}}, {8'd0, {24{~write_index[6]}}}})
    );

    // Ring occupancy
    wire claim = accept & block_first;
    wire finish = accept & block_last;
    wire [6:0] next_index = write_index + {6'd0, accept};
    wire [1:0] next_claimed = halves_claimed + {1'b0, claim} - {1'b0, ring_release};

    always @(posedge clk) begin
        if (unit_reset) begin
            write_index <= 7'd0;
            write_half <= 1'b0;
            halves_claimed <= 2'd0;
            blocks_complete <= 2'd0;
        end else begin
            write_index <= next_index;
            write_half <= write_half ^ finish;
            halves_claimed <= next_claimed;
            blocks_complete <= blocks_complete + {1'b0, finish} - {1'b0, ring_take};
        end
    end

    assign ring_ready = (blocks_complete != 2'd0);

    // Ready
    // A sample that opens a block needs a free half. It is the next one when the count has just wrapped, or the
    // one after when the last sample of a block may be crossing the pin in this cycle.
    wire ring_full = (next_claimed == 2'd2);
    wire opens_now = (next_index == 7'd0);
    wire opens_next = in_ready & (next_index == 7'd127);
    wire enabled = cfg_desc[0] | cfg_desc[1];

    always @(posedge clk) begin
        if (unit_reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= enabled & ~core_reset & ~(ring_full & (opens_now | opens_next));
        end
    end

endmodule
