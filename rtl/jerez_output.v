// Output stream of one sub-band: a 16-entry FIFO in front of the port register.
// A result goes straight into the port register when the FIFO is empty and the register is free
// or being taken this cycle, and into the FIFO otherwise. The ready pin drives the register load
// and the FIFO read without a flop in between, and taken is its registered copy for the credits.
module jerez_output #(
    parameter SUBBAND = 0
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_reset,
    input  wire        result_valid,
    input  wire        result_subband,
    input  wire [31:0] result_data,
    output reg  [31:0] out_data,
    output reg         out_valid,
    input  wire        out_ready,
    output reg         taken
);

    reg unit_reset;
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    wire [31:0] entry [0:15];

    wire push = result_valid & (result_subband == SUBBAND);
    wire fifo_empty = (write_pointer == read_pointer);
    wire port_free = ~out_valid | out_ready;
    wire load_direct = push & fifo_empty & port_free;
    wire load_fifo = ~fifo_empty & port_free;
    wire write_fifo = push & ~load_direct;
    wire port_load = load_direct | load_fifo;
    wire [31:0] head = entry[read_pointer[3:0]];

    wire control_enable = push | out_valid | ~fifo_empty | taken | unit_reset;
    wire clk_control;

    always @(posedge clk) begin
        unit_reset <= core_reset;
    end

    jerez_clock_gate gate_control (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .clk_gated(clk_control)
    );

    // Pointers and handshake
    always @(posedge clk_control) begin
        if (unit_reset) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            taken <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {4'd0, write_fifo};
            read_pointer <= read_pointer + {4'd0, load_fifo};
            taken <= out_valid & out_ready;
        end
    end

    // The port valid also clears on core_reset itself. The port then stops offering bins one
    // cycle before the unit reset reaches the other control registers.
    always @(posedge clk_control) begin
        if (core_reset | unit_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= port_load | ~port_free;
        end
    end

    // Port register
    always @(posedge clk_control) begin
        if (port_load) begin
            out_data <= load_direct ? result_data : head;
        end
    end

    // The scheduler's credits must keep the FIFO from overflowing
    wire [4:0] fill = write_pointer - read_pointer;

    always @(posedge clk) begin
        if (!unit_reset && write_fifo)
            assert (fill != 5'd16);
    end

    // FIFO entries, one clock gate each
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : word
            wire write_enable = (write_fifo & (write_pointer[3:0] == i)) | unit_reset;
            wire clk_word;

            jerez_clock_gate gate_word (
                .clk(clk),
                .enable(write_enable),
                .test_enable(scan_en),
                .clk_gated(clk_word)
            );

            reg [31:0] value;

            always @(posedge clk_word) begin
                value <= result_data;
            end

            assign entry[i] = value;
        end
    endgenerate

endmodule
