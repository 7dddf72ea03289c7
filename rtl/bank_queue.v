// ============================================================================
// bank_queue.v : four-entry operation queue with bypass
// ============================================================================

module bank_queue #(
    parameter WIDTH = 18
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              in_valid,
    input  [WIDTH-1:0] in_data,
    input              pop,
    output             head_valid,
    output [WIDTH-1:0] head_data
);

    reg [1:0] read_pointer;
    reg [1:0] write_pointer;
    reg [2:0] count;

    wire stored = (count != 3'd0);

    // Entry storage
    // An arriving entry is always written at the write pointer, even when it
    // bypasses the queue. The credits keep that slot free, and taking the
    // late pop out of the clock gate enable saves a long path.
    wire [WIDTH-1:0] entry_data [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire          entry_clk;
            reg [WIDTH-1:0] data;

            grout_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid && write_pointer == slot),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= in_data;
            end

            assign entry_data[slot] = data;
        end
    endgenerate

    // Head selection
    assign head_valid = stored || in_valid;
    assign head_data  = stored ? entry_data[read_pointer] : in_data;

    // Pointers
    wire bypass     = in_valid && !stored && pop;
    wire push       = in_valid && !bypass;
    wire pop_stored = pop && stored;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop_stored) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push && !pop_stored) begin
                count <= count + 3'd1;
            end else if (pop_stored && !push) begin
                count <= count - 3'd1;
            end
        end
    end

endmodule
