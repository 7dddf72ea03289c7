// ============================================================================
// top_release_queue.v : release queue with an empty-queue bypass
// ============================================================================

module top_release_queue (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         lane0_release,
    input  [63:0] lane0_message,
    input         lane1_release,
    input  [63:0] lane1_message,

    input         admit_enable,
    output        admit_valid,
    output [6:0]  admit_tile,
    output [7:0]  admit_tag,
    output        waiting
);

    // ========================================================================
    // Candidates in arrival order
    // ========================================================================

    // An entry is {tile, tag}
    wire [14:0] lane0_entry;
    wire [14:0] lane1_entry;
    wire        first_lane_valid;
    wire [14:0] first_lane;
    wire        second_lane_valid;

    assign lane0_entry       = {lane0_message[61:55], lane0_message[39:32]};
    assign lane1_entry       = {lane1_message[61:55], lane1_message[39:32]};
    assign first_lane_valid  = lane0_release | lane1_release;
    assign first_lane        = lane0_release ? lane0_entry : lane1_entry;
    assign second_lane_valid = lane0_release & lane1_release;

    // ========================================================================
    // Admission
    // ========================================================================

    // The head register holds the oldest waiting release, so the admission
    // path never goes through the storage read mux. A lane release is only
    // admitted directly while nothing waits.
    reg         head_valid;
    reg  [14:0] head;
    wire        storage_empty;
    wire [14:0] admit_entry;

    assign admit_valid = admit_enable & (head_valid | (first_lane_valid & storage_empty));
    assign admit_entry = head_valid ? head : first_lane;
    assign admit_tile  = admit_entry[14:8];
    assign admit_tag   = admit_entry[7:0];
    assign waiting     = head_valid | ~storage_empty;

    // ========================================================================
    // Storage behind the head
    // ========================================================================

    // The head refills from storage_read, a register of the storage entry at
    // the read pointer. It is valid once neither the pointer nor that entry
    // changed at the last edge, so a refill right after another one waits a
    // cycle. Releases wait here only for a free context, so the bubble costs
    // no throughput that matters.
    reg  [14:0] storage_read;
    reg         storage_settled;
    wire [14:0] storage_head;
    wire        refill;
    wire        storage_pop;
    wire        push_nothing;
    wire        push_second_only;
    wire        push_first_valid;
    wire [14:0] push_first;
    wire        push_second_valid;

    assign refill            = ~storage_empty & storage_settled & (~head_valid | admit_valid);
    assign storage_pop       = refill;
    assign push_nothing      = ~head_valid & storage_empty & admit_valid;
    assign push_second_only  = storage_empty & (head_valid ? admit_valid : ~admit_valid);
    assign push_first_valid  = push_nothing ? 1'b0
                             : push_second_only ? second_lane_valid
                             : first_lane_valid;
    assign push_first        = push_second_only ? lane1_entry : first_lane;
    assign push_second_valid = ~push_nothing & ~push_second_only & second_lane_valid;

    top_queue_storage #(
        .WIDTH      (15),
        .ADDR_WIDTH (7)
    ) u_storage (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .first_valid  (push_first_valid),
        .first_data   (push_first),
        .second_valid (push_second_valid),
        .second_data  (lane1_entry),
        .pop          (storage_pop),
        .head_data    (storage_head),
        .empty        (storage_empty)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            storage_settled <= 1'b0;
        end else begin
            storage_settled <= ~storage_pop & ~(storage_empty & push_first_valid);
        end
    end

    always @(posedge clk) begin
        storage_read <= storage_head;
    end

    // ========================================================================
    // Head register
    // ========================================================================

    reg        head_valid_next;
    reg [14:0] head_next;
    reg        head_load;

    always @(*) begin
        head_load       = 1'b1;
        head_valid_next = head_valid;
        head_next       = head;
        if (!storage_empty) begin
            if (head_valid && !admit_valid) begin
                head_load       = 1'b0;
            end else begin
                head_valid_next = storage_settled;
                head_next       = storage_read;
            end
        end else if (head_valid) begin
            if (admit_valid) begin
                head_valid_next = first_lane_valid;
                head_next       = first_lane;
            end else begin
                head_load       = 1'b0;
            end
        end else if (admit_valid) begin
            head_valid_next = second_lane_valid;
            head_next       = lane1_entry;
        end else begin
            head_valid_next = first_lane_valid;
            head_next       = first_lane;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head <= head_next;
        end
    end

endmodule
