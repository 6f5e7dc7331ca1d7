// ============================================================================
//  link_rx_window.sv    Receiver with and without the window reset
// ============================================================================

module link_rx_window (
    input  logic       clk,
    input  logic       rst_bx_n,
    input  logic [3:0] nibble,
    input  logic       fifo_ready
);

    logic        rst_n_sync;
    logic        design_wr_en;
    logic [31:0] design_wr_data;
    logic        design_locked;
    logic        design_malformed;
    logic        design_lockloss;
    logic        design_overflow;
    logic        mutant_wr_en;
    logic [31:0] mutant_wr_data;
    logic        mutant_locked;
    logic        mutant_malformed;
    logic        mutant_lockloss;
    logic        mutant_overflow;
    logic        power_up = 1'b1;

    // Functional mode: the receiver reset comes from the FIFO's synchronizer
    brecon_sync2 u_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_bx_n),
        .q     (rst_n_sync)
    );

    brecon_link_rx design (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .nibble          (nibble),
        .fifo_ready      (fifo_ready),
        .wr_en           (design_wr_en),
        .wr_data         (design_wr_data),
        .locked          (design_locked),
        .malformed_pulse (design_malformed),
        .lockloss_pulse  (design_lockloss),
        .overflow_pulse  (design_overflow)
    );

    brecon_link_rx_mutant mutant (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .nibble          (nibble),
        .fifo_ready      (fifo_ready),
        .wr_en           (mutant_wr_en),
        .wr_data         (mutant_wr_data),
        .locked          (mutant_locked),
        .malformed_pulse (mutant_malformed),
        .lockloss_pulse  (mutant_lockloss),
        .overflow_pulse  (mutant_overflow)
    );

    // Power-up: the pad reset is low until the synchronizer has passed it
    always_ff @(posedge clk) begin
        power_up <= power_up && rst_n_sync;
    end

    always_comb begin
        if (power_up) begin
            assume (!rst_bx_n);
        end
    end

    always_comb begin
        if (!power_up) begin
            assert (design_wr_en == mutant_wr_en);
            assert (design_wr_data == mutant_wr_data);
            assert (design_locked == mutant_locked);
            assert (design_malformed == mutant_malformed);
            assert (design_lockloss == mutant_lockloss);
            assert (design_overflow == mutant_overflow);
        end
    end

endmodule
