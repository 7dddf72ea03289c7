// ============================================================================
// top_cfg_cross.v : configuration and read-back handshake between clocks
// ============================================================================

module top_cfg_cross (
    input             scan_en,

    input             hclk,
    input             hclk_rst_n,
    input             clk_in_reset,
    input      [6:0]  home,
    input      [15:0] policy,
    input             write_commit,
    input             read_request,
    input      [3:0]  read_select,
    output            reload_busy,
    output reg        reload_load,
    output            push_pending,
    output reg        read_done,
    output reg [31:0] read_data,

    input             clk,
    input             clk_rst_n,
    input             hclk_in_reset,
    input      [31:0] status,
    input      [31:0] stores,
    input      [31:0] registers,
    input      [31:0] releases,
    input      [31:0] packets,
    input      [31:0] acks,
    input      [31:0] completes,
    input      [31:0] errors,
    output reg [15:0] cfg_policy,
    output reg [6:0]  cfg_home,
    output reg        cfg_received
);

    localparam OP_READ   = 2'd0;
    localparam OP_PUSH   = 2'd1;
    localparam OP_RELOAD = 2'd2;

    // Request word fields
    localparam OP_HIGH     = 28;
    localparam OP_LOW      = 27;
    localparam SELECT_HIGH = 26;
    localparam SELECT_LOW  = 23;

    reg         request;
    reg         acknowledge;
    reg  [28:0] request_word;
    reg  [31:0] response_word;

    // ========================================================================
    // hclk side
    // ========================================================================

    // request_word and response are held stable from before the request
    // (or acknowledge) changes until the far side has seen it, so only
    // request and acknowledge go through synchronizers.
    reg         releasing;
    reg         push_needed;
    reg         reload_needed;
    reg         read_pending;
    wire        acknowledge_hclk;
    wire        idle;
    wire        start_reload;
    wire        start_push;
    wire        start_read;
    wire        start;
    wire        finish;
    wire [1:0]  request_op;
    wire [1:0]  start_op;
    wire        response_clk;

    assign request_op   = request_word[OP_HIGH:OP_LOW];
    assign idle         = ~request & ~releasing & ~acknowledge_hclk;
    assign start_reload = idle & reload_needed;
    assign start_push   = idle & ~reload_needed & push_needed;
    assign start_read   = idle & ~reload_needed & ~push_needed & read_pending;
    assign start        = start_reload | start_push | start_read;
    assign finish       = request & acknowledge_hclk;
    assign start_op     = start_reload ? OP_RELOAD : start_push ? OP_PUSH : OP_READ;

    assign reload_busy  = reload_needed;
    assign push_pending = push_needed | (request & (request_op == OP_PUSH));

    grout_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_hclk)
    );

    // A clk reset abandons the transfer in flight and asks for a push of the
    // whole configuration once the clk domain is back.
    always @(posedge hclk) begin
        if (!hclk_rst_n) begin
            request       <= 1'b0;
            releasing     <= 1'b0;
            push_needed   <= 1'b0;
            reload_needed <= 1'b1;
            read_pending  <= 1'b0;
            read_done     <= 1'b0;
            reload_load   <= 1'b0;
        end else if (clk_in_reset) begin
            request       <= 1'b0;
            releasing     <= 1'b0;
            push_needed   <= 1'b1;
            reload_needed <= 1'b0;
            read_pending  <= 1'b0;
            read_done     <= 1'b0;
            reload_load   <= 1'b0;
        end else begin
            read_done     <= finish & (request_op == OP_READ);
            reload_load   <= finish & (request_op == OP_RELOAD);
            reload_needed <= reload_needed & ~reload_load;
            push_needed   <= write_commit | (push_needed & ~start_push);
            read_pending  <= read_request | (read_pending & ~start_read);
            if (finish) begin
                request   <= 1'b0;
                releasing <= 1'b1;
            end else if (releasing) begin
                releasing <= acknowledge_hclk;
            end else if (start) begin
                request   <= 1'b1;
            end
        end
    end

    // The word loads only as request rises. It must not move while a request
    // from before a reset can still be seen on the clk side.
    always @(posedge hclk) begin
        if (hclk_rst_n && !clk_in_reset && start) begin
            request_word <= {start_op, read_select, policy, home};
        end
    end

    grout_clock_gate u_read_data_gate (
        .clk         (hclk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        read_data <= response_word;
    end

    // ========================================================================
    // clk side
    // ========================================================================

    wire        request_clk;
    wire        perform;
    wire [1:0]  perform_op;
    wire [3:0]  perform_select;
    reg  [31:0] selected_word;
    wire        copy_clk;
    wire        answer_clk;

    assign perform_op     = request_word[OP_HIGH:OP_LOW];
    assign perform_select = request_word[SELECT_HIGH:SELECT_LOW];
    assign perform        = request_clk & ~acknowledge & ~hclk_in_reset;

    grout_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (request),
        .q     (request_clk)
    );

    always @(posedge clk) begin
        if (!clk_rst_n || hclk_in_reset) begin
            acknowledge <= 1'b0;
        end else if (perform) begin
            acknowledge <= 1'b1;
        end else if (!request_clk) begin
            acknowledge <= 1'b0;
        end
    end

    // Configuration copy
    grout_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      ((perform & (perform_op == OP_PUSH)) | ~clk_rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!clk_rst_n) begin
            cfg_policy <= 16'd0;
            cfg_home   <= 7'd0;
        end else begin
            cfg_policy <= request_word[22:7];
            cfg_home   <= request_word[6:0];
        end
    end

    // A reload also leaves both copies equal, so it counts as received
    always @(posedge clk) begin
        if (!clk_rst_n) begin
            cfg_received <= 1'b0;
        end else if (perform && perform_op != OP_READ) begin
            cfg_received <= 1'b1;
        end
    end

    // Read-back
    always @(*) begin
        case (perform_select)
            4'd2:    selected_word = status;
            4'd3:    selected_word = stores;
            4'd4:    selected_word = registers;
            4'd5:    selected_word = releases;
            4'd6:    selected_word = packets;
            4'd7:    selected_word = acks;
            4'd8:    selected_word = completes;
            default: selected_word = errors;
        endcase
    end

    grout_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (perform),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (perform_op == OP_RELOAD) begin
            response_word <= {9'd0, cfg_policy, cfg_home};
        end else begin
            response_word <= selected_word;
        end
    end

endmodule
