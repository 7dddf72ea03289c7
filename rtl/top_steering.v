// ============================================================================
// top_steering.v : store marks to the bank of their line
// ============================================================================

module top_steering (
    input            clk,
    input            rst_n,

    input            store_valid,
    input     [12:0] store_addr,
    input     [1:0]  mark_epoch,
    input            mark_first,

    output reg       bank0_mark_valid,
    output reg [1:0] bank0_mark_epoch,
    output reg [9:0] bank0_mark_index,
    output reg       bank0_mark_first,
    output reg       bank1_mark_valid,
    output reg [1:0] bank1_mark_epoch,
    output reg [9:0] bank1_mark_index,
    output reg       bank1_mark_first,
    output reg       bank2_mark_valid,
    output reg [1:0] bank2_mark_epoch,
    output reg [9:0] bank2_mark_index,
    output reg       bank2_mark_first,
    output reg       bank3_mark_valid,
    output reg [1:0] bank3_mark_epoch,
    output reg [9:0] bank3_mark_index,
    output reg       bank3_mark_first
);

    // Bank select
    wire [3:0] to_bank;

    assign to_bank = {4{store_valid}} & (4'd1 << store_addr[2:1]);

    // Mark valid per bank
    always @(posedge clk) begin
        if (!rst_n) begin
            bank0_mark_valid <= 1'b0;
            bank1_mark_valid <= 1'b0;
            bank2_mark_valid <= 1'b0;
            bank3_mark_valid <= 1'b0;
        end else begin
            bank0_mark_valid <= to_bank[0];
            bank1_mark_valid <= to_bank[1];
            bank2_mark_valid <= to_bank[2];
            bank3_mark_valid <= to_bank[3];
        end
    end

    // Mark fields per bank
    always @(posedge clk) begin
        if (to_bank[0]) begin
            bank0_mark_epoch <= mark_epoch;
            bank0_mark_index <= store_addr[12:3];
            bank0_mark_first <= mark_first;
        end
        if (to_bank[1]) begin
            bank1_mark_epoch <= mark_epoch;
            bank1_mark_index <= store_addr[12:3];
            bank1_mark_first <= mark_first;
        end
        if (to_bank[2]) begin
            bank2_mark_epoch <= mark_epoch;
            bank2_mark_index <= store_addr[12:3];
            bank2_mark_first <= mark_first;
        end
        if (to_bank[3]) begin
            bank3_mark_epoch <= mark_epoch;
            bank3_mark_index <= store_addr[12:3];
            bank3_mark_first <= mark_first;
        end
    end

endmodule
