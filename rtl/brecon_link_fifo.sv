// ============================================================================
//  brecon_link_fifo.sv    Four-word link FIFO between bunch and core clocks
// ============================================================================

module brecon_link_fifo (
    input  logic        wr_clk,
    input  logic        rd_clk,
    input  logic        rst_bx_n,
    input  logic        rst_core_n,
    input  logic        test_mode,

    // write side
    output logic        wr_reset_n,
    output logic        wr_ready,
    input  logic        wr_en,
    input  logic [31:0] wr_data,
    input  logic        locked,
    input  logic        malformed_pulse,
    input  logic        lockloss_pulse,
    input  logic        overflow_pulse,

    // read side
    output logic        rd_valid,
    input  logic        rd_en,
    output logic [31:0] rd_data,
    output logic        rd_in_reset,
    output logic        locked_core,
    output logic        malformed_core,
    output logic        lockloss_core,
    output logic        overflow_core
);

    logic        wr_bx_released;
    logic        wr_core_released;
    logic        wr_block;
    logic        wr_both;
    logic        clear_request;
    logic        clear_request_held;
    logic        clear_pending;
    logic        clear_ack_wr;
    logic        wr_clear;
    logic [2:0]  wr_pointer;
    logic [2:0]  wr_pointer_next;
    logic [2:0]  wr_gray;
    logic [2:0]  rd_gray_wr;
    logic [2:0]  rd_pointer_wr;
    logic        full;
    logic        wr_accept;
    logic        overflow_mute;
    logic [2:0]  event_toggle;

    logic        rd_bx_released;
    logic        rd_core_released;
    logic        rd_block;
    logic        clear_request_rd;
    logic        clear_ack;
    logic        rd_clear;
    logic [2:0]  rd_pointer;
    logic [2:0]  rd_pointer_next;
    logic [2:0]  rd_gray;
    logic [2:0]  wr_gray_rd;
    logic [2:0]  wr_pointer_rd;
    logic        empty;
    logic        rd_step;
    logic [2:0]  event_sync;
    logic [2:0]  event_seen;
    logic [2:0]  event_change;

    logic [3:0][31:0] stored;

    // ========================================================================
    //  Write side
    // ========================================================================

    // Both resets are sampled as data, so assertion is synchronous as well
    brecon_sync2 u_wr_bx_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (rst_bx_n),
        .q     (wr_bx_released)
    );

    brecon_sync2 u_wr_core_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (wr_core_released)
    );

    brecon_sync2 #(.WIDTH(3)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (rd_gray),
        .q     (rd_gray_wr)
    );

    brecon_sync2 u_clear_ack_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (clear_ack),
        .q     (clear_ack_wr)
    );

    // Pointer clearing. While the write half sees both resets it raises
    // clear_request, which the read half answers with clear_ack once its own
    // pointer is cleared, a four-phase handshake through two-flop
    // synchronizers. The write pointer is cleared from the second cycle of
    // the request, so that the read half sees the request, and stops
    // reading, before the cleared Gray pointer reaches it. The request
    // falls only once the acknowledge has come and the overlap has ended.
    // Both halves stay blocked until the handshake is back at rest, so a
    // read half that saw no overlap, or saw it for longer or shorter than
    // the write half, is still cleared, and an overlap of any length either
    // clears both pointers or neither. A request that rises again while the
    // last acknowledge is still high may end early, but both pointers have
    // stayed cleared since that handshake, as both halves were blocked. The
    // request is set by the resets alone, so that it also settles from an
    // unknown start in simulation.
    assign wr_both  = !wr_bx_released && !wr_core_released;
    assign wr_clear = clear_request && clear_request_held;

    always_ff @(posedge wr_clk) begin
        if (wr_both) begin
            clear_request <= 1'b1;
        end else if (clear_ack_wr) begin
            clear_request <= 1'b0;
        end
        clear_request_held <= clear_request;
    end

    assign clear_pending = clear_request || clear_request_held || clear_ack_wr;
    assign wr_block      = !wr_bx_released || !wr_core_released || clear_pending;
    assign wr_reset_n    = test_mode ? rst_bx_n : wr_bx_released;

    assign rd_pointer_wr   = {rd_gray_wr[2], ^rd_gray_wr[2:1], ^rd_gray_wr};
    assign full            = (wr_pointer[1:0] == rd_pointer_wr[1:0]) && (wr_pointer[2] != rd_pointer_wr[2]);
    assign wr_ready        = !full && !wr_block;
    assign wr_accept       = wr_en && wr_ready;
    assign wr_pointer_next = wr_pointer + 3'd1;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_pointer <= '0;
            wr_gray    <= '0;
        end else if (wr_accept) begin
            wr_pointer <= wr_pointer_next;
            wr_gray    <= wr_pointer_next ^ (wr_pointer_next >> 1);
        end
    end

    // Storage words
    for (genvar index = 0; index < 4; index++) begin : gen_word
        logic        word_write;
        logic        word_clk;
        logic [31:0] word;

        assign word_write = wr_accept && (wr_pointer[1:0] == index);

        brecon_clkgate u_gate (
            .clk     (wr_clk),
            .enable  (word_write),
            .scan_en (test_mode),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= wr_data;
        end

        assign stored[index] = word;
    end

    // After a reset the receiver may still be dropping the rest of a fragment
    // that the reset cut. Those drops are not overflows, so overflow pulses
    // stay muted until the first word is accepted again.
    always_ff @(posedge wr_clk) begin
        if (wr_block) begin
            overflow_mute <= 1'b1;
        end else if (wr_accept) begin
            overflow_mute <= 1'b0;
        end
    end

    // Counter event toggles
    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            event_toggle <= '0;
        end else if (!wr_block) begin
            event_toggle <= event_toggle ^ {overflow_pulse && !overflow_mute, lockloss_pulse, malformed_pulse};
        end
    end

    // ========================================================================
    //  Read side
    // ========================================================================

    brecon_sync2 u_rd_bx_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (rst_bx_n),
        .q     (rd_bx_released)
    );

    brecon_sync2 u_rd_core_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (rd_core_released)
    );

    brecon_sync2 #(.WIDTH(3)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (wr_gray),
        .q     (wr_gray_rd)
    );

    brecon_sync2 u_clear_request_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (clear_request),
        .q     (clear_request_rd)
    );

    // The read pointer is cleared while the write half's request is seen,
    // and the acknowledge rises the cycle after the cleared Gray pointer has
    // been registered, so that the write half sees it before it sees the
    // acknowledge.
    assign rd_clear    = clear_request_rd;
    assign rd_block    = !rd_bx_released || !rd_core_released || clear_request_rd || clear_ack;
    assign rd_in_reset = rd_block;

    always_ff @(posedge rd_clk) begin
        clear_ack <= clear_request_rd && (rd_gray == 3'd0);
    end

    assign wr_pointer_rd   = {wr_gray_rd[2], ^wr_gray_rd[2:1], ^wr_gray_rd};
    assign empty           = (rd_pointer == wr_pointer_rd);
    assign rd_valid        = !empty && !rd_block;
    assign rd_data         = stored[rd_pointer[1:0]];
    assign rd_pointer_next = rd_pointer + 3'd1;

    // During a reset the read pointer walks up to the synchronized write
    // pointer one entry a cycle. A direct load could change several Gray bits
    // at once while the write side, not yet in reset, still samples them.
    assign rd_step = rd_block ? !empty : (rd_en && rd_valid);

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_pointer <= '0;
            rd_gray    <= '0;
        end else if (rd_step) begin
            rd_pointer <= rd_pointer_next;
            rd_gray    <= rd_pointer_next ^ (rd_pointer_next >> 1);
        end
    end

    // Lock status and counter events
    brecon_sync2 u_locked_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (locked),
        .q     (locked_core)
    );

    brecon_sync2 #(.WIDTH(3)) u_event_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (event_toggle),
        .q     (event_sync)
    );

    always_ff @(posedge rd_clk) begin
        event_seen <= event_sync;
    end

    assign event_change   = (event_sync ^ event_seen) & {3{!rd_block}};
    assign overflow_core  = event_change[2];
    assign lockloss_core  = event_change[1];
    assign malformed_core = event_change[0];

endmodule
