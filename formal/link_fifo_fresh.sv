// ============================================================================
//  link_fifo_fresh.sv    Link FIFO reads only words written since reset
// ============================================================================

// The two resets fall and rise independently, in any order and with any
// overlap or none, each holding every level for at least twelve core edges.
// The single task keeps both resets high after the first, as after the
// reset that ends test mode. The glitch task lets a reset fall again at once
// after its release. BX_PHASE fixes the bunch clock, where 2 puts its edges
// on core edges and 1 half a core period after them.
`ifdef RESET_GLITCH
`define RELEASE_ALLOWED 1'b1
`else
`define RELEASE_ALLOWED 1'b0
`endif

`ifdef RESET_ONCE
`define SINGLE_RESET 1'b1
`else
`define SINGLE_RESET 1'b0
`endif

module link_fifo_fresh (
    input  logic        wr_clk,
    input  logic        rd_clk,
    input  logic        rst_bx_n,
    input  logic        rst_core_n,
    input  logic        wr_en,
    input  logic [31:0] wr_data,
    input  logic        locked,
    input  logic        malformed_pulse,
    input  logic        lockloss_pulse,
    input  logic        overflow_pulse,
    input  logic        rd_en
);

    logic [7:0]  flags;
    logic [31:0] rd_data;
    logic [3:0]  rd_edges = '0;
`ifdef BX_PHASE
    logic        wr_clk_last = 1'b0;
    logic        rd_clk_last = 1'b1;
    logic [2:0]  wr_steps    = `BX_PHASE;
`else
    logic        wr_clk_last;
    logic        rd_clk_last;
    logic [2:0]  wr_steps;
`endif
    logic        power_up;
    logic        rst_bx_last;
    logic        rst_core_last;
    logic [3:0]  bx_reset_edges   = '0;
    logic [3:0]  core_reset_edges = '0;

    brecon_link_fifo dut (
        .wr_clk          (wr_clk),
        .rd_clk          (rd_clk),
        .rst_bx_n        (rst_bx_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .wr_reset_n      (flags[0]),
        .wr_ready        (flags[1]),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .locked          (locked),
        .malformed_pulse (malformed_pulse),
        .lockloss_pulse  (lockloss_pulse),
        .overflow_pulse  (overflow_pulse),
        .rd_valid        (flags[2]),
        .rd_en           (rd_en),
        .rd_data         (rd_data),
        .rd_in_reset     (flags[3]),
        .locked_core     (flags[4]),
        .malformed_core  (flags[5]),
        .lockloss_core   (flags[6]),
        .overflow_core   (flags[7])
    );

`ifdef TWIN
    // Second FIFO, a changed copy that must match the first at every port
    logic [7:0]  twin_flags;
    logic [31:0] twin_rd_data;

    brecon_link_fifo_twin twin (
        .wr_clk          (wr_clk),
        .rd_clk          (rd_clk),
        .rst_bx_n        (rst_bx_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .wr_reset_n      (twin_flags[0]),
        .wr_ready        (twin_flags[1]),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .locked          (locked),
        .malformed_pulse (malformed_pulse),
        .lockloss_pulse  (lockloss_pulse),
        .overflow_pulse  (overflow_pulse),
        .rd_valid        (twin_flags[2]),
        .rd_en           (rd_en),
        .rd_data         (twin_rd_data),
        .rd_in_reset     (twin_flags[3]),
        .locked_core     (twin_flags[4]),
        .malformed_core  (twin_flags[5]),
        .lockloss_core   (twin_flags[6]),
        .overflow_core   (twin_flags[7])
    );

    always_comb begin
        assert (twin_flags == flags);
        if (flags[2]) begin
            assert (twin_rd_data == rd_data);
        end
    end
`endif

    // Power-up: both resets low for twelve core edges clear both sides
    always_ff @($global_clock) begin
        wr_clk_last <= wr_clk;
        rd_clk_last <= rd_clk;
        if (rd_clk && !rd_clk_last && rd_edges != 4'd12) begin
            rd_edges <= rd_edges + 4'd1;
        end
    end

    assign power_up = rd_edges != 4'd12;

    always_comb begin
        if (power_up) begin
            assume (!rst_bx_n && !rst_core_n);
        end else if (`SINGLE_RESET) begin
            assume (rst_bx_n && rst_core_n);
        end
    end

    // clk_core toggles every step and clk_bx every third step from a free
    // start, so the bunch clock is a third of the core clock at any phase
    always_ff @($global_clock) begin
        if (wr_clk != wr_clk_last) begin
            wr_steps <= 3'd1;
        end else begin
            wr_steps <= wr_steps + 3'd1;
        end
    end

    always_comb begin
        assume (rd_clk != rd_clk_last);
        assume ((wr_clk != wr_clk_last) == (wr_steps == 3'd3));
    end

    // Each reset pin holds every level for at least 100 ns, twelve core
    // edges. The specification gives the low time. The high time is assumed,
    // because a release shorter than the synchronizers can leave the
    // pointers apart.
    always_ff @($global_clock) begin
        rst_bx_last   <= rst_bx_n;
        rst_core_last <= rst_core_n;
        if (rst_bx_n != rst_bx_last) begin
            bx_reset_edges <= '0;
        end else if (rd_clk && !rd_clk_last && bx_reset_edges != 4'd12) begin
            bx_reset_edges <= bx_reset_edges + 4'd1;
        end
        if (rst_core_n != rst_core_last) begin
            core_reset_edges <= '0;
        end else if (rd_clk && !rd_clk_last && core_reset_edges != 4'd12) begin
            core_reset_edges <= core_reset_edges + 4'd1;
        end
    end

    always_comb begin
        if (bx_reset_edges != 4'd12) begin
            assume (rst_bx_n == rst_bx_last || (rst_bx_last && `RELEASE_ALLOWED));
        end
        if (core_reset_edges != 4'd12) begin
            assume (rst_core_n == rst_core_last || (rst_core_last && `RELEASE_ALLOWED));
        end
    end

`ifdef FIFO_INVARIANTS
    // clk_bx past its free first half period
    always_comb begin
        if (rd_edges >= 4'd5) begin
            assert (wr_steps >= 3'd1 && wr_steps <= 3'd3);
        end
    end
`endif

endmodule
