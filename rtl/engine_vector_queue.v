// ============================================================================
// engine_vector_queue.v : sharer vectors of one bank awaiting expansion
// ============================================================================

module engine_vector_queue (
    input            clk,
    input            rst_n,
    input            scan_en,

    input            sresp_valid,
    input      [9:0] sresp_index,
    input            sresp_clear,
    input      [4:0] sresp_context,
    input    [127:0] sresp_vector,

    input            selected,
    input            emit_one,
    input            emit_two,

    output           eligible,
    output     [6:0] first_index,
    output           second_valid,
    output     [6:0] second_index,
    output     [9:0] line_index,
    output           line_clear,
    output     [4:0] line_context,
    output           finish,
    output     [1:0] vectors_done
);

    // =========================================================================
    // Input registers
    // =========================================================================

    reg         response_valid;
    reg [9:0]   response_index;
    reg         response_clear;
    reg [4:0]   response_context;
    reg [127:0] response_vector;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= sresp_valid;
        end
    end

    always @(posedge clk) begin
        response_index   <= sresp_index;
        response_clear   <= sresp_clear;
        response_context <= sresp_context;
        response_vector  <= sresp_vector;
    end

    // A vector with no sharer is dropped here and never queued
    wire         response_live  = response_valid & (|response_vector);
    wire         response_empty = response_valid & ~(|response_vector);
    wire [143:0] response_entry = {response_index, response_clear, response_context, response_vector};

    // =========================================================================
    // Current vector and its source
    // =========================================================================

    reg          current_valid;
    reg  [143:0] current_entry;

    wire [143:0] source = current_valid ? current_entry : response_entry;

    assign eligible     = current_valid | response_live;
    assign line_index   = source[143:134];
    assign line_clear   = source[133];
    assign line_context = source[132:128];

    wire         more;
    wire [127:0] rest_one;
    wire [127:0] rest_two;

    // A live source always has a first sharer
    /* verilator lint_off PINCONNECTEMPTY */
    engine_find_two u_find (
        .vector       (source[127:0]),
        .first_valid  (),
        .first_index  (first_index),
        .second_valid (second_valid),
        .second_index (second_index),
        .more         (more),
        .rest_one     (rest_one),
        .rest_two     (rest_two)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire used = selected & emit_one;

    // The expander only takes the second packet when second_valid is set
    assign finish = used & (~second_valid | (emit_two & ~more));

    assign vectors_done = {1'b0, finish} + {1'b0, response_empty};

    // =========================================================================
    // Vector queue
    // =========================================================================

    // Three queued vectors and the current one cover the line finder's
    // reservation of four, so a response always finds room.

    wire [431:0] queue_entries;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_count;

    wire         queue_empty = (queue_count == 2'd0);
    wire         queue_pop   = current_valid & finish & ~queue_empty;
    wire         queue_push  = response_live & current_valid & ~(finish & queue_empty);
    wire [143:0] head_entry  = queue_entries[144*queue_head +: 144];

    genvar slot;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : queue_slot
            wire entry_clk;

            grout_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (queue_push & (queue_tail == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [143:0] entry;

            always @(posedge entry_clk) begin
                entry <= response_entry;
            end

            assign queue_entries[144*slot +: 144] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    // =========================================================================
    // Current vector update
    // =========================================================================

    reg         current_valid_next;
    reg [143:0] current_entry_next;

    always @* begin
        current_valid_next = current_valid;
        current_entry_next = source;
        if (finish) begin
            if (current_valid & ~queue_empty) begin
                current_entry_next = head_entry;
            end else if (current_valid & response_live) begin
                current_entry_next = response_entry;
            end else begin
                current_valid_next = 1'b0;
            end
        end else if (eligible) begin
            current_valid_next = 1'b1;
            if (emit_two & selected) begin
                current_entry_next[127:0] = rest_two;
            end else if (used) begin
                current_entry_next[127:0] = rest_one;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else begin
            current_valid <= current_valid_next;
        end
    end

    wire current_clk;

    grout_clock_gate u_gate_current (
        .clk         (clk),
        .enable      (eligible),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        current_entry <= current_entry_next;
    end

endmodule
