// ============================================================================
//  link_fifo_invariants.sv    Supporting invariants for the FIFO induction
// ============================================================================

module link_fifo_invariants #(
    parameter bit HANDSHAKE = 1'b1
) (
    input  logic       wr_clk,
    input  logic       rd_clk,
    input  logic       rst_bx_n,
    input  logic       rst_core_n,

    input  logic       wr_bx_released,
    input  logic       wr_core_released,
    input  logic       wr_clear,
    input  logic [2:0] wr_pointer,
    input  logic       rd_bx_first,
    input  logic       rd_core_first,
    input  logic       rd_block,
    input  logic       clear_request_rd,
    input  logic [2:0] rd_pointer,
    input  logic [2:0] wr_gray_first,
    input  logic [2:0] wr_gray_rd,

    input  logic [3:0] written,
    input  logic [2:0] wr_settled,
    input  logic [2:0] rd_settled
);

    logic [2:0] rd_edges    = '0;
    logic [2:0] wr_edges    = '0;
    logic [2:0] bx_steady   = '0;
    logic [2:0] core_steady = '0;
    logic       cleared     = 1'b0;

    logic       sampled;
    logic       partly_written;
    logic [2:0] wr_pointer_first;
    logic [2:0] wr_pointer_rd;
    logic [3:0] written_expected;

    function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
        return {gray[2], ^gray[2:1], ^gray};
    endfunction

    // ========================================================================
    //  Observer state
    // ========================================================================

    // Edges since start
    always_ff @(posedge rd_clk) begin
        if (rd_edges != 3'd4) begin
            rd_edges <= rd_edges + 3'd1;
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_edges != 3'd6) begin
            wr_edges <= wr_edges + 3'd1;
        end
    end

    // clk_core edges since each reset pin last changed. The first edge is
    // not counted as a change, because the synchronizer flop that it
    // compares against starts unknown.
    always_ff @(posedge rd_clk) begin
        if (rst_bx_n != rd_bx_first && rd_edges != 3'd0) begin
            bx_steady <= '0;
        end else if (bx_steady != 3'd7) begin
            bx_steady <= bx_steady + 3'd1;
        end

        if (rst_core_n != rd_core_first && rd_edges != 3'd0) begin
            core_steady <= '0;
        end else if (core_steady != 3'd7) begin
            core_steady <= core_steady + 3'd1;
        end
    end

    // First pointer clear by the handshake, once the synchronizers and the
    // request hold values sampled since start
    always_ff @(posedge wr_clk) begin
        if (wr_clear && clear_request_rd && rd_settled != 3'd0 && wr_edges >= 3'd4 && rd_edges == 3'd4) begin
            cleared <= 1'b1;
        end
    end

    assign sampled          = wr_edges >= 3'd3 && rd_edges >= 3'd3;
    assign wr_pointer_first = gray_to_binary(wr_gray_first);
    assign wr_pointer_rd    = gray_to_binary(wr_gray_rd);
    assign written_expected = (4'd1 << wr_pointer[1:0]) - 4'd1;
    assign partly_written   = written != 4'b1111;

    always_comb begin

        // ====================================================================
        //  Checker state
        // ====================================================================

        assert (wr_settled <= 3'd5 && rd_settled <= 3'd5);

        // Words written since the last clear, in pointer order
        if (wr_settled != 3'd0) begin
            assert (written == 4'b1111 || (!wr_pointer[2] && written == written_expected));
        end

        // ====================================================================
        //  Reset synchronizers
        // ====================================================================

        // Steady pin seen alike by both halves
        if (sampled && bx_steady == 3'd7) begin
            assert (wr_bx_released == rd_bx_first);
        end

        if (sampled && core_steady == 3'd7) begin
            assert (wr_core_released == rd_core_first);
        end

        // ====================================================================
        //  Handshake
        // ====================================================================

        // The power-up reset starts the handshake, so the first clear comes
        // by the fifth clk_bx edge. With that bound no 40-step window of the
        // induction can lie wholly before the first clear.
        if (HANDSHAKE && !cleared) begin
            assert (wr_edges <= 3'd5);
        end

        if (HANDSHAKE && !cleared && rd_edges >= 3'd3) begin
            assert (rd_block);
        end

        if (HANDSHAKE && cleared) begin
            assert (wr_settled != 3'd0 && rd_settled != 3'd0);
        end

        // Pointers in order after a clear
        if (HANDSHAKE && cleared && partly_written && !clear_request_rd) begin
            assert (rd_pointer <= wr_pointer_rd && wr_pointer_rd <= wr_pointer_first && wr_pointer_first <= wr_pointer);
        end
    end

endmodule

// The 1.0 FIFO has no handshake, so it keeps only the checks that hold
// without one
`ifdef FIFO_1V0
bind brecon_link_fifo link_fifo_invariants #(.HANDSHAKE(1'b0)) u_invariants (
    .wr_clk           (wr_clk),
    .rd_clk           (rd_clk),
    .rst_bx_n         (rst_bx_n),
    .rst_core_n       (rst_core_n),
    .wr_bx_released   (wr_bx_released),
    .wr_core_released (wr_core_released),
    .wr_clear         (wr_both),
    .wr_pointer       (wr_pointer),
    .rd_bx_first      (u_rd_bx_sync.first_stage),
    .rd_core_first    (u_rd_core_sync.first_stage),
    .rd_block         (rd_block),
    .clear_request_rd (1'b0),
    .rd_pointer       (rd_pointer),
    .wr_gray_first    (u_wr_gray_sync.first_stage),
    .wr_gray_rd       (wr_gray_rd),
    .written          (u_written.written),
    .wr_settled       (u_written.wr_settled),
    .rd_settled       (u_written.rd_settled)
);
`else
bind brecon_link_fifo link_fifo_invariants u_invariants (
    .wr_clk           (wr_clk),
    .rd_clk           (rd_clk),
    .rst_bx_n         (rst_bx_n),
    .rst_core_n       (rst_core_n),
    .wr_bx_released   (wr_bx_released),
    .wr_core_released (wr_core_released),
    .wr_clear         (wr_clear),
    .wr_pointer       (wr_pointer),
    .rd_bx_first      (u_rd_bx_sync.first_stage),
    .rd_core_first    (u_rd_core_sync.first_stage),
    .rd_block         (rd_block),
    .clear_request_rd (clear_request_rd),
    .rd_pointer       (rd_pointer),
    .wr_gray_first    (u_wr_gray_sync.first_stage),
    .wr_gray_rd       (wr_gray_rd),
    .written          (u_written.written),
    .wr_settled       (u_written.wr_settled),
    .rd_settled       (u_written.rd_settled)
);
`endif
