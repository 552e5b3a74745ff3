-- Badenite-PFC core pipeline (A, T1, T2, T3, T4, T5) with its tables, cycle by cycle

const
  PORTS: 2;
  WAYS: 2;
  PAGES: 2;
  QUARTERS: 2;

  -- One set, so a frame is its way and a bank row. Quarter q is one bank word in bank q.
  -- Data is followed for one word and its low half only.
  TRACKED_PAGE: 0;
  TRACKED_QUARTER: 1;

  -- With two ports and three requests a pending item rarely waits long, so we lower
  -- the wait before a reservation from 4 cycles to 1 to have the reservation taken.
  WAIT_LIMIT: 1;

  -- Each run covers every order and timing of up to REQUESTS port requests, replays not
  -- counted, and at most one reset of either domain.
  REQUESTS: 3;

  -- fault variants
  FAULT: 0;
  FAULT_NO_FORWARD: 1;
  FAULT_NO_BYPASS: 2;
  FAULT_LAND_QUEUED: 3;
  FAULT_NO_MERGE_COPY: 4;

type
  Port: scalarset(PORTS);
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Quarter: 0..QUARTERS-1;
  Half: 0..1;
  Age: 0..WAIT_LIMIT;
  Op: enum {READ, WRITE};
  Phase: enum {IDLE, HEAD, BUSY, WAITING, RETRY};

  PortState: record
    phase: Phase;
    op: Op;
    page: Page;
    quarter: Quarter;
    half: Half;
    data: boolean;
    pinned: boolean;
    frame: Way;
  end;

  Stage: record
    valid: boolean;
    port: Port;
  end;

  ReadStage: record
    valid: boolean;
    port: Port;
    ram_tag: array [Way] of Page;
  end;

  CompareStage: record
    valid: boolean;
    port: Port;
    tag_eq: array [Way] of boolean;
  end;

  -- expect and check are checker fields
  BankStage: record
    valid: boolean;
    write: boolean;
    frame: Way;
    quarter: Quarter;
    half: Half;
    data: boolean;
    expect: boolean;
    check: boolean;
    bank_data: boolean;
  end;

  Allocation: record
    valid: boolean;
    way: Way;
    page: Page;
  end;

  Slot: record
    valid: boolean;
    row: Way;
    data: boolean;
    age: Age;
    page: Page;
  end;

  Channel: record
    fill: Slot;
    merge: Slot;
    fill_older: boolean;
    reserved: boolean;
  end;

  FillRequest: record
    valid: boolean;
    visible: boolean;
    page: Page;
    frame: Way;
    quarter: Quarter;
  end;

  TrackerState: record
    busy: boolean;
    discard: boolean;
    page: Page;
    frame: Way;
    start: Quarter;
    beat: Quarter;
  end;

  FillBeat: record
    valid: boolean;
    visible: boolean;
    frame: Way;
    quarter: Quarter;
    data: boolean;
    page: Page;
  end;

var
  port: array [Port] of PortState;
  a: Stage;
  t1: Stage;
  t2: ReadStage;
  t3: CompareStage;
  t4: BankStage;
  t5: BankStage;
  t4_alloc: Allocation;

  tag: array [Way] of Page;
  valid: array [Way] of boolean;
  busy: array [Way] of boolean;
  present: array [Way] of array [Quarter] of boolean;
  lru: Way;
  bank: array [Quarter] of array [Way] of boolean;
  channel: array [Quarter] of Channel;

  demand: FillRequest;
  tracker: TrackerState;
  fill_data: FillBeat;
  board: boolean;
  expected: boolean;

  core_reset: boolean;
  core_down: boolean;
  mem_reset: boolean;
  mem_down: boolean;
  core_ready: boolean;
  resets_allowed: boolean;
  requests_left: 0..REQUESTS;

function tracked(pg: Page; q: Quarter): boolean;
begin
  return pg = TRACKED_PAGE & q = TRACKED_QUARTER;
end;

function pinned(w: Way): boolean;
begin
  return exists p: Port do port[p].phase != IDLE & port[p].pinned & port[p].frame = w endexists;
end;

procedure clear_slot(var s: Slot);
begin
  s.valid := false;
  undefine s.row;
  undefine s.data;
  undefine s.age;
  undefine s.page;
end;

procedure clear_bank_stage(var s: BankStage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_port(p: Port);
begin
  undefine port[p];
  port[p].phase := IDLE;
  port[p].pinned := false;
end;

procedure unpin(p: Port);
begin
  port[p].pinned := false;
  undefine port[p].frame;
end;

procedure clear_pipeline();
begin
  undefine a;
  a.valid := false;
  undefine t1;
  t1.valid := false;
  undefine t2;
  t2.valid := false;
  undefine t3;
  t3.valid := false;
  clear_bank_stage(t4);
  clear_bank_stage(t5);
  undefine t4_alloc;
  t4_alloc.valid := false;
end;

procedure clear_tracker();
begin
  undefine tracker;
  tracker.busy := false;
  tracker.discard := false;
end;

procedure clear_fill_data();
begin
  undefine fill_data;
  fill_data.valid := false;
end;

procedure clear_demand();
begin
  undefine demand;
  demand.valid := false;
end;

-- ports

ruleset p: Port; pg: Page; q: Quarter do
  rule "port presents read"
    port[p].phase = IDLE & core_ready & !core_reset & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    port[p].phase := HEAD;
    port[p].op := READ;
    port[p].page := pg;
    port[p].quarter := q;
  end;
endruleset;

ruleset p: Port; pg: Page; q: Quarter; h: Half; d: boolean do
  rule "port presents write"
    port[p].phase = IDLE & core_ready & !core_reset & requests_left > 0 &
    (d = false | (tracked(pg, q) & h = 0)) & (h = 0 | tracked(pg, q))
  ==>
  begin
    requests_left := requests_left - 1;
    port[p].phase := HEAD;
    port[p].op := WRITE;
    port[p].page := pg;
    port[p].quarter := q;
    port[p].half := h;
    if tracked(pg, q) & h = 0 then
      port[p].data := d;
    endif;
  end;
endruleset;

-- The retry delay is left open, so every replay spacing is covered.
ruleset p: Port do
  rule "retry replays"
    port[p].phase = RETRY & !core_reset
  ==>
  begin
    port[p].phase := HEAD;
  end;
endruleset;

-- one clk_core cycle

ruleset grant: Port do
  rule "core clock"
    !core_reset &
    (port[grant].phase = HEAD | !exists p: Port do port[p].phase = HEAD endexists)
  ==>
  var
    land: array [Way] of array [Quarter] of boolean;
    bank_write: array [Quarter] of boolean;
    next_channel: array [Quarter] of Channel;
    next_t4: BankStage;
    next_t5: BankStage;
    next_alloc: Allocation;
    next_t3: CompareStage;
    next_t2: ReadStage;
    match: array [Way] of boolean;
    hit: boolean;
    hw: Way;
    victim: Way;
    found: boolean;
    pg: Page;
    q: Quarter;
    ready: boolean;
    value: boolean;
    merge_conflict: boolean;
    allocated: boolean;
    beat: FillBeat;
    b: Quarter;
    fill_wins: boolean;
  begin
    next_channel := channel;
    for w: Way do
      for k: Quarter do
        land[w][k] := false;
      end;
    end;

    -- bank writes, T4 read first, else the older pending item
    for k: Quarter do
      bank_write[k] := false;
      if t4.valid & t4.quarter = k then
        if channel[k].fill.valid & channel[k].fill.age < WAIT_LIMIT then
          next_channel[k].fill.age := channel[k].fill.age + 1;
        endif;
        if channel[k].merge.valid & channel[k].merge.age < WAIT_LIMIT then
          next_channel[k].merge.age := channel[k].merge.age + 1;
        endif;
      elsif channel[k].fill.valid | channel[k].merge.valid then
        bank_write[k] := true;
        fill_wins := channel[k].fill.valid & (!channel[k].merge.valid | channel[k].fill_older);
        if fill_wins then
          if !busy[channel[k].fill.row] | tag[channel[k].fill.row] != channel[k].fill.page |
             present[channel[k].fill.row][k] & FAULT != FAULT_LAND_QUEUED then
            error "fill beat written to a frame that is not filling its page";
          endif;
          bank[k][channel[k].fill.row] := channel[k].fill.data;
          if FAULT != FAULT_LAND_QUEUED then
            land[channel[k].fill.row][k] := true;
          endif;
          clear_slot(next_channel[k].fill);
          if channel[k].merge.valid & channel[k].merge.age < WAIT_LIMIT then
            next_channel[k].merge.age := channel[k].merge.age + 1;
          endif;
        else
          bank[k][channel[k].merge.row] := channel[k].merge.data;
          clear_slot(next_channel[k].merge);
          if channel[k].fill.valid & channel[k].fill.age < WAIT_LIMIT then
            next_channel[k].fill.age := channel[k].fill.age + 1;
          endif;
        endif;
        next_channel[k].fill_older := next_channel[k].fill.valid;
      endif;
    end;

    -- fill writer
    if fill_data.valid & fill_data.visible & !mem_down & !channel[fill_data.quarter].fill.valid then
      beat := fill_data;
      b := beat.quarter;
      if !busy[beat.frame] | tag[beat.frame] != beat.page | present[beat.frame][b] then
        error "fill beat for a frame that is not filling that page";
      endif;
      next_channel[b].fill.valid := true;
      next_channel[b].fill.row := beat.frame;
      next_channel[b].fill.data := beat.data;
      next_channel[b].fill.age := 0;
      next_channel[b].fill.page := beat.page;
      next_channel[b].fill_older := false;
      if next_channel[b].merge.valid & next_channel[b].merge.row = beat.frame then
        clear_slot(next_channel[b].merge);
      endif;
      if !next_channel[b].merge.valid then
        next_channel[b].fill_older := true;
      endif;
      if FAULT = FAULT_LAND_QUEUED then
        land[beat.frame][b] := true;
      endif;
      clear_fill_data();
    endif;

    -- T5, newest copy of the word, read check or merge
    clear_bank_stage(next_t5);
    if t5.valid then
      if channel[t5.quarter].merge.valid & channel[t5.quarter].merge.row = t5.frame & FAULT != FAULT_NO_MERGE_COPY then
        value := channel[t5.quarter].merge.data;
      else
        value := t5.bank_data;
      endif;
      if !t5.write then
        if t5.check then
          assert value = t5.expect "read returns the newest write";
        endif;
      else
        if channel[t5.quarter].merge.valid & channel[t5.quarter].merge.row != t5.frame then
          error "merge slot taken by another row";
        endif;
        if t5.half = 0 & t5.check then
          value := t5.data;
        endif;
        if !t5.check then
          value := false;
        endif;
        if !next_channel[t5.quarter].merge.valid then
          next_channel[t5.quarter].merge.age := 0;
        endif;
        next_channel[t5.quarter].merge.valid := true;
        next_channel[t5.quarter].merge.row := t5.frame;
        next_channel[t5.quarter].merge.data := value;
        next_channel[t5.quarter].fill_older := next_channel[t5.quarter].fill.valid;
      endif;
    endif;

    -- T4, bank read
    if t4.valid then
      next_t5 := t4;
      next_t5.bank_data := bank[t4.quarter][t4.frame];
    endif;

    -- T3 decision
    clear_bank_stage(next_t4);
    undefine next_alloc;
    next_alloc.valid := false;
    allocated := false;
    ready := core_ready & !mem_down;
    if t3.valid then
      pg := port[t3.port].page;
      q := port[t3.port].quarter;
      hit := false;
      for w: Way do
        if t4_alloc.valid & t4_alloc.way = w & FAULT != FAULT_NO_FORWARD then
          match[w] := valid[w] & t4_alloc.page = pg;
        else
          match[w] := valid[w] & t3.tag_eq[w];
        endif;
        if match[w] then
          if hit then
            error "two ways match one page";
          endif;
          hit := true;
          hw := w;
        endif;
      end;

      merge_conflict := (channel[q].merge.valid & (!hit | channel[q].merge.row != hw)) |
                        (t4.valid & t4.write & t4.quarter = q & (!hit | t4.frame != hw)) |
                        (t5.valid & t5.write & t5.quarter = q & (!hit | t5.frame != hw));

      if hit & !(present[hw][q] | land[hw][q]) then
        port[t3.port].phase := WAITING;
        port[t3.port].pinned := true;
        port[t3.port].frame := hw;

      elsif hit & port[t3.port].op = READ then
        if channel[q].reserved then
          port[t3.port].phase := RETRY;
          unpin(t3.port);
        else
          next_t4.valid := true;
          next_t4.write := false;
          next_t4.frame := hw;
          next_t4.quarter := q;
          next_t4.check := tracked(pg, q);
          if tracked(pg, q) then
            next_t4.expect := expected;
          endif;
          lru := 1 - hw;
          clear_port(t3.port);
        endif;

      elsif hit then
        if channel[q].reserved | merge_conflict | !ready then
          port[t3.port].phase := RETRY;
          unpin(t3.port);
        else
          next_t4.valid := true;
          next_t4.write := true;
          next_t4.frame := hw;
          next_t4.quarter := q;
          next_t4.half := port[t3.port].half;
          next_t4.check := tracked(pg, q);
          if tracked(pg, q) & port[t3.port].half = 0 then
            next_t4.data := port[t3.port].data;
            board := port[t3.port].data;
            expected := port[t3.port].data;
          endif;
          lru := 1 - hw;
          clear_port(t3.port);
        endif;

      elsif port[t3.port].op = WRITE then
        if !ready then
          port[t3.port].phase := RETRY;
          unpin(t3.port);
        else
          if tracked(pg, q) & port[t3.port].half = 0 then
            board := port[t3.port].data;
            expected := port[t3.port].data;
          endif;
          clear_port(t3.port);
        endif;

      else
        -- read miss, invalid ways first, else the LRU way
        found := false;
        for w: Way do
          if !busy[w] & !pinned(w) & !(t4_alloc.valid & t4_alloc.way = w) then
            if !found | (!valid[w] & valid[victim]) | (valid[w] = valid[victim] & w = lru) then
              victim := w;
              found := true;
            endif;
          endif;
        end;
        if !found | demand.valid | !ready then
          port[t3.port].phase := RETRY;
          unpin(t3.port);
        else
          allocated := true;
          next_alloc.valid := true;
          next_alloc.way := victim;
          next_alloc.page := pg;
          valid[victim] := true;
          busy[victim] := true;
          for k: Quarter do
            present[victim][k] := false;
          end;
          lru := 1 - victim;
          demand.valid := true;
          demand.visible := false;
          demand.page := pg;
          demand.frame := victim;
          demand.quarter := q;
          port[t3.port].phase := WAITING;
          port[t3.port].pinned := true;
          port[t3.port].frame := victim;
        endif;
      endif;
    endif;

    -- T2 compare, with the allocation of the access two ahead substituted
    undefine next_t3;
    next_t3.valid := false;
    if t2.valid then
      next_t3.valid := true;
      next_t3.port := t2.port;
      for w: Way do
        if t4_alloc.valid & t4_alloc.way = w & FAULT != FAULT_NO_BYPASS then
          next_t3.tag_eq[w] := t4_alloc.page = port[t2.port].page;
        else
          next_t3.tag_eq[w] := t2.ram_tag[w] = port[t2.port].page;
        endif;
      end;
    endif;

    -- T1, tag RAM read returns the old word on a same-edge write
    undefine next_t2;
    next_t2.valid := false;
    if t1.valid then
      next_t2.valid := true;
      next_t2.port := t1.port;
      next_t2.ram_tag := tag;
    endif;
    if allocated then
      tag[victim] := pg;
    endif;

    -- landing, completion and the wait level
    for w: Way do
      for k: Quarter do
        if land[w][k] then
          present[w][k] := true;
        endif;
      end;
      if busy[w] & forall k: Quarter do present[w][k] endforall then
        busy[w] := false;
      endif;
    end;
    for p: Port do
      if port[p].phase = WAITING then
        if present[port[p].frame][port[p].quarter] | !busy[port[p].frame] then
          port[p].phase := HEAD;
        endif;
      endif;
    end;

    -- memory side down, busy frames dropped
    if mem_down then
      for w: Way do
        if busy[w] then
          valid[w] := false;
          busy[w] := false;
          for k: Quarter do
            present[w][k] := false;
          end;
          for p: Port do
            if port[p].phase != IDLE & port[p].pinned & port[p].frame = w then
              unpin(p);
              if port[p].phase = WAITING then
                port[p].phase := HEAD;
              endif;
            endif;
          end;
        endif;
      end;
      for k: Quarter do
        clear_slot(next_channel[k].fill);
        next_channel[k].fill_older := false;
      end;
    endif;

    -- reservations
    for k: Quarter do
      next_channel[k].reserved :=
        (next_channel[k].fill.valid & next_channel[k].fill.age >= WAIT_LIMIT) |
        (next_channel[k].merge.valid & next_channel[k].merge.age >= WAIT_LIMIT);
    end;

    -- stage registers
    channel := next_channel;
    t5 := next_t5;
    t4 := next_t4;
    t4_alloc := next_alloc;
    t3 := next_t3;
    t2 := next_t2;
    t1 := a;
    undefine a;
    a.valid := false;
    if port[grant].phase = HEAD then
      a.valid := true;
      a.port := grant;
      port[grant].phase := BUSY;
    endif;

    -- crossings, one cycle before the other side sees an entry
    if demand.valid then
      demand.visible := !allocated | demand.visible;
    endif;
    if fill_data.valid then
      fill_data.visible := true;
    endif;
  end;
endruleset;

-- memory side, asynchronous to the core clock

rule "tracker takes demand request"
  demand.valid & demand.visible & !tracker.busy & !mem_reset & !core_down
==>
begin
  tracker.busy := true;
  tracker.discard := false;
  tracker.page := demand.page;
  tracker.frame := demand.frame;
  tracker.start := demand.quarter;
  tracker.beat := 0;
  clear_demand();
end;

rule "R beat"
  tracker.busy & !mem_reset & (tracker.discard | !fill_data.valid)
==>
var q: Quarter;
begin
  q := (tracker.start + tracker.beat) % QUARTERS;
  if !tracker.discard then
    fill_data.valid := true;
    fill_data.visible := false;
    fill_data.frame := tracker.frame;
    fill_data.quarter := q;
    fill_data.page := tracker.page;
    fill_data.data := tracked(tracker.page, q) & board;
  endif;
  if tracker.beat = QUARTERS - 1 then
    clear_tracker();
  else
    tracker.beat := tracker.beat + 1;
  endif;
end;

-- resets

rule "core reset asserts"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  core_down := true;
  resets_allowed := false;
  core_ready := false;
  for p: Port do
    clear_port(p);
  end;
  clear_pipeline();
  for w: Way do
    valid[w] := false;
    busy[w] := false;
    for k: Quarter do
      present[w][k] := false;
    end;
  end;
  lru := 0;
  for k: Quarter do
    clear_slot(channel[k].fill);
    clear_slot(channel[k].merge);
    channel[k].fill_older := false;
    channel[k].reserved := false;
  end;
  clear_demand();
  clear_fill_data();
  if tracker.busy then
    tracker.discard := true;
  endif;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

rule "memory side sees core up"
  core_down & !core_reset
==>
begin
  core_down := false;
end;

rule "memory reset asserts"
  resets_allowed & !mem_reset
==>
begin
  mem_reset := true;
  mem_down := true;
  resets_allowed := false;
  core_ready := false;
  clear_tracker();
  clear_demand();
  clear_fill_data();
end;

rule "memory reset releases"
  mem_reset
==>
begin
  mem_reset := false;
end;

-- mem_down is held for at least one core cycle, which has dropped the busy frames
rule "core sees memory up"
  mem_down & !mem_reset & !core_reset & (forall w: Way do !busy[w] endforall)
==>
begin
  mem_down := false;
end;

rule "reset handshake completes"
  !core_ready & !core_reset & !core_down & !mem_reset & !mem_down & !tracker.busy
==>
begin
  core_ready := true;
end;

rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Tag RAM and banks power up holding the tracked page and a value no write has made,
-- so a stale tag or word shows as a wrong hit or wrong data.
startstate
begin
    for p: Port do
      clear_port(p);
    end;
    clear_pipeline();
    tag[0] := TRACKED_PAGE;
    tag[1] := TRACKED_PAGE;
    for w: Way do
      valid[w] := false;
      busy[w] := false;
      for k: Quarter do
        present[w][k] := false;
        bank[k][w] := true;
      end;
    end;
    lru := 0;
    for k: Quarter do
      clear_slot(channel[k].fill);
      clear_slot(channel[k].merge);
      channel[k].fill_older := false;
      channel[k].reserved := false;
    end;
    clear_demand();
    clear_tracker();
    clear_fill_data();
    board := false;
    expected := false;
    core_reset := false;
    core_down := false;
    mem_reset := false;
    mem_down := false;
    core_ready := true;
    resets_allowed := true;
    requests_left := REQUESTS;
end;

invariant "one frame per page"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "one fill per frame"
  !(demand.valid & tracker.busy & !tracker.discard & demand.frame = tracker.frame);

invariant "busy frame is valid"
  forall w: Way do busy[w] -> valid[w] endforall;

liveness "drains"
  !resets_allowed & core_ready &
  (forall p: Port do port[p].phase = IDLE endforall) &
  !a.valid & !t1.valid & !t2.valid & !t3.valid & !t4.valid & !t5.valid &
  (forall w: Way do !busy[w] endforall) &
  !demand.valid & !tracker.busy & !fill_data.valid &
  (forall k: Quarter do !channel[k].fill.valid & !channel[k].merge.valid endforall);

cover "access one cycle behind an allocation of its page"
  t4_alloc.valid & t3.valid & port[t3.port].page = t4_alloc.page;

cover "access two cycles behind an allocation of its page"
  t4_alloc.valid & t2.valid & port[t2.port].page = t4_alloc.page;

cover "quarter present while its beat waits for the bank"
  exists k: Quarter do channel[k].fill.valid & t4.valid & t4.quarter = k endexists;

cover "bank reserved"
  channel[0].reserved | channel[1].reserved;

cover "read takes the merged copy"
  t5.valid & !t5.write & channel[t5.quarter].merge.valid & channel[t5.quarter].merge.row = t5.frame;

cover "port waits across a memory reset"
  mem_down & exists p: Port do port[p].phase = WAITING endexists;

cover "core reset with a fill beat in the crossing"
  core_down & tracker.busy & tracker.discard;
