-- scaled down to tiles and windows of two texel rows, one beat a row, one
-- context with its frame bit, one credit a lane and a merge window of one
-- burst

-- cut to run in minutes, so frame starts and resets are checked in separate
-- scenarios, windows across two tiles appear only in lane 1 of the reset
-- scenario, and the crossing fifos are left out (a reset empties them, and
-- otherwise they only delay requests and beats)

const
  LANE_COUNT: 2;
  SLOT_COUNT: 2;
  ID_COUNT: 2;
  QUEUE_DEPTH: 2;
  CANCEL_LIMIT: 2;

  -- a window of one burst is the smallest that an open burst can leave (at
  -- the next allocation), so a later request for its rows takes the other id
  -- while it is still open. A join behind a younger open burst and the rule
  -- of one entry for a key need a window of two, which passes in about 240 s
  MERGE_WINDOW: 1;

type
  Lane: 0 .. LANE_COUNT - 1;
  Slot: scalarset(SLOT_COUNT);
  Id: scalarset(ID_COUNT);
  Row: 0 .. 2;
  Top: 0 .. 1;
  Side: 0 .. 1;
  Bit: 0 .. 1;

  Request: record
    marker: boolean;
    slot: Slot;
    frame: Bit;
    row: Row;
    two: boolean;
  end;

  Tag: record
    match: boolean;
    frame: Bit;
    top: Top;
    valid: array [Side] of boolean;
    pending: array [Side] of boolean;
    young: boolean;
    outdated: boolean;
  end;

  Beat: record
    full: boolean;
    slot: Slot;
    row: Row;
    frame: Bit;
    stale: boolean;
  end;

  LaneState: record
    tags: array [Slot] of Tag;
    queue: array [0 .. QUEUE_DEPTH - 1] of Request;
    queue_count: 0 .. QUEUE_DEPTH;
    window: Beat;
    cancel_count: 0 .. CANCEL_LIMIT;
  end;

  Scenario: enum { FRAMES, RESETS };

  EntryState: enum { FREE, QUEUED, ISSUED };

  Entry: record
    state: EntryState;
    frame: Bit;
    row: Row;
    two: boolean;
    closed: boolean;
    lanes: array [Lane] of boolean;
    slots: array [Lane] of Slot;
    beats: 0 .. 1;

    -- allocations since this one, counting itself, while the entry is in
    -- the merge window, and 0 once it has left
    merge_place: 0 .. MERGE_WINDOW;
  end;

  Address: record
    full: boolean;
    id: Id;
    row: Row;
    two: boolean;
  end;

  Burst: record
    active: boolean;
    row: Row;
    two: boolean;
    sent: 0 .. 1;
  end;

var
  scenario: Scenario;
  lanes: array [Lane] of LaneState;

  context_valid: boolean;
  drops: array [Lane] of 0 .. CANCEL_LIMIT;
  entries: array [Id] of Entry;
  draining: boolean;

  ar: Address;
  presented: Address;
  outstanding: 0 .. ID_COUNT;
  bursts: array [Id] of Burst;

  resets_over: boolean;

-- lane

-- young: the last reference is more recent than the reuse delay, so a pixel
-- in the lead fifo may still read the slot

function eligible(l: Lane; s: Slot): boolean;
begin
  return !lanes[l].tags[s].pending[0] & !lanes[l].tags[s].pending[1] & !lanes[l].tags[s].young;
end;

-- a tag of the previous frame can no longer match, and the frame start rule
-- makes it unmatchable before its bit comes round again, so once it is old
-- and has no pending row it is cleared like an unmatchable one

procedure tidy(l: Lane; s: Slot);
begin
  alias t: lanes[l].tags[s] do
    if (!t.match | t.frame = 1) & eligible(l, s) then
      t.match := false;
      t.outdated := false;
      t.valid[0] := false;
      t.valid[1] := false;
      undefine t.frame;
      undefine t.top;
    end;
  end;
end;

function hit(l: Lane; s: Slot; top: Top): boolean;
begin
  return lanes[l].tags[s].match & lanes[l].tags[s].frame = 0
       & lanes[l].tags[s].top = top;
end;

function fill_on_the_way(l: Lane; s: Slot; row: Row): boolean;
begin
  alias q: lanes[l] do
    for k: 0 .. QUEUE_DEPTH - 1 do
      if k < q.queue_count then
        if !q.queue[k].marker & q.queue[k].slot = s & q.queue[k].row <= row
         & q.queue[k].row + (q.queue[k].two ? 1 : 0) >= row then
          return true;
        end;
      end;
    end;
    for e: Id do
      if entries[e].state != FREE then
        if entries[e].lanes[l] then
          if entries[e].slots[l] = s & entries[e].row + entries[e].beats <= row
           & entries[e].row + (entries[e].two ? 1 : 0) >= row then
            return true;
          end;
        end;
      end;
    end;
    if q.window.full then
      if q.window.slot = s & q.window.row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure enqueue(l: Lane; s: Slot; row: Row; two: boolean);
begin
  alias q: lanes[l] do
    assert q.queue_count < QUEUE_DEPTH "lane request queue overflow";
    for i: 0 .. 1 do
      if i = 0 | two then
        assert !fill_on_the_way(l, s, row + i) "row requested while a fill for it is on its way";
      end;
    end;
    q.queue[q.queue_count].marker := false;
    q.queue[q.queue_count].slot := s;
    q.queue[q.queue_count].frame := 0;
    q.queue[q.queue_count].row := row;
    q.queue[q.queue_count].two := two;
    q.queue_count := q.queue_count + 1;
  end;
end;

procedure pop_queue(l: Lane);
begin
  alias q: lanes[l] do
    for i: 0 .. QUEUE_DEPTH - 2 do
      q.queue[i] := q.queue[i + 1];
    end;
    undefine q.queue[QUEUE_DEPTH - 1];
    q.queue_count := q.queue_count - 1;
  end;
end;

-- lookup of a footprint on rows top and top + 1, which takes slot s on a
-- miss (the design takes the lowest eligible slot)

procedure lookup(l: Lane; top: Top; s: Slot; allocate: boolean);
var
  missing: array [Side] of boolean;
  count: 0 .. 2;
begin
  alias q: lanes[l] do
    if allocate then
      missing[0] := true;
      missing[1] := true;
    else
      for i: Side do
        missing[i] := !q.tags[s].valid[i] & !q.tags[s].pending[i];
      end;
      if missing[0] | missing[1] then
        cover "hit with a row to fetch again" true;
      end;
    end;

    -- rows of one tile go as one request
    if missing[0] & missing[1] & top = 0 then
      count := 1;
    else
      count := (missing[0] ? 1 : 0) + (missing[1] ? 1 : 0);
    end;
    if count > QUEUE_DEPTH - q.queue_count then
      cover "late: no request room" true;
      return;
    end;

    if allocate then
      q.tags[s].match := true;
      q.tags[s].frame := 0;
      q.tags[s].top := top;
      q.tags[s].outdated := false;
      q.tags[s].valid[0] := false;
      q.tags[s].valid[1] := false;
    end;

    if missing[0] & missing[1] & top = 0 then
      enqueue(l, s, top, true);
    else
      for i: Side do
        if missing[i] then
          enqueue(l, s, top + i, false);
        end;
      end;
    end;
    for i: Side do
      if missing[i] then
        q.tags[s].pending[i] := true;
      end;
    end;

    q.tags[s].young := true;
  end;
end;

-- fill_cancel at a lane: pending rows, queued requests and window beats go,
-- and a marker follows the last dropped request to the top

procedure cancel(l: Lane);
var
  kept: 0 .. QUEUE_DEPTH;
begin
  alias q: lanes[l] do
    for s: Slot do
      q.tags[s].pending[0] := false;
      q.tags[s].pending[1] := false;
    end;

    if q.window.full then
      cover "window beat dropped by a cancel" true;
    end;
    q.window.full := false;
    undefine q.window.slot;
    undefine q.window.row;
    undefine q.window.frame;
    undefine q.window.stale;

    kept := 0;
    for i: 0 .. QUEUE_DEPTH - 1 do
      if i < q.queue_count then
        if q.queue[i].marker then
          q.queue[kept] := q.queue[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i: 0 .. QUEUE_DEPTH - 1 do
      if i >= kept then
        undefine q.queue[i];
      end;
    end;
    q.queue_count := kept;
    assert q.queue_count < QUEUE_DEPTH "no room for the cancel marker";
    q.queue[q.queue_count].marker := true;
    q.queue_count := q.queue_count + 1;

    for s: Slot do
      tidy(l, s);
    end;
  end;
end;

-- top

function open_entry(e: Entry): boolean;
begin
  return e.state = QUEUED | (e.state = ISSUED & e.beats = 0);
end;

function same_key(e: Entry; r: Request): boolean;
begin
  return e.frame = r.frame & e.row = r.row & e.two = r.two;
end;

function same_rows(a: Entry; b: Entry): boolean;
begin
  return a.frame = b.frame & a.row = b.row & a.two = b.two;
end;

function mergeable(e: Entry; l: Lane; r: Request): boolean;
begin
  return e.merge_place > 0 & !e.lanes[l] & same_key(e, r);
end;

-- the merge window is the MERGE_WINDOW latest allocations, less those that
-- have left, so every allocation moves each entry one place further out

procedure merge_window_allocate(r: Request);
begin
  for k: Id do
    alias e: entries[k] do
      if e.merge_place > 0 then
        if same_key(e, r) then
          e.merge_place := 0;
        elsif e.merge_place = MERGE_WINDOW then
          cover "open burst falls out of the merge window" true;
          e.merge_place := 0;
        else
          e.merge_place := e.merge_place + 1;
        end;
      end;
    end;
  end;
end;

procedure free_entry(i: Id);
begin
  entries[i].state := FREE;
  undefine entries[i].frame;
  undefine entries[i].row;
  undefine entries[i].two;
  undefine entries[i].slots;
  undefine entries[i].beats;
  entries[i].merge_place := 0;
  entries[i].closed := false;
  for l: Lane do
    entries[i].lanes[l] := false;
  end;
end;

procedure clear_address(var a: Address);
begin
  a.full := false;
  undefine a.id;
  undefine a.row;
  undefine a.two;
end;

procedure clear_burst(i: Id);
begin
  bursts[i].active := false;
  undefine bursts[i].row;
  undefine bursts[i].two;
  undefine bursts[i].sent;
end;

procedure clear_main();
begin
  for l: Lane do
    alias q: lanes[l] do
      for s: Slot do
        q.tags[s].match := false;
        q.tags[s].valid[0] := false;
        q.tags[s].valid[1] := false;
        q.tags[s].pending[0] := false;
        q.tags[s].pending[1] := false;
        q.tags[s].young := false;
        q.tags[s].outdated := false;
        undefine q.tags[s].frame;
        undefine q.tags[s].top;
      end;
      q.queue_count := 0;
      undefine q.queue;
      q.window.full := false;
      undefine q.window.slot;
      undefine q.window.row;
      undefine q.window.frame;
      undefine q.window.stale;
      q.cancel_count := 0;
    end;
    drops[l] := 0;
  end;
  for i: Id do
    free_entry(i);
  end;
  context_valid := false;
end;

function active_bursts(): 0 .. ID_COUNT;
var
  n: 0 .. ID_COUNT;
begin
  n := 0;
  for i: Id do
    if bursts[i].active then
      n := n + 1;
    end;
  end;
  return n;
end;

function covered(l: Lane; s: Slot; row: Row): boolean;
begin
  if lanes[l].cancel_count > 0 then
    return true;
  end;
  return fill_on_the_way(l, s, row);
end;

function row_pending(l: Lane; s: Slot; row: Row): boolean;
begin
  alias t: lanes[l].tags[s] do
    if isundefined(t.top) then
      return false;
    end;
    if row < t.top | row > t.top + 1 then
      return false;
    end;
    return t.pending[row - t.top];
  end;
end;

function rows_pending(l: Lane; s: Slot; first: Row; last: Row): boolean;
begin
  for r: Row do
    if r >= first & r <= last then
      if !row_pending(l, s, r) then
        return false;
      end;
    end;
  end;
  return true;
end;

function fills_pending(l: Lane): boolean;
begin
  alias q: lanes[l] do
    for k: 0 .. QUEUE_DEPTH - 1 do
      if k < q.queue_count then
        if !q.queue[k].marker then
          if !rows_pending(l, q.queue[k].slot, q.queue[k].row, q.queue[k].row + (q.queue[k].two ? 1 : 0)) then
            return false;
          end;
        end;
      end;
    end;
    for e: Id do
      if entries[e].state != FREE then
        if entries[e].lanes[l] then
          if !rows_pending(l, entries[e].slots[l], entries[e].row + entries[e].beats,
                           entries[e].row + (entries[e].two ? 1 : 0)) then
            return false;
          end;
        end;
      end;
    end;
    if q.window.full then
      if !row_pending(l, q.window.slot, q.window.row) then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for l: Lane do
    alias q: lanes[l] do
      if q.queue_count > 0 | q.window.full | q.cancel_count > 0 | drops[l] > 0 then
        return false;
      end;
      for s: Slot do
        if q.tags[s].pending[0] | q.tags[s].pending[1] then
          return false;
        end;
      end;
    end;
  end;
  for i: Id do
    if entries[i].state != FREE | bursts[i].active then
      return false;
    end;
  end;
  return !draining & !ar.full;
end;

ruleset chosen: Scenario do
  startstate "reset"
  begin
    scenario := chosen;
    clear_main();
    clear_address(ar);
    clear_address(presented);
    outstanding := 0;
    for i: Id do
      clear_burst(i);
    end;
    draining := false;
    resets_over := scenario = FRAMES;
  end;
end;

-- raster side

rule "frame start"
  (scenario = FRAMES | !context_valid)
  & !exists l: Lane do exists s: Slot do
     lanes[l].tags[s].young & lanes[l].tags[s].frame = 1 end end
==>
begin
  -- frame starts of one context are at least one reuse delay apart, so no
  -- slot of the frame before last is still young

  -- frame bits are held relative to the context's own bit (0 is the
  -- current frame), so a frame start flips every one of them
  context_valid := true;
  for l: Lane do
    for s: Slot do
      if !isundefined(lanes[l].tags[s].frame) then
        lanes[l].tags[s].frame := 1 - lanes[l].tags[s].frame;
      end;
    end;
    for k: 0 .. QUEUE_DEPTH - 1 do
      if k < lanes[l].queue_count then
        if !lanes[l].queue[k].marker then
          lanes[l].queue[k].frame := 1 - lanes[l].queue[k].frame;
        end;
      end;
    end;
    if lanes[l].window.full then
      lanes[l].window.frame := 1 - lanes[l].window.frame;
    end;
  end;

  -- the new frame may show another picture, so an entry keyed with the new
  -- bit holds an address of the frame before last
  for i: Id do
    if entries[i].state != FREE then
      entries[i].frame := 1 - entries[i].frame;
      if entries[i].frame = 0 then
        if open_entry(entries[i]) then
          cover "open entry of the frame before last closed" true;
        end;
        entries[i].closed := true;
        entries[i].merge_place := 0;
      end;
    end;
  end;

  -- the notice reaches the tags of every lane before the first lookup of the
  -- new frame
  for l: Lane do
    for s: Slot do
      alias t: lanes[l].tags[s] do
        if !isundefined(t.frame) then
          t.outdated := t.outdated | t.frame = 0;
        end;
        if t.match then
          if t.frame = 0 then
            if t.pending[0] | t.pending[1] then
              cover "tag with a fill outstanding made unmatchable" true;
            end;
            t.match := false;
          end;
        end;
      end;
      tidy(l, s);
    end;
  end;
end;

ruleset l: Lane; top: Top; s: Slot do
  rule "pixel hits"
    context_valid & (top = 0 | (scenario = RESETS & l = 1)) & hit(l, s, top)
  ==>
  begin
    lookup(l, top, s, false);
  end;

  rule "pixel misses"
    context_valid & (top = 0 | (scenario = RESETS & l = 1))
    & !exists t: Slot do hit(l, t, top) end
    & eligible(l, s)
  ==>
  begin
    lookup(l, top, s, true);
  end;
end;

ruleset l: Lane; s: Slot do
  rule "last reference ages out"
    lanes[l].tags[s].young
  ==>
  begin
    alias t: lanes[l].tags[s] do
      if t.valid[0] & t.valid[1] then
        cover "last pixel reads its rows valid" true;
      else
        cover "last pixel late at its read" true;
      end;
      t.young := false;
    end;
    tidy(l, s);
  end;
end;

-- fill arbiter

ruleset l: Lane do
  rule "arbiter drops a request"
    lanes[l].queue_count > 0 & (lanes[l].queue[0].marker | drops[l] > 0)
  ==>
  begin
    alias r: lanes[l].queue[0] do
      if r.marker then
        assert drops[l] > 0 "cancel marker with no cancel outstanding";
        drops[l] := drops[l] - 1;
      else
        cover "request dropped after a cancel" true;
      end;
    end;
    pop_queue(l);
  end;
end;

ruleset l: Lane; i: Id do
  rule "request joins an open entry"
    lanes[l].queue_count > 0 & !lanes[l].queue[0].marker & drops[l] = 0
    & mergeable(entries[i], l, lanes[l].queue[0])
  ==>
  begin
    if entries[i].state = ISSUED then
      cover "request joins an issued burst" true;
    else
      cover "request joins a queued burst" true;
    end;
    entries[i].lanes[l] := true;
    entries[i].slots[l] := lanes[l].queue[0].slot;
    pop_queue(l);
  end;

  rule "request takes a free entry"
    lanes[l].queue_count > 0 & !lanes[l].queue[0].marker & drops[l] = 0
    & entries[i].state = FREE
    & !exists k: Id do mergeable(entries[k], l, lanes[l].queue[0]) end
  ==>
  begin
    alias r: lanes[l].queue[0] do
      if exists k: Id do entries[k].merge_place > 0 & entries[k].lanes[l]
                         & same_key(entries[k], r) end then
        cover "open entry not joined by its own lane" true;
      end;
      if exists k: Id do entries[k].merge_place = 0 & open_entry(entries[k])
                         & !entries[k].closed & !entries[k].lanes[l]
                         & same_key(entries[k], r) end then
        cover "request reads again the rows of an open burst outside the merge window" true;
      end;
      merge_window_allocate(r);
      entries[i].merge_place := 1;
      entries[i].state := QUEUED;
      entries[i].frame := r.frame;
      entries[i].row := r.row;
      entries[i].two := r.two;
      entries[i].closed := false;
      entries[i].lanes[l] := true;
      entries[i].slots[l] := r.slot;
      entries[i].beats := 0;
    end;
    pop_queue(l);
  end;
end;

-- fabric side

ruleset i: Id do
  rule "request into the ar register"
    entries[i].state = QUEUED & !ar.full & !draining
  ==>
  begin
    assert !presented.full "arvalid raised over a presented request";
    entries[i].state := ISSUED;
    ar.full := true;
    ar.id := i;
    ar.row := entries[i].row;
    ar.two := entries[i].two;
    presented := ar;
  end;
end;

rule "ar handshake"
  ar.full
==>
begin
  assert !bursts[ar.id].active "arid reused while outstanding";
  bursts[ar.id].active := true;
  bursts[ar.id].row := ar.row;
  bursts[ar.id].two := ar.two;
  bursts[ar.id].sent := 0;
  outstanding := outstanding + 1;
  if draining then
    cover "held request accepted during a drain" true;
  end;
  clear_address(ar);
  clear_address(presented);
end;

-- an error beat is written as zeros and makes its row valid like any other
-- beat, so only the cover records it

ruleset i: Id; failed: boolean do
  rule "read data beat"
    bursts[i].active
    & (draining | entries[i].state != ISSUED
       | forall l: Lane do !entries[i].lanes[l] | !lanes[l].window.full end)
  ==>
  var
    last: boolean;
    row: Row;
    count: 0 .. LANE_COUNT;
  begin
    alias b: bursts[i] do
      last := !b.two | b.sent = 1;
      row := b.row + b.sent;
      if exists k: Id do k != i & bursts[k].active & bursts[k].sent = 1 end then
        cover "beats of two bursts interleaved" true;
      end;

      if draining then
        cover "beat discarded during a drain" true;
      else
        alias e: entries[i] do
          assert e.state = ISSUED "read data for an id with no burst";
          assert row = e.row + e.beats "beat out of order within its burst";
          assert last = (!e.two | e.beats = 1) "rlast on the wrong beat";
          if failed then
            cover "error response" true;
          end;
          count := 0;
          for l: Lane do
            if e.lanes[l] then
              count := count + 1;
              lanes[l].window.full := true;
              lanes[l].window.slot := e.slots[l];
              lanes[l].window.row := e.row + e.beats;
              lanes[l].window.frame := e.frame;
              lanes[l].window.stale := e.closed;
            end;
          end;
          if count > 1 then
            cover "one beat fills two lanes" true;
          end;
          if exists k: Id do k != i & entries[k].state != FREE & same_rows(entries[k], e) end then
            cover "beat of one of two bursts for the same rows" true;
          end;
          if last then
            free_entry(i);
          else
            e.beats := 1;
            e.merge_place := 0;
          end;
        end;
      end;

      if last then
        clear_burst(i);
        outstanding := outstanding - 1;
      else
        b.sent := 1;
      end;
    end;
  end;
end;

rule "drain acknowledged"
  draining & !ar.full & outstanding = 0
==>
begin
  draining := false;
end;

ruleset l: Lane do
  rule "window writes a beat"
    lanes[l].window.full
  ==>
  var
    s: Slot;
    i: Side;
  begin
    alias q: lanes[l] do
      s := q.window.slot;
      alias t: q.tags[s] do
        assert !isundefined(t.top) "beat for a free slot";
        assert q.window.row >= t.top & q.window.row <= t.top + 1 "beat for a row outside the window";
        i := q.window.row - t.top;
        assert t.pending[i] "beat for a row that is not pending";
        assert (t.match | t.young) -> (q.window.frame = t.frame & !q.window.stale)
          "fill lands in a slot that another tag owns";
        if !t.match then
          cover "fill lands in an unmatchable slot" true;
        end;
        t.valid[i] := true;
        t.pending[i] := false;
      end;
      q.window.full := false;
      undefine q.window.slot;
      undefine q.window.row;
      undefine q.window.frame;
      undefine q.window.stale;
      tidy(l, s);
    end;
  end;

  rule "fill_cancel reaches the lane"
    lanes[l].cancel_count > 0
  ==>
  begin
    lanes[l].cancel_count := lanes[l].cancel_count - 1;
    cancel(l);
  end;
end;

-- resets, each domain alone

rule "main reset"
  !resets_over
==>
begin
  if ar.full then
    cover "main reset with a request held at the port" true;
  end;
  if outstanding > 0 then
    cover "main reset with bursts outstanding" true;
  end;
  clear_main();
  draining := true;
end;

rule "fabric reset"
  !resets_over & !draining & forall l: Lane do drops[l] < CANCEL_LIMIT end
==>
begin
  if ar.full | outstanding > 0 then
    cover "fabric reset with traffic in flight" true;
  end;
  clear_address(ar);
  clear_address(presented);
  outstanding := 0;
  for i: Id do
    clear_burst(i);
    free_entry(i);
  end;

  -- every request that a lane sent before fill_cancel reached it is dropped,
  -- so none can fill a row whose pending bit the cancel cleared
  for l: Lane do
    drops[l] := drops[l] + 1;
    lanes[l].cancel_count := lanes[l].cancel_count + 1;
  end;
end;

rule "resets end"
  !resets_over
==>
begin
  resets_over := true;
end;

-- checks

invariant "every pending row has a request on its way"
  forall l: Lane do forall s: Slot do forall i: Side do
    lanes[l].tags[s].pending[i] -> covered(l, s, lanes[l].tags[s].top + i)
  end end end;

invariant "no tag can match a window of the frame before last"
  forall l: Lane do forall s: Slot do
    lanes[l].tags[s].match -> !lanes[l].tags[s].outdated
  end end;

invariant "the merge window holds only open bursts of the current or previous frame"
  forall i: Id do
    entries[i].merge_place > 0 -> (open_entry(entries[i]) & !entries[i].closed)
  end;

invariant "the merge window holds one burst for a key, in allocation order"
  forall i: Id do forall k: Id do
    (i != k & entries[i].merge_place > 0 & entries[k].merge_place > 0)
    -> (entries[i].merge_place != entries[k].merge_place & !same_rows(entries[i], entries[k]))
  end end;

-- two bursts can read the same rows once the first has left the merge
-- window. Only a lookup adds a fill, and it asserts that none is on its way
-- to its rows, so with this check a slot row never has two fills on their
-- way and a slot allocated again gets none of the old ones
invariant "a fill is on its way only to a pending row of its slot"
  forall l: Lane do fills_pending(l) end;

invariant "outstanding count matches the bursts at the port"
  outstanding = active_bursts();

invariant "arvalid is never withdrawn"
  presented.full -> (ar.full & ar.id = presented.id & ar.row = presented.row
                     & ar.two = presented.two);

liveness "fills drain once resets stop"
  resets_over & quiet();
