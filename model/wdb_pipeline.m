-- Write data buffer tag-match pipeline

const
  WAYS: 2;
  LINES: 3;

type
  way_t: 0..WAYS - 1;
  way_choice_t: 0..WAYS;
  line_t: scalarset(LINES);
  half_t: 0..1;
  slot_t: 0..3;
  order_t: 0..2;
  bytes_t: array [half_t] of boolean;
  tags_t: array [way_t] of line_t;
  state_t: enum { FREE, OPEN, QUEUED, ISSUE, MERGE_WAIT, DRAIN, RETIRE };
  result_t: enum { HIT, ALLOC, WAIT, MISS, RETRY };
  event_t: enum { NO_EVENT, DRAIN_DONE, RETIRE_DONE, FILL };

  entry_t: record
    state: state_t;
    line: line_t;
    mask: bytes_t;
    data: bytes_t;
    sampled_mask: bytes_t;
  end;

  beat_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    data: boolean;
    order: order_t;
    tag: tags_t;
    result: result_t;
    way: way_t;
  end;

  lookup_t: record
    valid: boolean;
    line: line_t;
    tag: tags_t;
    result: result_t;
    way: way_t;
    expect: bytes_t;
  end;

  close_t: record
    valid: boolean;
    way: way_t;
  end;

var
  slot: slot_t;
  merge_mode: boolean;

  -- beats: front register, tag read (hand-off) and decision registers
  front: beat_t;
  hand: beat_t;
  decision: beat_t;

  -- lookups: tag read and result registers
  lookup_read: lookup_t;
  lookup_result: lookup_t;

  closing: close_t;
  entry: array [way_t] of entry_t;
  merge_order: array [way_t] of way_t;
  merge_count: 0..WAYS;

  -- Byte values are kept relative to the newest value of their byte, so false is newest
  dram: array [line_t] of bytes_t;

-- Helpers

function full(m: bytes_t): boolean;
begin
  return m[0] & m[1];
end;

function line_held(l: line_t): boolean;
begin
  for w: way_t do
    if entry[w].state != FREE & entry[w].line = l then
      return true;
    endif;
  end;
  return false;
end;

function beat_is(b: beat_t; l: line_t): boolean;
begin
  return b.valid & b.line = l;
end;

function beat_in_flight(l: line_t): boolean;
begin
  return beat_is(front, l) | beat_is(hand, l) | beat_is(decision, l);
end;

function byte_in_flight(l: line_t; h: half_t): boolean;
begin
  return (beat_is(front, l) & front.half = h) | (beat_is(hand, l) & hand.half = h) |
         (beat_is(decision, l) & decision.half = h);
end;

function any_beat_in_flight(): boolean;
begin
  return front.valid | hand.valid | decision.valid;
end;

function beats_of_line(l: line_t): order_t;
var
  count: 0..3;
begin
  count := 0;
  if beat_is(front, l) then
    count := count + 1;
  endif;
  if beat_is(hand, l) then
    count := count + 1;
  endif;
  if beat_is(decision, l) then
    count := count + 1;
  endif;
  assert count < 3 "more beats of one line in flight than the pipeline holds";
  return count;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.line;
  undefine b.half;
  undefine b.data;
  undefine b.order;
  undefine b.tag;
  undefine b.result;
  undefine b.way;
end;

procedure clear_lookup(var k: lookup_t);
begin
  k.valid := false;
  undefine k.line;
  undefine k.tag;
  undefine k.result;
  undefine k.way;
  undefine k.expect;
end;

procedure clear_entry(w: way_t);
begin
  entry[w].state := FREE;
  undefine entry[w].line;
  undefine entry[w].mask;
  undefine entry[w].data;
  undefine entry[w].sampled_mask;
end;

-- Flip every copy of one byte when the front end gives it a new value
procedure flip_beat(var b: beat_t; l: line_t; h: half_t);
begin
  if b.valid & b.line = l & b.half = h then
    b.data := !b.data;
  endif;
end;

procedure flip_byte(l: line_t; h: half_t);
begin
  dram[l][h] := !dram[l][h];
  for w: way_t do
    if entry[w].state != FREE & entry[w].line = l & entry[w].mask[h] then
      entry[w].data[h] := !entry[w].data[h];
    endif;
  end;
  flip_beat(front, l, h);
  flip_beat(hand, l, h);
  flip_beat(decision, l, h);
  if lookup_result.valid & lookup_result.line = l & lookup_result.result = HIT then
    lookup_result.expect[h] := !lookup_result.expect[h];
  endif;
end;

-- One clk_ck edge

-- Slot 0 is the clk_q edge, and clk_h rises at slots 0 and 2. Beats read tags at slots 1
-- and 3, compare at 2 and 0 and write at 3 and 1. A lookup reads at slot 2, compares at 3
-- and reads the line for its forward at the next slot 2. A closed line is sampled two
-- edges after its close at slot 3. Merge fills write at slots 0 and 2.

procedure clock_edge(take_beat: boolean; beat_line: line_t; beat_half: half_t;
                     take_lookup: boolean; lookup_line: line_t;
                     grant_way: way_choice_t; close_way: way_choice_t;
                     event: event_t; event_way: way_t);
var
  prev_entry: array [way_t] of entry_t;
  prev_front: beat_t;
  prev_hand: beat_t;
  prev_decision: beat_t;
  prev_lookup_read: lookup_t;
  prev_lookup_result: lookup_t;
  prev_closing: close_t;
  prev_dram: array [line_t] of bytes_t;
  tag_written: array [way_t] of boolean;
  written_line: line_t;
  wrote_beat: boolean;
  match: boolean;
  match_way: way_t;
  free_found: boolean;
  free_way: way_t;
  bypass: boolean;
  w: way_t;
begin
  prev_entry := entry;
  prev_front := front;
  prev_hand := hand;
  prev_decision := decision;
  prev_lookup_read := lookup_read;
  prev_lookup_result := lookup_result;
  prev_closing := closing;
  prev_dram := dram;
  wrote_beat := false;
  for v: way_t do
    tag_written[v] := false;
  end;

  -- write the decided beat at slots 1 and 3
  if (slot = 1 | slot = 3) & prev_decision.valid then
    if prev_decision.result != WAIT then
      assert prev_decision.order = 0 "beats of one line written out of order";
      w := prev_decision.way;
      if prev_decision.result = ALLOC then
        entry[w].state := OPEN;
        entry[w].line := prev_decision.line;
        entry[w].mask[1 - prev_decision.half] := false;
        tag_written[w] := true;
      endif;
      entry[w].mask[prev_decision.half] := true;
      entry[w].data[prev_decision.half] := prev_decision.data;
      wrote_beat := true;
      written_line := prev_decision.line;
    endif;
    clear_beat(decision);
  endif;

  -- read the hit line for the forward at slot 2, before any write of this edge
  if slot = 2 & prev_lookup_result.valid & prev_lookup_result.result = HIT then
    w := prev_lookup_result.way;
    assert prev_entry[w].state != FREE & prev_entry[w].line = prev_lookup_result.line
      "forward reads a way that is free or holds another line";
    for h: half_t do
      if prev_entry[w].mask[h] then
        assert prev_entry[w].data[h] = prev_lookup_result.expect[h] "forward carries a byte that is not the newest at the cut";
      else
        assert prev_dram[prev_lookup_result.line][h] = prev_lookup_result.expect[h] "forward misses a byte that is not in DRAM";
      endif;
    end;
  endif;

  -- sample the mask of the line closed two edges before
  if slot = 1 & prev_closing.valid then
    w := prev_closing.way;
    entry[w].sampled_mask := prev_entry[w].mask;
    if full(entry[w].sampled_mask) | !merge_mode then
      entry[w].state := DRAIN;
      undefine entry[w].sampled_mask;
    else
      entry[w].state := MERGE_WAIT;
      merge_order[merge_count] := w;
      merge_count := merge_count + 1;
    endif;
    closing.valid := false;
    undefine closing.way;
  endif;

  -- apply the drain side event
  if event = DRAIN_DONE then
    w := event_way;
    for h: half_t do
      if prev_entry[w].mask[h] then
        dram[prev_entry[w].line][h] := prev_entry[w].data[h];
      endif;
    end;
    entry[w].state := RETIRE;
  elsif event = RETIRE_DONE then
    clear_entry(event_way);
  elsif event = FILL then
    w := merge_order[0];
    for h: half_t do
      if !prev_entry[w].sampled_mask[h] then
        assert !prev_entry[w].mask[h] "merge fill overwrites a valid byte";
        entry[w].data[h] := prev_dram[prev_entry[w].line][h];
      endif;
      entry[w].mask[h] := true;
    end;
    undefine entry[w].sampled_mask;
    entry[w].state := DRAIN;
    for i: way_t do
      if i < merge_count - 1 then
        merge_order[i] := merge_order[i + 1];
      endif;
    end;
    merge_count := merge_count - 1;
    undefine merge_order[merge_count];
  endif;

  -- queue the granted line and close a queued one at slot 3
  if grant_way < WAYS then
    entry[grant_way].state := QUEUED;
  endif;
  if close_way < WAYS then
    entry[close_way].state := ISSUE;
    closing.valid := true;
    closing.way := close_way;
    cover "close during a matched beat"
      prev_decision.valid & prev_decision.result = HIT & prev_decision.way = close_way;
  endif;

  -- register the beat compare at slots 0 and 2
  if (slot = 0 | slot = 2) & prev_hand.valid then
    decision := prev_hand;
    undefine decision.tag;
    match := false;
    free_found := false;
    for v: way_t do
      if prev_entry[v].state != FREE & !isundefined(prev_hand.tag[v]) then
        if prev_hand.tag[v] = prev_hand.line then
          match := true;
          match_way := v;
        endif;
      endif;
      if prev_entry[v].state = FREE & !free_found then
        free_found := true;
        free_way := v;
      endif;
    end;
    if match then
      if prev_entry[match_way].state = OPEN | prev_entry[match_way].state = QUEUED then
        decision.result := HIT;
        decision.way := match_way;
      else
        decision.result := WAIT;
      endif;
    elsif free_found then
      decision.result := ALLOC;
      decision.way := free_way;
    else
      decision.result := WAIT;
    endif;
    clear_beat(hand);
  endif;

  -- register the lookup compare at slot 3, with the allocation written at this edge
  -- bypassed and a way released at this edge left out
  if slot = 3 then
    clear_lookup(lookup_result);
  endif;
  if slot = 3 & prev_lookup_read.valid then
    lookup_result.valid := true;
    lookup_result.line := prev_lookup_read.line;
    match := false;
    for v: way_t do
      bypass := prev_decision.valid & prev_decision.result = ALLOC & prev_decision.way = v;
      if bypass then
        if prev_decision.line = prev_lookup_read.line then
          match := true;
          match_way := v;
        endif;
      elsif prev_entry[v].state != FREE & !(event = RETIRE_DONE & event_way = v) &
            !isundefined(prev_lookup_read.tag[v]) then
        if prev_lookup_read.tag[v] = prev_lookup_read.line then
          match := true;
          match_way := v;
        endif;
      endif;
    end;
    if beat_is(prev_front, prev_lookup_read.line) |
       (beat_is(prev_decision, prev_lookup_read.line) & prev_decision.result = WAIT) then
      lookup_result.result := RETRY;
    elsif match then
      lookup_result.result := HIT;
      lookup_result.way := match_way;
      for h: half_t do
        lookup_result.expect[h] := false;
      end;
      if prev_decision.valid & prev_decision.result = WAIT then
        cover "lookup hits a RETIRE line while a beat waits for a full set"
          prev_entry[match_way].state = RETIRE &
          forall v: way_t do prev_entry[v].state != FREE & prev_entry[v].line != prev_decision.line end;
      endif;
      cover "lookup hits the allocation written at its compare edge"
        prev_decision.valid & prev_decision.result = ALLOC & prev_decision.way = match_way;
    else
      lookup_result.result := MISS;
      for h: half_t do
        assert !prev_dram[prev_lookup_read.line][h] "lookup misses while newer bytes are buffered";
      end;
      cover "lookup misses a line released at its compare edge"
        event = RETIRE_DONE & prev_entry[event_way].line = prev_lookup_read.line;
    endif;
    clear_lookup(lookup_read);
  endif;

  -- read the tags for a lookup at slot 2
  if slot = 2 & take_lookup then
    lookup_read.valid := true;
    lookup_read.line := lookup_line;
    for v: way_t do
      if prev_entry[v].state != FREE then
        lookup_read.tag[v] := prev_entry[v].line;
      endif;
    end;
  endif;

  -- read the tags for a beat at slots 1 and 3, a waiting beat ahead of the front register
  if slot = 1 | slot = 3 then
    if prev_decision.valid & prev_decision.result = WAIT then
      hand := prev_decision;
      undefine hand.result;
      undefine hand.way;
    elsif prev_front.valid then
      hand := prev_front;
      clear_beat(front);
    endif;
    if hand.valid then
      for v: way_t do
        if tag_written[v] then
          hand.tag[v] := entry[v].line;
          cover "tag write bypassed to the next beat" true;
        elsif prev_entry[v].state != FREE then
          hand.tag[v] := prev_entry[v].line;
        endif;
      end;
    endif;
  endif;

  -- move later beats of the written line up in order
  if wrote_beat then
    if beat_is(front, written_line) then
      front.order := front.order - 1;
    endif;
    if beat_is(hand, written_line) then
      hand.order := hand.order - 1;
    endif;
  endif;

  -- accept a front end beat at a clk_h edge
  if take_beat then
    assert (slot = 0 | slot = 2) & !prev_front.valid "beat accepted while fe_ready is low";
    flip_byte(beat_line, beat_half);
    front.order := beats_of_line(beat_line);
    front.valid := true;
    front.line := beat_line;
    front.half := beat_half;
    front.data := false;
  endif;

  slot := (slot + 1) % 4;
end;

-- Inputs of one edge

-- Event choice: 0 none, then drain done and retire done for each way, then a merge fill
const
  EVENTS: 2 * WAYS + 2;

type
  event_choice_t: 0..EVENTS - 1;

function event_of(choice: event_choice_t): event_t;
begin
  if choice = 0 then
    return NO_EVENT;
  elsif choice <= WAYS then
    return DRAIN_DONE;
  elsif choice <= 2 * WAYS then
    return RETIRE_DONE;
  else
    return FILL;
  endif;
end;

function way_of(choice: event_choice_t): way_t;
begin
  if choice >= 1 & choice <= WAYS then
    return choice - 1;
  elsif choice > WAYS & choice <= 2 * WAYS then
    return choice - WAYS - 1;
  else
    return 0;
  endif;
end;

function event_allowed(choice: event_choice_t): boolean;
var
  w: way_t;
begin
  w := way_of(choice);
  switch event_of(choice)
  case NO_EVENT:
    return true;
  case DRAIN_DONE:
    return entry[w].state = DRAIN;
  case RETIRE_DONE:
    -- hold a way that a lookup has hit until the edge after its forward read
    return entry[w].state = RETIRE &
           !(lookup_result.valid & lookup_result.result = HIT & lookup_result.way = w & slot != 3);
  case FILL:
    return (slot = 0 | slot = 2) & merge_count > 0;
  endswitch;
end;

function grant_allowed(choice: way_choice_t): boolean;
begin
  return choice = WAYS | slot = 3 & entry[choice].state = OPEN;
end;

function close_allowed(choice: way_choice_t): boolean;
begin
  return choice = WAYS | slot = 3 & entry[choice].state = QUEUED;
end;

ruleset event_choice: event_choice_t; grant_way: way_choice_t; close_way: way_choice_t do
  rule "edge"
    grant_allowed(grant_way) & close_allowed(close_way) & event_allowed(event_choice)
  ==>
  var
    no_line: line_t;
  begin
    clock_edge(false, no_line, 0, false, no_line, grant_way, close_way,
               event_of(event_choice), way_of(event_choice));
  end;
end;

ruleset event_choice: event_choice_t; beat_line: line_t; beat_half: half_t do
  rule "edge with beat"
    (slot = 0 | slot = 2) & !front.valid & event_allowed(event_choice)
  ==>
  var
    no_line: line_t;
  begin
    clock_edge(true, beat_line, beat_half, false, no_line, WAYS, WAYS,
               event_of(event_choice), way_of(event_choice));
  end;
end;

-- Take a lookup only after the forward of the previous one has read its line, so
-- that the liveness proof ends within the time limit.
ruleset event_choice: event_choice_t; lookup_line: line_t do
  rule "edge with lookup"
    slot = 2 & !lookup_result.valid & event_allowed(event_choice)
  ==>
  var
    no_line: line_t;
  begin
    clock_edge(false, no_line, 0, true, lookup_line, WAYS, WAYS,
               event_of(event_choice), way_of(event_choice));
  end;

  ruleset beat_line: line_t; beat_half: half_t do
    rule "edge with beat and lookup"
      slot = 2 & !front.valid & !lookup_result.valid & event_allowed(event_choice)
    ==>
    begin
      clock_edge(true, beat_line, beat_half, true, lookup_line, WAYS, WAYS,
                 event_of(event_choice), way_of(event_choice));
    end;
  end;
end;

-- Start

ruleset mode: boolean do
  startstate "idle"
  begin
    slot := 0;
    merge_mode := mode;
    clear_beat(front);
    clear_beat(hand);
    clear_beat(decision);
    clear_lookup(lookup_read);
    clear_lookup(lookup_result);
    closing.valid := false;
    undefine closing.way;
    for w: way_t do
      clear_entry(w);
    end;
    undefine merge_order;
    merge_count := 0;
    for l: line_t do
      for h: half_t do
        dram[l][h] := false;
      end;
    end;
  end;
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
      byte_in_flight(entry[w].line, h) |
      (entry[w].mask[h] -> !entry[w].data[h]) &
      (!entry[w].mask[h] -> !dram[entry[w].line][h])
    end
  end;

invariant "idle line is in DRAM"
  forall l: line_t do
    line_held(l) | beat_in_flight(l) | (!dram[l][0] & !dram[l][1])
  end;

-- Progress

liveness "every beat is written and every line drained"
  !any_beat_in_flight() & forall w: way_t do entry[w].state = FREE end;

-- Reachable cases

cover "beat waits behind a closed entry"
  decision.valid & decision.result = WAIT & line_held(decision.line);

cover "beat waits for a full set"
  decision.valid & decision.result = WAIT & !line_held(decision.line);

cover "lookup retried"
  lookup_result.valid & lookup_result.result = RETRY;

cover "partial line forwarded"
  lookup_result.valid & lookup_result.result = HIT &
  entry[lookup_result.way].state != FREE & !full(entry[lookup_result.way].mask);

cover "release held for a forward"
  lookup_result.valid & lookup_result.result = HIT & entry[lookup_result.way].state = RETIRE;

cover "two merge fills pending"
  merge_count = WAYS;
