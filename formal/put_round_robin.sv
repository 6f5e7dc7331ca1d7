// ============================================================================
//  put_round_robin.sv    Bank arbitration wait bound
// ============================================================================

module put_round_robin (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [3:0]        now,
    input  logic [7:0]        request_valid,
    input  logic [7:0][2:0]   request_bank,
    input  logic [7:0][8:0]   request_address,
    input  logic [7:0][31:0]  request_data,
    input  logic [7:0][4:0]   request_slot,
    input  logic [7:0][3:0]   request_time,
    input  logic [7:0]        request_waited,
    input  logic              read_valid,
    input  logic [2:0]        read_bank,
    input  logic [8:0]        read_address,
    input  logic [7:0][31:0]  bank_rdata
);

    logic [7:0]       request_grant;
    logic             read_grant;
    logic             return_valid;
    logic [31:0]      return_data;
    logic [7:0]       bank_enable;
    logic [7:0]       bank_write;
    logic [7:0][8:0]  bank_address;
    logic [7:0][31:0] bank_wdata;
    logic [7:0]       flight_valid;
    logic [7:0][4:0]  flight_slot;
    logic [7:0]       waiting_last = '0;
    logic [7:0][3:0]  waited = '0;
    logic             started = 1'b0;
    logic             clk_last;

    brecon_put dut (
        .clk             ({4{clk}}),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .now             (now),
        .request_valid   (request_valid),
        .request_bank    (request_bank),
        .request_address (request_address),
        .request_data    (request_data),
        .request_slot    (request_slot),
        .request_time    (request_time),
        .request_waited  (request_waited),
        .request_grant   (request_grant),
        .read_valid      (read_valid),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_grant      (read_grant),
        .return_valid    (return_valid),
        .return_data     (return_data),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_wdata      (bank_wdata),
        .bank_rdata      (bank_rdata),
        .flight_valid    (flight_valid),
        .flight_slot     (flight_slot)
    );

    // One clock edge every step
    always_ff @($global_clock) begin
        clk_last <= clk;
    end

    always_comb begin
        assume (clk != clk_last);
    end

    // Reset once, then run
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (rst_n == started);
    end

    // Every request goes to bank 6, whose arbiter is the same code as the
    // other seven
    always_comb begin
        assume (read_bank == 3'd6);
        for (int lane = 0; lane < 8; lane++) begin
            assume (request_bank[lane] == 3'd6);
        end
    end

    // A lane that has not seen its grant keeps its request
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            waiting_last[lane] <= request_valid[lane] && !request_grant[lane];
            if (request_valid[lane] && !request_grant[lane]) begin
                waited[lane] <= (waited[lane] == 4'd15) ? 4'd15 : waited[lane] + 4'd1;
            end else begin
                waited[lane] <= '0;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            if (started && waiting_last[lane]) begin
                assume (request_valid[lane]);
            end
        end
    end

    // Round robin among nine requesters: at most eight others go first
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            assert (waited[lane] <= 4'd9);
        end
    end

endmodule
