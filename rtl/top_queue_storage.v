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
    // each see at most one of them, so each half has a single data mux. The
    // pointer sums and the single-entry flag are prepared from registers, so
    // that the late write and pop signals only select.
    reg  [ADDR_WIDTH:0]   write_pointer;
    reg  [ADDR_WIDTH:0]   read_pointer;
    reg                   empty_q;
    wire [ADDR_WIDTH:0]   write_plus_one;
    wire [ADDR_WIDTH:0]   write_plus_two;
    wire [ADDR_WIDTH:0]   read_plus_one;
    wire                  single;
    wire [ADDR_WIDTH-1:0] first_slot;
    wire [ADDR_WIDTH-1:0] second_slot;
    wire [WIDTH-1:0]      even_data;
    wire [WIDTH-1:0]      odd_data;

    assign write_plus_one = write_pointer + {{ADDR_WIDTH{1'b0}}, 1'b1};
    assign write_plus_two = write_pointer + {{(ADDR_WIDTH-1){1'b0}}, 2'd2};
    assign read_plus_one  = read_pointer + {{ADDR_WIDTH{1'b0}}, 1'b1};
    assign single         = write_pointer == read_plus_one;
    assign first_slot     = write_pointer[ADDR_WIDTH-1:0];
    assign second_slot    = write_plus_one[ADDR_WIDTH-1:0];
    assign even_data      = first_slot[0] ? second_data : first_data;
    assign odd_data       = first_slot[0] ? first_data : second_data;
    assign empty          = empty_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {(ADDR_WIDTH+1){1'b0}};
            read_pointer  <= {(ADDR_WIDTH+1){1'b0}};
            empty_q       <= 1'b1;
        end else begin
            if (second_valid) begin
                write_pointer <= write_plus_two;
            end else if (first_valid) begin
                write_pointer <= write_plus_one;
            end
            if (pop) begin
                read_pointer <= read_plus_one;
            end
            empty_q <= ~first_valid & (empty_q | (single & pop));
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
