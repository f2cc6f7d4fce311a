-- Irsina-QM: append and dequeue pipelines of the queue engine, one rule per clock cycle

const
  CELLS: 3;
  QUEUES: 2;
  ENTRIES: 2;
  CREDITS: 2;
  LINK_QUEUE: 2;

  -- evictions of an idle entry for a queue outside the model
  EVICTIONS: 1;

  -- the scheduler may request a queue whose figure is zero
  SPECULATE: true;

  -- the model has no ECC errors, so a replay means a missing bypass
  REPLAY_CHECK: true;

  -- the reader's release waits while a link write of the cell is queued
  RELEASE_HOLD: true;

  -- the bank may keep a queued link write waiting, else it lands in the cycle after its modify
  LINK_WAIT: true;

  -- plan variants that the model must show to fail
  STAGE1_TAKE: false;
  TWO_HANDLERS: false;

  -- the tail flag registered for stage 5 keeps its value when an append lands at that edge
  STALE_TAIL: false;

  -- 0: free inputs; 1: the follower-at-the-tail case; 2: two write-backs to one table word;
  -- 3: a speculative request behind the tail
  SCENARIO: 0;
  SCENARIO_APPEND: 3;
  SCENARIO_BEHIND: 2;

type
  cell_t: 1..CELLS;
  ptr_t: 0..CELLS;
  queue_t: 0..QUEUES-1;
  queue_or_none_t: 0..QUEUES;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  stage_t: 1..5;
  handler_t: 0..1;
  figure_t: -CREDITS..CELLS+1;
  follow_t: 0..3;

  owner_t: enum { FREE, HELD, QUEUED, DELIVERED };

  -- head side: head, taken mark; tail side: tail, pending record valid
  cache_entry_t: record
    valid: boolean;
    busy: boolean;
    queue: queue_t;
    head: ptr_t;
    taken: boolean;
    tail: ptr_t;
    pending: boolean;
  end;

  append_op_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    entry: entry_t;
    link: boolean;
    old_tail: ptr_t;
  end;

  link_write_t: record
    cell: cell_t;
    next: cell_t;
  end;

  slot_t: record
    queue: queue_t;
    speculative: boolean;
  end;

  -- walk state (taken, head), pointer read in stage 3 (has, ptr), stage 4 tail compare;
  -- a head of 0 is a pointer to no cell of the queue, as a stale read gives
  request_t: record
    valid: boolean;
    queue: queue_t;
    speculative: boolean;
    entry: entry_t;
    follow: follow_t;
    taken: boolean;
    head: ptr_t;
    has: boolean;
    ptr: ptr_t;
    tail: boolean;
    decided: boolean;
    took: boolean;
    empty: boolean;
    has_next: boolean;
    next: ptr_t;
  end;

  handler_state_t: enum { H_IDLE, H_WB_READ, H_WB_WRITE, H_RF_READ, H_RF_LINK };

  handler_rec_t: record
    state: handler_state_t;
    victim: entry_t;
    refill: boolean;
    queue: queue_t;
    word_head: array[queue_t] of ptr_t;
    word_tail: array[queue_t] of ptr_t;
  end;

var
  owner: array[cell_t] of owner_t;
  link: array[cell_t] of ptr_t;

  -- head and tail tables; both queues share one word of each
  head_table: array[queue_t] of ptr_t;
  tail_table: array[queue_t] of ptr_t;

  cache: array[entry_t] of cache_entry_t;
  handler: array[handler_t] of handler_rec_t;

  lookup: append_op_t;
  modify: append_op_t;
  link_queue: array[0..LINK_QUEUE-1] of link_write_t;
  link_count: 0..LINK_QUEUE;
  notice: queue_or_none_t;

  request_fifo: array[0..CREDITS-1] of slot_t;
  request_count: 0..CREDITS;
  dequeue: array[stage_t] of request_t;

  credits: 0..CREDITS;
  evictions_left: 0..EVICTIONS;
  cycle: 0..31;

  -- scheduler's figure: notices minus requests plus empty answers
  figure: array[queue_t] of figure_t;

  -- ghost: cells of each queue in append order
  expect: array[queue_t] of array[0..CELLS-1] of cell_t;
  expect_count: array[queue_t] of 0..CELLS;

-- functions

function find_entry(q: queue_t): entry_or_none_t;
begin
  for e: entry_t do
    if cache[e].valid & !cache[e].busy & cache[e].queue = q then return e; end;
  end;
  return ENTRIES;
end;

function entry_in_flight(e: entry_t): boolean;
begin
  if modify.valid & modify.entry = e then return true; end;
  for s := 2 to 5 do
    if dequeue[s].valid & dequeue[s].entry = e then return true; end;
  end;
  return false;
end;

function victim_ok(v: entry_t): boolean;
begin
  return cache[v].valid & !cache[v].busy & !entry_in_flight(v);
end;

function handler_for(pipe: handler_t): handler_t;
begin
  return TWO_HANDLERS ? pipe : 0;
end;

function queue_being_filled(q: queue_t): boolean;
begin
  for h: handler_t do
    if handler[h].state != H_IDLE & handler[h].refill & handler[h].queue = q then return true; end;
  end;
  return false;
end;

function lowest_free(): ptr_t;
begin
  for c: cell_t do
    if owner[c] = FREE then return c; end;
  end;
  return 0;
end;

function link_queued(c: cell_t): boolean;
begin
  for i: 0..LINK_QUEUE-1 do
    if i < link_count & link_queue[i].cell = c then return true; end;
  end;
  return false;
end;

function link_known(c: ptr_t): boolean;
begin
  if c = 0 then return false; end;
  return link_queued(c) | !isundefined(link[c]);
end;

-- link entry as a read sees it: queued write first, oldest first, then the bank
function link_view(c: ptr_t): ptr_t;
begin
  if c = 0 then return 0; end;
  for i: 0..LINK_QUEUE-1 do
    if i < link_count & link_queue[i].cell = c then return link_queue[i].next; end;
  end;
  if isundefined(link[c]) then return 0; end;
  return link[c];
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_append(var a: append_op_t);
begin
  undefine a;
  a.valid := false;
end;

-- walk state that a request hands to the one behind it
procedure successor(r: request_t; tail: boolean; var taken: boolean; var head: ptr_t);
begin
  if !r.has then
    taken := r.taken;
    if r.taken then undefine head; else head := r.head; end;
  elsif tail then
    taken := true;
    undefine head;
  else
    taken := false;
    head := link_view(r.ptr);
  end;
end;

-- an append to the request's entry restarts a walk that has passed the tail
procedure merge(var r: request_t; written: boolean; e: entry_t; c: cell_t);
begin
  if written & r.entry = e & r.taken then
    r.taken := false;
    r.head := c;
  end;
end;

-- stage 1 take (STAGE1_TAKE only)
procedure decide(var r: request_t; linked: boolean; old_tail: ptr_t; c: cell_t);
begin
  r.decided := true;
  r.took := false;
  r.empty := false;
  r.has_next := false;
  undefine r.next;
  if cache[r.entry].taken | r.ptr = 0 then
    r.empty := true;
    undefine r.ptr;
  elsif r.ptr = cache[r.entry].tail then
    -- the head of a taken queue is dead until the next append
    r.took := true;
    cache[r.entry].taken := true;
    cache[r.entry].pending := false;
    undefine cache[r.entry].head;
  elsif linked & old_tail = r.ptr then
    -- the append in modify has just completed this cell's entry
    r.has_next := true;
    r.next := c;
  end;
end;

-- start a miss or an eviction on handler h, if an entry can be had
procedure try_start(h: handler_t; v: entry_t; refill: boolean; q: queue_t);
var target: entry_or_none_t;
begin
  if handler[h].state != H_IDLE then return; end;
  if refill & (queue_being_filled(q) | find_entry(q) != ENTRIES) then return; end;
  target := ENTRIES;
  if refill then
    for e: entry_t do
      if target = ENTRIES & !cache[e].valid & !cache[e].busy then target := e; end;
    end;
  end;
  if target != ENTRIES then
    handler[h].refill := true;
    handler[h].queue := q;
    handler[h].victim := target;
    cache[target].busy := true;
    cache[target].queue := q;
    handler[h].state := H_RF_READ;
  elsif victim_ok(v) then
    handler[h].refill := refill;
    handler[h].queue := q;
    handler[h].victim := v;
    cache[v].busy := true;
    handler[h].state := H_WB_READ;
  end;
end;

procedure step_handler(h: handler_t);
var v: entry_t; q: queue_t;
begin
  if handler[h].state = H_IDLE then return; end;
  v := handler[h].victim;
  switch handler[h].state
  case H_IDLE:
  case H_WB_READ:
    -- read both table words and write the pending record to the tail cell
    handler[h].word_head := head_table;
    handler[h].word_tail := tail_table;
    if cache[v].pending & !cache[v].taken then
      if owner[cache[v].tail] = FREE then error "eviction writes a freed cell"; end;
      link[cache[v].tail] := 0;
    end;
    handler[h].state := H_WB_WRITE;
  case H_WB_WRITE:
    q := cache[v].queue;
    if cache[v].taken then
      handler[h].word_head[q] := 0;
      handler[h].word_tail[q] := 0;
    else
      handler[h].word_head[q] := cache[v].head;
      handler[h].word_tail[q] := cache[v].tail;
    end;
    head_table := handler[h].word_head;
    tail_table := handler[h].word_tail;
    undefine handler[h].word_head;
    undefine handler[h].word_tail;
    if handler[h].refill then
      cache[v].queue := handler[h].queue;
      handler[h].state := H_RF_READ;
    else
      undefine cache[v];
      cache[v].valid := false;
      cache[v].busy := false;
      undefine handler[h];
      handler[h].state := H_IDLE;
    end;
  case H_RF_READ:
    q := handler[h].queue;
    cache[v].tail := tail_table[q];
    cache[v].taken := tail_table[q] = 0;
    cache[v].pending := false;
    if tail_table[q] = 0 then
      undefine cache[v].head;
    else
      cache[v].head := head_table[q];
    end;
    handler[h].state := H_RF_LINK;
  case H_RF_LINK:
    -- a non-null tail's entry is read into the pending record before use
    if !cache[v].taken then
      if owner[cache[v].tail] = FREE then error "refill reads a freed cell"; end;
      cache[v].pending := true;
    end;
    cache[v].valid := true;
    cache[v].busy := false;
    undefine handler[h];
    handler[h].state := H_IDLE;
  end;
end;

procedure deliver(r: request_t);
var q: queue_t;
begin
  q := r.queue;
  if r.empty then
    if !r.speculative then
      error "empty queue answer to a notified request";
    end;
    figure[q] := figure[q] + 1;
    return;
  end;
  if expect_count[q] = 0 then
    error "cell delivered from a queue with nothing appended";
  end;
  if r.ptr != expect[q][0] then
    error "delivered cell is not the oldest one appended";
  end;
  if owner[r.ptr] != QUEUED then
    error "delivered cell is not queued";
  end;
  owner[r.ptr] := DELIVERED;
  undefine link[r.ptr];
  for i: 0..CELLS-2 do
    if i + 1 < expect_count[q] then expect[q][i] := expect[q][i + 1]; end;
  end;
  expect_count[q] := expect_count[q] - 1;
  undefine expect[q][expect_count[q]];
end;

startstate "after init"
begin
  for c: cell_t do
    owner[c] := FREE;
    undefine link[c];
  end;
  for q: queue_t do
    head_table[q] := 0;
    tail_table[q] := 0;
    figure[q] := 0;
    undefine expect[q];
    expect_count[q] := 0;
  end;
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].busy := false;
  end;
  for h: handler_t do
    undefine handler[h];
    handler[h].state := H_IDLE;
  end;
  clear_append(lookup);
  clear_append(modify);
  undefine link_queue;
  link_count := 0;
  notice := QUEUES;
  undefine request_fifo;
  request_count := 0;
  for s: stage_t do clear_request(dequeue[s]); end;
  credits := CREDITS;
  evictions_left := EVICTIONS;
  cycle := 0;
end;

-- directed cases: inputs by cycle, QUEUES for none
function case_append(): queue_or_none_t;
begin
  if SCENARIO = 1 then
    if cycle = 0 | cycle = 6 | cycle = 12 + SCENARIO_APPEND then return 0; end;
  elsif SCENARIO = 2 then
    if cycle = 0 then return 0; end;
    if cycle = 6 then return 1; end;
  elsif SCENARIO = 3 then
    if cycle = 0 | cycle = 12 + SCENARIO_APPEND then return 0; end;
  end;
  return QUEUES;
end;

function case_request(): queue_or_none_t;
begin
  if SCENARIO = 1 then
    if cycle = 12 | cycle = 13 | cycle = 26 then return 0; end;
  elsif SCENARIO = 2 then
    if cycle = 22 then return 0; end;
    if cycle = 23 then return 1; end;
  elsif SCENARIO = 3 then
    if cycle = 12 | cycle = 12 + SCENARIO_BEHIND | cycle = 26 then return 0; end;
  end;
  return QUEUES;
end;

function case_eviction(): 0..2;
begin
  if SCENARIO = 2 then
    if cycle = 12 then return 2; end;
    if cycle = 13 then return 1; end;
  end;
  return 0;
end;

-- one clock cycle; a = queue of a new element, d = queue of a request,
-- r = cell released by the reader, w = the bank takes the oldest queued link write,
-- x = eviction for another queue on pipe x - 1
ruleset a: queue_or_none_t; d: queue_or_none_t; r: ptr_t; w: boolean; x: 0..2; v: entry_t do
  rule "clock"
    (d = QUEUES | (credits > 0 & (figure[d] > 0 | (SPECULATE & figure[d] = 0))))
    & (r = 0 | (owner[r] = DELIVERED & (!RELEASE_HOLD | !link_queued(r))))
    & (!w | link_count > 0)
    & (LINK_WAIT | w = (link_count > 0))
    & (x != 2 | TWO_HANDLERS | SCENARIO != 0)
    & (x != 0 | v = 0)
    & (x = 0 | evictions_left > 0 | SCENARIO != 0)
    & (SCENARIO = 0 | (a = case_append() & d = case_request() & x = case_eviction()
                       & (x = 0 | v = (x = 2 ? 1 : 0))))
  ==>
  var
    hit: entry_or_none_t;
    pred: 0..5;
    out: request_t;
    next_stage: array[stage_t] of request_t;
    stall: boolean;
    append_miss: boolean;
    replay: boolean;
    late: boolean;
    speculative: boolean;
    flushed: 0..CREDITS+5;
    replayed: array[0..CREDITS+4] of slot_t;
    after4_taken: boolean;
    after4_head: ptr_t;
    after5_taken: boolean;
    after5_head: ptr_t;
    tail4: boolean;
    read2_taken: boolean;
    read2_head: ptr_t;
    written: boolean;
    written_entry: entry_t;
    written_cell: cell_t;
    modify_free: boolean;
  begin
    if SCENARIO != 0 & cycle < 31 then cycle := cycle + 1; end;
    speculative := d != QUEUES & figure[d] <= 0;

    -- release
    if r != 0 then
      owner[r] := FREE;
      undefine link[r];
    end;

    -- successor states for the requests behind, and the stage 2 read, all from registers
    undefine after4_head;
    undefine after5_head;
    undefine read2_head;
    after4_taken := true;
    after5_taken := true;
    read2_taken := true;
    tail4 := false;
    if !STAGE1_TAKE then
      if dequeue[4].valid then
        if dequeue[4].has then
          tail4 := cache[dequeue[4].entry].tail = dequeue[4].ptr;
        end;
        successor(dequeue[4], tail4, after4_taken, after4_head);
      end;
      if dequeue[5].valid then
        successor(dequeue[5], dequeue[5].tail, after5_taken, after5_head);
      end;
      if dequeue[2].valid then
        read2_taken := cache[dequeue[2].entry].taken;
        if !read2_taken then read2_head := cache[dequeue[2].entry].head; end;
      end;
    end;

    -- stage 5: decision against the entry, in request order, ahead of this cycle's append
    out := dequeue[5];
    replay := false;
    if out.valid & STAGE1_TAKE then
      if !out.took & !out.empty & !cache[out.entry].taken then
        cache[out.entry].head := out.next;
      end;
    elsif out.valid then
      -- a request that read no cell but gained the entry's next cell by a merge was made
      -- before that element's notice
      late := false;
      if !out.has & !out.taken & !cache[out.entry].taken then
        late := out.head = cache[out.entry].head;
      end;
      out.empty := false;
      if cache[out.entry].taken | late then
        if late & !out.speculative then
          error "late empty answer to a request made after the element's notice";
        end;
        out.empty := true;
        undefine out.ptr;
      elsif !out.has then
        replay := true;
      elsif out.ptr != cache[out.entry].head then
        replay := true;
      elsif out.ptr = cache[out.entry].tail then
        cache[out.entry].taken := true;
        cache[out.entry].pending := false;
        undefine cache[out.entry].head;
      else
        if owner[out.ptr] != QUEUED then
          error "dequeue hands out a cell that is not queued";
        end;
        if !link_known(out.ptr) then
          error "dequeue uses a link entry that was never written";
        end;
        cache[out.entry].head := link_view(out.ptr);
      end;
      if replay & REPLAY_CHECK then
        error "replay without a wrong bypass";
      end;
      if replay & !out.speculative then
        error "replay of a notified request";
      end;
    end;

    -- append modify: admission always passes, the entry is written at the end of the cycle;
    -- the stage waits while the link write queue is full
    written := false;
    written_entry := 0;
    written_cell := 1;
    modify_free := !modify.valid;
    if modify.valid & link_count < LINK_QUEUE then
      if cache[modify.entry].taken then
        modify.link := false;
        undefine modify.old_tail;
        cache[modify.entry].head := modify.cell;
        cache[modify.entry].taken := false;
      else
        if !cache[modify.entry].pending then
          error "append links behind a tail without its pending record";
        end;
        modify.link := true;
        modify.old_tail := cache[modify.entry].tail;
      end;
      cache[modify.entry].tail := modify.cell;
      cache[modify.entry].pending := true;
      owner[modify.cell] := QUEUED;
      expect[modify.queue][expect_count[modify.queue]] := modify.cell;
      expect_count[modify.queue] := expect_count[modify.queue] + 1;
      written := true;
      written_entry := modify.entry;
      written_cell := modify.cell;
      modify_free := true;
    end;

    -- STAGE1_TAKE: stage 4 read and stage 3 pointer
    if STAGE1_TAKE then
      if dequeue[4].valid & dequeue[4].decided & !dequeue[4].took & !dequeue[4].empty & !dequeue[4].has_next then
        if owner[dequeue[4].ptr] != QUEUED then
          error "dequeue reads a cell that is not queued";
        end;
        dequeue[4].next := link_view(dequeue[4].ptr);
        dequeue[4].has_next := true;
      end;
      if dequeue[3].valid & !dequeue[3].decided then
        pred := 0;
        for s := 4 to 5 do
          if pred = 0 & dequeue[s].valid & dequeue[s].queue = dequeue[3].queue then pred := s; end;
        end;
        if pred != 0 & !dequeue[pred].took & !dequeue[pred].empty then
          dequeue[3].ptr := dequeue[pred].next;
        else
          dequeue[3].ptr := 0;
        end;
        dequeue[3].decided := true;
        dequeue[3].took := false;
        dequeue[3].empty := dequeue[3].ptr = 0;
        dequeue[3].has_next := false;
      end;
    end;

    -- stage 1: lookup and same-queue check against stages 2 to 4
    stall := false;
    if dequeue[1].valid then
      hit := find_entry(dequeue[1].queue);
      if hit = ENTRIES then
        stall := true;
      else
        dequeue[1].entry := hit;
        dequeue[1].follow := 0;
        for s := 4 to 2 by -1 do
          if dequeue[s].valid & dequeue[s].queue = dequeue[1].queue then
            dequeue[1].follow := s - 1;
          end;
        end;
        if STAGE1_TAKE then
          if dequeue[1].follow = 0 then
            dequeue[1].ptr := cache[hit].taken ? 0 : cache[hit].head;
            decide(dequeue[1], written & modify.link, written & modify.link ? modify.old_tail : 0, written_cell);
          elsif cache[hit].taken then
            -- the follower has no pointer yet, so it is taken not to be the tail
            dequeue[1].decided := true;
            dequeue[1].empty := true;
            dequeue[1].took := false;
          end;
        end;
      end;
    end;

    -- bank side of the link write queue; the modify stage's write joins behind it
    if w then
      if owner[link_queue[0].cell] = FREE then
        error "append writes a freed cell";
      end;
      link[link_queue[0].cell] := link_queue[0].next;
      for i: 0..LINK_QUEUE-2 do
        if i + 1 < link_count then link_queue[i] := link_queue[i + 1]; end;
      end;
      link_count := link_count - 1;
      undefine link_queue[link_count];
    end;
    if written & modify.link then
      link_queue[link_count].cell := modify.old_tail;
      link_queue[link_count].next := modify.cell;
      link_count := link_count + 1;
    end;

    -- scheduler notice of the element modified in the last cycle
    if notice != QUEUES then
      figure[notice] := figure[notice] + 1;
    end;
    notice := written ? modify.queue : QUEUES;

    -- miss handlers
    for h: handler_t do
      step_handler(h);
    end;

    -- descriptor out and credit
    if out.valid & !replay then
      deliver(out);
      credits := credits + 1;
    end;

    -- a replay flushes the request and every younger one back to the front of the ring
    if replay then
      flushed := 0;
      for s := 5 to 1 by -1 do
        if dequeue[s].valid then
          replayed[flushed].queue := dequeue[s].queue;
          replayed[flushed].speculative := dequeue[s].speculative;
          flushed := flushed + 1;
          clear_request(dequeue[s]);
        end;
      end;
      for i: 0..CREDITS-1 do
        if i < request_count then
          replayed[flushed] := request_fifo[i];
          flushed := flushed + 1;
        end;
      end;
      if flushed > CREDITS then error "ring overflow on replay"; end;
      undefine request_fifo;
      for i: 0..CREDITS-1 do
        if i < flushed then request_fifo[i] := replayed[i]; end;
      end;
      request_count := flushed;
      stall := false;
    end;

    -- new request into stage 0
    if d != QUEUES then
      if request_count = CREDITS then error "request finds stage 0 full"; end;
      request_fifo[request_count].queue := d;
      request_fifo[request_count].speculative := speculative;
      request_count := request_count + 1;
      credits := credits - 1;
      figure[d] := figure[d] - 1;
    end;

    -- advance the dequeue pipeline; every walk load takes in this cycle's append
    next_stage[5] := dequeue[4];
    if next_stage[5].valid & !STAGE1_TAKE then
      next_stage[5].tail := tail4 & (STALE_TAIL | !(written & written_entry = dequeue[4].entry));
      merge(next_stage[5], written, written_entry, written_cell);
    end;

    next_stage[4] := dequeue[3];
    if next_stage[4].valid & !STAGE1_TAKE then
      if next_stage[4].follow = 1 then
        if !dequeue[4].valid | dequeue[4].queue != next_stage[4].queue then error "follower without its predecessor"; end;
        next_stage[4].taken := after4_taken;
        if after4_taken then undefine next_stage[4].head; else next_stage[4].head := after4_head; end;
      elsif next_stage[4].follow = 2 then
        if !dequeue[5].valid | dequeue[5].queue != next_stage[4].queue then error "follower without its predecessor"; end;
        next_stage[4].taken := after5_taken;
        if after5_taken then undefine next_stage[4].head; else next_stage[4].head := after5_head; end;
      end;
      undefine next_stage[4].follow;
      next_stage[4].has := !next_stage[4].taken;
      if next_stage[4].has then
        next_stage[4].ptr := next_stage[4].head;
      else
        undefine next_stage[4].ptr;
      end;
      merge(next_stage[4], written, written_entry, written_cell);
    end;

    next_stage[3] := dequeue[2];
    if next_stage[3].valid & !STAGE1_TAKE then
      if next_stage[3].follow = 3 then
        if !dequeue[5].valid | dequeue[5].queue != next_stage[3].queue then error "follower without its predecessor"; end;
        next_stage[3].follow := 0;
        next_stage[3].taken := after5_taken;
        if after5_taken then undefine next_stage[3].head; else next_stage[3].head := after5_head; end;
        merge(next_stage[3], written, written_entry, written_cell);
      elsif next_stage[3].follow = 0 then
        next_stage[3].taken := read2_taken;
        if read2_taken then undefine next_stage[3].head; else next_stage[3].head := read2_head; end;
        merge(next_stage[3], written, written_entry, written_cell);
      end;
    end;

    if stall then
      clear_request(next_stage[2]);
      next_stage[1] := dequeue[1];
    else
      next_stage[2] := dequeue[1];
      clear_request(next_stage[1]);
      if request_count > 0 then
        next_stage[1].valid := true;
        next_stage[1].queue := request_fifo[0].queue;
        next_stage[1].speculative := request_fifo[0].speculative;
        if STAGE1_TAKE then
          next_stage[1].decided := false;
          next_stage[1].has_next := false;
        end;
        for i: 0..CREDITS-2 do
          if i + 1 < request_count then request_fifo[i] := request_fifo[i + 1]; end;
        end;
        request_count := request_count - 1;
        undefine request_fifo[request_count];
      end;
    end;
    dequeue := next_stage;

    -- advance the append pipeline; a miss holds the element in lookup
    if modify_free then
      clear_append(modify);
    end;
    append_miss := false;
    if lookup.valid then
      hit := find_entry(lookup.queue);
      if hit = ENTRIES then
        append_miss := true;
      elsif modify_free then
        modify := lookup;
        modify.entry := hit;
        clear_append(lookup);
      end;
    end;
    if a != QUEUES & !lookup.valid & lowest_free() != 0 then
      lookup.valid := true;
      lookup.queue := a;
      lookup.cell := lowest_free();
      owner[lookup.cell] := HELD;
    end;

    -- misses start once the pipelines have moved, on an entry with nothing in flight
    if stall then
      try_start(handler_for(1), v, true, dequeue[1].queue);
    end;
    if append_miss then
      try_start(handler_for(0), v, true, lookup.queue);
    end;
    if x != 0 & handler[handler_for(x - 1)].state = H_IDLE & victim_ok(v) then
      try_start(handler_for(x - 1), v, false, 0);
      if evictions_left > 0 then evictions_left := evictions_left - 1; end;
    end;
  end;
end;

invariant "one cache entry per queue"
  forall e: entry_t do forall f: entry_t do
    (e != f & cache[e].valid & cache[f].valid) -> cache[e].queue != cache[f].queue
  end end;

invariant "scheduler figure never exceeds the cells queued"
  forall q: queue_t do
    figure[q] <= expect_count[q]
  end;

liveness "pipelines drain"
  !lookup.valid & !modify.valid & link_count = 0 & notice = QUEUES & request_count = 0
  & forall s: stage_t do !dequeue[s].valid end
  & forall h: handler_t do handler[h].state = H_IDLE end
  & forall q: queue_t do figure[q] = 0 end;
