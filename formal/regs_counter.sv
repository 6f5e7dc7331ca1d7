// ============================================================================
//  regs_counter.sv    Counter reads across the wrap
// ============================================================================

module regs_counter (
    input  logic        clk,
    input  logic        reg_wr,
    input  logic        reg_rd,
    input  logic [6:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        inc_event,
    input  logic        inc_timeout_event,
    input  logic        inc_frame,
    input  logic [3:0]  inc_late,
    input  logic [3:0]  inc_dropped,
    input  logic [3:0]  inc_overflow,
    input  logic [3:0]  inc_malformed,
    input  logic [3:0]  inc_lockloss
);

    logic             rst_n = 1'b0;
    logic [31:0]      reg_rdata;
    logic [7:0]       tile_enable;
    logic             run;
    logic [11:0]      timeout;
    logic [7:0][3:0]  increment;
    logic [7:0][31:0] expected;
    logic             counter_read;

    brecon_regs dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .reg_wr            (reg_wr),
        .reg_rd            (reg_rd),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .tile_enable       (tile_enable),
        .run               (run),
        .timeout           (timeout),
        .link_locked       (8'h00),
        .expected          (8'h00),
        .slots_used        (6'd0),
        .r_valid           (1'b0),
        .inc_event         (inc_event),
        .inc_timeout_event (inc_timeout_event),
        .inc_frame         (inc_frame),
        .inc_late          (inc_late),
        .inc_dropped       (inc_dropped),
        .inc_overflow      (inc_overflow),
        .inc_malformed     (inc_malformed),
        .inc_lockloss      (inc_lockloss)
    );

    assign increment = {inc_lockloss, inc_malformed, inc_overflow, inc_dropped, inc_late,
                        {3'd0, inc_frame}, {3'd0, inc_timeout_event}, {3'd0, inc_event}};

    // Reference counters: every increment counted modulo 2^32, and a write of
    // any value leaves only the increment of its own cycle
    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
        for (int index = 0; index < 8; index++) begin
            if (!rst_n) begin
                expected[index] <= '0;
            end else if (reg_wr && reg_addr == 7'h10 + 7'(index)) begin
                expected[index] <= {28'd0, increment[index]};
            end else begin
                expected[index] <= expected[index] + {28'd0, increment[index]};
            end
        end
    end

    always_comb begin
        assume (!(reg_rd && reg_wr));
    end

    // A read returns the whole value before its own cycle's increment
    assign counter_read = rst_n && reg_rd && reg_addr[6:3] == 4'h2;

    always_comb begin
        if (counter_read) begin
            assert (reg_rdata == expected[reg_addr[2:0]]);
        end
    end

endmodule
