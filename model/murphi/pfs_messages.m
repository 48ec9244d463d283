const
  ENTRIES: 2;
  LANES: 2;
  SLOTS: 2;
  GENERATIONS: 3;

  -- a repeated answer may arrive only until the iommu takes the slot's next request
  DUPLICATE_BEFORE_REUSE: true;

  -- an orphaned in-flight bit is cleared only by an answer whose vmid matches the slot's
  ORPHAN_CLEAR_CHECKS_VMID: true;

  -- late change: an invalid-request answer requests its page once more
  REREQUEST: false;

  PRESENT: 0;
  EARLIER: 1;

type
  entry_t: scalarset(ENTRIES);
  lane_t: 0..LANES-1;
  slot_t: scalarset(SLOTS);
  key_t: scalarset(2);
  generation_t: 0..GENERATIONS-1;
  open_t: 0..SLOTS;
  refs_t: 0..ENTRIES;
  bank_t: 0..1;

  status_t: enum { SUCCESS, INVALID, FAILURE };
  slot_state_t: enum { SLOT_FREE, QUEUED, REQUESTED, ANSWERED };
  entry_state_t: enum { ENTRY_FREE, STAGED, EXTRACTING, WAITING };

  lane_rec: record
    faulted: boolean;
    key: key_t;
    looked_up: boolean;
    slot: slot_t;
    bank: bank_t;
    generation: generation_t;
  end;

  entry_rec: record
    state: entry_state_t;
    lane: array[lane_t] of lane_rec;
    open: open_t;
    uses: array[slot_t] of boolean;
    use_bank: array[slot_t] of bank_t;
  end;

  use_rec: record
    status: status_t;
    refs: refs_t;
    generation: generation_t;
    requests: 0..2;
  end;

  -- banks are named by their use, the present one and an earlier answered one
  slot_rec: record
    state: slot_state_t;
    key: key_t;
    use: array[bank_t] of use_rec;
    waiter: array[entry_t] of boolean;
  end;

  held_rec: record
    valid: boolean;
    generation: generation_t;
  end;

  repeat_rec: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
  end;

  truth_rec: record
    valid: boolean;
    generation: generation_t;
    status: status_t;
  end;

var
  entry: array[entry_t] of entry_rec;
  slot: array[slot_t] of slot_rec;
  in_flight: array[slot_t] of boolean;
  enable: boolean;

  request_valid: boolean;
  request_slot: slot_t;
  request_generation: generation_t;

  replay_pending: boolean;

  -- iommu side
  held: array[slot_t] of held_rec;
  repeat: repeat_rec;
  truth: array[slot_t] of array[bank_t] of truth_rec;

  quiesce: boolean;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].lane;
  undefine entry[e].open;
  for s: slot_t do
    entry[e].uses[s] := false;
  end;
  undefine entry[e].use_bank;
end;

procedure clear_use(s: slot_t; b: bank_t);
begin
  undefine slot[s].use[b].status;
  slot[s].use[b].refs := 0;
  undefine slot[s].use[b].generation;
  slot[s].use[b].requests := 0;
end;

procedure clear_truth(s: slot_t; b: bank_t);
begin
  truth[s][b].valid := false;
  undefine truth[s][b].generation;
  undefine truth[s][b].status;
end;

-- the present use is dropped, an earlier use in the other bank stays
procedure free_slot(s: slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].key;
  for e: entry_t do
    slot[s].waiter[e] := false;
  end;
  clear_use(s, PRESENT);
  clear_truth(s, PRESENT);
end;

procedure reset_slot(s: slot_t);
begin
  for b: bank_t do
    clear_use(s, b);
    clear_truth(s, b);
  end;
  free_slot(s);
end;

-- smallest generation that no message or ghost for the slot still carries
function fresh_generation(s: slot_t): generation_t;
var
  taken: array[generation_t] of boolean;
begin
  for g: generation_t do
    taken[g] := false;
  end;
  if held[s].valid then
    taken[held[s].generation] := true;
  end;
  if repeat.valid & repeat.slot = s then
    taken[repeat.generation] := true;
  end;
  for g: generation_t do
    if !taken[g] then
      return g;
    end;
  end;
  error "no generation left for a slot";
  return 0;
end;

function all_looked_up(e: entry_t): boolean;
begin
  return forall j: lane_t do !entry[e].lane[j].faulted | entry[e].lane[j].looked_up end;
end;

function slot_matches(e: entry_t; s: slot_t; key: key_t): boolean;
begin
  return slot[s].state != SLOT_FREE & slot[s].key = key & (slot[s].state != ANSWERED | entry[e].uses[s]);
end;

function matching_slot(e: entry_t; key: key_t): boolean;
begin
  return exists s: slot_t do slot_matches(e, s, key) end;
end;

function users(s: slot_t; b: bank_t): refs_t;
var
  n: refs_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].uses[s] & entry[e].use_bank[s] = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a use in the other bank has been answered and retired
function use_answered(s: slot_t; b: bank_t): boolean;
begin
  return b = EARLIER | slot[s].state = ANSWERED;
end;

-- the seen vector is the set of slots that the operation in lookup has used
function seen(s: slot_t): boolean;
begin
  return exists e: entry_t do entry[e].state = EXTRACTING & entry[e].uses[s] end;
end;

function waits(e: entry_t): open_t;
var
  n: open_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].waiter[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the first invalid answer of a slot use, which the slot's own status marks
function again_on(s: slot_t; status: status_t): boolean;
begin
  if !REREQUEST | status != INVALID then
    return false;
  end;
  return slot[s].use[PRESENT].status != INVALID;
end;

-- stage 1 of the block, one answer at a time
procedure take_answer(s: slot_t; status: status_t; vmid_match: boolean; generation: generation_t);
var
  b: bank_t;
begin
  b := PRESENT;
  if in_flight[s] & slot[s].state = REQUESTED & vmid_match then
    assert generation = slot[s].use[b].generation "answer applied to another request";
    in_flight[s] := false;
    if again_on(s, status) then
      -- the first invalid answer queues the slot again at once and keeps its waiters
      slot[s].state := QUEUED;
      slot[s].use[b].status := INVALID;
    else
      slot[s].state := ANSWERED;
      slot[s].use[b].status := status;
      for e: entry_t do
        if slot[s].waiter[e] then
          assert entry[e].state = EXTRACTING | entry[e].state = WAITING "waiter bit of an idle entry";
          assert entry[e].open > 0 "open-page count underflow";
          entry[e].open := entry[e].open - 1;
          slot[s].waiter[e] := false;
        end;
      end;
    end;
  elsif in_flight[s] & slot[s].state != REQUESTED & (vmid_match | !ORPHAN_CLEAR_CHECKS_VMID) then
    in_flight[s] := false;
  end;
end;

startstate "idle"
begin
  for e: entry_t do
    clear_entry(e);
  end;
  for s: slot_t do
    reset_slot(s);
    in_flight[s] := false;
    held[s].valid := false;
    undefine held[s].generation;
  end;
  enable := true;
  request_valid := false;
  undefine request_slot;
  undefine request_generation;
  replay_pending := false;
  repeat.valid := false;
  undefine repeat.slot;
  undefine repeat.generation;
  quiesce := false;
end;

-- operation intake
ruleset e: entry_t; faulted0: boolean; faulted1: boolean; key0: key_t; key1: key_t do
  rule "operation arrives"
    enable & !quiesce & entry[e].state = ENTRY_FREE
  ==>
  begin
    entry[e].state := STAGED;
    entry[e].open := 0;
    entry[e].lane[0].faulted := faulted0;
    entry[e].lane[1].faulted := faulted1;
    if faulted0 then
      entry[e].lane[0].key := key0;
      entry[e].lane[0].looked_up := false;
    end;
    if faulted1 then
      entry[e].lane[1].key := key1;
      entry[e].lane[1].looked_up := false;
    end;
  end;
end;

ruleset e: entry_t do
  rule "extractor takes operation"
    entry[e].state = STAGED & forall i: entry_t do entry[i].state != EXTRACTING end
  ==>
  begin
    entry[e].state := EXTRACTING;
  end;
end;

-- lookup, one lane a step in lane order
function next_lane(e: entry_t; j: lane_t): boolean;
begin
  return entry[e].state = EXTRACTING
    & entry[e].lane[j].faulted & !entry[e].lane[j].looked_up
    & forall i: lane_t do i >= j | !entry[e].lane[i].faulted | entry[e].lane[i].looked_up end;
end;

procedure lane_done(e: entry_t; j: lane_t; s: slot_t);
begin
  undefine entry[e].lane[j].key;
  entry[e].lane[j].looked_up := true;
  entry[e].lane[j].slot := s;
  entry[e].lane[j].bank := PRESENT;
  entry[e].lane[j].generation := slot[s].use[PRESENT].generation;
end;

ruleset e: entry_t; j: lane_t; s: slot_t do
  rule "lookup matches"
    next_lane(e, j) & slot_matches(e, s, entry[e].lane[j].key)
  ==>
  begin
    assert forall t: slot_t do t = s | !slot_matches(e, t, entry[e].lane[j].key) end "two slots match one lane";
    if !entry[e].uses[s] then
      assert slot[s].state = QUEUED | slot[s].state = REQUESTED "join on an answered slot";
      cover "join while the page is requested again" !REREQUEST | slot[s].use[PRESENT].status = INVALID;
      entry[e].uses[s] := true;
      entry[e].use_bank[s] := PRESENT;
      slot[s].use[PRESENT].refs := slot[s].use[PRESENT].refs + 1;
      slot[s].waiter[e] := true;
      entry[e].open := entry[e].open + 1;
    end;
    lane_done(e, j, s);
  end;

  -- any usable slot may be taken, which includes the lowest one
  rule "lookup allocates"
    next_lane(e, j) & slot[s].state = SLOT_FREE & !in_flight[s]
    & !matching_slot(e, entry[e].lane[j].key)
  ==>
  var
    b: bank_t;
  begin
    b := PRESENT;
    assert slot[s].use[b].refs = 0 "free slot with references";
    assert !held[s].valid "slot reused while its request is at the iommu";
    assert !entry[e].uses[s] "lanes of one operation on two uses of a slot";
    cover "slot taken while its earlier use waits for replay" slot[s].use[EARLIER].refs > 0;
    slot[s].state := QUEUED;
    slot[s].key := entry[e].lane[j].key;
    slot[s].use[b].refs := 1;
    slot[s].use[b].generation := fresh_generation(s);
    slot[s].use[b].requests := 0;
    if REREQUEST then
      slot[s].use[b].status := SUCCESS;
    end;
    for i: entry_t do
      slot[s].waiter[i] := false;
    end;
    slot[s].waiter[e] := true;
    clear_truth(s, b);
    entry[e].uses[s] := true;
    entry[e].use_bank[s] := b;
    entry[e].open := entry[e].open + 1;
    lane_done(e, j, s);
  end;
end;

ruleset e: entry_t do
  rule "extraction done"
    entry[e].state = EXTRACTING & all_looked_up(e)
  ==>
  begin
    entry[e].state := WAITING;
  end;
end;

-- page requests
ruleset s: slot_t do
  rule "request picked"
    enable & !request_valid & slot[s].state = QUEUED
  ==>
  begin
    slot[s].state := REQUESTED;
    request_valid := true;
    request_slot := s;
    request_generation := slot[s].use[PRESENT].generation;
    if REREQUEST then
      assert slot[s].use[PRESENT].requests < 2 "slot use requested a third time";
      slot[s].use[PRESENT].requests := slot[s].use[PRESENT].requests + 1;
    end;
  end;
end;

rule "iommu takes request"
  request_valid
==>
var
  s: slot_t;
begin
  s := request_slot;
  assert !held[s].valid "request for a slot that the iommu still holds";
  assert !in_flight[s] "request for a slot already in flight";
  held[s].valid := true;
  held[s].generation := request_generation;
  in_flight[s] := true;
  if repeat.valid & repeat.slot = s & DUPLICATE_BEFORE_REUSE then
    repeat.valid := false;
    undefine repeat.slot;
    undefine repeat.generation;
  end;
  request_valid := false;
  undefine request_slot;
  undefine request_generation;
end;

-- page responses
ruleset s: slot_t; status: status_t; keep_copy: boolean do
  rule "iommu answers"
    held[s].valid & (!keep_copy | !repeat.valid)
  ==>
  var
    generation: generation_t;
  begin
    generation := held[s].generation;
    held[s].valid := false;
    undefine held[s].generation;
    truth[s][PRESENT].valid := true;
    truth[s][PRESENT].generation := generation;
    truth[s][PRESENT].status := status;
    if keep_copy then
      repeat.valid := true;
      repeat.slot := s;
      repeat.generation := generation;
    end;
    take_answer(s, status, true, generation);
    if slot[s].state = SLOT_FREE then
      clear_truth(s, PRESENT);
    end;
  end;
end;

rule "iommu repeats an answer"
  repeat.valid
==>
begin
  -- the repeat's status only matters if it is taken, which is already an error
  take_answer(repeat.slot, FAILURE, true, repeat.generation);
  repeat.valid := false;
  undefine repeat.slot;
  undefine repeat.generation;
end;

ruleset s: slot_t do
  rule "answer with a wrong vmid"
    !quiesce
  ==>
  begin
    take_answer(s, FAILURE, false, 0);
  end;
end;

-- replay or abort
ruleset e: entry_t do
  rule "replay or abort"
    enable & !replay_pending & entry[e].state = WAITING & entry[e].open = 0
  ==>
  var
    s: slot_t;
    b: bank_t;
    abort: boolean;
    expected_abort: boolean;
    first_abort_found: boolean;
    first_status: status_t;
    expected_first_status: status_t;
  begin
    abort := false;
    expected_abort := false;
    first_abort_found := false;
    for j: lane_t do
      if entry[e].lane[j].faulted then
        s := entry[e].lane[j].slot;
        b := entry[e].lane[j].bank;
        assert entry[e].lane[j].looked_up "replay before extraction";
        assert use_answered(s, b) "replay before the page is answered";
        assert entry[e].uses[s] & entry[e].use_bank[s] = b "lane slot not referenced";
        assert slot[s].use[b].generation = entry[e].lane[j].generation "slot reused while referenced";
        assert truth[s][b].valid & truth[s][b].generation = entry[e].lane[j].generation
          "lane status from another request";
        cover "replay from the other bank" b = EARLIER;

        -- mask bit against the iommu's answer to this operation's request
        assert (slot[s].use[b].status = SUCCESS) = (truth[s][b].status = SUCCESS) "wrong replay mask bit";
        assert !REREQUEST | slot[s].use[b].requests = 2 | slot[s].use[b].status != INVALID "first invalid answer used";
        cover "replay after a second request"
          !REREQUEST | slot[s].use[b].requests = 2 & slot[s].use[b].status = SUCCESS;
        cover "abort after two invalid answers"
          !REREQUEST | slot[s].use[b].requests = 2 & slot[s].use[b].status = INVALID;
        if slot[s].use[b].status != SUCCESS then
          abort := true;
          if !first_abort_found then
            first_abort_found := true;
            first_status := slot[s].use[b].status;
            expected_first_status := truth[s][b].status;
          end;
        end;
        if truth[s][b].status != SUCCESS then
          expected_abort := true;
        end;
      end;
    end;

    assert abort = expected_abort "replay and abort decision";
    if abort then
      assert first_status = expected_first_status "notify status";
    else
      replay_pending := true;
    end;

    -- a use in the other bank is dropped with its last reference
    for i: slot_t do
      if entry[e].uses[i] then
        b := entry[e].use_bank[i];
        assert slot[i].use[b].refs > 0 "bank references go negative";
        slot[i].use[b].refs := slot[i].use[b].refs - 1;
        if b = EARLIER & slot[i].use[b].refs = 0 then
          clear_use(i, b);
          clear_truth(i, b);
        end;
      end;
    end;
    clear_entry(e);
  end;
end;

rule "compute unit takes replay"
  replay_pending
==>
begin
  replay_pending := false;
end;

ruleset s: slot_t do
  rule "slot released"
    slot[s].state = ANSWERED & slot[s].use[PRESENT].refs = 0
  ==>
  begin
    assert !in_flight[s] "answered slot still in flight";
    free_slot(s);
  end;

  -- the answered use moves to the other bank and the slot is free. the rtl flips the slot's bank bit instead, which
  -- is the same up to the names of the banks, so every record of the slot's bank is renamed here
  rule "slot retires"
    slot[s].state = ANSWERED & slot[s].use[PRESENT].refs > 0 & slot[s].use[EARLIER].refs = 0
    & !seen(s)
  ==>
  var
    earlier: use_rec;
    earlier_truth: truth_rec;
  begin
    assert !in_flight[s] "answered slot still in flight";
    assert users(s, EARLIER) = 0 "slot retires with its other bank in use";
    earlier := slot[s].use[EARLIER];
    earlier_truth := truth[s][EARLIER];
    slot[s].use[EARLIER] := slot[s].use[PRESENT];
    truth[s][EARLIER] := truth[s][PRESENT];
    slot[s].use[PRESENT] := earlier;
    truth[s][PRESENT] := earlier_truth;
    for e: entry_t do
      if entry[e].uses[s] then
        entry[e].use_bank[s] := 1 - entry[e].use_bank[s];
      end;
      if entry[e].state != ENTRY_FREE then
        for j: lane_t do
          if entry[e].lane[j].faulted then
            if entry[e].lane[j].looked_up then
              if entry[e].lane[j].slot = s then
                entry[e].lane[j].bank := 1 - entry[e].lane[j].bank;
              end;
            end;
          end;
        end;
      end;
    end;
    free_slot(s);
  end;
end;

-- resets and software
rule "core reset alone"
  !quiesce
==>
begin
  cover "core reset with a second request in flight"
    !REREQUEST | exists s: slot_t do in_flight[s] & slot[s].state = REQUESTED & slot[s].use[PRESENT].requests = 2 end;
  cover "core reset with a second request queued"
    !REREQUEST | exists s: slot_t do slot[s].state = QUEUED & slot[s].use[PRESENT].requests = 1 end;
  for e: entry_t do
    clear_entry(e);
  end;
  for s: slot_t do
    reset_slot(s);
  end;
  request_valid := false;
  undefine request_slot;
  undefine request_generation;
  replay_pending := false;
  enable := false;
end;

rule "software sets enable"
  !enable
==>
begin
  enable := true;
end;

rule "no more traffic"
  !quiesce
==>
begin
  quiesce := true;
end;

-- ownership
invariant "references match operations"
  forall s: slot_t do forall b: bank_t do
    slot[s].use[b].refs = users(s, b)
  end end;

invariant "free slot unused"
  forall s: slot_t do
    slot[s].state != SLOT_FREE
    | (slot[s].use[PRESENT].refs = 0 & forall e: entry_t do !slot[s].waiter[e] end)
  end;

invariant "slot retired while the operation in lookup uses it"
  forall e: entry_t do forall s: slot_t do
    entry[e].state != EXTRACTING | !entry[e].uses[s]
    | (entry[e].use_bank[s] = PRESENT & slot[s].state != SLOT_FREE)
  end end;

-- a lane's use is answered once and keeps that answer until its operation is released
invariant "lane use keeps its status"
  forall e: entry_t do forall j: lane_t do
    entry[e].state = ENTRY_FREE | entry[e].state = STAGED
    | !entry[e].lane[j].faulted | !entry[e].lane[j].looked_up
    | !use_answered(entry[e].lane[j].slot, entry[e].lane[j].bank)
    | (truth[entry[e].lane[j].slot][entry[e].lane[j].bank].valid
       & truth[entry[e].lane[j].slot][entry[e].lane[j].bank].generation = entry[e].lane[j].generation
       & slot[entry[e].lane[j].slot].use[entry[e].lane[j].bank].generation = entry[e].lane[j].generation
       & slot[entry[e].lane[j].slot].use[entry[e].lane[j].bank].status
         = truth[entry[e].lane[j].slot][entry[e].lane[j].bank].status)
  end end;

invariant "iommu holds only in-flight requests"
  forall s: slot_t do !held[s].valid | in_flight[s] end;

invariant "one pending slot per key"
  forall s: slot_t do forall t: slot_t do
    s = t | slot[s].state = SLOT_FREE | slot[t].state = SLOT_FREE
    | slot[s].state = ANSWERED | slot[t].state = ANSWERED | slot[s].key != slot[t].key
  end end;

-- waiters and counts
invariant "waiter implies reference"
  forall s: slot_t do forall e: entry_t do
    !slot[s].waiter[e]
    | (entry[e].uses[s] & entry[e].use_bank[s] = PRESENT
       & slot[s].state != ANSWERED & slot[s].state != SLOT_FREE)
  end end;

invariant "open count equals waiters"
  forall e: entry_t do
    entry[e].state = ENTRY_FREE | entry[e].state = STAGED
    | entry[e].open = waits(e)
  end;

-- order
invariant "ready only when answered"
  forall e: entry_t do
    entry[e].state != WAITING | entry[e].open != 0
    | forall s: slot_t do !entry[e].uses[s] | use_answered(s, entry[e].use_bank[s]) end
  end;

-- a pending slot's status is invalid exactly while its second request is queued or outstanding
invariant "status marks the second request"
  !REREQUEST | forall s: slot_t do
    (slot[s].state != QUEUED
     | (slot[s].use[PRESENT].status = INVALID) = (slot[s].use[PRESENT].requests = 1))
    & (slot[s].state != REQUESTED
       | (slot[s].use[PRESENT].status = INVALID) = (slot[s].use[PRESENT].requests = 2))
  end;

-- the checker must reach these cases
cover "answered slot used by its own operation"
  exists e: entry_t do
    entry[e].state = EXTRACTING & exists j: lane_t do entry[e].lane[j].faulted & !entry[e].lane[j].looked_up
      & exists s: slot_t do entry[e].uses[s] & slot[s].state = ANSWERED & slot[s].key = entry[e].lane[j].key end end
  end;

cover "answered slot and a new slot on one key"
  exists s: slot_t do exists t: slot_t do
    s != t & slot[s].state = ANSWERED & slot[t].state != SLOT_FREE & slot[t].state != ANSWERED & slot[s].key = slot[t].key
  end end;

cover "orphaned in-flight bit"
  exists s: slot_t do in_flight[s] & slot[s].state = SLOT_FREE end;

cover "repeated answer outstanding while the slot is requested again"
  repeat.valid & slot[repeat.slot].state = REQUESTED;

cover "abort"
  exists e: entry_t do entry[e].state = WAITING & entry[e].open = 0
    & exists s: slot_t do entry[e].uses[s] & use_answered(s, entry[e].use_bank[s])
      & slot[s].use[entry[e].use_bank[s]].status != SUCCESS end end;

cover "copy of the first answer while the slot is queued again"
  !REREQUEST
  | (repeat.valid & slot[repeat.slot].state = QUEUED & slot[repeat.slot].use[PRESENT].status = INVALID);

-- deadlock freedom, given answers and replay acceptance
liveness "drains without a reset"
  quiesce & !request_valid & !replay_pending
  & forall e: entry_t do entry[e].state = ENTRY_FREE end
  & forall s: slot_t do slot[s].state = SLOT_FREE & !in_flight[s] end;
