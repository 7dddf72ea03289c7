// ============================================================================
// bank_arbiter.v : sharer macro slot arbitration
// ============================================================================

module bank_arbiter (
    input        clk,
    input        rst_n,
    input        ready,
    input        merge_valid,
    input        merge_parity,
    input        operation_valid,
    input  [1:0] operation_macro,
    input  [1:0] operation_epoch,
    input  [3:0] fence_met,
    output       phase,
    output       start_merge,
    output       start_operation
);

    // Slot phase
    // Macros 0 and 2 read while the phase is low and write while it is high.
    // Macros 1 and 3 do the opposite.
    reg slot_phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= !slot_phase;
        end
    end

    assign phase = slot_phase;

    // Eligibility in this read slot
    wire merge_eligible = ready
                       && merge_valid
                       && merge_parity == slot_phase;

    wire operation_eligible = ready
                           && operation_valid
                           && operation_macro[0] == slot_phase
                           && fence_met[operation_epoch];

    // Alternating priority per macro
    reg  [3:0] operation_first;
    wire       contested = merge_eligible && operation_eligible;

    assign start_operation = operation_eligible
                          && (!merge_eligible || operation_first[operation_macro]);
    assign start_merge     = merge_eligible && !start_operation;

    always @(posedge clk) begin
        if (!rst_n) begin
            operation_first <= 4'b0000;
        end else if (contested) begin
            operation_first[operation_macro] <= !start_operation;
        end
    end

endmodule
