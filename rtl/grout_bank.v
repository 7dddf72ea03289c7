// ============================================================================
// grout_bank.v : directory bank partition
// ============================================================================

module grout_bank (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          scan_mode,
    input  [1:0]   scan_in,
    output [1:0]   scan_out,

    input          mark_valid,
    input  [1:0]   mark_epoch,
    input  [9:0]   mark_index,
    input          mark_first,

    input          reg_valid,
    input  [9:0]   reg_index,
    input  [6:0]   reg_tile,
    output         reg_credit,

    input          close_valid,
    input  [1:0]   close_epoch,
    input  [15:0]  close_count,

    input          walk_valid,
    input  [1:0]   walk_epoch,
    input  [3:0]   walk_word,
    output         dirty_valid,
    output [1:0]   dirty_epoch,
    output [3:0]   dirty_word,
    output [63:0]  dirty_data,

    input          sreq_valid,
    input  [9:0]   sreq_index,
    input  [1:0]   sreq_epoch,
    input          sreq_clear,
    input  [4:0]   sreq_context,
    output         sreq_credit,

    output         sresp_valid,
    output [9:0]   sresp_index,
    output         sresp_clear,
    output [4:0]   sresp_context,
    output [127:0] sresp_vector,

    output         sts_ready
);

    // =========================================================================
    // Input registers
    // =========================================================================

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg        mark_valid_q;
    reg [1:0]  mark_epoch_q;
    reg [9:0]  mark_index_q;
    reg        mark_first_q;
    reg        reg_valid_q;
    reg [9:0]  reg_index_q;
    reg [6:0]  reg_tile_q;
    reg        close_valid_q;
    reg [1:0]  close_epoch_q;
    reg [15:0] close_count_q;
    reg        walk_valid_q;
    reg [1:0]  walk_epoch_q;
    reg [3:0]  walk_word_q;
    reg        sreq_valid_q;
    reg [9:0]  sreq_index_q;
    reg [1:0]  sreq_epoch_q;
    reg        sreq_clear_q;
    reg [4:0]  sreq_context_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            mark_valid_q  <= 1'b0;
            reg_valid_q   <= 1'b0;
            close_valid_q <= 1'b0;
            walk_valid_q  <= 1'b0;
            sreq_valid_q  <= 1'b0;
        end else begin
            mark_valid_q  <= mark_valid;
            reg_valid_q   <= reg_valid;
            close_valid_q <= close_valid;
            walk_valid_q  <= walk_valid;
            sreq_valid_q  <= sreq_valid;
        end
    end

    always @(posedge clk) begin
        mark_epoch_q   <= mark_epoch;
        mark_index_q   <= mark_index;
        mark_first_q   <= mark_first;
        reg_index_q    <= reg_index;
        reg_tile_q     <= reg_tile;
        close_epoch_q  <= close_epoch;
        close_count_q  <= close_count;
        walk_epoch_q   <= walk_epoch;
        walk_word_q    <= walk_word;
        sreq_index_q   <= sreq_index;
        sreq_epoch_q   <= sreq_epoch;
        sreq_clear_q   <= sreq_clear;
        sreq_context_q <= sreq_context;
    end

    // =========================================================================
    // Dirty bitmaps
    // =========================================================================

    // The margin assertion waits for the end of a clear sweep (ready with the
    // sweep word wrapped to 0), which no start state before reset gives.
    wire margin_check_enable;

    bank_dirty u_dirty (
        .clk             (clk),
        .rst_n           (reset_n),
        .check_enable    (margin_check_enable),
        .scan_en         (scan_en),
        .mark_valid      (mark_valid_q),
        .mark_epoch      (mark_epoch_q),
        .mark_index      (mark_index_q),
        .mark_first      (mark_first_q),
        .walk_valid      (walk_valid_q),
        .walk_epoch      (walk_epoch_q),
        .walk_word       (walk_word_q),
        .next_walk_valid (walk_valid),
        .next_walk_epoch (walk_epoch),
        .next_walk_word  (walk_word),
        .dirty_valid     (dirty_valid),
        .dirty_epoch     (dirty_epoch),
        .dirty_word      (dirty_word),
        .dirty_data      (dirty_data)
    );

    // =========================================================================
    // Registration and sharer operation queues
    // =========================================================================

    wire        start_merge;
    wire        start_operation;
    wire        merge_started;
    wire        operation_started;

    wire        merge_valid;
    wire [16:0] merge_entry;
    wire [9:0]  merge_index   = merge_entry[16:7];
    wire [6:0]  merge_tile    = merge_entry[6:0];

    bank_queue #(
        .WIDTH (17)
    ) u_reg_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (reg_valid_q),
        .in_data    ({reg_index_q, reg_tile_q}),
        .pop        (start_merge),
        .head_valid (merge_valid),
        .head_data  (merge_entry)
    );

    wire        operation_valid;
    wire [17:0] operation_entry;
    wire [9:0]  operation_index   = operation_entry[17:8];
    wire [1:0]  operation_epoch   = operation_entry[7:6];
    wire        operation_clear   = operation_entry[5];
    wire [4:0]  operation_context = operation_entry[4:0];

    bank_queue #(
        .WIDTH (18)
    ) u_sreq_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (sreq_valid_q),
        .in_data    ({sreq_index_q, sreq_epoch_q, sreq_clear_q, sreq_context_q}),
        .pop        (start_operation),
        .head_valid (operation_valid),
        .head_data  (operation_entry)
    );

    // =========================================================================
    // Registration fence
    // =========================================================================

    wire [3:0] fence_met;

    // The counter takes the registered merge start, so it runs a cycle late
    // and the fence opens a cycle later. This keeps the counter off the
    // arbitration path.
    bank_fence u_fence (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .merge_started (merge_started),
        .close_valid   (close_valid_q),
        .close_epoch   (close_epoch_q),
        .close_count   (close_count_q),
        .fence_met     (fence_met)
    );

    // =========================================================================
    // Clear sweep and slot arbitration
    // =========================================================================

    wire       sweeping;
    wire [7:0] sweep_word;
    wire       ready;

    bank_clear_sweep u_clear_sweep (
        .clk        (clk),
        .rst_n      (reset_n),
        .sweeping   (sweeping),
        .sweep_word (sweep_word),
        .ready      (ready)
    );

    wire phase;

    bank_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (reset_n),
        .ready           (ready),
        .merge_valid     (merge_valid),
        .merge_parity    (merge_index[0]),
        .operation_valid (operation_valid),
        .operation_macro (operation_index[1:0]),
        .operation_epoch (operation_epoch),
        .fence_met       (fence_met),
        .phase           (phase),
        .start_merge     (start_merge),
        .start_operation (start_operation)
    );

    // =========================================================================
    // Sharer pipeline
    // =========================================================================

    bank_sharer_pipe u_sharer_pipe (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .phase             (phase),
        .sweeping          (sweeping),
        .sweep_word        (sweep_word),
        .start_merge       (start_merge),
        .merge_index       (merge_index),
        .merge_tile        (merge_tile),
        .start_operation   (start_operation),
        .operation_index   (operation_index),
        .operation_clear   (operation_clear),
        .operation_context (operation_context),
        .merge_started     (merge_started),
        .operation_started (operation_started),
        .sresp_valid       (sresp_valid),
        .sresp_index       (sresp_index),
        .sresp_clear       (sresp_clear),
        .sresp_context     (sresp_context),
        .sresp_vector      (sresp_vector)
    );

    // Credits and ready
    // An entry leaves its queue when its operation starts. The access stage
    // register of that start drives the credit pin.
    assign reg_credit  = merge_started;
    assign sreq_credit = operation_started;

    assign sts_ready = ready;

    assign margin_check_enable = ready && (sweep_word == 8'd0);

    // =========================================================================
    // Scan
    // =========================================================================

    // Chains are stitched in the layout flow
    assign scan_out = 2'b00;

endmodule
