// ============================================================================
// top_queue_storage.v : FIFO storage with two writes per cycle
// ============================================================================

module top_queue_storage #(
    parameter WIDTH      = 18,
    parameter ADDR_WIDTH = 5
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // second_valid is only set together with first_valid
    input              first_valid,
    input  [WIDTH-1:0] first_data,
    input              second_valid,
    input  [WIDTH-1:0] second_data,

    input              pop,
    output [WIDTH-1:0] head_data,
    output             empty
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    // ========================================================================
    // Pointers
    // ========================================================================

    // The second write lands one entry after the first. Even and odd entries
    // each see at most one of them, so each half has a single data mux.
    reg  [ADDR_WIDTH:0]   write_pointer;
    reg  [ADDR_WIDTH:0]   read_pointer;
    wire [ADDR_WIDTH-1:0] first_slot;
    wire [ADDR_WIDTH-1:0] second_slot;
    wire [1:0]            write_count;
    wire [WIDTH-1:0]      even_data;
    wire [WIDTH-1:0]      odd_data;

    assign first_slot  = write_pointer[ADDR_WIDTH-1:0];
    assign second_slot = first_slot + 1'b1;
    assign write_count = {1'b0, first_valid} + {1'b0, second_valid};
    assign even_data   = first_slot[0] ? second_data : first_data;
    assign odd_data    = first_slot[0] ? first_data : second_data;
    assign empty       = write_pointer == read_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {(ADDR_WIDTH+1){1'b0}};
            read_pointer  <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            write_pointer <= write_pointer + {{(ADDR_WIDTH-1){1'b0}}, write_count};
            read_pointer  <= read_pointer + {{ADDR_WIDTH{1'b0}}, pop};
        end
    end

    // ========================================================================
    // Entries
    // ========================================================================

    wire [WIDTH-1:0] entry_value [0:DEPTH-1];

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [ADDR_WIDTH-1:0] SLOT = entry;

            wire             write_entry;
            wire             entry_clk;
            reg  [WIDTH-1:0] value;

            assign write_entry = (first_valid & (first_slot == SLOT))
                               | (second_valid & (second_slot == SLOT));

            grout_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (write_entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= SLOT[0] ? odd_data : even_data;
            end

            assign entry_value[entry] = value;
        end
    endgenerate

    assign head_data = entry_value[read_pointer[ADDR_WIDTH-1:0]];

endmodule
