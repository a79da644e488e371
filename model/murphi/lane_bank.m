-- SIZE
const
  LANES: 2;              -- the vector accept rule below names both lanes
  ENTRIES: 1;
  VECTORS: 3;            -- vectors in one stream, then the unit resets
  VECTOR_SLOTS: 2;       -- key queue and reorder queue entries
  KEYS: 3;
  SLOTS: 1;              -- one slot per bucket, so two keys already need an overflow bucket
  HOME_ROWS: 1;          -- every key has the same home bucket
  OVERFLOW_ROWS: 1;
  QUEUE_DEPTH: 1;
  CHAIN_LIMIT: 3;
  DRAIN_BEFORE_CLEAR: true;

type
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  vector_t: 0..VECTORS-1;
  count_t: 0..VECTORS;
  key_t: scalarset(KEYS);   -- keys are interchangeable, so symmetry reduction applies
  bucket_t: 0..HOME_ROWS+OVERFLOW_ROWS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..OVERFLOW_ROWS;
  hops_t: 1..CHAIN_LIMIT;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  clear_t: 0..HOME_ROWS+OVERFLOW_ROWS;
  row_t: 0..VECTORS*LANES-1;
  op_t: enum { PROBE, INSERT };
  status_t: enum { MISS, HIT, NEXT, RETRY, INSERTED, FULL };
  entry_state_t: enum { FREE, REFILL, WAIT, DONE };

  request_t: record
    lane: lane_t;
    entry: entry_t;
    op: op_t;
    bucket: bucket_t;
    key: key_t;
    row: row_t;
  end;

  response_t: record
    status: status_t;
    row: row_t;          -- HIT, INSERTED
    pointer: bucket_t;   -- NEXT
  end;

  entry_rec: record
    state: entry_state_t;
    vector: vector_t;
    op: op_t;
    key: key_t;
    row: row_t;
    bucket: bucket_t;
    hops: hops_t;
    hit: boolean;
    result_row: row_t;
    failed: boolean;
  end;

  slot_rec: record
    valid: boolean;
    key: key_t;
    row: row_t;
  end;

  bucket_rec: record
    slot: array [slot_t] of slot_rec;
    next_valid: boolean;
    next: bucket_t;
  end;

  result_rec: record
    written: boolean;
    hit: boolean;
    row: row_t;
    failed: boolean;
  end;

  vector_rec: record
    build: boolean;
    key: array [lane_t] of key_t;
    result: array [lane_t] of result_rec;
  end;

var
  -- input and output
  accepted: count_t;
  delivered: count_t;
  stream: array [vector_t] of vector_rec;

  -- lanes
  next_issue: array [lane_t] of count_t;
  entry: array [lane_t] of array [entry_t] of entry_rec;
  broadcast: array [lane_t] of request_t;   -- undefined when empty
  response: array [lane_t] of array [entry_t] of response_t;

  -- bank
  queue: array [position_t] of request_t;
  queued: depth_t;
  table: array [bucket_t] of bucket_rec;
  fill: fill_t;
  clearing: boolean;
  clear_row: clear_t;

  -- mode control
  drain: boolean;
  clear_done: boolean;       -- the one CONTROL.CLEAR of this stream has run

  -- reference
  present: array [key_t] of boolean;
  stored_row: array [key_t] of row_t;
  delivered_present: array [key_t] of boolean;   -- keys stored by vectors already delivered


-- FUNCTIONS
-- All keys share home bucket 0, the case where every request collides.
function home(key: key_t): bucket_t;
begin
  return 0;
end;

function completed_before(vector: vector_t): boolean;
begin
  for older: vector_t do
    if older < vector then
      for lane: lane_t do
        if older >= delivered & !stream[older].result[lane].written then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function barrier_open(vector: vector_t): boolean;
begin
  if vector = 0 then
    return true;
  endif;
  if vector - 1 >= delivered & stream[vector - 1].build = stream[vector].build then
    return true;
  endif;
  return completed_before(vector);
end;

function refill_waiting(lane: lane_t): boolean;
begin
  return exists e: entry_t do entry[lane][e].state = REFILL endexists;
end;

function unit_idle(): boolean;
begin
  return delivered = accepted;
end;

procedure answer(request: request_t; status: status_t; row: row_t; pointer: bucket_t);
begin
  assert isundefined(response[request.lane][request.entry].status) "two answers for one entry";
  response[request.lane][request.entry].status := status;
  if status = HIT | status = INSERTED then
    response[request.lane][request.entry].row := row;
  endif;
  if status = NEXT then
    response[request.lane][request.entry].pointer := pointer;
  endif;
end;

procedure release_entry(lane: lane_t; e: entry_t);
begin
  undefine entry[lane][e];
  entry[lane][e].state := FREE;
end;

-- Read-modify-write of one request, atomic at this level.
procedure bank_access(request: request_t);
var
  found: boolean;
  free_slot: boolean;
  chosen: slot_t;
  pointer: bucket_t;
begin
  found := false;
  for s: slot_t do
    if !found & table[request.bucket].slot[s].valid & table[request.bucket].slot[s].key = request.key then
      cover request.op = INSERT "insert finds its key present";
      found := true;
      answer(request, HIT, table[request.bucket].slot[s].row, 0);
    endif;
  endfor;
  if found then
    return;
  endif;

  if table[request.bucket].next_valid then
    answer(request, NEXT, 0, table[request.bucket].next);
    return;
  endif;

  if request.op = PROBE then
    answer(request, MISS, 0, 0);
    return;
  endif;

  free_slot := false;
  for s: slot_t do
    if !free_slot & !table[request.bucket].slot[s].valid then
      free_slot := true;
      chosen := s;
    endif;
  endfor;
  if free_slot then
    table[request.bucket].slot[chosen].valid := true;
    table[request.bucket].slot[chosen].key := request.key;
    table[request.bucket].slot[chosen].row := request.row;
    assert !present[request.key] "key inserted twice";
    present[request.key] := true;
    stored_row[request.key] := request.row;
    answer(request, INSERTED, request.row, 0);
    return;
  endif;

  if fill = OVERFLOW_ROWS then
    cover true "insert finds the overflow area full";
    answer(request, FULL, 0, 0);
    return;
  endif;
  cover true "insert allocates an overflow bucket";
  pointer := HOME_ROWS + fill;
  fill := fill + 1;
  table[request.bucket].next_valid := true;
  table[request.bucket].next := pointer;
  answer(request, NEXT, 0, pointer);
end;

procedure pop_queue();
begin
  for p: position_t do
    if p + 1 < queued then
      queue[p] := queue[p + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure clear_table();
begin
  for b: bucket_t do
    for s: slot_t do
      table[b].slot[s].valid := false;
      undefine table[b].slot[s].key;
      undefine table[b].slot[s].row;
    endfor;
    table[b].next_valid := false;
    undefine table[b].next;
  endfor;
end;

procedure reset_unit();
begin
  undefine stream;
  undefine broadcast;
  undefine response;
  undefine queue;
  undefine stored_row;
  accepted := 0;
  delivered := 0;
  for l: lane_t do
    next_issue[l] := 0;
    for e: entry_t do
      release_entry(l, e);
    endfor;
  endfor;
  queued := 0;
  clear_table();
  fill := 0;
  for k: key_t do
    present[k] := false;
    delivered_present[k] := false;
  endfor;
  drain := false;
  clear_done := false;

  -- the bank clears after reset and the input stays closed until it is done
  clearing := true;
  clear_row := 0;
end;


startstate "reset"
  reset_unit();
end;


-- INPUT
ruleset build: boolean; key0: key_t; key1: key_t do
  rule "accept vector"
    accepted < VECTORS & accepted - delivered < VECTOR_SLOTS & !clearing & !drain
  ==>
  begin
    stream[accepted].build := build;
    stream[accepted].key[0] := key0;
    stream[accepted].key[1] := key1;
    for l: lane_t do
      stream[accepted].result[l].written := false;
    endfor;
    accepted := accepted + 1;
  end;
endruleset;


-- LANE ISSUE
ruleset l: lane_t; e: entry_t do
  rule "issue refill"
    isundefined(broadcast[l].lane) & entry[l][e].state = REFILL
  ==>
  begin
    broadcast[l].lane := l;
    broadcast[l].entry := e;
    broadcast[l].op := entry[l][e].op;
    broadcast[l].bucket := entry[l][e].bucket;
    broadcast[l].key := entry[l][e].key;
    broadcast[l].row := entry[l][e].row;
    entry[l][e].state := WAIT;
  end;

  rule "issue new key"
    isundefined(broadcast[l].lane) & !refill_waiting(l) & entry[l][e].state = FREE &
    next_issue[l] < accepted & barrier_open(next_issue[l])
  ==>
  var
    vector: vector_t;
  begin
    vector := next_issue[l];
    next_issue[l] := next_issue[l] + 1;
    entry[l][e].state := WAIT;
    entry[l][e].vector := vector;
    entry[l][e].op := stream[vector].build ? INSERT : PROBE;
    entry[l][e].key := stream[vector].key[l];
    entry[l][e].row := vector * LANES + l;
    entry[l][e].bucket := home(stream[vector].key[l]);
    entry[l][e].hops := 1;
    broadcast[l].lane := l;
    broadcast[l].entry := e;
    broadcast[l].op := entry[l][e].op;
    broadcast[l].bucket := entry[l][e].bucket;
    broadcast[l].key := entry[l][e].key;
    broadcast[l].row := entry[l][e].row;
  end;
endruleset;


-- BANK
ruleset l: lane_t do
  rule "bank takes request"
    !isundefined(broadcast[l].lane)
  ==>
  begin
    cover clearing "request retried during a clear";
    cover !clearing & queued = QUEUE_DEPTH "request retried at a full queue";
    if clearing | queued = QUEUE_DEPTH then
      answer(broadcast[l], RETRY, 0, 0);
    else
      queue[queued] := broadcast[l];
      queued := queued + 1;
    endif;
    undefine broadcast[l];
  end;
endruleset;

rule "bank reads bucket"
  queued > 0 & !clearing
==>
begin
  bank_access(queue[0]);
  pop_queue();
end;

rule "bank retries queued request during clear"
  queued > 0 & clearing
==>
begin
  answer(queue[0], RETRY, 0, 0);
  pop_queue();
end;

rule "bank clears row"
  clearing
==>
begin
  for s: slot_t do
    table[clear_row].slot[s].valid := false;
    undefine table[clear_row].slot[s].key;
    undefine table[clear_row].slot[s].row;
  endfor;
  table[clear_row].next_valid := false;
  undefine table[clear_row].next;
  if clear_row = HOME_ROWS + OVERFLOW_ROWS - 1 then
    clearing := false;
    fill := 0;
    undefine clear_row;
  else
    clear_row := clear_row + 1;
  endif;
end;


-- RESPONSE MERGE
ruleset l: lane_t; e: entry_t do
  rule "lane takes response"
    !isundefined(response[l][e].status)
  ==>
  var
    status: status_t;
  begin
    status := response[l][e].status;
    if entry[l][e].state != WAIT then
      error "response for an entry that is not waiting";
    endif;

    switch status
    case RETRY:
      entry[l][e].state := REFILL;
    case NEXT:
      if entry[l][e].hops = CHAIN_LIMIT then
        cover true "a chain reaches the cut";
        entry[l][e].state := DONE;
        entry[l][e].hit := false;
        entry[l][e].failed := entry[l][e].op = INSERT;
      else
        entry[l][e].bucket := response[l][e].pointer;
        entry[l][e].hops := entry[l][e].hops + 1;
        entry[l][e].state := REFILL;
      endif;
    case HIT:
      assert present[entry[l][e].key] & response[l][e].row = stored_row[entry[l][e].key]
        "hit with a row that was never stored for this key";
      entry[l][e].state := DONE;
      entry[l][e].hit := true;
      entry[l][e].result_row := response[l][e].row;
      entry[l][e].failed := false;
    case MISS:
      if entry[l][e].op != PROBE then
        error "miss answered to an insert";
      endif;
      assert !present[entry[l][e].key] "probe missed a stored key";
      entry[l][e].state := DONE;
      entry[l][e].hit := false;
      entry[l][e].failed := false;
    case INSERTED:
      if entry[l][e].op != INSERT then
        error "inserted answered to a probe";
      endif;
      assert response[l][e].row = entry[l][e].row "inserted row differs";
      entry[l][e].state := DONE;
      entry[l][e].hit := false;
      entry[l][e].result_row := entry[l][e].row;
      entry[l][e].failed := false;
    case FULL:
      if entry[l][e].op != INSERT then
        error "full answered to a probe";
      endif;
      assert fill = OVERFLOW_ROWS "full before the overflow area is used up";
      entry[l][e].state := DONE;
      entry[l][e].hit := false;
      entry[l][e].failed := true;
    endswitch;
    undefine response[l][e];
  end;

  rule "write picker"
    entry[l][e].state = DONE
  ==>
  var
    vector: vector_t;
  begin
    vector := entry[l][e].vector;
    assert !stream[vector].result[l].written "two results for one lane of a vector";
    cover vector > delivered "a younger vector's lane finishes first";
    stream[vector].result[l].written := true;
    stream[vector].result[l].hit := entry[l][e].hit;
    stream[vector].result[l].failed := entry[l][e].failed;
    if entry[l][e].hit | (!entry[l][e].failed & entry[l][e].op = INSERT) then
      stream[vector].result[l].row := entry[l][e].result_row;
    endif;
    release_entry(l, e);
  end;
endruleset;


-- OUTPUT
rule "deliver vector"
  delivered < accepted & forall l: lane_t do stream[delivered].result[l].written endforall
==>
begin
  for l: lane_t do
    if stream[delivered].build then
      if !stream[delivered].result[l].failed then
        assert present[stream[delivered].key[l]] "insert reported but key not stored";
        delivered_present[stream[delivered].key[l]] := true;
      endif;
    else
      assert stream[delivered].result[l].hit = delivered_present[stream[delivered].key[l]]
        "probe result differs from the vectors delivered before it";
    endif;
  endfor;
  undefine stream[delivered];
  delivered := delivered + 1;
end;

rule "end of stream"
  delivered = VECTORS
==>
begin
  reset_unit();
end;


-- MODE CONTROL
rule "clear requested"
  !drain & !clear_done & !clearing
==>
begin
  drain := true;
end;

rule "clear starts"
  drain & !clearing & (unit_idle() | !DRAIN_BEFORE_CLEAR)
==>
begin
  clearing := true;
  clear_row := 0;
  for k: key_t do
    present[k] := false;
    delivered_present[k] := false;
  endfor;
  undefine stored_row;
  drain := false;
  clear_done := true;
end;


-- COVERAGE
cover "a lane is held at the build/probe barrier"
  exists l: lane_t do
    next_issue[l] < accepted & !barrier_open(next_issue[l]) endexists;

cover "a probe hits"
  exists l: lane_t do exists e: entry_t do
    entry[l][e].state = DONE & entry[l][e].op = PROBE & entry[l][e].hit endexists endexists;


-- OWNERSHIP
invariant "every waiting entry has exactly one request or answer"
  forall l: lane_t do forall e: entry_t do
    ((entry[l][e].state = WAIT) ->
      ((!isundefined(broadcast[l].lane) & broadcast[l].entry = e) |
       (exists p: position_t do p < queued & queue[p].lane = l & queue[p].entry = e endexists) |
       !isundefined(response[l][e].status))) &
    ((entry[l][e].state != WAIT) -> isundefined(response[l][e].status)) &
    (!(exists p: position_t do p < queued & queue[p].lane = l & queue[p].entry = e endexists &
       !isundefined(broadcast[l].lane) & broadcast[l].entry = e))
  endforall endforall;

invariant "queue holds no request twice"
  forall p: position_t do forall q: position_t do
    (p < q & q < queued) -> !(queue[p].lane = queue[q].lane & queue[p].entry = queue[q].entry)
  endforall endforall;

-- DATA
invariant "a key is stored at most once"
  forall k: key_t do
    forall a: bucket_t do forall s: slot_t do forall b: bucket_t do forall t: slot_t do
      (table[a].slot[s].valid & table[b].slot[t].valid & table[a].slot[s].key = k &
       table[b].slot[t].key = k) -> (a = b & s = t)
    endforall endforall endforall endforall
  endforall;

invariant "every stored key is reachable from its home bucket"
  clearing |
  forall k: key_t do
    present[k] ->
      exists b: bucket_t do exists s: slot_t do
        table[b].slot[s].valid & table[b].slot[s].key = k & table[b].slot[s].row = stored_row[k] &
        (b = home(k) | (table[home(k)].next_valid &
          (table[home(k)].next = b |
           (table[table[home(k)].next].next_valid & table[table[home(k)].next].next = b))))
      endexists endexists
  endforall;

invariant "chains point into allocated overflow rows only, never twice"
  forall a: bucket_t do
    (table[a].next_valid -> (table[a].next >= HOME_ROWS & table[a].next < HOME_ROWS + fill)) &
    forall b: bucket_t do
      (a != b & table[a].next_valid & table[b].next_valid) -> table[a].next != table[b].next
    endforall
  endforall;

-- ORDER
invariant "no probe and insert in flight together"
  !(exists l: lane_t do exists e: entry_t do
      entry[l][e].state != FREE & entry[l][e].op = PROBE endexists endexists &
    exists l: lane_t do exists e: entry_t do
      entry[l][e].state != FREE & entry[l][e].op = INSERT endexists endexists);

invariant "lanes issue only accepted vectors"
  forall l: lane_t do next_issue[l] <= accepted & next_issue[l] >= delivered endforall;

-- PROGRESS
liveness "the stream always completes"
  delivered = VECTORS;
