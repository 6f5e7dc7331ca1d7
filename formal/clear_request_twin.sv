// ============================================================================
//  clear_request_twin.sv    Link FIFO beside a copy with a changed clear
// ============================================================================

// The copy (brecon_link_fifo_mutant) raises its clear request while the
// write half sees rst_bx_n alone instead of both resets. Writes and counter
// pulses stop while the receiver is in reset and for QUIET clk_bx edges
// after its release, which receiver_quiet.sv shows for brecon_link_rx.
// With POWER_UP both FIFOs start from any state and both resets rise
// together after the power-up reset. A copy that is not cleared then can
// keep a Gray register that disagrees with its pointer, so the check counts
// the words popped against the words written since the release.
`ifndef QUIET
`define QUIET 32
`endif

module clear_request_twin (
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

    localparam logic [5:0] QUIET_EDGES = `QUIET;

    logic        design_wr_reset_n;
    logic        design_wr_ready;
    logic        design_rd_valid;
    logic [31:0] design_rd_data;
    logic        design_rd_in_reset;
    logic        design_locked_core;
    logic        design_malformed_core;
    logic        design_lockloss_core;
    logic        design_overflow_core;
    logic        mutant_wr_reset_n;
    logic        mutant_wr_ready;
    logic        mutant_rd_valid;
    logic [31:0] mutant_rd_data;
    logic        mutant_rd_in_reset;
    logic        mutant_locked_core;
    logic        mutant_malformed_core;
    logic        mutant_lockloss_core;
    logic        mutant_overflow_core;

    logic        wr_clk_last      = 1'b0;
    logic        rd_clk_last      = 1'b0;
    logic [2:0]  wr_steps         = '0;
    logic [3:0]  rd_edges         = '0;
    logic        rst_bx_last      = 1'b0;
    logic        rst_core_last    = 1'b0;
    logic [3:0]  bx_reset_edges   = '0;
    logic [3:0]  core_reset_edges = '0;
    logic [5:0]  since_release    = QUIET_EDGES;
    logic        design_seen      = 1'b1;
    logic        mutant_seen      = 1'b1;
    logic        design_idle      = 1'b1;
    logic        mutant_idle      = 1'b1;
    logic        design_abort;
    logic        mutant_abort;
    logic        power_up;
    logic        quiet;
`ifdef POWER_UP
    logic        checked_wr_ready;
    logic        checked_rd_valid;
    logic [2:0]  words_written    = '0;
    logic [2:0]  words_popped     = '0;
`endif

    brecon_link_fifo design (
        .wr_clk          (wr_clk),
        .rd_clk          (rd_clk),
        .rst_bx_n        (rst_bx_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .wr_reset_n      (design_wr_reset_n),
        .wr_ready        (design_wr_ready),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .locked          (locked),
        .malformed_pulse (malformed_pulse),
        .lockloss_pulse  (lockloss_pulse),
        .overflow_pulse  (overflow_pulse),
        .rd_valid        (design_rd_valid),
        .rd_en           (rd_en),
        .rd_data         (design_rd_data),
        .rd_in_reset     (design_rd_in_reset),
        .locked_core     (design_locked_core),
        .malformed_core  (design_malformed_core),
        .lockloss_core   (design_lockloss_core),
        .overflow_core   (design_overflow_core)
    );

    brecon_link_fifo_mutant mutant (
        .wr_clk          (wr_clk),
        .rd_clk          (rd_clk),
        .rst_bx_n        (rst_bx_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .wr_reset_n      (mutant_wr_reset_n),
        .wr_ready        (mutant_wr_ready),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .locked          (locked),
        .malformed_pulse (malformed_pulse),
        .lockloss_pulse  (lockloss_pulse),
        .overflow_pulse  (overflow_pulse),
        .rd_valid        (mutant_rd_valid),
        .rd_en           (rd_en),
        .rd_data         (mutant_rd_data),
        .rd_in_reset     (mutant_rd_in_reset),
        .locked_core     (mutant_locked_core),
        .malformed_core  (mutant_malformed_core),
        .lockloss_core   (mutant_lockloss_core),
        .overflow_core   (mutant_overflow_core)
    );

    // ========================================================================
    //  Clocks and resets
    // ========================================================================

    // clk_core toggles every step and clk_bx every third step, rising with
    // a falling edge of clk_core
    always_ff @($global_clock) begin
        wr_clk_last <= wr_clk;
        rd_clk_last <= rd_clk;
        wr_steps    <= (wr_clk != wr_clk_last) ? 3'd1 : wr_steps + 3'd1;
        if (rd_clk && !rd_clk_last && rd_edges != 4'd12) begin
            rd_edges <= rd_edges + 4'd1;
        end
    end

    always_comb begin
        assume (rd_clk != rd_clk_last);
        assume ((wr_clk != wr_clk_last) == (wr_steps == 3'd3));
    end

    // Both resets low for the first twelve core edges
    assign power_up = rd_edges != 4'd12;

    always_comb begin
        if (power_up) begin
            assume (!rst_bx_n && !rst_core_n);
        end
`ifdef POWER_UP
        else begin
            assume (rst_bx_n && rst_core_n);
        end
`endif
    end

    // Each reset pin holds every level for at least twelve core edges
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
            assume (rst_bx_n == rst_bx_last);
        end
        if (core_reset_edges != 4'd12) begin
            assume (rst_core_n == rst_core_last);
        end
    end

    // ========================================================================
    //  Receiver after its reset
    // ========================================================================

    always_ff @(posedge wr_clk) begin
        if (!design_wr_reset_n) begin
            since_release <= '0;
        end else if (since_release != QUIET_EDGES) begin
            since_release <= since_release + 6'd1;
        end
    end

    assign quiet = !design_wr_reset_n || since_release != QUIET_EDGES;

    always_comb begin
        if (quiet) begin
            assume (!wr_en && !malformed_pulse && !lockloss_pulse && !overflow_pulse);
        end
    end

    // ========================================================================
    //  Lane view of both copies
    // ========================================================================

    // The lane queues an ABORT on each rising edge of rd_in_reset and holds
    // its seen flag high while rst_core_n is low. After that ABORT, or its
    // own reset, the lane stays idle until it pops a word, and a further
    // ABORT to an idle lane changes nothing.
    assign design_abort = design_rd_in_reset && !design_seen;
    assign mutant_abort = mutant_rd_in_reset && !mutant_seen;

    always_ff @(posedge rd_clk) begin
        design_seen <= design_rd_in_reset || !rst_core_n;
        mutant_seen <= mutant_rd_in_reset || !rst_core_n;

        if (design_abort || !rst_core_n) begin
            design_idle <= 1'b1;
        end else if (design_rd_valid && rd_en) begin
            design_idle <= 1'b0;
        end

        if (mutant_abort || !rst_core_n) begin
            mutant_idle <= 1'b1;
        end else if (mutant_rd_valid && rd_en) begin
            mutant_idle <= 1'b0;
        end
    end

`ifdef POWER_UP
    // ========================================================================
    //  Words since the release
    // ========================================================================

`ifdef MUTANT_CHECKED
    assign checked_wr_ready = mutant_wr_ready;
    assign checked_rd_valid = mutant_rd_valid;
`else
    assign checked_wr_ready = design_wr_ready;
    assign checked_rd_valid = design_rd_valid;
`endif

    // Both counts stop at 7, which is past the FIFO depth
    always_ff @(posedge wr_clk) begin
        if (!power_up && wr_en && checked_wr_ready && words_written != 3'd7) begin
            words_written <= words_written + 3'd1;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (!power_up && checked_rd_valid && rd_en && words_popped != 3'd7) begin
            words_popped <= words_popped + 3'd1;
        end
    end

    always_comb begin
        if (words_written != 3'd7) begin
            assert (words_popped <= words_written);
        end
    end
`elsif DATA_BIT
    // Every data bit is stored and read under the same control, so bit 0
    // stands for all 32
    always_comb begin
        assert (design_rd_valid == mutant_rd_valid);
        if (design_rd_valid) begin
            assert (design_rd_data[0] == mutant_rd_data[0]);
        end
    end
`else
    always_comb begin
        assert (design_wr_reset_n == mutant_wr_reset_n);
        assert (design_rd_valid == mutant_rd_valid);
`ifdef EVERY_ABORT
        assert (design_abort == mutant_abort);
`else
        if (design_abort != mutant_abort) begin
            assert (design_abort ? design_idle : mutant_idle);
        end
`endif
        assert (design_locked_core == mutant_locked_core);
        assert (design_malformed_core == mutant_malformed_core);
        assert (design_lockloss_core == mutant_lockloss_core);
        assert (design_overflow_core == mutant_overflow_core);
        if (!quiet) begin
            assert (design_wr_ready == mutant_wr_ready);
        end
    end
`endif

endmodule
