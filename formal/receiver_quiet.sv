// ============================================================================
//  receiver_quiet.sv    Receiver silent for 32 clk_bx edges after reset
// ============================================================================

`ifndef QUIET
`define QUIET 32
`endif

module receiver_quiet (
    input  logic       clk,
    input  logic       rst_bx_n,
    input  logic [3:0] nibble,
    input  logic       fifo_ready
);

    logic        rst_n_sync;
    logic        wr_en;
    logic [31:0] wr_data;
    logic        locked;
    logic        malformed_pulse;
    logic        lockloss_pulse;
    logic        overflow_pulse;

    // Functional mode: the receiver reset comes from the FIFO's synchronizer
    brecon_sync2 u_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_bx_n),
        .q     (rst_n_sync)
    );

    brecon_link_rx dut (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .nibble          (nibble),
        .fifo_ready      (fifo_ready),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .locked          (locked),
        .malformed_pulse (malformed_pulse),
        .lockloss_pulse  (lockloss_pulse),
        .overflow_pulse  (overflow_pulse)
    );

endmodule

// fifo_ready is read only under word_ready or header_pending, so while both
// are low the receiver state does not depend on the FIFO
module receiver_unlocked (
    input  logic clk,
    input  logic rst_n_sync,
    input  logic word_ready,
    input  logic header_pending,
    input  logic wr_en,
    input  logic malformed_pulse,
    input  logic lockloss_pulse,
    input  logic overflow_pulse
);

    localparam logic [5:0] QUIET_EDGES = `QUIET;

    logic [5:0] since_release = QUIET_EDGES;
    logic       quiet;

    // No claim until the first reset, since the start state is free
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            since_release <= '0;
        end else if (since_release != QUIET_EDGES) begin
            since_release <= since_release + 6'd1;
        end
    end

    assign quiet = !rst_n_sync || since_release != QUIET_EDGES;

    always_comb begin
        if (quiet) begin
            assert (!word_ready && !header_pending);
            assert (!wr_en && !malformed_pulse && !lockloss_pulse && !overflow_pulse);
        end
    end

endmodule

bind brecon_link_rx receiver_unlocked u_unlocked (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .word_ready      (word_ready),
    .header_pending  (header_pending),
    .wr_en           (wr_en),
    .malformed_pulse (malformed_pulse),
    .lockloss_pulse  (lockloss_pulse),
    .overflow_pulse  (overflow_pulse)
);
