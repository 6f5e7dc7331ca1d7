// ============================================================================
//  link_fifo_written.sv    Written flags and clear checks bound into the FIFO
// ============================================================================

// A flag per storage word, set by its write and cleared with the write
// pointer. All but the last check start four edges of each clock after both
// pointers have been cleared once, when the synchronizers hold cleared
// values.
module link_fifo_written (
    input  logic       wr_clk,
    input  logic       rd_clk,
    input  logic       rst_bx_n,
    input  logic       rst_core_n,
    input  logic       wr_bx_released,
    input  logic       wr_core_released,
    input  logic       clear_request,
    input  logic       clear_request_held,
    input  logic       clear_ack_wr,
    input  logic [2:0] rd_gray_wr,
    input  logic       wr_ready,
    input  logic       wr_accept,
    input  logic       wr_clear,
    input  logic [2:0] wr_pointer,
    input  logic       rd_bx_released,
    input  logic       rd_core_released,
    input  logic       clear_request_rd,
    input  logic [2:0] wr_pointer_rd,
    input  logic       rd_clear,
    input  logic       rd_valid,
    input  logic [2:0] rd_pointer,
    input  logic [2:0] rd_gray,
    input  logic       rd_in_reset,
    input  logic       clear_ack
);

    logic       armed;
    logic       wr_resets_seen;
    logic       wr_both_seen;
    logic       wr_handshake;
    logic       rd_resets_seen;
    logic       rd_handshake;
    logic [2:0] rd_pointer_drained;
    logic       ack_last           = 1'b0;
    logic       zero_last          = 1'b0;
    logic       rd_left            = 1'b0;
    logic       rd_resets_last     = 1'b0;
    logic       request_rd_last    = 1'b0;
    logic [2:0] rd_pointer_last    = '0;
    logic [2:0] wr_pointer_rd_last = '0;
    logic       wr_refused_last    = 1'b0;
    logic       wr_both_last       = 1'b0;
    logic       request_last       = 1'b0;
    logic       held_last          = 1'b0;
    logic       ack_wr_last        = 1'b0;
    logic [2:0] wr_pointer_last    = '0;
    logic [3:0] written            = '0;
    logic [2:0] wr_settled         = '0;
    logic [2:0] rd_settled         = '0;

    // Each half's own view of the resets and of the handshake
    assign wr_resets_seen = !wr_bx_released || !wr_core_released;
    assign wr_both_seen   = !wr_bx_released && !wr_core_released;
    assign wr_handshake   = clear_request || clear_request_held || clear_ack_wr;
    assign rd_resets_seen = !rd_bx_released || !rd_core_released;
    assign rd_handshake   = clear_request_rd || clear_ack;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            written <= '0;
        end else if (wr_accept) begin
            written[wr_pointer[1:0]] <= 1'b1;
        end

        if (wr_clear && wr_settled == 3'd0) begin
            wr_settled <= 3'd1;
        end else if (wr_settled != 3'd0 && rd_settled != 3'd0 && wr_settled != 3'd5) begin
            wr_settled <= wr_settled + 3'd1;
        end

        wr_refused_last <= wr_resets_seen || wr_handshake;
        wr_both_last    <= wr_both_seen;
        request_last    <= clear_request;
        held_last       <= clear_request_held;
        ack_wr_last     <= clear_ack_wr;
        wr_pointer_last <= wr_pointer;
    end

    always_ff @(posedge rd_clk) begin
        ack_last           <= clear_ack;
        zero_last          <= rd_gray == 3'd0;
        rd_resets_last     <= rd_resets_seen;
        request_rd_last    <= clear_request_rd;
        rd_pointer_last    <= rd_pointer;
        wr_pointer_rd_last <= wr_pointer_rd;

        if (!rst_bx_n || !rst_core_n) begin
            rd_left <= 1'b0;
        end else if (!rd_in_reset) begin
            rd_left <= 1'b1;
        end

        if (rd_clear && rd_settled == 3'd0) begin
            rd_settled <= 3'd1;
        end else if (rd_settled != 3'd0 && wr_settled != 3'd0 && rd_settled != 3'd5) begin
            rd_settled <= rd_settled + 3'd1;
        end
    end

    assign armed = wr_settled == 3'd5 && rd_settled == 3'd5;

    assign rd_pointer_drained = (rd_pointer_last == wr_pointer_rd_last) ? rd_pointer_last : rd_pointer_last + 3'd1;

    always_comb begin
        if (armed && rd_valid) begin
            assert (written[rd_pointer[1:0]]);
        end

        // Acknowledge a cycle after the cleared read pointer
        if (armed && !ack_last && clear_ack) begin
            assert (zero_last);
        end

        // Both pointers cleared when the acknowledge falls
        if (armed && ack_last && !clear_ack) begin
            assert (wr_pointer == 3'd0 && rd_pointer == 3'd0);
        end

        // Read side flagged in reset again with no reset pin low
        if (armed && rd_left) begin
            assert (!rd_in_reset);
        end

        // Write side refuses words in reset
        if (armed && wr_resets_seen) begin
            assert (!wr_ready);
        end

        // Read side reads nothing in reset
        if (armed && rd_resets_seen) begin
            assert (!rd_valid);
        end

`ifndef FIFO_1V0
        // Read pointer drained one entry a cycle
        if (armed && rd_resets_last && !request_rd_last) begin
            assert (rd_pointer == rd_pointer_drained);
        end

        // Write side refuses words until the handshake is at rest
        if (armed && wr_handshake) begin
            assert (!wr_ready);
        end

        // Read side reads nothing until the handshake is at rest
        if (armed && rd_handshake) begin
            assert (!rd_valid);
        end

        // Read side flagged in reset while it refuses to read
        if (armed && (rd_resets_seen || rd_handshake)) begin
            assert (rd_in_reset);
        end

        // Write pointer held, cleared from the second request cycle
        if (armed && wr_refused_last) begin
            assert (wr_pointer == wr_pointer_last || (wr_pointer == 3'd0 && request_last && held_last));
        end

        // Request set by both resets, cleared by the acknowledge
        if (armed) begin
            assert (clear_request == (wr_both_last || (request_last && !ack_wr_last)));
        end

        // Acknowledge only while the request is seen
        if (armed && clear_ack) begin
            assert (request_rd_last);
        end

        // Acknowledge held until the request falls
        if (armed && ack_last && request_rd_last) begin
            assert (clear_ack);
        end

        // Cleared read pointer seen by the acknowledge
        if (armed && !ack_wr_last && clear_ack_wr) begin
            assert (rd_gray_wr == 3'd0);
        end
`endif

        // Accepted word dropped by the clear
        assert (!(wr_accept && wr_clear));
    end

endmodule

// The 1.0 design cleared each pointer while its half saw both resets and
// had no handshake
`ifdef FIFO_1V0
`define WR_CLEAR    wr_both
`define RD_CLEAR    rd_both
`define REQUEST     1'b0
`define HELD        1'b0
`define ACK_WR      1'b0
`define REQUEST_RD  1'b0
`define CLEAR_ACK   1'b0
`else
`define WR_CLEAR    wr_clear
`define RD_CLEAR    rd_clear
`define REQUEST     clear_request
`define HELD        clear_request_held
`define ACK_WR      clear_ack_wr
`define REQUEST_RD  clear_request_rd
`define CLEAR_ACK   clear_ack
`endif

bind brecon_link_fifo link_fifo_written u_written (
    .wr_clk             (wr_clk),
    .rd_clk             (rd_clk),
    .rst_bx_n           (rst_bx_n),
    .rst_core_n         (rst_core_n),
    .wr_bx_released     (wr_bx_released),
    .wr_core_released   (wr_core_released),
    .clear_request      (`REQUEST),
    .clear_request_held (`HELD),
    .clear_ack_wr       (`ACK_WR),
    .rd_gray_wr         (rd_gray_wr),
    .wr_ready           (wr_ready),
    .wr_accept          (wr_accept),
    .wr_clear           (`WR_CLEAR),
    .wr_pointer         (wr_pointer),
    .rd_bx_released     (rd_bx_released),
    .rd_core_released   (rd_core_released),
    .clear_request_rd   (`REQUEST_RD),
    .wr_pointer_rd      (wr_pointer_rd),
    .rd_clear           (`RD_CLEAR),
    .rd_valid           (rd_valid),
    .rd_pointer         (rd_pointer),
    .rd_gray            (rd_gray),
    .rd_in_reset        (rd_in_reset),
    .clear_ack          (`CLEAR_ACK)
);
