const
  SEGMENTS: 4;
  FLOWS: 2;
  MAX_PACKET: 2;
  FORWARD_FLOW: true;
  FORWARD_LINK: true;
  FORWARD_FREE: true;
  RANGE_DELETE: true;

type
  pointer_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  flow_t: 0..FLOWS-1;
  length_t: 1..MAX_PACKET;
  index_t: 0..MAX_PACKET-1;
  sequence_t: 0..SEGMENTS;
  wait_t: 0..2;

  flow_entry: record
    head: pointer_t;
    tail: pointer_t;
    count: count_t;
    listed: boolean;
  end;

  link_entry: record
    next: pointer_t;
    last: boolean;
  end;

  -- data word as a tag naming the segment's place in its flow
  data_word: record
    flow: flow_t;
    sequence: sequence_t;
    index: index_t;
  end;

  -- read in flight (wait > 0) or held copy (wait = 0) of one table entry
  flow_copy: record
    addr: flow_t;
    data: flow_entry;
    wait: wait_t;
  end;

  link_copy: record
    addr: pointer_t;
    data: link_entry;
    wait: wait_t;
  end;

  owner_t: enum { FREE, OPEN, QUEUED, SERVICE, DELETING };

  enqueue_state_t: enum { ENQ_IDLE, ENQ_LINK };
  dequeue_state_t: enum { DEQ_IDLE, DEQ_TURN_READ, DEQ_TURN, DEQ_ISSUE, DEQ_SEGMENT };
  delete_state_t: enum { DEL_IDLE, DEL_READ, DEL_FLOW, DEL_ISSUE, DEL_WALK, DEL_WRITE };

var
  -- tables
  flow_table: array [flow_t] of flow_entry;
  link_table: array [pointer_t] of link_entry;
  data_ram: array [pointer_t] of data_word;
  phase: 0..1;

  -- free list, one segment kept in reserve
  free_head: pointer_t;
  free_tail: pointer_t;
  free_count: count_t;
  free_next: link_copy;

  -- enqueue
  enq_state: enqueue_state_t;
  open_valid: boolean;
  open_flow: flow_t;
  open_length: length_t;
  open_written: 0..MAX_PACKET;
  open_first: pointer_t;
  open_last: pointer_t;
  enq_flow: flow_copy;

  -- dequeue
  deq_state: dequeue_state_t;
  turn_flow: flow_t;
  turn_packets: 0..2;
  turn_entry: flow_copy;
  deq_pointer: pointer_t;
  deq_first: pointer_t;
  deq_index: index_t;
  deq_link: link_copy;
  deq_data: data_word;

  -- range delete
  del_state: delete_state_t;
  del_flow: flow_t;
  del_request: count_t;
  del_entry: flow_copy;
  del_pointer: pointer_t;
  del_walked: count_t;
  del_packets: count_t;
  del_link: link_copy;

  -- ports taken in the current cycle, clear between clocks
  flow_read_busy: boolean;
  link_read_busy: boolean;
  data_busy: boolean;
  flow_write_valid: boolean;
  flow_write_addr: flow_t;
  flow_write_data: flow_entry;
  link_write_valid: boolean;
  link_write_addr: pointer_t;
  link_write_data: link_entry;

  -- reference model
  owner: array [pointer_t] of owner_t;
  owner_flow: array [pointer_t] of flow_t;
  enq_sequence: array [flow_t] of sequence_t;
  scheduler_listed: array [flow_t] of boolean;

-- ports and forwarding

procedure write_flow(f: flow_t; e: flow_entry);
begin
  assert !flow_write_valid "flow table write port taken twice";
  flow_write_valid := true;
  flow_write_addr := f;
  flow_write_data := e;
end;

procedure write_link(p: pointer_t; e: link_entry);
begin
  assert !link_write_valid "link table write port taken twice";
  link_write_valid := true;
  link_write_addr := p;
  link_write_data := e;
end;

procedure read_flow(var c: flow_copy; f: flow_t);
begin
  assert !flow_read_busy "flow table read port taken twice";
  flow_read_busy := true;
  c.addr := f;
  c.data := flow_table[f];
  c.wait := 2;
end;

procedure read_link(var c: link_copy; p: pointer_t);
begin
  assert !link_read_busy "link table read port taken twice";
  link_read_busy := true;
  c.addr := p;
  c.data := link_table[p];
  c.wait := 2;
end;

procedure forward_flow(var c: flow_copy; f: flow_t; e: flow_entry);
begin
  if FORWARD_FLOW & c.addr = f then c.data := e; endif;
end;

procedure forward_link(var c: link_copy; p: pointer_t; e: link_entry; enable: boolean);
begin
  if enable & c.addr = p then c.data := e; endif;
end;

procedure age_flow(var c: flow_copy);
begin
  if c.wait > 0 then c.wait := c.wait - 1; endif;
end;

procedure age_link(var c: link_copy);
begin
  if c.wait > 0 then c.wait := c.wait - 1; endif;
end;

-- the SRAM writes land at the end of the cycle, after every read of the cycle has sampled the old contents
procedure commit_writes();
begin
  if flow_write_valid then
    flow_table[flow_write_addr] := flow_write_data;
    if enq_state = ENQ_LINK then
      forward_flow(enq_flow, flow_write_addr, flow_write_data);
    endif;
    if deq_state != DEQ_IDLE & deq_state != DEQ_TURN_READ then
      forward_flow(turn_entry, flow_write_addr, flow_write_data);
    endif;
    if del_state != DEL_IDLE & del_state != DEL_READ then
      forward_flow(del_entry, flow_write_addr, flow_write_data);
    endif;
  endif;

  if link_write_valid then
    link_table[link_write_addr] := link_write_data;
    forward_link(free_next, link_write_addr, link_write_data, FORWARD_FREE);
    if deq_state = DEQ_SEGMENT then
      forward_link(deq_link, link_write_addr, link_write_data, FORWARD_LINK);
    endif;
    if del_state = DEL_WALK | del_state = DEL_WRITE then
      forward_link(del_link, link_write_addr, link_write_data, FORWARD_LINK);
    endif;
  endif;

  flow_read_busy := false;
  link_read_busy := false;
  data_busy := false;
  flow_write_valid := false;
  undefine flow_write_addr;
  undefine flow_write_data;
  link_write_valid := false;
  undefine link_write_addr;
  undefine link_write_data;
end;

-- free list

-- a freed chain is linked behind the old tail
-- Contents that no unit may read (free segments, empty flows) are left undefined, so a read of one is an error.
procedure push_free(first: pointer_t; last: pointer_t; n: count_t; released: owner_t; f: flow_t);
var e: link_entry; k: count_t;
begin
  e.next := first;
  undefine e.last;
  write_link(free_tail, e);
  free_tail := last;
  free_count := free_count + n;

  k := 0;
  for q: pointer_t do
    if owner[q] = released & owner_flow[q] = f then
      owner[q] := FREE;
      undefine owner_flow[q];
      undefine data_ram[q];
      undefine link_table[q].last;
      k := k + 1;
    endif;
  endfor;
  if k != n then error "freed chain differs from the segments read"; endif;
end;

-- packets of a flow are numbered from 0 at its head, so removing packets renumbers the rest
procedure renumber(f: flow_t; n: count_t);
begin
  for q: pointer_t do
    if owner[q] = QUEUED | owner[q] = OPEN then
      if data_ram[q].flow = f then data_ram[q].sequence := data_ram[q].sequence - n; endif;
    endif;
  endfor;
  enq_sequence[f] := enq_sequence[f] - n;
end;

-- enqueue unit

procedure enqueue_step();
var p: pointer_t; e: link_entry; w: data_word; n: flow_entry;
begin
  switch enq_state
  case ENQ_IDLE:
    -- segment write: data, link entry and the next free pointer in one slot
    if open_valid & open_written < open_length & phase = 0 & free_next.wait = 0 then
      assert free_count >= 2 "free list reserve taken";
      p := free_head;
      if owner[p] != FREE then error "allocated segment is not free"; endif;
      owner[p] := OPEN;
      owner_flow[p] := open_flow;
      data_busy := true;
      w.flow := open_flow;
      w.sequence := enq_sequence[open_flow];
      w.index := open_written;
      data_ram[p] := w;

      if open_written + 1 = open_length then
        undefine e.next;
        e.last := true;
      else
        e.next := free_next.data.next;
        e.last := false;
      endif;
      write_link(p, e);

      if open_written = 0 then open_first := p; endif;
      open_last := p;
      open_written := open_written + 1;

      free_head := free_next.data.next;
      free_count := free_count - 1;
      read_link(free_next, free_head);

      if open_written = open_length then
        read_flow(enq_flow, open_flow);
        enq_state := ENQ_LINK;
      endif;
    endif;

  -- link the whole packet to its flow in one step
  case ENQ_LINK:
    if enq_flow.wait = 0 & !flow_write_valid & !link_write_valid then
      n := enq_flow.data;
      if n.count = 0 then
        n.head := open_first;
      else
        e.next := open_first;
        e.last := true;
        write_link(n.tail, e);
      endif;
      n.tail := open_last;
      n.count := n.count + open_length;
      if !n.listed then
        if scheduler_listed[open_flow] then error "activation for a flow that is listed"; endif;
        scheduler_listed[open_flow] := true;
      endif;
      n.listed := true;
      write_flow(open_flow, n);

      for q: pointer_t do
        if owner[q] = OPEN then owner[q] := QUEUED; endif;
      endfor;
      enq_sequence[open_flow] := enq_sequence[open_flow] + 1;
      open_valid := false;
      undefine open_flow;
      undefine open_length;
      open_written := 0;
      undefine open_first;
      undefine open_last;
      undefine enq_flow;
      enq_state := ENQ_IDLE;
    endif;
  endswitch;
end;

-- dequeue unit

procedure end_turn();
begin
  deq_state := DEQ_IDLE;
  undefine turn_flow;
  turn_packets := 0;
  undefine turn_entry;
  undefine deq_pointer;
  undefine deq_first;
  undefine deq_index;
  undefine deq_link;
  undefine deq_data;
end;

-- data and link reads of one segment share a data slot, and the next pointer is back in time for the next slot
procedure try_segment();
begin
  if phase = 0 & !data_busy & !link_read_busy then
    if owner[deq_pointer] != QUEUED | owner_flow[deq_pointer] != turn_flow then
      error "dequeue reads a segment that its flow does not hold";
    endif;
    owner[deq_pointer] := SERVICE;
    data_busy := true;
    deq_data := data_ram[deq_pointer];
    read_link(deq_link, deq_pointer);
    deq_state := DEQ_SEGMENT;
  endif;
end;

procedure issue_segment(p: pointer_t; first: boolean);
begin
  deq_pointer := p;
  if first then
    deq_first := p;
    deq_index := 0;
  else
    deq_index := deq_index + 1;
  endif;
  undefine deq_link;
  undefine deq_data;
  deq_state := DEQ_ISSUE;
  try_segment();
end;

procedure dequeue_step();
var n: flow_entry; segments: count_t; w: data_word;
begin
  switch deq_state
  case DEQ_IDLE:

  case DEQ_TURN_READ:
    if !flow_read_busy then
      read_flow(turn_entry, turn_flow);
      deq_state := DEQ_TURN;
    endif;

  -- turn start: an empty flow ends the turn at once and clears its listed bit
  case DEQ_TURN:
    if turn_entry.wait = 0 then
      if turn_entry.data.count = 0 then
        if !flow_write_valid then
          n := turn_entry.data;
          n.listed := false;
          write_flow(turn_flow, n);
          scheduler_listed[turn_flow] := false;
          end_turn();
        endif;
      else
        issue_segment(turn_entry.data.head, true);
      endif;
    endif;

  case DEQ_ISSUE:
    try_segment();

  case DEQ_SEGMENT:
    if deq_link.wait = 0 then
      w := deq_data;
      if w.flow != turn_flow | w.sequence != 0 | w.index != deq_index then
        error "dequeued data differs from the data enqueued";
      endif;

      if !deq_link.data.last then
        issue_segment(deq_link.data.next, false);

      -- packet end: flow entry and free list in the same cycle
      elsif !flow_write_valid & !link_write_valid then
        segments := deq_index + 1;
        n := turn_entry.data;
        n.count := n.count - segments;
        if n.count = 0 then
          undefine n.head;
          undefine n.tail;
        else
          n.head := deq_link.data.next;
        endif;
        turn_packets := turn_packets - 1;
        if n.count = 0 then
          n.listed := false;
          scheduler_listed[turn_flow] := false;
        endif;
        write_flow(turn_flow, n);
        push_free(deq_first, deq_pointer, segments, SERVICE, turn_flow);
        renumber(turn_flow, 1);

        if n.count > 0 & turn_packets > 0 then
          turn_entry.data := n;
          issue_segment(n.head, true);
        else
          end_turn();
        endif;
      endif;
    endif;
  endswitch;
end;

-- range delete unit

procedure end_delete();
begin
  del_state := DEL_IDLE;
  undefine del_flow;
  undefine del_request;
  undefine del_entry;
  undefine del_pointer;
  undefine del_walked;
  undefine del_packets;
  undefine del_link;
end;

procedure try_walk();
begin
  if !link_read_busy then
    if owner[del_pointer] != QUEUED | owner_flow[del_pointer] != del_flow then
      error "delete walks a segment that its flow does not hold";
    endif;
    owner[del_pointer] := DELETING;
    read_link(del_link, del_pointer);
    del_state := DEL_WALK;
  endif;
end;

procedure issue_walk(p: pointer_t);
begin
  del_pointer := p;
  undefine del_link;
  del_state := DEL_ISSUE;
  try_walk();
end;

procedure delete_step();
var n: flow_entry;
begin
  switch del_state
  case DEL_IDLE:

  -- a delete of a flow in a turn waits for the turn to end
  case DEL_READ:
    if !flow_read_busy & !(deq_state != DEQ_IDLE & turn_flow = del_flow) then
      read_flow(del_entry, del_flow);
      del_state := DEL_FLOW;
    endif;

  case DEL_FLOW:
    if del_entry.wait = 0 then
      if del_entry.data.count = 0 then
        end_delete();
      else
        del_walked := 0;
        del_packets := 0;
        issue_walk(del_entry.data.head);
      endif;
    endif;

  case DEL_ISSUE:
    try_walk();

  case DEL_WALK:
    if del_link.wait = 0 then
      del_walked := del_walked + 1;
      if del_link.data.last then del_packets := del_packets + 1; endif;
      if del_link.data.last & (del_walked >= del_request | del_walked = del_entry.data.count) then
        del_state := DEL_WRITE;
      else
        issue_walk(del_link.data.next);
      endif;
    endif;

  case DEL_WRITE:
    if !flow_write_valid & !link_write_valid then
      n := del_entry.data;
      n.count := n.count - del_walked;
      if n.count = 0 then
        undefine n.head;
        undefine n.tail;
      else
        n.head := del_link.data.next;
      endif;
      write_flow(del_flow, n);
      push_free(del_entry.data.head, del_pointer, del_walked, DELETING, del_flow);
      renumber(del_flow, del_packets);
      end_delete();
    endif;
  endswitch;
end;

startstate
begin
  for f: flow_t do
    undefine flow_table[f].head;
    undefine flow_table[f].tail;
    flow_table[f].count := 0;
    flow_table[f].listed := false;
    enq_sequence[f] := 0;
    scheduler_listed[f] := false;
  endfor;

  for p: pointer_t do
    if p + 1 < SEGMENTS then
      link_table[p].next := p + 1;
    else
      undefine link_table[p].next;
    endif;
    undefine link_table[p].last;
    undefine data_ram[p];
    owner[p] := FREE;
    undefine owner_flow[p];
  endfor;
  phase := 0;

  free_head := 0;
  free_tail := SEGMENTS - 1;
  free_count := SEGMENTS;
  free_next.addr := 0;
  free_next.data := link_table[0];
  free_next.wait := 0;

  enq_state := ENQ_IDLE;
  open_valid := false;
  undefine open_flow;
  undefine open_length;
  open_written := 0;
  undefine open_first;
  undefine open_last;
  undefine enq_flow;

  end_turn();
  end_delete();

  flow_read_busy := false;
  link_read_busy := false;
  data_busy := false;
  flow_write_valid := false;
  undefine flow_write_addr;
  undefine flow_write_data;
  link_write_valid := false;
  undefine link_write_addr;
  undefine link_write_data;
end;

-- inputs

ruleset f: flow_t; n: length_t do
  rule "packet arrives"
    !open_valid & enq_state = ENQ_IDLE & free_count > n
  ==>
  begin
    open_valid := true;
    open_flow := f;
    open_length := n;
    open_written := 0;
  end;
end;

ruleset f: flow_t; packets: 1..2 do
  rule "turn granted"
    deq_state = DEQ_IDLE & scheduler_listed[f] & !(del_state != DEL_IDLE & del_flow = f)
  ==>
  begin
    deq_state := DEQ_TURN_READ;
    turn_flow := f;
    turn_packets := packets;
  end;
end;

ruleset f: flow_t; n: 1..SEGMENTS-1 do
  rule "range delete requested"
    RANGE_DELETE & del_state = DEL_IDLE
  ==>
  begin
    del_state := DEL_READ;
    del_flow := f;
    del_request := n;
  end;
end;

-- clock, units in port priority order

rule "clock"
  true
==>
begin
  enqueue_step();
  dequeue_step();
  delete_step();
  commit_writes();

  age_link(free_next);
  if enq_state = ENQ_LINK then age_flow(enq_flow); endif;
  if deq_state != DEQ_IDLE & deq_state != DEQ_TURN_READ then age_flow(turn_entry); endif;
  if deq_state = DEQ_SEGMENT then age_link(deq_link); endif;
  if del_state != DEL_IDLE & del_state != DEL_READ then age_flow(del_entry); endif;
  if del_state = DEL_WALK | del_state = DEL_WRITE then age_link(del_link); endif;
  phase := 1 - phase;
end;

-- properties

function free_list_holds(): boolean;
var p: pointer_t; seen: array [pointer_t] of boolean;
begin
  for q: pointer_t do seen[q] := false; endfor;
  p := free_head;
  for i: 1..SEGMENTS do
    if i <= free_count then
      if seen[p] | owner[p] != FREE then return false; endif;
      seen[p] := true;
      if i = free_count then return p = free_tail; endif;
      p := link_table[p].next;
    endif;
  endfor;
  return false;
end;

function flow_holds(f: flow_t): boolean;
var p: pointer_t; seen: array [pointer_t] of boolean; n: count_t;
begin
  n := 0;
  for q: pointer_t do
    seen[q] := false;
    if owner[q] != FREE & owner[q] != OPEN then
      if owner_flow[q] = f then n := n + 1; endif;
    endif;
  endfor;
  if n != flow_table[f].count then return false; endif;
  if n = 0 then return true; endif;

  p := flow_table[f].head;
  for i: 1..SEGMENTS do
    if i <= n then
      if seen[p] | owner[p] = FREE | owner[p] = OPEN then return false; endif;
      if owner_flow[p] != f then return false; endif;
      seen[p] := true;
      if i = n then return p = flow_table[f].tail & link_table[p].last; endif;
      p := link_table[p].next;
    endif;
  endfor;
  return false;
end;

function open_count(): count_t;
var n: count_t;
begin
  n := 0;
  for q: pointer_t do
    if owner[q] = OPEN then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "free list holds exactly the free segments"
  free_list_holds();

invariant "each flow chain holds exactly its segments"
  forall f: flow_t do flow_holds(f) end;

invariant "open packet holds exactly its segments"
  open_count() = open_written;

invariant "segment reserve kept"
  free_count >= 1;

invariant "prefetched free pointer matches the link table"
  FORWARD_FREE -> (free_next.addr = free_head & (free_count >= 2 -> free_next.data.next = link_table[free_head].next));

invariant "listed bit matches the scheduler"
  forall f: flow_t do flow_table[f].listed = scheduler_listed[f] end;

invariant "flow with segments is listed"
  forall f: flow_t do flow_table[f].count > 0 -> flow_table[f].listed end;

liveness "slice can drain"
  free_count = SEGMENTS & enq_state = ENQ_IDLE & !open_valid & deq_state = DEQ_IDLE & del_state = DEL_IDLE;
