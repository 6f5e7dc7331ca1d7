// ============================================================================
//  put_port_enable.sv    Put engine with and without the enable reset
// ============================================================================

module put_port_enable (
    input  logic              clk,
    input  logic              rst_core_n,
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
    input  logic [7:0][31:0]  other_rdata,
    input  logic [31:0]       memory_word
);

    logic             rst_n;
    logic             clk_last;
    logic             power_up = 1'b1;

    logic [7:0]       design_request_grant;
    logic             design_read_grant;
    logic             design_return_valid;
    logic [31:0]      design_return_data;
    logic [7:0]       design_bank_enable;
    logic [7:0]       design_bank_write;
    logic [7:0][8:0]  design_bank_address;
    logic [7:0][31:0] design_bank_wdata;
    logic [7:0][31:0] design_bank_rdata;
    logic [7:0]       design_flight_valid;
    logic [7:0][4:0]  design_flight_slot;
    logic [31:0]      design_dout;

    logic [7:0]       mutant_request_grant;
    logic             mutant_read_grant;
    logic             mutant_return_valid;
    logic [31:0]      mutant_return_data;
    logic [7:0]       mutant_bank_enable;
    logic [7:0]       mutant_bank_write;
    logic [7:0][8:0]  mutant_bank_address;
    logic [7:0][31:0] mutant_bank_wdata;
    logic [7:0][31:0] mutant_bank_rdata;
    logic [7:0]       mutant_flight_valid;
    logic [7:0][4:0]  mutant_flight_slot;
    logic [31:0]      mutant_dout;

    // One clock edge every step
    always_ff @($global_clock) begin
        clk_last <= clk;
    end

    always_comb begin
        assume (clk != clk_last);
    end

    // Functional mode: the core reset is released through its synchronizer
    brecon_rstsync u_rstsync (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_n)
    );

    always_ff @(posedge clk) begin
        power_up <= power_up && rst_n;
    end

    always_comb begin
        if (power_up) begin
            assume (!rst_core_n);
        end
    end

    // Bank 0 as a macro: a read loads DOUT, which holds until the next read.
    // Both copies write alike (asserted below), so reads of one address in one
    // cycle return one word, given here as memory_word.
    always_ff @(posedge clk) begin
        if (design_bank_enable[0] && !design_bank_write[0]) begin
            design_dout <= memory_word;
        end
        if (mutant_bank_enable[0] && !mutant_bank_write[0]) begin
            mutant_dout <= memory_word;
        end
    end

    always_comb begin
        design_bank_rdata    = other_rdata;
        mutant_bank_rdata    = other_rdata;
        design_bank_rdata[0] = design_dout;
        mutant_bank_rdata[0] = mutant_dout;
    end

    brecon_put design (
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
        .request_grant   (design_request_grant),
        .read_valid      (read_valid),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_grant      (design_read_grant),
        .return_valid    (design_return_valid),
        .return_data     (design_return_data),
        .bank_enable     (design_bank_enable),
        .bank_write      (design_bank_write),
        .bank_address    (design_bank_address),
        .bank_wdata      (design_bank_wdata),
        .bank_rdata      (design_bank_rdata),
        .flight_valid    (design_flight_valid),
        .flight_slot     (design_flight_slot)
    );

    brecon_put_mutant mutant (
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
        .request_grant   (mutant_request_grant),
        .read_valid      (read_valid),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_grant      (mutant_read_grant),
        .return_valid    (mutant_return_valid),
        .return_data     (mutant_return_data),
        .bank_enable     (mutant_bank_enable),
        .bank_write      (mutant_bank_write),
        .bank_address    (mutant_bank_address),
        .bank_wdata      (mutant_bank_wdata),
        .bank_rdata      (mutant_bank_rdata),
        .flight_valid    (mutant_flight_valid),
        .flight_slot     (mutant_flight_slot)
    );

    // Every output agrees, and bank 0 differs at most by a read
    always_comb begin
        if (!power_up) begin
            assert (design_request_grant == mutant_request_grant);
            assert (design_read_grant == mutant_read_grant);
            assert (design_return_valid == mutant_return_valid);
            assert (design_return_data == mutant_return_data);
            assert (design_bank_enable[7:1] == mutant_bank_enable[7:1]);
            assert (design_bank_write == mutant_bank_write);
            assert (design_bank_address == mutant_bank_address);
            assert (design_bank_wdata == mutant_bank_wdata);
            assert (design_flight_valid == mutant_flight_valid);
            assert (design_flight_slot == mutant_flight_slot);
            assert ((design_bank_enable[0] && design_bank_write[0]) ==
                    (mutant_bank_enable[0] && mutant_bank_write[0]));
        end
    end

endmodule
