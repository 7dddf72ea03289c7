// ============================================================================
// top_egress_buffer.v : engine output stream buffer with bypass
// ============================================================================

module top_egress_buffer #(
    parameter WIDTH = 64
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              in_valid,
    input  [WIDTH-1:0] in_data,
    output reg         in_credit,

    output             head_valid,
    output [WIDTH-1:0] head_data,
    input              pop
);

    // ========================================================================
    // Boundary input register
    // ========================================================================

    reg             push_valid;
    reg [WIDTH-1:0] push_data;
    wire            input_clk;

    grout_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= in_valid;
        end
    end

    always @(posedge input_clk) begin
        push_data <= in_data;
    end

    // ========================================================================
    // Four entries
    // ========================================================================

    // The engine holds one credit per entry, so the buffer never overflows.
    // empty is a register and single comes from the count register, which
    // keeps the pointer arithmetic off the arbitration path.
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [2:0]       count;
    reg              empty;
    wire             single;
    wire             store;
    wire             take;
    wire [WIDTH-1:0] entry_value [0:3];

    assign single     = count == 3'd1;
    assign store      = push_valid & ~(pop & empty);
    assign take       = pop & ~empty;
    assign head_valid = push_valid | ~empty;
    assign head_data  = empty ? push_data : entry_value[read_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            empty         <= 1'b1;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (store && !take) begin
                count <= count + 3'd1;
            end else if (take && !store) begin
                count <= count - 3'd1;
            end
            empty <= ~store & (empty | (single & take));
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] SLOT = entry;

            wire             entry_clk;
            reg  [WIDTH-1:0] value;

            grout_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (store & (write_pointer == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= push_data;
            end

            assign entry_value[entry] = value;
        end
    endgenerate

    // ========================================================================
    // Credit back to the engine
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            in_credit <= 1'b0;
        end else begin
            in_credit <= pop;
        end
    end

endmodule
