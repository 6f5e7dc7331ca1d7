// ============================================================================
//  link_fifo_written.sv    Written flags bound into the link FIFO
// ============================================================================

// A flag per storage word, set by its write and cleared with the write
// pointer. Checks start four edges of each clock after both pointers have
// been cleared once, when the synchronizers hold cleared values.
module link_fifo_written (
    input  logic       wr_clk,
    input  logic       rd_clk,
    input  logic       wr_accept,
    input  logic       wr_clear,
    input  logic [2:0] wr_pointer,
    input  logic       rd_clear,
    input  logic       rd_valid,
    input  logic [2:0] rd_pointer
);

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
        if (rd_clear && rd_settled == 3'd0) begin
            rd_settled <= 3'd1;
        end else if (rd_settled != 3'd0 && wr_settled != 3'd0 && rd_settled != 3'd5) begin
            rd_settled <= rd_settled + 3'd1;
        end
    end

    always_comb begin
        if (wr_settled == 3'd5 && rd_settled == 3'd5 && rd_valid) begin
            assert (written[rd_pointer[1:0]]);
        end
    end

endmodule

// The 1.0 design cleared each pointer while its half saw both resets
`ifdef FIFO_1V0
`define WR_CLEAR wr_both
`define RD_CLEAR rd_both
`else
`define WR_CLEAR wr_clear
`define RD_CLEAR rd_clear
`endif

bind brecon_link_fifo link_fifo_written u_written (
    .wr_clk     (wr_clk),
    .rd_clk     (rd_clk),
    .wr_accept  (wr_accept),
    .wr_clear   (`WR_CLEAR),
    .wr_pointer (wr_pointer),
    .rd_clear   (`RD_CLEAR),
    .rd_valid   (rd_valid),
    .rd_pointer (rd_pointer)
);
