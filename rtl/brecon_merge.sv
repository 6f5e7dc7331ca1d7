// ============================================================================
//  brecon_merge.sv    Oldest-slot search, completion and event emission
// ============================================================================

module brecon_merge #(
    parameter int N_SLOTS   = 24,
    parameter int SLOT_BITS = $clog2(N_SLOTS)
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,
    input  logic                         scan_en,

    // control
    input  logic                         run,
    input  logic [7:0]                   tile_enable,
    input  logic [11:0]                  timeout,

    // slot table
    input  logic [N_SLOTS-1:0]           slot_open,
    input  logic [N_SLOTS-1:0]           slot_ready,
    input  logic [N_SLOTS-1:0][11:0]     slot_ts,
    input  logic [5:0]                   slots_used,
    input  logic [15:0]                  now,
    output logic [SLOT_BITS-1:0]         entry_slot,
    input  logic [7:0]                   entry_mask,
    input  logic [7:0][4:0]              entry_fill,
    input  logic [7:0]                   entry_trunc,
    input  logic [15:0]                  entry_alloc_time,

    // allocator
    input  logic                         alloc_valid,
    input  logic [11:0]                  alloc_ts,
    input  logic                         grant_valid,
    output logic                         hold,

    // slot state changes
    output logic                         emit_valid,
    output logic [SLOT_BITS-1:0]         emit_slot,
    output logic                         free_valid,
    output logic [SLOT_BITS-1:0]         free_slot,

    // reference
    output logic                         reference_valid,
    output logic [11:0]                  reference_ts,

    // lanes and banks
    input  logic [7:0]                   header_seen,
    input  logic [7:0]                   stage_valid,
    input  logic [7:0][SLOT_BITS-1:0]    stage_slot,
    input  logic [7:0]                   request_valid,
    input  logic [7:0][SLOT_BITS-1:0]    request_slot,
    input  logic [7:0]                   flight_valid,
    input  logic [7:0][SLOT_BITS-1:0]    flight_slot,

    // bank read port
    output logic                         read_valid,
    output logic [2:0]                   read_bank,
    output logic [8:0]                   read_address,
    input  logic                         read_grant,
    input  logic                         return_valid,
    input  logic [31:0]                  return_data,

    // event words to the framer
    output logic                         out_valid,
    output logic [31:0]                  out_data,
    input  logic                         out_ready,

    // status and counters
    output logic [7:0]                   expected,
    output logic                         event_pulse,
    output logic                         timeout_pulse
);

    localparam int DEPTH      = 512 / N_SLOTS;
    localparam int PAIRS      = (N_SLOTS + 1) / 2;
    localparam int QUADS      = (PAIRS + 3) / 4;
    localparam int FIFO_DEPTH = 8;

    localparam logic [2:0] EVENT_MARKER = 3'b101;
    localparam logic [2:0] TILE_MARKER  = 3'b110;

    typedef struct packed {
        logic                 valid;
        logic                 ready;
        logic                 behind;
        logic [11:0]          ts;
        logic [SLOT_BITS-1:0] slot;
    } candidate_t;

    typedef enum logic [1:0] {
        ITEM_HEADER,
        ITEM_TILE,
        ITEM_HIT,
        ITEM_DONE
    } item_t;

    typedef struct packed {
        logic       live;
        item_t      kind;
        logic [2:0] tile;
        logic [4:0] index;
        logic [2:0] bank;
        logic [8:0] address;
        logic [31:0] word;
    } present_t;

    typedef struct packed {
        logic        live;
        logic        fetch;
        logic [31:0] word;
    } pending_t;

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        SNAPSHOT,
        COUNT,
        DRAIN,
        SEND
    } phase_t;

    // ========================================================================
    //  Reference
    // ========================================================================

    logic        base_valid;
    logic [11:0] base_ts;
    logic [11:0] order_ts;
    logic [11:0] quiet;
    logic        table_busy;
    logic        start;
    logic [11:0] start_ts;

    assign order_ts = reference_valid ? reference_ts : base_ts;

    // The slot count includes a grant only from the next cycle, so this
    // cycle's grant also counts as activity. R can then never expire in the
    // cycle of an allocation that it should have ordered.
    assign table_busy = slots_used != '0 || alloc_valid;

    // While R is invalid the first allocation centers the order on itself.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_valid <= 1'b0;
            reference_ts    <= '0;
            base_valid      <= 1'b0;
            base_ts         <= '0;
            quiet           <= '0;
        end else begin
            if (table_busy) begin
                quiet <= '0;
            end else if (quiet < timeout) begin
                quiet <= quiet + 12'd1;
            end

            if (start) begin
                reference_valid <= 1'b1;
                reference_ts    <= start_ts;
                base_valid      <= 1'b0;
            end else if (!table_busy && quiet >= timeout) begin
                reference_valid <= 1'b0;
            end

            if (alloc_valid && !reference_valid && !base_valid) begin
                base_valid <= 1'b1;
                base_ts    <= alloc_ts - 12'd2048;
            end
        end
    end

    // ========================================================================
    //  Oldest-slot search
    // ========================================================================

    // The order (ts - R) mod 4096 equals the order of {ts < R, ts}, which
    // needs no subtraction before the compare.
    function automatic candidate_t older(candidate_t first, candidate_t second);
        if (!second.valid) begin
            return first;
        end
        if (!first.valid) begin
            return second;
        end
        return ({second.behind, second.ts} < {first.behind, first.ts}) ? second : first;
    endfunction

    candidate_t [PAIRS*2-1:0] entry;
    candidate_t [PAIRS-1:0]   pair_best;
    candidate_t [PAIRS-1:0]   pair_q;
    candidate_t [QUADS*4-1:0] pair_padded;
    candidate_t [QUADS-1:0]   quad_best;
    candidate_t [QUADS-1:0]   quad_q;
    candidate_t [7:0]         level_0;
    candidate_t [3:0]         level_1;
    candidate_t [1:0]         level_2;
    candidate_t               winner;
    logic                     pair_fresh;
    logic                     quad_fresh;
    logic [7:0]               expected_q;
    logic                     expected_gain;
    logic                     expected_coming;
    logic                     stale;

    // stage A, keys and pairs
    for (genvar slot = 0; slot < PAIRS * 2; slot++) begin : gen_key
        if (slot < N_SLOTS) begin : gen_used
            assign entry[slot].valid = slot_open[slot];
            assign entry[slot].ready  = slot_ready[slot];
            assign entry[slot].behind = slot_ts[slot] < order_ts;
            assign entry[slot].ts     = slot_ts[slot];
            assign entry[slot].slot   = SLOT_BITS'(slot);
        end else begin : gen_pad
            assign entry[slot] = '0;
        end
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
        assign pair_best[pair] = older(entry[2*pair], entry[2*pair+1]);
    end

    // stage B, pairs to quads
    always_comb begin
        pair_padded = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            pair_padded[pair] = pair_q[pair];
        end
        for (int quad = 0; quad < QUADS; quad++) begin
            quad_best[quad] = older(older(pair_padded[4*quad],   pair_padded[4*quad+1]),
                                    older(pair_padded[4*quad+2], pair_padded[4*quad+3]));
        end
    end

    // stage C, quads to one
    always_comb begin
        level_0 = '0;
        for (int quad = 0; quad < QUADS; quad++) begin
            level_0[quad] = quad_q[quad];
        end
        for (int index = 0; index < 4; index++) begin
            level_1[index] = older(level_0[2*index], level_0[2*index+1]);
        end
        for (int index = 0; index < 2; index++) begin
            level_2[index] = older(level_1[2*index], level_1[2*index+1]);
        end
        winner = older(level_2[0], level_2[1]);
    end

    // A grant or a start makes a search result stale, because a new slot
    // may be older and the order moves with R. So does a tile that becomes
    // expected, because each entry's ready bit was formed with the expected
    // set of its read. Each stage drops its result for all three, so a start
    // needs three cycles free of them since its read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_q     <= '0;
            pair_fresh <= 1'b0;
            quad_q     <= '0;
            quad_fresh <= 1'b0;
        end else begin
            pair_q     <= pair_best;
            pair_fresh <= !start;
            quad_q     <= quad_best;
            quad_fresh <= pair_fresh && !stale && !start;
        end
    end

    // ========================================================================
    //  Start decision
    // ========================================================================

    phase_t                phase;
    logic [2:0]            miss [8];
    logic [7:0]            absent;
    logic [15:0]           age;
    logic                  candidate_valid;
    logic [SLOT_BITS-1:0]  read_slot;
    logic [15:0]           read_time;
    logic                  read_time_valid;
    logic [SLOT_BITS-1:0]  read_time_slot;
    logic                  aged;
    logic [SLOT_BITS-1:0]  aged_slot;
    logic                  ready;
    logic                  start_pending;
    logic [SLOT_BITS-1:0]  start_slot;
    logic [SLOT_BITS-1:0]  event_slot;

    // The table read port follows last cycle's winner while the merge is
    // idle and the emitting slot from the start on. The exact age test runs
    // beside the search on that winner, with the allocation time registered
    // first because the read crosses to the table and back. Since age only
    // grows and an open slot is never reallocated within a few cycles, a
    // result for the same slot two cycles old still holds.
    assign entry_slot = read_slot;
    assign age        = now - read_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot       <= '0;
            candidate_valid <= 1'b0;
            read_time       <= '0;
            read_time_valid <= 1'b0;
            read_time_slot  <= '0;
            aged            <= 1'b0;
            aged_slot       <= '0;
        end else begin
            if (start) begin
                read_slot <= start_slot;
            end else if (phase == IDLE) begin
                read_slot <= winner.slot;
            end
            candidate_valid <= winner.valid && phase == IDLE;

            read_time       <= entry_alloc_time;
            read_time_valid <= candidate_valid;
            read_time_slot  <= read_slot;

            aged      <= read_time_valid && age >= {4'd0, timeout};
            aged_slot <= read_time_slot;
        end
    end

    // The expected set gains a tile in the cycle after a header of an absent
    // tile was seen, and the gain itself shows in the cycle after that. Both
    // cycles make the decisions in flight stale, so a start never stands on
    // an expected set older than a header checked before the start's cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_q <= '0;
        end else begin
            expected_q <= expected;
        end
    end

    assign expected_gain   = (expected & ~expected_q) != '0;
    assign expected_coming = (header_seen & absent) != '0;
    assign stale           = grant_valid || expected_gain || expected_coming;

    assign ready = phase == IDLE
                && !start_pending
                && run
                && winner.valid
                && quad_fresh
                && !stale
                && (winner.ready || (aged && aged_slot == winner.slot));

    // The allocator holds off while a start is pending, and a grant or a
    // change of the expected set in the cycle before it still cancels it.
    assign start    = start_pending && !stale;
    assign hold     = start_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            start_slot    <= '0;
            start_ts      <= '0;
        end else begin
            start_pending <= ready;
            start_slot    <= winner.slot;
            start_ts      <= winner.ts;
        end
    end

    assign emit_valid = start;
    assign emit_slot  = start_slot;

    // ========================================================================
    //  Event snapshot
    // ========================================================================

    logic [7:0]      event_enabled;
    logic [7:0]      event_expected;
    logic [11:0]     event_ts;
    logic [7:0]      event_mask;
    logic [7:0][4:0] event_fill;
    logic [7:0]      event_cut;
    logic [7:0]      event_trunc;
    logic [7:0]      event_count;
    logic            event_timed_out;
    logic [8:0]      event_base;
    logic            snapshot_done;
    logic [7:0]      count_sum;
    logic            busy;
    logic            busy_next;

    // words of the event, summed as a tree of pairs
    always_comb begin
        logic [7:0][5:0] tile_words;
        logic [3:0][6:0] pair_words;
        logic [1:0][7:0] quad_words;
        for (int tile = 0; tile < 8; tile++) begin
            tile_words[tile] = event_enabled[tile] ? 6'd1 + {1'b0, event_fill[tile]} : 6'd0;
        end
        for (int pair = 0; pair < 4; pair++) begin
            pair_words[pair] = {1'b0, tile_words[2*pair]} + {1'b0, tile_words[2*pair+1]};
        end
        for (int quad = 0; quad < 2; quad++) begin
            quad_words[quad] = {1'b0, pair_words[2*quad]} + {1'b0, pair_words[2*quad+1]};
        end
        count_sum = 8'd1 + quad_words[0] + quad_words[1];
    end

    // Lane updates land one cycle after their check, so the entry is read
    // two cycles after EMIT, when every check that saw OPEN has landed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_slot      <= '0;
            event_ts        <= '0;
            event_enabled   <= '0;
            event_expected  <= '0;
            event_mask      <= '0;
            event_fill      <= '0;
            event_cut       <= '0;
            event_trunc     <= '0;
            event_count     <= '0;
            event_timed_out <= 1'b0;
            event_base      <= '0;
        end else if (start) begin
            event_slot     <= start_slot;
            event_ts       <= start_ts;
            event_enabled  <= tile_enable;
            event_expected <= expected;
        end else if (phase == SNAPSHOT) begin
            event_mask <= entry_mask;
            event_fill <= entry_fill;
            event_cut  <= entry_trunc;
        end else if (phase == COUNT) begin
            event_count     <= count_sum;
            event_timed_out <= (event_mask & event_expected) != event_expected;
            event_base      <= 9'(event_slot * DEPTH);
            for (int tile = 0; tile < 8; tile++) begin
                event_trunc[tile] <= event_cut[tile] || (!event_mask[tile] && event_fill[tile] != '0);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_done <= 1'b0;
            event_pulse   <= 1'b0;
            timeout_pulse <= 1'b0;
        end else begin
            snapshot_done <= phase == COUNT;
            event_pulse   <= phase == COUNT;
            timeout_pulse <= phase == COUNT && (event_mask & event_expected) != event_expected;
        end
    end

    // writes in flight for the emitting slot
    always_comb begin
        busy_next = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
            busy_next |= stage_valid[lane] && stage_slot[lane] == event_slot;
            busy_next |= request_valid[lane] && request_slot[lane] == event_slot;
            busy_next |= flight_valid[lane] && flight_slot[lane] == event_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= busy_next;
        end
    end

    // ========================================================================
    //  Absent tiles
    // ========================================================================

    for (genvar tile = 0; tile < 8; tile++) begin : gen_absent
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                miss[tile] <= '0;
            end else if (header_seen[tile]) begin
                miss[tile] <= '0;
            end else if (snapshot_done && event_enabled[tile]) begin
                if (event_mask[tile]) begin
                    miss[tile] <= '0;
                end else if (miss[tile] != 3'd4) begin
                    miss[tile] <= miss[tile] + 3'd1;
                end
            end
        end

        assign absent[tile] = miss[tile] == 3'd4;
    end

    assign expected = tile_enable & ~absent;

    // ========================================================================
    //  Item sequencer
    // ========================================================================

    present_t   present;
    present_t   previous;
    present_t   launch;
    item_t      cursor_kind;
    logic [2:0] cursor_tile;
    logic [4:0] cursor_index;
    item_t      next_kind;
    logic [2:0] next_tile;
    logic [4:0] next_index;
    logic       refused;
    logic       sending;
    logic       can_launch;
    logic       finished;
    pending_t   pending_2;
    pending_t   pending_3;
    pending_t   pending_4;
    logic [3:0] fifo_count;
    logic [3:0] in_flight;

    // first enabled tile above a given tile
    function automatic logic [3:0] tile_after(logic [7:0] enabled, logic [3:0] from);
        logic [3:0] result;
        result = 4'd8;
        for (int tile = 7; tile >= 0; tile--) begin
            if (enabled[tile] && 4'(tile) >= from) begin
                result = 4'(tile);
            end
        end
        return result;
    endfunction

    // successor of the cursor item
    always_comb begin
        logic [3:0] following;
        next_kind  = ITEM_DONE;
        next_tile  = cursor_tile;
        next_index = '0;
        following  = tile_after(event_enabled, (cursor_kind == ITEM_HEADER) ? 4'd0 : {1'b0, cursor_tile} + 4'd1);

        if (cursor_kind == ITEM_TILE && event_fill[cursor_tile] != '0) begin
            next_kind = ITEM_HIT;
        end else if (cursor_kind == ITEM_HIT && cursor_index + 5'd1 != event_fill[cursor_tile]) begin
            next_kind  = ITEM_HIT;
            next_index = cursor_index + 5'd1;
        end else if (cursor_kind != ITEM_DONE && following != 4'd8) begin
            next_kind = ITEM_TILE;
            next_tile = following[2:0];
        end
    end

    // the cursor item as it goes out
    always_comb begin
        launch         = '0;
        launch.live    = 1'b1;
        launch.kind    = cursor_kind;
        launch.tile    = cursor_tile;
        launch.index   = cursor_index;
        launch.bank    = 3'(event_slot) + cursor_tile;
        launch.address = event_base + {4'd0, cursor_index};
        if (cursor_kind == ITEM_HEADER) begin
            launch.word = {EVENT_MARKER, event_timed_out, event_mask, event_count, event_ts};
        end else begin
            launch.word = {TILE_MARKER, cursor_tile, event_trunc[cursor_tile],
                          !event_expected[cursor_tile], 16'd0, 3'd0, event_fill[cursor_tile]};
        end
    end

    // A read is presented before the grant of the one ahead of it is known.
    // When that one was refused, the item presented behind it is dropped and
    // both go out again in order.
    assign refused   = previous.live && previous.kind == ITEM_HIT && !read_grant;
    assign in_flight = {3'd0, present.live} + {3'd0, previous.live}
                     + {3'd0, pending_2.live} + {3'd0, pending_3.live} + {3'd0, pending_4.live};
    assign sending   = phase == SEND || (phase == DRAIN && !busy);
    assign can_launch = sending
                    && cursor_kind != ITEM_DONE
                    && fifo_count + in_flight < 4'(FIFO_DEPTH);
    assign finished  = phase == SEND && cursor_kind == ITEM_DONE && !present.live && !refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            cursor_kind  <= ITEM_DONE;
            cursor_tile  <= '0;
            cursor_index <= '0;
            present      <= '0;
            previous     <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= SETTLE;
                    end
                end

                SETTLE: begin
                    phase <= SNAPSHOT;
                end

                SNAPSHOT: begin
                    phase <= COUNT;
                end

                COUNT: begin
                    phase        <= DRAIN;
                    cursor_kind  <= ITEM_HEADER;
                    cursor_tile  <= '0;
                    cursor_index <= '0;
                end

                DRAIN: begin
                    if (!busy) begin
                        phase <= SEND;
                    end
                end

                SEND: begin
                    if (finished) begin
                        phase <= IDLE;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase

            previous <= present;
            if (refused) begin
                previous.live <= 1'b0;
                present       <= previous;
                if (present.live) begin
                    cursor_kind  <= present.kind;
                    cursor_tile  <= present.tile;
                    cursor_index <= present.index;
                end
            end else if (can_launch) begin
                present      <= launch;
                cursor_kind  <= next_kind;
                cursor_tile  <= next_tile;
                cursor_index <= next_index;
            end else begin
                present.live <= 1'b0;
            end
        end
    end

    assign read_valid   = present.live && present.kind == ITEM_HIT;
    assign read_bank    = present.bank;
    assign read_address = previous.address;

    assign free_valid = finished;
    assign free_slot  = event_slot;

    // ========================================================================
    //  Return pipeline, C5 to C7
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_2 <= '0;
            pending_3 <= '0;
            pending_4 <= '0;
        end else begin
            pending_2.live  <= previous.live && !refused;
            pending_2.fetch <= previous.kind == ITEM_HIT;
            pending_2.word  <= previous.word;
            pending_3       <= pending_2;
            pending_4       <= pending_3;
        end
    end

    // ========================================================================
    //  Output FIFO
    // ========================================================================

    logic [FIFO_DEPTH-1:0][31:0] fifo_word;
    logic [2:0]                  write_pointer;
    logic [2:0]                  read_pointer;
    logic                        fifo_write;
    logic                        fifo_read;
    logic [31:0]                 fifo_input;

    assign fifo_write = pending_4.live;
    assign fifo_input = pending_4.fetch ? return_data : pending_4.word;
    assign fifo_read  = out_valid && out_ready;

    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : gen_fifo
        logic fifo_clock;
        logic [31:0] fifo_entry;

        brecon_clkgate u_fifo_gate (
            .clk     (clk),
            .enable  (fifo_write && write_pointer == 3'(slot)),
            .scan_en (scan_en),
            .gclk    (fifo_clock)
        );

        always_ff @(posedge fifo_clock or negedge rst_n) begin
            if (!rst_n) begin
                fifo_entry <= '0;
            end else begin
                fifo_entry <= fifo_input;
            end
        end

        assign fifo_word[slot] = fifo_entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fifo_count    <= '0;
        end else begin
            if (fifo_write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (fifo_read) begin
                read_pointer <= read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, fifo_read};
        end
    end

    assign out_valid = fifo_count != '0;
    assign out_data  = fifo_word[read_pointer];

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

    // read data arrives exactly when a live read reaches the FIFO
    always @(posedge clk) begin
        if (checking && pending_4.live && pending_4.fetch) begin
            assert (return_valid)
                else $error("merge: read data missing for an event word");
        end
    end

    // the FIFO never overflows
    always @(posedge clk) begin
        if (checking && fifo_write) begin
            assert (fifo_count != 4'(FIFO_DEPTH) || fifo_read)
                else $error("merge: output FIFO overflow");
        end
    end

    // no read of the emitting slot while a write for it is in flight
    always @(posedge clk) begin
        if (checking && read_valid) begin
            assert (!busy_next)
                else $error("merge: slot %0d read while a write is in flight", event_slot);
        end
    end

endmodule
