// ============================================================================
//  brecon_tb_links.svh    Link drivers, receiver model and traffic
// ============================================================================

  // ==========================================================================
  //  Words, fragments and events
  // ==========================================================================

  localparam logic [31:0] IDLE_WORD     = 32'h1E5A_C396;
  localparam real         LINK_DRIVE_NS = 6.0;

  localparam int KIND_RAW     = 0;
  localparam int KIND_HEADER  = 1;
  localparam int KIND_HIT     = 2;
  localparam int KIND_TRAILER = 3;

  // Idle words sent because a queue ran empty
  localparam int FILLER = -2;

  localparam int GROUP_MUST  = 0;
  localparam int GROUP_MAY   = 1;
  localparam int GROUP_NEVER = 2;
  localparam int GROUP_LOST  = 3;

  localparam int FLAW_NONE       = 0;
  localparam int FLAW_NO_TRAILER = 1;
  localparam int FLAW_IDLE       = 2;
  localparam int FLAW_COUNT      = 3;
  localparam int FLAW_TIMESTAMP  = 4;

  typedef struct {
    logic [31:0] word;
    int          nibbles;
    int          kind;
    int          serial;
  } link_entry_t;

  // tainted: a word of it met a reset, so the chip may have cut it
  // exempt: the run cuts it on purpose, so its lost hits are not records lost
  // restarted: its header cut an open fragment of the same event on its link
  typedef struct {
    int     tile;
    int     group;
    int     ts;
    int     hits;
    int     flaw;
    bit     tainted;
    bit     exempt;
    bit     enabled;
    bit     restarted;
    longint header_cycle;
    longint trailer_cycle;
    int     delivered;
    int     event_index;
  } fragment_t;

  typedef struct {
    int     ts;
    int     kind;
    int     epoch;
    int     emitted;
    int     order;
    bit     opened;
    bit     complete;
    bit     watch_latency;
    longint first_header_cycle;
    longint seen_cycle;
    bit         out_timeout;
    logic [7:0] out_mask;
    logic [7:0] out_trunc;
    logic [7:0] out_absent;
    int         out_hits;
  } group_t;

  fragment_t   fragments [$];
  group_t      groups    [$];

  // ==========================================================================
  //  Link drivers
  // ==========================================================================

  link_entry_t link_queue        [8][$];
  link_entry_t link_current      [8];
  int          link_nibble       [8];
  int          link_open_serial  [8];
  longint      link_slots        [8];
  longint      link_busy         [8];
  longint      tile_headers      [8][$];
  longint      absence_start     [8];
  longint      absence_clear     [8];
  bit          links_on          = 1'b1;
  bit          occupancy_on      = 1'b0;

  initial begin
    for (int link = 0; link < 8; link++) begin
      link_current[link].word    = IDLE_WORD;
      link_current[link].nibbles = 0;
      link_current[link].kind    = KIND_RAW;
      link_current[link].serial  = -1;
      link_nibble[link]          = 0;
      link_open_serial[link]     = -1;
      link_slots[link]           = 0;
      link_busy[link]            = 0;
      absence_start[link]        = -1;
      absence_clear[link]        = -1;
    end
  end

  // Nibbles change 6 ns after the bunch edge, inside the 2 to 12 ns window
  always @(posedge clk_bx) begin
    #(LINK_DRIVE_NS);
    if (links_on)
      for (int link = 0; link < 8; link++)
        drive_link(link);
  end

  function automatic void drive_link(input int link);
    link_entry_t entry;
    logic [3:0]  nibble;

    if (link_nibble[link] >= link_current[link].nibbles) begin
      if (link_queue[link].size() > 0) begin
        entry = link_queue[link].pop_front();
        if (occupancy_on && entry.nibbles == 8) begin
          link_slots[link]++;
          if (entry.kind != KIND_RAW && entry.word != IDLE_WORD)
            link_busy[link]++;
        end
      end else begin
        entry.word    = IDLE_WORD;
        entry.nibbles = 8;
        entry.kind    = KIND_RAW;
        entry.serial  = FILLER;
      end
      link_current[link] = entry;
      link_nibble[link]  = 0;
    end

    nibble = link_current[link].word[31 - 4 * link_nibble[link] -: 4];
    link_d[4 * link +: 4] = nibble;
    model_nibble(link, nibble);
    link_nibble[link]++;
    if (link_nibble[link] == link_current[link].nibbles)
      word_sent(link, link_current[link]);
  endfunction

  function automatic bit links_drained(input logic [7:0] mask = 8'hFF);
    for (int link = 0; link < 8; link++)
      if (mask[link] && (link_queue[link].size() != 0 ||
                         (link_nibble[link] < link_current[link].nibbles && link_current[link].serial != FILLER)))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_links_drained(input logic [7:0] mask = 8'hFF);
    while (!links_drained(mask))
      @(posedge clk_bx);
    repeat (2) @(posedge clk_bx);
  endtask

  // Returns just after `link` has driven the first nibble of a word, so
  // words queued now start at that link's next boundary
  task automatic wait_word_start(input int link);
    do begin
      @(posedge clk_bx);
      #(LINK_DRIVE_NS + 0.5);
    end while (link_nibble[link] != 1);
  endtask

  function automatic int queue_depth(input int link);
    return link_queue[link].size();
  endfunction

  function automatic void queue_word(input int link, input logic [31:0] word, input int kind = KIND_RAW,
                                     input int serial = -1, input int nibbles = 8);
    link_entry_t entry;
    entry.word    = word;
    entry.nibbles = nibbles;
    entry.kind    = kind;
    entry.serial  = serial;
    link_queue[link].push_back(entry);
  endfunction

  function automatic void queue_idles(input int link, input int count);
    for (int index = 0; index < count; index++)
      queue_word(link, IDLE_WORD);
  endfunction

  // Words not yet started are withdrawn; fragments that lose their header stay unsent
  function automatic void clear_link(input int link);
    link_queue[link].delete();
  endfunction

  // ==========================================================================
  //  Sent-word bookkeeping
  // ==========================================================================

  localparam real CROSSING_NS = 150.0;

  longint  blind_until_cycle = -1;
  int      link_last_serial [8] = '{default: -1};
  realtime link_last_time   [8];
  int     epoch             = 0;
  longint last_header_cycle = -1;
  int     timeout_setting   = 0;
  int     timeout_maximum   = 0;
  int     slot_depth        = 0;
  int     slot_count        = 0;
  logic [7:0] tile_enable   = 8'hFF;
  bit     run_enable        = 1'b1;

  function automatic void word_sent(input int link, input link_entry_t entry);
    int serial;

    serial = entry.serial;
    if (serial < 0)
      return;
    link_last_serial[link] = serial;
    link_last_time[link]   = $realtime;
    if (!rst_core_n || !rst_bx_n || core_cycle < blind_until_cycle)
      fragments[serial].tainted = 1'b1;

    case (entry.kind)
      KIND_HEADER: begin
        if (link_open_serial[link] >= 0 && fragments[link_open_serial[link]].trailer_cycle < 0) begin
          fragments[link_open_serial[link]].trailer_cycle = core_cycle;
          fragments[serial].restarted = fragments[link_open_serial[link]].group == fragments[serial].group;
        end
        fragments[serial].header_cycle = core_cycle;
        fragments[serial].enabled      = tile_enable[link];
        groups[fragments[serial].group].opened = 1'b1;
        link_open_serial[link]         = serial;
        note_header(serial);
      end
      KIND_TRAILER: begin
        fragments[serial].trailer_cycle = core_cycle;
        link_open_serial[link]          = -1;
      end
      default: ;
    endcase
  endfunction

  // R can only expire after TIMEOUT cycles without any allocation, so a
  // header gap that long starts a new ordering epoch.
  function automatic void note_header(input int serial);
    int group;
    int tile;

    group = fragments[serial].group;
    tile  = fragments[serial].tile;
    if (!tile_enable[tile])
      return;

    // Every header of an enabled tile ends its absence and restarts its
    // count of misses, a late one too. A header that may have been dropped
    // leaves the tile's absence open.
    tile_misses[tile] = 0;
    tile_headers[tile].push_back(core_cycle);
    if (tile_headers[tile].size() > 64)
      void'(tile_headers[tile].pop_front());
    if (groups[group].kind == GROUP_MAY || fragments[serial].tainted) begin
      absence_start[tile] = -1;
      absence_clear[tile] = 64'h3FFF_FFFF_FFFF_FFFF;
    end else if (absence_start[tile] >= 0 && core_cycle > absence_start[tile]) begin
      absence_start[tile] = -1;
      absence_clear[tile] = core_cycle;
    end else if (absence_start[tile] < 0 && absence_clear[tile] > core_cycle) begin
      absence_clear[tile] = core_cycle;
    end

    if (fragments[serial].tainted || groups[group].kind == GROUP_NEVER)
      return;
    if (last_header_cycle >= 0 && core_cycle - last_header_cycle > longint'(timeout_setting) - 24)
      epoch++;
    last_header_cycle = core_cycle;

    if (groups[group].first_header_cycle < 0) begin
      groups[group].first_header_cycle = core_cycle;
      groups[group].epoch              = epoch;
    end
  endfunction

  // Fragments still open when a reset asserts lose their tail, and words
  // finished shortly before may still be in the clock crossing
  function automatic void taint_open_fragments();
    for (int link = 0; link < 8; link++) begin
      if (link_open_serial[link] >= 0) begin
        fragments[link_open_serial[link]].tainted = 1'b1;
        link_open_serial[link] = -1;
      end
      if (link_last_serial[link] >= 0 && $realtime - link_last_time[link] < CROSSING_NS)
        fragments[link_last_serial[link]].tainted = 1'b1;
      if (link_current[link].serial >= 0)
        fragments[link_current[link].serial].tainted = 1'b1;
    end
  endfunction

  // ==========================================================================
  //  Receiver model
  // ==========================================================================

  logic [31:0] model_shift    [8];
  bit          model_locked   [8];
  bit          model_inside   [8];
  bit          model_violated [8];
  int          model_run      [8];
  int          model_count    [8];
  int          model_malformed = 0;
  int          model_lockloss  = 0;
  int          logged_link     = -1;
  realtime     violation_log [$];

  initial begin
    for (int link = 0; link < 8; link++)
      model_unlock(link);
  end

  function automatic void model_unlock(input int link);
    model_locked[link]   = 1'b0;
    model_inside[link]   = 1'b0;
    model_violated[link] = 1'b0;
    model_run[link]      = 0;
    model_count[link]    = 0;
  endfunction

  function automatic void model_nibble(input int link, input logic [3:0] nibble);
    logic [31:0] word;
    bit          violation;

    model_shift[link] = {model_shift[link][27:0], nibble};
    if (!rst_bx_n) begin
      model_unlock(link);
      return;
    end
    model_count[link]++;

    // lock search
    if (!model_locked[link]) begin
      if (model_shift[link] == IDLE_WORD) begin
        if (model_run[link] > 0 && model_count[link] == 8)
          model_run[link]++;
        else
          model_run[link] = 1;
        model_count[link] = 0;
        if (model_run[link] == 4) begin
          model_locked[link]   = 1'b1;
          model_inside[link]   = 1'b0;
          model_violated[link] = 1'b0;
        end
      end else if (model_count[link] >= 8) begin
        model_run[link] = 0;
      end
      return;
    end

    // grammar
    if (model_count[link] < 8)
      return;
    model_count[link] = 0;
    word      = model_shift[link];
    violation = 1'b0;
    if (!model_inside[link]) begin
      if (word[31:30] == 2'b01)
        model_inside[link] = 1'b1;
      else if (word != IDLE_WORD)
        violation = 1'b1;
    end else begin
      case (word[31:30])
        2'b10: ;
        2'b11: model_inside[link] = 1'b0;
        2'b01: violation = 1'b1;
        default: begin
          violation          = 1'b1;
          model_inside[link] = 1'b0;
        end
      endcase
    end

    if (violation) begin
      model_malformed++;
      if (link == logged_link)
        violation_log.push_back($realtime);
      if (model_violated[link]) begin
        model_lockloss++;
        model_unlock(link);
        return;
      end
    end
    model_violated[link] = violation;
  endfunction

  // ==========================================================================
  //  Fragment builders
  // ==========================================================================

  longint ts_offset          = 0;
  longint last_trigger_cross = -1000000;

  // Every new event takes its own crossing, never reused while it may be open
  function automatic int next_ts(input longint ahead = 0);
    longint crossing;
    crossing = bx_count + ahead;
    if (crossing <= last_trigger_cross)
      crossing = last_trigger_cross + 1;
    last_trigger_cross = crossing;
    return int'((crossing + ts_offset) % 4096);
  endfunction

  function automatic logic [31:0] header_word(input int ts);
    return {2'b01, 18'd0, 12'(ts)};
  endfunction

  function automatic logic [31:0] trailer_word(input int count, input int ts);
    return {2'b11, 10'd0, 8'(count), 12'(ts)};
  endfunction

  // Hits describe themselves: tile, index, fragment serial and timestamp bits
  function automatic logic [31:0] hit_word(input int tile, input int index, input int serial, input int ts);
    return {2'b10, 3'(tile), 5'(index), 14'(serial), 8'(ts)};
  endfunction

  function automatic int new_group(input int ts, input int kind = GROUP_MUST);
    group_t entry;
    entry.ts                 = ts & 12'hFFF;
    entry.kind               = kind;
    entry.epoch              = -1;
    entry.emitted            = 0;
    entry.order              = -1;
    entry.opened             = 1'b0;
    entry.complete           = 1'b0;
    entry.watch_latency      = 1'b0;
    entry.first_header_cycle = -1;
    entry.seen_cycle         = -1;
    entry.out_timeout        = 1'b0;
    entry.out_mask           = 8'h00;
    entry.out_trunc          = 8'h00;
    entry.out_absent         = 8'h00;
    entry.out_hits           = 0;
    groups.push_back(entry);
    return groups.size() - 1;
  endfunction

  function automatic int add_fragment(input int group, input int tile, input int hits,
                                      input int flaw = FLAW_NONE, input int idles = 0,
                                      input int trailer_ts = -1);
    fragment_t entry;
    int        serial;
    int        ts;

    ts                  = groups[group].ts;
    entry.tile          = tile;
    entry.group         = group;
    entry.ts            = ts;
    entry.hits          = hits;
    entry.flaw          = flaw;
    entry.tainted       = 1'b0;
    entry.exempt        = 1'b0;
    entry.enabled       = 1'b0;
    entry.restarted     = 1'b0;
    entry.header_cycle  = -1;
    entry.trailer_cycle = -1;
    entry.delivered     = -1;
    entry.event_index   = -1;
    fragments.push_back(entry);
    serial = fragments.size() - 1;
    if (trailer_ts < 0)
      trailer_ts = ts ^ 1;

    queue_idles(tile, idles);
    queue_word(tile, header_word(ts), KIND_HEADER, serial);
    for (int index = 0; index < hits; index++)
      queue_word(tile, hit_word(tile, index, serial, ts), KIND_HIT, serial);
    case (flaw)
      FLAW_NONE:      queue_word(tile, trailer_word(hits, ts), KIND_TRAILER, serial);
      FLAW_IDLE:      queue_word(tile, IDLE_WORD, KIND_TRAILER, serial);
      FLAW_COUNT:     queue_word(tile, trailer_word(hits + 1, ts), KIND_TRAILER, serial);
      FLAW_TIMESTAMP: queue_word(tile, trailer_word(hits, trailer_ts), KIND_TRAILER, serial);
      default: ;
    endcase
    return serial;
  endfunction

  // One clean fragment on every tile in the mask, all starting together
  function automatic int add_event(input int ts, input logic [7:0] tiles, input int hits_low = 0,
                                   input int hits_high = 3, input int kind = GROUP_MUST);
    int group;
    group = new_group(ts, kind);
    for (int tile = 0; tile < 8; tile++)
      if (tiles[tile])
        void'(add_fragment(group, tile, random_range(hits_low, hits_high)));
    return group;
  endfunction

  // Events every `period` word times from now, each fragment starting up to
  // `spread` word times after its trigger and never overlapping the
  // fragment before it on its link. Timestamps follow the bunch counter.
  function automatic void schedule_events(input int events, input real period, input int spread,
                                          input int hits_low, input int hits_high,
                                          input logic [7:0] tiles = 8'hFF, input int kind = GROUP_MUST);
    int     next_free [8];
    int     trigger;
    int     start;
    int     group;
    longint crossing;

    for (int link = 0; link < 8; link++)
      next_free[link] = queue_depth(link);

    for (int event_number = 0; event_number < events; event_number++) begin
      trigger  = int'(event_number * period);
      crossing = bx_count + 8 * trigger;
      if (crossing <= last_trigger_cross)
        crossing = last_trigger_cross + 1;
      last_trigger_cross = crossing;
      group = new_group(int'((crossing + ts_offset) % 4096), kind);

      for (int link = 0; link < 8; link++) begin
        int hits;
        if (!tiles[link])
          continue;
        start = trigger + random_range(0, spread);
        if (start < next_free[link])
          start = next_free[link];
        hits = random_range(hits_low, hits_high);
        void'(add_fragment(group, link, hits, FLAW_NONE, start - next_free[link]));
        next_free[link] = start + hits + 2;
      end
    end
  endfunction
