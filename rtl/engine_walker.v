// ============================================================================
// engine_walker.v : dirty-word walk of one epoch at a time
// ============================================================================

module engine_walker (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             push_valid,
    input      [4:0]  push_context,
    input      [1:0]  push_epoch,
    input      [63:0] push_summary,

    input      [3:0]  word_done,
    input      [3:0]  vectors_idle,

    output reg [3:0]  walk_valid,
    output reg [7:0]  walk_epoch,
    output reg [15:0] walk_word,

    output reg [4:0]  current_context,
    output reg [1:0]  current_epoch,
    output            walk_end,

    output reg        epoch_free,
    output reg [1:0]  epoch_free_id
);

    localparam [2:0] WORD_LIMIT = 3'd4;

    // =========================================================================
    // Walk queue
    // =========================================================================

    // Three entries cover every closed epoch, because one of the four
    // epochs is always open.

    wire [212:0] queue_entries;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_count;

    reg          active;

    wire         queue_empty = (queue_count == 2'd0);
    wire         start       = ~active & (~queue_empty | push_valid);
    wire         bypass      = start & queue_empty;
    wire         queue_push  = push_valid & ~bypass;
    wire         queue_pop   = start & ~queue_empty;

    wire [70:0]  push_entry  = {push_context, push_epoch, push_summary};
    wire [70:0]  head_entry  = (queue_head == 2'd2) ? queue_entries[212:142] :
                               (queue_head == 2'd1) ? queue_entries[141:71] :
                                                      queue_entries[70:0];
    wire [70:0]  start_entry = queue_empty ? push_entry : head_entry;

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

            reg [70:0] entry;

            always @(posedge entry_clk) begin
                entry <= push_entry;
            end

            assign queue_entries[71*slot +: 71] = entry;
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
    // Touched-word summary
    // =========================================================================

    reg  [63:0] remaining;

    wire [63:0] source  = active ? remaining : (start ? start_entry[63:0] : 64'd0);

    reg  [2:0]  words_reserved [0:3];
    wire [3:0]  issue;
    wire [15:0] issue_word;
    wire [63:0] remaining_next;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_slice
            wire        found;
            wire [15:0] rest;

            /* verilator lint_off PINCONNECTEMPTY */
            engine_find_first #(
                .WIDTH       (16),
                .INDEX_WIDTH (4)
            ) u_find (
                .vector   (source[16*bank +: 16]),
                .found    (found),
                .multiple (),
                .index    (issue_word[4*bank +: 4]),
                .rest     (rest)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            assign issue[bank] = found & (words_reserved[bank] != WORD_LIMIT);
            assign remaining_next[16*bank +: 16] = issue[bank] ? rest : source[16*bank +: 16];

            // Reads in flight plus words held by the line finder
            always @(posedge clk) begin
                if (!rst_n) begin
                    words_reserved[bank] <= 3'd0;
                end else begin
                    words_reserved[bank] <= words_reserved[bank] + {2'b00, issue[bank]} - {2'b00, word_done[bank]};
                end
            end
        end
    endgenerate

    wire remaining_clk;

    grout_clock_gate u_gate_remaining (
        .clk         (clk),
        .enable      (active | start),
        .test_enable (scan_en),
        .gated_clk   (remaining_clk)
    );

    always @(posedge remaining_clk) begin
        remaining <= remaining_next;
    end

    // =========================================================================
    // Walk state
    // =========================================================================

    wire words_idle = (words_reserved[0] == 3'd0) & (words_reserved[1] == 3'd0) &
                      (words_reserved[2] == 3'd0) & (words_reserved[3] == 3'd0);

    assign walk_end = active & (remaining == 64'd0) & words_idle & (&vectors_idle);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= start | (active & ~walk_end);
        end
    end

    always @(posedge clk) begin
        if (start) begin
            current_context <= start_entry[70:66];
            current_epoch   <= start_entry[65:64];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_free <= 1'b0;
        end else begin
            epoch_free <= walk_end;
        end
    end

    always @(posedge clk) begin
        if (walk_end) begin
            epoch_free_id <= current_epoch;
        end
    end

    // =========================================================================
    // Dirty-word reads
    // =========================================================================

    wire [1:0] read_epoch = active ? current_epoch : start_entry[65:64];

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= 4'd0;
        end else begin
            walk_valid <= issue;
        end
    end

    always @(posedge clk) begin
        walk_epoch <= {4{read_epoch}};
        walk_word  <= issue_word;
    end

endmodule
