// ============================================================================
//  link_fifo_written.sv    Written flags and clear checks bound into the FIFO
// ============================================================================

// A flag per storage word, set by its write and cleared with the write
// pointer. Beside the flags, the acknowledge must rise a core cycle after
// the cleared read pointer, both pointers must be 0 when it falls, the read
// side must flag each reset once, and no accepted word may be dropped by a
// pointer clear. All but the last check start four edges of each clock
// after both pointers have been cleared once, when the synchronizers hold
// cleared values.
module link_fifo_written (
    input  logic       wr_clk,
    input  logic       rd_clk,
    input  logic       rst_bx_n,
    input  logic       rst_core_n,
    input  logic       wr_accept,
    input  logic       wr_clear,
    input  logic [2:0] wr_pointer,
    input  logic       rd_clear,
    input  logic       rd_valid,
    input  logic [2:0] rd_pointer,
    input  logic [2:0] rd_gray,
    input  logic       rd_in_reset,
    input  logic       clear_ack
);

    logic       armed;
    logic       ack_last   = 1'b0;
    logic       zero_last  = 1'b0;
    logic       rd_left    = 1'b0;
    logic [3:0] written    = '0;
    logic [2:0] wr_settled = '0;
    logic [2:0] rd_settled = '0;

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
    end

    always_ff @(posedge rd_clk) begin
        ack_last  <= clear_ack;
        zero_last <= rd_gray == 3'd0;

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

        // Accepted word dropped by the clear
        assert (!(wr_accept && wr_clear));
    end

endmodule

// The 1.0 design cleared each pointer while its half saw both resets
`ifdef FIFO_1V0
`define WR_CLEAR  wr_both
`define RD_CLEAR  rd_both
`define CLEAR_ACK 1'b0
`else
`define WR_CLEAR  wr_clear
`define RD_CLEAR  rd_clear
`define CLEAR_ACK clear_ack
`endif

bind brecon_link_fifo link_fifo_written u_written (
    .wr_clk      (wr_clk),
    .rd_clk      (rd_clk),
    .rst_bx_n    (rst_bx_n),
    .rst_core_n  (rst_core_n),
    .wr_accept   (wr_accept),
    .wr_clear    (`WR_CLEAR),
    .wr_pointer  (wr_pointer),
    .rd_clear    (`RD_CLEAR),
    .rd_valid    (rd_valid),
    .rd_pointer  (rd_pointer),
    .rd_gray     (rd_gray),
    .rd_in_reset (rd_in_reset),
    .clear_ack   (`CLEAR_ACK)
);
