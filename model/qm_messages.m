-- Irsina-QM: messages between the writer, the block, the scheduler and the reader

const
  CELLS: 4;
  QUEUES: 2;
  FANOUT: 2;
  MAX_LEN: 2;
  CREDITS: 2;
  EXPECT_MAX: 6;
  RESETS: 1;

  -- free cells kept back for copy cells (ing_cell_valid is low at or below it)
  RESERVE: 2;

  -- the scheduler may request a queue whose count is not positive
  SPECULATE: true;

type
  cell_t: 1..CELLS;
  ptr_t: 0..CELLS;
  queue_t: 0..QUEUES-1;
  len_t: 1..MAX_LEN;
  index_t: 0..MAX_LEN-1;
  member_t: 0..FANOUT;
  fanout_t: 0..FANOUT;
  credit_t: 0..CREDITS;
  count_t: -CREDITS..CELLS*2;
  expect_index_t: 0..EXPECT_MAX-1;
  expect_count_t: 0..EXPECT_MAX;
  use_t: 0..(FANOUT+1)*4;

  link_entry_t: record
    next: ptr_t;
    copy: boolean;
    eop: boolean;
    payload: ptr_t;
    fanout: fanout_t;
  end;

  packet_t: record
    multicast: boolean;
    queue: queue_t;
    len: len_t;
    taken: 0..MAX_LEN;
    linked: 0..MAX_LEN;
    cells: array[index_t] of ptr_t;
  end;

  -- what the reader must see, kept beside the block (ghost)
  expect_t: record
    cell: cell_t;
    copy: boolean;
    eop: boolean;
    fanout: fanout_t;
    payload: ptr_t;
  end;

  queue_state_t: record
    head: ptr_t;
    tail: ptr_t;
    in_copy: boolean;
    cursor: ptr_t;
    fanout: fanout_t;
  end;

  egress_t: record
    empty: boolean;
    queue: queue_t;
    cell: cell_t;
    copy: boolean;
    eop: boolean;
    fanout: fanout_t;
    payload: ptr_t;
    speculative: boolean;
  end;

  notice_t: record
    valid: boolean;
    queue: queue_t;
    cells: 0..MAX_LEN+1;
  end;

  replicate_t: record
    active: boolean;
    member: member_t;
    head: ptr_t;
    len: len_t;
    cells: array[index_t] of ptr_t;
  end;

var
  online: boolean;
  resets_left: 0..RESETS;
  writer_stale: boolean;
  scheduler_stale: boolean;
  reader_stale: boolean;

  -- block
  free: array[cell_t] of boolean;
  link: array[cell_t] of link_entry_t;
  refcount: array[cell_t] of fanout_t;
  queues: array[queue_t] of queue_state_t;
  replicate: replicate_t;
  notice: notice_t;
  egress: array[0..CREDITS-1] of egress_t;
  egress_count: 0..CREDITS;
  credit_pending: credit_t;

  -- writer: one packet being built and one finished descriptor waiting
  building: boolean;
  build: packet_t;
  waiting: boolean;
  descriptor: packet_t;

  -- scheduler
  credits: credit_t;
  count: array[queue_t] of count_t;

  -- reader
  held: array[cell_t] of 0..FANOUT;

  -- ghost
  expect: array[queue_t] of array[expect_index_t] of expect_t;
  expect_count: array[queue_t] of expect_count_t;
  cell_fanout: array[cell_t] of fanout_t;

-- functions

function free_count(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if free[c] then n := n + 1; end;
  end;
  return n;
end;

function lowest_free(): ptr_t;
begin
  for c: cell_t do
    if free[c] then return c; end;
  end;
  return 0;
end;

function chain_hits(first: ptr_t; c: cell_t): use_t;
var p: ptr_t; n: use_t; done: boolean;
begin
  n := 0;
  p := first;
  done := false;
  for k: 0..CELLS do
    if !done then
      assert p != 0 "payload chain ends without end of packet";
      if p = c then n := n + 1; end;
      if link[p].eop then done := true; else p := link[p].next; end;
    end;
  end;
  assert done "payload chain longer than the cell count";
  return n;
end;

-- deliveries of cell c that the block still owes
function owed(c: cell_t): use_t;
var n: use_t; p: ptr_t; done: boolean;
begin
  n := 0;
  for q: queue_t do
    if queues[q].in_copy then
      n := n + chain_hits(queues[q].cursor, c);
    end;
    if queues[q].head != 0 then
      p := queues[q].head;
      done := false;
      for k: 0..CELLS do
        if !done then
          assert p != 0 "queue chain broken before its tail";
          if p = c then n := n + 1; end;
          if link[p].copy then n := n + chain_hits(link[p].payload, c); end;
          if p = queues[q].tail then done := true; else p := link[p].next; end;
        end;
      end;
      assert done "queue chain longer than the cell count";
    end;
  end;
  if replicate.active then
    n := n + (FANOUT - replicate.member) * chain_hits(replicate.head, c);
  end;
  for i: 0..CREDITS-1 do
    if i < egress_count then
      if !egress[i].empty & egress[i].cell = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function writer_claims(c: cell_t): 0..MAX_LEN*2;
var n: 0..MAX_LEN*2;
begin
  n := 0;
  for i: index_t do
    if building & i < build.taken & build.cells[i] = c then n := n + 1; end;
    if waiting & i < descriptor.len & descriptor.cells[i] = c then n := n + 1; end;
  end;
  return n;
end;

procedure push_expect(q: queue_t; c: cell_t; copy: boolean; eop: boolean; fanout: fanout_t; payload: ptr_t);
begin
  assert expect_count[q] < EXPECT_MAX "expected list too short";
  expect[q][expect_count[q]].cell := c;
  expect[q][expect_count[q]].copy := copy;
  expect[q][expect_count[q]].eop := eop;
  expect[q][expect_count[q]].fanout := fanout;
  expect[q][expect_count[q]].payload := payload;
  expect_count[q] := expect_count[q] + 1;
end;

procedure pop_expect(q: queue_t);
begin
  for i: expect_index_t do
    if i + 1 < expect_count[q] then
      expect[q][i] := expect[q][i + 1];
    end;
  end;
  expect_count[q] := expect_count[q] - 1;
  undefine expect[q][expect_count[q]];
end;

-- append one element (first .. last) to queue q, linking behind the old tail
procedure append(q: queue_t; first: cell_t; last: cell_t);
begin
  if queues[q].head = 0 then
    queues[q].head := first;
  else
    link[queues[q].tail].next := first;
  end;
  queues[q].tail := last;
end;

procedure block_init();
begin
  online := false;
  for c: cell_t do
    free[c] := true;
    undefine link[c];
    refcount[c] := 0;
    cell_fanout[c] := 0;
    held[c] := 0;
  end;
  for q: queue_t do
    queues[q].head := 0;
    undefine queues[q].tail;
    queues[q].in_copy := false;
    undefine queues[q].cursor;
    undefine queues[q].fanout;
    count[q] := 0;
    undefine expect[q];
    expect_count[q] := 0;
  end;
  undefine replicate;
  replicate.active := false;
  undefine notice;
  notice.valid := false;
  undefine egress;
  egress_count := 0;
  credit_pending := 0;
end;

procedure writer_drop();
begin
  building := false;
  undefine build;
  waiting := false;
  undefine descriptor;
end;

startstate "online after init"
begin
  block_init();
  online := true;
  resets_left := RESETS;
  writer_stale := false;
  scheduler_stale := false;
  reader_stale := false;
  writer_drop();
  credits := CREDITS;
end;

-- writer

ruleset q: queue_t; n: len_t; m: boolean do
  rule "writer starts a packet"
    online & !building & (!m | q = 0)
  ==>
  begin
    building := true;
    undefine build;
    build.multicast := m;
    build.queue := q;
    build.len := n;
    build.taken := 0;
    build.linked := 0;
  end;
end;

rule "free cell offered and taken"
  online & building & build.taken < build.len & free_count() > RESERVE
==>
var c: ptr_t;
begin
  c := lowest_free();
  if writer_claims(c) != 0 then
    error "writer is offered a cell that it holds";
  end;
  free[c] := false;
  build.cells[build.taken] := c;
  build.taken := build.taken + 1;
end;

rule "link write"
  online & building & build.linked + 1 < build.taken
==>
begin
  if free[build.cells[build.linked]] then
    error "link write to a free cell";
  end;
  link[build.cells[build.linked]].next := build.cells[build.linked + 1];
  link[build.cells[build.linked]].copy := false;
  link[build.cells[build.linked]].eop := false;
  link[build.cells[build.linked]].payload := 0;
  link[build.cells[build.linked]].fanout := 0;
  build.linked := build.linked + 1;
end;

rule "writer finishes a packet"
  online & building & build.taken = build.len & build.linked + 1 = build.len & !waiting
==>
begin
  descriptor := build;
  waiting := true;
  building := false;
  undefine build;
end;

-- descriptors: the ingress takes none while a multicast one is replicated
rule "unicast descriptor"
  online & waiting & !descriptor.multicast & !replicate.active & !notice.valid
==>
var q: queue_t; head: cell_t; tail: cell_t;
begin
  q := descriptor.queue;
  head := descriptor.cells[0];
  tail := descriptor.cells[descriptor.len - 1];
  link[tail].next := 0;
  link[tail].copy := false;
  link[tail].eop := true;
  link[tail].payload := 0;
  link[tail].fanout := 0;
  append(q, head, tail);
  for i: index_t do
    if i < descriptor.len then
      push_expect(q, descriptor.cells[i], false, i + 1 = descriptor.len, 0, 0);
    end;
  end;
  notice.valid := true;
  notice.queue := q;
  notice.cells := descriptor.len;
  waiting := false;
  undefine descriptor;
end;

rule "multicast descriptor"
  online & waiting & descriptor.multicast & !replicate.active
==>
var tail: cell_t;
begin
  tail := descriptor.cells[descriptor.len - 1];
  link[tail].next := 0;
  link[tail].copy := false;
  link[tail].eop := true;
  link[tail].payload := 0;
  link[tail].fanout := 0;
  replicate.active := true;
  replicate.member := 0;
  replicate.head := descriptor.cells[0];
  replicate.len := descriptor.len;
  replicate.cells := descriptor.cells;
  for i: index_t do
    if i < descriptor.len then
      cell_fanout[descriptor.cells[i]] := FANOUT;
    end;
  end;
  waiting := false;
  undefine descriptor;
end;

-- replication: the group has FANOUT members, queue m for member m
rule "copy cell taken and copy appended"
  online & replicate.active & free_count() > 0 & !notice.valid
==>
var c: ptr_t; q: queue_t;
begin
  c := lowest_free();
  q := replicate.member;
  free[c] := false;
  link[c].next := 0;
  link[c].copy := true;
  link[c].eop := false;
  link[c].payload := replicate.head;
  link[c].fanout := FANOUT;
  append(q, c, c);
  push_expect(q, c, true, false, FANOUT, replicate.head);
  for i: index_t do
    if i < replicate.len then
      push_expect(q, replicate.cells[i], false, i + 1 = replicate.len, FANOUT, 0);
    end;
  end;
  notice.valid := true;
  notice.queue := q;
  notice.cells := replicate.len + 1;
  if replicate.member + 1 = FANOUT then
    undefine replicate;
    replicate.active := false;
  else
    replicate.member := replicate.member + 1;
  end;
end;

-- scheduler

rule "enqueue notice"
  online & notice.valid
==>
begin
  count[notice.queue] := count[notice.queue] + notice.cells;
  undefine notice;
  notice.valid := false;
end;

ruleset q: queue_t do
  rule "dequeue request"
    online & credits > 0 & (count[q] > 0 | (SPECULATE & count[q] = 0))
  ==>
  var e: egress_t; c: cell_t;
  begin
    if egress_count = CREDITS then
      error "request finds the egress queue full";
    end;
    e.queue := q;
    e.speculative := count[q] <= 0;
    credits := credits - 1;
    count[q] := count[q] - 1;

    if queues[q].in_copy then
      c := queues[q].cursor;
      e.empty := false;
      e.cell := c;
      e.copy := false;
      e.eop := link[c].eop;
      e.fanout := queues[q].fanout;
      e.payload := 0;
      if link[c].eop then
        queues[q].in_copy := false;
        undefine queues[q].cursor;
        undefine queues[q].fanout;
      else
        queues[q].cursor := link[c].next;
      end;
    elsif queues[q].head != 0 then
      c := queues[q].head;
      e.empty := false;
      e.cell := c;
      e.copy := link[c].copy;
      if link[c].copy then
        e.eop := false;
        e.fanout := link[c].fanout;
        e.payload := link[c].payload;
        queues[q].in_copy := true;
        queues[q].cursor := link[c].payload;
        queues[q].fanout := link[c].fanout;
      else
        e.eop := link[c].eop;
        e.fanout := 0;
        e.payload := 0;
      end;

      -- taking the tail empties the queue and its next is never read
      if c = queues[q].tail then
        queues[q].head := 0;
        undefine queues[q].tail;
      else
        queues[q].head := link[c].next;
      end;
    else
      e.empty := true;
      undefine e.cell;
      undefine e.copy;
      undefine e.eop;
      undefine e.fanout;
      undefine e.payload;
    end;

    egress[egress_count] := e;
    egress_count := egress_count + 1;
  end;
end;

rule "credit returned"
  online & credit_pending > 0
==>
begin
  if credits = CREDITS then
    error "credit returned with every credit at the scheduler";
  end;
  credits := credits + 1;
  credit_pending := credit_pending - 1;
end;

-- reader

rule "egress descriptor taken"
  online & egress_count > 0
==>
var e: egress_t; q: queue_t;
begin
  e := egress[0];
  q := e.queue;
  for i: 0..CREDITS-2 do
    if i + 1 < egress_count then egress[i] := egress[i + 1]; end;
  end;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
  credit_pending := credit_pending + 1;

  if e.empty then
    if !e.speculative then
      error "empty queue answer to a notified request";
    end;
    count[q] := count[q] + 1;
  else
    if expect_count[q] = 0 then
      error "cell delivered from a queue with nothing enqueued";
    end;
    if e.cell != expect[q][0].cell | e.copy != expect[q][0].copy | e.eop != expect[q][0].eop
       | e.fanout != expect[q][0].fanout | e.payload != expect[q][0].payload then
      error "delivered descriptor differs from the enqueued element";
    end;
    pop_expect(q);
    held[e.cell] := held[e.cell] + 1;
  end;
end;

ruleset c: cell_t do
  rule "release"
    online & held[c] > 0
  ==>
  begin
    held[c] := held[c] - 1;
    if free[c] then
      error "release of a free cell";
    end;
    if cell_fanout[c] = 0 then
      free[c] := true;
      undefine link[c];
    else
      if refcount[c] + 1 > cell_fanout[c] then
        error "release beyond the fanout";
      end;
      if refcount[c] + 1 = cell_fanout[c] then
        refcount[c] := 0;
        cell_fanout[c] := 0;
        free[c] := true;
        undefine link[c];
      else
        refcount[c] := refcount[c] + 1;
      end;
    end;
  end;
end;

-- reset of the block alone, in mid-traffic

rule "block reset"
  online & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  block_init();
  writer_stale := true;
  scheduler_stale := true;
  reader_stale := true;
end;

rule "writer drops its packets"
  !online & writer_stale
==>
begin
  writer_drop();
  writer_stale := false;
end;

rule "scheduler drops its counts"
  !online & scheduler_stale
==>
begin
  credits := CREDITS;
  for q: queue_t do count[q] := 0; end;
  scheduler_stale := false;
end;

rule "reader drops its cells"
  !online & reader_stale
==>
begin
  for c: cell_t do held[c] := 0; end;
  reader_stale := false;
end;

-- init takes 2,060 cycles, which every peer is taken to outlast
rule "init ends"
  !online & !writer_stale & !scheduler_stale & !reader_stale
==>
begin
  online := true;
end;

-- properties

-- a peer that has not yet seen online fall still names cells that init freed
function writer_owns(c: cell_t): 0..MAX_LEN*2;
begin
  return writer_stale ? 0 : writer_claims(c);
end;

function reader_owns(c: cell_t): 0..FANOUT;
begin
  return reader_stale ? 0 : held[c];
end;

invariant "every cell has exactly one owner"
  forall c: cell_t do
    (free[c] -> (writer_owns(c) = 0 & owed(c) + reader_owns(c) + refcount[c] = 0 & cell_fanout[c] = 0))
    & (writer_owns(c) > 0 -> (!free[c] & writer_owns(c) = 1 & owed(c) + reader_owns(c) + refcount[c] = 0))
    & ((!free[c] & writer_owns(c) = 0) ->
        owed(c) + reader_owns(c) + refcount[c] = (cell_fanout[c] = 0 ? 1 : cell_fanout[c]))
  end;

invariant "credits are conserved"
  !online | credits + egress_count + credit_pending = CREDITS;

liveness "traffic can always drain"
  online & !building & !waiting & !replicate.active & !notice.valid & egress_count = 0
  & credit_pending = 0 & forall c: cell_t do free[c] end;
