// ============================================================================
//  brecon_lane.sv    Fragment follower and bank request pipeline
// ============================================================================

module brecon_lane #(
    parameter int N_SLOTS   = 24,
    parameter int SLOT_BITS = $clog2(N_SLOTS),
    parameter int LANE      = 0
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_mode,
    input  logic                          scan_en,
    input  logic [3:0]                    now,
    input  logic                          tile_enable,

    // link FIFO read side
    input  logic                          fifo_valid,
    output logic                          fifo_read,
    input  logic [31:0]                   fifo_data,
    input  logic                          fifo_in_reset,
    input  logic                          link_malformed,

    // slot table
    input  logic [N_SLOTS-1:0]            slot_open,
    input  logic [N_SLOTS-1:0][11:0]      slot_ts,
    input  logic                          reference_valid,
    input  logic [11:0]                   reference_ts,

    // allocation
    output logic                          alloc_request,
    output logic [11:0]                   alloc_ts,
    input  logic                          alloc_done,
    input  logic                          alloc_late,
    input  logic [SLOT_BITS-1:0]          alloc_slot,
    input  logic                          grant_valid,
    input  logic [SLOT_BITS-1:0]          grant_slot,

    // slot table update
    output logic                          update_valid,
    output logic [SLOT_BITS-1:0]          update_slot,
    output logic                          update_fill_enable,
    output logic [4:0]                    update_fill,
    output logic                          update_mask,
    output logic                          update_trunc,

    // bank request
    output logic                          request_valid,
    output logic [2:0]                    request_bank,
    output logic [8:0]                    request_address,
    output logic [31:0]                   request_data,
    output logic [SLOT_BITS-1:0]          request_slot,
    output logic [3:0]                    request_time,
    output logic                          request_waited,
    input  logic                          request_grant,

    // checked hit between C1 and C2
    output logic                          stage_valid,
    output logic [SLOT_BITS-1:0]          stage_slot,

    // counter pulses
    output logic                          late_pulse,
    output logic                          dropped_pulse,
    output logic                          malformed_pulse,
    output logic                          header_seen
);

    localparam int DEPTH = 512 / N_SLOTS;

    localparam logic [1:0] TYPE_ABORT   = 2'b00;
    localparam logic [1:0] TYPE_HEADER  = 2'b01;
    localparam logic [1:0] TYPE_HIT     = 2'b10;
    localparam logic [1:0] TYPE_TRAILER = 2'b11;

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        FILL,
        DROP,
        LATE
    } fragment_t;

    // word register, C0
    logic                 abort_pending;
    logic                 reset_seen;
    logic                 load_abort;
    logic                 load_word;
    logic                 word_clock;
    logic                 word_valid;
    logic [31:0]          word;
    logic [3:0]           word_time;
    logic                 word_waited;

    // fragment
    fragment_t            state;
    fragment_t            state_next;
    logic [SLOT_BITS-1:0] fragment_slot;
    logic [11:0]          fragment_ts;
    logic [4:0]           stored;
    logic [7:0]           received;

    // decode and check, C1
    logic [1:0]           word_type;
    logic [11:0]          word_ts;
    logic [11:0]          key;
    logic                 lookup;
    logic                 word_valid_next;
    logic [1:0]           word_type_next;
    logic [N_SLOTS-1:0]   match;
    logic                 found;
    logic [SLOT_BITS-1:0] found_slot;
    logic [11:0]          distance;
    logic                 late;
    logic                 slot_lost;
    logic                 check;
    logic                 decode;
    logic                 consume;
    logic                 store;
    logic                 trailer_good;
    logic                 trailer_bad;
    logic                 drop_hit;
    logic                 count_late;
    logic                 header_check;
    logic                 header_join;
    logic                 write_table;
    logic                 write_fill;
    logic                 write_mask;
    logic                 write_trunc;

    // stage register, C2
    logic                 stage_clock;
    logic                 stage_accept;
    logic                 stage_advance;
    logic [31:0]          stage_data;
    logic [4:0]           stage_index;
    logic [11:0]          stage_ts;
    logic [3:0]           stage_time;
    logic                 stage_waited;

    // request register, C3 and C4
    logic                 request_clock;
    logic [11:0]          request_ts;

    // counters
    logic [1:0]           malformed_count;
    logic                 malformed_carry;

    // ========================================================================
    //  C0  FIFO read into the word register
    // ========================================================================

    // A reset seen on the read side closes the open fragment through an
    // ABORT word queued behind the words already popped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen    <= 1'b1;
            abort_pending <= 1'b0;
        end else begin
            reset_seen <= fifo_in_reset;
            if (fifo_in_reset && !reset_seen) begin
                abort_pending <= 1'b1;
            end else if (load_abort) begin
                abort_pending <= 1'b0;
            end
        end
    end

    // At most one pop every other cycle, so an uncontended hit never waits
    // behind the one before it in the request register.
    assign load_abort = abort_pending && !word_valid;
    assign fifo_read  = fifo_valid
                     && !fifo_in_reset
                     && !abort_pending
                     && !word_valid
                     && state != WAIT;
    assign load_word  = fifo_read || load_abort;

    brecon_clkgate u_word_gate (
        .clk     (clk),
        .enable  (load_word),
        .scan_en (scan_en),
        .gclk    (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= load_abort ? 32'd0 : fifo_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid  <= 1'b0;
            word_time   <= '0;
            word_waited <= 1'b0;
        end else if (load_word) begin
            word_valid  <= 1'b1;
            word_time   <= now;
            word_waited <= 1'b0;
        end else if (consume) begin
            word_valid <= 1'b0;
        end else if (word_valid) begin
            word_waited <= 1'b1;
        end
    end

    // ========================================================================
    //  C1  decode, late check, lookup and slot check
    // ========================================================================

    assign word_type = word[31:30];
    assign word_ts   = word[11:0];

    // A header inside an open fragment first closes that fragment, so the
    // lookup key is the fragment's own timestamp until the lane is idle. The
    // key select drives twelve compare inputs per slot and is therefore
    // registered.
    assign key = lookup ? word_ts : fragment_ts;

    always_comb begin
        found_slot = '0;
        for (int slot = 0; slot < N_SLOTS; slot++) begin
            match[slot] = slot_open[slot] && slot_ts[slot] == key;
            if (match[slot]) begin
                found_slot = found_slot | SLOT_BITS'(slot);
            end
        end
    end

    assign found = match != '0;

    assign distance = reference_ts - word_ts;
    assign late     = reference_valid && distance <= 12'd2047;

    // A slot granted last cycle is visible in the table from this cycle. If
    // it is the fragment's slot, the slot was emitted and reused meanwhile.
    assign slot_lost = grant_valid && grant_slot == fragment_slot;
    assign check     = match[fragment_slot] && !slot_lost;

    assign trailer_good = word_ts == fragment_ts && word[19:12] == received;
    assign decode       = word_valid && state != WAIT;

    // Every header of an enabled tile that opens a fragment, late or not,
    // shows that the tile is sending, and restarts its count of misses from
    // this check, ahead of any allocation that it requests.
    assign header_check = decode && word_type == TYPE_HEADER && state != FILL && tile_enable;

    // A header that joins an OPEN slot restarts the tile's fill count in it,
    // so a fragment restarted with the same timestamp shows its own hits only.
    assign header_join = header_check && !late && found;

    always_comb begin
        consume      = 1'b0;
        store        = 1'b0;
        drop_hit     = 1'b0;
        trailer_bad  = 1'b0;
        count_late   = 1'b0;
        write_table  = 1'b0;
        write_fill   = 1'b0;
        write_mask   = 1'b0;
        write_trunc  = 1'b0;
        state_next   = state;

        // slot reused under the fragment
        if (state == FILL && slot_lost) begin
            state_next = DROP;
        end

        // allocation answer
        if (state == WAIT && alloc_done) begin
            state_next = FILL;
        end
        if (state == WAIT && alloc_late) begin
            state_next = LATE;
            count_late = 1'b1;
        end

        if (decode) begin
            case (word_type)
                TYPE_ABORT: begin
                    consume      = 1'b1;
                    write_table = state == FILL && check;
                    write_trunc = 1'b1;
                    state_next   = IDLE;
                end

                TYPE_HEADER: begin
                    if (state == FILL) begin
                        write_table = check;
                        write_trunc = 1'b1;
                        state_next   = IDLE;
                    end else begin
                        consume = 1'b1;
                        if (!tile_enable) begin
                            state_next = IDLE;
                        end else if (late) begin
                            state_next = LATE;
                            count_late = 1'b1;
                        end else if (found) begin
                            state_next = FILL;
                        end else begin
                            state_next = WAIT;
                        end
                    end
                end

                TYPE_HIT: begin
                    consume = 1'b1;
                    if (state == FILL) begin
                        if (!check) begin
                            drop_hit   = 1'b1;
                            state_next = DROP;
                        end else if (stored == 5'(DEPTH)) begin
                            drop_hit     = 1'b1;
                            write_table = 1'b1;
                            write_trunc = 1'b1;
                        end else if (stage_accept) begin
                            store              = 1'b1;
                            write_table = 1'b1;
                            write_fill  = 1'b1;
                        end else begin
                            consume = 1'b0;
                        end
                    end else if (state == DROP) begin
                        drop_hit = 1'b1;
                    end
                end

                TYPE_TRAILER: begin
                    consume     = 1'b1;
                    trailer_bad = state != IDLE && !trailer_good;
                    if (state == FILL && check) begin
                        write_table = 1'b1;
                        write_mask  = trailer_good;
                        write_trunc = !trailer_good;
                    end
                    state_next = IDLE;
                end

                default: begin
                end
            endcase
        end
    end

    // Table updates are applied one cycle after the check, at the end of C2.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid       <= 1'b0;
            update_slot        <= '0;
            update_fill_enable <= 1'b0;
            update_fill        <= '0;
            update_mask        <= 1'b0;
            update_trunc       <= 1'b0;
        end else begin
            update_valid       <= write_table || header_join;
            update_slot        <= header_join ? found_slot : fragment_slot;
            update_fill_enable <= write_fill || header_join;
            update_fill        <= header_join ? 5'd0 : stored + 5'd1;
            update_mask        <= write_mask;
            update_trunc       <= write_trunc;
        end
    end

    // fragment state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            fragment_slot <= '0;
            fragment_ts   <= '0;
            stored        <= '0;
            received      <= '0;
        end else begin
            state <= state_next;

            if (state == WAIT && alloc_done) begin
                fragment_slot <= alloc_slot;
            end

            if (decode && word_type == TYPE_HEADER && state != FILL) begin
                fragment_slot <= found_slot;
                fragment_ts   <= word_ts;
                stored        <= '0;
                received      <= '0;
            end

            if (store) begin
                stored <= stored + 5'd1;
            end

            if (consume && word_type == TYPE_HIT) begin
                received <= received + 8'd1;
            end
        end
    end

    // header lookup in the next cycle
    assign word_valid_next = load_word || (word_valid && !consume);
    assign word_type_next  = load_abort ? TYPE_ABORT : (load_word ? fifo_data[31:30] : word_type);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup <= 1'b0;
        end else begin
            lookup <= word_valid_next && word_type_next == TYPE_HEADER && state_next != FILL;
        end
    end

    assign alloc_request = state == WAIT;
    assign alloc_ts      = fragment_ts;

    // ========================================================================
    //  C2  stage register to request register
    // ========================================================================

    assign stage_advance = stage_valid && (!request_valid || request_grant);
    assign stage_accept  = !stage_valid || stage_advance;

    brecon_clkgate u_stage_gate (
        .clk     (clk),
        .enable  (store),
        .scan_en (scan_en),
        .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_data  <= '0;
            stage_slot  <= '0;
            stage_index <= '0;
            stage_ts    <= '0;
        end else begin
            stage_data  <= word;
            stage_slot  <= fragment_slot;
            stage_index <= stored;
            stage_ts    <= fragment_ts;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            stage_time   <= '0;
            stage_waited <= 1'b0;
        end else if (store) begin
            stage_valid  <= 1'b1;
            stage_time   <= word_time;
            stage_waited <= word_waited;
        end else if (stage_advance) begin
            stage_valid <= 1'b0;
        end else if (stage_valid) begin
            stage_waited <= 1'b1;
        end
    end

    brecon_clkgate u_request_gate (
        .clk     (clk),
        .enable  (stage_advance),
        .scan_en (scan_en),
        .gclk    (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            request_bank    <= '0;
            request_address <= '0;
            request_data    <= '0;
            request_slot    <= '0;
            request_ts      <= '0;
        end else begin
            request_bank    <= 3'(stage_slot) + 3'(LANE);
            request_address <= 9'(stage_slot * DEPTH) + {4'd0, stage_index};
            request_data    <= stage_data;
            request_slot    <= stage_slot;
            request_ts      <= stage_ts;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid  <= 1'b0;
            request_time   <= '0;
            request_waited <= 1'b0;
        end else if (stage_advance) begin
            request_valid  <= 1'b1;
            request_time   <= stage_time;
            request_waited <= stage_waited;
        end else if (request_grant) begin
            request_valid <= 1'b0;
        end
    end

    // ========================================================================
    //  Counter pulses
    // ========================================================================

    // A link violation and a bad trailer can meet in one cycle. The second
    // is carried to the next cycle, which is always free of both because
    // neither source pulses in two consecutive cycles.
    assign malformed_count = {1'b0, link_malformed} + {1'b0, trailer_bad} + {1'b0, malformed_carry};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_pulse      <= 1'b0;
            dropped_pulse   <= 1'b0;
            malformed_pulse <= 1'b0;
            malformed_carry <= 1'b0;
            header_seen     <= 1'b0;
        end else begin
            late_pulse      <= count_late;
            dropped_pulse   <= drop_hit;
            malformed_pulse <= malformed_count != 2'd0;
            malformed_carry <= malformed_count[1];
            header_seen     <= header_check;
        end
    end

    // ========================================================================
    //  Assertions
    // ========================================================================

    logic armed;
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    // Shift and capture leave the registers undefined, so the checks hold
    // only in functional mode and from the second edge after reset.
    assign checking = armed && !test_mode;

    // a granted hit goes to a slot of its own fragment's timestamp
    always @(posedge clk) begin
        if (checking && request_valid && request_grant) begin
            assert (slot_ts[request_slot] == request_ts)
                else $error("lane %0d: hit for timestamp %0d written into slot %0d of timestamp %0d",
                            LANE, request_ts, request_slot, slot_ts[request_slot]);
        end
    end

    // registered key select agrees with the word register
    always @(posedge clk) begin
        if (checking) begin
            assert (lookup == (word_valid && word_type == TYPE_HEADER && state != FILL))
                else $error("lane %0d: lookup key select out of step", LANE);
        end
    end

    // at most one slot matches a timestamp
    always @(posedge clk) begin
        if (checking && decode) begin
            assert ((match & (match - 1'b1)) == '0)
                else $error("lane %0d: timestamp %0d matches two slots", LANE, key);
        end
    end

    // the allocator answers only a waiting lane
    always @(posedge clk) begin
        if (checking) begin
            assert (!(alloc_done || alloc_late) || state == WAIT)
                else $error("lane %0d: allocation answer while not waiting", LANE);
        end
    end

endmodule
