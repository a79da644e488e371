-- SIZE
const
  LANES: 2;              -- the cycle rule below names both lanes
  ENTRIES: 1;
  KEYS: 3;
  SLOTS: 1;              -- one slot per bucket, so the second key allocates the overflow bucket
  HOME_ROWS: 1;
  OVERFLOW_ROWS: 1;
  QUEUE_DEPTH: 2;
  QUEUE_ACCEPTS: 2;
  FORWARD: true;         -- false: a request to a bucket with a write pending waits instead

type
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  action_t: 0..ENTRIES+ENTRIES*2*KEYS;   -- none, reissue an entry, or a new probe or insert
  bucket_t: 0..HOME_ROWS+OVERFLOW_ROWS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..OVERFLOW_ROWS;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  op_t: enum { PROBE, INSERT };
  status_t: enum { MISS, HIT, NEXT, RETRY, INSERTED, FULL };
  lane_state_t: enum { IDLE, OUT, HOLD };
  clear_state_t: enum { RUNNING, CLEAR_WAIT, CLEARING };

  request_t: record
    valid: boolean;
    lane: lane_t;
    entry: entry_t;
    op: op_t;
    key: key_t;
    bucket: bucket_t;
  end;

  slot_rec: record
    valid: boolean;
    key: key_t;
    row: lane_t;         -- the inserting lane stands for the build row
  end;

  word_t: record
    slot: array [slot_t] of slot_rec;
    next_valid: boolean;
    next: bucket_t;
  end;

  answer_t: record
    valid: boolean;
    status: status_t;
    row: lane_t;
    pointer: bucket_t;
  end;

  write_t: record
    valid: boolean;
    bucket: bucket_t;
    word: word_t;
  end;

  lane_rec: record
    state: lane_state_t;
    op: op_t;
    key: key_t;
    bucket: bucket_t;
  end;

var
  -- partition input flops
  arrival: array [lane_t] of request_t;

  -- bank
  queue: array [position_t] of request_t;
  queued: depth_t;
  read: request_t;                    -- address launched, read and compare this cycle
  write: write_t;                     -- write-back on the SRAM port this cycle
  sram: array [bucket_t] of word_t;
  fill: fill_t;
  clear_state: clear_state_t;
  clear_row: bucket_t;

  -- steering and response flops
  steer: array [lane_t] of array [entry_t] of answer_t;
  response: array [lane_t] of array [entry_t] of answer_t;   -- at most one valid per lane

  -- lanes
  lane: array [lane_t] of array [entry_t] of lane_rec;

  -- reference: the table as atomic read-modify-writes leave it
  reference: array [bucket_t] of word_t;
  inserted: array [key_t] of boolean;


-- FUNCTIONS
function empty_word(): word_t;
var
  word: word_t;
begin
  undefine word;
  for s: slot_t do
    word.slot[s].valid := false;
  endfor;
  word.next_valid := false;
  return word;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  for s: slot_t do
    if a.slot[s].valid != b.slot[s].valid then
      return false;
    endif;
    if a.slot[s].valid & (a.slot[s].key != b.slot[s].key | a.slot[s].row != b.slot[s].row) then
      return false;
    endif;
  endfor;
  if a.next_valid != b.next_valid then
    return false;
  endif;
  return !a.next_valid | a.next = b.next;
end;

function write_pending(bucket: bucket_t): boolean;
begin
  return read.valid & read.op = INSERT & read.bucket = bucket;
end;

function home(key: key_t): bucket_t;
begin
  return 0;
end;

procedure post(var answers: array [lane_t] of array [entry_t] of answer_t;
               request: request_t; status: status_t; row: lane_t; pointer: bucket_t);
begin
  assert !answers[request.lane][request.entry].valid "two answers for one entry";
  answers[request.lane][request.entry].valid := true;
  answers[request.lane][request.entry].status := status;
  if status = HIT | status = INSERTED then
    answers[request.lane][request.entry].row := row;
  endif;
  if status = NEXT then
    answers[request.lane][request.entry].pointer := pointer;
  endif;
end;

procedure clear_answer(var answer: answer_t);
begin
  undefine answer;
  answer.valid := false;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;


startstate "reset"
  undefine arrival;
  undefine queue;
  undefine read;
  undefine write;
  undefine steer;
  undefine response;
  undefine lane;
  undefine sram;
  undefine reference;
  for l: lane_t do
    clear_request(arrival[l]);
    for e: entry_t do
      clear_answer(steer[l][e]);
      clear_answer(response[l][e]);
      lane[l][e].state := IDLE;
    endfor;
  endfor;
  for p: position_t do
    clear_request(queue[p]);
  endfor;
  queued := 0;
  clear_request(read);
  write.valid := false;
  for b: bucket_t do
    sram[b] := empty_word();
    reference[b] := empty_word();
  endfor;
  for k: key_t do
    inserted[k] := false;
  endfor;
  fill := 0;

  -- every bank clears itself after reset
  clear_state := CLEARING;
  clear_row := 0;
end;


-- ONE CLOCK CYCLE
-- Each lane may offer one request: a new key on an idle entry or the reissue of a held one.
function offer_valid(l: lane_t; action: action_t): boolean;
var
  e: entry_t;
begin
  if action = 0 then
    return true;
  elsif action <= ENTRIES then
    return lane[l][action - 1].state = HOLD;
  else
    e := (action - ENTRIES - 1) % ENTRIES;
    return lane[l][e].state = IDLE;
  endif;
end;

procedure offer(l: lane_t; action: action_t; var arrival_out: request_t);
var
  e: entry_t;
  code: 0..2*KEYS-1;
begin
  if action = 0 then
    return;
  elsif action <= ENTRIES then
    e := action - 1;
  else
    e := (action - ENTRIES - 1) % ENTRIES;
    code := (action - ENTRIES - 1) / ENTRIES;
    lane[l][e].op := (code % 2 = 0) ? PROBE : INSERT;
    lane[l][e].key := code / 2;
    lane[l][e].bucket := home(code / 2);
  endif;
  lane[l][e].state := OUT;
  arrival_out.valid := true;
  arrival_out.lane := l;
  arrival_out.entry := e;
  arrival_out.op := lane[l][e].op;
  arrival_out.key := lane[l][e].key;
  arrival_out.bucket := lane[l][e].bucket;
end;

-- The lane that wins arbitration first is a free choice each cycle, which covers every rotation.
ruleset action0: action_t; action1: action_t; first: lane_t; clear_start: boolean do
rule "cycle"
  offer_valid(0, action0) & offer_valid(1, action1) &
  (!clear_start | (clear_state = RUNNING &
     forall l: lane_t do forall e: entry_t do lane[l][e].state = IDLE endforall endforall))
==>
var
  next_arrival: array [lane_t] of request_t;
  next_queue: array [position_t] of request_t;
  next_queued: depth_t;
  next_read: request_t;
  next_write: write_t;
  next_steer: array [lane_t] of array [entry_t] of answer_t;
  next_response: array [lane_t] of array [entry_t] of answer_t;
  word: word_t;
  found: boolean;
  placed: boolean;
  launched: boolean;
  taken: 0..QUEUE_ACCEPTS;
  candidate: request_t;
  order: lane_t;
  steered: boolean;
begin
  next_steer := steer;
  next_queue := queue;
  next_queued := queued;
  clear_request(next_read);
  undefine next_write;
  next_write.valid := false;

  -- LANES TAKE RESPONSES
  for l: lane_t do
    for e: entry_t do
      if response[l][e].valid then
        if lane[l][e].state != OUT then
          error "response for an entry with nothing outstanding";
        endif;
        switch response[l][e].status
        case RETRY:
          lane[l][e].state := HOLD;
        case NEXT:
          lane[l][e].state := HOLD;
          lane[l][e].bucket := response[l][e].pointer;
        case HIT:
          undefine lane[l][e];
          lane[l][e].state := IDLE;
        case MISS:
          if lane[l][e].op != PROBE then
            error "miss answered to an insert";
          endif;
          undefine lane[l][e];
          lane[l][e].state := IDLE;
        case INSERTED, FULL:
          if lane[l][e].op != INSERT then
            error "insert answer to a probe";
          endif;
          undefine lane[l][e];
          lane[l][e].state := IDLE;
        endswitch;
      endif;
    endfor;
  endfor;

  -- LANES ISSUE
  for l: lane_t do
    clear_request(next_arrival[l]);
  endfor;
  offer(0, action0, next_arrival[0]);
  offer(1, action1, next_arrival[1]);

  -- READ AND COMPARE
  if read.valid then
    if FORWARD & write.valid & write.bucket = read.bucket then
      cover true "compare takes the word being written";
      word := write.word;
    else
      word := sram[read.bucket];
    endif;
    assert same_word(word, reference[read.bucket]) "compare sees a stale bucket";

    found := false;
    for s: slot_t do
      if !found & word.slot[s].valid & word.slot[s].key = read.key then
        cover read.op = INSERT "insert finds its key present";
        found := true;
        post(next_steer, read, HIT, word.slot[s].row, 0);
      endif;
    endfor;
    if !found then
      if word.next_valid then
        post(next_steer, read, NEXT, 0, word.next);
      elsif read.op = PROBE then
        post(next_steer, read, MISS, 0, 0);
      else
        placed := false;
        for s: slot_t do
          if !placed & !word.slot[s].valid then
            placed := true;
            word.slot[s].valid := true;
            word.slot[s].key := read.key;
            word.slot[s].row := read.lane;
          endif;
        endfor;
        if placed then
          assert !inserted[read.key] "key inserted twice";
          inserted[read.key] := true;
          post(next_steer, read, INSERTED, read.lane, 0);
        elsif fill = OVERFLOW_ROWS then
          cover true "insert finds the overflow area full";
          post(next_steer, read, FULL, 0, 0);
        else
          cover true "insert allocates an overflow bucket";
          word.next_valid := true;
          word.next := HOME_ROWS + fill;
          fill := fill + 1;
          post(next_steer, read, NEXT, 0, word.next);
        endif;
        if placed | word.next_valid then
          next_write.valid := true;
          next_write.bucket := read.bucket;
          next_write.word := word;
          reference[read.bucket] := word;
        endif;
      endif;
    endif;
  endif;

  -- SRAM PORT
  -- A write-back or a clear row takes the single port, so no address launches that cycle.
  if write.valid then
    sram[write.bucket] := write.word;
  endif;
  if clear_state = CLEARING then
    sram[clear_row] := empty_word();
    reference[clear_row] := empty_word();
    if clear_row = HOME_ROWS + OVERFLOW_ROWS - 1 then
      clear_state := RUNNING;
      fill := 0;
      for k: key_t do
        inserted[k] := false;
      endfor;
    else
      clear_row := clear_row + 1;
    endif;
  elsif clear_state = CLEAR_WAIT & !read.valid & !write.valid then
    clear_state := CLEARING;
    clear_row := 0;
  endif;
  if clear_start then
    clear_state := CLEAR_WAIT;
  endif;

  -- ARBITRATION AND ADDRESS LAUNCH
  launched := false;
  if clear_state != RUNNING then
    if queued > 0 then
      post(next_steer, queue[0], RETRY, 0, 0);
      for p: position_t do
        if p + 1 < queued then
          next_queue[p] := queue[p + 1];
        endif;
      endfor;
      next_queued := queued - 1;
      clear_request(next_queue[next_queued]);
    endif;
  elsif queued > 0 & !write.valid & (FORWARD | !write_pending(queue[0].bucket)) then
    next_read := queue[0];
    launched := true;
    for p: position_t do
      if p + 1 < queued then
        next_queue[p] := queue[p + 1];
      endif;
    endfor;
    next_queued := queued - 1;
    clear_request(next_queue[next_queued]);
  endif;

  cover queued > 0 & write_pending(queue[0].bucket) & clear_state = RUNNING
    "queued request meets a pending write to its bucket";
  cover queued > 0 & write.valid & clear_state = RUNNING "write-back holds the port from a queued request";

  taken := 0;
  for step: lane_t do
    order := (first + step) % LANES;
    candidate := arrival[order];
    if candidate.valid then
      cover clear_state = RUNNING & queued = 0 & write_pending(candidate.bucket)
        "arriving request meets a pending write to its bucket";
      if clear_state != RUNNING | taken = QUEUE_ACCEPTS then
        cover clear_state != RUNNING "request retried during a clear";
        post(next_steer, candidate, RETRY, 0, 0);
      elsif queued = 0 & !launched & !write.valid & (FORWARD | !write_pending(candidate.bucket)) then
        next_read := candidate;
        launched := true;
        taken := taken + 1;
      elsif next_queued < QUEUE_DEPTH then
        next_queue[next_queued] := candidate;
        next_queued := next_queued + 1;
        taken := taken + 1;
      else
        post(next_steer, candidate, RETRY, 0, 0);
      endif;
    endif;
  endfor;

  assert !(launched & (write.valid | clear_state = CLEARING)) "SRAM port read and written in one cycle";

  -- STEERING, ONE RESPONSE PER LANE
  for l: lane_t do
    steered := false;
    for e: entry_t do
      clear_answer(next_response[l][e]);
      if !steered & steer[l][e].valid then
        next_response[l][e] := steer[l][e];
        clear_answer(next_steer[l][e]);
        steered := true;
      endif;
    endfor;
  endfor;

  arrival := next_arrival;
  queue := next_queue;
  queued := next_queued;
  read := next_read;
  write := next_write;
  steer := next_steer;
  response := next_response;
end;
endruleset;


-- OWNERSHIP
invariant "every outstanding entry is in exactly one place"
  forall l: lane_t do forall e: entry_t do
    (lane[l][e].state = OUT) =
      ((arrival[l].valid & arrival[l].entry = e) |
       (exists p: position_t do p < queued & queue[p].lane = l & queue[p].entry = e endexists) |
       (read.valid & read.lane = l & read.entry = e) |
       steer[l][e].valid |
       response[l][e].valid)
  endforall endforall;

invariant "an entry is never in two places"
  forall l: lane_t do forall e: entry_t do
    !(arrival[l].valid & arrival[l].entry = e &
      ((read.valid & read.lane = l & read.entry = e) |
       (exists p: position_t do p < queued & queue[p].lane = l & queue[p].entry = e endexists))) &
    !((read.valid & read.lane = l & read.entry = e) &
      (exists p: position_t do p < queued & queue[p].lane = l & queue[p].entry = e endexists)) &
    !(steer[l][e].valid & response[l][e].valid)
  endforall endforall;

invariant "at most one response per lane per cycle"
  forall l: lane_t do forall e: entry_t do forall f: entry_t do
    (e != f & response[l][e].valid) -> !response[l][f].valid
  endforall endforall endforall;

-- DATA
invariant "the SRAM and the write-back register hold the reference table"
  clear_state = CLEARING |
  forall b: bucket_t do
    (write.valid & write.bucket = b) ? same_word(write.word, reference[b]) : same_word(sram[b], reference[b])
  endforall;

invariant "a key is stored at most once"
  forall k: key_t do
    forall a: bucket_t do forall s: slot_t do forall b: bucket_t do forall t: slot_t do
      (reference[a].slot[s].valid & reference[b].slot[t].valid & reference[a].slot[s].key = k &
       reference[b].slot[t].key = k) -> (a = b & s = t)
    endforall endforall endforall endforall
  endforall;

invariant "chains point into allocated overflow rows only, never twice"
  forall a: bucket_t do
    (reference[a].next_valid -> (reference[a].next >= HOME_ROWS & reference[a].next < HOME_ROWS + fill)) &
    forall b: bucket_t do
      (a != b & reference[a].next_valid & reference[b].next_valid) -> reference[a].next != reference[b].next
    endforall
  endforall;

invariant "every inserted key is reachable from its home bucket"
  clear_state = CLEARING |
  forall k: key_t do
    inserted[k] ->
      exists b: bucket_t do exists s: slot_t do
        reference[b].slot[s].valid & reference[b].slot[s].key = k &
        (b = home(k) | (reference[home(k)].next_valid &
          (reference[home(k)].next = b |
           (reference[reference[home(k)].next].next_valid & reference[reference[home(k)].next].next = b))))
      endexists endexists
  endforall;

invariant "every allocated overflow row is on a chain"
  clear_state = CLEARING |
  forall r: bucket_t do
    (r >= HOME_ROWS & r < HOME_ROWS + fill) ->
      exists a: bucket_t do reference[a].next_valid & reference[a].next = r endexists
  endforall;

-- PROGRESS
liveness "every lane can finish its requests"
  forall l: lane_t do forall e: entry_t do lane[l][e].state = IDLE endforall endforall;
