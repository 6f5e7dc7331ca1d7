// ============================================================================
//  brecon_tb_runs.svh    The runs of the testbench
// ============================================================================

  // ==========================================================================
  //  Chip start and resets
  // ==========================================================================

  // Nibble phases give every link its own word boundary
  int link_phase [8] = '{0, 3, 5, 1, 6, 2, 7, 4};

  // The specification's minimum reset length
  localparam real RESET_NS = 100.0;

  // Parts of a combined run finished so far
  int parts_done = 0;

  task automatic start_chip(input bit aligned = 1'b0);
    logic [31:0] value;
    int          longest;
    int          remaining;

    monitor_on          = 1'b0;
    output_timing_armed = 1'b0;
    links_on            = 1'b1;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    rst_core_n          = 1'b0;
    rst_bx_n            = 1'b0;
    rst_spi_n           = 1'b0;

    // A later part of a combined run first brings every link back to one
    // word boundary, so that it sees the link phases of a run of its own
    longest = 0;
    for (int link = 0; link < 8; link++)
      if (link_current[link].nibbles - link_nibble[link] > longest)
        longest = link_current[link].nibbles - link_nibble[link];
    for (int link = 0; link < 8; link++) begin
      clear_link(link);
      remaining = link_current[link].nibbles - link_nibble[link];
      if (parts_done > 0 && remaining < longest)
        queue_word(link, IDLE_WORD, KIND_RAW, -1, longest - remaining);
      if (!aligned && link_phase[link] != 0)
        queue_word(link, IDLE_WORD, KIND_RAW, -1, link_phase[link]);
      queue_idles(link, 6);
    end
    if (power_up) begin
      power_up = 1'b0;
      #(RESET_NS);
    end else begin
      repeat (10) @(posedge clk_bx);
      #(1.7);
    end
    monitor_on          = 1'b1;
    output_timing_armed = 1'b1;
    rst_spi_n           = 1'b1;
    rst_bx_n            = 1'b1;
    rst_core_n          = 1'b1;
    wait_links_drained();
    wait_cycles(40);

    spi_read(REG_NSLOTS, value);
    slot_count = value[5:0];
    if (slot_count < 24 || slot_count > 40 || value[31:6] != 0) begin
      fail($sformatf("NSLOTS reads %h, outside 24 to 40", value));
      slot_count = 32;
    end
    slot_depth      = 512 / slot_count;
    timeout_maximum = 80 * (slot_count - 4);
    timeout_setting = timeout_maximum;
  endtask

  // Bench state follows each reset as the chip's should
  always @(negedge rst_core_n)
    core_reset_asserted();

  always @(posedge rst_core_n)
    blind_until_cycle = core_cycle + 16;

  // The word in progress at release reaches an unlocked receiver
  always @(negedge rst_bx_n or posedge rst_bx_n)
    taint_open_fragments();

  function automatic void core_reset_asserted();
    taint_open_fragments();
    split_groups();
    frame_fill = 0;
    parser_restart();
    events_seen         = 0;
    timeout_events_seen = 0;
    frames_seen         = 0;
    model_malformed     = 0;
    model_lockloss      = 0;
    tile_enable         = 8'hFF;
    run_enable          = 1'b1;
    timeout_setting     = timeout_maximum;
    for (int tile = 0; tile < 8; tile++) begin
      tile_misses[tile]   = 0;
      absence_start[tile] = -1;
      absence_clear[tile] = -1;
    end
    epoch++;
    last_event_ts     = -1;
    last_event_epoch  = -1;
    last_header_cycle = -1;
  endfunction

  // Events in the chip are lost. Fragments not yet started form new events
  // of the same timestamp, since the slot table starts empty.
  function automatic void split_groups();
    int moved [int];
    int original;
    original = groups.size();
    foreach (fragments[serial]) begin
      int group;
      group = fragments[serial].group;
      if (group >= original || groups[group].emitted != 0 || fragments[serial].header_cycle >= 0)
        continue;
      if (!moved.exists(group)) begin
        moved[group] = new_group(groups[group].ts, groups[group].kind);
        groups[moved[group]].complete      = groups[group].complete;
        groups[moved[group]].watch_latency = groups[group].watch_latency;
      end
      fragments[serial].group = moved[group];
    end
    for (int group = 0; group < original; group++)
      if (groups[group].emitted == 0 && groups[group].kind == GROUP_MUST)
        groups[group].kind = GROUP_MAY;
  endfunction

  // ==========================================================================
  //  Background traffic
  // ==========================================================================

  bit traffic_on = 1'b0;

  // One event every `period` word times while traffic_on holds
  task automatic traffic_loop(input real period, input int hits_high, input int spread);
    while (traffic_on) begin
      schedule_events(1, period, spread, 0, hits_high);
      wait_cycles(int'(period * 24.0));
    end
  endtask

  task automatic finish_traffic(input int late, input int dropped, input int overflow,
                                input int malformed, input int lockloss);
    int lost;
    drain();
    check_groups_emitted();
    lost = lost_records(1'b1);
    if (lost != 0)
      fail($sformatf("%0d hits of clean fragments are missing from the output", lost));
    check_counters(late, dropped, overflow, malformed, lockloss);
  endtask

  // ==========================================================================
  //  workload
  // ==========================================================================

  task automatic run_workload();
    real occupancy;
    int  lost;
    longint busy;
    longint slots;

    watchdog_us = 1500.0;
    start_chip();

    for (int link = 0; link < 8; link++) begin
      link_slots[link] = 0;
      link_busy[link]  = 0;
    end
    occupancy_on = 1'b1;
    schedule_events(60, 15.6, 24, 0, 16);
    wait_links_drained();
    occupancy_on = 1'b0;
    drain();

    busy  = 0;
    slots = 0;
    for (int link = 0; link < 8; link++) begin
      busy  += link_busy[link];
      slots += link_slots[link];
    end
    occupancy = 100.0 * busy / slots;
    lost      = lost_records();
    $display("FIGURE link_occupancy_pct %0.2f", occupancy);
    $display("FIGURE lost_records %0d", lost);
    if (occupancy < 60.0)
      fail($sformatf("link occupancy %0.2f%% is below 60%%", occupancy));
    if (lost != 0)
      fail($sformatf("%0d records lost", lost));
    if (events_total < 60)
      fail($sformatf("only %0d of 60 events came out", events_total));

    check_groups_emitted();
    check_counters(0, 0, 0, 0, 0);
  endtask

  // ==========================================================================
  //  backlog
  // ==========================================================================

  task automatic run_backlog();
    int  first;
    int  frames_held;
    int  group;
    int  extra;
    int  large_hits;
    int  late_ts;
    int  stamps [$];
    longint cycles;
    real bytes_per_cycle;

    watchdog_us = 1500.0;
    start_chip();

    // Fill every slot while the merge is stopped: twelve large events and
    // small ones for the rest. The timestamps fall with the slot number, so
    // the table drains from the top. Each emission then leaves a free slot
    // holding R in the second input of a compare of the oldest-slot search,
    // whose first input holds the next event to leave.
    set_control(8'hFF, 1'b0);
    frames_held = frames_total;
    late_ts     = next_ts();
    for (int index = 0; index < slot_count; index++)
      stamps.push_front(next_ts(8 * index));
    large_hits = slot_depth < 16 ? slot_depth : 16;
    foreach (stamps[index]) begin
      group = new_group(stamps[index], GROUP_MUST);
      groups[group].complete = 1'b1;
      for (int tile = 0; tile < 8; tile++)
        void'(add_fragment(group, tile, index < 12 ? large_hits : random_range(0, 2)));
    end

    // R4 and R7: one event more waits for a slot, its header held in every lane. Lane 3
    // first waits with a crossing older than every held event, which is not
    // late at its lookup while R is invalid and is late once R is set.
    void'(add_fragment(new_group(late_ts, GROUP_NEVER), 3, 1));
    extra = new_group(next_ts(8 * slot_count), GROUP_MUST);
    groups[extra].complete = 1'b1;
    for (int tile = 0; tile < 8; tile++)
      void'(add_fragment(extra, tile, 0));
    wait_links_drained();
    wait_cycles(300);
    if (frames_total != frames_held || frame_fill != 0)
      fail("frames were sent while CTRL.run was 0");
    spi_expect(REG_STATUS, {10'd0, 6'(slot_count), 16'hFFFF}, "STATUS with every slot held");
    if (groups[extra].emitted != 0)
      fail("an event was emitted while CTRL.run was 0");

    first = frame_first_cycle.size();
    set_control(8'hFF, 1'b1);
    drain();

    // frames 2 to 17 of the backlog, well inside it
    if (frame_first_cycle.size() - first < 18) begin
      fail($sformatf("only %0d frames after the backlog", frame_first_cycle.size() - first));
    end else begin
      cycles          = frame_last_cycle[first + 17] - frame_first_cycle[first + 2] + 2;
      bytes_per_cycle = 4096.0 / cycles;
      $display("FIGURE out_bytes_per_cycle %0.4f", bytes_per_cycle);
      if (bytes_per_cycle < 1.0)
        fail($sformatf("16 frames took %0d core cycles", cycles));
    end

    check_groups_emitted();
    if (lost_records() != 0)
      fail($sformatf("%0d records lost", lost_records()));
    check_counters(1, 0, 0, 0, 0);
  endtask

  // ==========================================================================
  //  order
  // ==========================================================================

  localparam int CASE_LINES = 8192;

  logic [48:0] case_links  [CASE_LINES];
  logic [16:0] case_frames [CASE_LINES];
  logic [32:0] case_events [CASE_LINES];

  task automatic play_order_case();
    int          expected_frames;
    int          dropped;
    int          first_frame;
    logic [15:0] frame_word;

    for (int line = 0; line < CASE_LINES; line++) begin
      case_links[line]  = '0;
      case_frames[line] = '0;
      case_events[line] = '0;
    end
    $readmemh("tests/cases/order.links.hex", case_links);
    $readmemh("tests/cases/order.frames.hex", case_frames);
    $readmemh("tests/cases/order.events.hex", case_events);
    if (!case_links[0][48] || !case_frames[0][16] || !case_events[0][32]) begin
      fail("order case files are missing or empty");
      return;
    end

    expected_words.delete();
    for (int line = 0; line < CASE_LINES && case_events[line][32]; line++)
      expected_words.push_back(case_events[line][31:0]);

    dropped = 0;
    for (int line = 0; line < CASE_LINES && case_links[line][48]; line++) begin
      int          link;
      logic [31:0] word;
      link = case_links[line][47:40];
      word = case_links[line][31:0];
      queue_idles(link, case_links[line][39:32]);
      queue_word(link, word, KIND_HEADER);
      if (word[31:30] == 2'b11 && word[19:12] > slot_depth)
        dropped += word[19:12] - slot_depth;
    end

    compare_mode   = 1'b1;
    capture_frames = 1'b1;
    first_frame    = captured_frames.size();
    drain(6000);
    compare_mode   = 1'b0;
    capture_frames = 1'b0;

    if (expected_words.size() != 0)
      fail($sformatf("%0d reference event words never came out", expected_words.size()));
    expected_frames = 0;
    for (int line = 0; line < CASE_LINES && case_frames[line][16]; line++) begin
      expected_frames++;
      if (first_frame + line >= captured_frames.size()) begin
        fail($sformatf("output ends at frame word %0d of the reference", line));
        break;
      end
      frame_word = captured_frames[first_frame + line];
      if (frame_word != case_frames[line][15:0]) begin
        fail($sformatf("frame word %0d is %h, reference %h", line, frame_word, case_frames[line][15:0]));
        break;
      end
    end
    if (captured_frames.size() - first_frame != expected_frames)
      fail($sformatf("%0d frame words out, reference has %0d", captured_frames.size() - first_frame,
                     expected_frames));
    note($sformatf("order case: %0d reference frame words compared", expected_frames));
    check_counters(0, dropped, 0, 0, 0);
  endtask

  // DR-1 and R1: one timestamp on several lanes at neighbouring pops, while other
  // lanes ask for their own new timestamps in the same cycles
  task automatic single_slot_trials();
    for (int trial = 0; trial < 24; trial++) begin
      int     lanes;
      int     chosen [8];
      int     order  [8];
      int     group  [3];
      logic [7:0] members;

      wait_links_drained();
      lanes   = 2 + (trial % 7);
      members = 8'h00;
      while ($countones(members) < lanes)
        members[random_range(0, 7)] = 1'b1;
      if (trial >= 21)
        members = 8'hFF;

      for (int index = 0; index < 3; index++) begin
        group[index] = new_group(next_ts(index), GROUP_MUST);
        groups[group[index]].complete = 1'b1;
      end

      // lanes in the set open the common timestamp, the others one of two more
      for (int link = 0; link < 8; link++) begin
        int first_group;
        first_group = members[link] ? 0 : 1 + (link & 1);
        void'(add_fragment(group[first_group], link, random_range(0, 2)));
        for (int index = 0; index < 3; index++)
          if (index != first_group)
            void'(add_fragment(group[index], link, random_range(0, 2)));
      end
    end
    wait_links_drained();
  endtask

  // DR-1, R2 and R3 at every offset between a lookup and the grant of its timestamp.
  // The links of one parity end their words one nibble, three core cycles,
  // before the others. Their four lanes open four new timestamps in one
  // cycle, which the allocator grants in four consecutive cycles, and each
  // late lane sends one of them three cycles later. Whatever the
  // round-robin state, one late lane then looks up in the cycle of its
  // timestamp's grant, one a cycle after it and one and two cycles before.
  task automatic grant_offset_trials(input int early);
    for (int trial = 0; trial < 8; trial++) begin
      int group [4];

      wait_links_drained();
      wait_cycles(300);
      for (int index = 0; index < 4; index++) begin
        group[index] = new_group(next_ts(index), GROUP_MUST);
        groups[group[index]].complete = 1'b1;
      end

      wait_word_start(1 - early);
      for (int link = 0; link < 8; link++)
        if (link_nibble[link] != ((link & 1) == early ? 2 : 1))
          fail($sformatf("link %0d is at nibble %0d where the grant trials need %0d", link,
                         link_nibble[link], (link & 1) == early ? 2 : 1));

      // the late lane sending a given early lane's timestamp moves every two trials
      for (int link = 0; link < 8; link++) begin
        int first;
        first = ((link >> 1) + trial + ((link & 1) == early ? 0 : trial >> 1)) % 4;
        for (int index = 0; index < 4; index++)
          void'(add_fragment(group[(first + index) % 4], link, random_range(0, 1)));
      end
    end
    wait_links_drained();
  endtask

  // While R is invalid after reset, 100 and 101 open on tile 0 while tile 7
  // still sends 100, then tile 1 opens 99. The order must be 99, 100, 101.
  task automatic reference_order_case();
    int group_99;
    int group_100;
    int group_101;

    rst_core_n = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    wait_cycles(20);
    set_timeout(600);

    group_99  = new_group(99,  GROUP_MUST);
    group_100 = new_group(100, GROUP_MUST);
    group_101 = new_group(101, GROUP_MUST);
    wait_links_drained();
    void'(add_fragment(group_100, 0, 2));
    void'(add_fragment(group_101, 0, 2));
    void'(add_fragment(group_100, 7, 12));
    void'(add_fragment(group_99,  1, 1, FLAW_NONE, 6));
    drain();

    if (!(groups[group_99].order > 0 && groups[group_99].order < groups[group_100].order &&
          groups[group_100].order < groups[group_101].order))
      fail($sformatf("events 99, 100, 101 came out at positions %0d, %0d, %0d",
                     groups[group_99].order, groups[group_100].order, groups[group_101].order));
  endtask

  task automatic run_order();
    watchdog_us = 1500.0;
    bx_period   = 25.1;
    start_chip(1'b1);
    play_order_case();

    // odd links slip back one nibble; seven-nibble slips never look like a header
    wait_links_drained();
    for (int link = 1; link < 8; link += 2) begin
      queue_word(link, IDLE_WORD, KIND_RAW, -1, 7);
      queue_idles(link, 8);
    end

    single_slot_trials();
    grant_offset_trials(1);

    // even links slip back two nibbles in all, so the odd lanes come late
    wait_links_drained();
    for (int link = 0; link < 8; link += 2) begin
      queue_word(link, IDLE_WORD, KIND_RAW, -1, 7);
      queue_word(link, IDLE_WORD, KIND_RAW, -1, 7);
      queue_idles(link, 8);
    end
    grant_offset_trials(0);
    drain();
    check_groups_emitted();

    reference_order_case();
    check_groups_emitted();
    if (lost_records() != 0)
      fail($sformatf("%0d records lost", lost_records()));
    check_counters(0, 0, 0, model_malformed, model_lockloss);
  endtask

  // ==========================================================================
  //  timeout
  // ==========================================================================

  // DR-3 and R8: TIMEOUT swept one cycle at a time across the lookup of tile 0's
  // last hit. On odd steps seven newer events open one word apart, event k
  // on lane 8 - k, and stream hits through that lookup. Slot numbers are not
  // visible, but with slots taken in order these writes all fall into tile
  // 0's bank and hold its last write back in arbitration.
  task automatic timeout_sweep(inout int dropped);
    localparam int HITS = 10;
    int    base;
    int    serial;
    int    other [8];
    string outcome;

    base    = 24 * HITS - 12;
    outcome = "";
    for (int step = 0; step < 24; step++) begin
      int group;
      bit compete;

      compete = step[0];
      set_timeout(base + step);
      wait_links_drained();
      group  = new_group(next_ts(), GROUP_MUST);
      serial = add_fragment(group, 0, HITS);
      fragments[serial].exempt = 1'b1;
      for (int link = 1; link < 8; link++)
        void'(add_fragment(group, link, 0));
      if (compete)
        for (int order = 1; order < 8; order++) begin
          other[order] = add_fragment(new_group(next_ts(order), GROUP_MUST), 8 - order, HITS - order + 1,
                                      FLAW_NONE, order - 1);
          fragments[other[order]].exempt = 1'b1;
        end
      drain(timeout_setting + 900);

      if (fragments[serial].delivered < 0)
        fail($sformatf("TIMEOUT %0d: tile 0 never appeared", base + step));
      else begin
        dropped += HITS - fragments[serial].delivered;
        outcome  = {outcome, $sformatf(" %0d", fragments[serial].delivered)};
      end
      if (compete)
        for (int order = 1; order < 8; order++)
          dropped += fragments[other[order]].hits -
                     (fragments[other[order]].delivered < 0 ? 0 : fragments[other[order]].delivered);
    end
    note($sformatf("TIMEOUT %0d to %0d, tile 0 hits kept:%s", base, base + 23, outcome));
  endtask

  // R5 and R7: tile 7's header reaches its lookup while its event times
  // out. Tiles 0 to 6 open the event with empty fragments, tile 7 sends its
  // own four words later, and TIMEOUT is swept one cycle at a time across
  // that lookup. The event leaves as its entry stood two cycles after the
  // emission started, so a header that joined as the slot became EMIT and a
  // late one look alike at the output. LATE tells them apart after each
  // step, and the run's final DROPPED must hold the hits of every joined
  // fragment that are missing from the output.
  task automatic header_meets_emission(inout int dropped, inout int late);
    localparam int HITS  = 3;
    localparam int DELAY = 4;
    logic [31:0] late_count;
    logic [31:0] late_before;
    int          base;
    int          group;
    int          serial;
    int          kept;
    string       outcome;

    base    = 24 * DELAY - 16;
    outcome = "";
    spi_read(REG_LATE, late_count);
    for (int step = 0; step < 24; step++) begin
      set_timeout(base + step);
      wait_links_drained();
      group = new_group(next_ts(), GROUP_MUST);
      for (int link = 0; link < 7; link++)
        void'(add_fragment(group, link, 0));
      serial = add_fragment(group, 7, HITS, FLAW_NONE, DELAY);
      fragments[serial].exempt = 1'b1;
      drain(timeout_setting + 900);

      late_before = late_count;
      spi_read(REG_LATE, late_count);
      kept = fragments[serial].delivered < 0 ? 0 : fragments[serial].delivered;
      if (groups[group].emitted == 0) begin
        fail($sformatf("TIMEOUT %0d: the event of tile 7's header never left", base + step));
      end else if (groups[group].out_mask[7]) begin
        outcome = {outcome, " j"};
        if (late_count != late_before || kept != HITS)
          fail($sformatf("TIMEOUT %0d: tile 7 complete with %0d hits, but LATE rose by %0d",
                         base + step, kept, late_count - late_before));
      end else if (late_count == late_before + 1) begin
        outcome = {outcome, " l"};
        late++;
        if (kept != 0)
          fail($sformatf("TIMEOUT %0d: tile 7 counted late with %0d hits out", base + step, kept));
      end else if (late_count == late_before) begin
        outcome  = {outcome, $sformatf(" e%0d", kept)};
        dropped += HITS - kept;
      end else begin
        fail($sformatf("TIMEOUT %0d: LATE rose by %0d for one fragment", base + step, late_count - late_before));
      end

      // a complete event keeps tile 7 from becoming absent
      group = add_event(next_ts(), 8'hFF, 0, 0);
      groups[group].complete = 1'b1;
    end
    drain(1000);
    note($sformatf("TIMEOUT %0d to %0d, tile 7 joined (j), joined at EMIT with hits out (e), late (l):%s",
                   base, base + 23, outcome));
  endtask

  // DR-3 and R9 with the read and the write on one bank. Lanes 1 and 2 open eight
  // events one word apart into slots 0 to 7, the oldest timestamp last into
  // slot 7. Tile 0 of that event and tiles 3 to 7 of the others all write
  // bank 7, and lane 2 writes it alone two words before they do, which puts
  // lanes 3 to 7 ahead of lane 0 and the merge read in its round robin.
  // TIMEOUT is swept over one word time, so in one step the oldest event
  // times out in the cycle in which tile 0's first hit passes its check.
  // That hit then waits five cycles in arbitration, and a read that did not
  // wait for it would return the word stored by the step before.
  task automatic merge_read_race(inout int dropped);
    localparam int BURST = 22;
    int    oldest;
    int    starter;
    int    critical;
    int    events    [8];
    int    serials   [$];
    int    criticals [$];
    string outcome;

    bx_period = 24.95;
    outcome   = "";
    for (int step = 0; step < 24; step++) begin
      wait_links_drained();
      set_timeout(24 * (BURST - 12) - 12 + step);

      // every tile sends a header first, so that no tile is absent
      starter = new_group(next_ts(), GROUP_MUST);
      groups[starter].complete = 1'b1;
      oldest = new_group(next_ts(), GROUP_MUST);
      for (int index = 1; index < 8; index++)
        events[index] = new_group(next_ts(index), GROUP_MUST);

      wait_word_start(0);
      for (int tile = 0; tile < 8; tile++)
        void'(add_fragment(starter, tile, 0));

      // from word 4 one allocation a word, event 7 - slot into each slot
      queue_idles(1, 2);
      queue_idles(2, 3);
      for (int slot = 0; slot < 7; slot++)
        if (slot == 5)
          serials.push_back(add_fragment(events[7 - slot], 2, 1));
        else
          void'(add_fragment(events[7 - slot], 1 + (slot & 1), 0));
      void'(add_fragment(oldest, 1, 0));

      // the burst on bank 7 at word BURST
      critical = add_fragment(oldest, 0, 2, FLAW_NONE, BURST - 3);
      criticals.push_back(critical);
      serials.push_back(critical);
      for (int tile = 3; tile < 8; tile++)
        serials.push_back(add_fragment(events[tile], tile, 2, FLAW_NONE, BURST - 3));
    end
    bx_period = 25.1;

    foreach (serials[index])
      fragments[serials[index]].exempt = 1'b1;
    drain(1000);
    foreach (serials[index])
      dropped += fragments[serials[index]].hits -
                 (fragments[serials[index]].delivered < 0 ? 0 : fragments[serials[index]].delivered);
    foreach (criticals[index])
      outcome = {outcome, $sformatf(" %0d", fragments[criticals[index]].delivered)};
    note($sformatf("merge read race, tile 0 hits kept:%s", outcome));
  endtask

  // R17: a TIMEOUT written below the age of the oldest open event makes it leave
  // at once, although its last tile never sends
  task automatic timeout_lowered();
    int     group;
    longint written;

    set_timeout(timeout_maximum);
    wait_links_drained();
    group = add_event(next_ts(), 8'hFF, 0, 0);
    groups[group].complete = 1'b1;
    wait_links_drained();
    wait_cycles(100);
    group = add_event(next_ts(), 8'h7F, 0, 2);
    wait_links_drained();
    wait_cycles(600);
    if (groups[group].emitted != 0)
      fail("an incomplete event left long before its timeout");
    set_timeout(timeout_maximum / 4);
    written = core_cycle;
    drain(1000);
    if (groups[group].emitted == 0)
      fail("an event older than the lowered TIMEOUT did not leave");
    else if (groups[group].seen_cycle - written > OUTPUT_LATENCY)
      fail($sformatf("an event older than the lowered TIMEOUT left %0d cycles after the write",
                     groups[group].seen_cycle - written));
    else if (!groups[group].out_timeout)
      fail("an event that timed out is not flagged");
  endtask

  // R6 and R17: a slot whose age reached TIMEOUT while the merge was stopped stays timed
  // out when TIMEOUT is raised, and a younger one waits for its last tile.
  // With slots taken in order, event A takes the first free slot and event
  // B, without tile 7, the next.
  // TIMEOUT is raised MARGIN cycles after B's age reaches it on odd rounds
  // and MARGIN cycles before on even ones. The rounds start at four phases
  // of 128 cycles, so B's allocation time takes both values of each of the
  // low bits that the timeout compare sees.
  task automatic timeout_raised(inout int late);
    localparam int LIMIT  = 600;
    localparam int MARGIN = 36;

    // from the end of a header on the link to its grant, about two bunch
    // cycles in the receiver, the pointer crossing and lane stages C0 to C2
    localparam int GRANT_CYCLES = 14;

    for (int round = 0; round < 8; round++) begin
      bit          reached;
      int          first;
      int          second;
      int          probe;
      realtime     header_time;
      realtime     raise_time;
      real         header_cycle;
      logic [31:0] ignored;

      reached = round[0];
      wait_links_drained();
      set_timeout(LIMIT);
      set_control(8'hFF, 1'b0);
      wait_cycles(int'(((32 * (round >> 1) - core_cycle) % 128 + 128) % 128));
      wait_word_start(0);

      // B's header ends on the 31st bunch edge from the word start, after
      // the rest of the current word and A's header and trailer
      header_time  = $realtime - 0.5 + 31.0 * bx_period;
      header_cycle = core_cycle + (header_time - core_edge_time) / core_edge_step;
      first = add_event(next_ts(), 8'hFF, 0, 0);
      groups[first].complete = 1'b1;
      second = new_group(next_ts(8), GROUP_MUST);
      groups[second].complete = !reached;
      for (int tile = 0; tile < 7; tile++)
        probe = add_fragment(second, tile, 1);

      // An SPI frame lasts about LIMIT cycles, so the raise is timed from
      // the predicted header and not from the one seen
      raise_time = header_time + (GRANT_CYCLES + LIMIT + (reached ? MARGIN : -MARGIN)) * core_edge_step;
      spi_frame_at(1'b1, REG_TIMEOUT, timeout_maximum, 48, raise_time, ignored);
      register_written(REG_TIMEOUT, timeout_maximum);
      if (fragments[probe].header_cycle < 0 || header_cycle - fragments[probe].header_cycle > 2.0 ||
          fragments[probe].header_cycle - header_cycle > 2.0)
        fail($sformatf("ts %0d: header sent in core cycle %0d, not in %0.1f", groups[second].ts,
                       fragments[probe].header_cycle, header_cycle));
      set_control(8'hFF, 1'b1);

      // tile 7 sends B once A and any timed-out B have left
      wait_cycles(150);
      if (reached) begin
        void'(add_fragment(new_group(groups[second].ts, GROUP_NEVER), 7, 0));
        late++;
      end else begin
        void'(add_fragment(second, 7, 0));
      end
      drain(800);

      if (groups[second].emitted == 0)
        fail($sformatf("ts %0d never left after TIMEOUT was raised", groups[second].ts));
      else if (groups[second].out_timeout != reached || groups[second].out_mask != (reached ? 8'h7F : 8'hFF))
        fail($sformatf("ts %0d left with mask %h and timeout %0d, TIMEOUT %0d raised at about age %0d",
                       groups[second].ts, groups[second].out_mask, groups[second].out_timeout, LIMIT,
                       LIMIT + (reached ? MARGIN : -MARGIN)));
    end
  endtask

  // Events that complete 28 cycles before their timeout must leave without
  // the timeout flag. A new event opens every two words on lane 0 and is
  // completed by lane 7 a fixed time later, so nearly every slot holds one
  // of them and each is the oldest when its age nears TIMEOUT.
  task automatic near_timeout();
    int  span;
    int  events;
    int  group [$];
    real word_cycles;

    span        = 2 * (slot_count - 2);
    events      = slot_count + 8;
    word_cycles = 8.0 * bx_period / core_period;
    wait_links_drained();
    set_timeout(int'($ceil(word_cycles * (span + 1))) - 2 + 28);
    for (int index = 0; index < events; index++) begin
      group.push_back(new_group(next_ts(2 * index), GROUP_MUST));
      groups[group[index]].complete = 1'b1;
    end
    wait_word_start(0);
    for (int link = 0; link < 8; link++) begin
      queue_idles(link, 2 * ((link * span + 7) / 14));
      foreach (group[index])
        void'(add_fragment(group[index], link, 0));
    end
    drain(1000);
  endtask

  // DR-4 and R10: a 40-hit fragment outlives its slot, which is reused under it
  task automatic slot_reuse(inout int dropped);
    int long_group;
    int serial;

    set_timeout(100);
    wait_links_drained();
    long_group = new_group(next_ts(), GROUP_MUST);
    serial     = add_fragment(long_group, 0, 40);
    fragments[serial].exempt = 1'b1;
    for (int link = 1; link < 8; link++)
      void'(add_fragment(long_group, link, 0));
    schedule_events(20, 2.2, 0, 0, 0, 8'hFE);
    drain(2000);
    if (fragments[serial].delivered < 0)
      fail("the long fragment never appeared");
    else
      dropped += 40 - fragments[serial].delivered;
  endtask

  // R8: hits held in a FIFO behind a header that waited for a slot leave every
  // other cycle once it is granted. Here they meet lanes 0 to 6 streaming
  // into the same bank on aligned links, so lane 7 loses several
  // arbitrations in a row with hits queued behind. With slots taken in
  // order, event k holds slot k, lane t streams into event 7 - t and lane 7
  // is granted slot 0 when event 0 leaves, so all of them write bank 7.
  // Lane 7 completes event 0 just before its waiting header, and the extra
  // hits of tile 0 in event 0 move that grant by four cycles per attempt.
  task automatic burst_into_busy_bank();
    localparam int STREAM = 10;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int events [$];
      int fresh;

      wait_links_drained();
      for (int index = 0; index < slot_count; index++) begin
        events.push_back(new_group(next_ts(), GROUP_MUST));
        groups[events[index]].complete = 1'b1;
      end
      fresh = new_group(next_ts(), GROUP_MUST);
      groups[fresh].complete = 1'b1;

      for (int link = 0; link < 8; link++) begin
        if (link == 0)
          void'(add_fragment(events[0], link, 3 + attempt));
        else if (link < 7)
          void'(add_fragment(events[0], link, 3, FLAW_NONE, attempt));
        else
          queue_idles(link, 5 + attempt);

        // every slot taken, one event every two words
        for (int index = 1; index < slot_count; index++)
          if (index == 7 - link)
            queue_idles(link, 2);
          else
            void'(add_fragment(events[index], link, 0));

        if (link < 7) begin
          void'(add_fragment(events[7 - link], link, STREAM));
          void'(add_fragment(fresh, link, 0));
        end else begin
          void'(add_fragment(events[0], link, 0));
          void'(add_fragment(fresh, link, 3));
        end
      end
      drain(1000);
    end
  endtask

  task automatic run_timeout();
    int dropped;
    int late;

    watchdog_us = 2500.0;
    bx_period   = 25.1;
    start_chip(1'b1);
    dropped = 0;
    late    = 0;
    burst_into_busy_bank();

    // R16: disabled tile 3 sends anyway, then stays silent
    set_control(8'hF7, 1'b1);
    schedule_events(5, 6.0, 4, 0, 4);
    schedule_events(3, 6.0, 4, 0, 4, 8'hF7);
    drain();
    set_control(8'hFF, 1'b1);

    timeout_sweep(dropped);
    header_meets_emission(dropped, late);
    merge_read_race(dropped);
    timeout_lowered();
    near_timeout();
    timeout_raised(late);
    slot_reuse(dropped);

    // DR-7: tile 6 silent at the largest TIMEOUT, the others at 60%
    set_timeout(timeout_maximum);
    schedule_events(30, 15.6, 24, 0, 16, 8'hBF);
    wait_links_drained();
    if (absent_events[6] == 0)
      fail("silent tile 6 was never marked absent");
    wait_cycles(800);
    schedule_events(6, 15.6, 24, 0, 16);
    finish_traffic(late, dropped, 0, 0, 0);
  endtask

  // ==========================================================================
  //  malformed
  // ==========================================================================

  // R10: an overflow cuts a fragment that waits for a slot, so its lane keeps it
  // open with no more words to come. With slots taken in order, that lane
  // is granted slot 0 when the event filling it leaves. Once R has expired,
  // the same crossing opens again in slot 0 under the open fragment, and
  // the lane's next header must not close the old fragment into the new
  // event, whose tile 0 then shows a clean fragment that is not truncated.
  task automatic slot_reused_under_cut_fragment(inout int overflow);
    int cut;
    int serial;
    int ts;
    int group;

    wait_links_drained();
    set_control(8'hFF, 1'b0);
    for (int index = 0; index < slot_count; index++) begin
      group = new_group(next_ts(), GROUP_MUST);
      groups[group].complete = 1'b1;
      for (int link = 0; link < 8; link++)
        void'(add_fragment(group, link, 0));
    end
    ts     = next_ts();
    cut    = new_group(ts, GROUP_MUST);
    serial = add_fragment(cut, 0, 10);
    fragments[serial].exempt = 1'b1;
    wait_links_drained();
    wait_cycles(100);
    set_control(8'hFF, 1'b1);
    drain();
    wait_cycles(timeout_setting + 100);
    overflow += 11 - (fragments[serial].delivered < 0 ? 0 : fragments[serial].delivered);

    group = new_group(ts, GROUP_MUST);
    groups[group].complete = 1'b1;
    for (int link = 1; link < 8; link++)
      void'(add_fragment(group, link, 1));
    void'(add_fragment(group, 0, 2, FLAW_NONE, 4));
    drain();
    if (groups[group].emitted == 0)
      fail($sformatf("ts %0d opened again after R expired never left", ts));
    else if (groups[group].out_trunc != 8'h00 || groups[group].out_mask != 8'hFF)
      fail($sformatf("ts %0d opened again under a cut fragment left with mask %h and truncated tiles %h",
                     ts, groups[group].out_mask, groups[group].out_trunc));
  endtask

  task automatic run_malformed();
    localparam int OVERFLOW_HITS = 40;
    int group_a;
    int group_b;
    int group_c;
    int group_d;
    int group_e;
    int group_f;
    int group_g;
    int stalled [8];
    int overflow;
    int malformed_lane;
    int dropped;
    int overflow_group;
    int serial;
    int kept;

    watchdog_us = 2000.0;
    start_chip();
    set_timeout(1000);
    malformed_lane = 0;

    // bad fragments next to clean ones of one event
    wait_links_drained();
    group_a = new_group(next_ts(), GROUP_MUST);
    group_b = new_group(next_ts(40), GROUP_MUST);
    void'(add_fragment(group_a, 0, 1));
    void'(add_fragment(group_a, 1, 3, FLAW_IDLE));
    void'(add_fragment(group_a, 2, 2, FLAW_NO_TRAILER));
    void'(add_fragment(group_a, 3, 3, FLAW_COUNT));
    void'(add_fragment(group_a, 4, 2, FLAW_TIMESTAMP));
    void'(add_fragment(group_a, 5, 1));
    void'(add_fragment(group_a, 6, 0));
    void'(add_fragment(group_a, 7, slot_depth + 1));
    malformed_lane += 2;
    dropped = 1;

    // stray words outside fragments, one at a time
    queue_word(5, hit_word(5, 0, 0, 0));
    queue_idles(5, 1);
    queue_word(5, trailer_word(0, 0));
    queue_idles(5, 1);
    queue_word(5, 32'h0000_1234);
    queue_idles(5, 1);

    // two in a row lose lock, five idles lock again
    queue_word(6, hit_word(6, 0, 0, 0));
    queue_word(6, hit_word(6, 1, 0, 0));
    queue_idles(6, 5);
    for (int link = 0; link < 8; link++)
      void'(add_fragment(group_b, link, 1));
    drain();

    // an idle inside a fragment and a stray hit right after it
    group_c = new_group(next_ts(), GROUP_MUST);
    group_d = new_group(next_ts(60), GROUP_MUST);
    void'(add_fragment(group_c, 0, 2, FLAW_IDLE));
    queue_word(0, hit_word(0, 0, 0, 0));
    queue_idles(0, 5);
    for (int link = 1; link < 8; link++)
      void'(add_fragment(group_c, link, 1));

    // link 5 slips by three nibbles and has to lock again
    queue_word(5, IDLE_WORD, KIND_RAW, -1, 3);
    queue_idles(5, 8);
    for (int link = 0; link < 8; link++)
      void'(add_fragment(group_d, link, 2));
    drain();

    // on every link, a header inside a fragment and then an idle inside one
    group_e = new_group(next_ts(), GROUP_MUST);
    group_f = new_group(next_ts(40), GROUP_MUST);
    group_g = new_group(next_ts(80), GROUP_MUST);
    groups[group_f].complete = 1'b1;
    for (int link = 0; link < 8; link++) begin
      void'(add_fragment(group_e, link, 1, FLAW_NO_TRAILER));
      void'(add_fragment(group_f, link, 2));
      void'(add_fragment(group_g, link, 1, FLAW_IDLE, 1));
    end
    drain();

    // two violations in a row on every link
    for (int link = 0; link < 8; link++) begin
      queue_word(link, hit_word(link, 0, 0, 0));
      queue_word(link, trailer_word(0, 0));
      queue_idles(link, 5);
    end
    wait_links_drained();

    // R12: a full table stalls lane 0 while its link keeps sending
    set_control(8'hFF, 1'b0);
    for (int index = 0; index < slot_count; index++)
      void'(add_fragment(new_group(next_ts(index), GROUP_MUST), index % 8, 0));
    wait_links_drained();
    wait_cycles(100);
    overflow_group = new_group(next_ts(), GROUP_MUST);
    serial = add_fragment(overflow_group, 0, 10);
    fragments[serial].exempt = 1'b1;
    wait_links_drained();
    wait_cycles(200);
    set_control(8'hFF, 1'b1);
    drain();

    kept = fragments[serial].delivered < 0 ? 0 : fragments[serial].delivered;
    note($sformatf("overflow: %0d of 10 hits kept", kept));
    overflow = 11 - kept;

    slot_reused_under_cut_fragment(overflow);

    // Every FIFO fills behind a lane that waits for a slot, and the slots
    // free in the middle of the fragments. The rest of each fragment must be
    // dropped and counted, and nothing of it written after the gap.
    set_control(8'hFF, 1'b0);
    for (int index = 0; index < slot_count; index++) begin
      int group;
      group = new_group(next_ts(index), GROUP_MUST);
      groups[group].complete = 1'b1;
      for (int tile = 0; tile < 8; tile++)
        void'(add_fragment(group, tile, 0));
    end
    wait_links_drained();
    wait_cycles(100);
    overflow_group = new_group(next_ts(), GROUP_MUST);
    for (int link = 0; link < 8; link++) begin
      stalled[link] = add_fragment(overflow_group, link, OVERFLOW_HITS);
      fragments[stalled[link]].exempt = 1'b1;
    end
    while (queue_depth(0) > OVERFLOW_HITS - 6)
      @(posedge clk_bx);
    set_control(8'hFF, 1'b1);
    if (links_drained())
      fail("the fragments ended before the slots were freed");
    drain();
    kept = 0;
    for (int link = 0; link < 8; link++) begin
      int delivered;
      delivered = fragments[stalled[link]].delivered < 0 ? 0 : fragments[stalled[link]].delivered;
      overflow += OVERFLOW_HITS + 1 - delivered;
      kept     += delivered;
    end
    note($sformatf("overflow on every link: %0d of %0d hits kept", kept, 8 * OVERFLOW_HITS));

    finish_traffic(0, dropped, overflow, model_malformed + malformed_lane, model_lockloss);
    if (model_lockloss != 11)
      fail($sformatf("receiver model counts %0d lock losses, the run sends 11", model_lockloss));
  endtask

  // ==========================================================================
  //  Resets
  // ==========================================================================

  bit spi_job = 1'b0;

  task automatic spi_check_job(input logic [6:0] address, input logic [31:0] expected, input string name,
                               input bit delay, input bit rewrite);
    spi_job = 1'b1;
    if (delay)
      #(SPI_GAP_NS);
    spi_expect(address, expected, name);
    if (rewrite)
      set_timeout(1500);
    spi_job = 1'b0;
  endtask

  // R18: release lands step core cycles and a fraction after a word completes on
  // link 0, so the sweep covers every core edge of one word time
  task automatic pulse_resets(input bit core, input bit bx, input bit spi, input int step);
    realtime boundary;
    realtime release_time;
    int      group;

    wait (!spi_job);
    @(posedge clk_bx);
    while (link_nibble[0] < link_current[0].nibbles)
      @(posedge clk_bx);
    boundary     = $realtime;
    release_time = boundary + 8.0 * bx_period + step * (core_period + 0.35) + 0.9;
    #(release_time - RESET_NS - $realtime);

    if (core)
      rst_core_n = 1'b0;
    if (bx)
      rst_bx_n = 1'b0;
    if (spi)
      rst_spi_n = 1'b0;
    #(RESET_NS / 2.0);
    if (core && (out_clk !== 1'b0 || out_frame !== 1'b0 || out_d !== 16'h0))
      fail("outputs are not low during rst_core_n");
    if (spi && spi_miso !== 1'b0)
      fail("spi_miso is not low during rst_spi_n");
    #(RESET_NS / 2.0);
    rst_core_n = 1'b1;
    rst_bx_n   = 1'b1;
    rst_spi_n  = 1'b1;

    // receivers lock again on five idles and take the next header
    if (bx) begin
      for (int link = 0; link < 8; link++) begin
        clear_link(link);
        queue_idles(link, 5);
      end
      group = add_event(next_ts(), 8'hFF, 0, 2);
      groups[group].complete = 1'b1;
    end

    if (core) begin
      if (step % 4 == 0)
        fork spi_check_job(REG_TIMEOUT, timeout_maximum, "TIMEOUT after rst_core_n", spi, 1'b1); join_none
      else
        fork spi_check_job(REG_ID, CHIP_ID, "ID after rst_core_n", spi, 1'b0); join_none
      #1;
    end
  endtask

  // SPI accesses that meet rst_core_n: a read returns 0 and a write is lost
  task automatic core_reset_meets_spi();
    logic [31:0] value;

    fork
      spi_read(REG_ID, value);
      begin
        wait (spi_edge == 7);
        #(60.0);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    if (value != 32'h0)
      fail($sformatf("a read whose request rose during rst_core_n returned %h", value));

    fork
      begin
        logic [31:0] ignored;
        spi_frame(1'b1, REG_TIMEOUT, 777, ignored);
      end
      begin
        wait (spi_edge == 47);
        #(60.0);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    spi_expect(REG_TIMEOUT, timeout_maximum, "TIMEOUT after a write during rst_core_n");
  endtask

  task automatic counters_cleared(input bit spi);
    wait_links_drained();
    drain(3000);
    if (events_seen == 0)
      fail("no events before the counter reset check");
    spi_expect(REG_EVENTS, events_seen, "EVENTS before reset");
    rst_core_n = 1'b0;
    if (spi)
      rst_spi_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_spi_n  = 1'b1;
    if (spi)
      #(SPI_GAP_NS);
    spi_expect(REG_EVENTS,  0,                  "EVENTS after rst_core_n");
    spi_expect(REG_FRAMES,  0,                  "FRAMES after rst_core_n");
    spi_expect(REG_CTRL,    32'h0000_01FF,      "CTRL after rst_core_n");
    spi_expect(REG_TIMEOUT, timeout_maximum,    "TIMEOUT after rst_core_n");
    set_timeout(1500);
  endtask

  task automatic run_reset(input bit core, input bit bx, input bit spi);
    watchdog_us = 2500.0;
    start_chip();
    if (spi && !core && !bx) begin
      run_reset_spi();
      return;
    end
    set_timeout(1500);
    if (bx && !core)
      stalled_fifos_meet_reset();

    traffic_on = 1'b1;
    fork traffic_loop(7.0, 3, 6); join_none
    wait_cycles(1500);

    if (core) begin
      traffic_on = 1'b0;
      counters_cleared(spi);
      if (!bx)
        core_reset_meets_spi();
      traffic_on = 1'b1;
      fork traffic_loop(7.0, 3, 6); join_none
      wait_cycles(600);
    end

    for (int step = 0; step < 24; step++) begin
      pulse_resets(core, bx, spi, step);
      wait_cycles(420 + random_range(0, 120));
    end
    wait (!spi_job);
    traffic_on = 1'b0;
    finish_traffic(0, 0, 0, 0, 0);
    if (core && bx)
      overlap_sweep();
  endtask

  // Lanes wait for a slot with the rest of their fragments in the FIFOs when
  // rst_bx_n cuts them. The FIFOs must empty without a pop, and each
  // fragment closes as truncated, without hits and without its mask bit.
  task automatic stalled_fifos_meet_reset();
    int held;
    int serial;

    set_control(8'hFF, 1'b0);
    for (int index = 0; index < slot_count; index++) begin
      int group;
      group = new_group(next_ts(index), GROUP_MUST);
      groups[group].complete = 1'b1;
      for (int tile = 0; tile < 8; tile++)
        void'(add_fragment(group, tile, 0));
    end
    wait_links_drained();
    wait_cycles(100);

    held = new_group(next_ts(), GROUP_MUST);
    for (int link = 0; link < 8; link++) begin
      serial = add_fragment(held, link, 2);
      fragments[serial].tainted = 1'b1;
    end
    wait_links_drained();
    wait_cycles(100);
    rst_bx_n = 1'b0;
    #(RESET_NS);
    rst_bx_n = 1'b1;
    for (int link = 0; link < 8; link++)
      queue_idles(link, 5);
    wait_links_drained();
    set_control(8'hFF, 1'b1);
    drain();

    if (groups[held].emitted == 0)
      fail("the event cut in every stalled lane never left");
    else if (groups[held].out_mask != 8'h00 || groups[held].out_hits != 0 || groups[held].out_trunc != 8'hFF)
      fail($sformatf("the event cut in every stalled lane left with mask %h, truncated tiles %h and %0d hits",
                     groups[held].out_mask, groups[held].out_trunc, groups[held].out_hits));
  endtask

  // R18 for rst_core_n and rst_bx_n overlapping by every amount from a 4 ns
  // gap, through exactly abutting, to 78 ns, in 2 ns steps, each reset held
  // for its minimum. Every link carries the same words, so every FIFO holds
  // the same headers and trailers of empty fragments, and the same pointers,
  // when the resets hit. A FIFO that lets out a word not written
  // since the resets gives every lane the same old fragment. A whole one
  // leaves as the first event after the resets, ahead of the first event
  // sent after them, and an open one holds the merge, so no frame starts.
  localparam int OVERLAP_STEPS = 42;

  // Delay of the first reset edge after a clk_bx edge in each pass. The
  // reset that falls first alternates by step and pass, so every overlap is
  // tried in both orders.
  real overlap_phase [3] = '{1.3, 9.6, 17.9};

  // Every event sent so far was emitted or is lost
  function automatic void lose_groups();
    foreach (groups[group])
      if (groups[group].kind != GROUP_NEVER)
        groups[group].kind = GROUP_LOST;
  endfunction

  task automatic overlapping_resets(input real overlap, input real phase, input bit core_first);
    real second_fall;

    do
      @(posedge clk_bx);
    while (!links_drained());
    #(phase);
    second_fall = RESET_NS - overlap;
    fork
      begin
        #(core_first ? 0.0 : second_fall);
        rst_core_n = 1'b0;
        lose_groups();
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
      begin
        #(core_first ? second_fall : 0.0);
        rst_bx_n = 1'b0;
        #(RESET_NS);
        rst_bx_n = 1'b1;
      end
    join
  endtask

  // Relock, two events of `hits` hits a tile in all, then two empty ones,
  // the same on every link. They fill a frame block as they arrive.
  task automatic overlap_traffic(input int hits, output int first);
    int group;

    for (int link = 0; link < 8; link++)
      queue_idles(link, 5);
    for (int index = 0; index < 4; index++) begin
      group = new_group(next_ts(), GROUP_MUST);
      groups[group].complete = 1'b1;
      if (index == 0)
        first = group;
      for (int tile = 0; tile < 8; tile++)
        void'(add_fragment(group, tile, index == 0 ? hits / 2 : (index == 1 ? hits - hits / 2 : 0)));
    end
  endtask

  // The event header starts at byte 1 of the first frame
  task automatic first_event_is(input int group, input string where);
    logic [31:0] header;
    longint      start;

    start = core_cycle;
    while (frame_fill < 3 && core_cycle - start < 1500)
      @(posedge clk_core);
    if (frame_fill < 3) begin
      fail($sformatf("%s: no frame started within 1500 core cycles", where));
      return;
    end
    header = {frame_words[0][7:0], frame_words[1], frame_words[2][15:8]};
    if (header[31:29] != 3'b101 || header[11:0] != groups[group].ts)
      fail($sformatf("%s: the first event header is %h, the first event sent after them has ts %0d",
                     where, header, groups[group].ts));
  endtask

  task automatic overlap_sweep();
    int    remaining;
    int    longest;
    int    first;
    bit    core_first;
    real   overlap;
    string where;
    string reset_names [2] = '{"rst_bx_n", "rst_core_n"};

    // Align the word boundaries of all links during a reset of both domains
    wait_links_drained();
    @(posedge clk_bx);
    #(LINK_DRIVE_NS + 0.5);
    rst_core_n = 1'b0;
    rst_bx_n   = 1'b0;
    lose_groups();
    longest = 0;
    for (int link = 0; link < 8; link++) begin
      remaining = link_current[link].nibbles - link_nibble[link];
      if (remaining > longest)
        longest = remaining;
    end
    for (int link = 0; link < 8; link++) begin
      remaining = link_current[link].nibbles - link_nibble[link];
      if (remaining < longest)
        queue_word(link, IDLE_WORD, KIND_RAW, -1, longest - remaining);
    end
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_bx_n   = 1'b1;
    overlap_traffic(3, first);

    // 11 to 18 words on each link, so the pointers take every value
    for (int pass = 0; pass < 3; pass++) begin
      for (int step = 0; step < OVERLAP_STEPS; step++) begin
        overlap    = -4.0 + 2.0 * step;
        core_first = (step + pass) % 2 == 0;
        where      = $sformatf("resets overlapping by %0.1f ns, %s first, %0.1f ns after a clk_bx edge",
                               overlap, reset_names[core_first], overlap_phase[pass]);
        overlapping_resets(overlap, overlap_phase[pass], core_first);
        overlap_traffic(3 + step % 8, first);
        first_event_is(first, where);
      end
    end
    finish_traffic(0, 0, 0, 0, 0);
  endtask

  // rst_spi_n alone, between frames as the specification allows, swept over
  // the core cycles in which the request falls, and once inside a frame
  task automatic run_reset_spi();
    logic [31:0] ignored;
    int          value;

    set_timeout(1500);
    traffic_on = 1'b1;
    fork traffic_loop(6.0, 4, 8); join_none
    wait_cycles(800);

    fork
      spi_frame_body(1'b1, REG_TIMEOUT, 999, ignored);
      begin
        wait (spi_edge == 30);
        #(20.0);
        rst_spi_n = 1'b0;
        #(RESET_NS / 2.0);
        if (spi_miso !== 1'b0)
          fail("spi_miso is not low during rst_spi_n");
        #(RESET_NS / 2.0);
        rst_spi_n = 1'b1;
      end
    join
    #(SPI_GAP_NS);
    spi_expect(REG_TIMEOUT, timeout_setting, "TIMEOUT after a frame cut by rst_spi_n");

    for (int step = 0; step < 24; step++) begin
      value = 1500 + 29 * step;
      if (step[0])
        spi_frame_body(1'b0, REG_ID, 32'h0, ignored);
      else begin
        spi_frame_body(1'b1, REG_TIMEOUT, value, ignored);
        register_written(REG_TIMEOUT, value);
      end
      #(step * (core_period + 0.35) + 0.6);
      rst_spi_n = 1'b0;
      #(RESET_NS / 2.0);
      if (spi_miso !== 1'b0)
        fail("spi_miso is not low during rst_spi_n");
      #(RESET_NS / 2.0);
      rst_spi_n = 1'b1;
      #(SPI_GAP_NS);
      if (step[0])
        spi_expect(REG_ID, CHIP_ID, "ID after rst_spi_n");
      else
        spi_expect(REG_TIMEOUT, timeout_setting, "TIMEOUT after rst_spi_n");
    end

    traffic_on = 1'b0;
    finish_traffic(0, 0, 0, 0, 0);
  endtask

  // ==========================================================================
  //  spi_regs
  // ==========================================================================

  task automatic check_rs_blocks();
    logic [8:0] block_bytes [1024];
    int         blocks;

    if (rs_generator_faults() != 0)
      fail($sformatf("the typed generator has %0d roots missing", rs_generator_faults()));

    for (int index = 0; index < 1024; index++)
      block_bytes[index] = '0;
    $readmemh("tests/cases/rs.blocks.hex", block_bytes);
    blocks = 0;
    while (block_bytes[255 * blocks + 254][8] && blocks < 4) begin
      for (int index = 0; index < 239; index++)
        rs_data[index] = block_bytes[255 * blocks + index][7:0];
      rs_encode();
      for (int index = 0; index < 16; index++)
        if (rs_parity[index] != block_bytes[255 * blocks + 239 + index][7:0]) begin
          fail($sformatf("RS block %0d parity byte %0d: encoder %h, reference %h", blocks, index,
                         rs_parity[index], block_bytes[255 * blocks + 239 + index][7:0]));
          break;
        end
      blocks++;
    end
    if (blocks != 4)
      fail($sformatf("rs.blocks.hex holds %0d blocks, 4 expected", blocks));
  endtask

  task automatic run_spi_regs();
    logic [31:0] value;
    int          timeouts [9];
    int          group;
    int          late_ts;
    int          malformed;
    int          count_start;
    int          count_end;
    logic [6:0]  unmapped [6] = '{7'h05, 7'h0F, 7'h18, 7'h20, 7'h55, 7'h7F};
    logic [6:0]  counters [8] = '{REG_EVENTS, REG_TIMEOUTS, REG_FRAMES, REG_LATE, REG_DROPPED,
                                  REG_OVERFLOW, REG_MALFORMED, REG_LOCKLOSS};

    watchdog_us = 2500.0;
    check_rs_blocks();
    start_chip(1'b1);

    // identity and reset values
    spi_expect(REG_ID,      CHIP_ID,                        "ID");
    spi_expect(REG_CTRL,    32'h0000_01FF,                  "CTRL");
    spi_expect(REG_TIMEOUT, timeout_maximum,                "TIMEOUT");
    spi_expect(REG_STATUS,  32'h0000_FFFF,                  "STATUS after lock");
    spi_expect(REG_NSLOTS,  slot_count,                     "NSLOTS");

    // read-only and unmapped addresses
    spi_write(REG_ID,     32'h0);
    spi_write(REG_NSLOTS, 32'h0);
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    spi_write(7'h05,      32'hFFFF_FFFF);
    spi_write(7'h7F,      32'hFFFF_FFFF);
    spi_expect(REG_ID,     CHIP_ID,    "ID after a write");
    spi_expect(REG_NSLOTS, slot_count, "NSLOTS after a write");
    foreach (unmapped[index])
      spi_expect(unmapped[index], 32'h0, $sformatf("unmapped address %h", unmapped[index]));
    spi_expect(REG_CTRL,    32'h0000_01FF,   "CTRL after unmapped writes");
    spi_expect(REG_TIMEOUT, timeout_maximum, "TIMEOUT after unmapped writes");

    // CTRL fields and the expected tiles
    spi_write(REG_CTRL, 32'hFFFF_FEA5);
    spi_expect(REG_CTRL,   32'h0000_00A5, "CTRL");
    spi_expect(REG_STATUS, 32'h0000_A5FF, "STATUS with tiles A5");
    set_control(8'hFF, 1'b1);

    // TIMEOUT clamp at both ends
    timeouts = '{0, 7, 8, 9, 1000, timeout_maximum, timeout_maximum + 1, 4095, 32'hFFFF_F123};
    foreach (timeouts[index]) begin
      spi_write(REG_TIMEOUT, timeouts[index]);
      spi_expect(REG_TIMEOUT, clamp_timeout(timeouts[index]), $sformatf("TIMEOUT after writing %0d", timeouts[index]));
    end
    set_timeout(timeout_maximum);

    // edges past the 48th, with a write of 0 to CTRL hidden in them
    spi_frame(1'b1, REG_TIMEOUT, 1234, value, 96);
    register_written(REG_TIMEOUT, 1234);
    spi_frame(1'b1, REG_CTRL, 32'h0000_01A5, value, 60);
    register_written(REG_CTRL, 32'h0000_01A5);
    spi_frame(1'b0, REG_ID, 32'h0, value, 112, 65);
    if (value != CHIP_ID)
      fail($sformatf("ID reads %h in a frame of 112 edges", value));
    spi_frame(1'b0, REG_TIMEOUT, 32'h0, value, 97);
    if (value != 1234)
      fail($sformatf("TIMEOUT reads %0d in a frame of 97 edges, 1234 written", value));
    spi_expect(REG_CTRL, 32'h0000_01A5, "CTRL after frames longer than 48 edges");
    set_control(8'hFF, 1'b1);
    set_timeout(timeout_maximum);

    // one of every counted event
    void'(add_event(next_ts(), 8'hFF, 0, 2));
    wait_links_drained();
    void'(add_event(next_ts(), 8'hFF, 0, 2));
    group = new_group(next_ts(), GROUP_MUST);
    for (int link = 0; link < 8; link++)
      void'(add_fragment(group, link, link == 0 ? slot_depth + 1 : 1));
    wait_links_drained();
    wait_cycles(400);
    late_ts = groups[group].ts - 5;
    void'(add_fragment(new_group(late_ts, GROUP_NEVER), 2, 3));
    wait_links_drained();
    wait_cycles(100);
    spi_expect(REG_STATUS, 32'h0040_FFFF, "STATUS with R valid");

    set_timeout(300);
    void'(add_event(next_ts(), 8'h7F, 0, 2));
    queue_word(3, hit_word(3, 0, 0, 0));
    queue_word(4, hit_word(4, 0, 0, 0));
    queue_word(4, hit_word(4, 1, 0, 0));
    queue_idles(4, 5);
    drain(2000);

    // all eight receivers in the same core cycle
    wait_links_drained();
    for (int link = 0; link < 8; link++)
      queue_word(link, trailer_word(0, 0));
    wait_links_drained();
    wait_cycles(40);

    check_counters(1, 1, 0, model_malformed + 0, 1);
    if (model_malformed != 11)
      fail($sformatf("receiver model counts %0d violations, the run sends 11", model_malformed));
    spi_expect(REG_MALFORMED, model_malformed, "MALFORMED read twice");

    // clear by write
    foreach (counters[index]) begin
      spi_write(counters[index], 32'h1234_5678);
      spi_expect(counters[index], 32'h0, $sformatf("counter %h after its clear", counters[index]));
    end
    model_malformed = 0;
    model_lockloss  = 0;

    // slots in use and R while the merge is stopped
    set_control(8'hFF, 1'b0);
    for (int index = 0; index < 3; index++)
      void'(add_fragment(new_group(next_ts(8 * index), GROUP_MUST), index, 1));
    wait_links_drained();
    wait_cycles(40);
    spi_expect(REG_STATUS, 32'h0003_FFFF, "STATUS with three slots held");
    set_control(8'hFF, 1'b1);
    drain(2000);
    void'(add_event(next_ts(), 8'hFF, 0, 2));
    drain(2000);
    set_timeout(8);
    wait_cycles(40);
    spi_expect(REG_STATUS, 32'h0000_FFFF, "STATUS after R expired");

    // a receiver held unlocked
    for (int index = 0; index < 40; index++)
      queue_word(5, 32'h0000_0000);
    wait_cycles(200);
    spi_expect(REG_STATUS, 32'h0000_FFDF, "STATUS with link 5 unlocked");
    wait_links_drained();
    wait_cycles(200);
    spi_expect(REG_STATUS, 32'h0000_FFFF, "STATUS after link 5 locked again");

    // clears meeting increments: a violation every other word on link 3
    for (int index = 0; index < 60; index++) begin
      queue_word(3, hit_word(3, 0, 0, 0));
      queue_idles(3, 1);
    end
    wait_cycles(600);
    fork
      spi_write(REG_MALFORMED, 32'h0);
      begin
        wait (spi_edge == 47);
        count_start = model_malformed;
        wait (spi_edge == 48);
        wait_cycles(12);
        malformed = model_malformed;
      end
    join
    wait_links_drained();
    wait_cycles(40);
    count_end = model_malformed;
    spi_read(REG_MALFORMED, value);
    if (value > count_end - count_start || value < count_end - malformed)
      fail($sformatf("MALFORMED after a clear among increments reads %0d, %0d to %0d possible", value,
                     count_end - malformed, count_end - count_start));
    clear_meets_increment();
    set_timeout(timeout_maximum);
    finish_traffic(0, 0, 0, -1, -1);
  endtask

  // R13 and R15: a clear and an increment in one cycle, decided exactly. A read and a
  // clear whose requests rise at the same point of a core cycle and at the
  // same distance from a violation cross by the same synchronizer, so they
  // reach the counter in the same cycle relative to its increment. The
  // first read to see the violation marks the cycle in which a clear must
  // lose it, and the clear one cycle earlier meets the increment and must
  // keep it. Link 3 sends a violation every other word. The bunch clock
  // drifts against the core clock by about a cycle in 100 us, so each clear
  // is bracketed by two reads and repeated when they disagree.
  realtime violation_origin;
  realtime violation_period;
  int      counter_base;

  function automatic int violations_until(input realtime moment);
    int count;
    count = 0;
    foreach (violation_log[index])
      if (violation_log[index] <= moment + 0.001)
        count++;
    return count;
  endfunction

  function automatic realtime violation_after(input realtime earliest);
    return violation_origin + $ceil((earliest - violation_origin) / violation_period) * violation_period;
  endfunction

  // Mid-way through the core cycle `cycles` after the one holding `moment`
  function automatic realtime core_middle(input realtime moment, input int cycles);
    return core_edge_time + ($floor((moment - core_edge_time) / core_edge_step) + cycles + 0.5) * core_edge_step;
  endfunction

  // A frame whose rising edge `edge_number` comes at `target`
  task automatic spi_frame_at(input bit write, input logic [6:0] address, input logic [31:0] data,
                              input int edge_number, input realtime target, output logic [31:0] read_data);
    realtime start;
    start = target - (edge_number - 1) * 2.0 * SPI_HALF_NS - SPI_HALF_NS;
    if (start < $realtime)
      fail($sformatf("an SPI frame to address %h was placed in the past", address));
    else
      #(start - $realtime);
    spi_frame(write, address, data, read_data);
  endtask

  task automatic check_violation(input realtime moment);
    if (violations_until(moment) - violations_until(moment - 1.0) != 1)
      fail($sformatf("no violation at %0.3f ns where the clear check expects one", moment));
  endtask

  // a read 30 core cycles after a violation, between two increments
  task automatic quiet_read(output int value, output realtime violation);
    logic [31:0] data;
    violation = violation_after($realtime + 800.0);
    spi_frame_at(1'b0, REG_MALFORMED, 32'h0, 8, core_middle(violation, 30), data);
    check_violation(violation);
    value        = data;
    counter_base = value - violations_until(violation);
  endtask

  task automatic read_sees(input int cycles, output bit seen);
    logic [31:0] data;
    realtime     violation;
    int          count;
    violation = violation_after($realtime + 800.0);
    spi_frame_at(1'b0, REG_MALFORMED, 32'h0, 8, core_middle(violation, cycles), data);
    check_violation(violation);
    count = int'(data) - counter_base - violations_until(violation) + 1;
    if (count != 0 && count != 1)
      fail($sformatf("MALFORMED reads %0d with %0d violations sent since the last quiet read", data,
                     violations_until(violation) + counter_base));
    seen = count == 1;
  endtask

  task automatic clear_keeps(input int cycles, output int kept);
    logic [31:0] data;
    realtime     violation;
    realtime     quiet;
    int          value;
    violation = violation_after($realtime + 4800.0);
    spi_frame_at(1'b1, REG_MALFORMED, 32'h0, 48, core_middle(violation, cycles), data);
    check_violation(violation);
    quiet_read(value, quiet);
    kept = value - (violations_until(quiet) - violations_until(violation));
  endtask

  task automatic clear_meets_increment();
    int      low;
    int      high;
    int      kept;
    int      value;
    bit      seen_first;
    bit      seen_second;
    bit      seen;
    realtime quiet;

    wait_links_drained();
    violation_log.delete();
    logged_link = 3;
    for (int index = 0; index < 300; index++) begin
      queue_word(3, hit_word(3, 0, 0, 0));
      queue_idles(3, 1);
    end
    wait (violation_log.size() > 0);
    violation_origin = violation_log[0];
    violation_period = 16.0 * bx_period;
    quiet_read(value, quiet);

    // the first cycle in which a read sees the violation
    low  = 0;
    high = 47;
    read_sees(low, seen);
    if (seen)
      fail("a read in the cycle of the violation already counts it");
    read_sees(high, seen);
    if (!seen)
      fail("a read 47 core cycles after the violation does not count it yet");
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      read_sees(middle, seen);
      if (seen)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("a read counts a violation from core cycle %0d after it", high));

    // a clear in the cycle before sees the increment arrive with it
    for (int cycles = high - 1; cycles <= high; cycles++) begin
      bit settled;
      settled = 1'b0;
      for (int attempt = 0; attempt < 3 && !settled; attempt++) begin
        read_sees(cycles, seen_first);
        clear_keeps(cycles, kept);
        read_sees(cycles, seen_second);
        settled = seen_first == seen_second;
      end
      if (!settled)
        fail($sformatf("reads %0d cycles after a violation disagreed around each of three clears", cycles));
      else if (kept != (seen_first ? 0 : 1))
        fail($sformatf("a clear %0d cycles after a violation keeps %0d increments, a read there %s",
                       cycles, kept, seen_first ? "counts it" : "leaves it out"));
    end
    logged_link = -1;
    clear_link(3);
    queue_idles(3, 4);
    wait_links_drained();
  endtask

  // ==========================================================================
  //  test_mode
  // ==========================================================================

  int      scan_edges     = 0;
  realtime scan_edge_time = -1.0;
  bit      scan_watch_on  = 1'b0;
  logic [17:0] scan_watch_last;
  int      scan_changes [4];

  // Group of each watched output: out_d[c] in (c >> 1) & 3, out_frame and out_clk in 0
  always @(out_d or out_frame or out_clk) begin
    logic [17:0] now;
    logic [17:0] changed;
    int          group;
    if (scan_watch_on) begin
      now             = {out_clk, out_frame, out_d};
      changed         = now ^ scan_watch_last;
      scan_watch_last = now;
      for (int bit_index = 0; bit_index < 18; bit_index++)
        if (changed[bit_index]) begin
          group = bit_index < 16 ? (bit_index >> 1) & 3 : 0;
          if ($realtime != scan_edge_time || (scan_edges - 1) % 4 != group)
            fail($sformatf("output bit %0d changed at %0.1f ns, not on a group %0d edge", bit_index,
                           $realtime, group));
          else
            scan_changes[group]++;
        end
    end
  end

  // One scan_clk period per edge; the out_clk register toggles on group 0 edges
  task automatic scan_pulses(input int count, input bit check_toggle);
    logic level;
    for (int index = 0; index < count; index++) begin
      if (scan_en)
        for (int chain = 0; chain < 16; chain++)
          link_d[4 * (chain >> 1) + (chain & 1)] = random_next() & 1;
      level = out_clk;
      scan_edges++;
      scan_edge_time = $realtime;
      scan_clk = 1'b1;
      #(1.0);
      if (check_toggle && (scan_edges - 1) % 4 == 0 && out_clk == level)
        fail($sformatf("out_clk did not toggle on scan_clk edge %0d", scan_edges));
      #(4.0);
      scan_clk = 1'b0;
      #(5.0);
    end
  endtask

  task automatic run_test_mode();
    watchdog_us = 1500.0;
    start_chip();

    // Test mode begins in mid-traffic: fragments on every link, slots open
    // and a frame leaving
    schedule_events(12, 4.0, 2, 6, 12);
    while (frame_fill == 0)
      @(posedge clk_core);
    wait_cycles(40);
    if (frame_fill == 0 && core_cycle - last_output_cycle > 4)
      fail("no frame was being sent when test mode began");
    if (links_drained() || groups_pending() == 0)
      fail("the links were quiet when test mode began");

    // functional clocks stop high, then test_mode rises with scan_clk stopped
    links_on = 1'b0;
    @(posedge clk_core);
    core_clock_on = 1'b0;
    @(posedge clk_bx);
    bx_clock_on = 1'b0;
    #(100.0);
    monitor_on          = 1'b0;
    output_timing_armed = 1'b0;
    test_mode           = 1'b1;
    #(100.0);
    scan_watch_last = {out_clk, out_frame, out_d};
    scan_watch_on   = 1'b1;
    for (int group = 0; group < 4; group++)
      scan_changes[group] = 0;

    // capture, shift, capture, with scan_clk paused after group 3 for scan_en
    scan_pulses(8, 1'b1);
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    scan_pulses(32, 1'b0);
    #(20.0);
    scan_en = 1'b0;
    #(20.0);
    scan_pulses(8, 1'b1);
    scan_watch_on = 1'b0;
    note($sformatf("test mode: output changes on group 0 to 3 edges: %0d %0d %0d %0d",
                   scan_changes[0], scan_changes[1], scan_changes[2], scan_changes[3]));
    if (scan_changes[0] < 4)
      fail("out_clk hardly moved in test mode");

    // Back to function through a full reset. The resets fall while test_mode
    // is still high, because the clock muxes give every register an edge when
    // test_mode falls and the state left by the scan clocks is undefined.
    #(100.0);
    rst_core_n = 1'b0;
    rst_bx_n   = 1'b0;
    rst_spi_n  = 1'b0;
    #(100.0);
    test_mode  = 1'b0;
    #(100.0);
    core_clock_on = 1'b1;
    bx_clock_on   = 1'b1;
    for (int link = 0; link < 8; link++)
      clear_link(link);
    foreach (fragments[serial])
      if (fragments[serial].header_cycle < 0)
        fragments[serial].tainted = 1'b1;
    start_chip();
    schedule_events(8, 8.0, 6, 0, 8);
    finish_traffic(0, 0, 0, 0, 0);
    if (events_seen < 8)
      fail($sformatf("only %0d events after test mode", events_seen));
  endtask

  // ==========================================================================
  //  wrap
  // ==========================================================================

  // Bunch counter offset that puts the next trigger on a given timestamp
  function automatic void aim_timestamp(input int ts);
    ts_offset = ((ts - bx_count) % 4096 + 4096) % 4096;
  endfunction

  task automatic run_wrap();
    int group;
    int flipped;
    int good;
    int late_group;
    int own_group;
    int gaps [4];
    int malformed;

    watchdog_us = 3000.0;
    start_chip();
    malformed = 0;

    // first header at 3000, then at 0 after a core reset
    group = add_event(3000, 8'hFF, 0, 2);
    groups[group].complete = 1'b1;
    drain(3000);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    wait_cycles(40);
    group = add_event(0, 8'hFF, 0, 2);
    groups[group].complete = 1'b1;
    drain(3000);

    // R must expire before the timestamps jump
    wait_cycles(timeout_setting + 400);

    // dense events across 4095 to 0, with a high bit flipped in two headers:
    // one lands behind R and is late, the other ahead and opens its own event
    aim_timestamp(3950);
    schedule_events(12, 5.0, 3, 0, 3);
    wait_links_drained(8'h08);
    good    = groups[groups.size() - 1].ts;
    flipped = good ^ (good[10] ? 12'h400 : (good[9] ? 12'h200 : (good[8] ? 12'h100 : 12'h080)));
    late_group = new_group(flipped, GROUP_NEVER);
    void'(add_fragment(late_group, 3, 2, FLAW_TIMESTAMP, 0, good));
    schedule_events(10, 5.0, 3, 0, 3);
    wait_links_drained(8'h10);
    good    = groups[groups.size() - 1].ts;
    flipped = good ^ (!good[10] ? 12'h400 : (!good[9] ? 12'h200 : (!good[8] ? 12'h100 : 12'h080)));
    own_group = new_group(flipped, GROUP_MAY);
    void'(add_fragment(own_group, 4, 2, FLAW_TIMESTAMP, 0, good));
    schedule_events(8, 5.0, 3, 0, 3);
    drain(6000);

    // both flipped headers end on a trailer that fails the lane's check
    malformed += 2;
    note($sformatf("flipped headers: %0d dropped as late, %0d opened its own event",
                   groups[own_group].emitted != 0 ? 1 : 2, groups[own_group].emitted));

    // quiet gaps between single events, in real bunch crossings
    gaps = '{1000, 2100, 3000, 4200};
    foreach (gaps[index]) begin
      longint target;
      target = bx_count + gaps[index];
      while (bx_count < target)
        @(posedge clk_bx);
      group = add_event(next_ts(), 8'hFF, 0, 3);
      groups[group].complete      = 1'b1;
      groups[group].watch_latency = 1'b1;
    end
    finish_traffic(groups[own_group].emitted != 0 ? 1 : 2, 0, 0, model_malformed + malformed, 0);
  endtask

  // ==========================================================================
  //  Absent tiles and restarted fragments
  // ==========================================================================

  task automatic wait_emitted(input int group, input int limit);
    longint start;
    start = core_cycle;
    while (groups[group].emitted == 0 && core_cycle - start < limit)
      wait_cycles(16);
  endtask

  // Every tile opens an event of its own with a failing trailer, so all
  // eight time out and every tile misses eight in a row. Tile 5 alone then
  // sends a clean fragment, whose header makes it expected again before its
  // slot can be judged complete.
  task automatic run_absent_return();
    localparam int FIRST_TS  = 12'h0C2;
    localparam int RETURN_TS = 12'h0D6;
    int group;
    int serial    [8];
    int hits      [8];
    int shown     [8];
    int malformed;

    watchdog_us = 300.0;
    bx_period   = 24.95;
    start_chip();
    set_timeout(200);
    exact_mode = 1'b1;
    malformed  = 0;

    // eight events, one tile each
    wait_links_drained();
    for (int tile = 0; tile < 8; tile++) begin
      group        = new_group(FIRST_TS + tile, GROUP_MUST);
      hits[tile]   = random_range(0, 2);
      serial[tile] = add_fragment(group, tile, hits[tile], FLAW_COUNT);
      malformed++;
    end

    // The first four time out with every tile expected. From the fifth on
    // no tile is expected, so those leave without the timeout flag.
    for (int index = 0; index < 8; index++) begin
      for (int tile = 0; tile < 8; tile++)
        shown[tile] = tile == index ? hits[index] : 0;
      expect_event(FIRST_TS + index, index < 4, 8'h00, 8'h01 << index, index < 4 ? 8'h00 : 8'hFF,
                   shown, serial);
    end
    drain();
    spi_expect(REG_STATUS, 32'h0000_0000, "STATUS expected tiles after eight missed events", 32'h0000_FF00);
    spi_expect(REG_TIMEOUTS, 4, "TIMEOUTS after eight missed events");

    // tile 5 returns
    group     = new_group(RETURN_TS, GROUP_MUST);
    hits      = '{default: 0};
    hits[5]   = 2;
    serial[5] = add_fragment(group, 5, hits[5]);
    expect_event(RETURN_TS, 1'b0, 8'h20, 8'h00, 8'hDF, hits, serial);
    drain();
    note($sformatf("tile 5 trailer %0d core cycles after its header", fragments[serial[5]].trailer_cycle -
                   fragments[serial[5]].header_cycle));

    check_exact_done();
    spi_expect(REG_STATUS, 32'h0000_2000, "STATUS expected tiles after tile 5 returned", 32'h0000_FF00);
    spi_expect(REG_EVENTS, 9, "EVENTS");
    check_counters(0, 0, 0, malformed, 0);
  endtask

  // Tile 1 sends each fragment LAG core cycles after the other tiles. While
  // it is expected, its events wait for it. After four events without it,
  // it is absent and its next fragment comes after its event has left. That
  // late header must make it expected again for the events after it.
  localparam int LAG = 152;

  bit lag_noted = 1'b0;

  task automatic lagging_event(input bit tile_sends, input bit tile_late, output int group);
    int     serial [8];
    int     hits   [8];
    int     lagged;
    int     edges;
    int     words;
    longint lag;

    wait_links_drained();
    wait_word_start(1);
    group = new_group(next_ts(), GROUP_MUST);
    hits  = '{default: 1};

    // Link 1 starts its next word after 7 edges and link 0 after the rest of
    // its current word. Whole idle words on link 1 set the lag.
    edges = 7 - (link_current[0].nibbles - link_nibble[0]);
    words = int'($floor((LAG * core_period / bx_period - edges) / 8.0 + 0.5));
    for (int tile = 0; tile < 8; tile++)
      if (tile != 1)
        serial[tile] = add_fragment(group, tile, 1);
    if (tile_sends && tile_late)
      serial[1] = add_fragment(new_group(groups[group].ts, GROUP_NEVER), 1, 1, FLAW_NONE, words);
    else if (tile_sends)
      serial[1] = add_fragment(group, 1, 1, FLAW_NONE, words);
    else
      serial[1] = -1;
    lagged = serial[1];

    if (!tile_sends || tile_late)
      hits[1] = 0;
    if (tile_late) begin
      expect_event(groups[group].ts, 1'b0, 8'hFD, 8'h00, 8'h02, hits, serial);
    end else if (!tile_sends) begin
      expect_event(groups[group].ts, 1'b1, 8'hFD, 8'h00, 8'h00, hits, serial);
    end else begin
      expect_event(groups[group].ts, 1'b0, 8'hFF, 8'h00, 8'h00, hits, serial);
    end

    wait_emitted(group, timeout_setting + OUTPUT_LATENCY);
    if (tile_sends) begin
      wait_links_drained();
      lag = fragments[lagged].header_cycle - fragments[serial[0]].header_cycle;
      if (lag < LAG - 12 || lag > LAG + 12)
        fail($sformatf("tile 1 header %0d core cycles after tile 0, the run needs about %0d", lag, LAG));
      else if (!lag_noted)
        note($sformatf("tile 1 header %0d core cycles after tile 0", lag));
      lag_noted = 1'b1;
    end
  endtask

  task automatic run_lagging_tile();
    int group;

    watchdog_us = 800.0;
    bx_period   = 24.95;
    start_chip();
    exact_mode = 1'b1;

    for (int index = 0; index < 6; index++)
      lagging_event(1'b1, 1'b0, group);
    for (int index = 0; index < 4; index++)
      lagging_event(1'b0, 1'b0, group);
    spi_expect(REG_STATUS, 32'h0000_FD00, "STATUS expected tiles after four events without tile 1",
               32'h0000_FF00);

    // the first fragment after the absence is late, the rest join
    lagging_event(1'b1, 1'b1, group);
    for (int index = 0; index < 11; index++)
      lagging_event(1'b1, 1'b0, group);
    drain();

    check_exact_done();
    check_groups_emitted();
    spi_expect(REG_STATUS, 32'h0000_FF00, "STATUS expected tiles after tile 1 returned", 32'h0000_FF00);
    spi_expect(REG_EVENTS, 22, "EVENTS");
    spi_expect(REG_TIMEOUTS, 4, "TIMEOUTS");
    check_counters(1, 0, 0, 0, 0);
  endtask

  // Tile 6 cuts a fragment of four hits with a second header of the same
  // timestamp, which the receiver turns into an ABORT and the header. The
  // new fragment joins the slot with 0 to 3 hits and a clean trailer.
  task automatic run_restart_empty();
    int group;
    int serial [8];
    int hits   [8];

    watchdog_us = 300.0;
    bx_period   = 24.95;
    start_chip();
    exact_mode = 1'b1;

    for (int restart_hits = 0; restart_hits < 4; restart_hits++) begin
      wait_links_drained();
      group = new_group(next_ts(), GROUP_MUST);
      for (int tile = 0; tile < 8; tile++) begin
        if (tile == 6) begin
          void'(add_fragment(group, tile, 4, FLAW_NO_TRAILER));
          hits[tile] = restart_hits;
        end else begin
          hits[tile] = random_range(0, 2);
        end
        serial[tile] = add_fragment(group, tile, hits[tile]);
      end
      expect_event(groups[group].ts, 1'b0, 8'hFF, 8'h40, 8'h00, hits, serial);
      wait_emitted(group, timeout_setting + OUTPUT_LATENCY);
    end
    drain();

    check_exact_done();
    check_groups_emitted();
    if (model_malformed != 4)
      fail($sformatf("receiver model counts %0d violations, the run sends 4", model_malformed));
    check_counters(0, 0, 0, model_malformed, 0);
  endtask

  // ==========================================================================
  //  absent_meets_start
  // ==========================================================================

  localparam int RETURN_TILE = 3;
  localparam int RETURN_HITS = 2;

  // Events from every tile but the returning one
  task automatic missed_events(input int count, ref int list [$]);
    int group;
    for (int index = 0; index < count; index++) begin
      group = new_group(next_ts(), GROUP_MUST);
      list.push_back(group);
      for (int tile = 0; tile < 8; tile++)
        if (tile != RETURN_TILE)
          void'(add_fragment(group, tile, 0));
    end
  endtask

  // An expected tile that stays silent holds its event until the timeout
  function automatic void check_missed(input int group, input string where);
    logic [7:0] others;
    others = 8'hFF & ~(8'h01 << RETURN_TILE);
    if (groups[group].emitted == 0)
      fail($sformatf("%s: ts %0d never left", where, groups[group].ts));
    else if (!groups[group].out_timeout || groups[group].out_mask != others || groups[group].out_absent != 8'h00)
      fail($sformatf("%s: ts %0d left with mask %h, timeout %0d and absent tiles %h, where tile %0d was expected",
                     where, groups[group].ts, groups[group].out_mask, groups[group].out_timeout,
                     groups[group].out_absent, RETURN_TILE));
  endfunction

  // One step of the sweep. With CTRL.run at 0 the other tiles open and
  // complete E and N, and the absent tile sends a fragment of E, or of N
  // when next_stamp is set. CTRL.run rises `offset` cycles after the core
  // edge that follows the bunch edge sampling that header. Every tile then
  // sends G, and four events without the tile make it absent again. The
  // mark is x when E waited for the tile, j when the header joined E at its
  // start, l when it was late, and a when a header of N left the tile
  // absent in E.
  localparam int STEP_PAD = 20;

  task automatic absent_start_step(input bit next_stamp, input int offset, input int limit, output string mark,
                                   inout int late, inout int dropped);
    logic [7:0]  others;
    logic [7:0]  returned;
    logic [31:0] late_count;
    logic [31:0] dropped_count;
    logic [31:0] ignored;
    int          own;
    int          next;
    int          closing;
    int          serial;
    int          late_step;
    int          dropped_step;
    int          missed [$];
    longint      header_cycle;
    realtime     header_time;
    realtime     target;
    string       where;

    others   = 8'hFF & ~(8'h01 << RETURN_TILE);
    returned = 8'h01 << RETURN_TILE;
    mark     = "?";
    spi_expect(REG_STATUS, {16'd0, others, 8'd0}, "STATUS expected tiles before the return", 32'h0000_FF00);
    set_control(8'hFF, 1'b0);

    // E and N from the other tiles, the absent tile's header one word after N
    wait_links_drained();
    wait_word_start(RETURN_TILE);
    header_time  = $realtime - 0.5 + (8 * (STEP_PAD + 7) + 7) * bx_period;
    header_cycle = core_cycle + longint'($floor((header_time - core_edge_time) / core_edge_step));
    own  = new_group(next_ts(), GROUP_MUST);
    next = new_group(next_ts(), GROUP_MUST);
    groups[next].complete = next_stamp;
    for (int tile = 0; tile < 8; tile++) begin
      queue_idles(tile, STEP_PAD);
      if (tile != RETURN_TILE) begin
        void'(add_fragment(own, tile, 2));
        void'(add_fragment(next, tile, 0));
      end
    end
    serial = add_fragment(next_stamp ? next : own, RETURN_TILE, RETURN_HITS, FLAW_NONE, 6);
    fragments[serial].exempt = 1'b1;

    // G from every tile, then four misses
    closing = new_group(next_ts(), GROUP_MUST);
    groups[closing].complete = 1'b1;
    for (int tile = 0; tile < 8; tile++)
      void'(add_fragment(closing, tile, 0));
    missed_events(4, missed);

    // the bunch edge that samples the header's last nibble
    target = core_middle(header_time - LINK_DRIVE_NS + bx_period, offset);
    spi_frame_at(1'b1, REG_CTRL, {23'd0, 1'b1, 8'hFF}, 48, target, ignored);
    register_written(REG_CTRL, {23'd0, 1'b1, 8'hFF});
    where = next_stamp ? "next-timestamp" : "own-timestamp";
    where = $sformatf("%s step at %0d cycles", where, offset);
    if (fragments[serial].header_cycle < header_cycle - 1 || fragments[serial].header_cycle > header_cycle + 1)
      fail($sformatf("%s: tile %0d header sent in core cycle %0d, not in %0d", where, RETURN_TILE,
                     fragments[serial].header_cycle, header_cycle));

    while (fragments[serial].trailer_cycle < 0)
      wait_cycles(8);
    wait_cycles(40);
    spi_read(REG_LATE, late_count);
    spi_read(REG_DROPPED, dropped_count);
    late_step    = late_count - late;
    dropped_step = dropped_count - dropped;
    late         = late_count;
    dropped      = dropped_count;
    wait_emitted(missed[3], 6 * limit + int'(OUTPUT_LATENCY));

    if (groups[own].emitted == 0 || groups[next].emitted == 0) begin
      fail($sformatf("%s: E (ts %0d) or N (ts %0d) never left", where, groups[own].ts, groups[next].ts));
    end else if (!next_stamp) begin
      if (groups[own].out_mask[RETURN_TILE]) begin
        // the start waited for the tile's trailer
        mark = "x";
        if (groups[own].out_mask != 8'hFF || groups[own].out_timeout || groups[own].out_absent != 8'h00 ||
            groups[own].out_trunc[RETURN_TILE] || fragments[serial].delivered != RETURN_HITS)
          fail($sformatf("%s: E left with mask %h, timeout %0d, absent tiles %h, tile %0d truncated %0d with %0d hits",
                         where, groups[own].out_mask, groups[own].out_timeout, groups[own].out_absent,
                         RETURN_TILE, groups[own].out_trunc[RETURN_TILE], fragments[serial].delivered));
        if (late_step != 0 || dropped_step != 0)
          fail($sformatf("%s: E complete, but LATE rose by %0d and DROPPED by %0d", where, late_step,
                         dropped_step));
      end else begin
        // the tile was absent at the start, its fragment joined at EMIT or was late
        if (groups[own].out_mask != others || groups[own].out_timeout || groups[own].out_absent != returned ||
            groups[own].out_trunc[RETURN_TILE] || fragments[serial].delivered >= 0)
          fail($sformatf("%s: E left with mask %h, timeout %0d, absent tiles %h, tile %0d truncated %0d with %0d hits",
                         where, groups[own].out_mask, groups[own].out_timeout, groups[own].out_absent,
                         RETURN_TILE, groups[own].out_trunc[RETURN_TILE],
                         fragments[serial].delivered < 0 ? 0 : fragments[serial].delivered));
        if (late_step == 0 && dropped_step == RETURN_HITS)
          mark = "j";
        else if (late_step == 1 && dropped_step == 0)
          mark = "l";
        else
          fail($sformatf("%s: tile %0d absent in E, but LATE rose by %0d and DROPPED by %0d", where,
                         RETURN_TILE, late_step, dropped_step));
      end
      check_missed(next, {where, ", N"});
    end else begin
      // E waited for the tile until its timeout, or left it absent
      mark = groups[own].out_absent[RETURN_TILE] ? "a" : "x";
      if (groups[own].out_mask != others || groups[own].out_timeout != (mark == "x") ||
          groups[own].out_absent != (mark == "x" ? 8'h00 : returned))
        fail($sformatf("%s: E left with mask %h, timeout %0d and absent tiles %h", where, groups[own].out_mask,
                       groups[own].out_timeout, groups[own].out_absent));
      if (groups[next].out_absent != 8'h00 || fragments[serial].delivered != RETURN_HITS)
        fail($sformatf("%s: N left with absent tiles %h and %0d hits of tile %0d", where,
                       groups[next].out_absent, fragments[serial].delivered, RETURN_TILE));
      if (late_step != 0 || dropped_step != 0)
        fail($sformatf("%s: LATE rose by %0d and DROPPED by %0d", where, late_step, dropped_step));
    end

    if (groups[closing].out_absent != 8'h00)
      fail($sformatf("%s: G left with absent tiles %h", where, groups[closing].out_absent));
    foreach (missed[index])
      check_missed(missed[index], $sformatf("%s, miss %0d", where, index + 1));
  endtask

  // Sweep order is l before j before x for E's own timestamp, a before x
  // for the next one
  function automatic int mark_rank(input string mark);
    case (mark)
      "l":      return 0;
      "j", "a": return 1;
      "x":      return 2;
      default:  return -1;
    endcase
  endfunction

  // R19: tile 3 returns from its absence around the start of E. The sweep
  // moves the start one cycle a step, and the step at which E first waits
  // for the tile must be the same for both timestamps, since a header
  // checked in the start's cycle counts from the next event.
  task automatic run_absent_meets_start();
    localparam int LIMIT = 320;
    localparam int FIRST = 2;
    localparam int STEPS = 12;
    int    late;
    int    dropped;
    int    rank;
    int    missed     [$];
    int    first_wait [2];
    int    counts     [3];
    string marks      [2][STEPS];
    string outcome;
    string stamp;

    watchdog_us = 1500.0;
    bx_period   = 24.95;
    start_chip(1'b1);
    set_timeout(LIMIT);
    late    = 0;
    dropped = 0;

    // four misses make the tile absent
    missed_events(4, missed);
    wait_emitted(missed[3], 6 * LIMIT + int'(OUTPUT_LATENCY));
    foreach (missed[index])
      check_missed(missed[index], $sformatf("miss %0d", index + 1));

    for (int variant = 0; variant < 2; variant++) begin
      outcome = "";
      stamp   = variant ? "next" : "own";
      for (int step = 0; step < STEPS; step++) begin
        absent_start_step(variant[0], FIRST + step, LIMIT, marks[variant][step], late, dropped);
        outcome = {outcome, " ", marks[variant][step]};
      end
      note($sformatf("tile %0d returns with the %s timestamp, CTRL.run up %0d to %0d cycles after its header:%s",
                     RETURN_TILE, stamp, FIRST, FIRST + STEPS - 1, outcome));

      // both sides of the start reached, in order
      counts              = '{default: 0};
      first_wait[variant] = -1;
      for (int step = 0; step < STEPS; step++) begin
        rank = mark_rank(marks[variant][step]);
        if (rank < 0)
          continue;
        counts[rank]++;
        if (rank == 2 && first_wait[variant] < 0)
          first_wait[variant] = step;
        if (step > 0 && rank < mark_rank(marks[variant][step - 1]))
          fail($sformatf("%s timestamp: step %0d (%s) follows step %0d (%s)", stamp, step,
                         marks[variant][step], step - 1, marks[variant][step - 1]));
      end
      if (counts[variant ? 1 : 0] == 0 || counts[2] == 0)
        fail($sformatf("%s timestamp: the sweep does not reach both sides of the start", stamp));
      if (!variant && counts[1] != 1)
        fail($sformatf("own timestamp: %0d steps joined in the start's cycle, where exactly one must", counts[1]));
    end
    if (first_wait[0] != first_wait[1])
      fail($sformatf("E first waits for the tile at step %0d with its own timestamp, at step %0d with the next",
                     first_wait[0], first_wait[1]));

    set_control(8'hFF, 1'b1);
    drain();
    check_groups_emitted();
    if (lost_records() != 0)
      fail($sformatf("%0d records lost", lost_records()));
    check_counters(late, dropped, 0, 0, 0);
  endtask
