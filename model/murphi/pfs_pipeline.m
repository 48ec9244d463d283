const
  ENTRIES: 2;
  SLOTS: 2;
  MEMORIES: 2;
  PLACES: 3;
  LOOKUP_LANES: 2;
  KEYS: 3;

  -- the write stage waits while the replay buffer's skid holds another operation's last write
  ONE_WRITTEN_PER_CYCLE: true;

  -- run.sh also checks a collide configuration: three entries, one lane per memory,
  -- two page keys and every answer a success. its single configuration looks up one
  -- lane a cycle with two queue places
  COLLIDE: false;

type
  entry_t: scalarset(ENTRIES);
  slot_t: 0..SLOTS-1;
  memory_t: 0..MEMORIES-1;
  row_t: 0..MEMORIES;
  lane_t: 0..2*MEMORIES-1;
  half_t: 0..1;
  place_t: 0..PLACES-1;
  fill_t: 0..PLACES+LOOKUP_LANES;
  count_t: 0..SLOTS;
  refs_t: 0..ENTRIES;
  answer_t: 0..SLOTS;
  places_t: 0..4;
  key_t: scalarset(KEYS);
  bank_t: 0..1;

  slot_state_t: enum { SLOT_FREE, QUEUED, REQUESTED, ANSWERED };
  entry_state_t: enum { ENTRY_FREE, EXTRACTING, WAITING, REPLAYING };

  entry_rec: record
    state: entry_state_t;
    faulted: array[lane_t] of boolean;
    key: array[lane_t] of key_t;
    lane_slot: array[lane_t] of slot_t;
    lane_bank: array[lane_t] of bank_t;
    uses: array[slot_t] of boolean;
    use_bank: array[slot_t] of bank_t;
    pending: array[slot_t] of boolean;
    answer: array[slot_t] of boolean;
    count: count_t;
  end;

  slot_rec: record
    state: slot_state_t;
    key: key_t;
    bank: bank_t;
    success: array[bank_t] of boolean;
    refs: array[bank_t] of refs_t;
    held: boolean;
    other_held: boolean;
  end;

  lookup_lane_rec: record
    valid: boolean;
    key: key_t;
  end;

  lookup_rec: record
    valid: boolean;
    entry: entry_t;
    memory: memory_t;
    first: boolean;
    last: boolean;
    partner: boolean;
    lane: array[half_t] of lookup_lane_rec;
  end;

  write_rec: record
    valid: boolean;
    entry: entry_t;
    row_valid: boolean;
    memory: memory_t;
    slot: array[half_t] of slot_t;
    bank: array[half_t] of bank_t;
    header: boolean;
    last: boolean;
  end;

  commit_rec: record
    valid: boolean;
    first: boolean;
    last: boolean;
    taken: array[slot_t] of boolean;
    used: array[slot_t] of boolean;
  end;

  push_rec: record
    valid: boolean;
    slot: slot_t;
    whole: boolean;
  end;

  place_rec: record
    used: boolean;
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
    whole: boolean;
  end;

  memory_row_rec: record
    present: boolean;
    slot: array[half_t] of slot_t;
    bank: array[half_t] of bank_t;
  end;

var
  entry: array[entry_t] of entry_rec;

  -- intake and extractor
  op_valid: boolean;
  op_entry: entry_t;
  op_first: boolean;
  op_remaining: array[lane_t] of boolean;
  early: lookup_rec;
  lookup: lookup_rec;
  ahead: lookup_rec;
  partial: slot_t;
  partial_bank: bank_t;
  write_skid: write_rec;
  write_stage: write_rec;

  -- page table and requests
  slot: array[slot_t] of slot_rec;
  seen: array[slot_t] of boolean;
  key_match: array[slot_t] of boolean;
  commit: commit_rec;
  in_flight: array[slot_t] of boolean;
  held: array[slot_t] of boolean;
  request_pick_valid: boolean;
  request_pick_slot: slot_t;
  request_pointer: slot_t;
  request_valid: boolean;
  request_slot: slot_t;
  response_valid: boolean;
  response_slot: slot_t;
  response_success: boolean;
  waiter_read_success: boolean;

  -- waiter tracker
  waiter_row: array[slot_t] of array[entry_t] of boolean;
  incoming: array[half_t] of push_rec;
  incoming_entry: entry_t;
  queue: array[place_t] of place_rec;
  waiter_ready: boolean;
  waiter_read_valid: boolean;
  waiter_read_slot: slot_t;
  decrement_valid: boolean;
  decrement: array[entry_t] of boolean;

  -- replay buffer
  buffer: array[row_t] of array[entry_t] of memory_row_rec;
  buffer_skid: write_rec;
  written_valid: boolean;
  written_entry: entry_t;

  -- replay engine
  ready_vector: array[entry_t] of boolean;
  pick_valid: boolean;
  pick_fresh: boolean;
  pick_entry: entry_t;
  read_certain: boolean;
  read_speculative: boolean;
  read_in_flight: boolean;
  read_retry: boolean;
  read_op_entry: entry_t;
  land_empty: boolean;
  land_free: boolean;
  land_second: boolean;
  read_full: boolean;
  row_entry: entry_t;
  row_abort: boolean;
  beat_full: boolean;
  beat_second: boolean;
  beat_from_hold: boolean;
  hold_valid: boolean;
  release_valid: boolean;
  release_entry: entry_t;
  release: array[slot_t] of boolean;
  release_bank: array[slot_t] of bank_t;

procedure clear_lookup(var stage: lookup_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.memory;
  undefine stage.first;
  undefine stage.last;
  undefine stage.partner;
  for h: half_t do
    stage.lane[h].valid := false;
    undefine stage.lane[h].key;
  end;
end;

procedure clear_write(var stage: write_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  stage.row_valid := false;
  undefine stage.memory;
  undefine stage.slot;
  undefine stage.bank;
  stage.header := false;
  stage.last := false;
end;

procedure clear_commit();
begin
  commit.valid := false;
  undefine commit.first;
  undefine commit.last;
  for t: slot_t do
    commit.taken[t] := false;
    commit.used[t] := false;
  end;
end;

procedure clear_push(var push: push_rec);
begin
  push.valid := false;
  undefine push.slot;
  undefine push.whole;
end;

procedure clear_place(var place: place_rec);
begin
  place.used := false;
  place.valid := false;
  undefine place.slot;
  undefine place.entry;
  undefine place.whole;
end;

-- the present use is dropped, an earlier use in the other bank stays
procedure free_slot(s: slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].key;
  undefine slot[s].success[slot[s].bank];
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].faulted;
  undefine entry[e].key;
  undefine entry[e].lane_slot;
  undefine entry[e].lane_bank;
  undefine entry[e].use_bank;
  undefine entry[e].answer;
  for s: slot_t do
    entry[e].uses[s] := false;
    entry[e].pending[s] := false;
  end;
  entry[e].count := 0;
  for r: row_t do
    buffer[r][e].present := false;
    undefine buffer[r][e].slot;
    undefine buffer[r][e].bank;
  end;
end;

procedure write_row(stage: write_rec);
begin
  assert entry[stage.entry].state = EXTRACTING "row written to an entry that is not extracting";
  if stage.row_valid then
    assert !buffer[stage.memory][stage.entry].present "lane row written twice";
    buffer[stage.memory][stage.entry].present := true;
    buffer[stage.memory][stage.entry].slot := stage.slot;
    buffer[stage.memory][stage.entry].bank := stage.bank;
  end;
  if stage.header then
    assert !buffer[MEMORIES][stage.entry].present "header row written twice";
    buffer[MEMORIES][stage.entry].present := true;
  end;
end;

-- key of the lane that a stage holds at L = 1
procedure lane_key(stage: lookup_rec; var valid: boolean; var key: key_t);
begin
  valid := false;
  undefine key;
  if stage.valid then
    for h: half_t do
      if stage.lane[h].valid then
        valid := true;
        key := stage.lane[h].key;
      end;
    end;
  end;
end;

-- slot state and seen vector read through the pending commit
function state_now(t: slot_t): slot_state_t;
begin
  if commit.valid & commit.taken[t] then
    return QUEUED;
  end;
  return slot[t].state;
end;

function seen_through(t: slot_t): boolean;
begin
  if commit.valid then
    return (seen[t] & !commit.first) | commit.used[t];
  end;
  return seen[t];
end;

function gain(t: slot_t): boolean;
begin
  return commit.valid & commit.used[t] & !(seen[t] & !commit.first);
end;

function memory_faulted(e: entry_t; m: memory_t): boolean;
begin
  return entry[e].faulted[m] | entry[e].faulted[m + MEMORIES];
end;

function queued_for(e: entry_t): boolean;
begin
  return (exists p: place_t do queue[p].used & queue[p].valid & queue[p].entry = e end)
    | (exists h: half_t do incoming[h].valid & incoming_entry = e end);
end;

function incoming_for(e: entry_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for h: half_t do
    if incoming[h].valid & incoming_entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_written(e: entry_t): boolean;
begin
  return buffer[MEMORIES][e].present
    & forall m: memory_t do !memory_faulted(e, m) | buffer[m][e].present end;
end;

function pending_count(e: entry_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if entry[e].pending[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function users(s: slot_t; b: bank_t): refs_t;
var
  n: refs_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].uses[s] & entry[e].use_bank[s] = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a use in the other bank has been answered and retired
function use_answered(s: slot_t; b: bank_t): boolean;
begin
  return b != slot[s].bank | state_now(s) = ANSWERED;
end;

-- an operation with lanes still to look up
function in_lookup(e: entry_t): boolean;
begin
  return (op_valid & op_entry = e) | (early.valid & early.entry = e)
    | (lookup.valid & lookup.entry = e) | (ahead.valid & ahead.entry = e);
end;

function row_bit(s: slot_t; e: entry_t): boolean;
begin
  if isundefined(waiter_row[s][e]) then
    return false;
  end;
  return waiter_row[s][e];
end;

-- places of an entry between the ready pick and its release
function replay_places(e: entry_t): places_t;
var
  n: places_t;
begin
  n := 0;
  if pick_valid & pick_entry = e then n := n + 1; end;
  if (read_in_flight | read_retry) & read_op_entry = e then n := n + 1; end;
  if read_full & row_entry = e then n := n + 1; end;
  if release_valid & release_entry = e then n := n + 1; end;
  return n;
end;

function write_held(e: entry_t; m: row_t; last: boolean): boolean;
begin
  return (write_skid.valid & write_skid.entry = e
          & ((last & write_skid.last) | (!last & m = MEMORIES & write_skid.header)
             | (!last & m != MEMORIES & write_skid.row_valid & write_skid.memory = m)))
    | (write_stage.valid & write_stage.entry = e
       & ((last & write_stage.last) | (!last & m = MEMORIES & write_stage.header)
          | (!last & m != MEMORIES & write_stage.row_valid & write_stage.memory = m)))
    | (buffer_skid.valid & buffer_skid.entry = e
       & ((last & buffer_skid.last) | (!last & m = MEMORIES & buffer_skid.header)
          | (!last & m != MEMORIES & buffer_skid.row_valid & buffer_skid.memory = m)));
end;

function lanes_abort(e: entry_t): boolean;
var
  abort: boolean;
begin
  abort := false;
  for m: memory_t do
    for h: half_t do
      if entry[e].faulted[m + MEMORIES * h] then
        if !slot[buffer[m][e].slot[h]].success[buffer[m][e].bank[h]] then
          abort := true;
        end;
      end;
    end;
  end;
  return abort;
end;

-- renames a slot's banks, with every record of them
procedure flip_bank_half(var stage: write_rec; t: slot_t);
begin
  if stage.valid & stage.row_valid then
    for h: half_t do
      if !isundefined(stage.slot[h]) then
        if stage.slot[h] = t then
          stage.bank[h] := 1 - stage.bank[h];
        end;
      end;
    end;
  end;
end;

procedure rename_banks(t: slot_t);
var
  swap_success: boolean;
  swap_refs: refs_t;
begin
  slot[t].bank := 1 - slot[t].bank;
  undefine swap_success;
  if !isundefined(slot[t].success[0]) then
    swap_success := slot[t].success[0];
  end;
  if isundefined(slot[t].success[1]) then
    undefine slot[t].success[0];
  else
    slot[t].success[0] := slot[t].success[1];
  end;
  if isundefined(swap_success) then
    undefine slot[t].success[1];
  else
    slot[t].success[1] := swap_success;
  end;
  swap_refs := slot[t].refs[0];
  slot[t].refs[0] := slot[t].refs[1];
  slot[t].refs[1] := swap_refs;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE then
      if entry[e].uses[t] then
        entry[e].use_bank[t] := 1 - entry[e].use_bank[t];
      end;
      for l: lane_t do
        if !isundefined(entry[e].lane_slot[l]) then
          if entry[e].lane_slot[l] = t then
            entry[e].lane_bank[l] := 1 - entry[e].lane_bank[l];
          end;
        end;
      end;
      for m: memory_t do
        if buffer[m][e].present then
          for h: half_t do
            if !isundefined(buffer[m][e].slot[h]) then
              if buffer[m][e].slot[h] = t then
                buffer[m][e].bank[h] := 1 - buffer[m][e].bank[h];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  flip_bank_half(write_skid, t);
  flip_bank_half(write_stage, t);
  flip_bank_half(buffer_skid, t);
  if !isundefined(partial) then
    if partial = t then
      partial_bank := 1 - partial_bank;
    end;
  end;
  if release_valid & release[t] then
    release_bank[t] := 1 - release_bank[t];
  end;
end;

-- stale waiter bits are undefined, so any read that depends on one fails
startstate "reset"
  begin
    undefine waiter_row;

    for e: entry_t do
      clear_entry(e);
      decrement[e] := false;
      ready_vector[e] := false;
    end;
    op_valid := false;
    undefine op_entry;
    undefine op_first;
    undefine op_remaining;
    clear_lookup(early);
    clear_lookup(lookup);
    clear_lookup(ahead);
    undefine partial;
    undefine partial_bank;
    clear_write(write_skid);
    clear_write(write_stage);

    undefine key_match;
    for s: slot_t do
      slot[s].bank := 0;
      for b: bank_t do
        slot[s].refs[b] := 0;
      end;
      free_slot(s);
      slot[s].held := false;
      slot[s].other_held := false;
      seen[s] := false;
      in_flight[s] := false;
      held[s] := false;
      release[s] := false;
    end;
    undefine release_bank;
    clear_commit();
    request_pick_valid := false;
    undefine request_pick_slot;
    request_pointer := 0;
    request_valid := false;
    undefine request_slot;
    response_valid := false;
    undefine response_slot;
    undefine response_success;
    undefine waiter_read_success;

    for h: half_t do
      clear_push(incoming[h]);
    end;
    undefine incoming_entry;
    for p: place_t do
      clear_place(queue[p]);
    end;
    waiter_ready := true;
    waiter_read_valid := false;
    undefine waiter_read_slot;
    decrement_valid := false;

    clear_write(buffer_skid);
    written_valid := false;
    undefine written_entry;

    pick_valid := false;
    pick_fresh := false;
    undefine pick_entry;
    read_certain := false;
    read_speculative := false;
    read_in_flight := false;
    read_retry := false;
    undefine read_op_entry;
    land_empty := false;
    land_free := false;
    land_second := false;
    read_full := false;
    undefine row_entry;
    undefine row_abort;
    beat_full := false;
    beat_second := false;
    beat_from_hold := false;
    hold_valid := false;
    release_valid := false;
    undefine release_entry;
  end;

-- intake presents an operation in a free entry; lane 3 is never faulted, and lane 2 only beside lane 0.
-- an operation has no more pages than there are slots, as in the rtl, where 32 lanes name at most 32 pages. with
-- more, its own seen slots could never retire and its last lane would stall for good
ruleset e: entry_t; faulted0: boolean; faulted1: boolean; faulted2: boolean; key0: key_t; key1: key_t; key2: key_t do
  rule "operation presented"
    !op_valid & entry[e].state = ENTRY_FREE
    & (faulted0 | key0 = key2) & (faulted1 | key1 = key2) & (faulted2 | key2 = key0)
    & (faulted0 | !faulted2) & !(COLLIDE & faulted2)
    & !(faulted0 & faulted1 & faulted2 & key0 != key1 & key0 != key2 & key1 != key2)
  ==>
  begin
    assert !queued_for(e) & !(decrement_valid & decrement[e]) "new entry with queued waiter work";
    assert !(write_skid.valid & write_skid.entry = e) & !(write_stage.valid & write_stage.entry = e)
      & !(buffer_skid.valid & buffer_skid.entry = e) & !(written_valid & written_entry = e)
      "new entry with a row in flight";
    assert replay_places(e) = 0 & !ready_vector[e] "new entry still in the replay path";

    entry[e].state := EXTRACTING;
    entry[e].count := 0;
    entry[e].faulted[0] := faulted0;
    entry[e].faulted[1] := faulted1;
    entry[e].faulted[2] := faulted2;
    entry[e].faulted[3] := false;
    if faulted0 then entry[e].key[0] := key0; end;
    if faulted1 then entry[e].key[1] := key1; end;
    if faulted2 then entry[e].key[2] := key2; end;

    op_valid := true;
    op_entry := e;
    op_first := true;
    for l: lane_t do
      op_remaining[l] := entry[e].faulted[l];
    end;
  end;
end;

-- one clock edge, with page_req_ready and ENABLE held high
procedure clock(answer: answer_t; answer_success: boolean; replay_ready: boolean; var pick_choice: entry_t);
var
  accept: boolean;
  accepted_slot: slot_t;
  accepted_success: boolean;
  mark: array[entry_t] of boolean;
  removed: array[place_t] of boolean;
  incoming_removed: array[half_t] of boolean;
  whole_removed: boolean;

  transfer: boolean;
  read_now: boolean;
  read_entry: entry_t;
  read_land: boolean;
  pick_load: boolean;
  pick_valid_next: boolean;
  read_retry_next: boolean;
  read_full_next: boolean;
  read_wanted_next: boolean;
  replay_load: boolean;
  beat0_next: boolean;
  beat1_next: boolean;
  row_abort_next: boolean;
  ready_next: array[entry_t] of boolean;

  write_accept: boolean;
  write_free: boolean;
  write_new: boolean;
  port_clash: boolean;
  new_write: write_rec;

  fill: fill_t;
  fill_next: fill_t;
  fill_bound: fill_t;
  leave: boolean;
  push_total: fill_t;

  seen_now: array[slot_t] of boolean;
  seen_counted: array[slot_t] of boolean;
  retire: array[slot_t] of boolean;
  allocatable: array[slot_t] of boolean;
  lane_slot: array[half_t] of slot_t;
  lane_bank: array[half_t] of bank_t;
  lane_found: boolean;
  copied: boolean;
  taken: array[slot_t] of boolean;
  used: array[slot_t] of boolean;
  counted: array[slot_t] of boolean;
  stall: boolean;
  push_count: 0..LOOKUP_LANES;
  push_slot: array[half_t] of slot_t;
  push_whole: array[half_t] of boolean;
  fire: boolean;
  move: boolean;
  load: boolean;
  new_lookup: lookup_rec;
  first_memory: memory_t;
  first_half: half_t;

  hit: boolean;
  masked: boolean;
  row_valid: boolean;
  low_waits: boolean;
  match_next: array[slot_t] of boolean;
  current_valid: boolean;
  current_key: key_t;
  stage_valid: boolean;
  stage_key: key_t;
  next_valid: boolean;
  next_key: key_t;
  write_found: boolean;
  write_slot: slot_t;
  key_write: boolean;
  forward_move: boolean;
  forward_retry: boolean;
  any_memory: boolean;

  request_load: boolean;
  request_next_valid: boolean;
  request_next_slot: slot_t;
  pointer: slot_t;

  state_next: array[slot_t] of slot_state_t;
  seen_next: array[slot_t] of boolean;
  gain_now: array[slot_t] of boolean;
  free_next: array[slot_t] of boolean;

  written_count: 0..2;
  written_next: entry_t;

  e: entry_t;
  s: slot_t;
  k: key_t;
  n: fill_t;
  lane: lane_t;
  b: bank_t;
begin
  -- stage 1, response accepted
  accept := response_valid & in_flight[response_slot] & state_now(response_slot) = REQUESTED;
  assert !(response_valid & in_flight[response_slot] & state_now(response_slot) != REQUESTED)
    "in-flight bit on a slot that is not requested";
  undefine accepted_slot;
  undefine accepted_success;
  if accept then
    accepted_slot := response_slot;
    accepted_success := response_success;
  end;

  -- stage 2, waiter row read, queue and incoming search
  whole_removed := false;
  for i: entry_t do
    mark[i] := false;
  end;
  for p: place_t do
    removed[p] := false;
  end;
  for h: half_t do
    incoming_removed[h] := false;
  end;
  if waiter_read_valid then
    for p: place_t do
      if queue[p].used & queue[p].valid & queue[p].slot = waiter_read_slot then
        removed[p] := true;
        assert !mark[queue[p].entry] "waiter counted twice";
        mark[queue[p].entry] := true;
        if queue[p].whole then
          whole_removed := true;
        end;
      end;
    end;
    for h: half_t do
      if incoming[h].valid & incoming[h].slot = waiter_read_slot then
        incoming_removed[h] := true;
        assert !mark[incoming_entry] "waiter counted twice";
        mark[incoming_entry] := true;
        if incoming[h].whole then
          whole_removed := true;
        end;
      end;
    end;
    if !whole_removed then
      for i: entry_t do
        assert !isundefined(waiter_row[waiter_read_slot][i]) "response read uses a stale waiter bit";
        if waiter_row[waiter_read_slot][i] then
          assert !mark[i] "waiter counted by both row and queue";
          mark[i] := true;
        end;
      end;
    end;
    cover "queued write removed by the response" exists p: place_t do removed[p] end;
    cover "incoming write removed by the response" exists h: half_t do incoming_removed[h] end;
    for i: entry_t do
      assert mark[i] = entry[i].pending[waiter_read_slot] "waiter bit lost or stale";
    end;
  end;

  -- replay engine, from its registers
  assert beat_from_hold = (beat_full & !beat_second) "beat 0 flag out of step";
  assert !(read_retry & read_in_flight) "read retry with a read in flight";
  transfer := read_full & (!beat_full | (beat_second & replay_ready));
  read_now := read_certain | read_speculative;
  assert read_now = ((pick_valid | read_retry) & !read_in_flight & (!read_full | !beat_from_hold))
    "read issued against the read rule";
  undefine read_entry;
  if read_now then
    if read_retry then
      read_entry := read_op_entry;
    else
      read_entry := pick_entry;
    end;
    assert entry[read_entry].state = REPLAYING
      | (pick_fresh & !read_retry & entry[read_entry].state = WAITING) "read of an entry that is not replaying";
    assert rows_written(read_entry) "replay read before all rows were written";
  end;
  read_land := land_empty | land_free | (land_second & replay_ready);
  assert read_land = (read_in_flight & (!read_full | transfer)) "read lands against the load rule";
  cover "read register waits for the port" read_full & !transfer & (pick_valid | read_retry);
  cover "speculative read is read again" read_in_flight & !read_land;
  cover "read lands as the register empties" read_land & read_full;

  -- read register load, lane statuses registered
  undefine row_abort_next;
  if read_land then
    e := read_op_entry;
    assert !read_full | transfer "read register overwritten while full";
    row_abort_next := false;
    for m: memory_t do
      for h: half_t do
        lane := m + MEMORIES * h;
        if entry[e].faulted[lane] then
          s := buffer[m][e].slot[h];
          b := buffer[m][e].bank[h];
          assert s = entry[e].lane_slot[lane] & b = entry[e].lane_bank[lane] "lane row holds another lane's slot";
          assert entry[e].uses[s] & entry[e].use_bank[s] = b "lane slot not referenced by the operation";
          assert use_answered(s, b) "status registered before the page is answered";
          cover "lane status read from the other bank" b != slot[s].bank;
          if !slot[s].success[b] then
            row_abort_next := true;
          end;
        end;
      end;
    end;
  end;

  -- transfer from the read register
  if transfer then
    e := row_entry;
    assert entry[e].state = REPLAYING "transfer of an entry that is not replaying";
    assert rows_written(e) "transfer of an entry with a row missing";
    assert forall m: memory_t do forall h: half_t do
        !entry[e].faulted[m + MEMORIES * h] | use_answered(buffer[m][e].slot[h], buffer[m][e].bank[h])
      end end
      & lanes_abort(e) = row_abort "lane status changed after it was registered";
  end;

  pick_load := !pick_valid & exists i: entry_t do ready_vector[i] end;
  pick_valid_next := pick_load | (pick_valid & !(read_now & !read_retry));
  read_retry_next := (read_retry & !read_now) | (read_in_flight & !read_land);
  read_full_next := read_land | (read_full & !transfer);
  read_wanted_next := (pick_valid_next | read_retry_next) & !read_now;
  replay_load := transfer & !row_abort;
  beat0_next := replay_load | (beat_from_hold & !replay_ready);
  beat1_next := beat_full & (beat_second != replay_ready);

  -- ready vector, from the entry states and counters of this cycle
  for i: entry_t do
    ready_next[i] := entry[i].count = 0 & entry[i].state = WAITING & !(pick_fresh & pick_entry = i);
  end;
  if pick_load then
    assert entry[pick_choice].state = WAITING & entry[pick_choice].count = 0 "ready pick of an entry that is not ready";
  end;
  if pick_fresh then
    assert entry[pick_entry].state = WAITING & entry[pick_entry].count = 0 "picked entry left the waiting state";
  end;

  -- replay buffer arbitration
  port_clash := write_stage.valid & buffer_skid.valid
    & ((write_stage.row_valid & buffer_skid.row_valid & write_stage.memory = buffer_skid.memory)
       | (write_stage.header & buffer_skid.header));
  if read_now then
    assert !buffer_skid.valid "read while the skid holds a row";
    write_accept := true;
  else
    write_accept := !(write_stage.valid & buffer_skid.valid
      & ((write_stage.row_valid & buffer_skid.row_valid & write_stage.memory = buffer_skid.memory)
         | (write_stage.header & buffer_skid.header)
         | (ONE_WRITTEN_PER_CYCLE & write_stage.last & buffer_skid.last)));
  end;
  write_free := !write_stage.valid | write_accept;
  cover "write stage waits for the skid" !COLLIDE | (write_stage.valid & !write_accept);

  -- waiter queue space
  fill := 0;
  for p: place_t do
    if queue[p].used then
      fill := fill + 1;
    end;
  end;
  leave := fill > 0;
  push_total := 0;
  for h: half_t do
    if incoming[h].valid & !incoming_removed[h] then
      push_total := push_total + 1;
    end;
  end;
  assert fill - (leave ? 1 : 0) + push_total <= PLACES "waiter queue overflow";
  fill_next := fill - (leave ? 1 : 0) + push_total;
  fill_bound := fill_next - (fill_next != 0 ? 1 : 0) + LOOKUP_LANES;

  -- retire
  -- the rtl decides the retire from registers alone. the seen vector before the last commit counts as empty in the
  -- cycle after an operation's last commit, and the slots of the last lookup hold a retire off whether or not that
  -- lookup fired, which covers its gain and what it added to the seen vector
  assert lookup.valid | ((!early.valid | early.first) & (!op_valid | op_first | early.valid))
    "lookup stage empty between lookups of one operation";
  for t: slot_t do
    seen_now[t] := lookup.valid & !lookup.first & seen_through(t);
    seen_counted[t] := seen[t] & !(commit.valid & commit.last);
    retire[t] := slot[t].state = ANSWERED & slot[t].held & !slot[t].other_held & !seen_counted[t] & !commit.used[t];
    allocatable[t] := (state_now(t) = SLOT_FREE & !in_flight[t]) | retire[t];
    if retire[t] then
      assert users(t, 1 - slot[t].bank) = 0 "slot retires with its other bank in use";
      assert forall i: entry_t do !in_lookup(i) | !entry[i].uses[t] | entry[i].use_bank[t] != slot[t].bank end
        "slot retires while the operation in lookup uses it";
      cover "slot retires in the cycle after the last commit of an operation that saw it"
        seen[t] & commit.valid & commit.last;
    end;
    if slot[t].state = ANSWERED & slot[t].held & !seen_counted[t] then
      cover "retire waits for a reference gain" !slot[t].other_held & gain(t);
      cover "retire waits for a lookup that did not fire"
        COLLIDE | LOOKUP_LANES = 1 | (!slot[t].other_held & !commit.valid & commit.used[t]);
      cover "retire waits for the other bank" slot[t].other_held & !commit.used[t];
    end;
    if slot[t].state = ANSWERED & slot[t].held & !slot[t].other_held & !commit.used[t] then
      cover "retire waits for the seen vector" seen_counted[t];
    end;
  end;

  -- lookup and allocation
  stall := false;
  masked := false;
  push_count := 0;
  undefine push_slot;
  undefine push_whole;
  undefine lane_slot;
  undefine lane_bank;
  for t: slot_t do
    taken[t] := false;
    used[t] := false;
    counted[t] := false;
  end;
  -- a lane behind a stalled lane is still compared, since its hit holds off a retire in the next cycle
  if lookup.valid then
    for h: half_t do
      if lookup.lane[h].valid then
        k := lookup.lane[h].key;
        lane_found := false;
        copied := false;
        if h = 1 & lookup.lane[0].valid then
          if lookup.lane[0].key = k then
            copied := true;
            if !stall then
              lane_slot[1] := lane_slot[0];
              lane_bank[1] := lane_bank[0];
              lane_found := true;
            end;
          end;
        end;
        if !lane_found & !copied then
          for t: slot_t do
            if state_now(t) != SLOT_FREE & (state_now(t) != ANSWERED | seen_now[t]) then
              -- at L = 1 the compare comes registered from the key stage, and a retried lane compares with nothing
              if LOOKUP_LANES = 1 then
                if ahead.valid then
                  hit := false;
                  if !isundefined(key_match[t]) then
                    masked := masked | key_match[t];
                  end;
                else
                  assert !isundefined(key_match[t]) "slot compared with a stale key";
                  hit := key_match[t];
                end;
              else
                hit := slot[t].key = k;
              end;
              if hit then
                assert !lane_found "two slots match one lane";
                assert slot[t].key = k "lane matched the slot of another page";
                lane_found := true;
                lane_slot[h] := t;
                lane_bank[h] := slot[t].bank;
              else
                assert slot[t].key != k "lane missed the slot of its page";
              end;
            end;
          end;
          if lane_found then
            if state_now(lane_slot[h]) = ANSWERED then
              cover "lane uses its own operation's answer" true;
            end;
            if commit.valid & commit.taken[lane_slot[h]] then
              cover "lane uses a slot taken by the lookup before" true;
            end;
          end;
        end;
        -- a slot taken in the cycle in which it retires is in its next bank
        if !lane_found & !copied then
          for t: slot_t do
            if !lane_found & allocatable[t] & !taken[t] then
              lane_found := true;
              lane_slot[h] := t;
              lane_bank[h] := retire[t] ? 1 - slot[t].bank : slot[t].bank;
              taken[t] := true;
            end;
          end;
        end;
        if lane_found then
          used[lane_slot[h]] := true;
        else
          stall := true;
        end;
      end;
    end;

    if !stall then
      for h: half_t do
        if lookup.lane[h].valid then
          s := lane_slot[h];
          if !seen_now[s] & !counted[s] then
            counted[s] := true;
            assert !taken[s] | state_now(s) = SLOT_FREE | retire[s] "allocated a used slot";
            if taken[s] | state_now(s) = QUEUED | state_now(s) = REQUESTED then
              push_slot[push_count] := s;
              push_whole[push_count] := taken[s];
              push_count := push_count + 1;
            else
              error "new reference on an answered slot";
            end;
          end;
        end;
      end;
    end;
  end;
  cover "two slots taken in one cycle" COLLIDE | LOOKUP_LANES = 1 | forall t: slot_t do taken[t] end;
  cover "retried lane with its stage's page in a usable slot" LOOKUP_LANES > 1 | masked;
  cover "join in the cycle of the response"
    accept & exists t: slot_t do used[t] & t = accepted_slot & !seen_now[t] end;

  fire := lookup.valid & !stall & waiter_ready & !write_skid.valid;
  assert LOOKUP_LANES > 1 | fire | forall t: slot_t do !used[t] end "lookup uses a slot without firing at L = 1";
  cover "slot retires and is taken in that cycle" fire & exists t: slot_t do retire[t] & taken[t] end;
  cover "slot retires untaken" exists t: slot_t do retire[t] & !(fire & taken[t]) end;
  cover "lookup waits for queue space" COLLIDE | LOOKUP_LANES = 1 | (lookup.valid & !stall & !waiter_ready);
  assert LOOKUP_LANES > 1 | waiter_ready "waiter_ready low at L = 1";
  cover "lookup fires while the write stage waits" !COLLIDE | (fire & !write_free);
  move := early.valid & !ahead.valid & (!lookup.valid | (waiter_ready & !write_skid.valid));
  load := op_valid & (!early.valid | move);
  cover "lanes moved behind a stalled lookup" COLLIDE | (move & lookup.valid & !fire);
  -- at L = 1 a low lane whose high lane is faulted waits in the partial register and is written with it
  row_valid := lookup.lane[0].valid | lookup.lane[1].valid;
  low_waits := false;
  if LOOKUP_LANES = 1 & lookup.lane[0].valid then
    low_waits := lookup.partner;
  end;
  write_new := fire & ((row_valid & !low_waits) | lookup.first);
  assert !fire | write_new | low_waits "lookup without a write";

  clear_write(new_write);
  if write_new then
    new_write.valid := true;
    new_write.entry := lookup.entry;
    new_write.row_valid := row_valid & !low_waits;
    if new_write.row_valid then
      new_write.memory := lookup.memory;
      for h: half_t do
        if lookup.lane[h].valid then
          new_write.slot[h] := lane_slot[h];
          new_write.bank[h] := lane_bank[h];
        end;
      end;
      if LOOKUP_LANES = 1 & lookup.lane[1].valid then
        if lookup.partner then
          new_write.slot[0] := partial;
          new_write.bank[0] := partial_bank;
        end;
      end;
    end;
    new_write.header := lookup.first;
    new_write.last := lookup.last;
  end;

  -- registered key compare at L = 1
  -- on a move the compare of the next lanes with every slot is registered. a slot whose key the lookup writes, the
  -- lowest free one, takes the compare with the lookup's own key instead, which on a move is the stage's and
  -- otherwise the retried lane's or the stage's own
  undefine match_next;
  forward_move := false;
  forward_retry := false;
  if LOOKUP_LANES = 1 then
    lane_key(lookup, current_valid, current_key);
    if ahead.valid then
      lane_key(ahead, stage_valid, stage_key);
    else
      lane_key(lookup, stage_valid, stage_key);
    end;
    lane_key(early, next_valid, next_key);
    write_found := false;
    undefine write_slot;
    for t: slot_t do
      if !write_found & current_valid & allocatable[t] then
        write_found := true;
        write_slot := t;
      end;
    end;
    for t: slot_t do
      key_write := write_found & write_slot = t;
      if move then
        if key_write then
          if next_valid then
            match_next[t] := next_key = stage_key;
            if next_key = stage_key then
              forward_move := true;
            end;
          end;
        elsif next_valid & !isundefined(slot[t].key) then
          match_next[t] := next_key = slot[t].key;
        end;
      elsif key_write then
        if !ahead.valid then
          match_next[t] := true;
        elsif stage_valid then
          match_next[t] := stage_key = current_key;
          if fire & stage_key = current_key then
            forward_retry := true;
          end;
        end;
      elsif !isundefined(key_match[t]) then
        match_next[t] := key_match[t];
      end;
    end;
  end;
  cover "key write forwarded to the next lanes on a move" LOOKUP_LANES > 1 | (fire & forward_move);
  cover "retried lane takes a slot for the stage's page" LOOKUP_LANES > 1 | forward_retry;

  -- request unit, pick registered a cycle ahead
  -- request_pick names the slot of the request register in the cycle after the load, and the slot stays queued
  -- until then, so the next pick leaves out both the slot loaded and the slot named
  request_load := request_pick_valid;
  if request_load then
    assert state_now(request_pick_slot) = QUEUED "request pick names a slot that is not queued";
    pointer := (request_pick_slot + 1) % SLOTS;
  else
    pointer := request_pointer;
  end;
  if request_valid then
    assert state_now(request_slot) = QUEUED "request_pick names a slot that is not queued";
    cover "lane joins a slot in the cycle that names its request" fire & used[request_slot] & !seen_now[request_slot];
  end;
  request_next_valid := false;
  undefine request_next_slot;
  for i: slot_t do
    s := (pointer + i) % SLOTS;
    if !request_next_valid & state_now(s) = QUEUED & !(request_load & s = request_pick_slot)
      & !(request_valid & s = request_slot) then
      request_next_valid := true;
      request_next_slot := s;
    end;
  end;

  -- page table next state
  for t: slot_t do
    gain_now[t] := gain(t);
    seen_next[t] := seen_through(t) & !(commit.valid & commit.last);
    state_next[t] := state_now(t);
    if state_now(t) = QUEUED & request_valid & request_slot = t then
      state_next[t] := REQUESTED;
    end;
    if accept & accepted_slot = t then
      state_next[t] := ANSWERED;
    end;
    free_next[t] := (state_now(t) = ANSWERED & !slot[t].held) | retire[t];
    if free_next[t] then
      assert !gain_now[t] "slot falls free with a reference gain pending";
      state_next[t] := SLOT_FREE;
    end;
    if gain_now[t] & state_now(t) = ANSWERED then
      cover "answered slot with a reference gain pending" true;
    end;
  end;

  -- state update: page table
  -- a use in the other bank is dropped with its last reference
  for t: slot_t do
    slot[t].state := state_next[t];
    seen[t] := seen_next[t];
    if gain_now[t] then
      slot[t].refs[slot[t].bank] := slot[t].refs[slot[t].bank] + 1;
    end;
    if release_valid & release[t] then
      b := release_bank[t];
      assert slot[t].refs[b] > 0 "bank references go negative";
      slot[t].refs[b] := slot[t].refs[b] - 1;
      if b != slot[t].bank & slot[t].refs[b] = 0 then
        undefine slot[t].success[b];
      end;
    end;
  end;
  if accept then
    assert !held[accepted_slot] "answer before the iommu let go";
    slot[accepted_slot].success[slot[accepted_slot].bank] := accepted_success;
    in_flight[accepted_slot] := false;
  end;
  if request_valid then
    assert !in_flight[request_slot] & !held[request_slot] "request for a slot already in flight";
    in_flight[request_slot] := true;
    held[request_slot] := true;
  end;
  if request_load then
    request_valid := true;
    request_slot := request_pick_slot;
    request_pointer := pointer;
  else
    request_valid := false;
    undefine request_slot;
  end;
  request_pick_valid := request_next_valid;
  if request_next_valid then
    request_pick_slot := request_next_slot;
  else
    undefine request_pick_slot;
  end;
  for t: slot_t do
    if free_next[t] then
      assert !in_flight[t] & !held[t] "slot freed while in flight";
      assert forall i: entry_t do !entry[i].pending[t] | (waiter_read_valid & waiter_read_slot = t & mark[i]) end
        "slot freed with waiters";
      if retire[t] then
        slot[t].bank := 1 - slot[t].bank;
      end;
      free_slot(t);
      undefine waiter_row[t];
    end;
  end;

  -- bank flags, registered from the next counts and bank bits
  for t: slot_t do
    slot[t].held := slot[t].refs[slot[t].bank] != 0;
    slot[t].other_held := slot[t].refs[1 - slot[t].bank] != 0;
  end;

  -- state update: iommu answer, registered at stage 0
  if answer != SLOTS then
    held[answer] := false;
    response_valid := true;
    response_slot := answer;
    response_success := answer_success;
  else
    response_valid := false;
    undefine response_slot;
    undefine response_success;
  end;

  -- state update: open-page counters
  for i: entry_t do
    if decrement_valid & decrement[i] then
      assert entry[i].count + incoming_for(i) > 0 "open-page count underflow";
    end;
    assert entry[i].count + incoming_for(i) <= SLOTS + (decrement_valid & decrement[i] ? 1 : 0)
      "open-page count overflow";
    entry[i].count := entry[i].count + incoming_for(i) - (decrement_valid & decrement[i] ? 1 : 0);
  end;

  -- state update: stages 2 and 3
  -- a row is read once for each use of its slot, and the next use starts with a whole write, so the row is
  -- undefined once read
  if waiter_read_valid then
    undefine waiter_row[waiter_read_slot];
  end;
  decrement_valid := waiter_read_valid;
  for i: entry_t do
    decrement[i] := mark[i];
    if mark[i] then
      entry[i].pending[waiter_read_slot] := false;
      entry[i].answer[waiter_read_slot] := waiter_read_success;
    end;
  end;
  if accept then
    waiter_read_valid := true;
    waiter_read_slot := accepted_slot;
    waiter_read_success := accepted_success;
  else
    waiter_read_valid := false;
    undefine waiter_read_slot;
    undefine waiter_read_success;
  end;

  -- state update: waiter queue drains its oldest place
  if leave & !removed[0] & queue[0].valid then
    assert entry[queue[0].entry].pending[queue[0].slot] "waiter write for a slot that no longer waits";
    if queue[0].whole then
      for i: entry_t do
        waiter_row[queue[0].slot][i] := false;
      end;
    end;
    waiter_row[queue[0].slot][queue[0].entry] := true;
  end;
  for p: place_t do
    if removed[p] then
      queue[p].valid := false;
      undefine queue[p].slot;
      undefine queue[p].entry;
      undefine queue[p].whole;
    end;
  end;
  if leave then
    for p: place_t do
      if p < PLACES - 1 then
        queue[p] := queue[p + 1];
      else
        clear_place(queue[p]);
      end;
    end;
    n := fill - 1;
  else
    n := fill;
  end;

  -- state update: incoming writes enter the queue, a removed one is dropped
  for h: half_t do
    if incoming[h].valid & !incoming_removed[h] then
      queue[n].used := true;
      queue[n].valid := true;
      queue[n].slot := incoming[h].slot;
      queue[n].entry := incoming_entry;
      queue[n].whole := incoming[h].whole;
      n := n + 1;
    end;
  end;
  waiter_ready := fill_bound - (fill_bound != 0 ? 1 : 0) <= PLACES - LOOKUP_LANES;

  -- state update: lookup registered for the commit and the waiter tracker
  for h: half_t do
    clear_push(incoming[h]);
  end;
  undefine incoming_entry;
  clear_commit();
  for t: slot_t do
    commit.used[t] := used[t];
  end;
  if fire then
    e := lookup.entry;
    commit.valid := true;
    commit.first := lookup.first;
    commit.last := lookup.last;
    for i: 0..LOOKUP_LANES-1 do
      if i < push_count then
        incoming[i].valid := true;
        incoming[i].slot := push_slot[i];
        incoming[i].whole := push_whole[i];
        incoming_entry := e;
        entry[e].pending[push_slot[i]] := true;
      end;
    end;
    for t: slot_t do
      commit.taken[t] := taken[t];
      if taken[t] then
        for h: half_t do
          if lookup.lane[h].valid & lane_slot[h] = t then
            slot[t].key := lookup.lane[h].key;
          end;
        end;
      end;
    end;
    for h: half_t do
      if lookup.lane[h].valid then
        s := lane_slot[h];
        if entry[e].uses[s] then
          assert entry[e].use_bank[s] = lane_bank[h] "lanes of one operation on two uses of a slot";
        else
          entry[e].uses[s] := true;
          entry[e].use_bank[s] := lane_bank[h];
        end;
        entry[e].lane_slot[lookup.memory + MEMORIES * h] := s;
        entry[e].lane_bank[lookup.memory + MEMORIES * h] := lane_bank[h];
      end;
    end;
    if low_waits then
      partial := lane_slot[0];
      partial_bank := lane_bank[0];
    elsif row_valid then
      undefine partial;
      undefine partial_bank;
    end;
  end;

  -- an answered slot's key matters only to the operation that has seen it
  for t: slot_t do
    if state_now(t) = ANSWERED & !seen_through(t) then
      undefine slot[t].key;
    end;
  end;

  -- compare bits are kept only for slots with a key
  key_match := match_next;
  for t: slot_t do
    if isundefined(slot[t].key) then
      undefine key_match[t];
    end;
  end;

  -- state update: replay buffer writes and skid
  written_count := 0;
  undefine written_next;
  if read_now then
    if write_stage.valid then
      buffer_skid := write_stage;
    end;
  else
    if buffer_skid.valid then
      write_row(buffer_skid);
      if buffer_skid.last then
        written_count := written_count + 1;
        written_next := buffer_skid.entry;
      end;
      clear_write(buffer_skid);
    end;
    if write_stage.valid & write_accept then
      assert !port_clash "two writes to one memory in a cycle";
      write_row(write_stage);
      if write_stage.last then
        written_count := written_count + 1;
        written_next := write_stage.entry;
      end;
    end;
  end;
  assert written_count <= 1 "two operations finish their writes in one cycle";
  if written_valid then
    assert entry[written_entry].state = EXTRACTING "written pulse for an entry that is not extracting";
    assert rows_written(written_entry) "entry waits before all its rows are written";
    entry[written_entry].state := WAITING;
  end;
  if written_count = 1 then
    written_valid := true;
    written_entry := written_next;
  else
    written_valid := false;
    undefine written_entry;
  end;

  -- state update: write stage and write skid
  if write_new then
    assert !write_skid.valid "lookup fired into a full skid";
  end;
  if write_free then
    if write_skid.valid then
      write_stage := write_skid;
      clear_write(write_skid);
    else
      write_stage := new_write;
    end;
  elsif write_new then
    write_skid := new_write;
  end;
  assert !write_skid.valid | write_stage.valid "skid holds a write with the write stage empty";

  -- state update: key stage moves to the lookup stage
  -- the key stage moves whenever the lookup could fire, and a lookup that
  -- stalls then is looked up again ahead of the lanes moved behind it
  if move then
    if lookup.valid & !fire then
      ahead := early;
    else
      lookup := early;
    end;
  elsif fire then
    if ahead.valid then
      lookup := ahead;
      clear_lookup(ahead);
    else
      clear_lookup(lookup);
    end;
  end;

  -- state update: select stage loads the key stage
  -- one memory a lookup, or at L = 1 one lane, lane k before lane k + 16
  if load then
    e := op_entry;
    any_memory := false;
    for m: memory_t do
      for h: half_t do
        if !any_memory & op_remaining[m + MEMORIES * h] then
          any_memory := true;
          first_memory := m;
          first_half := h;
        end;
      end;
    end;
    clear_lookup(new_lookup);
    new_lookup.valid := true;
    new_lookup.entry := e;
    new_lookup.first := op_first;
    if any_memory then
      new_lookup.memory := first_memory;
      for h: half_t do
        lane := first_memory + MEMORIES * h;
        if op_remaining[lane] & (LOOKUP_LANES > 1 | h = first_half) then
          new_lookup.lane[h].valid := true;
          new_lookup.lane[h].key := entry[e].key[lane];
          undefine entry[e].key[lane];
          op_remaining[lane] := false;
        end;
      end;
      new_lookup.partner := LOOKUP_LANES = 1 & entry[e].faulted[first_memory + MEMORIES * (1 - first_half)];
    end;
    new_lookup.last := forall l: lane_t do !op_remaining[l] end;
    op_first := false;
    if new_lookup.last then
      op_valid := false;
      undefine op_entry;
      undefine op_first;
      undefine op_remaining;
    end;
    early := new_lookup;
  elsif move then
    clear_lookup(early);
  end;

  -- a stage without a lane compares nothing
  if ahead.valid then
    lane_key(ahead, stage_valid, stage_key);
  else
    lane_key(lookup, stage_valid, stage_key);
  end;
  if !stage_valid then
    undefine key_match;
  end;

  -- state update: replay engine entry states
  if pick_fresh then
    entry[pick_entry].state := REPLAYING;
  end;
  if release_valid then
    assert entry[release_entry].state = REPLAYING "release of an entry that is not replaying";
    clear_entry(release_entry);
  end;

  -- state update: beat and hold registers
  if replay_load then
    assert !beat_full | (beat_second & replay_ready) "beat register overwritten";
    assert !hold_valid "hold register overwritten";
    beat_full := true;
    beat_second := false;
    hold_valid := true;
  elsif beat_full & replay_ready then
    if beat_second then
      beat_full := false;
      beat_second := false;
    else
      assert hold_valid "second beat missing";
      beat_second := true;
      hold_valid := false;
    end;
  end;
  beat_from_hold := beat0_next;

  -- state update: release one cycle after the transfer
  for t: slot_t do
    release[t] := false;
  end;
  undefine release_bank;
  undefine release_entry;
  release_valid := transfer;
  if transfer then
    release_entry := row_entry;
    for m: memory_t do
      for h: half_t do
        if entry[row_entry].faulted[m + MEMORIES * h] then
          s := buffer[m][row_entry].slot[h];
          if release[s] then
            assert release_bank[s] = buffer[m][row_entry].bank[h] "one operation releases two banks of a slot";
          end;
          release[s] := true;
          release_bank[s] := buffer[m][row_entry].bank[h];
        end;
      end;
    end;
  end;

  -- state update: read path registers
  if read_land then
    row_entry := read_op_entry;
    row_abort := row_abort_next;
  elsif !read_full_next then
    undefine row_entry;
    undefine row_abort;
  end;
  read_full := read_full_next;
  if read_now & !read_retry then
    read_op_entry := pick_entry;
  end;
  if !read_now & !read_retry_next then
    undefine read_op_entry;
  end;
  read_in_flight := read_now;
  read_retry := read_retry_next;
  read_certain := read_wanted_next & !read_full_next;
  read_speculative := read_wanted_next & read_full_next & !beat0_next;
  land_empty := read_now & !read_full_next;
  land_free := read_now & read_full_next & !beat0_next & !beat1_next;
  land_second := read_now & read_full_next & beat1_next;

  -- state update: ready vector and pick register
  if pick_load then
    pick_entry := pick_choice;
  elsif !pick_valid_next then
    undefine pick_entry;
  end;
  pick_valid := pick_valid_next;
  pick_fresh := pick_load;
  for i: entry_t do
    ready_vector[i] := ready_next[i];
  end;

  -- the banks of a slot are alike until named by a lane, so the present bank is renamed bank 0
  for t: slot_t do
    if slot[t].bank = 1 then
      rename_banks(t);
    end;
  end;
end;

-- the ready pick may take any ready entry, and replay_out_ready matters only while a beat shows
ruleset answer: answer_t; answer_success: boolean; replay_ready: boolean do
  rule "clock"
    ((answer = SLOTS & !answer_success) | (answer != SLOTS & held[answer]))
    & (beat_full | replay_ready)
    & !(COLLIDE & answer != SLOTS & !answer_success)
    & (pick_valid | forall i: entry_t do !ready_vector[i] end)
  ==>
  var
    none: entry_t;
  begin
    undefine none;
    clock(answer, answer_success, replay_ready, none);
  end;

  ruleset pick_choice: entry_t do
    rule "clock with a ready pick"
      ((answer = SLOTS & !answer_success) | (answer != SLOTS & held[answer]))
      & (beat_full | replay_ready)
      & !(COLLIDE & answer != SLOTS & !answer_success)
      & !pick_valid & ready_vector[pick_choice]
    ==>
    begin
      clock(answer, answer_success, replay_ready, pick_choice);
    end;
  end;
end;

-- order
invariant "ready only when answered and written"
  forall e: entry_t do
    !(ready_vector[e] | (pick_valid & pick_entry = e))
    | (rows_written(e) & !queued_for(e) & !(decrement_valid & decrement[e]) & entry[e].count = 0
       & forall s: slot_t do !entry[e].uses[s] | use_answered(s, entry[e].use_bank[s]) end)
  end;

invariant "ready bit only on a waiting entry"
  forall e: entry_t do !ready_vector[e] | entry[e].state = WAITING end;

invariant "no write lost after the last lookup"
  forall e: entry_t do
    entry[e].state != EXTRACTING | (op_valid & op_entry = e) | (lookup.valid & lookup.entry = e)
    | (early.valid & early.entry = e) | (ahead.valid & ahead.entry = e)
    | ((forall m: memory_t do !memory_faulted(e, m) | buffer[m][e].present | write_held(e, m, false) end)
       & (buffer[MEMORIES][e].present | write_held(e, MEMORIES, false))
       & (write_held(e, 0, true) | (written_valid & written_entry = e)))
  end;

-- waiters
invariant "count equals open waiters"
  forall e: entry_t do
    entry[e].state = ENTRY_FREE
    | entry[e].count + incoming_for(e) = pending_count(e) + (decrement_valid & decrement[e] ? 1 : 0)
  end;

invariant "pending waiter has a queued write or a row bit"
  forall e: entry_t do forall s: slot_t do
    !entry[e].pending[s] | entry[e].state = ENTRY_FREE
    | row_bit(s, e)
    | (exists p: place_t do queue[p].used & queue[p].valid & queue[p].slot = s & queue[p].entry = e end)
    | (exists h: half_t do incoming[h].valid & incoming[h].slot = s & incoming_entry = e end)
  end end;

invariant "pending waiter only on an unanswered slot or its read"
  forall e: entry_t do forall s: slot_t do
    !entry[e].pending[s]
    | (entry[e].use_bank[s] = slot[s].bank
       & (state_now(s) = QUEUED | state_now(s) = REQUESTED
          | (state_now(s) = ANSWERED & waiter_read_valid & waiter_read_slot = s)))
  end end;

-- ownership
invariant "references match operations"
  forall s: slot_t do forall b: bank_t do
    slot[s].refs[b] + (gain(s) & b = slot[s].bank ? 1 : 0) = users(s, b)
  end end;

invariant "free slot has no users"
  forall s: slot_t do
    state_now(s) != SLOT_FREE | (slot[s].refs[slot[s].bank] = 0 & !gain(s) & !in_flight[s])
  end;

-- an operation's uses keep the answer that its waiter read gave until the operation is released
invariant "lane use keeps its status"
  forall e: entry_t do forall s: slot_t do
    entry[e].state = ENTRY_FREE | !entry[e].uses[s] | entry[e].pending[s]
    | (use_answered(s, entry[e].use_bank[s]) & slot[s].success[entry[e].use_bank[s]] = entry[e].answer[s])
  end end;

invariant "request pick only on a queued slot"
  !request_pick_valid | state_now(request_pick_slot) = QUEUED;

-- exactly once
invariant "one replay at a time"
  forall e: entry_t do
    (entry[e].state = REPLAYING & replay_places(e) = 1)
    | (entry[e].state = WAITING & pick_fresh & pick_entry = e & replay_places(e) = 1)
    | (replay_places(e) = 0 & !(entry[e].state = REPLAYING))
  end;

-- deadlock freedom, given answers and replay acceptance
liveness "drains"
  COLLIDE
  | !op_valid & !early.valid & !lookup.valid & !ahead.valid & !write_skid.valid & !write_stage.valid & !buffer_skid.valid & !beat_full
  & !release_valid & !commit.valid
  & forall e: entry_t do entry[e].state = ENTRY_FREE end
  & forall s: slot_t do slot[s].state = SLOT_FREE end;

cover "abort" COLLIDE | (read_full & row_abort);
invariant "lanes ahead only behind a stalled lookup"
  !ahead.valid | lookup.valid;

cover "operation without faulted lanes" lookup.valid & lookup.first & lookup.last & !lookup.lane[0].valid & !lookup.lane[1].valid;
