-- SIZES
-- Two entries in each bank, row 0 in the bank's first file and row 1 in its
-- second, both at file address 0 as rows 0 and 128 are. One slot, so that a
-- batch takes a decrement from both banks in one cycle and its slot is
-- reused by the next batch, which lies in the second files.
const
  ENTRIES : 4;
  SLOTS : 1;
  PER_BATCH : 2;
  BATCHES : 2;
  BURSTS : 1;
  READS : 1;
  CHECKS : 1;

-- DESIGN RULES
-- Each switch is true in the design. The make target model-variants turns one
-- off at a time and expects the checker to find a counterexample.
  FORWARD_THIRD_WRITE : true;
  READ_DONE_BEFORE_RESPONSES : true;
  FORWARD_FULL_ROW : true;
  WRITE_ONE_FILE : true;
  SELECT_AFTER_READ : true;
  WRITTEN_AT_GRANT : true;

type
  entry_t : 0..ENTRIES-1;
  bank_t : 0..1;
  index_t : 0..ENTRIES/2-1;
  file_t : 0..1;
  slot_t : 0..SLOTS-1;
  batch_t : 0..BATCHES-1;
  kind_t : enum { CLEAR_ENTRY, SENT, READ_DONE, WRITE_RESPONSE, ACKNOWLEDGE, COMMIT_READ, CHECK };
  slot_state_t : enum { FREE, FILLING, CLOSED, COMMITTING };

  entry_value_t : record
    sent : 0..2;
    acks : 0..2;
    reads : 0..READS;
    responses : 0..BURSTS;
    read_error : boolean;
    slot : slot_t;
  end;

  stage_t : record
    valid : boolean;
    kind : kind_t;
    index : index_t;
    slot : slot_t;
    failed : boolean;
    data : entry_value_t;
    poison : boolean;
    expect : entry_value_t;
    written : boolean;
  end;

  written_t : record
    valid : boolean;
    index : index_t;
    value : entry_value_t;
  end;

  bank_state_t : record
    regfile : array [file_t] of entry_value_t;
    s1 : stage_t;
    s2 : stage_t;
    s3 : stage_t;
    s3_written : boolean;
    forward_s4 : boolean;
    forward_w1 : boolean;
    forward_w2 : boolean;
    s4 : written_t;
    w1 : written_t;
    w2_value : entry_value_t;
    complete : boolean;
    counted : boolean;
    result_slot : slot_t;
    acked : boolean;
    acked_index : index_t;
    commit_done : boolean;
    check_done : boolean;
    check_clear : boolean;
  end;

  source_t : record
    valid : boolean;
    entry : entry_t;
    failed : boolean;
  end;

var
  bank : array [bank_t] of bank_state_t;

  -- slot table and batch counts
  slot_state : array [slot_t] of slot_state_t;
  outstanding : array [slot_t] of 0..3*PER_BATCH;
  zero : array [slot_t] of boolean;
  open_batch : 0..BATCHES;
  filled : 0..PER_BATCH;
  commit_batch : 0..BATCHES;
  commit_index : 0..PER_BATCH;
  commit_pending : boolean;
  commit_waiting : boolean;
  alloc_pointer : 0..ENTRIES;

  -- tag wait of the shootdown unit
  checking : boolean;
  checks_left : 0..CHECKS;
  check_entry : entry_t;
  check_watching : boolean;
  check_expected : boolean;

  -- request sources, each held until granted
  source : array [kind_t] of source_t;

  -- checker state
  shadow : array [entry_t] of entry_value_t;
  sent_given : array [entry_t] of 0..2;
  acks_given : array [entry_t] of 0..2;
  reads_given : array [entry_t] of 0..READS;
  responses_given : array [entry_t] of 0..BURSTS;
  errors_given : array [entry_t] of boolean;
  cleared : array [entry_t] of boolean;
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

function entry_of(k : bank_t; i : index_t) : entry_t;
begin
  return i * 2 + k;
end;

function batch_of(e : entry_t) : batch_t;
begin
  return e / PER_BATCH;
end;

function file_of(i : index_t) : file_t;
begin
  return i;
end;

-- Every row of the model is at address 0 of its file.
function same_row(a : index_t; b : index_t) : boolean;
begin
  if FORWARD_FULL_ROW then
    return a = b;
  else
    return true;
  end;
end;

function writes_entry(kind : kind_t) : boolean;
begin
  return kind != COMMIT_READ & kind != CHECK;
end;

function reads_entry(kind : kind_t) : boolean;
begin
  return kind != CLEAR_ENTRY;
end;

function apply(kind : kind_t; base : entry_value_t; slot : slot_t; failed : boolean) : entry_value_t;
var result : entry_value_t;
begin
  result := base;
  switch kind
    case CLEAR_ENTRY:
      result.sent := 0;
      result.acks := 0;
      result.reads := 0;
      result.responses := 0;
      result.read_error := false;
      result.slot := slot;
    case SENT:
      result.sent := base.sent + 1;
    case READ_DONE:
      result.reads := base.reads + 1;
      result.read_error := base.read_error | failed;
    case WRITE_RESPONSE:
      result.responses := base.responses + 1;
    case ACKNOWLEDGE:
      result.acks := base.acks + 1;
    case COMMIT_READ:
    case CHECK:
  end;
  return result;
end;

function complete(v : entry_value_t) : boolean;
begin
  return v.sent = 2 & v.acks = 2 & v.reads = READS & v.responses = BURSTS;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.index;
  undefine s.slot;
  undefine s.failed;
  undefine s.data;
  undefine s.poison;
  undefine s.expect;
  undefine s.written;
end;

procedure clear_written(var w : written_t);
begin
  w.valid := false;
  undefine w.index;
  undefine w.value;
end;

-- START
startstate
  for k : bank_t do
    for i : index_t do
      -- The register files have no reset. Their power-up contents start at
      -- the largest counts and a read error, which the clear must remove,
      -- with one acknowledgment owed, so that a tag wait that reads them
      -- does not end.
      bank[k].regfile[file_of(i)].sent := 2;
      bank[k].regfile[file_of(i)].acks := 1;
      bank[k].regfile[file_of(i)].reads := READS;
      bank[k].regfile[file_of(i)].responses := BURSTS;
      bank[k].regfile[file_of(i)].read_error := true;
      bank[k].regfile[file_of(i)].slot := SLOTS - 1 - (entry_of(k, i) / PER_BATCH) % SLOTS;
      shadow[entry_of(k, i)] := bank[k].regfile[file_of(i)];
    end;
    clear_stage(bank[k].s1);
    clear_stage(bank[k].s2);
    clear_stage(bank[k].s3);
    undefine bank[k].s3_written;
    bank[k].forward_s4 := false;
    bank[k].forward_w1 := false;
    bank[k].forward_w2 := false;
    clear_written(bank[k].s4);
    clear_written(bank[k].w1);
    undefine bank[k].w2_value;
    bank[k].complete := false;
    bank[k].counted := false;
    undefine bank[k].result_slot;
    bank[k].acked := false;
    undefine bank[k].acked_index;
    bank[k].commit_done := false;
    bank[k].check_done := false;
    undefine bank[k].check_clear;
  end;

  for e : entry_t do
    sent_given[e] := 0;
    acks_given[e] := 0;
    reads_given[e] := 0;
    responses_given[e] := 0;
    errors_given[e] := false;
    cleared[e] := false;
  end;

  for s : slot_t do
    slot_state[s] := FREE;
    outstanding[s] := 0;
    zero[s] := true;
    decrements[s] := 0;
  end;
  open_batch := 0;
  filled := 0;
  commit_batch := 0;
  commit_index := 0;
  commit_pending := false;
  commit_waiting := false;
  alloc_pointer := 0;
  finished := false;

  checking := false;
  checks_left := CHECKS;
  undefine check_entry;
  check_watching := false;
  undefine check_expected;

  for kind : kind_t do
    source[kind].valid := false;
    undefine source[kind].entry;
    undefine source[kind].failed;
  end;
end;

-- NEW EVENTS
-- Events arrive at their sources between clock edges, in any number and
-- order, and each source holds its event until it is granted.
rule "descriptor written"
  !source[CLEAR_ENTRY].valid & open_batch < BATCHES
  & (slot_state[slot_of_batch(open_batch)] = FREE
     | slot_state[slot_of_batch(open_batch)] = FILLING)
==>
begin
  source[CLEAR_ENTRY].valid := true;
  source[CLEAR_ENTRY].entry := first_entry(open_batch) + filled;
  source[CLEAR_ENTRY].failed := false;
  slot_state[slot_of_batch(open_batch)] := FILLING;
  alloc_pointer := alloc_pointer + 1;
end;

-- The exchange ahead has sent its first request, so the shootdown unit asks
-- for the next wait's entry. Only entry 0 is asked for, in the first file of
-- bank 0, and the next request waits for the end of the last wait.
rule "tag wait read requested"
  !checking & checks_left > 0
==>
begin
  checking := true;
  checks_left := checks_left - 1;
  source[CHECK].valid := true;
  source[CHECK].entry := 0;
  source[CHECK].failed := false;
  check_entry := 0;
end;

ruleset e : entry_t do
  rule "invalidation sent"
    !source[SENT].valid & batch_of(e) = commit_batch
    & slot_state[slot_of_batch(commit_batch)] = CLOSED & sent_given[e] < 2
  ==>
  begin
    source[SENT].valid := true;
    source[SENT].entry := e;
    source[SENT].failed := false;
    sent_given[e] := sent_given[e] + 1;
  end;

  rule "acknowledgment arrives"
    !source[ACKNOWLEDGE].valid & acks_given[e] < sent_given[e]
  ==>
  begin
    source[ACKNOWLEDGE].valid := true;
    source[ACKNOWLEDGE].entry := e;
    source[ACKNOWLEDGE].failed := false;
    acks_given[e] := acks_given[e] + 1;
  end;

  -- Read-done events are not in the batch count. The copy engine must present
  -- both of an exchange's read-done events before its first write response,
  -- or the commit can read the entry before a read error reaches it.
  rule "write response arrives"
    !source[WRITE_RESPONSE].valid & responses_given[e] < BURSTS & acks_given[e] = 2
    & (!READ_DONE_BEFORE_RESPONSES | reads_given[e] = READS)
  ==>
  begin
    source[WRITE_RESPONSE].valid := true;
    source[WRITE_RESPONSE].entry := e;
    source[WRITE_RESPONSE].failed := false;
    responses_given[e] := responses_given[e] + 1;
  end;
end;

-- Reads start after both acknowledgments, as seen at the ports.
ruleset e : entry_t; failed : boolean do
  rule "read done arrives"
    !source[READ_DONE].valid & acks_given[e] = 2 & reads_given[e] < READS
  ==>
  begin
    source[READ_DONE].valid := true;
    source[READ_DONE].entry := e;
    source[READ_DONE].failed := failed;
    reads_given[e] := reads_given[e] + 1;
    errors_given[e] := errors_given[e] | failed;
  end;
end;

-- ONE CLOCK CYCLE
rule "cycle"
  true
==>
var current : entry_value_t;
var updated : entry_value_t;
var next : bank_state_t;
var granted : array [bank_t] of boolean;
var kind : kind_t;
var decrement : 0..2;
var slot : slot_t;
var e : entry_t;
var selected : file_t;
begin
  -- COMMIT
  -- The zero flag is seen as registered. One commit read is in flight at a
  -- time.
  for k : bank_t do
    if bank[k].commit_done then
      commit_waiting := false;
      commit_index := commit_index + 1;
      if commit_index = PER_BATCH then
        slot_state[slot_of_batch(commit_batch)] := FREE;
        commit_batch := commit_batch + 1;
        commit_index := 0;
      end;
    end;
  end;
  if commit_batch < BATCHES then
    slot := slot_of_batch(commit_batch);
    if slot_state[slot] = CLOSED & zero[slot] & outstanding[slot] = 0 then
      for i : 0..PER_BATCH-1 do
        assert complete(shadow[first_entry(commit_batch) + i]) "commit before the last event";
      end;
      slot_state[slot] := COMMITTING;
    end;
    if slot_state[slot] = COMMITTING & !commit_waiting & !source[COMMIT_READ].valid
       & commit_index < PER_BATCH then
      source[COMMIT_READ].valid := true;
      source[COMMIT_READ].entry := first_entry(commit_batch) + commit_index;
      source[COMMIT_READ].failed := false;
      commit_waiting := true;
    end;
  end;

  -- TAG WAIT RESULTS
  for k : bank_t do
    if bank[k].check_done then
      if bank[k].check_clear then
        checking := false;
        undefine check_entry;
      end;
      check_watching := !bank[k].check_clear;
    elsif check_watching & bank[k].acked & entry_of(k, bank[k].acked_index) = check_entry then
      checking := false;
      undefine check_entry;
      check_watching := false;
    end;
  end;
  if !checking then
    undefine check_expected;
  end;
  if check_watching & shadow[check_entry].acks = 2 then
    e := check_entry;
    if !(exists k : bank_t do
           (bank[k].s1.valid & bank[k].s1.kind = ACKNOWLEDGE & entry_of(k, bank[k].s1.index) = e)
           | (bank[k].s2.valid & bank[k].s2.kind = ACKNOWLEDGE & entry_of(k, bank[k].s2.index) = e)
           | (bank[k].s3.valid & bank[k].s3.kind = ACKNOWLEDGE & entry_of(k, bank[k].s3.index) = e)
         end) then
      error "tag wait missed the last acknowledgment";
    end;
  end;

  -- BATCH COUNTS
  -- Results registered at the end of stage 4 last cycle decrement now. Zero
  -- is taken from the old count and this cycle's decrements.
  for s : slot_t do
    decrement := 0;
    for k : bank_t do
      if bank[k].complete & bank[k].result_slot = s then
        decrement := decrement + 1;
      end;
      if bank[k].counted & bank[k].result_slot = s then
        decrement := decrement + 1;
      end;
    end;
    if decrement > 0 then
      if slot_state[s] != CLOSED | outstanding[s] < decrement then
        error "event for a batch that expects none";
      end;
      decrements[s] := decrements[s] + decrement;
      zero[s] := outstanding[s] = decrement;
      if zero[s] then
        assert decrements[s] = 3 * PER_BATCH "count reached zero early";
      end;
      outstanding[s] := outstanding[s] - decrement;
    end;
  end;

  -- PIPELINES
  for k : bank_t do
    next := bank[k];

    -- stage 3, forward and modify
    next.complete := false;
    next.counted := false;
    next.acked := false;
    undefine next.acked_index;
    next.commit_done := false;
    next.check_done := false;
    undefine next.check_clear;
    clear_written(next.s4);
    if bank[k].s3.valid then
      if bank[k].s3.kind = CLEAR_ENTRY then
        undefine current;
      elsif bank[k].forward_s4 then
        current := bank[k].s4.value;
      elsif bank[k].forward_w1 then
        current := bank[k].w1.value;
      elsif bank[k].forward_w2 then
        current := bank[k].w2_value;
      else
        if bank[k].s3.poison then
          error "update used undefined read data";
        end;
        current := bank[k].s3.data;
      end;

      e := entry_of(k, bank[k].s3.index);
      if bank[k].s3.kind = ACKNOWLEDGE & !(bank[k].s3_written & current.acks < current.sent) then
        error "acknowledgment discarded as stale";
      end;
      updated := apply(bank[k].s3.kind, current, bank[k].s3.slot, bank[k].s3.failed);
      assert updated = bank[k].s3.expect "scoreboard update lost";

      if writes_entry(bank[k].s3.kind) then
        next.s4.valid := true;
        next.s4.index := bank[k].s3.index;
        next.s4.value := updated;
      end;
      if bank[k].s3.kind = WRITE_RESPONSE & current.responses = BURSTS - 1 then
        next.complete := true;
        next.result_slot := current.slot;
      end;
      if bank[k].s3.kind = ACKNOWLEDGE then
        next.counted := true;
        next.result_slot := current.slot;
        if current.acks = 1 then
          next.acked := true;
          next.acked_index := bank[k].s3.index;
        end;
      end;
      if bank[k].s3.kind = CHECK then
        next.check_done := true;
        next.check_clear := !bank[k].s3_written | current.acks = current.sent;
        if next.check_clear != check_expected then
          error "tag wait result differs from the entry";
        end;
      end;
      if bank[k].s3.kind = COMMIT_READ then
        assert complete(current) "commit read an incomplete entry";
        assert current.read_error = errors_given[e] "commit lost a read error";
        next.commit_done := true;
      end;
    end;
    if !next.complete & !next.counted then
      undefine next.result_slot;
    end;

    -- stage 4, write and forwarding copies
    if bank[k].s4.valid then
      for f : file_t do
        if !WRITE_ONE_FILE | file_of(bank[k].s4.index) = f then
          next.regfile[f] := bank[k].s4.value;
        end;
      end;
    end;
    next.w1 := bank[k].s4;
    if bank[k].w1.valid then
      next.w2_value := bank[k].w1.value;
    else
      undefine next.w2_value;
    end;

    -- stage 2 to 3, file select and forwarding matches found a cycle early
    -- A file that was not read returns undefined data.
    next.s3 := bank[k].s2;
    if bank[k].s2.valid then
      if SELECT_AFTER_READ then
        selected := file_of(bank[k].s2.index);
      elsif bank[k].s1.valid then
        selected := file_of(bank[k].s1.index);
      else
        selected := 0;
      end;
      if !reads_entry(bank[k].s2.kind) | selected != file_of(bank[k].s2.index) then
        undefine next.s3.data;
        next.s3.poison := true;
      end;
    end;
    if bank[k].s2.valid & (bank[k].s2.kind = ACKNOWLEDGE | bank[k].s2.kind = CHECK) then
      if WRITTEN_AT_GRANT then
        next.s3_written := bank[k].s2.written;
      else
        next.s3_written := entry_of(k, bank[k].s2.index) < alloc_pointer;
      end;
    else
      undefine next.s3_written;
    end;
    next.forward_s4 := bank[k].s2.valid & bank[k].s3.valid
                       & writes_entry(bank[k].s3.kind) & same_row(bank[k].s3.index, bank[k].s2.index);
    next.forward_w1 := bank[k].s2.valid & bank[k].s4.valid & same_row(bank[k].s4.index, bank[k].s2.index);
    next.forward_w2 := FORWARD_THIRD_WRITE & bank[k].s2.valid
                       & bank[k].w1.valid & same_row(bank[k].w1.index, bank[k].s2.index);

    -- stage 1 to 2, the file read meets this edge's write
    next.s2 := bank[k].s1;
    if bank[k].s1.valid & reads_entry(bank[k].s1.kind) then
      if bank[k].s4.valid
         & (!WRITE_ONE_FILE | file_of(bank[k].s4.index) = file_of(bank[k].s1.index)) then
        undefine next.s2.data;
        next.s2.poison := true;
      else
        next.s2.data := bank[k].regfile[file_of(bank[k].s1.index)];
        next.s2.poison := false;
      end;
    end;

    bank[k] := next;
  end;

  -- ARBITRATION
  -- Fixed priority in each bank, clear first and the tag wait's read last.
  for k : bank_t do
    granted[k] := false;
    clear_stage(bank[k].s1);
  end;
  for n : 0..6 do
    switch n
      case 0: kind := CLEAR_ENTRY;
      case 1: kind := SENT;
      case 2: kind := READ_DONE;
      case 3: kind := WRITE_RESPONSE;
      case 4: kind := ACKNOWLEDGE;
      case 5: kind := COMMIT_READ;
      case 6: kind := CHECK;
    end;
    if source[kind].valid then
      e := source[kind].entry;
      if !granted[e % 2] then
        granted[e % 2] := true;
        bank[e % 2].s1.valid := true;
        bank[e % 2].s1.kind := kind;
        bank[e % 2].s1.index := e / 2;
        bank[e % 2].s1.failed := source[kind].failed;
        if kind = CLEAR_ENTRY then
          bank[e % 2].s1.slot := slot_of_batch(open_batch);
        else
          bank[e % 2].s1.slot := 0;
        end;
        undefine bank[e % 2].s1.data;
        undefine bank[e % 2].s1.poison;
        bank[e % 2].s1.expect := apply(kind, shadow[e], bank[e % 2].s1.slot, source[kind].failed);
        shadow[e] := bank[e % 2].s1.expect;

        if kind = ACKNOWLEDGE | kind = CHECK then
          bank[e % 2].s1.written := e < alloc_pointer;
        else
          undefine bank[e % 2].s1.written;
        end;
        if kind = CHECK then
          check_expected := !cleared[e] | shadow[e].acks = shadow[e].sent;
        end;
        if kind = CLEAR_ENTRY then
          cleared[e] := true;
          sent_given[e] := 0;
          acks_given[e] := 0;
          reads_given[e] := 0;
          responses_given[e] := 0;
          errors_given[e] := false;
          filled := filled + 1;
          if filled = PER_BATCH then
            slot_state[slot_of_batch(open_batch)] := CLOSED;
            outstanding[slot_of_batch(open_batch)] := 3 * PER_BATCH;
            zero[slot_of_batch(open_batch)] := false;
            decrements[slot_of_batch(open_batch)] := 0;
            open_batch := open_batch + 1;
            filled := 0;
          end;
        end;

        source[kind].valid := false;
        undefine source[kind].entry;
        undefine source[kind].failed;
      end;
    end;
  end;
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
