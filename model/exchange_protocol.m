-- SIZES
const
  SLOTS : 2;
  BATCHES : 2;
  PER_BATCH : 2;
  EXCHANGES : 4;
  LINES : 2;
  FRAMES : 4;
  STORE_LIMIT : 1;
  SCENARIOS : 3;

-- DESIGN RULES
-- Each switch is true in the design. The make target model-variants turns one
-- off at a time and expects the checker to find a counterexample.
  ACKS_BEFORE_READS : true;
  HAZARD_CHECK : true;
  READS_AFTER_DRAIN_START : true;

type
  exchange_t : 0..EXCHANGES-1;
  batch_t : 0..BATCHES-1;
  frame_t : 0..FRAMES-1;
  line_t : 0..LINES-1;
  page_t : 0..1;
  bank_t : 0..1;
  bank_line_t : 0..2*LINES-1;
  value_t : 0..FRAMES*LINES+STORE_LIMIT-1;
  burst_count_t : 0..EXCHANGES*LINES;
  batch_state_t : enum { OPEN, CLOSED, COMMITTING, COMMITTED };
  write_state_t : enum { WRITE_IDLE, WRITE_ISSUED };

  write_t : record
    state : write_state_t;
    data : value_t;
  end;

var
  -- descriptors
  frame_a : array [exchange_t] of frame_t;
  frame_b : array [exchange_t] of frame_t;

  -- memory, translations and core stores
  memory : array [frame_t] of array [line_t] of value_t;
  expected : array [frame_t] of array [line_t] of value_t;
  mapped : array [frame_t] of boolean;
  stores : 0..STORE_LIMIT;

  -- batcher and commit
  accepted : 0..EXCHANGES;
  batch_state : array [batch_t] of batch_state_t;
  outstanding : array [batch_t] of 0..3*PER_BATCH;
  commit_batch : 0..BATCHES;
  remap_next : 0..EXCHANGES;
  status_records : 0..SLOTS;

  -- shootdown
  inval_next : 0..2*EXCHANGES;
  inval_pending : array [exchange_t] of array [page_t] of boolean;
  acks : array [exchange_t] of 0..2;

  -- copy engine
  copy_next : 0..EXCHANGES;
  ar_issued : array [page_t] of burst_count_t;
  r_accepted : array [page_t] of burst_count_t;
  r_valid : boolean;
  r_id : page_t;
  r_data : value_t;
  line_full : array [bank_t] of array [bank_line_t] of boolean;
  line_data : array [bank_t] of array [bank_line_t] of value_t;
  drain_count : 0..EXCHANGES*2*LINES;
  writes : array [exchange_t] of array [bank_line_t] of write_t;
  b_count : array [page_t] of burst_count_t;

-- HELPERS
function batch_of(x : exchange_t) : batch_t;
begin
  return x / PER_BATCH;
end;

function bank_of(x : exchange_t) : bank_t;
begin
  return x % 2;
end;

function page_frame(x : exchange_t; p : page_t) : frame_t;
begin
  if p = 0 then
    return frame_a[x];
  else
    return frame_b[x];
  end;
end;

-- Page A's lines go to frame B and page B's lines to frame A.
function write_frame(x : exchange_t; i : bank_line_t) : frame_t;
begin
  if i < LINES then
    return frame_b[x];
  else
    return frame_a[x];
  end;
end;

function pages_read(x : exchange_t) : boolean;
begin
  return r_accepted[0] >= (x + 1) * LINES & r_accepted[1] >= (x + 1) * LINES;
end;

function write_complete(x : exchange_t) : boolean;
begin
  return b_count[0] >= (x + 1) * LINES & b_count[1] >= (x + 1) * LINES;
end;

function invals_sent(x : exchange_t) : 0..2;
begin
  if inval_next >= 2 * x + 2 then
    return 2;
  elsif inval_next = 2 * x + 1 then
    return 1;
  else
    return 0;
  end;
end;

function shares_frame(x : exchange_t; y : exchange_t) : boolean;
begin
  return frame_a[x] = frame_a[y] | frame_a[x] = frame_b[y]
       | frame_b[x] = frame_a[y] | frame_b[x] = frame_b[y];
end;

function uses_frame(x : exchange_t; f : frame_t) : boolean;
begin
  return frame_a[x] = f | frame_b[x] = f;
end;

-- A frame is still submitted while an accepted exchange after x names it.
function submitted_later(x : exchange_t; f : frame_t) : boolean;
begin
  return exists y : exchange_t do y > x & y < accepted & uses_frame(y, f) end;
end;

-- The registered rready looks at the next beat of both IDs, because it cannot
-- know which ID the memory answers next.
function line_free_for(p : page_t) : boolean;
var x : exchange_t;
begin
  if r_accepted[p] >= ar_issued[p] then
    return true;
  end;
  x := r_accepted[p] / LINES;
  return !line_full[bank_of(x)][p * LINES + r_accepted[p] % LINES];
end;

function reads_allowed(x : exchange_t) : boolean;
begin
  if x >= copy_next then
    return false;
  end;
  if HAZARD_CHECK then
    if exists y : exchange_t do y < x & !write_complete(y) & shares_frame(x, y) end then
      return false;
    end;
  end;
  if READS_AFTER_DRAIN_START & x >= 2 then
    if !pages_read(x - 2) then
      return false;
    end;
  end;
  return true;
end;

procedure decrement(b : batch_t);
begin
  if batch_state[b] != CLOSED | outstanding[b] = 0 then
    error "event for a batch that expects none";
  end;
  outstanding[b] := outstanding[b] - 1;
end;

-- SCENARIOS
-- Each start state is one descriptor list. Frames are shared inside a batch
-- and across batches, and frame A equals frame B in some exchanges. In the
-- second list exchange 2 shares no frame with the exchanges before it, so its
-- reads are held by nothing but the bank rule.
procedure set_exchange(x : exchange_t; a : frame_t; b : frame_t);
begin
  frame_a[x] := a;
  frame_b[x] := b;
end;

ruleset s : 0..SCENARIOS-1 do
  startstate "scenario"
    if s = 0 then
      set_exchange(0, 0, 1);
      set_exchange(1, 1, 2);
      set_exchange(2, 2, 3);
      set_exchange(3, 3, 3);
    elsif s = 1 then
      set_exchange(0, 0, 1);
      set_exchange(1, 2, 2);
      set_exchange(2, 3, 3);
      set_exchange(3, 1, 0);
    else
      set_exchange(0, 0, 1);
      set_exchange(1, 2, 3);
      set_exchange(2, 3, 0);
      set_exchange(3, 1, 2);
    end;

    for f : frame_t do
      for l : line_t do
        memory[f][l] := f * LINES + l;
        expected[f][l] := f * LINES + l;
      end;
      mapped[f] := true;
    end;
    stores := 0;

    accepted := 0;
    for b : batch_t do
      batch_state[b] := OPEN;
      outstanding[b] := 0;
    end;
    commit_batch := 0;
    remap_next := 0;
    status_records := 0;

    inval_next := 0;
    for x : exchange_t do
      for p : page_t do
        inval_pending[x][p] := false;
      end;
      acks[x] := 0;
      for i : bank_line_t do
        writes[x][i].state := WRITE_IDLE;
        undefine writes[x][i].data;
      end;
    end;

    copy_next := 0;
    for p : page_t do
      ar_issued[p] := 0;
      r_accepted[p] := 0;
      b_count[p] := 0;
    end;
    r_valid := false;
    undefine r_id;
    undefine r_data;
    for k : bank_t do
      for i : bank_line_t do
        line_full[k][i] := false;
        undefine line_data[k][i];
      end;
    end;
    drain_count := 0;
  end;
end;

-- POLICY ENGINE AND BATCHER
rule "descriptor accepted"
  accepted < EXCHANGES
  & (accepted / PER_BATCH < SLOTS | batch_state[accepted / PER_BATCH - SLOTS] = COMMITTED)
==>
var b : batch_t;
begin
  b := accepted / PER_BATCH;
  accepted := accepted + 1;
  if accepted % PER_BATCH = 0 then
    batch_state[b] := CLOSED;
    outstanding[b] := 3 * PER_BATCH;
  end;
end;

-- CORE STORES
-- A store through an old translation is allowed until the invalidation of
-- that frame is acknowledged.
ruleset f : frame_t; l : line_t do
  rule "core store"
    mapped[f] & stores < STORE_LIMIT
  ==>
  begin
    memory[f][l] := FRAMES * LINES + stores;
    expected[f][l] := FRAMES * LINES + stores;
    stores := stores + 1;
  end;
end;

-- SHOOTDOWN
rule "invalidation request"
  inval_next < 2 * EXCHANGES & batch_state[batch_of(inval_next / 2)] != OPEN
==>
begin
  inval_pending[inval_next / 2][inval_next % 2] := true;
  inval_next := inval_next + 1;
end;

-- The distributor removes the translation and acknowledges. Doing both in one
-- step lets core stores run up to the acknowledgment, the widest case.
ruleset x : exchange_t; p : page_t do
  rule "invalidation acknowledgment"
    inval_pending[x][p]
  ==>
  begin
    inval_pending[x][p] := false;
    mapped[page_frame(x, p)] := false;

    if acks[x] >= invals_sent(x) then
      error "acknowledgment without an outstanding invalidation";
    end;
    acks[x] := acks[x] + 1;
    decrement(batch_of(x));
  end;
end;

-- COPY ENGINE
rule "exchange accepted for copy"
  copy_next < EXCHANGES
  & batch_state[batch_of(copy_next)] != OPEN
  & (!ACKS_BEFORE_READS | acks[copy_next] = 2)
==>
begin
  copy_next := copy_next + 1;
end;

ruleset p : page_t do
  rule "read burst issued"
    ar_issued[p] < EXCHANGES * LINES & reads_allowed(ar_issued[p] / LINES)
  ==>
  var x : exchange_t;
  begin
    x := ar_issued[p] / LINES;
    if ACKS_BEFORE_READS then
      assert acks[x] = 2 "read before both acknowledgments";
    end;
    ar_issued[p] := ar_issued[p] + 1;
  end;
end;

-- Beats of one ID return in order, the two IDs in any order. A presented beat
-- stays on the channel until it is accepted.
ruleset p : page_t do
  rule "read beat presented"
    !r_valid & r_accepted[p] < ar_issued[p]
  ==>
  var x : exchange_t;
  begin
    x := r_accepted[p] / LINES;
    r_valid := true;
    r_id := p;
    r_data := memory[page_frame(x, p)][r_accepted[p] % LINES];
  end;
end;

rule "read beat accepted"
  r_valid & line_free_for(0) & line_free_for(1)
==>
var x : exchange_t;
var k : bank_t;
var i : bank_line_t;
begin
  if r_accepted[r_id] >= ar_issued[r_id] then
    error "read beat without an outstanding read";
  end;
  x := r_accepted[r_id] / LINES;
  k := bank_of(x);
  i := r_id * LINES + r_accepted[r_id] % LINES;
  assert !line_full[k][i] "staging line written while full";
  line_full[k][i] := true;
  line_data[k][i] := r_data;
  r_accepted[r_id] := r_accepted[r_id] + 1;
  r_valid := false;
  undefine r_id;
  undefine r_data;
end;

-- Drains run one exchange after another, so one counter gives the exchange
-- and the line.
rule "drain read and write issued"
  drain_count < EXCHANGES * 2 * LINES & pages_read(drain_count / (2 * LINES))
==>
var x : exchange_t;
var k : bank_t;
var i : bank_line_t;
begin
  x := drain_count / (2 * LINES);
  k := bank_of(x);
  i := drain_count % (2 * LINES);
  assert line_full[k][i] "staging line drained while free";
  assert r_accepted[0] >= (x + 1) * LINES & r_accepted[1] >= (x + 1) * LINES
    "write before both pages are read";
  writes[x][i].state := WRITE_ISSUED;
  writes[x][i].data := line_data[k][i];
  line_full[k][i] := false;
  undefine line_data[k][i];
  drain_count := drain_count + 1;
end;

-- The memory performs a write when it returns its response. Write responses
-- of one ID return in order. ID 0 here stands for the writes of page A's lines
-- (AWID 3), ID 1 for page B's lines (AWID 2).
ruleset q : page_t do
  rule "write performed and answered"
    b_count[q] < EXCHANGES * LINES
    & writes[b_count[q] / LINES][q * LINES + b_count[q] % LINES].state = WRITE_ISSUED
  ==>
  var x : exchange_t;
  var i : bank_line_t;
  begin
    x := b_count[q] / LINES;
    i := q * LINES + b_count[q] % LINES;
    memory[write_frame(x, i)][i % LINES] := writes[x][i].data;
    writes[x][i].state := WRITE_IDLE;
    undefine writes[x][i].data;
    b_count[q] := b_count[q] + 1;
    if write_complete(x) then
      decrement(batch_of(x));
    end;
  end;
end;

-- COMMIT
rule "batch commit starts"
  commit_batch < BATCHES
  & batch_state[commit_batch] = CLOSED
  & outstanding[commit_batch] = 0
  & status_records < SLOTS
==>
begin
  assert commit_batch = 0 | batch_state[commit_batch - 1] = COMMITTED "batches out of order";
  batch_state[commit_batch] := COMMITTING;
  status_records := status_records + 1;
end;

rule "remap update"
  remap_next < EXCHANGES & batch_state[batch_of(remap_next)] = COMMITTING
==>
var x : exchange_t;
var keep : value_t;
begin
  x := remap_next;
  for y : exchange_t do
    if batch_of(y) = batch_of(x) then
      assert write_complete(y) "remap update before a write response";
      assert acks[y] = 2 "remap update before an acknowledgment";
    end;
  end;

  for l : line_t do
    keep := expected[frame_a[x]][l];
    expected[frame_a[x]][l] := expected[frame_b[x]][l];
    expected[frame_b[x]][l] := keep;
  end;

  for f : frame_t do
    if uses_frame(x, f) & !submitted_later(x, f) then
      for l : line_t do
        assert memory[f][l] = expected[f][l] "frame contents wrong at remap update";
      end;
      mapped[f] := true;
    end;
  end;

  remap_next := remap_next + 1;
  if remap_next % PER_BATCH = 0 then
    batch_state[batch_of(x)] := COMMITTED;
    commit_batch := commit_batch + 1;
  end;
end;

rule "status record popped"
  status_records > 0
==>
begin
  status_records := status_records - 1;
end;

rule "all batches committed"
  commit_batch = BATCHES
==>
begin
end;

-- PROPERTIES
invariant "memory matches descriptor order when idle"
  commit_batch = BATCHES
  -> forall f : frame_t do forall l : line_t do memory[f][l] = expected[f][l] end end;

liveness "every batch commits"
  commit_batch = BATCHES;
