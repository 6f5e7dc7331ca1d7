-- ============================================================================
--  slot_pipeline.m    Lane, allocator and merge, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
--  Sizes
-- ----------------------------------------------------------------------------

-- Both lanes send headers, so requests collide, but only lane 0 sends hits.
-- With hits on both lanes the run does not finish within five minutes, and
-- a lane's write pipeline depends on the other lane only through the table.
const
  LANES    : 2;
  SLOTS    : 2;
  DEPTH    : 2;
  HITS     : 2;
  HIT_LANE : 0;
  STAMPS   : 8;
  HALF     : 4;

  -- Each constant below removes one rule of the RTL when flipped. The model
  -- must then fail, which make model-faults checks.
  PREVIOUS_COMPARE   : true;
  SEARCH_SEES_GRANT  : true;
  READY_SEES_GRANT   : true;
  START_SEES_GRANT   : true;
  HOLD_AFTER_START   : true;
  EXPIRY_SEES_GRANT  : true;
  STAGE_TAGS         : true;
  SNAPSHOT_WAIT      : true;

type
  Lane     : 0..LANES-1;
  Slot     : 0..SLOTS-1;
  Stamp    : 0..STAMPS-1;
  Index    : 0..DEPTH-1;
  Fill     : 0..DEPTH;
  Choice   : 0..1;
  Event    : enum { NOTHING, READY, EXPIRY, FINISH };

  Kind     : enum { HEADER, HIT, TRAILER };
  Fragment : enum { IDLE, WAIT, FILL, DROP, LATE };
  State    : enum { FREE, OPEN, EMIT };
  Phase    : enum { SEARCH, SETTLE, SNAPSHOT, COUNT, DRAIN, SEND };

  Source : record
    open  : boolean;
    hits  : 0..HITS;
  end;

  Word : record
    valid : boolean;
    kind  : Kind;
    ts    : Stamp;
  end;

  Update : record
    valid : boolean;
    slot  : Slot;
    ts    : Stamp;
    fill  : boolean;
    count : Fill;
  end;

  Tag : record
    valid : boolean;
    slot  : Slot;
    index : Index;
    ts    : Stamp;
  end;

  Request : record
    valid   : boolean;
    granted : boolean;
    slot    : Slot;
    index   : Index;
    ts      : Stamp;
  end;

  LaneRegisters : record
    word    : Word;
    state   : Fragment;
    slot    : Slot;
    ts      : Stamp;
    stored  : Fill;
    update  : Update;
    stage   : Tag;
    request : Request;
    port    : Tag;
  end;

  Answer : record
    settled   : boolean;
    late_seen : boolean;
    done      : boolean;
    late      : boolean;
    slot      : Slot;
  end;

  Grant : record
    valid : boolean;
    slot  : Slot;
    ts    : Stamp;
  end;

  Candidate : record
    valid : boolean;
    slot  : Slot;
  end;

  Entry : record
    state : State;
    ts    : Stamp;
    fill  : array [Lane] of Fill;
  end;

  Core : record
    lane          : array [Lane] of LaneRegisters;
    answer        : array [Lane] of Answer;
    grant         : Grant;
    hold_seen     : boolean;
    table         : array [Slot] of Entry;
    bank          : array [Slot] of array [Lane] of array [Index] of boolean;
    ref_valid     : boolean;
    ref           : Stamp;
    base_valid    : boolean;
    base          : Stamp;
    pair          : Candidate;
    pair_fresh    : boolean;
    quad          : Candidate;
    quad_fresh    : boolean;
    start_pending : boolean;
    start_slot    : Slot;
    start_ts      : Stamp;
    phase         : Phase;
    event_slot    : Slot;
    event_fill    : array [Lane] of Fill;
    busy          : boolean;
  end;

var
  source : array [Lane] of Source;
  head   : array [Lane] of Word;
  core   : Core;

-- ----------------------------------------------------------------------------
--  Timestamp arithmetic
-- ----------------------------------------------------------------------------

function ahead(ts : Stamp; from : Stamp) : Stamp;
begin
  return (ts + STAMPS - from) % STAMPS;
end;

-- Tiles send the two stamps around the wrap (7 and 0).
function stamp_of(choice : Choice) : Stamp;
begin
  return (STAMPS - 1 + choice) % STAMPS;
end;

-- References are passed by var so that an undefined one is never read.
function late(valid : boolean; var r : Stamp; ts : Stamp) : boolean;
begin
  return valid & ahead(r, ts) < HALF;
end;

-- ----------------------------------------------------------------------------
--  Register clears
-- ----------------------------------------------------------------------------

procedure clear_entry(var c : Core; s : Slot);
begin
  undefine c.table[s];
  c.table[s].state := FREE;
  for l : Lane do
    c.table[s].fill[l] := 0;
    for i : Index do
      c.bank[s][l][i] := false;
    end;
  end;
end;

procedure set_state(var c : Core; l : Lane; state : Fragment);
begin
  undefine c.lane[l].slot;
  undefine c.lane[l].ts;
  undefine c.lane[l].stored;
  c.lane[l].state := state;
end;

procedure clear_update(var u : Update);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_tag(var t : Tag);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_request(var r : Request);
begin
  undefine r;
  r.valid   := false;
  r.granted := false;
end;

procedure clear_candidate(var c : Candidate);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_answer(var a : Answer; settled : boolean);
begin
  undefine a;
  a.settled   := settled;
  a.late_seen := false;
  a.done      := false;
  a.late      := false;
end;

-- ----------------------------------------------------------------------------
--  Choices at a clock edge
-- ----------------------------------------------------------------------------

function pending(l : Lane) : boolean;
begin
  return core.lane[l].state = WAIT & !core.answer[l].done & !core.answer[l].late;
end;

function candidate(l : Lane) : boolean;
begin
  return pending(l) & core.answer[l].settled & !core.answer[l].late_seen;
end;

function arbitrating(l : Lane) : boolean;
begin
  return core.lane[l].request.valid & !core.lane[l].request.granted;
end;

-- Completion and timeout are left free, so a start may follow in every
-- cycle that the other conditions allow.
function may_start() : boolean;
begin
  return core.phase = SEARCH & !core.start_pending &
         core.quad.valid & core.quad_fresh &
         (!READY_SEES_GRANT | !core.grant.valid);
end;

function table_empty() : boolean;
begin
  return forall s : Slot do core.table[s].state = FREE endforall;
end;

-- ----------------------------------------------------------------------------
--  Tile to FIFO head
-- ----------------------------------------------------------------------------

-- A word reaches the FIFO head just before the edge at which the lane can
-- pop it. The FIFO depth and arrival rate only add delay, which leaving the
-- head empty for any number of cycles already covers.
function can_pop(l : Lane) : boolean;
begin
  return !head[l].valid & !core.lane[l].word.valid & core.lane[l].state != WAIT;
end;

ruleset l : Lane; choice : Choice do
  rule "header arrives"
    !source[l].open & can_pop(l)
  ==>
  begin
    source[l].open := true;
    source[l].hits := 0;
    head[l].valid  := true;
    head[l].kind   := HEADER;
    head[l].ts     := stamp_of(choice);
  end;
end;

ruleset l : Lane do
  rule "hit arrives"
    l = HIT_LANE & source[l].open & source[l].hits < HITS & can_pop(l)
  ==>
  begin
    source[l].hits := source[l].hits + 1;
    head[l].valid  := true;
    head[l].kind   := HIT;
  end;
end;

-- Trailers are clean and fragments are never cut here, because the
-- message model covers both.
ruleset l : Lane do
  rule "trailer arrives"
    source[l].open & can_pop(l)
  ==>
  begin
    head[l].valid := true;
    head[l].kind  := TRAILER;
    undefine source[l];
    source[l].open := false;
  end;
end;

-- ----------------------------------------------------------------------------
--  Clock edge
-- ----------------------------------------------------------------------------

-- Every register is computed from the values before the edge and written
-- together, as in the RTL. Round robin, arbitration, timeout, R expiry and
-- the length of an emission are left free, so every value of TIMEOUT and
-- every mix of bank traffic is covered.
ruleset winner : Lane; lose_0 : boolean; lose_1 : boolean; event : Event do
  rule "clock"
    (winner = 0 | (candidate(0) & candidate(1))) &
    (!lose_0 | arbitrating(0)) &
    (!lose_1 | arbitrating(1)) &
    (event != READY | may_start()) &
    (event != EXPIRY | (core.ref_valid & table_empty())) &
    (event != FINISH | core.phase = SEND)
  ==>
  var
    before         : Core;
    after          : Core;
    lose           : array [Lane] of boolean;
    requesting     : array [Lane] of boolean;
    waiting        : array [Lane] of boolean;
    late_now       : array [Lane] of boolean;
    previous_match : array [Lane] of boolean;
    current_match  : array [Lane] of boolean;
    candidates     : array [Lane] of boolean;
    free_found     : boolean;
    free_slot      : Slot;
    chosen         : Lane;
    alloc_valid    : boolean;
    alloc_ts       : Stamp;
    start          : boolean;
    busy_table     : boolean;
    order          : Stamp;
    best           : Candidate;
    key            : Stamp;
    ready          : boolean;
    busy_next      : boolean;
    decode         : boolean;
    check          : boolean;
    found          : boolean;
    found_slot     : Slot;
    consume        : boolean;
    store          : boolean;
    stage_advance  : boolean;
    stage_accept   : boolean;
    s              : Slot;
  begin
    before  := core;
    after   := core;
    lose[0] := lose_0;
    lose[1] := lose_1;

    -- ------------------------------------------------------------------------
    --  Allocator (brecon_slot_alloc)
    -- ------------------------------------------------------------------------

    -- lowest free slot
    free_found := false;
    for f : Slot do
      if !free_found & before.table[f].state = FREE then
        free_found := true;
        free_slot  := f;
      end;
    end;

    -- request screening
    for l : Lane do
      requesting[l]     := before.lane[l].state = WAIT;
      waiting[l]        := requesting[l] & !before.answer[l].done & !before.answer[l].late;
      late_now[l]       := before.answer[l].settled & before.answer[l].late_seen;
      previous_match[l] := false;
      if PREVIOUS_COMPARE & waiting[l] & before.grant.valid then
        previous_match[l] := before.grant.ts = before.lane[l].ts;
      end;
      candidates[l] := waiting[l] & before.answer[l].settled & !late_now[l];
      assert !(candidates[l] & previous_match[l]) "candidate repeats the last grant";
    end;

    -- grant
    alloc_valid := (candidates[0] | candidates[1]) & free_found &
                   !before.start_pending & (!HOLD_AFTER_START | !before.hold_seen);
    chosen := winner;
    if !candidates[chosen] then
      chosen := 1 - chosen;
    end;
    if alloc_valid then
      alloc_ts := before.lane[chosen].ts;
    end;

    for l : Lane do
      current_match[l] := false;
      if alloc_valid & waiting[l] & !late_now[l] then
        current_match[l] := before.lane[l].ts = alloc_ts;
      end;
    end;

    -- registered answers
    for l : Lane do
      clear_answer(after.answer[l], requesting[l]);
      if requesting[l] then
        after.answer[l].late_seen := late(before.ref_valid, before.ref, before.lane[l].ts);
      end;
      if waiting[l] & previous_match[l] then
        after.answer[l].done := true;
        after.answer[l].slot := before.grant.slot;
      elsif waiting[l] & current_match[l] then
        after.answer[l].done := true;
        after.answer[l].slot := free_slot;
      elsif waiting[l] & late_now[l] then
        after.answer[l].late := true;
      end;
    end;

    undefine after.grant;
    after.grant.valid := alloc_valid;
    if alloc_valid then
      after.grant.slot := free_slot;
      after.grant.ts   := alloc_ts;
    end;
    after.hold_seen := before.start_pending;

    -- ------------------------------------------------------------------------
    --  Reference and base (brecon_merge)
    -- ------------------------------------------------------------------------

    start := before.start_pending & (!START_SEES_GRANT | !before.grant.valid);
    busy_table := !table_empty() | (EXPIRY_SEES_GRANT & alloc_valid);

    if start then
      after.ref_valid  := true;
      after.ref        := before.start_ts;
      after.base_valid := false;
      undefine after.base;
    elsif event = EXPIRY & !busy_table then
      after.ref_valid := false;
      undefine after.ref;
    end;

    if alloc_valid & !before.ref_valid & !before.base_valid then
      after.base_valid := true;
      after.base       := (alloc_ts + STAMPS - HALF) % STAMPS;
    end;

    -- ------------------------------------------------------------------------
    --  Oldest-slot search, stages A to C
    -- ------------------------------------------------------------------------

    -- Stage A orders the table as it stands against R or B. With two slots
    -- stage B passes one pair through and stage C is the quad register.
    clear_candidate(best);
    for f : Slot do
      if before.table[f].state = OPEN then
        if before.ref_valid then
          order := before.ref;
        else
          assert before.base_valid "open slot with neither reference nor base";
          order := before.base;
        end;
        if !best.valid | ahead(before.table[f].ts, order) < key then
          best.valid := true;
          best.slot  := f;
          key        := ahead(before.table[f].ts, order);
        end;
      end;
    end;

    after.pair       := best;
    after.pair_fresh := !start;
    after.quad       := before.pair;
    after.quad_fresh := before.pair_fresh & !start &
                        (!SEARCH_SEES_GRANT | !before.grant.valid);

    -- start decision on the quad register
    ready := may_start() & event = READY;
    undefine after.start_slot;
    undefine after.start_ts;
    after.start_pending := ready;
    if ready then
      after.start_slot := before.quad.slot;
      assert before.table[before.quad.slot].state = OPEN "fresh winner is not open";
      after.start_ts   := before.table[before.quad.slot].ts;
    end;

    -- ------------------------------------------------------------------------
    --  Lanes (brecon_lane) and bank ports (brecon_put)
    -- ------------------------------------------------------------------------

    -- Each lane has its own bank port here. Two lanes may therefore write in
    -- one cycle where the RTL would make one of them lose, which the free
    -- arbitration already allows.
    for l : Lane do
      -- C5 SRAM write from the bank input register
      if before.lane[l].port.valid then
        s := before.lane[l].port.slot;
        assert before.table[s].state != FREE & before.table[s].ts = before.lane[l].port.ts
          "hit written into a slot of another timestamp";
        if before.phase = SEND | (before.phase = DRAIN & !before.busy) then
          assert before.event_slot != s "hit written after the merge began reading";
        end;
        after.bank[s][l][before.lane[l].port.index] := true;
      end;

      -- C2 table update from the update register
      if before.lane[l].update.valid then
        s := before.lane[l].update.slot;
        assert before.table[s].state != FREE & before.table[s].ts = before.lane[l].update.ts
          "table update into a slot of another timestamp";
        if before.phase != SEARCH & before.event_slot = s then
          assert before.phase = SETTLE & SNAPSHOT_WAIT
            "table update after the merge read the entry";
        end;
        if before.lane[l].update.fill then
          after.table[s].fill[l] := before.lane[l].update.count;
        end;
      end;

      -- C4 crossbar into the bank input register
      clear_tag(after.lane[l].port);
      if before.lane[l].request.granted then
        after.lane[l].port.valid := true;
        after.lane[l].port.slot  := before.lane[l].request.slot;
        after.lane[l].port.index := before.lane[l].request.index;
        after.lane[l].port.ts    := before.lane[l].request.ts;
      end;

      -- C2 stage register into the request register, C3 arbitration
      stage_advance := before.lane[l].stage.valid &
                       (!before.lane[l].request.valid | before.lane[l].request.granted);
      stage_accept  := !before.lane[l].stage.valid | stage_advance;

      if stage_advance then
        after.lane[l].request.valid   := true;
        after.lane[l].request.granted := false;
        after.lane[l].request.slot    := before.lane[l].stage.slot;
        after.lane[l].request.index   := before.lane[l].stage.index;
        after.lane[l].request.ts      := before.lane[l].stage.ts;
      elsif before.lane[l].request.granted then
        clear_request(after.lane[l].request);
      elsif before.lane[l].request.valid then
        after.lane[l].request.granted := !lose[l];
      end;

      -- C1 decode and check
      decode  := before.lane[l].word.valid & before.lane[l].state != WAIT;
      consume := false;
      store   := false;
      clear_update(after.lane[l].update);

      check := false;
      if before.lane[l].state = FILL then
        s := before.lane[l].slot;
        if before.table[s].state = OPEN then
          check := before.table[s].ts = before.lane[l].ts;
        end;
        if before.grant.valid & before.grant.slot = s then
          check := false;
          set_state(after, l, DROP);
        end;
      end;

      -- allocation answer
      if before.lane[l].state = WAIT & before.answer[l].done then
        after.lane[l].state := FILL;
        after.lane[l].slot  := before.answer[l].slot;
      end;
      if before.lane[l].state = WAIT & before.answer[l].late then
        set_state(after, l, LATE);
      end;

      if decode then
        switch before.lane[l].word.kind
        case HEADER:
          if before.lane[l].state = FILL then
            error "header inside a fragment";
          end;
          consume := true;
          found   := false;
          for f : Slot do
            if before.table[f].state = OPEN then
              if before.table[f].ts = before.lane[l].word.ts then
                found      := true;
                found_slot := f;
              end;
            end;
          end;
          if late(before.ref_valid, before.ref, before.lane[l].word.ts) then
            set_state(after, l, LATE);
          elsif found then
            after.lane[l].state  := FILL;
            after.lane[l].slot   := found_slot;
            after.lane[l].ts     := before.lane[l].word.ts;
            after.lane[l].stored := 0;
          else
            set_state(after, l, WAIT);
            after.lane[l].ts     := before.lane[l].word.ts;
            after.lane[l].stored := 0;
          end;

        case HIT:
          consume := true;
          switch before.lane[l].state
          case IDLE:
            error "hit outside a fragment";
          case FILL:
            if !check then
              set_state(after, l, DROP);
            elsif stage_accept then
              store := true;
            else
              consume := false;
            end;
          else
            -- dropped in DROP and LATE
          end;

        case TRAILER:
          consume := true;
          if before.lane[l].state = IDLE then
            error "trailer outside a fragment";
          end;
          if before.lane[l].state = FILL & check then
            after.lane[l].update.valid := true;
            after.lane[l].update.slot  := before.lane[l].slot;
            after.lane[l].update.ts    := before.lane[l].ts;
            after.lane[l].update.fill  := false;
          end;
          set_state(after, l, IDLE);
        end;
      end;

      -- checked hit into the stage register and the update register
      if store then
        after.lane[l].stage.valid  := true;
        after.lane[l].stage.slot   := before.lane[l].slot;
        after.lane[l].stage.index  := before.lane[l].stored;
        after.lane[l].stage.ts     := before.lane[l].ts;
        after.lane[l].stored       := before.lane[l].stored + 1;
        after.lane[l].update.valid := true;
        after.lane[l].update.slot  := before.lane[l].slot;
        after.lane[l].update.ts    := before.lane[l].ts;
        after.lane[l].update.fill  := true;
        after.lane[l].update.count := before.lane[l].stored + 1;
      elsif stage_advance then
        clear_tag(after.lane[l].stage);
      end;

      -- C0 FIFO read into the word register
      if head[l].valid & !before.lane[l].word.valid & before.lane[l].state != WAIT then
        after.lane[l].word := head[l];
        undefine head[l];
        head[l].valid := false;
      elsif consume then
        undefine after.lane[l].word;
        after.lane[l].word.valid := false;
      end;
    end;

    -- ------------------------------------------------------------------------
    --  Emission (brecon_merge)
    -- ------------------------------------------------------------------------

    -- writes in flight for the emitting slot, registered
    busy_next := false;
    if before.phase = COUNT | before.phase = DRAIN then
      s := before.event_slot;
      for l : Lane do
        if STAGE_TAGS & before.lane[l].stage.valid then
          busy_next := busy_next | before.lane[l].stage.slot = s;
        end;
        if before.lane[l].request.valid then
          busy_next := busy_next | before.lane[l].request.slot = s;
        end;
        if before.lane[l].port.valid then
          busy_next := busy_next | before.lane[l].port.slot = s;
        end;
      end;
    end;
    after.busy := busy_next;

    switch before.phase
    case SEARCH:
      if start then
        s := before.start_slot;
        assert before.table[s].state = OPEN "emission of a slot that is not open";
        if before.ref_valid then
          assert ahead(before.table[s].ts, before.ref) >= 1 &
                 ahead(before.table[s].ts, before.ref) <= HALF
            "event leaves behind the reference";
        end;
        after.table[s].state := EMIT;
        after.event_slot     := s;
        after.phase          := SETTLE;
      end;

    case SETTLE:
      if !SNAPSHOT_WAIT then
        after.event_fill := before.table[before.event_slot].fill;
      end;
      after.phase := SNAPSHOT;

    case SNAPSHOT:
      if SNAPSHOT_WAIT then
        after.event_fill := before.table[before.event_slot].fill;
      end;
      after.phase := COUNT;

    case COUNT:
      after.phase := DRAIN;

    case DRAIN:
      if !before.busy then
        s := before.event_slot;
        for l : Lane do
          for i : Index do
            if i < before.event_fill[l] then
              assert before.bank[s][l][i] "accepted hit missing from the bank";
            end;
          end;
        end;
        after.phase := SEND;
      end;

    case SEND:
      if event = FINISH then
        clear_entry(after, before.event_slot);
        undefine after.event_slot;
        undefine after.event_fill;
        after.phase := SEARCH;
      end;
    end;

    -- ------------------------------------------------------------------------
    --  Allocation, written last because it takes priority
    -- ------------------------------------------------------------------------

    if alloc_valid then
      clear_entry(after, free_slot);
      after.table[free_slot].state := OPEN;
      after.table[free_slot].ts    := alloc_ts;
    end;

    core := after;
  end;
end;

-- ----------------------------------------------------------------------------
--  Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine core;
  for l : Lane do
    undefine source[l];
    source[l].open := false;
    undefine head[l];
    head[l].valid := false;
    undefine core.lane[l].word;
    core.lane[l].word.valid := false;
    set_state(core, l, IDLE);
    clear_update(core.lane[l].update);
    clear_tag(core.lane[l].stage);
    clear_request(core.lane[l].request);
    clear_tag(core.lane[l].port);
    clear_answer(core.answer[l], false);
  end;
  core.grant.valid := false;
  core.hold_seen   := false;
  for s : Slot do
    clear_entry(core, s);
  end;
  core.ref_valid     := false;
  core.base_valid    := false;
  clear_candidate(core.pair);
  core.pair_fresh    := false;
  clear_candidate(core.quad);
  core.quad_fresh    := false;
  core.start_pending := false;
  core.phase         := SEARCH;
  core.busy          := false;
end;

-- ----------------------------------------------------------------------------
--  Properties
-- ----------------------------------------------------------------------------

invariant "one slot per timestamp"
  forall a : Slot do
    forall b : Slot do
      a = b | core.table[a].state = FREE | core.table[b].state = FREE |
      core.table[a].ts != core.table[b].ts
    endforall
  endforall;

invariant "open slots lie ahead of the reference"
  core.ref_valid ->
    forall s : Slot do
      core.table[s].state != OPEN |
      (ahead(core.table[s].ts, core.ref) >= 1 & ahead(core.table[s].ts, core.ref) <= HALF)
    endforall;

invariant "open slots are ordered"
  (exists s : Slot do core.table[s].state = OPEN endexists) ->
    (core.ref_valid | core.base_valid);
