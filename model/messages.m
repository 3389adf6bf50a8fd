const
  SLICES: 2;
  CARRIERS: 1;
  FLOWS: 3;
  QUEUE_PACKETS: 2;
  MAX_PACKET: 2;
  TURN_BUDGET: 3;
  CREDIT_LIMIT: 5;
  MERGE_WORDS: 2;
  PREFETCH_FORWARD: true;
  SEG_GO_EVENT: true;
  BUDGET_CAPPED: true;

  NONE: FLOWS;
  CHANNEL_TURNS: 2 * CARRIERS;
  GO_DEPTH: 4 * CARRIERS;

type
  slice_t: 0..SLICES-1;
  carrier_t: 0..CARRIERS-1;
  flow_t: 0..FLOWS-1;
  link_t: 0..FLOWS;
  allow_t: -MAX_PACKET..2*MAX_PACKET;
  budget_t: 0..TURN_BUDGET;
  credit_t: 0..CREDIT_LIMIT;

  grant_t: record
    flow: flow_t;
    allow: allow_t;
    budget: budget_t;
  end;

  grant_channel: record
    count: 0..CHANNEL_TURNS;
    entry: array [0..CHANNEL_TURNS-1] of grant_t;
  end;

  go_change: record
    carrier: carrier_t;
    level: boolean;
  end;

  go_channel: record
    count: 0..GO_DEPTH;
    entry: array [0..GO_DEPTH-1] of go_change;
  end;

  event_channel: record
    count: 0..FLOWS;
    entry: array [0..FLOWS-1] of flow_t;
  end;

  turn_end_t: record
    carrier: carrier_t;
    flow: flow_t;
    segments: budget_t;
    deficit: allow_t;
    empty: boolean;
    budget_end: boolean;
  end;

  end_channel: record
    count: 0..CHANNEL_TURNS;
    entry: array [0..CHANNEL_TURNS-1] of turn_end_t;
  end;

  -- turn end fields are defined only on the last word of a turn
  word_t: record
    carrier: carrier_t;
    flow: flow_t;
    data: boolean;
    pkt_last: boolean;
    turn_last: boolean;
    segments: budget_t;
    deficit: allow_t;
    empty: boolean;
    budget_end: boolean;
  end;

  merge_buffer: record
    count: 0..MERGE_WORDS;
    entry: array [0..MERGE_WORDS-1] of word_t;
  end;

  slice_turn: record
    flow: flow_t;
    allow: allow_t;
    budget: budget_t;
    segments: budget_t;
    left: 0..MAX_PACKET;
    current: boolean;
  end;

  slice_turns: record
    count: 0..2;
    entry: array [0..1] of slice_turn;
  end;

  -- scheduler's record of a granted turn, in grant order
  outstanding_turn: record
    flow: flow_t;
    budget: budget_t;
    delivered: budget_t;
    merged: boolean;
  end;

  outstanding_turns: record
    count: 0..2;
    entry: array [0..1] of outstanding_turn;
  end;

var
  -- slices
  packets: array [flow_t] of 0..QUEUE_PACKETS;
  listed: array [flow_t] of boolean;
  held_turns: array [slice_t] of array [carrier_t] of slice_turns;
  go_tokens: array [slice_t] of array [carrier_t] of 0..2;
  go_level: array [slice_t] of array [carrier_t] of boolean;
  merge_credit: array [slice_t] of 0..MERGE_WORDS;

  -- boundary channels
  grants: array [slice_t] of grant_channel;
  go: array [slice_t] of go_channel;
  events: array [slice_t] of event_channel;
  buffers: array [slice_t] of merge_buffer;
  turn_ends: end_channel;

  -- scheduler flow memory
  link: array [flow_t] of link_t;
  deficit: array [flow_t] of allow_t;
  carry: array [flow_t] of boolean;
  in_turn: array [flow_t] of boolean;
  held: array [flow_t] of boolean;

  -- class lists, one class queue per carrier
  head: array [carrier_t] of link_t;
  tail: array [carrier_t] of link_t;
  prefetch: array [carrier_t] of link_t;
  prefetch_pending: array [carrier_t] of boolean;

  -- carriers
  turns: array [carrier_t] of outstanding_turns;
  free_credit: array [carrier_t] of credit_t;
  framer: array [carrier_t] of credit_t;

-- flow map
-- flows 0 and 1 are stored in slice 0 and flow 2 in slice 1, and the carrier is the flow modulo CARRIERS.
-- Byte counts are taken equal to segment counts, so flow 1 (short packets, quantum 2) reaches a budget end
-- and flows 0 and 2 (quantum 1) the skip without a grant.

function slice_of(f: flow_t): slice_t;
begin
  if f = 2 then return SLICES-1; endif;
  return 0;
end;

function carrier_of(f: flow_t): carrier_t;
begin
  return f % CARRIERS;
end;

function length_of(f: flow_t): budget_t;
begin
  if f = 1 then return 1; endif;
  return MAX_PACKET;
end;

function quantum_of(f: flow_t): allow_t;
begin
  if f = 1 then return 2; endif;
  return 1;
end;

-- channels

procedure send_grant(s: slice_t; f: flow_t; a: allow_t; b: budget_t);
begin
  assert grants[s].count < CHANNEL_TURNS "grant channel overflow";
  grants[s].entry[grants[s].count].flow := f;
  grants[s].entry[grants[s].count].allow := a;
  grants[s].entry[grants[s].count].budget := b;
  grants[s].count := grants[s].count + 1;
end;

procedure pop_grant(s: slice_t);
begin
  for i: 0..CHANNEL_TURNS-2 do
    if i + 1 < grants[s].count then
      grants[s].entry[i] := grants[s].entry[i+1];
    endif;
  endfor;
  grants[s].count := grants[s].count - 1;
  undefine grants[s].entry[grants[s].count];
end;

procedure send_go(s: slice_t; c: carrier_t; v: boolean);
begin
  assert go[s].count < GO_DEPTH "seg_go channel overflow";
  go[s].entry[go[s].count].carrier := c;
  go[s].entry[go[s].count].level := v;
  go[s].count := go[s].count + 1;
end;

procedure pop_go(s: slice_t);
begin
  for i: 0..GO_DEPTH-2 do
    if i + 1 < go[s].count then
      go[s].entry[i] := go[s].entry[i+1];
    endif;
  endfor;
  go[s].count := go[s].count - 1;
  undefine go[s].entry[go[s].count];
end;

procedure send_event(f: flow_t);
var s: slice_t;
begin
  s := slice_of(f);
  assert events[s].count < FLOWS "activation channel overflow";
  events[s].entry[events[s].count] := f;
  events[s].count := events[s].count + 1;
end;

procedure pop_event(s: slice_t);
begin
  for i: 0..FLOWS-2 do
    if i + 1 < events[s].count then
      events[s].entry[i] := events[s].entry[i+1];
    endif;
  endfor;
  events[s].count := events[s].count - 1;
  undefine events[s].entry[events[s].count];
end;

procedure send_word(s: slice_t; w: word_t);
begin
  assert merge_credit[s] > 0 "merge word sent without credit";
  assert buffers[s].count < MERGE_WORDS "merge buffer overflow";
  merge_credit[s] := merge_credit[s] - 1;
  buffers[s].entry[buffers[s].count] := w;
  buffers[s].count := buffers[s].count + 1;
end;

procedure pop_word(s: slice_t);
begin
  for i: 0..MERGE_WORDS-2 do
    if i + 1 < buffers[s].count then
      buffers[s].entry[i] := buffers[s].entry[i+1];
    endif;
  endfor;
  buffers[s].count := buffers[s].count - 1;
  undefine buffers[s].entry[buffers[s].count];
end;

procedure send_turn_end(e: turn_end_t);
begin
  assert turn_ends.count < CHANNEL_TURNS "turn end channel overflow";
  turn_ends.entry[turn_ends.count] := e;
  turn_ends.count := turn_ends.count + 1;
end;

procedure pop_turn_end();
begin
  for i: 0..CHANNEL_TURNS-2 do
    if i + 1 < turn_ends.count then
      turn_ends.entry[i] := turn_ends.entry[i+1];
    endif;
  endfor;
  turn_ends.count := turn_ends.count - 1;
  undefine turn_ends.entry[turn_ends.count];
end;

-- slice flow queues

function holds_turn(f: flow_t): boolean;
var s: slice_t; c: carrier_t;
begin
  s := slice_of(f);
  c := carrier_of(f);
  for i: 0..1 do
    if i < held_turns[s][c].count then
      if held_turns[s][c].entry[i].flow = f then return true; endif;
    endif;
  endfor;
  return false;
end;

function turn_current(s: slice_t; c: carrier_t): boolean;
begin
  if held_turns[s][c].count = 0 then return false; endif;
  if SEG_GO_EVENT then return held_turns[s][c].entry[0].current; endif;
  return go_level[s][c];
end;

procedure pop_slice_turn(s: slice_t; c: carrier_t);
begin
  if held_turns[s][c].count = 2 then
    held_turns[s][c].entry[0] := held_turns[s][c].entry[1];
  endif;
  held_turns[s][c].count := held_turns[s][c].count - 1;
  undefine held_turns[s][c].entry[held_turns[s][c].count];

  if held_turns[s][c].count > 0 & go_tokens[s][c] > 0 then
    held_turns[s][c].entry[0].current := true;
    go_tokens[s][c] := go_tokens[s][c] - 1;
  endif;
end;

-- class lists

procedure set_head(c: carrier_t; f: link_t);
begin
  head[c] := f;
  if f = NONE then
    tail[c] := NONE;
    undefine prefetch[c];
    prefetch_pending[c] := false;
  else
    prefetch[c] := link[f];
    prefetch_pending[c] := true;
  endif;
end;

procedure write_link(c: carrier_t; f: flow_t; v: link_t);
begin
  link[f] := v;
  if PREFETCH_FORWARD & head[c] = f then
    prefetch[c] := v;
  endif;
end;

procedure append(c: carrier_t; f: flow_t);
begin
  write_link(c, f, NONE);
  if head[c] = NONE then
    set_head(c, f);
    tail[c] := f;
  else
    write_link(c, tail[c], f);
    tail[c] := f;
  endif;
end;

procedure unlink(c: carrier_t; f: flow_t);
var n: link_t;
begin
  if head[c] = f then
    set_head(c, prefetch[c]);
  else
    if prefetch[c] != f then
      error "flow to unlink is neither head nor second of its class queue";
    endif;
    n := link[f];
    write_link(c, head[c], n);
    if tail[c] = f then tail[c] := head[c]; endif;
  endif;
  undefine link[f];
end;

procedure move_to_tail(c: carrier_t; f: flow_t);
begin
  unlink(c, f);
  append(c, f);
end;

function in_list(f: flow_t): boolean;
var n: link_t; c: carrier_t;
begin
  c := carrier_of(f);
  n := head[c];
  for i: 0..FLOWS-1 do
    if n = NONE then return false; endif;
    if n = f then return true; endif;
    n := link[n];
  endfor;
  return false;
end;

function list_well_formed(c: carrier_t): boolean;
var n: link_t; seen: array [flow_t] of boolean;
begin
  for f: flow_t do seen[f] := false; endfor;
  if head[c] = NONE then return tail[c] = NONE; endif;
  n := head[c];
  for i: 0..FLOWS-1 do
    if seen[n] | carrier_of(n) != c then return false; endif;
    seen[n] := true;
    if n = tail[c] then return link[n] = NONE; endif;
    if isundefined(link[n]) then return false; endif;
    if link[n] = NONE then return false; endif;
    n := link[n];
  endfor;
  return false;
end;

-- candidate for a grant: the head, or the second flow while the head is in a turn
function candidate(c: carrier_t): link_t;
begin
  if head[c] = NONE then return NONE; endif;
  if !in_turn[head[c]] then return head[c]; endif;
  if prefetch[c] = NONE then return NONE; endif;
  if !in_turn[prefetch[c]] then return prefetch[c]; endif;
  return NONE;
end;

function allowance(f: flow_t): allow_t;
begin
  if carry[f] then return deficit[f]; endif;
  return deficit[f] + quantum_of(f);
end;

function event_pending(f: flow_t): boolean;
var s: slice_t;
begin
  s := slice_of(f);
  for i: 0..FLOWS-1 do
    if i < events[s].count then
      if events[s].entry[i] = f then return true; endif;
    endif;
  endfor;
  return false;
end;

startstate
begin
  for f: flow_t do
    packets[f] := 0;
    listed[f] := false;
    undefine link[f];
    deficit[f] := 0;
    carry[f] := false;
    in_turn[f] := false;
    held[f] := false;
  endfor;

  for s: slice_t do
    for c: carrier_t do
      held_turns[s][c].count := 0;
      undefine held_turns[s][c].entry;
      go_tokens[s][c] := 0;
      go_level[s][c] := false;
    endfor;
    merge_credit[s] := MERGE_WORDS;
    grants[s].count := 0;
    undefine grants[s].entry;
    go[s].count := 0;
    undefine go[s].entry;
    events[s].count := 0;
    undefine events[s].entry;
    buffers[s].count := 0;
    undefine buffers[s].entry;
  endfor;
  turn_ends.count := 0;
  undefine turn_ends.entry;

  for c: carrier_t do
    head[c] := NONE;
    tail[c] := NONE;
    undefine prefetch[c];
    prefetch_pending[c] := false;
    turns[c].count := 0;
    undefine turns[c].entry;
    free_credit[c] := CREDIT_LIMIT;
    framer[c] := 0;
  endfor;
end;

-- environment: packets linked at their last segment, range deletes, framer credit

ruleset f: flow_t do
  rule "enqueue"
    packets[f] < QUEUE_PACKETS
  ==>
  begin
    packets[f] := packets[f] + 1;
    if !listed[f] then
      listed[f] := true;
      send_event(f);
    endif;
  end;
end;

-- a delete never reaches the packet in service, which is already off the queue
ruleset f: flow_t; k: 1..QUEUE_PACKETS do
  rule "range delete"
    k <= packets[f]
  ==>
  begin
    packets[f] := packets[f] - k;
  end;
end;

ruleset c: carrier_t do
  rule "framer returns credit"
    framer[c] > 0
  ==>
  begin
    framer[c] := framer[c] - 1;
    assert free_credit[c] < CREDIT_LIMIT "credit over the limit";
    free_credit[c] := free_credit[c] + 1;
  end;
end;

-- slice

ruleset s: slice_t do
  rule "slice takes grant"
    grants[s].count > 0
  ==>
  var g: grant_t; c: carrier_t; n: 0..2;
  begin
    g := grants[s].entry[0];
    pop_grant(s);
    c := carrier_of(g.flow);
    if slice_of(g.flow) != s then error "grant for a flow of another slice"; endif;
    if held_turns[s][c].count = 2 then error "third turn for one carrier"; endif;
    if holds_turn(g.flow) then error "second turn for a flow in a turn"; endif;
    if !listed[g.flow] then error "grant for a flow whose listed bit is clear"; endif;
    if g.allow <= 0 then error "grant without a positive allowance"; endif;

    n := held_turns[s][c].count;
    held_turns[s][c].entry[n].flow := g.flow;
    held_turns[s][c].entry[n].allow := g.allow;
    held_turns[s][c].entry[n].budget := g.budget;
    held_turns[s][c].entry[n].segments := 0;
    held_turns[s][c].entry[n].left := 0;
    held_turns[s][c].entry[n].current := false;
    held_turns[s][c].count := n + 1;
    if n = 0 & go_tokens[s][c] > 0 then
      held_turns[s][c].entry[0].current := true;
      go_tokens[s][c] := go_tokens[s][c] - 1;
    endif;
  end;

  rule "slice takes seg_go"
    go[s].count > 0
  ==>
  var c: carrier_t;
  begin
    c := go[s].entry[0].carrier;
    if !SEG_GO_EVENT then
      go_level[s][c] := go[s].entry[0].level;
    elsif held_turns[s][c].count > 0 & !held_turns[s][c].entry[0].current then
      held_turns[s][c].entry[0].current := true;
    else
      if go_tokens[s][c] = 2 then error "seg_go with two turns already current"; endif;
      go_tokens[s][c] := go_tokens[s][c] + 1;
    endif;
    pop_go(s);
  end;
end;

ruleset s: slice_t; c: carrier_t do
  rule "slice sends word"
    turn_current(s, c) & merge_credit[s] > 0
  ==>
  var t: slice_turn; w: word_t; f: flow_t; last: boolean;
  begin
    t := held_turns[s][c].entry[0];
    f := t.flow;
    w.carrier := c;
    w.flow := f;
    last := false;

    -- turn start
    if t.left = 0 then
      if packets[f] = 0 then
        w.data := false;
        undefine w.pkt_last;
        last := true;
      else
        t.left := length_of(f);
        t.allow := t.allow - length_of(f);
        t.budget := t.budget - length_of(f);
        packets[f] := packets[f] - 1;
      endif;
    endif;

    -- data word; the next packet is taken off the queue as the last word of this one leaves
    if t.left > 0 then
      w.data := true;
      t.left := t.left - 1;
      t.segments := t.segments + 1;
      w.pkt_last := t.left = 0;
      if t.left = 0 then
        if packets[f] > 0 & t.allow > 0 & t.budget >= MAX_PACKET then
          t.left := length_of(f);
          t.allow := t.allow - length_of(f);
          t.budget := t.budget - length_of(f);
          packets[f] := packets[f] - 1;
        else
          last := true;
        endif;
      endif;
    endif;

    w.turn_last := last;
    if last then
      w.segments := t.segments;
      w.deficit := t.allow;
      w.empty := packets[f] = 0;
      w.budget_end := packets[f] > 0 & t.allow > 0;
      if w.empty then listed[f] := false; endif;
      send_word(s, w);
      pop_slice_turn(s, c);
    else
      undefine w.segments;
      undefine w.deficit;
      undefine w.empty;
      undefine w.budget_end;
      send_word(s, w);
      held_turns[s][c].entry[0] := t;
    endif;
  end;
end;

-- merge

ruleset s: slice_t do
  rule "merge passes word"
    buffers[s].count > 0
  ==>
  var w: word_t; c: carrier_t; i: 0..2; e: turn_end_t;
  begin
    w := buffers[s].entry[0];
    c := w.carrier;
    i := turns[c].count;
    for j: 0..1 do
      if j < turns[c].count & i = turns[c].count then
        if !turns[c].entry[j].merged then i := j; endif;
      endif;
    endfor;
    if i = turns[c].count then error "merge word with no turn open on its carrier"; endif;
    if slice_of(turns[c].entry[i].flow) != s then error "merge word from a slice whose turn is not current"; endif;
    if turns[c].entry[i].flow != w.flow then error "merge word of another flow than the current turn"; endif;

    pop_word(s);
    merge_credit[s] := merge_credit[s] + 1;

    if w.data then
      if turns[c].entry[i].delivered = turns[c].entry[i].budget then error "segment sent beyond the turn budget"; endif;
      turns[c].entry[i].delivered := turns[c].entry[i].delivered + 1;
      framer[c] := framer[c] + 1;
    endif;

    if w.turn_last then
      if w.data then
        if !w.pkt_last then error "turn ended inside a packet"; endif;
      endif;
      if w.segments != turns[c].entry[i].delivered then error "turn end segment count differs from segments sent"; endif;
      turns[c].entry[i].merged := true;
      e.carrier := c;
      e.flow := w.flow;
      e.segments := w.segments;
      e.deficit := w.deficit;
      e.empty := w.empty;
      e.budget_end := w.budget_end;
      send_turn_end(e);
      if SEG_GO_EVENT then
        if i + 1 < turns[c].count then
          send_go(slice_of(turns[c].entry[i+1].flow), c, true);
        endif;
      elsif i + 1 = turns[c].count then
        send_go(s, c, false);
      elsif slice_of(turns[c].entry[i+1].flow) != s then
        send_go(s, c, false);
        send_go(slice_of(turns[c].entry[i+1].flow), c, true);
      endif;
    endif;
  end;
end;

-- scheduler

ruleset s: slice_t do
  rule "scheduler takes activation"
    events[s].count > 0
  ==>
  var f: flow_t;
  begin
    f := events[s].entry[0];
    pop_event(s);
    if in_turn[f] then
      if held[f] then error "second activation held for one turn"; endif;
      held[f] := true;
    else
      if in_list(f) then error "activation for a flow already in its class queue"; endif;
      deficit[f] := 0;
      carry[f] := false;
      append(carrier_of(f), f);
    endif;
  end;
end;

rule "scheduler takes turn end"
  turn_ends.count > 0 & !prefetch_pending[turn_ends.entry[0].carrier]
==>
var e: turn_end_t; c: carrier_t; f: flow_t;
begin
  e := turn_ends.entry[0];
  c := e.carrier;
  f := e.flow;
  pop_turn_end();
  if turns[c].count = 0 then error "turn end with no turn outstanding"; endif;
  if turns[c].entry[0].flow != f then error "turn end out of grant order"; endif;
  if !turns[c].entry[0].merged then error "turn end before its last word left the merge"; endif;

  free_credit[c] := free_credit[c] + turns[c].entry[0].budget - e.segments;
  if turns[c].count = 2 then turns[c].entry[0] := turns[c].entry[1]; endif;
  turns[c].count := turns[c].count - 1;
  undefine turns[c].entry[turns[c].count];
  in_turn[f] := false;

  if held[f] & !e.empty then error "held activation at a turn end that is not empty"; endif;
  if e.empty then
    deficit[f] := 0;
    carry[f] := false;
    if held[f] then
      held[f] := false;
      move_to_tail(c, f);
    else
      unlink(c, f);
    endif;
  elsif e.budget_end then
    deficit[f] := e.deficit;
    carry[f] := true;
  else
    deficit[f] := e.deficit;
    carry[f] := false;
    move_to_tail(c, f);
  endif;
end;

ruleset c: carrier_t do
  rule "scheduler grants turn"
    turns[c].count < 2 & free_credit[c] >= MAX_PACKET & !prefetch_pending[c]
    & candidate(c) != NONE & allowance(candidate(c)) > 0
  ==>
  var f: flow_t; n: 0..1; first_open: boolean; b: budget_t;
  begin
    f := candidate(c);
    -- the budget is TURN_BUDGET, or the free credit where that is less
    b := TURN_BUDGET;
    if BUDGET_CAPPED & free_credit[c] < TURN_BUDGET then b := free_credit[c]; endif;
    if b > free_credit[c] then error "grant reserves more than the free credit"; endif;
    n := turns[c].count;
    first_open := true;
    for i: 0..1 do
      if i < n then
        if !turns[c].entry[i].merged then first_open := false; endif;
      endif;
    endfor;

    turns[c].entry[n].flow := f;
    turns[c].entry[n].budget := b;
    turns[c].entry[n].delivered := 0;
    turns[c].entry[n].merged := false;
    turns[c].count := n + 1;
    free_credit[c] := free_credit[c] - b;
    in_turn[f] := true;
    send_grant(slice_of(f), f, allowance(f), b);
    if first_open then send_go(slice_of(f), c, true); endif;
  end;

  rule "scheduler skips flow without allowance"
    !prefetch_pending[c] & candidate(c) != NONE & allowance(candidate(c)) <= 0
  ==>
  var f: flow_t;
  begin
    f := candidate(c);
    deficit[f] := deficit[f] + quantum_of(f);
    move_to_tail(c, f);
  end;

  rule "prefetch read returns"
    prefetch_pending[c]
  ==>
  begin
    prefetch_pending[c] := false;
  end;
end;

-- properties

invariant "class queue well formed"
  forall c: carrier_t do list_well_formed(c) end;

invariant "prefetched link matches the flow memory"
  PREFETCH_FORWARD ->
  forall c: carrier_t do head[c] != NONE -> prefetch[c] = link[head[c]] end;

invariant "listed bit set: flow in its class queue or activation on the way"
  forall f: flow_t do listed[f] -> (in_list(f) | event_pending(f)) end;

invariant "flow in a class queue: listed bit set or its empty turn end on the way"
  forall f: flow_t do in_list(f) -> (listed[f] | (in_turn[f] & !holds_turn(f))) end;

invariant "activation on the way: flow not listed or in a turn"
  forall f: flow_t do event_pending(f) -> (!in_list(f) | in_turn[f]) end;

invariant "flow in a turn is in its class queue"
  forall f: flow_t do in_turn[f] -> in_list(f) end;

invariant "held activation only for a flow in a turn"
  forall f: flow_t do held[f] -> (in_turn[f] & listed[f]) end;

invariant "flow with packets is listed"
  forall f: flow_t do packets[f] > 0 -> listed[f] end;

invariant "carrier credit conserved"
  forall c: carrier_t do
    free_credit[c] + framer[c]
    + (turns[c].count >= 1 ? turns[c].entry[0].budget - turns[c].entry[0].delivered : 0)
    + (turns[c].count = 2 ? turns[c].entry[1].budget - turns[c].entry[1].delivered : 0)
    = CREDIT_LIMIT
  end;

invariant "merge credit conserved"
  forall s: slice_t do merge_credit[s] + buffers[s].count = MERGE_WORDS end;

ruleset f: flow_t do
  liveness "flow can be served"
    exists c: carrier_t do
      exists s: slice_t do
        turn_current(s, c) & held_turns[s][c].entry[0].flow = f
      end
    end;
end;

liveness "block can drain"
  forall c: carrier_t do turns[c].count = 0 & head[c] = NONE & free_credit[c] = CREDIT_LIMIT end;
