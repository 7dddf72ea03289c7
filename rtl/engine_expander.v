// ============================================================================
// engine_expander.v : sharer vectors to INVALIDATE and UPDATE packets
// ============================================================================

module engine_expander (
    input              clk,
    input              rst_n,
    input              scan_en,

    input      [3:0]   sresp_valid,
    input      [39:0]  sresp_index,
    input      [3:0]   sresp_clear,
    input      [19:0]  sresp_context,
    input      [511:0] sresp_vector,

    input      [6:0]   home,
    input              pk0_credit,
    input              pk1_credit,

    output     [7:0]   vectors_done,

    output reg         pk0_valid,
    output     [63:0]  pk0_data,
    output reg         pk1_valid,
    output     [63:0]  pk1_data
);

    // =========================================================================
    // Per-bank vector queues
    // =========================================================================

    reg  [1:0]  priority_bank;
    reg         stream_next;
    reg  [2:0]  credits0;
    reg  [2:0]  credits1;

    wire [3:0]  eligible;
    wire [3:0]  selected;
    wire [27:0] first_index;
    wire [3:0]  second_valid;
    wire [27:0] second_index;
    wire [39:0] line_index;
    wire [3:0]  line_clear;
    wire [19:0] line_context;
    wire [3:0]  finish;

    // A credit that arrives this cycle can be spent this cycle
    wire        stream0_open = (credits0 != 3'd0) | pk0_credit;
    wire        stream1_open = (credits1 != 3'd0) | pk1_credit;
    wire        credit_next  = stream_next ? stream1_open : stream0_open;
    wire        credit_other = stream_next ? stream0_open : stream1_open;

    wire        emit_one = (|eligible) & credit_next;
    wire        emit_two = emit_one & (|(selected & second_valid)) & credit_other;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_queue
            engine_vector_queue u_queue (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .sresp_valid   (sresp_valid[bank]),
                .sresp_index   (sresp_index[10*bank +: 10]),
                .sresp_clear   (sresp_clear[bank]),
                .sresp_context (sresp_context[5*bank +: 5]),
                .sresp_vector  (sresp_vector[128*bank +: 128]),
                .selected      (selected[bank]),
                .emit_one      (emit_one),
                .emit_two      (emit_two),
                .eligible      (eligible[bank]),
                .first_index   (first_index[7*bank +: 7]),
                .second_valid  (second_valid[bank]),
                .second_index  (second_index[7*bank +: 7]),
                .line_index    (line_index[10*bank +: 10]),
                .line_clear    (line_clear[bank]),
                .line_context  (line_context[5*bank +: 5]),
                .finish        (finish[bank]),
                .vectors_done  (vectors_done[2*bank +: 2])
            );
        end
    endgenerate

    // =========================================================================
    // Bank selection
    // =========================================================================

    // Round robin from priority_bank. The selected bank keeps priority until
    // its vector is finished, so the packets of a line stay together.

    reg [1:0] chosen;
    reg [1:0] candidate;
    reg       chosen_found;
    integer   offset;

    always @* begin
        chosen       = priority_bank;
        chosen_found = 1'b0;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            candidate = priority_bank + offset[1:0];
            if (!chosen_found && eligible[candidate]) begin
                chosen       = candidate;
                chosen_found = 1'b1;
            end
        end
    end

    assign selected = {4{chosen_found}} & (4'b0001 << chosen);

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_bank <= 2'd0;
        end else if (|finish) begin
            priority_bank <= chosen + 2'd1;
        end else if (emit_one) begin
            priority_bank <= chosen;
        end
    end

    // =========================================================================
    // Stream alternation and credits
    // =========================================================================

    wire stream0_used = stream_next ? emit_two : emit_one;
    wire stream1_used = stream_next ? emit_one : emit_two;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_next <= 1'b0;
        end else if (emit_one & ~emit_two) begin
            stream_next <= ~stream_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits0 <= 3'd4;
            credits1 <= 3'd4;
        end else begin
            credits0 <= credits0 + {2'b00, pk0_credit} - {2'b00, stream0_used};
            credits1 <= credits1 + {2'b00, pk1_credit} - {2'b00, stream1_used};
        end
    end

    // =========================================================================
    // Packets
    // =========================================================================

    wire [6:0]  dest_first     = first_index[7*chosen +: 7];
    wire [6:0]  dest_second    = second_index[7*chosen +: 7];
    wire [11:0] line           = {line_index[10*chosen +: 10], chosen};
    wire        update         = ~line_clear[chosen];
    wire [4:0]  packet_context = line_context[5*chosen +: 5];

    reg  [6:0]  pk0_dest;
    reg  [6:0]  pk0_home;
    reg  [4:0]  pk0_context;
    reg  [11:0] pk0_line;
    reg         pk0_update;
    reg  [6:0]  pk1_dest;
    reg  [6:0]  pk1_home;
    reg  [4:0]  pk1_context;
    reg  [11:0] pk1_line;
    reg         pk1_update;

    always @(posedge clk) begin
        if (!rst_n) begin
            pk0_valid <= 1'b0;
            pk1_valid <= 1'b0;
        end else begin
            pk0_valid <= stream0_used;
            pk1_valid <= stream1_used;
        end
    end

    wire pk0_clk;
    wire pk1_clk;

    grout_clock_gate u_gate_pk0 (
        .clk         (clk),
        .enable      (stream0_used),
        .test_enable (scan_en),
        .gated_clk   (pk0_clk)
    );

    grout_clock_gate u_gate_pk1 (
        .clk         (clk),
        .enable      (stream1_used),
        .test_enable (scan_en),
        .gated_clk   (pk1_clk)
    );

    // The lower sharer goes to the stream whose turn it is
    always @(posedge pk0_clk) begin
        pk0_dest    <= stream_next ? dest_second : dest_first;
        pk0_home    <= home;
        pk0_context <= packet_context;
        pk0_line    <= line;
        pk0_update  <= update;
    end

    always @(posedge pk1_clk) begin
        pk1_dest    <= stream_next ? dest_first : dest_second;
        pk1_home    <= home;
        pk1_context <= packet_context;
        pk1_line    <= line;
        pk1_update  <= update;
    end

    assign pk0_data = {1'b0, pk0_update, pk0_dest, pk0_home, 3'b000, pk0_context, 28'd0, pk0_line};
    assign pk1_data = {1'b0, pk1_update, pk1_dest, pk1_home, 3'b000, pk1_context, 28'd0, pk1_line};

endmodule
