-- SIZES
const
  ENTRIES : 4;
  SLOTS : 2;
  PER_BATCH : 2;
  BATCHES : 3;
  BURSTS : 2;

-- DESIGN RULES
-- Each switch is true in the design. The make target model-variants turns one
-- off at a time and expects the checker to find a counterexample.
  FORWARD_AT_LOAD : true;
  READ_DONE_BEFORE_WRITES : true;

type
  entry_t : 0..ENTRIES-1;
  entry_choice_t : 0..ENTRIES;
  slot_t : 0..SLOTS-1;
  batch_t : 0..BATCHES-1;
  op_t : enum { CLEAR_ENTRY, ACKNOWLEDGE, READ_DONE, WRITE_RESPONSE, COMMIT_READ };
  slot_state_t : enum { FREE, FILLING, CLOSED, COMPLETE, COMMITTING };

  entry_value_t : record
    acks : 0..2;
    reads : 0..2;
    responses : 0..BURSTS;
    failed : boolean;
  end;

  stage_t : record
    valid : boolean;
    op : op_t;
    entry : entry_t;
    failed : boolean;
    data : entry_value_t;
    poison : boolean;
    expect : entry_value_t;
  end;

  forward_t : record
    valid : boolean;
    entry : entry_t;
    value : entry_value_t;
  end;

var
  -- register file and pipeline
  regfile : array [entry_t] of entry_value_t;
  read_stage : stage_t;
  modify_stage : stage_t;
  forward : forward_t;

  -- slot table and batch counts
  slot_state : array [slot_t] of slot_state_t;
  slot_count : array [slot_t] of 0..3*PER_BATCH;
  open_batch : 0..BATCHES;
  filled : 0..PER_BATCH;
  commit_batch : 0..BATCHES;
  commit_issued : 0..PER_BATCH;
  commit_done : 0..PER_BATCH;

  -- event sources, each held until accepted
  descriptor_valid : boolean;
  ack_valid : boolean;
  ack_entry : entry_t;
  read_valid : boolean;
  read_entry : entry_t;
  response_valid : boolean;
  response_entry : entry_t;
  response_error : boolean;

  -- checker state
  shadow : array [entry_t] of entry_value_t;
  acks_given : array [entry_t] of 0..2;
  reads_given : array [entry_t] of 0..2;
  reads_taken : array [entry_t] of 0..2;
  responses_given : array [entry_t] of 0..BURSTS;
  errors_given : array [entry_t] of boolean;
  released : array [entry_t] of boolean;
  decrements : array [slot_t] of 0..3*PER_BATCH;
  finished : boolean;

-- HELPERS
function slot_of_batch(b : batch_t) : slot_t;
begin
  return b % SLOTS;
end;

function first_entry(b : batch_t) : entry_t;
begin
  return (b * PER_BATCH) % ENTRIES;
end;

-- With four entries and two slots each slot owns two fixed entries.
function slot_of_entry(e : entry_t) : slot_t;
begin
  return e / PER_BATCH;
end;

function apply(op : op_t; base : entry_value_t; failed : boolean) : entry_value_t;
var result : entry_value_t;
begin
  result := base;
  switch op
    case CLEAR_ENTRY:
      result.acks := 0;
      result.reads := 0;
      result.responses := 0;
      result.failed := false;
    case ACKNOWLEDGE:
      result.acks := base.acks + 1;
    case READ_DONE:
      result.reads := base.reads + 1;
    case WRITE_RESPONSE:
      result.responses := base.responses + 1;
      result.failed := base.failed | failed;
    case COMMIT_READ:
  end;
  return result;
end;

function complete(v : entry_value_t) : boolean;
begin
  return v.acks = 2 & v.reads = 2 & v.responses = BURSTS;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.entry;
  undefine s.failed;
  undefine s.data;
  undefine s.poison;
  undefine s.expect;
end;

-- START
startstate
  for e : entry_t do
    -- The register file has no reset. Its power-up contents are arbitrary, so
    -- they start at the largest counts, which the clear must remove.
    regfile[e].acks := 2;
    regfile[e].reads := 2;
    regfile[e].responses := BURSTS;
    regfile[e].failed := true;
    shadow[e] := regfile[e];
    acks_given[e] := 0;
    reads_given[e] := 0;
    reads_taken[e] := 0;
    responses_given[e] := 0;
    errors_given[e] := false;
    released[e] := false;
  end;
  clear_stage(read_stage);
  clear_stage(modify_stage);
  forward.valid := false;
  undefine forward.entry;
  undefine forward.value;

  for s : slot_t do
    slot_state[s] := FREE;
    slot_count[s] := 0;
    decrements[s] := 0;
  end;
  open_batch := 0;
  filled := 0;
  finished := false;
  commit_batch := 0;
  commit_issued := 0;
  commit_done := 0;

  descriptor_valid := false;
  ack_valid := false;
  undefine ack_entry;
  read_valid := false;
  undefine read_entry;
  response_valid := false;
  undefine response_entry;
  undefine response_error;
end;

-- NEW EVENTS
-- Events arrive at their sources between clock edges, in any number and
-- order, and each source holds its event until the pipeline takes it.
rule "descriptor arrives"
  !descriptor_valid & open_batch < BATCHES
  & (slot_state[slot_of_batch(open_batch)] = FREE
     | slot_state[slot_of_batch(open_batch)] = FILLING)
==>
begin
  descriptor_valid := true;
end;

ruleset e : entry_t do
  rule "acknowledgment arrives"
    !ack_valid & acks_given[e] < 2 & slot_state[slot_of_entry(e)] = CLOSED
  ==>
  begin
    ack_valid := true;
    ack_entry := e;
    acks_given[e] := acks_given[e] + 1;
  end;

  rule "read done arrives"
    !read_valid & released[e] & reads_given[e] < 2
  ==>
  begin
    read_valid := true;
    read_entry := e;
    reads_given[e] := reads_given[e] + 1;
  end;
end;

-- The read-done events are not in the batch count. The copy engine therefore
-- issues an exchange's first write burst only after the scoreboard has taken
-- both of its read-done events, so that a late read error still reaches the
-- commit read.
ruleset e : entry_t; failed : boolean do
  rule "write response arrives"
    !response_valid & responses_given[e] < BURSTS
    & (READ_DONE_BEFORE_WRITES -> reads_taken[e] = 2)
    & reads_given[e] = 2
  ==>
  begin
    response_valid := true;
    response_entry := e;
    response_error := failed;
    responses_given[e] := responses_given[e] + 1;
    errors_given[e] := errors_given[e] | failed;
  end;
end;

-- ONE CLOCK CYCLE
rule "cycle"
  true
==>
var base : entry_value_t;
var result : entry_value_t;
var write_valid : boolean;
var write_entry : entry_t;
var next_modify : stage_t;
var next_read : stage_t;
var selected : boolean;
var completion : boolean;
var completion_slot : slot_t;
var ack_taken : boolean;
var ack_slot : slot_t;
var slot : slot_t;
var decrement : 0..2;
var commit_finished : boolean;
begin
  -- MODIFY AND WRITE
  write_valid := false;
  completion := false;
  commit_finished := false;
  if modify_stage.valid then
    if forward.valid & forward.entry = modify_stage.entry then
      base := forward.value;
    else
      if modify_stage.poison & modify_stage.op != CLEAR_ENTRY then
        error "update used undefined read data";
      end;
      base := modify_stage.data;
    end;
    result := apply(modify_stage.op, base, modify_stage.failed);
    assert result = modify_stage.expect "scoreboard update lost";

    write_valid := true;
    write_entry := modify_stage.entry;
    regfile[write_entry] := result;

    if modify_stage.op = ACKNOWLEDGE & result.acks = 2 then
      released[write_entry] := true;
    end;
    if modify_stage.op = WRITE_RESPONSE & result.responses = BURSTS then
      completion := true;
      completion_slot := slot_of_entry(write_entry);
    end;
    if modify_stage.op = COMMIT_READ then
      assert complete(result) "commit read an incomplete entry";
      assert result.failed = errors_given[write_entry] "commit lost an error";
      if commit_done + 1 = PER_BATCH then
        commit_finished := true;
      end;
      commit_done := commit_done + 1;
    end;
  end;

  -- READ DATA REGISTER
  -- The forwarding register is also compared here, for the update two behind,
  -- whose read met the write on the same edge.
  next_modify := read_stage;
  if read_stage.valid then
    if FORWARD_AT_LOAD & forward.valid & forward.entry = read_stage.entry then
      next_modify.data := forward.value;
      next_modify.poison := false;
    end;
  end;

  -- ARBITRATION AND READ
  selected := true;
  ack_taken := false;
  next_read.valid := true;
  next_read.failed := false;
  if descriptor_valid then
    next_read.op := CLEAR_ENTRY;
    next_read.entry := first_entry(open_batch) + filled;
    descriptor_valid := false;
    if filled + 1 = PER_BATCH then
      slot_state[slot_of_batch(open_batch)] := CLOSED;
      slot_count[slot_of_batch(open_batch)] := 3 * PER_BATCH;
      decrements[slot_of_batch(open_batch)] := 0;
      open_batch := open_batch + 1;
      filled := 0;
    else
      slot_state[slot_of_batch(open_batch)] := FILLING;
      filled := filled + 1;
    end;
  elsif commit_batch < BATCHES & commit_issued < PER_BATCH
        & slot_state[slot_of_batch(commit_batch)] = COMMITTING then
    next_read.op := COMMIT_READ;
    next_read.entry := first_entry(commit_batch) + commit_issued;
    commit_issued := commit_issued + 1;
  elsif response_valid then
    next_read.op := WRITE_RESPONSE;
    next_read.entry := response_entry;
    next_read.failed := response_error;
    response_valid := false;
    undefine response_entry;
    undefine response_error;
  elsif read_valid then
    next_read.op := READ_DONE;
    next_read.entry := read_entry;
    reads_taken[read_entry] := reads_taken[read_entry] + 1;
    read_valid := false;
    undefine read_entry;
  elsif ack_valid then
    next_read.op := ACKNOWLEDGE;
    next_read.entry := ack_entry;
    ack_taken := true;
    ack_slot := slot_of_entry(ack_entry);
    ack_valid := false;
    undefine ack_entry;
  else
    selected := false;
  end;

  if selected then
    if write_valid & write_entry = next_read.entry then
      undefine next_read.data;
      next_read.poison := true;
    else
      next_read.data := regfile[next_read.entry];
      next_read.poison := false;
    end;
    next_read.expect := apply(next_read.op, shadow[next_read.entry], next_read.failed);
    if next_read.op = CLEAR_ENTRY then
      acks_given[next_read.entry] := 0;
      reads_given[next_read.entry] := 0;
      reads_taken[next_read.entry] := 0;
      responses_given[next_read.entry] := 0;
      errors_given[next_read.entry] := false;
      released[next_read.entry] := false;
    end;
    shadow[next_read.entry] := next_read.expect;
  else
    clear_stage(next_read);
  end;

  -- COMMIT
  -- Commit sees the zero flag as registered, one cycle after the count
  -- reached zero.
  if commit_finished then
    slot_state[slot_of_batch(commit_batch)] := FREE;
    commit_batch := commit_batch + 1;
    commit_issued := 0;
    commit_done := 0;
  elsif commit_batch < BATCHES then
    slot := slot_of_batch(commit_batch);
    if slot_state[slot] = COMPLETE & commit_issued = 0 & commit_done = 0 then
      for i : 0..PER_BATCH-1 do
        assert complete(shadow[first_entry(commit_batch) + i]) "commit before the last event";
      end;
      slot_state[slot] := COMMITTING;
    end;
  end;

  -- BATCH COUNTS
  -- Zero is tested on the old count and this cycle's decrements, an
  -- acknowledgment taken now and a write completion leaving the pipeline.
  for s : slot_t do
    decrement := 0;
    if ack_taken & ack_slot = s then
      decrement := decrement + 1;
    end;
    if completion & completion_slot = s then
      decrement := decrement + 1;
    end;
    if decrement > 0 then
      if slot_state[s] != CLOSED | slot_count[s] < decrement then
        error "event for a batch that expects none";
      end;
      decrements[s] := decrements[s] + decrement;
      if slot_count[s] = decrement then
        assert decrements[s] = 3 * PER_BATCH "count reached zero early";
        slot_state[s] := COMPLETE;
      end;
      slot_count[s] := slot_count[s] - decrement;
    end;
  end;

  -- PIPELINE REGISTERS
  if write_valid then
    forward.valid := true;
    forward.entry := write_entry;
    forward.value := regfile[write_entry];
  end;
  modify_stage := next_modify;
  read_stage := next_read;
end;

-- END
-- The checker runs with stuttering deadlock detection, which flags a state
-- whose every cycle leaves it unchanged. Toggling a flag after the last commit
-- keeps the finished state from counting as one.
rule "finished"
  commit_batch = BATCHES
==>
begin
  finished := !finished;
end;
