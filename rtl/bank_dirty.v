// ============================================================================
// bank_dirty.v : dirty bitmap marks and walk reads
// ============================================================================

module bank_dirty (
    input         clk,
    input         rst_n,
    input         check_enable,
    input         scan_en,
    input         mark_valid,
    input  [1:0]  mark_epoch,
    input  [9:0]  mark_index,
    input         mark_first,
    input         walk_valid,
    input  [1:0]  walk_epoch,
    input  [3:0]  walk_word,
    input         next_walk_valid,
    input  [1:0]  next_walk_epoch,
    input  [3:0]  next_walk_word,
    output        dirty_valid,
    output [1:0]  dirty_epoch,
    output [3:0]  dirty_word,
    output [63:0] dirty_data
);

    // Mark write
    wire [5:0]  mark_word = {mark_epoch, mark_index[9:6]};
    wire [63:0] mark_bit  = 64'd1 << mark_index[5:0];
    wire [63:0] mark_mask = mark_first ? {64{1'b1}} : mark_bit;

    // Walk read
    wire [5:0]  walk_address = {walk_epoch, walk_word};
    wire [63:0] read_data;

    // Each port's clock runs only in the cycles that port reads or writes
    wire read_clk;
    wire write_clk;

    grout_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (walk_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    grout_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (mark_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    grout_sram_dirty u_sram (
        .rclk  (read_clk),
        .wclk  (write_clk),
        .ren   (walk_valid),
        .raddr (walk_address),
        .rdata (read_data),
        .wen   (mark_valid),
        .waddr (mark_word),
        .wdata (mark_bit),
        .wmask (mark_mask)
    );

    // Read in flight
    reg       access_valid;
    reg [1:0] access_epoch;
    reg [3:0] access_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= walk_valid;
        end
    end

    always @(posedge clk) begin
        access_epoch <= walk_epoch;
        access_word  <= walk_word;
    end

    // Output registers
    reg        output_valid;
    reg [1:0]  output_epoch;
    reg [3:0]  output_word;
    reg [63:0] output_data;
    wire       output_clk;

    grout_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        output_epoch <= access_epoch;
        output_word  <= access_word;
    end

    always @(posedge output_clk) begin
        output_data <= read_data;
    end

    assign dirty_valid = output_valid;
    assign dirty_epoch = output_epoch;
    assign dirty_word  = output_word;
    assign dirty_data  = output_data;

    // Mark-before-walk margin
    // A mark that a walk must see is written at least two edges before the
    // read. The next read is taken from the pins, so no extra flop is needed.
    wire [5:0] next_walk_address = {next_walk_epoch, next_walk_word};

    always @(posedge clk) begin
        if (rst_n && check_enable) begin
            assert (!(mark_valid && walk_valid && mark_word == walk_address));
            assert (!(mark_valid && next_walk_valid && mark_word == next_walk_address));
        end
    end

endmodule
