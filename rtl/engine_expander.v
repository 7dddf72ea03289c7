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

    wire [3:0]  take_one;
    wire [3:0]  take_two;
    wire [3:0]  take_next;

    wire [3:0]  eligible;
    wire [27:0] first_index;
    wire [3:0]  second_valid;
    wire [27:0] second_index;
    wire [3:0]  more;
    wire [39:0] line_index;
    wire [3:0]  line_clear;
    wire [19:0] line_context;
    wire [3:0]  next_valid;
    wire [27:0] next_index;
    wire [3:0]  next_more;
    wire [39:0] next_line_index;
    wire [3:0]  next_clear;
    wire [19:0] next_context;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_queue
            engine_vector_queue u_queue (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .sresp_valid     (sresp_valid[bank]),
                .sresp_index     (sresp_index[10*bank +: 10]),
                .sresp_clear     (sresp_clear[bank]),
                .sresp_context   (sresp_context[5*bank +: 5]),
                .sresp_vector    (sresp_vector[128*bank +: 128]),
                .take_one        (take_one[bank]),
                .take_two        (take_two[bank]),
                .take_next       (take_next[bank]),
                .eligible        (eligible[bank]),
                .first_index     (first_index[7*bank +: 7]),
                .second_valid    (second_valid[bank]),
                .second_index    (second_index[7*bank +: 7]),
                .more            (more[bank]),
                .line_index      (line_index[10*bank +: 10]),
                .line_clear      (line_clear[bank]),
                .line_context    (line_context[5*bank +: 5]),
                .next_valid      (next_valid[bank]),
                .next_index      (next_index[7*bank +: 7]),
                .next_more       (next_more[bank]),
                .next_line_index (next_line_index[10*bank +: 10]),
                .next_clear      (next_clear[bank]),
                .next_context    (next_context[5*bank +: 5]),
                .vectors_done    (vectors_done[2*bank +: 2])
            );
        end
    endgenerate

    // =========================================================================
    // Bank selection
    // =========================================================================

    // Round robin from priority_bank. The chosen bank sends the first
    // packet of the cycle. The second eligible bank in the same order is
    // the other bank, which can send the second packet when the chosen
    // vector has one sharer left.

    reg [1:0] chosen;
    reg [1:0] other;
    reg [1:0] candidate;
    reg       chosen_found;
    reg       other_found;
    integer   offset;

    always @* begin
        chosen       = priority_bank;
        chosen_found = 1'b0;
        other        = priority_bank;
        other_found  = 1'b0;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            candidate = priority_bank + offset[1:0];
            if (eligible[candidate]) begin
                if (!chosen_found) begin
                    chosen       = candidate;
                    chosen_found = 1'b1;
                end else if (!other_found) begin
                    other       = candidate;
                    other_found = 1'b1;
                end
            end
        end
    end

    wire [3:0] chosen_select = {4{chosen_found}} & (4'b0001 << chosen);
    wire [3:0] other_select  = {4{other_found}} & (4'b0001 << other);

    // =========================================================================
    // Packet pairing
    // =========================================================================

    // The second packet comes from the chosen vector while it has two
    // sharers left. Its last sharer pairs with the other bank's vector,
    // and with the next vector of the chosen bank only when no other bank
    // is eligible, so one bank cannot hold the expander while others wait.

    wire chosen_second = second_valid[chosen];
    wire chosen_more   = more[chosen];
    wire chosen_next   = next_valid[chosen];

    wire pair_second = chosen_second;
    wire pair_other  = ~chosen_second & other_found;
    wire pair_next   = ~chosen_second & ~other_found & chosen_next;

    // A credit that arrives this cycle can be spent this cycle
    wire stream0_open = (credits0 != 3'd0) | pk0_credit;
    wire stream1_open = (credits1 != 3'd0) | pk1_credit;
    wire credit_next  = stream_next ? stream1_open : stream0_open;
    wire credit_other = stream_next ? stream0_open : stream1_open;

    wire emit_one = chosen_found & credit_next;
    wire emit_two = emit_one & credit_other & (pair_second | pair_other | pair_next);

    wire chosen_alone = emit_one & ~(emit_two & (pair_second | pair_next));

    assign take_one  = ({4{chosen_alone}} & chosen_select) | ({4{emit_two & pair_other}} & other_select);
    assign take_two  = {4{emit_two & pair_second}} & chosen_select;
    assign take_next = {4{emit_two & pair_next}} & chosen_select;

    // =========================================================================
    // Priority
    // =========================================================================

    // Priority stays with a bank whose vector was started and not finished,
    // so the packets of a line stay together where they can.

    wire chosen_finish = ~chosen_second | (emit_two & ~chosen_more);
    wire other_started = emit_two & pair_other & second_valid[other];
    wire next_started  = emit_two & pair_next & next_more[chosen];

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_bank <= 2'd0;
        end else if (emit_one) begin
            if (!chosen_finish) begin
                priority_bank <= chosen;
            end else if (other_started) begin
                priority_bank <= other;
            end else if (next_started) begin
                priority_bank <= chosen;
            end else begin
                priority_bank <= chosen + 2'd1;
            end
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
    // First and second packet fields
    // =========================================================================

    wire [6:0]  first_dest    = first_index[7*chosen +: 7];
    wire [11:0] first_line    = {line_index[10*chosen +: 10], chosen};
    wire        first_update  = ~line_clear[chosen];
    wire [4:0]  first_context = line_context[5*chosen +: 5];

    reg  [6:0]  second_dest;
    reg  [11:0] second_line;
    reg         second_update;
    reg  [4:0]  second_context;

    always @* begin
        second_dest    = second_index[7*chosen +: 7];
        second_line    = first_line;
        second_update  = first_update;
        second_context = first_context;
        if (pair_other) begin
            second_dest    = first_index[7*other +: 7];
            second_line    = {line_index[10*other +: 10], other};
            second_update  = ~line_clear[other];
            second_context = line_context[5*other +: 5];
        end else if (pair_next) begin
            second_dest    = next_index[7*chosen +: 7];
            second_line    = {next_line_index[10*chosen +: 10], chosen};
            second_update  = ~next_clear[chosen];
            second_context = next_context[5*chosen +: 5];
        end
    end

    // =========================================================================
    // Packets
    // =========================================================================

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

    // The first packet goes to the stream whose turn it is
    always @(posedge pk0_clk) begin
        pk0_dest    <= stream_next ? second_dest : first_dest;
        pk0_home    <= home;
        pk0_context <= stream_next ? second_context : first_context;
        pk0_line    <= stream_next ? second_line : first_line;
        pk0_update  <= stream_next ? second_update : first_update;
    end

    always @(posedge pk1_clk) begin
        pk1_dest    <= stream_next ? first_dest : second_dest;
        pk1_home    <= home;
        pk1_context <= stream_next ? first_context : second_context;
        pk1_line    <= stream_next ? first_line : second_line;
        pk1_update  <= stream_next ? first_update : second_update;
    end

    assign pk0_data = {1'b0, pk0_update, pk0_dest, pk0_home, 3'b000, pk0_context, 28'd0, pk0_line};
    assign pk1_data = {1'b0, pk1_update, pk1_dest, pk1_home, 3'b000, pk1_context, 28'd0, pk1_line};

endmodule
