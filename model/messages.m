-- Badenite-PFC fill and write protocol between ports, queues, trackers and board memory

const
  PORTS: 2;
  PAGES: 2;
  FRAMES: 1;
  QUARTERS: 2;
  TRACKERS: 1;
  FILL_QUEUE_DEPTH: 1;
  WRITE_QUEUE_DEPTH: 1;
  FILL_DATA_DEPTH: 1;
  WRITES_OUT: 1;

  -- Data is followed for one word only, the others carry none.
  TRACKED_PAGE: 0;
  TRACKED_QUARTER: 1;

  -- We keep LAG_LIMIT + WRITE_QUEUE_DEPTH + WRITES_OUT below SEQ_MOD, so every
  -- sequence difference that can occur has exactly one meaning.
  SEQ_MOD: 4;
  LAG_LIMIT: 1;

  -- fault variants
  FAULT: 0;
  FAULT_NO_FENCE: 1;
  FAULT_EARLY_BCOUNT: 2;
  FAULT_NO_WRITE_HOLD: 3;
  FAULT_NO_DISCARD: 4;

type
  Port: scalarset(PORTS);
  Page: 0..PAGES-1;
  Frame: scalarset(FRAMES);
  Tracker: scalarset(TRACKERS);
  Quarter: 0..QUARTERS-1;
  Seq: 0..SEQ_MOD-1;
  Older: 0..WRITE_QUEUE_DEPTH+WRITES_OUT;
  Op: enum {READ, WRITE};
  Phase: enum {IDLE, PENDING, WAITING};

  Access: record
    phase: Phase;
    op: Op;
    page: Page;
    quarter: Quarter;
    data: boolean;
    pinned: boolean;
    frame: Frame;
  end;

  FrameEntry: record
    valid: boolean;
    busy: boolean;
    page: Page;
    present: array [Quarter] of boolean;
    data: array [Quarter] of boolean;
  end;

  -- older is a checker field: writes still without B when the request was pushed
  FillRequest: record
    page: Page;
    frame: Frame;
    quarter: Quarter;
    wseq: Seq;
    older: Older;
  end;

  FillQueue: record
    count: 0..FILL_QUEUE_DEPTH;
    entry: array [0..FILL_QUEUE_DEPTH-1] of FillRequest;
  end;

  WriteRequest: record
    page: Page;
    quarter: Quarter;
    data: boolean;
  end;

  WriteQueue: record
    count: 0..WRITE_QUEUE_DEPTH;
    entry: array [0..WRITE_QUEUE_DEPTH-1] of WriteRequest;
  end;

  TrackerEntry: record
    busy: boolean;
    discard: boolean;
    page: Page;
    frame: Frame;
    start: Quarter;
    beat: Quarter;
  end;

  FillBeat: record
    frame: Frame;
    quarter: Quarter;
    data: boolean;
    page: Page;
  end;

  FillData: record
    count: 0..FILL_DATA_DEPTH;
    entry: array [0..FILL_DATA_DEPTH-1] of FillBeat;
  end;

var
  access: array [Port] of Access;
  frame: array [Frame] of FrameEntry;
  wseq: Seq;

  demand_queue: FillQueue;
  prefetch_queue: FillQueue;
  write_queue: WriteQueue;
  fill_data: FillData;

  tracker: array [Tracker] of TrackerEntry;
  wpop: Seq;
  bcount: Seq;

  board: boolean;
  b_pending: 0..WRITES_OUT;

  expected: boolean;
  known: boolean;

  core_reset: boolean;
  mem_reset: boolean;
  core_down: boolean;
  mem_down: boolean;
  mem_down_seen: boolean;
  core_req: boolean;
  mem_ack: boolean;
  core_ready: boolean;
  resets_allowed: boolean;

function tracked(pg: Page; q: Quarter): boolean;
begin
  return pg = TRACKED_PAGE & q = TRACKED_QUARTER;
end;

-- queue helpers

procedure pop_fill(var q: FillQueue);
var i: 0..FILL_QUEUE_DEPTH;
begin
  i := 1;
  while i < FILL_QUEUE_DEPTH do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  undefine q.entry[FILL_QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure clear_fill(var q: FillQueue);
begin
  undefine q.entry;
  q.count := 0;
end;

procedure pop_write(var q: WriteQueue);
var i: 0..WRITE_QUEUE_DEPTH;
begin
  i := 1;
  while i < WRITE_QUEUE_DEPTH do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  undefine q.entry[WRITE_QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure pop_beat(var q: FillData);
var i: 0..FILL_DATA_DEPTH;
begin
  i := 1;
  while i < FILL_DATA_DEPTH do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  undefine q.entry[FILL_DATA_DEPTH - 1];
  q.count := q.count - 1;
end;

function in_flight(): Older;
begin
  return write_queue.count + b_pending;
end;

-- sequence compare

function fence_passed(s: Seq): boolean;
begin
  if FAULT = FAULT_NO_FENCE then
    return true;
  endif;
  return (bcount + SEQ_MOD - s) % SEQ_MOD <= LAG_LIMIT;
end;

-- A head that has fallen LAG_LIMIT writes behind stops the write issue, because
-- one more completed write would make its sequence compare read as not yet due.
function holds_writes(q: FillQueue): boolean;
var lag: Seq;
begin
  if FAULT = FAULT_NO_WRITE_HOLD | q.count = 0 then
    return false;
  endif;
  lag := (wpop + SEQ_MOD - q.entry[0].wseq) % SEQ_MOD;
  return lag >= LAG_LIMIT & lag < SEQ_MOD - WRITE_QUEUE_DEPTH;
end;

function head_ready(q: FillQueue): boolean;
begin
  return q.count > 0 & fence_passed(q.entry[0].wseq);
end;

-- frame lookup

function resident(pg: Page): boolean;
begin
  return exists f: Frame do frame[f].valid & frame[f].page = pg endexists;
end;

function pinned(f: Frame): boolean;
begin
  return exists p: Port do access[p].phase != IDLE & access[p].pinned & access[p].frame = f endexists;
end;

function eligible(v: Frame): boolean;
begin
  return !frame[v].busy & !pinned(v);
end;

-- Invalid ways go first, else any eligible way stands in for pseudo-LRU.
function preferred(v: Frame): boolean;
begin
  return eligible(v) & (!frame[v].valid | forall f: Frame do frame[f].valid | !eligible(f) endforall);
end;

procedure invalidate(f: Frame);
begin
  frame[f].valid := false;
  frame[f].busy := false;
  undefine frame[f].page;
  for q: Quarter do
    frame[f].present[q] := false;
    undefine frame[f].data[q];
  end;
end;

procedure allocate(v: Frame; pg: Page);
begin
  frame[v].valid := true;
  frame[v].busy := true;
  frame[v].page := pg;
  for q: Quarter do
    frame[v].present[q] := false;
    undefine frame[v].data[q];
  end;
end;

procedure push_fill(var q: FillQueue; pg: Page; f: Frame; qt: Quarter);
begin
  q.entry[q.count].page := pg;
  q.entry[q.count].frame := f;
  q.entry[q.count].quarter := qt;
  q.entry[q.count].wseq := wseq;
  q.entry[q.count].older := in_flight();
  q.count := q.count + 1;
end;

procedure push_write(p: Port);
var pg: Page; qt: Quarter;
begin
  pg := access[p].page;
  qt := access[p].quarter;
  write_queue.entry[write_queue.count].page := pg;
  write_queue.entry[write_queue.count].quarter := qt;
  if tracked(pg, qt) then
    write_queue.entry[write_queue.count].data := access[p].data;
    expected := access[p].data;
    known := true;
  endif;
  write_queue.count := write_queue.count + 1;
  wseq := (wseq + 1) % SEQ_MOD;
end;

procedure finish(p: Port);
begin
  access[p].phase := IDLE;
  undefine access[p].op;
  undefine access[p].page;
  undefine access[p].quarter;
  undefine access[p].data;
  access[p].pinned := false;
  undefine access[p].frame;
end;

procedure retry(p: Port);
begin
  access[p].pinned := false;
  undefine access[p].frame;
end;

procedure wait_on(p: Port; f: Frame);
begin
  access[p].phase := WAITING;
  access[p].pinned := true;
  access[p].frame := f;
end;

procedure lose_writes();
begin
  for i := 0 to WRITE_QUEUE_DEPTH - 1 do
    if i < write_queue.count then
      if tracked(write_queue.entry[i].page, write_queue.entry[i].quarter) then
        known := false;
      endif;
    endif;
  end;
  undefine write_queue.entry;
  write_queue.count := 0;
end;

-- ports

ruleset p: Port; pg: Page; q: Quarter do
  rule "port presents read"
    access[p].phase = IDLE & core_ready & !core_reset
  ==>
  begin
    access[p].phase := PENDING;
    access[p].op := READ;
    access[p].page := pg;
    access[p].quarter := q;
  end;
endruleset;

ruleset p: Port; pg: Page; q: Quarter; d: boolean do
  rule "port presents write"
    access[p].phase = IDLE & core_ready & !core_reset
  ==>
  begin
    access[p].phase := PENDING;
    access[p].op := WRITE;
    access[p].page := pg;
    access[p].quarter := q;
    if tracked(pg, q) then
      access[p].data := d;
    endif;
  end;
endruleset;

-- A waiting port watches the level of its quarter bit or the busy bit.
ruleset p: Port do
  rule "waiting port wakes"
    access[p].phase = WAITING & !core_reset &
    (frame[access[p].frame].present[access[p].quarter] | !frame[access[p].frame].busy)
  ==>
  begin
    access[p].phase := PENDING;
  end;
endruleset;

-- decision at T3, except for a read miss that allocates

ruleset p: Port do
  rule "decide"
    access[p].phase = PENDING & !core_reset &
    !(access[p].op = READ & !resident(access[p].page) & core_ready &
      demand_queue.count < FILL_QUEUE_DEPTH & exists v: Frame do eligible(v) endexists)
  ==>
  var pg: Page; q: Quarter; hf: Frame;
  begin
    pg := access[p].page;
    q := access[p].quarter;

    if resident(pg) then
      for f: Frame do
        if frame[f].valid & frame[f].page = pg then
          hf := f;
        endif;
      end;

      if !frame[hf].present[q] then
        wait_on(p, hf);
      elsif access[p].op = READ then
        if tracked(pg, q) & known then
          assert frame[hf].data[q] = expected "read returns the newest write";
        endif;
        finish(p);
      elsif core_ready & write_queue.count < WRITE_QUEUE_DEPTH then
        if tracked(pg, q) then
          frame[hf].data[q] := access[p].data;
        endif;
        push_write(p);
        finish(p);
      else
        retry(p);
      endif;

    elsif access[p].op = WRITE & core_ready & write_queue.count < WRITE_QUEUE_DEPTH then
      push_write(p);
      finish(p);
    else
      retry(p);
    endif;
  end;
endruleset;

ruleset p: Port; v: Frame do
  rule "read miss allocates"
    access[p].phase = PENDING & !core_reset & core_ready &
    access[p].op = READ & !resident(access[p].page) &
    demand_queue.count < FILL_QUEUE_DEPTH & preferred(v)
  ==>
  begin
    allocate(v, access[p].page);
    push_fill(demand_queue, access[p].page, v, access[p].quarter);
    wait_on(p, v);
  end;
endruleset;

-- prefetch probes, dropped on a hit or when nothing is free

ruleset pg: Page; v: Frame do
  rule "probe allocates"
    core_ready & !core_reset & !resident(pg) &
    prefetch_queue.count < FILL_QUEUE_DEPTH & preferred(v)
  ==>
  begin
    allocate(v, pg);
    push_fill(prefetch_queue, pg, v, 0);
  end;
endruleset;

-- fill writer

rule "fill beat lands"
  fill_data.count > 0 & !core_reset & !mem_down
==>
var b: FillBeat;
begin
  b := fill_data.entry[0];
  pop_beat(fill_data);
  if !frame[b.frame].valid | !frame[b.frame].busy | frame[b.frame].page != b.page then
    error "fill beat for a frame that is not filling that page";
  endif;
  if frame[b.frame].present[b.quarter] then
    error "second fill beat for one quarter";
  endif;
  if tracked(b.page, b.quarter) then
    frame[b.frame].data[b.quarter] := b.data;
  endif;
  frame[b.frame].present[b.quarter] := true;
  if forall q: Quarter do frame[b.frame].present[q] endforall then
    frame[b.frame].busy := false;
  endif;
end;

-- trackers and AR

procedure take(t: Tracker; var q: FillQueue; start: Quarter);
begin
  assert q.entry[0].older = 0 "fill passes an older write";
  tracker[t].busy := true;
  tracker[t].discard := false;
  tracker[t].page := q.entry[0].page;
  tracker[t].frame := q.entry[0].frame;
  tracker[t].start := start;
  tracker[t].beat := 0;
  pop_fill(q);
end;

ruleset t: Tracker do
  rule "tracker takes demand request"
    !tracker[t].busy & !mem_reset & !core_down & head_ready(demand_queue) &
    !(head_ready(prefetch_queue) & holds_writes(prefetch_queue))
  ==>
  begin
    take(t, demand_queue, demand_queue.entry[0].quarter);
  end;

  rule "tracker takes prefetch request"
    !tracker[t].busy & !mem_reset & !core_down & head_ready(prefetch_queue) &
    (!head_ready(demand_queue) | holds_writes(prefetch_queue))
  ==>
  begin
    take(t, prefetch_queue, 0);
  end;

  -- R beat, read from board memory when it is sent
  rule "R beat"
    tracker[t].busy & !mem_reset &
    (tracker[t].discard | fill_data.count < FILL_DATA_DEPTH)
  ==>
  var q: Quarter;
  begin
    q := (tracker[t].start + tracker[t].beat) % QUARTERS;
    if !tracker[t].discard then
      fill_data.entry[fill_data.count].frame := tracker[t].frame;
      fill_data.entry[fill_data.count].quarter := q;
      if tracked(tracker[t].page, q) then
        fill_data.entry[fill_data.count].data := board;
      endif;
      fill_data.entry[fill_data.count].page := tracker[t].page;
      fill_data.count := fill_data.count + 1;
    endif;
    if tracker[t].beat = QUARTERS - 1 then
      tracker[t].busy := false;
      tracker[t].discard := false;
      undefine tracker[t].page;
      undefine tracker[t].frame;
      undefine tracker[t].start;
      undefine tracker[t].beat;
    else
      tracker[t].beat := tracker[t].beat + 1;
    endif;
  end;
endruleset;

-- writes, AW/W and B

-- The board takes the write with its W beat, so a write without B is already in board memory.
rule "write issues"
  write_queue.count > 0 & !mem_reset & !core_down & b_pending < WRITES_OUT &
  !holds_writes(demand_queue) & !holds_writes(prefetch_queue)
==>
begin
  if tracked(write_queue.entry[0].page, write_queue.entry[0].quarter) then
    board := write_queue.entry[0].data;
  endif;
  pop_write(write_queue);
  wpop := (wpop + 1) % SEQ_MOD;
  b_pending := b_pending + 1;
end;

rule "B response"
  b_pending > 0 & !mem_reset
==>
begin
  b_pending := b_pending - 1;
  bcount := (bcount + 1) % SEQ_MOD;
  for i := 0 to FILL_QUEUE_DEPTH - 1 do
    if i < demand_queue.count & demand_queue.entry[i].older > 0 then
      demand_queue.entry[i].older := demand_queue.entry[i].older - 1;
    endif;
    if i < prefetch_queue.count & prefetch_queue.entry[i].older > 0 then
      prefetch_queue.entry[i].older := prefetch_queue.entry[i].older - 1;
    endif;
  end;
end;

-- core reset

rule "core reset asserts"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  for p: Port do
    finish(p);
  end;
  for f: Frame do
    invalidate(f);
  end;
  wseq := 0;
  core_ready := false;
  core_req := false;
  mem_down_seen := true;

  -- core_down reaches the memory side asynchronously
  core_down := true;
  mem_ack := false;
  lose_writes();
  clear_fill(demand_queue);
  clear_fill(prefetch_queue);
  undefine fill_data.entry;
  fill_data.count := 0;
  for t: Tracker do
    if tracker[t].busy & FAULT != FAULT_NO_DISCARD then
      tracker[t].discard := true;
    endif;
  end;
  if FAULT = FAULT_EARLY_BCOUNT then
    bcount := 0;
    wpop := 0;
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

-- memory reset, AXI reset with it

rule "memory reset asserts"
  resets_allowed & !mem_reset
==>
begin
  mem_reset := true;
  for t: Tracker do
    tracker[t].busy := false;
    tracker[t].discard := false;
    undefine tracker[t].page;
    undefine tracker[t].frame;
    undefine tracker[t].start;
    undefine tracker[t].beat;
  end;
  b_pending := 0;
  bcount := 0;
  wpop := 0;
  mem_ack := false;
  lose_writes();
  clear_fill(demand_queue);
  clear_fill(prefetch_queue);
  undefine fill_data.entry;
  fill_data.count := 0;

  -- mem_down reaches the core asynchronously
  mem_down := true;
  mem_down_seen := false;
  core_ready := false;
  core_req := false;
end;

rule "memory reset releases"
  mem_reset
==>
begin
  mem_reset := false;
end;

rule "core invalidates busy frames"
  mem_down & !mem_down_seen & !core_reset
==>
begin
  for f: Frame do
    if frame[f].busy then
      invalidate(f);
      for p: Port do
        if access[p].phase != IDLE & access[p].pinned & access[p].frame = f then
          access[p].pinned := false;
          if access[p].phase = WAITING then
            access[p].phase := PENDING;
          endif;
          undefine access[p].frame;
        endif;
      end;
    endif;
  end;
  wseq := 0;
  mem_down_seen := true;
end;

rule "core sees memory up"
  mem_down & mem_down_seen & !mem_reset
==>
begin
  mem_down := false;
end;

-- reset handshake

rule "core requests"
  !core_reset & !core_ready & !core_req & !mem_ack & !mem_down
==>
begin
  core_req := true;
end;

rule "memory acknowledges"
  core_req & !mem_ack & !mem_reset & !core_down &
  (forall t: Tracker do !tracker[t].busy endforall) &
  (FAULT = FAULT_EARLY_BCOUNT | b_pending = 0)
==>
begin
  bcount := 0;
  wpop := 0;
  mem_ack := true;
end;

rule "core opens ports"
  core_req & mem_ack & !core_reset & !mem_down
==>
begin
  core_req := false;
  core_ready := true;
end;

rule "memory drops acknowledge"
  mem_ack & !core_req
==>
begin
  mem_ack := false;
end;

-- resets stop, so that every state must still drain without one
rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

startstate
begin
  for p: Port do
    finish(p);
  end;
  for f: Frame do
    invalidate(f);
  end;
  wseq := 0;
  clear_fill(demand_queue);
  clear_fill(prefetch_queue);
  undefine write_queue.entry;
  write_queue.count := 0;
  undefine fill_data.entry;
  fill_data.count := 0;
  for t: Tracker do
    tracker[t].busy := false;
    tracker[t].discard := false;
  end;
  wpop := 0;
  bcount := 0;
  board := false;
  expected := false;
  known := true;
  b_pending := 0;
  core_reset := false;
  mem_reset := false;
  core_down := false;
  mem_down := false;
  mem_down_seen := true;
  core_req := false;
  mem_ack := false;
  core_ready := true;
  resets_allowed := true;
end;

-- ownership

invariant "one frame per page"
  forall f1: Frame do forall f2: Frame do
    (f1 != f2 & frame[f1].valid & frame[f2].valid) -> frame[f1].page != frame[f2].page
  endforall endforall;

invariant "one fill per frame"
  forall f: Frame do
    (!(exists x: Tracker do tracker[x].busy & !tracker[x].discard & tracker[x].frame = f endexists) |
     (forall i: 0..FILL_QUEUE_DEPTH-1 do
        (i >= demand_queue.count | demand_queue.entry[i].frame != f) &
        (i >= prefetch_queue.count | prefetch_queue.entry[i].frame != f)
      endforall))
  endforall;

invariant "fill targets a filling frame"
  forall t: Tracker do
    (tracker[t].busy & !tracker[t].discard) ->
      (frame[tracker[t].frame].busy & frame[tracker[t].frame].page = tracker[t].page)
  endforall &
  forall i: 0..FILL_QUEUE_DEPTH-1 do
    (i < demand_queue.count ->
      (frame[demand_queue.entry[i].frame].busy & frame[demand_queue.entry[i].frame].page = demand_queue.entry[i].page)) &
    (i < prefetch_queue.count ->
      (frame[prefetch_queue.entry[i].frame].busy & frame[prefetch_queue.entry[i].frame].page = prefetch_queue.entry[i].page))
  endforall;

invariant "writes in flight bounded"
  in_flight() <= WRITE_QUEUE_DEPTH + WRITES_OUT;

-- deadlock freedom: from every state the block can drain with no further reset
liveness "drains"
  !resets_allowed & core_ready & !core_reset & !mem_reset &
  (forall p: Port do access[p].phase = IDLE endforall) &
  (forall f: Frame do !frame[f].busy endforall) &
  (forall t: Tracker do !tracker[t].busy endforall) &
  demand_queue.count = 0 & prefetch_queue.count = 0 & write_queue.count = 0 &
  fill_data.count = 0 & b_pending = 0;

cover "write issue held by a stale fill request"
  write_queue.count > 0 & (holds_writes(demand_queue) | holds_writes(prefetch_queue));

cover "fill request waits at the fence"
  (demand_queue.count > 0 & !head_ready(demand_queue)) |
  (prefetch_queue.count > 0 & !head_ready(prefetch_queue));

cover "port waits across a memory reset"
  mem_down & exists p: Port do access[p].phase = WAITING endexists;
