// ============================================================================
// top_counters.v : event counters of the register file
// ============================================================================

module top_counters (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         store_sent,
    input  [1:0]  register_count,
    input  [1:0]  release_count,
    input  [1:0]  packet_count,
    input  [1:0]  ack_count,
    input  [1:0]  complete_count,
    input  [1:0]  unknown_count,
    input  [1:0]  sts_ack_dropped,

    output [31:0] stores,
    output [31:0] registers,
    output [31:0] releases,
    output [31:0] packets,
    output [31:0] acks,
    output [31:0] completes,
    output [31:0] errors
);

    // Every increment is registered first, so each adder starts at a flop
    reg       store_sent_q;
    reg [1:0] register_count_q;
    reg [1:0] release_count_q;
    reg [1:0] packet_count_q;
    reg [1:0] ack_count_q;
    reg [1:0] complete_count_q;
    reg [1:0] unknown_count_q;
    reg [1:0] ack_dropped_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_sent_q     <= 1'b0;
            register_count_q <= 2'd0;
            release_count_q  <= 2'd0;
            packet_count_q   <= 2'd0;
            ack_count_q      <= 2'd0;
            complete_count_q <= 2'd0;
            unknown_count_q  <= 2'd0;
            ack_dropped_q    <= 2'd0;
        end else begin
            store_sent_q     <= store_sent;
            register_count_q <= register_count;
            release_count_q  <= release_count;
            packet_count_q   <= packet_count;
            ack_count_q      <= ack_count;
            complete_count_q <= complete_count;
            unknown_count_q  <= unknown_count;
            ack_dropped_q    <= sts_ack_dropped;
        end
    end

    // ========================================================================
    // Wrapping counters
    // ========================================================================

    top_event_counter #(.INCREMENT_WIDTH(1)) u_stores (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (store_sent_q),
        .count     (stores)
    );

    top_event_counter u_registers (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (register_count_q),
        .count     (registers)
    );

    top_event_counter u_releases (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (release_count_q),
        .count     (releases)
    );

    top_event_counter u_packets (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (packet_count_q),
        .count     (packets)
    );

    top_event_counter u_acks (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (ack_count_q),
        .count     (acks)
    );

    top_event_counter u_completes (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (complete_count_q),
        .count     (completes)
    );

    // ========================================================================
    // Saturating error counts
    // ========================================================================

    top_event_counter #(.WIDTH(16), .SATURATE(1)) u_message_errors (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (unknown_count_q),
        .count     (errors[15:0])
    );

    top_event_counter #(.WIDTH(16), .SATURATE(1)) u_ack_errors (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (ack_dropped_q),
        .count     (errors[31:16])
    );

endmodule
