// ============================================================================
//  link_fifo_reached.sv    Deliveries after each kind of reset
// ============================================================================

module link_fifo_reached (
    input  logic       wr_clk,
    input  logic       rd_clk,
    input  logic       rst_bx_n,
    input  logic       rst_core_n,
    input  logic       armed,
    input  logic       wr_accept,
    input  logic       wr_clear,
    input  logic [2:0] wr_pointer,
    input  logic       rd_valid,
    input  logic       rd_en,
    input  logic [2:0] rd_pointer
);

    typedef struct packed {
        logic       active;
        logic       armed;
        logic       bx;
        logic       core;
        logic       cleared;
        logic [4:0] overlap;
        logic [3:0] ended;      // short overlap, no overlap, bx alone, core alone
    } episode_t;

    logic       bx_low;
    logic       core_low;
    logic       short_overlap;
    logic       no_overlap;
    logic       lone_bx;
    logic       lone_core;
    logic       delivered;
    logic [3:0] fresh = '0;

    episode_t   episode;
    episode_t   episode_next;
    episode_t   episode_rise = '0;
    episode_t   episode_fall = '0;

    // Reset episode, from the first step with a reset low to the next step
    // with both high. Every model step holds exactly one clk_core edge, so
    // the state is kept as the XOR of a rising-edge and a falling-edge half
    // and moves on once a step, to count an overlap of a single step.
    assign episode = episode_rise ^ episode_fall;

    always_ff @(posedge rd_clk) begin
        episode_rise <= episode_next ^ episode_fall;
    end

    always_ff @(negedge rd_clk) begin
        episode_fall <= episode_next ^ episode_rise;
    end

    assign bx_low   = !rst_bx_n;
    assign core_low = !rst_core_n;

    // Overlap in model steps, 18 steps being 75 ns
    assign short_overlap = episode.overlap != 5'd0 && episode.overlap < 5'd18;
    assign no_overlap    = episode.bx && episode.core && episode.overlap == 5'd0;
    assign lone_bx       = episode.bx && !episode.core;
    assign lone_core     = episode.core && !episode.bx;

    always_comb begin
        episode_next = episode;

        if ((bx_low || core_low) && !episode.active) begin
            episode_next        = '0;
            episode_next.active = 1'b1;
            episode_next.armed  = armed;
        end

        if (bx_low || core_low) begin
            episode_next.bx   = episode_next.bx || bx_low;
            episode_next.core = episode_next.core || core_low;
            if (bx_low && core_low && episode_next.overlap != 5'd31) begin
                episode_next.overlap = episode_next.overlap + 5'd1;
            end
        end else if (episode.active) begin
            episode_next.active = 1'b0;
            episode_next.ended  = {4{episode.armed}} & {short_overlap, no_overlap, lone_bx, lone_core};
        end

        // The handshake may clear the pointers after the episode has ended
        if (wr_clear) begin
            episode_next.cleared = 1'b1;
        end
    end

    // Words written since the last episode ended
    always_ff @(posedge wr_clk) begin
        if (episode.active) begin
            fresh <= '0;
        end else if (wr_accept) begin
            fresh[wr_pointer[1:0]] <= 1'b1;
        end
    end

    assign delivered = armed && !episode.active && !bx_low && !core_low && rd_valid && rd_en
                    && fresh[rd_pointer[1:0]];

`ifdef RESET_ONCE
    always_comb begin
        power_up_delivered: cover (delivered);
    end
`else
    always_comb begin
        short_overlap_cleared: cover (delivered && episode.ended[3] && episode.cleared);
        short_overlap_kept:    cover (delivered && episode.ended[3] && !episode.cleared);
        no_overlap_delivered:  cover (delivered && episode.ended[2]);
        lone_bx_delivered:     cover (delivered && episode.ended[1]);
        lone_core_delivered:   cover (delivered && episode.ended[0]);
    end
`endif

endmodule

bind brecon_link_fifo link_fifo_reached u_reached (
    .wr_clk     (wr_clk),
    .rd_clk     (rd_clk),
    .rst_bx_n   (rst_bx_n),
    .rst_core_n (rst_core_n),
    .armed      (u_written.armed),
    .wr_accept  (wr_accept),
    .wr_clear   (wr_clear),
    .wr_pointer (wr_pointer),
    .rd_valid   (rd_valid),
    .rd_en      (rd_en),
    .rd_pointer (rd_pointer)
);
