// ============================================================================
// top_epoch_table.v : release epochs, admission and epoch closes
// ============================================================================

`include "grout_defs.vh"

module top_epoch_table #(
    parameter RELEASE_CONTEXTS = `GROUT_RELEASE_CONTEXTS
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             store_valid,
    input      [12:0] store_addr,
    output     [1:0]  mark_epoch,
    output            mark_first,

    input             admit_valid,
    input      [6:0]  admit_tile,
    input      [7:0]  admit_tag,
    output            admit_enable,

    input      [3:0]  lane0_register_bank,
    input      [3:0]  lane1_register_bank,

    output reg        rel_valid,
    output reg        rel_bind,
    output reg        rel_bound,
    output reg [6:0]  rel_tile,
    output reg [7:0]  rel_tag,
    output reg [1:0]  rel_epoch,
    output reg [63:0] rel_summary,

    output reg        bank0_close_valid,
    output reg [1:0]  bank0_close_epoch,
    output     [15:0] bank0_close_count,
    output reg        bank1_close_valid,
    output reg [1:0]  bank1_close_epoch,
    output     [15:0] bank1_close_count,
    output reg        bank2_close_valid,
    output reg [1:0]  bank2_close_epoch,
    output     [15:0] bank2_close_count,
    output reg        bank3_close_valid,
    output reg [1:0]  bank3_close_epoch,
    output     [15:0] bank3_close_count,

    input             epoch_free,
    input      [1:0]  epoch_free_id,
    input             epoch_context_free,

    output     [1:0]  open_epoch,
    output     [5:0]  free_contexts,
    output            epoch_wait
);

    // ========================================================================
    // Engine input registers
    // ========================================================================

    reg       epoch_free_q;
    reg [1:0] epoch_free_id_q;
    reg       context_free_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_free_q   <= 1'b0;
            context_free_q <= 1'b0;
        end else begin
            epoch_free_q   <= epoch_free;
            context_free_q <= epoch_context_free;
        end
    end

    always @(posedge clk) begin
        epoch_free_id_q <= epoch_free_id;
    end

    // ========================================================================
    // Admission and close decision
    // ========================================================================

    // bind_due, admit_bound and admit_enable are registered from the next
    // state, so that the release path in the cycle after the lane register
    // starts from flops. The summary clear and the release register take
    // copies of bind_due and admit_bound (rel_bind_due, rel_admit_bound).
    // They are placed at the west pins of the engine and the epoch state at
    // the east pins, and a gate shared by both carried the clear across the
    // engine and back.
    reg  [1:0] open_q;
    reg  [3:0] epoch_is_free;
    reg        epoch_wait_q;
    reg  [5:0] free_contexts_q;
    reg        bind_due;
    reg        admit_bound;
    reg        rel_bind_due;
    reg        rel_admit_bound;
    reg        admit_enable_q;
    wire [1:0] next_epoch;
    wire       close_now;
    wire       rel_load;

    assign next_epoch    = open_q + 2'd1;
    assign close_now     = rel_bind_due | (admit_valid & rel_admit_bound);
    assign rel_load      = rel_bind_due | admit_valid;
    assign admit_enable  = admit_enable_q;

    assign open_epoch    = open_q;
    assign free_contexts = free_contexts_q;
    assign epoch_wait    = epoch_wait_q;

    // ========================================================================
    // Epoch state, both outcomes of the admission
    // ========================================================================

    // Each next state is prepared from registers twice, for a cycle without
    // an admission (hold) and for one with (admit), and admit_valid selects
    // at the flops. admit_valid comes from the release queue beside the west
    // pins of the engine, and the engine frees epochs and contexts at its east
    // pins, so the select must stay the last gate of the admission loop.
    reg  [3:0] epoch_freed;
    reg  [3:0] epoch_is_free_closed;
    wire [1:0] epoch_after_next;
    wire       close_hold;
    wire       close_admit;
    wire       next_free_open;
    wire       next_free_closed;

    always @(*) begin
        epoch_freed = epoch_is_free;
        if (epoch_free_q) begin
            epoch_freed[epoch_free_id_q] = 1'b1;
        end
        epoch_is_free_closed             = epoch_freed;
        epoch_is_free_closed[next_epoch] = 1'b0;
    end

    assign epoch_after_next = open_q + 2'd2;
    assign close_hold       = bind_due;
    assign close_admit      = bind_due | admit_bound;
    assign next_free_open   = epoch_freed[next_epoch];
    assign next_free_closed = epoch_freed[epoch_after_next];

    // Without an admission
    wire [1:0] open_hold;
    wire [3:0] epoch_is_free_hold;
    wire       wait_hold;
    wire [5:0] contexts_hold;
    wire       next_free_hold;
    wire       bind_hold;
    wire       bound_hold;
    wire       enable_hold;

    assign open_hold          = close_hold ? next_epoch : open_q;
    assign epoch_is_free_hold = close_hold ? epoch_is_free_closed : epoch_freed;
    assign wait_hold          = ~bind_due & epoch_wait_q;
    assign contexts_hold      = context_free_q ? free_contexts_q + 6'd1 : free_contexts_q;
    assign next_free_hold     = close_hold ? next_free_closed : next_free_open;
    assign bind_hold          = wait_hold & next_free_hold;
    assign bound_hold         = ~wait_hold & next_free_hold;
    assign enable_hold        = (context_free_q | (free_contexts_q != 6'd0)) & ~bind_hold;

    // With an admission, which takes a context
    wire [1:0] open_admit;
    wire [3:0] epoch_is_free_admit;
    wire       wait_admit;
    wire [5:0] contexts_admit;
    wire       next_free_admit;
    wire       bind_admit;
    wire       bound_admit;
    wire       enable_admit;

    assign open_admit          = close_admit ? next_epoch : open_q;
    assign epoch_is_free_admit = close_admit ? epoch_is_free_closed : epoch_freed;
    assign wait_admit          = ~bind_due & (epoch_wait_q | ~admit_bound);
    assign contexts_admit      = context_free_q ? free_contexts_q : free_contexts_q - 6'd1;
    assign next_free_admit     = close_admit ? next_free_closed : next_free_open;
    assign bind_admit          = wait_admit & next_free_admit;
    assign bound_admit         = ~wait_admit & next_free_admit;
    assign enable_admit        = (context_free_q | (free_contexts_q > 6'd1)) & ~bind_admit;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_q          <= 2'd0;
            epoch_is_free   <= 4'b1110;
            epoch_wait_q    <= 1'b0;
            free_contexts_q <= RELEASE_CONTEXTS[5:0];
            bind_due        <= 1'b0;
            admit_bound     <= 1'b1;
            rel_bind_due    <= 1'b0;
            rel_admit_bound <= 1'b1;
            admit_enable_q  <= 1'b1;
        end else if (admit_valid) begin
            open_q          <= open_admit;
            epoch_is_free   <= epoch_is_free_admit;
            epoch_wait_q    <= wait_admit;
            free_contexts_q <= contexts_admit;
            bind_due        <= bind_admit;
            admit_bound     <= bound_admit;
            rel_bind_due    <= bind_admit;
            rel_admit_bound <= bound_admit;
            admit_enable_q  <= enable_admit;
        end else begin
            open_q          <= open_hold;
            epoch_is_free   <= epoch_is_free_hold;
            epoch_wait_q    <= wait_hold;
            free_contexts_q <= contexts_hold;
            bind_due        <= bind_hold;
            admit_bound     <= bound_hold;
            rel_bind_due    <= bind_hold;
            rel_admit_bound <= bound_hold;
            admit_enable_q  <= enable_hold;
        end
    end

    // ========================================================================
    // Touched-word summary of the open epoch
    // ========================================================================

    // Only the open epoch needs a summary: a close sends it to the engine and
    // the next epoch starts empty. A store in the closing cycle is included.
    reg  [63:0] summary;
    wire [5:0]  mark_word;
    wire [63:0] mark_bit;
    wire [63:0] summary_with_mark;
    wire        summary_clk;

    assign mark_word         = {store_addr[2:1], store_addr[12:9]};
    assign mark_bit          = {63'd0, store_valid} << mark_word;
    assign summary_with_mark = summary | mark_bit;
    assign mark_epoch        = open_q;
    assign mark_first        = ~summary[mark_word];

    grout_clock_gate u_summary_gate (
        .clk         (clk),
        .enable      (store_valid | close_now | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (summary_clk)
    );

    always @(posedge summary_clk) begin
        if (!rst_n || close_now) begin
            summary <= 64'd0;
        end else begin
            summary <= summary_with_mark;
        end
    end

    // ========================================================================
    // Release output register
    // ========================================================================

    wire rel_clk;

    grout_clock_gate u_rel_gate (
        .clk         (clk),
        .enable      (rel_load),
        .test_enable (scan_en),
        .gated_clk   (rel_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
        end else begin
            rel_valid <= rel_load;
        end
    end

    always @(posedge rel_clk) begin
        rel_bind    <= rel_bind_due;
        rel_bound   <= ~rel_bind_due & rel_admit_bound;
        rel_tile    <= admit_tile;
        rel_tag     <= admit_tag;
        rel_epoch   <= open_q;
        rel_summary <= summary_with_mark;
    end

    // ========================================================================
    // Close to the banks
    // ========================================================================

    // The close waits four cycles, so that its counts also cover every
    // REGISTER that reaches the west pins while the RELEASE's stores are still
    // in the store pipe. A tile registering then may read the old line.
    reg [3:0] close_delay_valid;
    reg [1:0] close_delay_epoch [0:3];

    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            close_delay_valid <= 4'd0;
        end else begin
            close_delay_valid <= {close_delay_valid[2:0], close_now};
        end
    end

    always @(posedge clk) begin
        close_delay_epoch[0] <= open_q;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            close_delay_epoch[stage] <= close_delay_epoch[stage - 1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank0_close_valid <= 1'b0;
            bank1_close_valid <= 1'b0;
            bank2_close_valid <= 1'b0;
            bank3_close_valid <= 1'b0;
        end else begin
            bank0_close_valid <= close_delay_valid[3];
            bank1_close_valid <= close_delay_valid[3];
            bank2_close_valid <= close_delay_valid[3];
            bank3_close_valid <= close_delay_valid[3];
        end
    end

    always @(posedge clk) begin
        bank0_close_epoch <= close_delay_epoch[3];
        bank1_close_epoch <= close_delay_epoch[3];
        bank2_close_epoch <= close_delay_epoch[3];
        bank3_close_epoch <= close_delay_epoch[3];
    end

    // ========================================================================
    // Registration counts per bank
    // ========================================================================

    // Each count includes the REGISTERs that are in the lane registers now,
    // so in the cycle that close_valid is on the bank pins it covers every
    // REGISTER that reached the west pins up to four cycles after the
    // closing RELEASE.
    wire [15:0] register_count [0:3];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_count
            wire        count_enable;
            wire        count_clk;
            wire [1:0]  increment;
            reg  [15:0] count;

            assign count_enable = lane0_register_bank[bank] | lane1_register_bank[bank] | ~rst_n;
            assign increment    = {1'b0, lane0_register_bank[bank]} + {1'b0, lane1_register_bank[bank]};

            grout_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_enable),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else begin
                    count <= count + {14'd0, increment};
                end
            end

            assign register_count[bank] = count;
        end
    endgenerate

    assign bank0_close_count = register_count[0];
    assign bank1_close_count = register_count[1];
    assign bank2_close_count = register_count[2];
    assign bank3_close_count = register_count[3];

endmodule
