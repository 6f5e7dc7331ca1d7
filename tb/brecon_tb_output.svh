// ============================================================================
//  brecon_tb_output.svh    Output monitor, RS check and event scoreboard
// ============================================================================

  // ==========================================================================
  //  Reed-Solomon encoder
  // ==========================================================================

  // g(x) from x^16 down to x^0, as typed from the Reed-Solomon study,
  // equation (3), over the field polynomial x^8+x^4+x^3+x^2+1
  localparam int RS_GENERATOR [17] = '{1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41, 229, 98, 50, 36, 59};

  logic [7:0] rs_data   [239];
  logic [7:0] rs_parity [16];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product ^= term;
      term = term[7] ? ((term << 1) ^ 8'h1D) : (term << 1);
    end
    return product;
  endfunction

  function automatic void rs_encode();
    logic [7:0] feedback;
    for (int stage = 0; stage < 16; stage++)
      rs_parity[stage] = 8'h00;
    for (int index = 0; index < 239; index++) begin
      feedback = rs_data[index] ^ rs_parity[0];
      for (int stage = 0; stage < 15; stage++)
        rs_parity[stage] = rs_parity[stage + 1] ^ gf_multiply(feedback, 8'(RS_GENERATOR[stage + 1]));
      rs_parity[15] = gf_multiply(feedback, 8'(RS_GENERATOR[16]));
    end
  endfunction

  // g(alpha^i) = 0 for i = 0..15 proves the typed coefficients and the field
  function automatic int rs_generator_faults();
    logic [7:0] root;
    logic [7:0] value;
    int         faults;
    faults = 0;
    root   = 8'h01;
    for (int power = 0; power < 16; power++) begin
      value = 8'h00;
      for (int index = 0; index < 17; index++)
        value = gf_multiply(value, root) ^ 8'(RS_GENERATOR[index]);
      if (value != 8'h00)
        faults++;
      root = gf_multiply(root, 8'h02);
    end
    return faults;
  endfunction

  // ==========================================================================
  //  Frame monitor
  // ==========================================================================

  logic [15:0] frame_words [128];
  logic [15:0] captured_frames [$];
  int          frame_fill        = 0;
  longint      frame_start       = 0;
  longint      frame_first_cycle [$];
  longint      frame_last_cycle  [$];
  int          frames_seen       = 0;
  int          frames_total      = 0;
  longint      last_output_cycle = 0;
  bit          monitor_on        = 1'b0;
  bit          capture_frames    = 1'b0;

  // The receiver samples on the rising edge of out_clk
  always @(posedge out_clk) begin
    if (monitor_on && !test_mode) begin
      if (out_frame) begin
        if (frame_fill == 0)
          frame_start = core_cycle;
        frame_words[frame_fill] = out_d;
        frame_fill++;
        last_output_cycle = core_cycle;
        if (frame_fill == 128) begin
          frame_first_cycle.push_back(frame_start);
          frame_last_cycle.push_back(core_cycle);
          frame_fill = 0;
          check_frame();
        end
      end else begin
        if (frame_fill != 0) begin
          fail($sformatf("out_frame fell after %0d words of a frame", frame_fill));
          frame_fill = 0;
          parser_restart();
        end
        if (out_d != 16'h0000)
          fail($sformatf("idle output word %h is not zero", out_d));
      end
    end
  end

  // R11: a frame written over while it is sent fails its sync or parity
  function automatic void check_frame();
    logic [7:0] frame_bytes [256];

    frames_total++;
    frames_seen++;
    for (int word = 0; word < 128; word++) begin
      frame_bytes[2 * word]     = frame_words[word][15:8];
      frame_bytes[2 * word + 1] = frame_words[word][7:0];
      if (capture_frames)
        captured_frames.push_back(frame_words[word]);
    end

    if (frame_bytes[0] != 8'hB8)
      fail($sformatf("frame %0d: sync byte %h", frames_total, frame_bytes[0]));

    for (int index = 0; index < 239; index++)
      rs_data[index] = frame_bytes[1 + index];
    rs_encode();
    for (int index = 0; index < 16; index++)
      if (frame_bytes[240 + index] != rs_parity[index]) begin
        fail($sformatf("frame %0d: parity byte %0d is %h, expected %h",
                       frames_total, index, frame_bytes[240 + index], rs_parity[index]));
        break;
      end

    block_filling = 1'b0;
    for (int index = 0; index < 239; index++)
      parse_byte(frame_bytes[1 + index]);
  endfunction

  // ==========================================================================
  //  DR-10: output changes only where out_clk falls
  // ==========================================================================

  realtime out_clk_fall_time   = -1.0;
  realtime core_reset_fall     = -1.0;
  bit      output_timing_armed = 1'b0;

  always @(negedge out_clk)
    out_clk_fall_time = $realtime;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  // Each check waits 1 ps so that every edge of the same time step is known
  always @(out_d or out_frame) begin
    realtime change_time;
    change_time = $realtime;
    if (output_timing_armed && !test_mode) begin
      #0.001;
      if (rst_core_n && change_time != core_reset_fall &&
          (out_clk_fall_time != change_time || core_edge_time != change_time))
        fail($sformatf("out_d or out_frame changed at %0.3f ns, not at a core edge where out_clk falls",
                       change_time));
    end
  end

  always @(out_clk) begin
    realtime change_time;
    change_time = $realtime;
    if (output_timing_armed && !test_mode) begin
      #0.001;
      if (change_time != core_reset_fall && core_edge_time != change_time)
        fail($sformatf("out_clk changed at %0.3f ns, off a core edge", change_time));
    end
  end

  // ==========================================================================
  //  Byte stream and events
  // ==========================================================================

  logic [7:0]  event_bytes [$];
  logic [31:0] event_words [$];
  bit          block_filling        = 1'b0;
  int          events_seen          = 0;
  int          timeout_events_seen  = 0;
  int          events_total         = 0;
  int          last_event_ts        = -1;
  int          last_event_epoch     = -1;
  bit          compare_mode         = 1'b0;
  bit          verbose              = 1'b0;
  logic [31:0] expected_words [$];
  int          tile_misses     [8];
  int          absent_events   [8];
  int          latency_bound        = 1500;

  // Longest time from the start of an emission to the event's last byte at
  // the output: eight buffered frames, a flush and the event itself
  localparam longint OUTPUT_LATENCY = 4000;

  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_misses[tile]   = 0;
      absent_events[tile] = 0;
    end
  end

  function automatic void parser_restart();
    event_bytes.delete();
    block_filling = 1'b0;
  endfunction

  // A zero byte where a header should start fills the rest of the block
  function automatic void parse_byte(input logic [7:0] value);
    int count;

    if (event_bytes.size() == 0) begin
      if (block_filling) begin
        if (value != 8'h00)
          fail($sformatf("frame %0d: byte %h after fill bytes", frames_total, value));
        return;
      end
      if (value == 8'h00) begin
        block_filling = 1'b1;
        return;
      end
      if (value[7:5] != 3'b101) begin
        fail($sformatf("frame %0d: byte %h where an event header should start", frames_total, value));
        block_filling = 1'b1;
        return;
      end
    end

    event_bytes.push_back(value);
    if (event_bytes.size() < 4)
      return;
    count = {event_bytes[1][3:0], event_bytes[2][7:4]};
    if (count == 0) begin
      fail($sformatf("frame %0d: event header with word count 0", frames_total));
      parser_restart();
      block_filling = 1'b1;
      return;
    end
    if (event_bytes.size() < 4 * count)
      return;

    event_words.delete();
    for (int word = 0; word < count; word++)
      event_words.push_back({event_bytes[4 * word], event_bytes[4 * word + 1],
                             event_bytes[4 * word + 2], event_bytes[4 * word + 3]});
    event_bytes.delete();
    check_event();
  endfunction

  // ==========================================================================
  //  Event checks
  // ==========================================================================

  function automatic int find_group(input int ts);
    int     best;
    longint best_cycle;
    best       = -1;
    best_cycle = 0;
    foreach (groups[group])
      if (groups[group].ts == ts && groups[group].emitted == 0 && groups[group].kind != GROUP_NEVER &&
          groups[group].kind != GROUP_LOST && groups[group].opened &&
          (best < 0 || groups[group].first_header_cycle < best_cycle)) begin
        best       = group;
        best_cycle = groups[group].first_header_cycle;
      end
    return best;
  endfunction

  function automatic int clean_fragment(input int group, input int tile, input int preferred);
    if (preferred >= 0 && fragments[preferred].flaw == FLAW_NONE && fragments[preferred].trailer_cycle >= 0)
      return preferred;
    foreach (fragments[serial])
      if (fragments[serial].group == group && fragments[serial].tile == tile &&
          fragments[serial].flaw == FLAW_NONE && fragments[serial].trailer_cycle >= 0)
        return serial;
    return -1;
  endfunction

  function automatic void check_event();
    logic [31:0] header;
    logic [31:0] word;
    logic [7:0]  mask;
    logic [7:0]  expected;
    logic [7:0]  absent;
    bit          timed_out;
    int          ts;
    int          count;
    int          index;
    int          group;
    int          tile_hits      [8];
    int          tile_serial    [8];
    bit          tile_truncated [8];
    string       where;

    header    = event_words[0];
    ts        = header[11:0];
    timed_out = header[28];
    mask      = header[27:20];
    count     = header[19:12];
    events_total++;
    events_seen++;
    if (timed_out)
      timeout_events_seen++;
    where = $sformatf("event %0d (ts %0d)", events_total, ts);

    if (compare_mode) begin
      for (int position = 0; position < count; position++) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("%s: more event words than the reference", where));
          return;
        end
        word = expected_words.pop_front();
        if (event_words[position] != word) begin
          fail($sformatf("%s word %0d: %h, reference %h", where, position, event_words[position], word));
          return;
        end
      end
      return;
    end
    if (exact_mode)
      check_exact(where);

    // tile words and hits
    expected = 8'h00;
    absent   = 8'h00;
    index    = 1;
    for (int tile = 0; tile < 8; tile++) begin
      tile_hits[tile]      = 0;
      tile_serial[tile]    = -1;
      tile_truncated[tile] = 1'b0;
      if (!tile_enable[tile])
        continue;
      if (index >= count) begin
        fail($sformatf("%s: no tile word for tile %0d", where, tile));
        return;
      end
      word = event_words[index++];
      if (word[31:29] != 3'b110 || word[28:26] != 3'(tile) || word[23:8] != 16'h0) begin
        fail($sformatf("%s: tile word %h where tile %0d was due", where, word, tile));
        return;
      end
      tile_hits[tile]      = word[7:0];
      tile_truncated[tile] = word[25];
      absent[tile]         = word[24];
      expected[tile]       = ~word[24];
      if (index + tile_hits[tile] > count) begin
        fail($sformatf("%s: tile %0d has %0d hits beyond the word count %0d", where, tile, tile_hits[tile], count));
        return;
      end
      for (int position = 0; position < tile_hits[tile]; position++) begin
        word = event_words[index++];
        if (!check_hit(word, tile, position, ts, tile_serial[tile], where))
          return;
      end
    end
    if (index != count)
      fail($sformatf("%s: word count %0d, but %0d words follow the tiles", where, count, count - index));

    // header flags
    if (!timed_out && (mask & expected) != expected)
      fail($sformatf("%s: mask %h misses expected tiles %h without the timeout flag", where, mask, expected));

    // which group the event belongs to
    group = -1;
    for (int tile = 0; tile < 8; tile++)
      if (tile_serial[tile] >= 0) begin
        if (group < 0)
          group = fragments[tile_serial[tile]].group;
        else if (fragments[tile_serial[tile]].group != group)
          fail($sformatf("%s: tile %0d hits belong to another event", where, tile));
      end
    if (group >= 0 && groups[group].emitted != 0) begin
      fail($sformatf("%s: a second event for this timestamp", where));
      return;
    end
    if (group >= 0 && groups[group].kind == GROUP_LOST) begin
      fail($sformatf("%s: hits sent before the last core reset", where));
      return;
    end
    if (group < 0)
      group = find_group(ts);
    if (group < 0) begin
      foreach (groups[other])
        if (groups[other].ts == ts && (groups[other].kind == GROUP_NEVER || groups[other].kind == GROUP_LOST))
          group = other;
      if (group >= 0 && groups[group].kind == GROUP_LOST)
        fail($sformatf("%s: its tiles sent this timestamp only before the last core reset", where));
      else if (group >= 0)
        fail($sformatf("%s: an event for a late fragment", where));
      else
        fail($sformatf("%s: no tile sent this timestamp, or it was emitted before", where));
      return;
    end
    if (groups[group].kind == GROUP_NEVER)
      fail($sformatf("%s: an event for a late fragment", where));
    if (verbose)
      note($sformatf("%s: mask %h, timeout %0d, %0d words, first header %0d cycles ago", where, mask,
                     timed_out, count, core_cycle - groups[group].first_header_cycle));
    groups[group].emitted++;
    groups[group].order       = events_total;
    groups[group].seen_cycle  = core_cycle;
    groups[group].out_timeout = timed_out;
    groups[group].out_mask    = mask;
    groups[group].out_absent  = absent;
    groups[group].out_hits    = 0;
    for (int tile = 0; tile < 8; tile++) begin
      groups[group].out_trunc[tile] = tile_truncated[tile];
      groups[group].out_hits       += tile_hits[tile];
    end

    // order after the last event
    if (groups[group].epoch >= 0) begin
      if (groups[group].epoch == last_event_epoch && last_event_ts >= 0) begin
        int distance;
        distance = (ts - last_event_ts) & 12'hFFF;
        if (distance == 0 || distance > 2048)
          fail($sformatf("%s: out of order after ts %0d", where, last_event_ts));
      end
      last_event_ts    = ts;
      last_event_epoch = groups[group].epoch;
    end

    if (groups[group].complete && (timed_out || (mask & tile_enable) != tile_enable))
      fail($sformatf("%s: mask %h, timeout %0d, where every tile had sent", where, mask, timed_out));
    if (groups[group].watch_latency &&
        core_cycle - groups[group].first_header_cycle > longint'(timeout_setting + latency_bound))
      fail($sformatf("%s: left %0d cycles after its first header", where,
                     core_cycle - groups[group].first_header_cycle));

    // mask bits of tiles disabled at their header
    for (int tile = 0; tile < 8; tile++) begin
      int serial;
      if (!mask[tile] || tile_enable[tile])
        continue;
      serial = clean_fragment(group, tile, -1);
      if (serial < 0 || !fragments[serial].enabled)
        fail($sformatf("%s: mask %h has tile %0d, which was disabled when its header arrived", where, mask, tile));
    end

    // per tile against what was sent
    for (int tile = 0; tile < 8; tile++) begin
      int serial;
      if (!tile_enable[tile])
        continue;

      if (tile_serial[tile] >= 0) begin
        serial = tile_serial[tile];
        if (fragments[serial].event_index >= 0)
          fail($sformatf("%s: tile %0d fragment already appeared in event %0d", where, tile,
                         fragments[serial].event_index));
        fragments[serial].event_index = events_total;
        fragments[serial].delivered   = tile_hits[tile];
        if (tile_hits[tile] > slot_depth)
          fail($sformatf("%s: tile %0d has %0d hits, more than D", where, tile, tile_hits[tile]));
      end

      if (mask[tile]) begin
        serial = clean_fragment(group, tile, tile_serial[tile]);
        if (serial < 0)
          fail($sformatf("%s: mask bit %0d without a clean trailer", where, tile));
        else if (!fragments[serial].enabled)
          fail($sformatf("%s: mask %h has tile %0d, which was disabled when its header arrived", where, mask, tile));
        else begin
          int stored;
          stored = fragments[serial].hits < slot_depth ? fragments[serial].hits : slot_depth;
          if (fragments[serial].event_index < 0) begin
            fragments[serial].event_index = events_total;
            fragments[serial].delivered   = tile_hits[tile];
          end
          if (tile_hits[tile] != stored)
            fail($sformatf("%s: tile %0d complete with %0d hits, sent %0d", where, tile,
                           tile_hits[tile], fragments[serial].hits));
          // a fragment that restarted in the slot of a cut one keeps its truncated flag
          if (tile_truncated[tile] != (fragments[serial].hits > slot_depth || fragments[serial].restarted))
            fail($sformatf("%s: tile %0d truncated flag %0d with a clean trailer and %0d hits%s", where,
                           tile, tile_truncated[tile], fragments[serial].hits,
                           fragments[serial].restarted ? " after a restart" : ""));
        end
      end else if (tile_hits[tile] > 0 && !tile_truncated[tile]) begin
        fail($sformatf("%s: tile %0d stored %0d hits without a trailer but is not truncated", where,
                       tile, tile_hits[tile]));
      end

      // absent tiles
      if (absent[tile])
        absent_events[tile]++;
      if (absent[tile] && absence_clear[tile] < core_cycle - OUTPUT_LATENCY)
        fail($sformatf("%s: tile %0d absent, but it has missed no four events since its last header",
                       where, tile));
      if (!absent[tile] && absence_start[tile] >= 0 && absence_start[tile] <= core_cycle - OUTPUT_LATENCY &&
          last_tile_header(tile) < absence_start[tile] - OUTPUT_LATENCY)
        fail($sformatf("%s: tile %0d expected, but it missed four events and sent no header since",
                       where, tile));
      if (mask[tile]) begin
        tile_misses[tile] = 0;
      end else begin
        tile_misses[tile]++;
        if (tile_misses[tile] >= 4 && absence_start[tile] < 0) begin
          absence_start[tile] = core_cycle;
          absence_clear[tile] = 64'h3FFF_FFFF_FFFF_FFFF;
        end
      end
    end
  endfunction

  function automatic longint last_tile_header(input int tile);
    if (tile_headers[tile].size() == 0)
      return -1;
    return tile_headers[tile][tile_headers[tile].size() - 1];
  endfunction

  function automatic bit check_hit(input logic [31:0] word, input int tile, input int position, input int ts,
                                   inout int serial, input string where);
    int word_serial;
    word_serial = word[21:8];
    if (word[31:30] != 2'b10 || word[29:27] != 3'(tile) || word[26:22] != 5'(position) ||
        word_serial >= fragments.size()) begin
      fail($sformatf("%s: tile %0d hit %0d is %h, not a hit sent by that tile at that position",
                     where, tile, position, word));
      return 1'b0;
    end
    if (fragments[word_serial].tile != tile || fragments[word_serial].ts != ts || word[7:0] != 8'(ts)) begin
      fail($sformatf("%s: tile %0d hit %0d is %h from a fragment of ts %0d", where, tile, position, word,
                     fragments[word_serial].ts));
      return 1'b0;
    end
    if (serial >= 0 && serial != word_serial) begin
      fail($sformatf("%s: tile %0d mixes hits of two fragments", where, tile));
      return 1'b0;
    end
    if (fragments[word_serial].header_cycle < 0 || position >= fragments[word_serial].hits) begin
      fail($sformatf("%s: tile %0d hit %0d was never sent", where, tile, position));
      return 1'b0;
    end
    serial = word_serial;
    return 1'b1;
  endfunction

  // ==========================================================================
  //  Exact event expectations
  // ==========================================================================

  logic [31:0] exact_words   [$];
  int          exact_lengths [$];
  bit          exact_mode    = 1'b0;

  function automatic logic [31:0] event_header_word(input bit timed_out, input logic [7:0] mask,
                                                    input int count, input int ts);
    return {3'b101, timed_out, mask, 8'(count), 12'(ts)};
  endfunction

  function automatic logic [31:0] tile_word(input int tile, input bit truncated, input bit absent,
                                            input int hits);
    return {3'b110, 3'(tile), truncated, absent, 16'h0, 8'(hits)};
  endfunction

  // Tile t shows hits 0 to hits[t] - 1 of fragment serial[t]
  function automatic void expect_event(input int ts, input bit timed_out, input logic [7:0] mask,
                                       input logic [7:0] truncated, input logic [7:0] absent,
                                       input int hits [8], input int serial [8]);
    int count;
    count = 1;
    for (int tile = 0; tile < 8; tile++)
      if (tile_enable[tile])
        count += 1 + hits[tile];
    exact_lengths.push_back(count);
    exact_words.push_back(event_header_word(timed_out, mask, count, ts));
    for (int tile = 0; tile < 8; tile++) begin
      if (!tile_enable[tile])
        continue;
      exact_words.push_back(tile_word(tile, truncated[tile], absent[tile], hits[tile]));
      for (int index = 0; index < hits[tile]; index++)
        exact_words.push_back(hit_word(tile, index, serial[tile], ts));
    end
  endfunction

  // Field by field against the next expected event, tile words found by walking both
  function automatic void check_exact(input string where);
    logic [31:0] reference [$];
    logic [31:0] actual;
    logic [31:0] wanted;
    int          length;
    int          position;
    int          reference_position;
    int          shown;
    int          due;

    if (exact_lengths.size() == 0) begin
      fail($sformatf("%s: no further event was expected", where));
      return;
    end
    length = exact_lengths.pop_front();
    for (int index = 0; index < length; index++)
      reference.push_back(exact_words.pop_front());

    // event header
    actual = event_words[0];
    wanted = reference[0];
    if (actual[11:0] != wanted[11:0])
      fail($sformatf("%s: timestamp %0d, expected %0d", where, actual[11:0], wanted[11:0]));
    if (actual[28] != wanted[28])
      fail($sformatf("%s: timeout bit %0d, expected %0d", where, actual[28], wanted[28]));
    if (actual[27:20] != wanted[27:20])
      fail($sformatf("%s: mask %h, expected %h", where, actual[27:20], wanted[27:20]));
    if (actual[19:12] != wanted[19:12])
      fail($sformatf("%s: word count %0d, expected %0d", where, actual[19:12], wanted[19:12]));

    // tile words and hits
    position           = 1;
    reference_position = 1;
    while (reference_position < length) begin
      wanted = reference[reference_position];
      due    = wanted[28:26];
      if (position >= event_words.size()) begin
        fail($sformatf("%s: the event ends before the tile word of tile %0d", where, due));
        return;
      end
      actual = event_words[position];
      if (actual[31:29] != 3'b110 || actual[28:26] != wanted[28:26]) begin
        fail($sformatf("%s: word %0d is %h where the tile word of tile %0d was expected", where, position,
                       actual, due));
        return;
      end
      if (actual[25] != wanted[25])
        fail($sformatf("%s: tile %0d truncated flag %0d, expected %0d", where, due, actual[25], wanted[25]));
      if (actual[24] != wanted[24])
        fail($sformatf("%s: tile %0d absent flag %0d, expected %0d", where, due, actual[24], wanted[24]));
      if (actual[23:8] != 16'h0)
        fail($sformatf("%s: tile %0d reserved bits %h", where, due, actual[23:8]));
      if (actual[7:0] != wanted[7:0])
        fail($sformatf("%s: tile %0d shows %0d hits, expected %0d", where, due, actual[7:0], wanted[7:0]));
      shown = actual[7:0] < wanted[7:0] ? actual[7:0] : wanted[7:0];
      for (int index = 0; index < shown && position + 1 + index < event_words.size(); index++)
        if (event_words[position + 1 + index] != reference[reference_position + 1 + index])
          fail($sformatf("%s: tile %0d hit %0d is %h, expected %h", where, due, index,
                         event_words[position + 1 + index], reference[reference_position + 1 + index]));
      position           += 1 + actual[7:0];
      reference_position += 1 + wanted[7:0];
    end
  endfunction

  task automatic check_exact_done();
    if (exact_lengths.size() != 0)
      fail($sformatf("%0d expected events never left, the first of them with ts %0d", exact_lengths.size(),
                     exact_words[0][11:0]));
    exact_words.delete();
    exact_lengths.delete();
    exact_mode = 1'b0;
  endtask

  // ==========================================================================
  //  Run-end checks
  // ==========================================================================

  function automatic bit group_live(input int group);
    foreach (fragments[serial])
      if (fragments[serial].group == group && fragments[serial].header_cycle >= 0 &&
          !fragments[serial].tainted && fragments[serial].enabled)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int groups_pending();
    int pending;
    pending = 0;
    foreach (groups[group])
      if (groups[group].kind == GROUP_MUST && groups[group].emitted == 0 && groups[group].first_header_cycle >= 0)
        pending++;
    return pending;
  endfunction

  function automatic void check_groups_emitted();
    int missing;
    missing = 0;
    foreach (groups[group])
      if (groups[group].kind == GROUP_MUST && groups[group].emitted == 0 && group_live(group)) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("ts %0d was sent but never emitted", groups[group].ts));
      end
    if (missing > 8)
      fail($sformatf("%0d events in all were never emitted", missing));
  endfunction

  // Hits of clean, untouched fragments that the output does not carry
  function automatic int lost_records(input bit report = 1'b0);
    int lost;
    int stored;
    int reported;
    lost     = 0;
    reported = 0;
    foreach (fragments[serial]) begin
      if (fragments[serial].flaw != FLAW_NONE || fragments[serial].tainted || fragments[serial].exempt ||
          !fragments[serial].enabled || fragments[serial].trailer_cycle < 0 ||
          groups[fragments[serial].group].kind != GROUP_MUST)
        continue;
      stored = fragments[serial].hits < slot_depth ? fragments[serial].hits : slot_depth;
      if (fragments[serial].delivered < stored) begin
        lost += stored - (fragments[serial].delivered < 0 ? 0 : fragments[serial].delivered);
        if (report && reported < 4) begin
          reported++;
          note($sformatf("lost: tile %0d ts %0d sent %0d hits, %0d came out", fragments[serial].tile,
                         fragments[serial].ts, fragments[serial].hits, fragments[serial].delivered));
        end
      end
    end
    return lost;
  endfunction

  // Links quiet, every awaited event out and the output idle long enough
  // for a flush and the frames behind it
  task automatic drain(input int settle = -1);
    longint start;
    if (settle < 0)
      settle = timeout_setting + 1200;
    wait_links_drained();
    start = core_cycle;
    while (core_cycle - start < settle || core_cycle - last_output_cycle < 300) begin
      wait_cycles(64);
      if (groups_pending() == 0 && core_cycle - last_output_cycle > 800 && frame_fill == 0 &&
          event_bytes.size() == 0 && !any_open_group())
        break;
    end
    wait_cycles(64);
  endtask

  function automatic bit any_open_group();
    foreach (groups[group])
      if (groups[group].kind == GROUP_MAY && groups[group].emitted == 0 &&
          groups[group].first_header_cycle >= 0 && groups[group].seen_cycle < 0 &&
          core_cycle - groups[group].first_header_cycle < longint'(timeout_setting + 1200))
        return 1'b1;
    return 1'b0;
  endfunction
