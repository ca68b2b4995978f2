-- Write data buffer entry protocol

const
  WAYS: 2;
  LINES: 3;
  MERGE_TRIES: 3;
  RESETS: 1;
  MERGE_QUEUE: WAYS + 1;

type
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  half_t: 0..1;
  bytes_t: array [half_t] of boolean;
  state_t: enum { FREE, OPEN, QUEUED, ISSUE, MERGE_WAIT, DRAIN, RETIRE };
  queue_index_t: 0..MERGE_QUEUE - 1;
  queue_count_t: 0..MERGE_QUEUE;

  entry_t: record
    state: state_t;
    line: line_t;
    mask: bytes_t;
    data: bytes_t;
    notice: boolean;
    tries: 0..MERGE_TRIES - 1;
  end;

  beat_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    data: boolean;
  end;

  -- Answer and forward travel as one message, with the bytes taken at the cut
  lookup_phase_t: enum { LOOKUP_IDLE, LOOKUP_ANSWER, LOOKUP_RETRY, LOOKUP_READ };
  lookup_t: record
    phase: lookup_phase_t;
    line: line_t;
    hit: boolean;
    retry: boolean;
    mask: bytes_t;
    data: bytes_t;
    expect: bytes_t;
  end;

var
  -- block
  entry: array [way_t] of entry_t;
  waiting: beat_t;
  merge_order: array [queue_index_t] of way_t;
  merge_count: queue_count_t;
  merge_sync: boolean;
  merge_mode: boolean;

  -- scheduler
  lookup: lookup_t;

  -- controller
  pending_merge: array [queue_index_t] of line_t;
  pending_count: queue_count_t;

  -- Byte values are kept relative to the newest value of their byte, so false is newest
  dram: array [line_t] of bytes_t;
  resets_left: 0..RESETS;

-- Helpers

function line_held(l: line_t): boolean;
begin
  for w: way_t do
    if entry[w].state != FREE & entry[w].line = l then
      return true;
    endif;
  end;
  return false;
end;

function line_open(l: line_t): boolean;
begin
  for w: way_t do
    if entry[w].state != FREE & entry[w].line = l then
      return entry[w].state = OPEN | entry[w].state = QUEUED;
    endif;
  end;
  return false;
end;

function way_free(): boolean;
begin
  for w: way_t do
    if entry[w].state = FREE then
      return true;
    endif;
  end;
  return false;
end;

function full(m: bytes_t): boolean;
begin
  return m[0] & m[1];
end;

procedure clear_entry(w: way_t);
begin
  entry[w].state := FREE;
  undefine entry[w].line;
  undefine entry[w].mask;
  undefine entry[w].data;
  undefine entry[w].notice;
  undefine entry[w].tries;
end;

procedure clear_waiting();
begin
  waiting.valid := false;
  undefine waiting.line;
  undefine waiting.half;
  undefine waiting.data;
end;

procedure clear_lookup();
begin
  lookup.phase := LOOKUP_IDLE;
  undefine lookup.line;
  undefine lookup.hit;
  undefine lookup.retry;
  undefine lookup.mask;
  undefine lookup.data;
  undefine lookup.expect;
end;

procedure retry_lookup();
begin
  lookup.phase := LOOKUP_RETRY;
  undefine lookup.hit;
  undefine lookup.retry;
  undefine lookup.mask;
  undefine lookup.data;
  undefine lookup.expect;
end;

-- Flip every copy of one byte, for a new value or a new reference after reset
procedure flip_byte(l: line_t; h: half_t);
begin
  dram[l][h] := !dram[l][h];
  for w: way_t do
    if entry[w].state != FREE & entry[w].line = l & entry[w].mask[h] then
      entry[w].data[h] := !entry[w].data[h];
    endif;
  end;
  if waiting.valid & waiting.line = l & waiting.half = h then
    waiting.data := !waiting.data;
  endif;
  if (lookup.phase = LOOKUP_ANSWER | lookup.phase = LOOKUP_READ) & lookup.line = l & lookup.hit then
    lookup.expect[h] := !lookup.expect[h];
    if lookup.mask[h] then
      lookup.data[h] := !lookup.data[h];
    endif;
  endif;
end;

procedure merge_beat(w: way_t; h: half_t);
begin
  entry[w].mask[h] := true;
  entry[w].data[h] := false;
end;

procedure allocate(w: way_t; l: line_t; h: half_t);
begin
  entry[w].state := OPEN;
  entry[w].line := l;
  entry[w].mask[h] := true;
  entry[w].mask[1 - h] := false;
  entry[w].data[h] := false;
end;

-- Cut a lookup, answer it and take the forward bytes in one step
procedure take_lookup(l: line_t);
begin
  lookup.phase := LOOKUP_ANSWER;
  lookup.line := l;
  lookup.hit := false;
  lookup.retry := false;
  if waiting.valid & waiting.line = l then
    lookup.retry := true;
  else
    for w: way_t do
      if entry[w].state != FREE & entry[w].line = l then
        lookup.hit := true;
        lookup.mask := entry[w].mask;
        lookup.data := entry[w].data;
      endif;
    end;
    if lookup.hit then
      for h: half_t do
        lookup.expect[h] := false;
      end;
    else
      for h: half_t do
        assert !dram[l][h] "lookup misses while newer bytes are buffered";
      end;
    endif;
  endif;
end;

-- Merge the forward over DRAM and compare with the line as of the cut
procedure check_read();
begin
  for h: half_t do
    if lookup.mask[h] then
      assert lookup.data[h] = lookup.expect[h] "forward carries a byte that is not the newest at the cut";
    else
      assert dram[lookup.line][h] = lookup.expect[h] "read returns a mix of old and new bytes";
    endif;
  end;
end;

-- Start

ruleset mode: boolean; resets: 0..RESETS do
  startstate "idle"
  begin
    for w: way_t do
      clear_entry(w);
    end;
    clear_waiting();
    undefine merge_order;
    merge_count := 0;
    merge_sync := false;
    merge_mode := mode;
    clear_lookup();
    undefine pending_merge;
    pending_count := 0;
    for l: line_t do
      for h: half_t do
        dram[l][h] := false;
      end;
    end;
    resets_left := resets;
  end;
end;

-- Front end

-- Every beat changes its byte, so a lost or stale copy always differs from the newest.
ruleset l: line_t; h: half_t do
  rule "fe beat merges"
    !waiting.valid & !merge_sync & line_open(l)
  ==>
  begin
    flip_byte(l, h);
    for w: way_t do
      if entry[w].state != FREE & entry[w].line = l then
        merge_beat(w, h);
      endif;
    end;
  end;

  rule "fe beat waits"
    !waiting.valid & !merge_sync & !line_open(l) & (line_held(l) | !way_free())
  ==>
  begin
    flip_byte(l, h);
    waiting.valid := true;
    waiting.line := l;
    waiting.half := h;
    waiting.data := false;
  end;

  ruleset w: way_t do
    rule "fe beat allocates"
      !waiting.valid & !merge_sync & !line_held(l) & entry[w].state = FREE
    ==>
    begin
      flip_byte(l, h);
      allocate(w, l, h);
    end;
  end;
end;

-- A waiting beat can only allocate, because no other beat of its line is accepted meanwhile.
ruleset w: way_t do
  rule "waiting beat allocates"
    waiting.valid & entry[w].state = FREE & !line_held(waiting.line)
  ==>
  begin
    allocate(w, waiting.line, waiting.half);
    entry[w].data[waiting.half] := waiting.data;
    clear_waiting();
  end;
end;

-- Scheduler lookups

ruleset l: line_t do
  rule "sch lookup"
    lookup.phase = LOOKUP_IDLE
  ==>
  begin
    take_lookup(l);
  end;
end;

rule "sch lookup again"
  lookup.phase = LOOKUP_RETRY
==>
begin
  take_lookup(lookup.line);
end;

rule "sch takes answer"
  lookup.phase = LOOKUP_ANSWER
==>
begin
  if lookup.retry then
    retry_lookup();
  elsif !lookup.hit then
    clear_lookup();
  elsif full(lookup.mask) then
    check_read();
    clear_lookup();
  else
    lookup.phase := LOOKUP_READ;
  endif;
end;

rule "sch reads dram"
  lookup.phase = LOOKUP_READ
==>
begin
  check_read();
  clear_lookup();
end;

-- Grants

ruleset w: way_t do
  rule "sch grant"
    entry[w].state = OPEN
  ==>
  begin
    entry[w].state := QUEUED;
  end;
end;

rule "sch grant dropped"
  !exists w: way_t do entry[w].state = OPEN endexists
==>
begin
  cover "grant dropped" true;
end;

-- Drain sequencer

ruleset w: way_t do
  rule "drain closes"
    entry[w].state = QUEUED
  ==>
  begin
    entry[w].state := ISSUE;
  end;

  rule "drain samples mask"
    entry[w].state = ISSUE
  ==>
  begin
    entry[w].notice := true;
    if full(entry[w].mask) | !merge_mode then
      entry[w].state := DRAIN;
    else
      entry[w].state := MERGE_WAIT;
      entry[w].tries := 0;
    endif;
  end;

  -- A scheduler that holds a lookup or its DRAM read for the line takes no write notice for it.
  rule "sch takes write notice"
    entry[w].state = DRAIN & entry[w].notice &
    !(lookup.phase != LOOKUP_IDLE & lookup.phase != LOOKUP_RETRY & lookup.line = entry[w].line)
  ==>
  begin
    entry[w].notice := false;
  end;

  rule "write data phase"
    entry[w].state = DRAIN & !entry[w].notice
  ==>
  begin
    for h: half_t do
      if entry[w].mask[h] then
        dram[entry[w].line][h] := entry[w].data[h];
      endif;
    end;
    entry[w].state := RETIRE;
    undefine entry[w].notice;
  end;

  rule "retire ends"
    entry[w].state = RETIRE
  ==>
  begin
    clear_entry(w);
  end;

  rule "sch takes merge notice"
    entry[w].state = MERGE_WAIT & entry[w].notice
  ==>
  begin
    assert merge_count < MERGE_QUEUE & pending_count < MERGE_QUEUE "merge queue overflow";
    entry[w].notice := false;
    merge_order[merge_count] := w;
    merge_count := merge_count + 1;
    pending_merge[pending_count] := entry[w].line;
    pending_count := pending_count + 1;
  end;

  -- Time out without a second notice, because returns carry no identifier.
  rule "merge timeout"
    entry[w].state = MERGE_WAIT & !entry[w].notice
  ==>
  begin
    cover "merge timeout" true;
  end;
end;

-- Merge returns, in notice order, four beats as one message

ruleset bad: boolean do
  rule "merge return"
    pending_count > 0 & (!bad | merge_mode)
  ==>
  var
    l: line_t;
    w: way_t;
  begin
    l := pending_merge[0];
    for i: queue_index_t do
      if i < pending_count - 1 then
        pending_merge[i] := pending_merge[i + 1];
      endif;
    end;
    pending_count := pending_count - 1;
    undefine pending_merge[pending_count];

    -- discard returns of merge reads issued before the reset
    if merge_sync then
      cover "stale merge return after reset" true;
    else
      if merge_count = 0 then
        error "merge return with no merge read outstanding";
      endif;
      w := merge_order[0];
      if entry[w].state != MERGE_WAIT | entry[w].notice then
        error "merge return for an entry that is not waiting";
      endif;
      if l != entry[w].line then
        error "merge return fills a line with another line's data";
      endif;
      for i: queue_index_t do
        if i < merge_count - 1 then
          merge_order[i] := merge_order[i + 1];
        endif;
      end;
      merge_count := merge_count - 1;
      undefine merge_order[merge_count];

      if bad & entry[w].tries < MERGE_TRIES - 1 then
        entry[w].tries := entry[w].tries + 1;
        entry[w].notice := true;
      else
        cover "line written after three bad returns" bad;
        for h: half_t do
          if !entry[w].mask[h] then
            entry[w].data[h] := dram[l][h];
            entry[w].mask[h] := true;
          endif;
        end;
        entry[w].state := DRAIN;
        entry[w].notice := true;
        undefine entry[w].tries;
      endif;
    endif;
  end;
end;

-- Reset of the core domains alone

-- The block forgets every line and the answer in flight, and the controller keeps its merge
-- reads. No reset is taken while a write notice waits for its data phase, because the
-- block cannot supply that data after a reset.
rule "rst_n pulse"
  resets_left > 0 &
  !exists w: way_t do entry[w].state = DRAIN & !entry[w].notice endexists
==>
begin
  resets_left := resets_left - 1;
  for w: way_t do
    clear_entry(w);
  end;
  clear_waiting();
  undefine merge_order;
  merge_count := 0;
  merge_sync := true;
  if lookup.phase = LOOKUP_ANSWER then
    retry_lookup();
  endif;
  for l: line_t do
    for h: half_t do
      if dram[l][h] then
        flip_byte(l, h);
      endif;
    end;
  end;
end;

rule "sch_merge_pend seen low"
  merge_sync & pending_count = 0
==>
begin
  merge_sync := false;
end;

-- Ownership

invariant "one entry per line"
  forall w: way_t do
    forall v: way_t do
      w = v | entry[w].state = FREE | entry[v].state = FREE | entry[w].line != entry[v].line
    end
  end;

-- Data

invariant "buffered line holds the newest bytes"
  forall w: way_t do
    entry[w].state = FREE |
    forall h: half_t do
      (waiting.valid & waiting.line = entry[w].line & waiting.half = h) |
      (entry[w].mask[h] -> !entry[w].data[h]) &
      (!entry[w].mask[h] -> !dram[entry[w].line][h])
    end
  end;

invariant "idle line is in DRAM"
  forall l: line_t do
    line_held(l) | (waiting.valid & waiting.line = l) | (!dram[l][0] & !dram[l][1])
  end;

-- Progress

liveness "buffer drains and every lookup is answered"
  resets_left = 0 & !merge_sync &
  (forall w: way_t do entry[w].state = FREE end) &
  !waiting.valid & lookup.phase = LOOKUP_IDLE & pending_count = 0;

-- Reachable cases

cover "beat waits behind a closed entry"
  waiting.valid & line_held(waiting.line);

cover "beat waits for a full set"
  waiting.valid & !line_held(waiting.line) & !way_free();

cover "lookup retried"
  lookup.phase = LOOKUP_RETRY;

cover "partial hit waits for its DRAM read"
  lookup.phase = LOOKUP_READ & line_held(lookup.line);
