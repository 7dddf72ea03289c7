// ============================================================================
// engine_line_finder.v : dirty lines of one bank to sharer operations
// ============================================================================

module engine_line_finder (
    input            clk,
    input            rst_n,
    input            scan_en,

    input            dirty_valid,
    input      [3:0] dirty_word,
    input     [63:0] dirty_data,
    input            sreq_credit,

    input     [15:0] policy,
    input      [4:0] walk_context,
    input      [1:0] walk_epoch,
    input      [1:0] vectors_done,

    output           word_done,
    output           vectors_idle,

    output reg       sreq_valid,
    output reg [9:0] sreq_index,
    output reg [1:0] sreq_epoch,
    output reg       sreq_clear,
    output reg [4:0] sreq_context
);

    localparam [2:0] VECTOR_LIMIT = 3'd4;

    // =========================================================================
    // Input registers
    // =========================================================================

    reg        dirty_valid_q;
    reg [3:0]  dirty_word_q;
    reg [63:0] dirty_data_q;
    reg        sreq_credit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            dirty_valid_q <= 1'b0;
            sreq_credit_q <= 1'b0;
        end else begin
            dirty_valid_q <= dirty_valid;
            sreq_credit_q <= sreq_credit;
        end
    end

    always @(posedge clk) begin
        dirty_word_q <= dirty_word;
        dirty_data_q <= dirty_data;
    end

    // =========================================================================
    // Current word and its source
    // =========================================================================

    reg        current_valid;
    reg [3:0]  current_word;
    reg [63:0] current_bits;

    wire        source_valid = current_valid | dirty_valid_q;
    wire [3:0]  source_word  = current_valid ? current_word : dirty_word_q;
    wire [63:0] source_bits  = current_valid ? current_bits : dirty_data_q;

    wire        found;
    wire        multiple;
    wire [5:0]  line_bit;
    wire [63:0] rest;

    engine_find_first #(
        .WIDTH       (64),
        .INDEX_WIDTH (6)
    ) u_find (
        .vector   (source_bits),
        .found    (found),
        .multiple (multiple),
        .index    (line_bit),
        .rest     (rest)
    );

    // =========================================================================
    // Credits and expander room
    // =========================================================================

    reg [2:0] credits;
    reg [2:0] vectors_reserved;

    wire issue = source_valid & found & ((credits != 3'd0) | sreq_credit_q) & (vectors_reserved != VECTOR_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end else begin
            credits <= credits + {2'b00, sreq_credit_q} - {2'b00, issue};
        end
    end

    // Reserved from the issue until the expander has finished the vector
    always @(posedge clk) begin
        if (!rst_n) begin
            vectors_reserved <= 3'd0;
        end else begin
            vectors_reserved <= vectors_reserved + {2'b00, issue} - {1'b0, vectors_done};
        end
    end

    assign vectors_idle = (vectors_reserved == 3'd0);

    // A word without a set bit is finished at once
    wire finish = source_valid & (~found | (issue & ~multiple));

    assign word_done = finish;

    // =========================================================================
    // Word queue
    // =========================================================================

    // The walker reserves a word for every read, so the current word and
    // three queued words hold every read in flight.

    wire [203:0] queue_entries;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_count;

    wire         queue_empty = (queue_count == 2'd0);
    wire         queue_pop   = current_valid & finish & ~queue_empty;
    wire         queue_push  = dirty_valid_q & current_valid & ~(finish & queue_empty);
    wire [67:0]  head_entry  = (queue_head == 2'd2) ? queue_entries[203:136] :
                               (queue_head == 2'd1) ? queue_entries[135:68] :
                                                      queue_entries[67:0];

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

            reg [67:0] entry;

            always @(posedge entry_clk) begin
                entry <= {dirty_word_q, dirty_data_q};
            end

            assign queue_entries[68*slot +: 68] = entry;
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
    // Current word update
    // =========================================================================

    reg        current_valid_next;
    reg [3:0]  current_word_next;
    reg [63:0] current_bits_next;

    always @* begin
        current_valid_next = current_valid;
        current_word_next  = source_word;
        current_bits_next  = rest;
        if (finish) begin
            if (current_valid & ~queue_empty) begin
                current_word_next = head_entry[67:64];
                current_bits_next = head_entry[63:0];
            end else if (current_valid & dirty_valid_q) begin
                current_word_next = dirty_word_q;
                current_bits_next = dirty_data_q;
            end else begin
                current_valid_next = 1'b0;
            end
        end else if (source_valid) begin
            current_valid_next = 1'b1;
            if (!issue) begin
                current_bits_next = source_bits;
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
        .enable      (source_valid),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        current_word <= current_word_next;
        current_bits <= current_bits_next;
    end

    // =========================================================================
    // Sharer operation
    // =========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            sreq_valid <= 1'b0;
        end else begin
            sreq_valid <= issue;
        end
    end

    wire request_clk;

    grout_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    // The policy bit is sampled here, once per line
    always @(posedge request_clk) begin
        sreq_index   <= {source_word, line_bit};
        sreq_epoch   <= walk_epoch;
        sreq_clear   <= ~policy[source_word];
        sreq_context <= walk_context;
    end

endmodule
