// ============================================================================
// bank_sharer_pipe.v : sharer vector read-modify-write pipeline
// ============================================================================

module bank_sharer_pipe (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          phase,
    input          sweeping,
    input  [7:0]   sweep_word,
    input          start_merge,
    input  [9:0]   merge_index,
    input  [6:0]   merge_tile,
    input          start_operation,
    input  [9:0]   operation_index,
    input          operation_clear,
    input  [4:0]   operation_context,
    output         merge_started,
    output         operation_started,
    output         sresp_valid,
    output [9:0]   sresp_index,
    output         sresp_clear,
    output [4:0]   sresp_context,
    output [127:0] sresp_vector
);

    // =========================================================================
    // Pipeline registers
    // =========================================================================

    reg         access_merge_valid;
    reg         access_operation_valid;
    reg [1:0]   access_macro;
    reg [7:0]   access_word;
    reg [6:0]   access_tile;
    reg         access_clear;
    reg [4:0]   access_context;
    reg         access_bypass;

    reg         read_valid;
    reg         read_response;
    reg         read_merge;
    reg [1:0]   read_macro;
    reg [7:0]   read_word;
    reg [6:0]   read_tile;
    reg         read_kill;
    reg         read_clear;
    reg [4:0]   read_context;
    reg [127:0] read_data;

    reg         write_valid;
    reg [1:0]   write_macro;
    reg [7:0]   write_word;
    reg [127:0] write_data;

    // =========================================================================
    // Start stage
    // =========================================================================

    wire       start       = start_merge || start_operation;
    wire [9:0] start_index = start_operation ? operation_index : merge_index;
    wire [1:0] start_macro = start_index[1:0];
    wire [7:0] start_word  = start_index[9:2];

    // The op read two cycles after another on the same macro misses that
    // op's write by one edge, so its read register takes the pending write
    // data instead. The compare is made here, a cycle ahead of the mux.
    wire start_hits_read = read_valid
                        && read_macro == start_macro
                        && read_word == start_word;

    // Access stage, macro read in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            access_merge_valid     <= 1'b0;
            access_operation_valid <= 1'b0;
        end else begin
            access_merge_valid     <= start_merge;
            access_operation_valid <= start_operation;
        end
    end

    wire access_valid = access_merge_valid || access_operation_valid;

    assign merge_started     = access_merge_valid;
    assign operation_started = access_operation_valid;

    always @(posedge clk) begin
        access_macro   <= start_macro;
        access_word    <= start_word;
        access_tile    <= merge_tile;
        access_clear   <= operation_clear;
        access_context <= operation_context;
        access_bypass  <= start_hits_read;
    end

    // =========================================================================
    // Sharer macros
    // =========================================================================

    wire [127:0] macro_rdata [0:3];

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            localparam [1:0] NUMBER = macro;

            wire read_slot = (phase == NUMBER[0]);
            wire starts    = start && start_macro == NUMBER;
            wire writes    = write_valid && write_macro == NUMBER;

            wire       macro_ce   = sweeping || (read_slot && starts) || (!read_slot && writes);
            wire       macro_we   = sweeping || !read_slot;
            wire [7:0] macro_addr = sweeping ? sweep_word : (read_slot ? start_word : write_word);

            // The macro charges its clock pin on every edge, whatever its
            // enable, so its clock runs only in the cycles it reads or writes.
            wire macro_clk;

            grout_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (macro_ce),
                .test_enable (scan_en),
                .gated_clk   (macro_clk)
            );

            grout_sram_sharer u_sram (
                .clk   (macro_clk),
                .ce    (macro_ce),
                .we    (macro_we),
                .addr  (macro_addr),
                .wdata (write_data),
                .rdata (macro_rdata[macro])
            );
        end
    endgenerate

    // =========================================================================
    // Read stage, old vector after bypass
    // =========================================================================

    wire read_clk;

    grout_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_valid    <= access_valid;
            read_response <= access_operation_valid;
        end
    end

    always @(posedge read_clk) begin
        read_merge   <= access_merge_valid;
        read_macro   <= access_macro;
        read_word    <= access_word;
        read_tile    <= access_tile;
        read_kill    <= access_operation_valid && access_clear;
        read_clear   <= access_clear;
        read_context <= access_context;
        read_data    <= access_bypass ? write_data : macro_rdata[access_macro];
    end

    // =========================================================================
    // Write stage, merged vector
    // =========================================================================

    wire [127:0] tile_bit = {127'd0, read_merge} << read_tile;
    wire [127:0] merged   = (read_data & {128{!read_kill}}) | tile_bit;

    wire write_clk;

    // Zeros are loaded during reset and the sweep, so the sweep writes them
    // straight from this register.
    grout_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (read_valid || sweeping || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= read_valid;
        end
    end

    always @(posedge write_clk) begin
        write_macro <= read_macro;
        write_word  <= read_word;
    end

    always @(posedge write_clk) begin
        if (!rst_n || sweeping) begin
            write_data <= 128'd0;
        end else begin
            write_data <= merged;
        end
    end

    // =========================================================================
    // Sharer response
    // =========================================================================

    assign sresp_valid   = read_response;
    assign sresp_index   = {read_word, read_macro};
    assign sresp_clear   = read_clear;
    assign sresp_context = read_context;
    assign sresp_vector  = read_data;

endmodule
