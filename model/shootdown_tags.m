-- SIZES
-- Three store entries and two tags, the smallest store that is larger than
-- the tag space and not a multiple of it. Two slots of up to two exchanges
-- keep three exchanges live, so the third waits on the first.
const
  ENTRIES : 3;
  TAGS : 2;
  SLOTS : 2;
  PER_BATCH : 2;
  QUEUE : 2;
  STALE_LIMIT : 1;
  RESET_LIMIT : 1;

-- WAIT FORM
-- The wait reads the scoreboard entry of the exchange TAGS earlier. False
-- gives the other form, a count of acknowledgments owed per tag.
  WAIT_ON_ENTRY : true;

-- DESIGN RULES
-- Each switch is true in the design. The make target model-variants turns one
-- off at a time and expects the checker to find a counterexample.
  TAG_WAIT : true;
  WAIT_IDLE_ENTRY : true;
  WATCH_FROM_READ : true;
  TAG_FROM_COUNT : true;
  NEWEST_IS_SENT : true;
  ENTRY_AT_FIRST_REQUEST : true;
  WATCH_SECOND_ACK : true;
  RELEASE_AT_COUNT : true;

type
  entry_t : 0..ENTRIES-1;
  tag_t : 0..TAGS-1;
  origin_t : 0..ENTRIES;          -- ENTRIES marks a stale acknowledgment
  position_t : 0..QUEUE-1;
  store_state_t : enum { FREE, OPEN, CLOSED };
  phase_t : enum { FIRST, SECOND };
  wait_state_t : enum { UNCHECKED, READ, WATCHING, CLEARED };

  ack_t : record
    tag : tag_t;
    origin : origin_t;
  end;

  stage_t : record
    valid : boolean;
    tag : tag_t;
    entry : entry_t;
    origin : origin_t;
  end;

var
  -- store and batcher
  store_state : array [entry_t] of store_state_t;
  batch_end : array [entry_t] of boolean;
  head : entry_t;
  live : 0..ENTRIES;
  batches : 0..SLOTS;

  -- scoreboard
  written : array [entry_t] of boolean;
  sent : array [entry_t] of 0..2;
  acks : array [entry_t] of 0..2;
  copied : array [entry_t] of boolean;
  copy_entry : entry_t;

  -- shootdown unit
  next_entry : entry_t;
  next_count : tag_t;             -- running exchange count modulo TAGS
  phase : phase_t;
  newest_entry : entry_t;
  newest_tag : tag_t;
  exchange_tag : array [entry_t] of tag_t;

  -- tag wait
  check_entry : entry_t;
  wait_state : wait_state_t;
  read_idle : boolean;
  counted_since_read : boolean;
  owed : array [tag_t] of 0..4;

  -- acknowledgment queue and recovery stage
  queue : array [position_t] of ack_t;
  queued : 0..QUEUE;
  stage : stage_t;

  -- distributor
  pending : array [entry_t] of 0..2;
  stale_left : 0..STALE_LIMIT;
  resets_left : 0..RESET_LIMIT;

-- FUNCTIONS
function next_tag() : tag_t;
begin
  if TAG_FROM_COUNT then
    return next_count;
  else
    return next_entry % TAGS;
  end;
end;

-- The entry is the newest exchange's entry less the tag distance, which the
-- tag wait keeps below TAGS.
function recover(t : tag_t) : entry_t;
var base_entry : entry_t;
var base_tag : tag_t;
var distance : tag_t;
begin
  if NEWEST_IS_SENT then
    base_entry := newest_entry;
    base_tag := newest_tag;
  else
    base_entry := next_entry;
    base_tag := next_tag();
  end;
  distance := (base_tag + TAGS - t) % TAGS;
  return (base_entry + ENTRIES - distance) % ENTRIES;
end;

function entry_idle(e : entry_t) : boolean;
begin
  if WAIT_IDLE_ENTRY then
    return !written[e] | acks[e] = sent[e];
  else
    return written[e] & acks[e] = 2;
  end;
end;

function wait_done() : boolean;
begin
  if !TAG_WAIT then
    return true;
  elsif WAIT_ON_ENTRY then
    return wait_state = CLEARED;
  else
    return owed[next_tag()] = 0;
  end;
end;

function next_ready() : boolean;
begin
  return phase = FIRST & store_state[next_entry] = CLOSED & sent[next_entry] = 0;
end;

function open_size() : 0..ENTRIES;
var size : 0..ENTRIES;
begin
  size := 0;
  for e : entry_t do
    if store_state[e] = OPEN then
      size := size + 1;
    end;
  end;
  return size;
end;

function in_flight(e : entry_t) : boolean;
begin
  if stage.valid & stage.origin = e then
    return true;
  end;
  return exists i : position_t do i < queued & queue[i].origin = e end;
end;

function stale_in_flight(t : tag_t) : boolean;
begin
  if stage.valid & stage.origin = ENTRIES & stage.tag = t then
    return true;
  end;
  return exists i : position_t do i < queued & queue[i].origin = ENTRIES & queue[i].tag = t end;
end;

-- An invalidation is outstanding from its request until its own
-- acknowledgment has been counted.
function tag_outstanding(t : tag_t) : boolean;
begin
  return exists e : entry_t do
    store_state[e] = CLOSED & sent[e] > 0 & exchange_tag[e] = t
    & (pending[e] > 0 | in_flight(e))
  end;
end;

function own_acks_counted(e : entry_t) : boolean;
begin
  return sent[e] = 2 & pending[e] = 0 & !in_flight(e) & acks[e] = 2;
end;

function batch_copied() : boolean;
var e : entry_t;
begin
  e := head;
  for i : 0..ENTRIES-1 do
    if !copied[e] then
      return false;
    end;
    if batch_end[e] then
      return true;
    end;
    e := (e + 1) % ENTRIES;
  end;
  error "live batch without an end";
end;

procedure close_batch();
begin
  for e : entry_t do
    if store_state[e] = OPEN then
      store_state[e] := CLOSED;
    end;
  end;
  batch_end[(head + live - 1) % ENTRIES] := true;
end;

procedure push(t : tag_t; origin : origin_t);
begin
  queue[queued].tag := t;
  queue[queued].origin := origin;
  queued := queued + 1;
end;

-- RESET STATE
-- The scoreboard entries have no reset, so their counts are undefined until a
-- descriptor is written, and reading one is an error. The interface peers
-- are reset with the block, which drops every request and acknowledgment.
procedure initialize();
begin
  for e : entry_t do
    store_state[e] := FREE;
    batch_end[e] := false;
    written[e] := false;
    undefine sent[e];
    undefine acks[e];
    copied[e] := false;
    undefine exchange_tag[e];
    pending[e] := 0;
  end;
  head := 0;
  live := 0;
  batches := 0;
  copy_entry := 0;

  next_entry := 0;
  next_count := 0;
  phase := FIRST;
  check_entry := ENTRIES - TAGS;
  wait_state := UNCHECKED;
  read_idle := false;
  counted_since_read := false;
  newest_entry := ENTRIES - 1;
  if TAG_FROM_COUNT then
    newest_tag := TAGS - 1;
  else
    newest_tag := (ENTRIES - 1) % TAGS;
  end;
  for t : tag_t do
    owed[t] := 0;
  end;

  for i : position_t do
    undefine queue[i];
  end;
  queued := 0;
  stage.valid := false;
  undefine stage.tag;
  undefine stage.entry;
  undefine stage.origin;
end;

startstate "reset"
  initialize();
  stale_left := STALE_LIMIT;
  resets_left := RESET_LIMIT;
end;

rule "core reset"
  resets_left > 0
==>
begin
  initialize();
  resets_left := resets_left - 1;
end;

-- POLICY ENGINE AND BATCHER
rule "descriptor accepted"
  live < ENTRIES & (open_size() > 0 | batches < SLOTS)
==>
var e : entry_t;
begin
  e := (head + live) % ENTRIES;
  if open_size() = 0 then
    batches := batches + 1;
  end;
  store_state[e] := OPEN;
  written[e] := true;
  sent[e] := 0;
  acks[e] := 0;
  copied[e] := false;
  live := live + 1;
  if open_size() = PER_BATCH then
    close_batch();
  end;
end;

rule "batch closed on timeout"
  open_size() > 0
==>
begin
  close_batch();
end;

-- SHOOTDOWN
-- A stale acknowledgment is judged when it is counted. Had its tag gone to a
-- new request in the meantime, it would be counted for that request, and no
-- design can tell the two apart. A request therefore waits here while a stale
-- acknowledgment of its tag is in flight.
rule "first invalidation request"
  next_ready() & wait_done() & !stale_in_flight(next_tag())
==>
var t : tag_t;
begin
  wait_state := UNCHECKED;
  read_idle := false;
  counted_since_read := false;
  if ENTRY_AT_FIRST_REQUEST then
    check_entry := (check_entry + 1) % ENTRIES;
  end;
  t := next_tag();
  sent[next_entry] := 1;
  exchange_tag[next_entry] := t;
  pending[next_entry] := 1;
  if !WAIT_ON_ENTRY then
    owed[t] := owed[t] + 1;
  end;
  newest_entry := next_entry;
  newest_tag := t;
  phase := SECOND;
end;

rule "second invalidation request"
  phase = SECOND & !stale_in_flight(exchange_tag[next_entry])
==>
var t : tag_t;
begin
  t := exchange_tag[next_entry];
  sent[next_entry] := 2;
  pending[next_entry] := pending[next_entry] + 1;
  if !WAIT_ON_ENTRY then
    owed[t] := owed[t] + 1;
  end;
  phase := FIRST;
  next_entry := (next_entry + 1) % ENTRIES;
  next_count := (next_count + 1) % TAGS;
  if !ENTRY_AT_FIRST_REQUEST then
    check_entry := (check_entry + 1) % ENTRIES;
  end;
end;

-- TAG WAIT
-- The wait's entry is read as soon as the exchange ahead has sent its first
-- request, or at reset, which may be before the waiting exchange is written
-- or its batch closed. The result returns later, and a count of that entry
-- after the read must still reach the unit, which the RTL gets from the bank
-- pipeline's order.
rule "tag wait entry read"
  TAG_WAIT & WAIT_ON_ENTRY & wait_state = UNCHECKED
==>
begin
  wait_state := READ;
  read_idle := entry_idle(check_entry);
  counted_since_read := false;
end;

rule "tag wait result returned"
  wait_state = READ
==>
begin
  if read_idle | (WATCH_FROM_READ & counted_since_read) then
    wait_state := CLEARED;
  else
    wait_state := WATCHING;
  end;
  read_idle := false;
  counted_since_read := false;
end;

-- DISTRIBUTOR
-- Acknowledgments return in any order, into a queue of two.
ruleset e : entry_t do
  rule "acknowledgment accepted"
    pending[e] > 0 & queued < QUEUE
  ==>
  begin
    pending[e] := pending[e] - 1;
    push(exchange_tag[e], e);
    if !WAIT_ON_ENTRY & !RELEASE_AT_COUNT then
      owed[exchange_tag[e]] := owed[exchange_tag[e]] - 1;
    end;
  end;
end;

ruleset t : tag_t do
  rule "stale acknowledgment accepted"
    stale_left > 0 & queued < QUEUE & !tag_outstanding(t)
  ==>
  begin
    stale_left := stale_left - 1;
    push(t, ENTRIES);
  end;
end;

-- RECOVERY STAGE
rule "acknowledgment enters recovery stage"
  queued > 0 & !stage.valid
==>
begin
  stage.valid := true;
  stage.tag := queue[0].tag;
  stage.origin := queue[0].origin;
  stage.entry := recover(queue[0].tag);
  for i : position_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- The stage may hold the entry recovered on its way in, or hold the tag and
-- recover from the newest exchange on its way out. Each acknowledgment takes
-- either, so both designs are checked.
ruleset late : boolean do
  rule "acknowledgment counted or discarded"
    stage.valid
  ==>
  var e : entry_t;
  var counted : boolean;
  begin
    if late then
      e := recover(stage.tag);
    else
      e := stage.entry;
    end;

    counted := false;
    if written[e] then
      counted := acks[e] < sent[e];
    end;

    if counted then
      if stage.origin = ENTRIES then
        error "stale acknowledgment counted";
      end;
      if stage.origin != e then
        error "acknowledgment counted for another exchange";
      end;
      acks[e] := acks[e] + 1;
      if (acks[e] = 2 | !WATCH_SECOND_ACK) & e = check_entry then
        if wait_state = READ then
          counted_since_read := true;
        elsif wait_state = WATCHING then
          wait_state := CLEARED;
        end;
      end;
      if !WAIT_ON_ENTRY & RELEASE_AT_COUNT then
        assert owed[stage.tag] > 0 "tag released twice";
        owed[stage.tag] := owed[stage.tag] - 1;
      end;
    elsif stage.origin != ENTRIES then
      error "acknowledgment of an outstanding invalidation discarded";
    end;

    stage.valid := false;
    undefine stage.tag;
    undefine stage.entry;
    undefine stage.origin;
  end;
end;

-- COPY AND COMMIT
-- Reads, writes and write responses of an exchange are one step here.
rule "exchange copied"
  store_state[copy_entry] = CLOSED & !copied[copy_entry] & acks[copy_entry] = 2
==>
begin
  assert own_acks_counted(copy_entry) "reads before both acknowledgments";
  copied[copy_entry] := true;
  copy_entry := (copy_entry + 1) % ENTRIES;
end;

rule "batch committed"
  live > 0 & store_state[head] = CLOSED & batch_copied()
==>
var last : boolean;
begin
  last := false;
  while !last do
    assert own_acks_counted(head) "commit before both acknowledgments";
    last := batch_end[head];
    store_state[head] := FREE;
    batch_end[head] := false;
    copied[head] := false;
    undefine exchange_tag[head];
    head := (head + 1) % ENTRIES;
    live := live - 1;
  end;
  batches := batches - 1;
end;

-- PROPERTIES
invariant "acknowledgment count within requests"
  forall e : entry_t do written[e] -> acks[e] <= sent[e] end;

liveness "every descriptor commits"
  live = 0 & queued = 0 & !stage.valid;

-- REACH
-- A cover that is never reached fails the run.
cover "request held by the tag wait"
  next_ready() & store_state[check_entry] = CLOSED & sent[check_entry] = 2
  & acks[check_entry] < 2 & !wait_done();

cover "held request and the acknowledgment that frees it in the stage"
  next_ready() & !wait_done() & stage.valid & stage.origin = check_entry;

cover "count between the wait's read and its result"
  !WAIT_ON_ENTRY | (wait_state = READ & counted_since_read);

cover "wait on an entry that a later exchange has taken"
  !WAIT_ON_ENTRY
  | (wait_state = CLEARED & store_state[check_entry] = CLOSED & sent[check_entry] = 0);

cover "wait on an entry not written since reset"
  !WAIT_ON_ENTRY | (wait_state = CLEARED & !written[check_entry]);

cover "wait read between the requests of the exchange ahead"
  !WAIT_ON_ENTRY | (phase = SECOND & wait_state = READ);

cover "wait cleared before the waiting exchange is written"
  !WAIT_ON_ENTRY | (phase = FIRST & wait_state = CLEARED & store_state[next_entry] = FREE);

cover "older exchange recovered across the wrap"
  stage.valid & stage.origin = ENTRIES - 1 & newest_entry = 0;

cover "batch range wraps"
  store_state[ENTRIES - 1] = CLOSED & !batch_end[ENTRIES - 1] & store_state[0] = CLOSED;

cover "stale acknowledgment for an unwritten entry"
  stage.valid & stage.origin = ENTRIES & !written[stage.entry];

cover "stale acknowledgment for a freed entry"
  stage.valid & stage.origin = ENTRIES & written[stage.entry] & store_state[stage.entry] = FREE;

cover "stale acknowledgment for an exchange not yet sent"
  stage.valid & stage.origin = ENTRIES & store_state[stage.entry] = CLOSED & sent[stage.entry] = 0;

cover "stale acknowledgment between the two requests"
  stage.valid & stage.origin = ENTRIES & store_state[stage.entry] = CLOSED
  & sent[stage.entry] = 1 & acks[stage.entry] = 1;
