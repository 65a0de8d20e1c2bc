-- SIZES
const
  ENGINES: 2;
  WAYS: 2;                 -- one set, so every line competes for it
  MSHRS: 2;
  LINES: 3;                -- lines 0 and 1 of handle 0, line 2 of handle 1
  HANDLES: 2;
  VALUES: 3;
  CHECK_PROGRESS: false;   -- liveness is run with one data value, see run_models.sh
  PREFETCH_GUARD: true;    -- engine port sees prefetches of a handle it is releasing
  STAGING_ORDER: true;     -- packet buffer commits a write before a later read

type
  engine_t: scalarset(ENGINES);
  way_t: scalarset(WAYS);
  mshr_t: scalarset(MSHRS);
  line_t: 0..LINES-1;
  handle_t: 0..HANDLES-1;
  value_t: scalarset(VALUES);
  queue_index_t: 0..MSHRS-1;
  queue_count_t: 0..MSHRS;

  handle_state_t: enum { LIVE, RELEASING, FREE };

  way_entry_t: record
    valid: boolean;
    reserved: boolean;     -- victim of a pending miss
    dirty: boolean;
    line: line_t;
    data: value_t;
  end;

  mshr_entry_t: record
    busy: boolean;
    drop: boolean;         -- released while pending
    line: line_t;
    way: way_t;
  end;

  line_buffer_t: record
    full: boolean;
    line: line_t;
    data: value_t;
  end;

  fill_buffer_t: record
    full: boolean;
    entry: mshr_t;
    line: line_t;
    data: value_t;
  end;

  read_request_t: record
    entry: mshr_t;
    line: line_t;
  end;

  pb_read_t: record
    busy: boolean;
    blocked: boolean;      -- waits for an older write to commit
    entry: mshr_t;
    line: line_t;
    data: value_t;
  end;

  release_t: record
    active: boolean;
    handle: handle_t;
    next: line_t;
    ok: boolean;
  end;

var
  -- PACKET CONTENTS
  golden: array[line_t] of value_t;
  pb_memory: array[line_t] of value_t;
  handle_state: array[handle_t] of handle_state_t;
  prefetch_pending: array[line_t] of boolean;

  -- ENGINES
  release: array[engine_t] of release_t;

  -- SLICE
  way: array[way_t] of way_entry_t;
  mshr: array[mshr_t] of mshr_entry_t;
  fill_buffer: fill_buffer_t;
  victim_buffer: line_buffer_t;
  tracked: line_buffer_t;  -- written back, waiting for wb_done

  -- PACKET-BUFFER INTERFACE
  read_queue: array[queue_index_t] of read_request_t;
  read_count: queue_count_t;
  read_credit: 0..1;
  staging: line_buffer_t;
  write_credit: 0..1;

  -- PACKET BUFFER
  pb_read: pb_read_t;
  pb_write: line_buffer_t; -- accepted, not yet committed

-- HELPERS
function handle_of(l: line_t): handle_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function first_line(h: handle_t): line_t;
begin
  if h = 1 then
    return 2;
  end;
  return 0;
end;

function last_line(h: handle_t): line_t;
begin
  if h = 1 then
    return 2;
  end;
  return 1;
end;

function present(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l end;
end;

function pending(l: line_t): boolean;
begin
  return exists m: mshr_t do mshr[m].busy & mshr[m].line = l end;
end;

function writeback_conflict(l: line_t): boolean;
begin
  return (victim_buffer.full & victim_buffer.line = l)
       | (tracked.full & tracked.line = l);
end;

function handle_in_writeback(h: handle_t): boolean;
begin
  return (victim_buffer.full & handle_of(victim_buffer.line) = h)
       | (tracked.full & handle_of(tracked.line) = h);
end;

function prefetch_queued(h: handle_t): boolean;
begin
  return exists l: line_t do prefetch_pending[l] & handle_of(l) = h end;
end;

-- Invalid ways first, then any valid way that no miss has reserved.
function victim_allowed(w: way_t): boolean;
var
  invalid_free: boolean;
begin
  if way[w].reserved then
    return false;
  end;
  invalid_free := exists x: way_t do !way[x].valid & !way[x].reserved end;
  if invalid_free & way[w].valid then
    return false;
  end;
  if way[w].valid & way[w].dirty & victim_buffer.full then
    return false;
  end;
  return true;
end;

function can_allocate(l: line_t; w: way_t; m: mshr_t): boolean;
begin
  return !mshr[m].busy & !way[w].reserved
       & !present(l) & !pending(l) & !writeback_conflict(l)
       & victim_allowed(w);
end;

procedure clear_way(w: way_t);
begin
  way[w].valid := false;
  undefine way[w].dirty;
  undefine way[w].line;
  undefine way[w].data;
end;

procedure allocate(l: line_t; w: way_t; m: mshr_t);
begin
  if way[w].valid then
    if way[w].dirty then
      victim_buffer.full := true;
      victim_buffer.line := way[w].line;
      victim_buffer.data := way[w].data;
    end;
    clear_way(w);
  end;
  way[w].reserved := true;

  mshr[m].busy := true;
  mshr[m].drop := false;
  mshr[m].line := l;
  mshr[m].way := w;

  assert read_count < MSHRS "miss request queue overflow";
  read_queue[read_count].entry := m;
  read_queue[read_count].line := l;
  read_count := read_count + 1;
end;

-- INITIAL STATE
startstate
begin
  for l: line_t do
    for v: value_t do
      golden[l] := v;       -- every line starts with one value
      pb_memory[l] := v;
    end;
    prefetch_pending[l] := false;
  end;
  for h: handle_t do
    handle_state[h] := LIVE;
  end;
  for e: engine_t do
    release[e].active := false;
    undefine release[e].handle;
    undefine release[e].next;
    undefine release[e].ok;
  end;
  for w: way_t do
    way[w].reserved := false;
    clear_way(w);
  end;
  for m: mshr_t do
    mshr[m].busy := false;
    undefine mshr[m].drop;
    undefine mshr[m].line;
    undefine mshr[m].way;
  end;
  undefine fill_buffer;
  fill_buffer.full := false;
  undefine victim_buffer;
  victim_buffer.full := false;
  undefine tracked;
  tracked.full := false;
  undefine read_queue;
  read_count := 0;
  read_credit := 1;
  undefine staging;
  staging.full := false;
  write_credit := 1;
  undefine pb_read;
  pb_read.busy := false;
  undefine pb_write;
  pb_write.full := false;
end;

-- LOADS AND STORES
-- An access is one slice operation here. A miss that cannot allocate answers
-- status 1 and changes nothing, so it is left out as a self-loop.
ruleset l: line_t do
  rule "load hit"
    handle_state[handle_of(l)] = LIVE & present(l)
  ==>
  begin
    for w: way_t do
      if way[w].valid & way[w].line = l then
        assert way[w].data = golden[l] "load hit returned stale data";
      end;
    end;
  end;
end;

ruleset l: line_t; v: value_t do
  rule "store hit"
    handle_state[handle_of(l)] = LIVE & present(l)
  ==>
  begin
    for w: way_t do
      if way[w].valid & way[w].line = l then
        way[w].data := v;
        way[w].dirty := true;
      end;
    end;
    golden[l] := v;
  end;
end;

ruleset l: line_t; w: way_t; m: mshr_t do
  rule "miss allocates"
    can_allocate(l, w, m) & handle_state[handle_of(l)] = LIVE
  ==>
  begin
    allocate(l, w, m);
  end;
end;

-- DISPATCH AND PREFETCH
-- The next packet is written into the packet buffer just before its
-- descriptor is dispatched.
ruleset h: handle_t; first: value_t; second: value_t do
  rule "dispatch"
    handle_state[h] = FREE
    & (h = 1 -> first = second)
    & forall l: line_t do
        handle_of(l) = h -> !(pb_write.full & pb_write.line = l)
      end
  ==>
  begin
    handle_state[h] := LIVE;
    for l: line_t do
      if handle_of(l) = h then
        if l = first_line(h) then
          pb_memory[l] := first;
          golden[l] := first;
        else
          pb_memory[l] := second;
          golden[l] := second;
        end;
        prefetch_pending[l] := true;
      end;
    end;
  end;
end;

-- A queued prefetch can be granted long after its dispatch, so it is not
-- tied to the handle's state.
ruleset l: line_t; w: way_t; m: mshr_t do
  rule "prefetch allocates"
    prefetch_pending[l] & can_allocate(l, w, m)
  ==>
  begin
    prefetch_pending[l] := false;
    allocate(l, w, m);
    if PREFETCH_GUARD then
      for e: engine_t do
        if release[e].active & release[e].handle = handle_of(l) then
          release[e].ok := false;
        end;
      end;
    end;
  end;
end;

ruleset l: line_t do
  rule "prefetch dropped"
    prefetch_pending[l]
    & !(exists w: way_t do exists m: mshr_t do can_allocate(l, w, m) end end)
  ==>
  begin
    prefetch_pending[l] := false;
    if PREFETCH_GUARD then
      for e: engine_t do
        if release[e].active & release[e].handle = handle_of(l) then
          release[e].ok := false;
        end;
      end;
    end;
  end;
end;

-- RELEASE
procedure release_step(e: engine_t);
var
  l: line_t;
  h: handle_t;
  done: boolean;
begin
  l := release[e].next;
  h := release[e].handle;

  for w: way_t do
    if way[w].valid & way[w].line = l then
      if way[w].dirty then
        if victim_buffer.full then
          release[e].ok := false;
        else
          victim_buffer.full := true;
          victim_buffer.line := l;
          victim_buffer.data := way[w].data;
          clear_way(w);
        end;
      else
        clear_way(w);
      end;
    end;
  end;
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = l then
      mshr[m].drop := true;
    end;
  end;

  if l != last_line(h) then
    release[e].next := l + 1;
  else
    done := release[e].ok & !handle_in_writeback(h);
    if PREFETCH_GUARD then
      done := done & !prefetch_queued(h);
    end;
    if done then
      -- status 2, so the handle may be reused at once
      for k: line_t do
        if handle_of(k) = h then
          assert !present(k) "released line still valid";
          assert !writeback_conflict(k) "released line still in writeback";
          for m: mshr_t do
            if mshr[m].busy & mshr[m].line = k then
              assert mshr[m].drop "released line has a live fill";
            end;
          end;
        end;
      end;
      handle_state[h] := FREE;
      release[e].active := false;
      undefine release[e].handle;
      undefine release[e].next;
      undefine release[e].ok;
    else
      -- status 1, the engine expands the release again
      release[e].next := first_line(h);
      release[e].ok := true;
    end;
  end;
end;

-- The first line operation goes with the issue, to save a state.
ruleset e: engine_t; h: handle_t do
  rule "release issued"
    !release[e].active & handle_state[h] = LIVE
  ==>
  begin
    handle_state[h] := RELEASING;
    release[e].active := true;
    release[e].handle := h;
    release[e].next := first_line(h);
    release[e].ok := true;
    release_step(e);
  end;
end;

ruleset e: engine_t do
  rule "release line operation"
    release[e].active
  ==>
  begin
    release_step(e);
  end;
end;

-- READ CHANNEL
rule "packet buffer read issued"
  read_count > 0 & read_credit = 1 & !pb_read.busy
==>
begin
  assert !(staging.full & staging.line = read_queue[0].line)
    "read issued for a line in the writeback staging";
  pb_read.busy := true;
  pb_read.entry := read_queue[0].entry;
  pb_read.line := read_queue[0].line;
  if STAGING_ORDER & pb_write.full then
    pb_read.blocked := true;
  else
    pb_read.blocked := false;
    pb_read.data := pb_memory[pb_read.line];
  end;
  read_credit := 0;

  for i: queue_index_t do
    if i < MSHRS - 1 then
      read_queue[i] := read_queue[i + 1];
    end;
  end;
  undefine read_queue[MSHRS - 1];
  read_count := read_count - 1;
end;

-- The refill staging is left out. With one read outstanding it only adds
-- delay, which the packet buffer's own latency already covers.
rule "read data returned"
  pb_read.busy & !pb_read.blocked & !fill_buffer.full
==>
begin
  fill_buffer.full := true;
  fill_buffer.entry := pb_read.entry;
  fill_buffer.line := pb_read.line;
  fill_buffer.data := pb_read.data;
  undefine pb_read;
  pb_read.busy := false;
  read_credit := 1;
end;

-- FILL INSTALL
rule "fill installed"
  fill_buffer.full
==>
var
  m: mshr_t;
  w: way_t;
begin
  m := fill_buffer.entry;
  assert mshr[m].busy "fill for a free miss entry";
  assert mshr[m].line = fill_buffer.line "fill for another line";
  w := mshr[m].way;
  assert way[w].reserved & !way[w].valid "fill into a way that is not reserved";
  if !mshr[m].drop then
    way[w].valid := true;
    way[w].dirty := false;
    way[w].line := fill_buffer.line;
    way[w].data := fill_buffer.data;
  end;
  way[w].reserved := false;
  mshr[m].busy := false;
  undefine mshr[m].drop;
  undefine mshr[m].line;
  undefine mshr[m].way;
  undefine fill_buffer;
  fill_buffer.full := false;
end;

-- WRITEBACK
rule "victim sent on writeback bus"
  victim_buffer.full & !staging.full & !tracked.full
==>
begin
  staging.full := true;
  staging.line := victim_buffer.line;
  staging.data := victim_buffer.data;
  tracked.full := true;
  tracked.line := victim_buffer.line;
  undefine victim_buffer;
  victim_buffer.full := false;
end;

rule "staging written to packet buffer"
  staging.full & write_credit = 1 & !pb_write.full
==>
begin
  pb_write := staging;
  write_credit := 0;
  undefine staging;
  staging.full := false;

  -- wb_done
  assert tracked.full "wb_done with nothing tracked";
  assert tracked.line = pb_write.line "wb_done out of order";
  undefine tracked;
  tracked.full := false;
end;

rule "packet buffer commits write"
  pb_write.full
==>
begin
  pb_memory[pb_write.line] := pb_write.data;
  undefine pb_write;
  pb_write.full := false;
  write_credit := 1;
  if pb_read.busy & pb_read.blocked then
    pb_read.blocked := false;
    pb_read.data := pb_memory[pb_read.line];
  end;
end;

-- PROPERTIES
-- Exactly one place holds the newest data of a line: a dirty way, the victim
-- buffer, the staging, the packet buffer's write input, or else its memory.
invariant "one home for each line"
  forall l: line_t do
    (  (exists w: way_t do way[w].valid & way[w].dirty & way[w].line = l end ? 1 : 0)
     + (victim_buffer.full & victim_buffer.line = l ? 1 : 0)
     + (staging.full & staging.line = l ? 1 : 0)
     + (pb_write.full & pb_write.line = l ? 1 : 0)) <= 1
  end;

invariant "home holds the newest data"
  forall l: line_t do
    (forall w: way_t do way[w].valid & way[w].line = l -> way[w].data = golden[l] end)
    & (victim_buffer.full & victim_buffer.line = l -> victim_buffer.data = golden[l])
    & (staging.full & staging.line = l -> staging.data = golden[l])
    & (pb_write.full & pb_write.line = l -> pb_write.data = golden[l])
    & (!(exists w: way_t do way[w].valid & way[w].dirty & way[w].line = l end)
       & !(victim_buffer.full & victim_buffer.line = l)
       & !(staging.full & staging.line = l)
       & !(pb_write.full & pb_write.line = l)
       -> pb_memory[l] = golden[l])
  end;

invariant "live fill carries the newest data"
  (fill_buffer.full -> (mshr[fill_buffer.entry].drop | fill_buffer.data = golden[fill_buffer.line]))
  & (pb_read.busy & !pb_read.blocked
     -> (mshr[pb_read.entry].drop | pb_read.data = golden[pb_read.line]));

invariant "one copy of a line in the tags"
  forall l: line_t do
    forall w: way_t do forall x: way_t do
      (w != x & way[w].valid & way[x].valid) -> (way[w].line != l | way[x].line != l)
    end end
    & (present(l) -> !pending(l))
  end;

invariant "one miss entry for each line"
  forall m: mshr_t do forall n: mshr_t do
    (m != n & mshr[m].busy & mshr[n].busy) -> mshr[m].line != mshr[n].line
  end end;

invariant "released handle is absent"
  forall l: line_t do
    handle_state[handle_of(l)] = FREE
    -> (!present(l)
        & !writeback_conflict(l)
        & !(staging.full & staging.line = l)
        & forall m: mshr_t do (mshr[m].busy & mshr[m].line = l) -> mshr[m].drop end)
  end;

liveness "all traffic drains"
  !CHECK_PROGRESS
  | read_count = 0 & !pb_read.busy & !fill_buffer.full
  & !victim_buffer.full & !staging.full & !pb_write.full
  & (forall m: mshr_t do !mshr[m].busy end)
  & (forall e: engine_t do !release[e].active end);
