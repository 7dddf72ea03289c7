// ============================================================================
// engine_contexts.v : release context ring and states
// ============================================================================

module engine_contexts #(
    parameter RELEASE_CONTEXTS = 16
) (
    input                           clk,
    input                           rst_n,
    input                           scan_en,

    input                           rel_valid,
    input                           rel_bind,
    input                           rel_bound,
    input  [6:0]                    rel_tile,
    input  [7:0]                    rel_tag,

    input                           walk_end,
    input  [4:0]                    walk_end_context,
    input                           complete,
    input  [4:0]                    complete_context,

    output                          push_valid,
    output [4:0]                    push_context,
    output [RELEASE_CONTEXTS-1:0]   walk_done,
    output [7*RELEASE_CONTEXTS-1:0] tiles,
    output [8*RELEASE_CONTEXTS-1:0] tags
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] WAITING = 2'd1;
    localparam [1:0] BOUND   = 2'd2;
    localparam [1:0] DONE    = 2'd3;

    localparam integer LAST = RELEASE_CONTEXTS - 1;

    // =========================================================================
    // Admission and bind
    // =========================================================================

    wire new_release = rel_valid & ~rel_bind;
    wire epoch_bind  = rel_valid & rel_bind;

    reg  [4:0] allocate_pointer;
    reg  [4:0] wait_head;

    wire [RELEASE_CONTEXTS-1:0] waiting;
    wire                        any_waiting = |waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            allocate_pointer <= 5'd0;
        end else if (new_release) begin
            allocate_pointer <= (allocate_pointer == LAST[4:0]) ? 5'd0 : allocate_pointer + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_head <= 5'd0;
        end else if (new_release & ~rel_bound & ~any_waiting) begin
            wait_head <= allocate_pointer;
        end
    end

    // A bind with nothing waiting has no walk to start
    assign push_valid   = (new_release & rel_bound) | (epoch_bind & any_waiting);
    assign push_context = epoch_bind ? wait_head : allocate_pointer;

    // =========================================================================
    // Context entries
    // =========================================================================

    genvar context_number;

    generate
        for (context_number = 0; context_number < RELEASE_CONTEXTS; context_number = context_number + 1) begin : entry

            reg [1:0] state;
            reg [6:0] tile;
            reg [7:0] tag;

            wire allocate = new_release & (allocate_pointer == context_number);

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= FREE;
                end else if (allocate) begin
                    state <= rel_bound ? BOUND : WAITING;
                end else if (epoch_bind & (state == WAITING)) begin
                    state <= (wait_head == context_number) ? BOUND : DONE;
                end else if (walk_end & (walk_end_context == context_number)) begin
                    state <= DONE;
                end else if (complete & (complete_context == context_number)) begin
                    state <= FREE;
                end
            end

            wire fields_clk;

            grout_clock_gate u_gate_fields (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            always @(posedge fields_clk) begin
                tile <= rel_tile;
                tag  <= rel_tag;
            end

            assign waiting[context_number]        = (state == WAITING);
            assign walk_done[context_number]      = (state == DONE);
            assign tiles[7*context_number +: 7]   = tile;
            assign tags[8*context_number +: 8]    = tag;
        end
    endgenerate

endmodule
