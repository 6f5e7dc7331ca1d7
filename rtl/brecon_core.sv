// ============================================================================
//  brecon_core.sv    Event builder core inside the pad ring
// ============================================================================

module brecon_core #(
    parameter int N_SLOTS = 24
) (
    input  logic        clk_core,
    input  logic        clk_bx,
    input  logic        scan_clk,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        rst_core_n,
    input  logic        rst_bx_n,
    input  logic        rst_spi_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [31:0] link_d,
    output logic [15:0] out_d,
    output logic        out_frame,
    output logic        out_clk,
    output logic        spi_miso
);

    localparam int SLOT_BITS = $clog2(N_SLOTS);

    // ========================================================================
    //  Clocks and reset
    // ========================================================================

    logic [3:0] core_clk;
    logic [3:0] bx_clk;
    logic       spi_clk;
    logic       rst_n;

    brecon_clkctl u_clkctl (
        .clk_core  (clk_core),
        .clk_bx    (clk_bx),
        .spi_sclk  (spi_sclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .core_clk  (core_clk),
        .bx_clk    (bx_clk),
        .spi_clk   (spi_clk)
    );

    // shift group 0
    brecon_rstsync u_rstsync (
        .clk        (core_clk[0]),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_n)
    );

    // ========================================================================
    //  Nets
    // ========================================================================

    // registers
    logic [7:0]                  tile_enable;
    logic                        run;
    logic [11:0]                 timeout;
    logic [7:0]                  expected;
    logic                        reference_valid;
    logic [11:0]                 reference_ts;

    // links
    logic [7:0]                  fifo_valid;
    logic [7:0]                  fifo_read;
    logic [7:0][31:0]            fifo_data;
    logic [7:0]                  fifo_in_reset;
    logic [7:0]                  link_locked;
    logic [7:0]                  link_malformed;
    logic [7:0]                  link_lockloss;
    logic [7:0]                  link_overflow;

    // slot table
    logic [N_SLOTS-1:0]          slot_open;
    logic [N_SLOTS-1:0]          slot_free;
    logic [N_SLOTS-1:0]          slot_ready;
    logic [N_SLOTS-1:0][11:0]    slot_ts;
    logic [5:0]                  slots_used;
    logic [15:0]                 now;
    logic                        emit_valid;
    logic [SLOT_BITS-1:0]        emit_slot;
    logic                        free_valid;
    logic [SLOT_BITS-1:0]        free_slot;
    logic [SLOT_BITS-1:0]        entry_slot;
    logic [7:0]                  entry_mask;
    logic [7:0][4:0]             entry_fill;
    logic [7:0]                  entry_trunc;
    logic [15:0]                 entry_alloc_time;

    // allocation
    logic [7:0]                  alloc_request;
    logic [7:0][11:0]            alloc_request_ts;
    logic                        alloc_valid;
    logic [SLOT_BITS-1:0]        alloc_slot;
    logic [11:0]                 alloc_ts;
    logic [7:0]                  alloc_done;
    logic [7:0]                  alloc_late;
    logic [7:0][SLOT_BITS-1:0]   alloc_done_slot;
    logic                        grant_valid;
    logic [SLOT_BITS-1:0]        grant_slot;
    logic                        hold;

    // lane updates
    logic [7:0]                  update_valid;
    logic [7:0][SLOT_BITS-1:0]   update_slot;
    logic [7:0]                  update_fill_enable;
    logic [7:0][4:0]             update_fill;
    logic [7:0]                  update_mask;
    logic [7:0]                  update_trunc;

    // bank requests
    logic [7:0]                  request_valid;
    logic [7:0][2:0]             request_bank;
    logic [7:0][8:0]             request_address;
    logic [7:0][31:0]            request_data;
    logic [7:0][SLOT_BITS-1:0]   request_slot;
    logic [7:0][3:0]             request_time;
    logic [7:0]                  request_waited;
    logic [7:0]                  request_grant;
    logic [7:0]                  stage_valid;
    logic [7:0][SLOT_BITS-1:0]   stage_slot;
    logic [7:0]                  flight_valid;
    logic [7:0][SLOT_BITS-1:0]   flight_slot;

    // merge read port
    logic                        read_valid;
    logic [2:0]                  read_bank;
    logic [8:0]                  read_address;
    logic                        read_grant;
    logic                        return_valid;
    logic [31:0]                 return_data;

    // banks
    logic [7:0]                  bank_enable;
    logic [7:0]                  bank_write;
    logic [7:0][8:0]             bank_address;
    logic [7:0][31:0]            bank_wdata;
    logic [7:0][31:0]            bank_rdata;

    // event words
    logic                        event_valid;
    logic                        event_ready;
    logic [31:0]                 event_word;

    // counters
    logic [7:0]                  late_pulse;
    logic [7:0]                  dropped_pulse;
    logic [7:0]                  malformed_pulse;
    logic [7:0]                  header_seen;
    logic                        event_pulse;
    logic                        timeout_pulse;
    logic                        frame_pulse;
    logic [3:0]                  count_late;
    logic [3:0]                  count_dropped;
    logic [3:0]                  count_malformed;
    logic [3:0]                  count_overflow;
    logic [3:0]                  count_lockloss;
    logic [3:0]                  inc_late;
    logic [3:0]                  inc_dropped;
    logic [3:0]                  inc_malformed;
    logic [3:0]                  inc_overflow;
    logic [3:0]                  inc_lockloss;

    // ========================================================================
    //  Links and lanes
    // ========================================================================

    // link, FIFO and lane l in shift group l % 4
    for (genvar link = 0; link < 8; link++) begin : gen_link
        logic        wr_reset_n;
        logic        wr_ready;
        logic        wr_en;
        logic [31:0] wr_data;
        logic        locked;
        logic        malformed;
        logic        lockloss;
        logic        overflow;

        brecon_link_rx u_link_rx (
            .clk             (bx_clk[link % 4]),
            .rst_n_sync      (wr_reset_n),
            .nibble          (link_d[4*link +: 4]),
            .fifo_ready      (wr_ready),
            .wr_en           (wr_en),
            .wr_data         (wr_data),
            .locked          (locked),
            .malformed_pulse (malformed),
            .lockloss_pulse  (lockloss),
            .overflow_pulse  (overflow)
        );

        brecon_link_fifo u_link_fifo (
            .wr_clk          (bx_clk[link % 4]),
            .rd_clk          (core_clk[link % 4]),
            .rst_bx_n        (rst_bx_n),
            .rst_core_n      (rst_core_n),
            .test_mode       (test_mode),
            .wr_reset_n      (wr_reset_n),
            .wr_ready        (wr_ready),
            .wr_en           (wr_en),
            .wr_data         (wr_data),
            .locked          (locked),
            .malformed_pulse (malformed),
            .lockloss_pulse  (lockloss),
            .overflow_pulse  (overflow),
            .rd_valid        (fifo_valid[link]),
            .rd_en           (fifo_read[link]),
            .rd_data         (fifo_data[link]),
            .rd_in_reset     (fifo_in_reset[link]),
            .locked_core     (link_locked[link]),
            .malformed_core  (link_malformed[link]),
            .lockloss_core   (link_lockloss[link]),
            .overflow_core   (link_overflow[link])
        );

        brecon_lane #(
            .N_SLOTS   (N_SLOTS),
            .SLOT_BITS (SLOT_BITS),
            .LANE      (link)
        ) u_lane (
            .clk                (core_clk[link % 4]),
            .rst_n              (rst_n),
            .test_mode          (test_mode),
            .scan_en            (scan_en),
            .now                (now[3:0]),
            .tile_enable        (tile_enable[link]),
            .fifo_valid         (fifo_valid[link]),
            .fifo_read          (fifo_read[link]),
            .fifo_data          (fifo_data[link]),
            .fifo_in_reset      (fifo_in_reset[link]),
            .link_malformed     (link_malformed[link]),
            .slot_open          (slot_open),
            .slot_ts            (slot_ts),
            .reference_valid    (reference_valid),
            .reference_ts       (reference_ts),
            .alloc_request      (alloc_request[link]),
            .alloc_ts           (alloc_request_ts[link]),
            .alloc_done         (alloc_done[link]),
            .alloc_late         (alloc_late[link]),
            .alloc_slot         (alloc_done_slot[link]),
            .grant_valid        (grant_valid),
            .grant_slot         (grant_slot),
            .update_valid       (update_valid[link]),
            .update_slot        (update_slot[link]),
            .update_fill_enable (update_fill_enable[link]),
            .update_fill        (update_fill[link]),
            .update_mask        (update_mask[link]),
            .update_trunc       (update_trunc[link]),
            .request_valid      (request_valid[link]),
            .request_bank       (request_bank[link]),
            .request_address    (request_address[link]),
            .request_data       (request_data[link]),
            .request_slot       (request_slot[link]),
            .request_time       (request_time[link]),
            .request_waited     (request_waited[link]),
            .request_grant      (request_grant[link]),
            .stage_valid        (stage_valid[link]),
            .stage_slot         (stage_slot[link]),
            .late_pulse         (late_pulse[link]),
            .dropped_pulse      (dropped_pulse[link]),
            .malformed_pulse    (malformed_pulse[link]),
            .header_seen        (header_seen[link])
        );
    end

    // ========================================================================
    //  Slot table, allocator and merge
    // ========================================================================

    // entries in shift groups 1 to 3, counters in group 2
    brecon_slot_array #(
        .N_SLOTS   (N_SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_slot_array (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .timeout            (timeout),
        .expected           (expected),
        .alloc_valid        (alloc_valid),
        .alloc_slot         (alloc_slot),
        .alloc_ts           (alloc_ts),
        .emit_valid         (emit_valid),
        .emit_slot          (emit_slot),
        .free_valid         (free_valid),
        .free_slot          (free_slot),
        .update_valid       (update_valid),
        .update_slot        (update_slot),
        .update_fill_enable (update_fill_enable),
        .update_fill        (update_fill),
        .update_mask        (update_mask),
        .update_trunc       (update_trunc),
        .slot_open          (slot_open),
        .slot_free          (slot_free),
        .slot_ready         (slot_ready),
        .slot_ts            (slot_ts),
        .slots_used         (slots_used),
        .now                (now),
        .read_slot          (entry_slot),
        .read_mask          (entry_mask),
        .read_fill          (entry_fill),
        .read_trunc         (entry_trunc),
        .read_alloc_time    (entry_alloc_time)
    );

    // shift group 2
    brecon_slot_alloc #(
        .N_SLOTS   (N_SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_slot_alloc (
        .clk             (core_clk[2]),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .request_valid   (alloc_request),
        .request_ts      (alloc_request_ts),
        .slot_free       (slot_free),
        .reference_valid (reference_valid),
        .reference_ts    (reference_ts),
        .hold            (hold),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .alloc_ts        (alloc_ts),
        .done            (alloc_done),
        .late            (alloc_late),
        .done_slot       (alloc_done_slot),
        .grant_valid     (grant_valid),
        .grant_slot      (grant_slot)
    );

    // shift group 0
    brecon_merge #(
        .N_SLOTS   (N_SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_merge (
        .clk              (core_clk[0]),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .run              (run),
        .tile_enable      (tile_enable),
        .timeout          (timeout),
        .slot_open        (slot_open),
        .slot_ready       (slot_ready),
        .slot_ts          (slot_ts),
        .slots_used       (slots_used),
        .now              (now),
        .entry_slot       (entry_slot),
        .entry_mask       (entry_mask),
        .entry_fill       (entry_fill),
        .entry_trunc      (entry_trunc),
        .entry_alloc_time (entry_alloc_time),
        .alloc_valid      (alloc_valid),
        .alloc_ts         (alloc_ts),
        .grant_valid      (grant_valid),
        .hold             (hold),
        .emit_valid       (emit_valid),
        .emit_slot        (emit_slot),
        .free_valid       (free_valid),
        .free_slot        (free_slot),
        .reference_valid  (reference_valid),
        .reference_ts     (reference_ts),
        .header_seen      (header_seen),
        .stage_valid      (stage_valid),
        .stage_slot       (stage_slot),
        .request_valid    (request_valid),
        .request_slot     (request_slot),
        .flight_valid     (flight_valid),
        .flight_slot      (flight_slot),
        .read_valid       (read_valid),
        .read_bank        (read_bank),
        .read_address     (read_address),
        .read_grant       (read_grant),
        .return_valid     (return_valid),
        .return_data      (return_data),
        .out_valid        (event_valid),
        .out_data         (event_word),
        .out_ready        (event_ready),
        .expected         (expected),
        .event_pulse      (event_pulse),
        .timeout_pulse    (timeout_pulse)
    );

    // ========================================================================
    //  Put engine and fragment banks
    // ========================================================================

    // bank port b in shift group b % 4
    brecon_put #(
        .SLOT_BITS (SLOT_BITS)
    ) u_put (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .now             (now[3:0]),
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

    // bank b in shift group b % 4
    brecon_sram_512x32 u_bank_0 (
        .clk     (core_clk[0]),
        .scan_en (scan_en),
        .en      (bank_enable[0]),
        .we      (bank_write[0]),
        .addr    (bank_address[0]),
        .wdata   (bank_wdata[0]),
        .rdata   (bank_rdata[0])
    );

    brecon_sram_512x32 u_bank_1 (
        .clk     (core_clk[1]),
        .scan_en (scan_en),
        .en      (bank_enable[1]),
        .we      (bank_write[1]),
        .addr    (bank_address[1]),
        .wdata   (bank_wdata[1]),
        .rdata   (bank_rdata[1])
    );

    brecon_sram_512x32 u_bank_2 (
        .clk     (core_clk[2]),
        .scan_en (scan_en),
        .en      (bank_enable[2]),
        .we      (bank_write[2]),
        .addr    (bank_address[2]),
        .wdata   (bank_wdata[2]),
        .rdata   (bank_rdata[2])
    );

    brecon_sram_512x32 u_bank_3 (
        .clk     (core_clk[3]),
        .scan_en (scan_en),
        .en      (bank_enable[3]),
        .we      (bank_write[3]),
        .addr    (bank_address[3]),
        .wdata   (bank_wdata[3]),
        .rdata   (bank_rdata[3])
    );

    brecon_sram_512x32 u_bank_4 (
        .clk     (core_clk[0]),
        .scan_en (scan_en),
        .en      (bank_enable[4]),
        .we      (bank_write[4]),
        .addr    (bank_address[4]),
        .wdata   (bank_wdata[4]),
        .rdata   (bank_rdata[4])
    );

    brecon_sram_512x32 u_bank_5 (
        .clk     (core_clk[1]),
        .scan_en (scan_en),
        .en      (bank_enable[5]),
        .we      (bank_write[5]),
        .addr    (bank_address[5]),
        .wdata   (bank_wdata[5]),
        .rdata   (bank_rdata[5])
    );

    brecon_sram_512x32 u_bank_6 (
        .clk     (core_clk[2]),
        .scan_en (scan_en),
        .en      (bank_enable[6]),
        .we      (bank_write[6]),
        .addr    (bank_address[6]),
        .wdata   (bank_wdata[6]),
        .rdata   (bank_rdata[6])
    );

    brecon_sram_512x32 u_bank_7 (
        .clk     (core_clk[3]),
        .scan_en (scan_en),
        .en      (bank_enable[7]),
        .we      (bank_write[7]),
        .addr    (bank_address[7]),
        .wdata   (bank_wdata[7]),
        .rdata   (bank_rdata[7])
    );

    // ========================================================================
    //  Framer and output
    // ========================================================================

    // shift group 1, out_d[c] register in group (c >> 1) & 3
    brecon_framer u_framer (
        .clk         (core_clk[1]),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .run         (run),
        .in_valid    (event_valid),
        .in_ready    (event_ready),
        .in_data     (event_word),
        .out_clk_g   (core_clk),
        .out_d       (out_d),
        .out_frame   (out_frame),
        .out_clk     (out_clk),
        .frame_pulse (frame_pulse)
    );

    // ========================================================================
    //  SPI and registers
    // ========================================================================

    logic        reg_wr;
    logic        reg_rd;
    logic [6:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    // SPI clock in shift group 3, core side in group 2
    brecon_spi u_spi (
        .spi_clk    (spi_clk),
        .rst_spi_n  (rst_spi_n),
        .cs_n       (spi_cs_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .test_mode  (test_mode),
        .core_clk   (core_clk[2]),
        .core_rst_n (rst_n),
        .reg_wr     (reg_wr),
        .reg_rd     (reg_rd),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    // per-cycle increment counts
    always_comb begin
        count_late      = '0;
        count_dropped   = '0;
        count_malformed = '0;
        count_overflow  = '0;
        count_lockloss  = '0;
        for (int link = 0; link < 8; link++) begin
            count_late      = count_late + {3'd0, late_pulse[link]};
            count_dropped   = count_dropped + {3'd0, dropped_pulse[link]};
            count_malformed = count_malformed + {3'd0, malformed_pulse[link]};
            count_overflow  = count_overflow + {3'd0, link_overflow[link]};
            count_lockloss  = count_lockloss + {3'd0, link_lockloss[link]};
        end
    end

    // The pulses come from every lane and link along the die, so their
    // counts are registered beside the counters, one cycle later, in shift
    // group 3 with the registers.
    always_ff @(posedge core_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            inc_late      <= '0;
            inc_dropped   <= '0;
            inc_malformed <= '0;
            inc_overflow  <= '0;
            inc_lockloss  <= '0;
        end else begin
            inc_late      <= count_late;
            inc_dropped   <= count_dropped;
            inc_malformed <= count_malformed;
            inc_overflow  <= count_overflow;
            inc_lockloss  <= count_lockloss;
        end
    end

    // shift group 3
    brecon_regs #(
        .N_SLOTS (N_SLOTS)
    ) u_regs (
        .clk               (core_clk[3]),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .reg_wr            (reg_wr),
        .reg_rd            (reg_rd),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .tile_enable       (tile_enable),
        .run               (run),
        .timeout           (timeout),
        .link_locked       (link_locked),
        .expected          (expected),
        .slots_used        (slots_used),
        .r_valid           (reference_valid),
        .inc_event         (event_pulse),
        .inc_timeout_event (timeout_pulse),
        .inc_frame         (frame_pulse),
        .inc_late          (inc_late),
        .inc_dropped       (inc_dropped),
        .inc_overflow      (inc_overflow),
        .inc_malformed     (inc_malformed),
        .inc_lockloss      (inc_lockloss)
    );

endmodule
