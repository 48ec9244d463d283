const
  ENTRIES: 2;
  SLOTS: 2;
  MEMORIES: 2;
  PLACES: 3;
  LOOKUP_LANES: 2;

  -- the write stage waits while the skid holds another operation's last write
  ONE_WRITTEN_PER_CYCLE: true;

  -- run.sh also checks a collide configuration: three entries, one lane per memory,
  -- every answer a success and no stall on replay_out_ready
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
  key_t: scalarset(2);

  slot_state_t: enum { SLOT_FREE, QUEUED, REQUESTED, ANSWERED };
  entry_state_t: enum { ENTRY_FREE, EXTRACTING, WAITING, REPLAYING };

  entry_rec: record
    state: entry_state_t;
    faulted: array[lane_t] of boolean;
    key: array[lane_t] of key_t;
    lane_slot: array[lane_t] of slot_t;
    uses: array[slot_t] of boolean;
    pending: array[slot_t] of boolean;
    count: count_t;
  end;

  slot_rec: record
    state: slot_state_t;
    key: key_t;
    success: boolean;
    refs: refs_t;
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
    lane: array[half_t] of lookup_lane_rec;
  end;

  write_rec: record
    valid: boolean;
    entry: entry_t;
    row_valid: boolean;
    memory: memory_t;
    slot: array[half_t] of slot_t;
    header: boolean;
    last: boolean;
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
  end;

var
  entry: array[entry_t] of entry_rec;

  -- intake and extractor
  op_valid: boolean;
  op_entry: entry_t;
  op_first: boolean;
  op_remaining: array[memory_t] of boolean;
  lookup: lookup_rec;
  write_stage: write_rec;
  skid: write_rec;
  written_valid: boolean;
  written_entry: entry_t;

  -- page table and requests
  slot: array[slot_t] of slot_rec;
  seen: array[slot_t] of boolean;
  in_flight: array[slot_t] of boolean;
  held: array[slot_t] of boolean;
  request_valid: boolean;
  request_slot: slot_t;
  request_pointer: slot_t;
  response_valid: boolean;
  response_slot: slot_t;
  response_success: boolean;

  -- waiter tracker
  waiter_row: array[slot_t] of array[entry_t] of boolean;
  queue: array[place_t] of place_rec;
  waiter_read_valid: boolean;
  waiter_read_slot: slot_t;
  decrement_valid: boolean;
  decrement: array[entry_t] of boolean;

  -- replay buffer contents
  buffer: array[row_t] of array[entry_t] of memory_row_rec;

  -- replay engine
  pick_valid: boolean;
  pick_entry: entry_t;
  read_valid: boolean;
  read_entry: entry_t;
  read_register_valid: boolean;
  read_register_entry: entry_t;
  beat_valid: boolean;
  beat_second: boolean;
  hold_valid: boolean;
  release_valid: boolean;
  release: array[slot_t] of boolean;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.entry;
  undefine lookup.memory;
  undefine lookup.first;
  undefine lookup.last;
  for h: half_t do
    lookup.lane[h].valid := false;
    undefine lookup.lane[h].key;
  end;
end;

procedure clear_write(var stage: write_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  stage.row_valid := false;
  undefine stage.memory;
  undefine stage.slot;
  stage.header := false;
  stage.last := false;
end;

procedure clear_place(var place: place_rec);
begin
  place.used := false;
  place.valid := false;
  undefine place.slot;
  undefine place.entry;
  undefine place.whole;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].key;
  undefine slot[s].success;
  slot[s].refs := 0;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].faulted;
  undefine entry[e].key;
  undefine entry[e].lane_slot;
  for s: slot_t do
    entry[e].uses[s] := false;
    entry[e].pending[s] := false;
  end;
  entry[e].count := 0;
  for r: row_t do
    buffer[r][e].present := false;
    undefine buffer[r][e].slot;
  end;
end;

procedure write_row(stage: write_rec);
begin
  assert entry[stage.entry].state = EXTRACTING "row written to an entry that is not extracting";
  if stage.row_valid then
    assert !buffer[stage.memory][stage.entry].present "lane row written twice";
    buffer[stage.memory][stage.entry].present := true;
    buffer[stage.memory][stage.entry].slot := stage.slot;
  end;
  if stage.header then
    assert !buffer[MEMORIES][stage.entry].present "header row written twice";
    buffer[MEMORIES][stage.entry].present := true;
  end;
end;

function memory_faulted(e: entry_t; m: memory_t): boolean;
begin
  return entry[e].faulted[m] | entry[e].faulted[m + MEMORIES];
end;

function queued_for(e: entry_t): boolean;
begin
  return exists p: place_t do queue[p].used & queue[p].valid & queue[p].entry = e end;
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

function users(s: slot_t): refs_t;
var
  n: refs_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].uses[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function row_bit(s: slot_t; e: entry_t): boolean;
begin
  if isundefined(waiter_row[s][e]) then
    return false;
  end;
  return waiter_row[s][e];
end;

function ready(e: entry_t): boolean;
begin
  return entry[e].state = WAITING & entry[e].count = 0;
end;

-- stale waiter bits are undefined, so any read that depends on one fails
startstate "reset"
  begin
    undefine waiter_row;

    for e: entry_t do
      clear_entry(e);
    end;
    op_valid := false;
    undefine op_entry;
    undefine op_first;
    undefine op_remaining;
    clear_lookup();
    clear_write(write_stage);
    clear_write(skid);
    written_valid := false;
    undefine written_entry;

    for s: slot_t do
      clear_slot(s);
      seen[s] := false;
      in_flight[s] := false;
      held[s] := false;
      release[s] := false;
    end;
    request_valid := false;
    undefine request_slot;
    request_pointer := 0;
    response_valid := false;
    undefine response_slot;
    undefine response_success;

    for p: place_t do
      clear_place(queue[p]);
    end;
    waiter_read_valid := false;
    undefine waiter_read_slot;
    decrement_valid := false;
    for e: entry_t do
      decrement[e] := false;
    end;

    pick_valid := false;
    undefine pick_entry;
    read_valid := false;
    undefine read_entry;
    read_register_valid := false;
    undefine read_register_entry;
    beat_valid := false;
    beat_second := false;
    hold_valid := false;
    release_valid := false;
  end;

-- intake presents an operation in a free entry; lane 3 is never faulted, and lane 2 only beside lane 0
ruleset e: entry_t; faulted0: boolean; faulted1: boolean; faulted2: boolean; key0: key_t; key1: key_t; key2: key_t do
  rule "operation presented"
    !op_valid & entry[e].state = ENTRY_FREE
    & (faulted0 | key0 = key2) & (faulted1 | key1 = key2) & (faulted2 | key2 = key0)
    & (faulted0 | !faulted2) & !(COLLIDE & faulted2)
  ==>
  begin
    assert !queued_for(e) & !(decrement_valid & decrement[e]) "new entry with queued waiter work";
    assert !(write_stage.valid & write_stage.entry = e) & !(skid.valid & skid.entry = e)
      & !(written_valid & written_entry = e) "new entry with a row in flight";
    assert !(pick_valid & pick_entry = e) & !(read_valid & read_entry = e)
      & !(read_register_valid & read_register_entry = e) "new entry still in the replay path";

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
    for m: memory_t do
      op_remaining[m] := memory_faulted(e, m);
    end;
  end;
end;

-- page_req_ready is held high, and the ready pick may take any ready entry
ruleset answer: answer_t; answer_success: boolean; replay_ready: boolean; pick_choice: entry_t do
  rule "clock"
    ((answer = SLOTS & !answer_success) | (answer != SLOTS & held[answer]))
    & (ready(pick_choice) | forall i: entry_t do !ready(i) end)
    & !(COLLIDE & ((answer != SLOTS & !answer_success) | !replay_ready))
  ==>
  var
    accept: boolean;
    accepted_slot: slot_t;
    orphan: boolean;
    mark: array[entry_t] of boolean;
    removed: array[place_t] of boolean;
    whole_removed: boolean;
    row_marks: array[entry_t] of boolean;

    empties: boolean;
    abort: boolean;
    read_now: boolean;
    write_accept: boolean;

    fill: fill_t;
    leave: boolean;
    waiter_ready: boolean;

    seen_now: array[slot_t] of boolean;
    lane_slot: array[half_t] of slot_t;
    lane_found: boolean;
    taken: array[slot_t] of boolean;
    used: array[slot_t] of boolean;
    counted: array[slot_t] of boolean;
    stall: boolean;
    push_count: 0..LOOKUP_LANES;
    push_slot: array[half_t] of slot_t;
    push_whole: array[half_t] of boolean;
    fire: boolean;
    load: boolean;
    first_memory: memory_t;
    any_memory: boolean;

    request_taken: boolean;
    request_pick: boolean;
    request_choice: slot_t;
    free_next: array[slot_t] of boolean;

    entry_pick: boolean;
    entry_choice: entry_t;
    written_count: 0..2;
    port_clash: boolean;
    written_next: entry_t;

    e: entry_t;
    s: slot_t;
    k: key_t;
    n: fill_t;
    lane: lane_t;
  begin
    -- stage 1, response accepted
    accept := response_valid & in_flight[response_slot] & slot[response_slot].state = REQUESTED;
    orphan := response_valid & in_flight[response_slot] & slot[response_slot].state != REQUESTED;
    assert !orphan "in-flight bit on a slot that is not requested";
    undefine accepted_slot;
    if accept then
      accepted_slot := response_slot;
    end;

    -- stage 2, waiter row read and queue search
    whole_removed := false;
    for i: entry_t do
      mark[i] := false;
      row_marks[i] := false;
    end;
    for p: place_t do
      removed[p] := false;
    end;
    if waiter_read_valid then
      for p: place_t do
        if queue[p].used & queue[p].valid & queue[p].slot = waiter_read_slot then
          removed[p] := true;
          mark[queue[p].entry] := true;
          if queue[p].whole then
            whole_removed := true;
          end;
        end;
      end;
      if !whole_removed then
        for i: entry_t do
          assert !isundefined(waiter_row[waiter_read_slot][i]) "response read uses a stale waiter bit";
          if waiter_row[waiter_read_slot][i] then
            assert !mark[i] "waiter counted by both row and queue";
            row_marks[i] := true;
            mark[i] := true;
          end;
        end;
      end;
      cover "queued write removed by the response" exists p: place_t do removed[p] end;
      for i: entry_t do
        assert mark[i] = entry[i].pending[waiter_read_slot] "waiter bit lost or stale";
      end;
    end;

    -- replay read and read register
    empties := read_register_valid & (!beat_valid | (beat_second & replay_ready));
    read_now := pick_valid & !read_valid & (!read_register_valid | empties);
    cover "read register waits for the port" COLLIDE | (read_register_valid & !empties & pick_valid);

    -- replay buffer arbitration
    if read_now then
      assert !skid.valid "read while the skid holds a row";
      write_accept := true;
    else
      write_accept := !(write_stage.valid & skid.valid
        & ((write_stage.row_valid & skid.row_valid & write_stage.memory = skid.memory)
           | (write_stage.header & skid.header)
           | (ONE_WRITTEN_PER_CYCLE & write_stage.last & skid.last)));
    end;
    cover "write stage waits for the skid" !COLLIDE | (write_stage.valid & !write_accept);

    -- waiter queue space
    fill := 0;
    for p: place_t do
      if queue[p].used then
        fill := fill + 1;
      end;
    end;
    leave := fill > 0;
    if leave then
      waiter_ready := PLACES - (fill - 1) >= LOOKUP_LANES;
    else
      waiter_ready := PLACES >= LOOKUP_LANES;
    end;

    -- lookup and allocation
    stall := false;
    push_count := 0;
    undefine push_slot;
    undefine push_whole;
    undefine lane_slot;
    for t: slot_t do
      if lookup.valid then
        seen_now[t] := !lookup.first & seen[t];
      else
        seen_now[t] := false;
      end;
      taken[t] := false;
      used[t] := false;
      counted[t] := false;
    end;
    if lookup.valid then
      for h: half_t do
        if lookup.lane[h].valid & !stall then
          k := lookup.lane[h].key;
          lane_found := false;
          if h = 1 & lookup.lane[0].valid then
            if lookup.lane[0].key = k then
              lane_slot[1] := lane_slot[0];
              lane_found := true;
            end;
          end;
          if !lane_found then
            for t: slot_t do
              if slot[t].state != SLOT_FREE & (slot[t].state != ANSWERED | seen_now[t]) then
                if slot[t].key = k then
                  assert !lane_found "two slots match one lane";
                  lane_found := true;
                  lane_slot[h] := t;
                end;
              end;
            end;
            if lane_found then
              if slot[lane_slot[h]].state = ANSWERED then
                cover "lane uses its own operation's answer" true;
              end;
            end;
          end;
          if !lane_found then
            for t: slot_t do
              if !lane_found & slot[t].state = SLOT_FREE & !in_flight[t] & !taken[t] then
                lane_found := true;
                lane_slot[h] := t;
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
              assert !taken[s] | slot[s].state = SLOT_FREE "allocated a used slot";
              if taken[s] | slot[s].state = QUEUED | slot[s].state = REQUESTED then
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
    cover "two slots taken in one cycle" COLLIDE | forall t: slot_t do taken[t] end;
    cover "join in the cycle of the response"
      accept & exists t: slot_t do used[t] & t = accepted_slot & !seen_now[t] end;

    fire := lookup.valid & !stall & waiter_ready & (!write_stage.valid | write_accept);
    cover "lookup waits for queue space" COLLIDE | (lookup.valid & !stall & !waiter_ready);
    load := op_valid & (!lookup.valid | fire);

    -- request unit
    request_taken := request_valid;
    request_pick := false;
    undefine request_choice;
    if !request_valid | request_taken then
      for i: slot_t do
        s := (request_pointer + i) % SLOTS;
        if !request_pick & slot[s].state = QUEUED then
          request_pick := true;
          request_choice := s;
        end;
      end;
    end;

    -- slots that fall free at this edge
    for t: slot_t do
      free_next[t] := slot[t].state = ANSWERED & slot[t].refs = 0;
    end;

    -- ready pick
    entry_pick := false;
    undefine entry_choice;
    if !pick_valid | read_now then
      if ready(pick_choice) then
        entry_pick := true;
        entry_choice := pick_choice;
      end;
    end;

    -- state update: page table
    if accept then
      assert !held[accepted_slot] "answer before the iommu let go";
      slot[accepted_slot].state := ANSWERED;
      slot[accepted_slot].success := response_success;
      in_flight[accepted_slot] := false;
    end;
    if request_taken then
      assert !in_flight[request_slot] & !held[request_slot] "request for a slot already in flight";
      in_flight[request_slot] := true;
      held[request_slot] := true;
    end;
    if request_pick then
      slot[request_choice].state := REQUESTED;
      request_valid := true;
      request_slot := request_choice;
      request_pointer := (request_choice + 1) % SLOTS;
    elsif request_taken then
      request_valid := false;
      undefine request_slot;
    end;
    if release_valid then
      for t: slot_t do
        if release[t] then
          assert slot[t].refs > 0 "release of an unreferenced slot";
          slot[t].refs := slot[t].refs - 1;
        end;
      end;
    end;
    for t: slot_t do
      if free_next[t] then
        assert !in_flight[t] & !held[t] "slot freed while in flight";
        assert forall i: entry_t do !entry[i].pending[t] end "slot freed with waiters";
        clear_slot(t);
        undefine waiter_row[t];
      end;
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

    -- state update: stages 2 and 3
    if decrement_valid then
      for i: entry_t do
        if decrement[i] then
          assert entry[i].count > 0 "open-page count underflow";
          entry[i].count := entry[i].count - 1;
        end;
      end;
    end;
    decrement_valid := waiter_read_valid;
    for i: entry_t do
      decrement[i] := mark[i];
      if mark[i] then
        entry[i].pending[waiter_read_slot] := false;
      end;
    end;
    if accept then
      waiter_read_valid := true;
      waiter_read_slot := accepted_slot;
    else
      waiter_read_valid := false;
      undefine waiter_read_slot;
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
      n := 0;
    end;

    -- state update: lookup commits
    if fire then
      e := lookup.entry;
      for i: 0..LOOKUP_LANES-1 do
        if i < push_count then
          assert n < PLACES "waiter queue overflow";
          queue[n].used := true;
          queue[n].valid := true;
          queue[n].slot := push_slot[i];
          queue[n].entry := e;
          queue[n].whole := push_whole[i];
          entry[e].pending[push_slot[i]] := true;
          assert entry[e].count < SLOTS "open-page count overflow";
          entry[e].count := entry[e].count + 1;
          n := n + 1;
        end;
      end;
      for t: slot_t do
        if taken[t] then
          slot[t].state := QUEUED;
          for h: half_t do
            if lookup.lane[h].valid & lane_slot[h] = t then
              slot[t].key := lookup.lane[h].key;
            end;
          end;
        end;
        if used[t] & !seen_now[t] then
          slot[t].refs := slot[t].refs + 1;
          entry[e].uses[t] := true;
        end;
        if lookup.last then
          seen[t] := false;
        else
          seen[t] := seen_now[t] | used[t];
        end;
      end;
    end;

    -- an answered slot's key matters only to the operation that has seen it
    for t: slot_t do
      if slot[t].state = ANSWERED & !seen[t] then
        undefine slot[t].key;
      end;
    end;
    if fire then
      for h: half_t do
        if lookup.lane[h].valid then
          entry[e].lane_slot[lookup.memory + MEMORIES * h] := lane_slot[h];
        end;
      end;
    end;

    -- state update: replay buffer writes and skid
    written_count := 0;
    undefine written_next;
    port_clash := write_stage.valid & skid.valid
      & ((write_stage.row_valid & skid.row_valid & write_stage.memory = skid.memory)
         | (write_stage.header & skid.header));
    if read_now then
      if write_stage.valid then
        skid := write_stage;
        clear_write(write_stage);
      end;
    else
      if skid.valid then
        write_row(skid);
        if skid.last then
          written_count := written_count + 1;
          written_next := skid.entry;
        end;
        clear_write(skid);
      end;
      if write_stage.valid & write_accept then
        assert !port_clash "two writes to one memory in a cycle";
        write_row(write_stage);
        if write_stage.last then
          written_count := written_count + 1;
          written_next := write_stage.entry;
        end;
        clear_write(write_stage);
      end;
    end;
    assert written_count <= 1 "two operations finish their writes in one cycle";
    if written_valid then
      assert entry[written_entry].state = EXTRACTING "written pulse for an entry that is not extracting";
      entry[written_entry].state := WAITING;
    end;
    if written_count = 1 then
      written_valid := true;
      written_entry := written_next;
    else
      written_valid := false;
      undefine written_entry;
    end;

    if fire then
      assert !write_stage.valid "write stage overwritten";
      write_stage.valid := true;
      write_stage.entry := lookup.entry;
      write_stage.row_valid := lookup.lane[0].valid | lookup.lane[1].valid;
      if write_stage.row_valid then
        write_stage.memory := lookup.memory;
        for h: half_t do
          if lookup.lane[h].valid then
            write_stage.slot[h] := lane_slot[h];
          end;
        end;
      end;
      write_stage.header := lookup.first;
      write_stage.last := lookup.last;
    end;

    -- state update: select stage loads the lookup stage
    if load then
      e := op_entry;
      any_memory := false;
      for m: memory_t do
        if !any_memory & op_remaining[m] then
          any_memory := true;
          first_memory := m;
        end;
      end;
      clear_lookup();
      lookup.valid := true;
      lookup.entry := e;
      lookup.first := op_first;
      if any_memory then
        lookup.memory := first_memory;
        for h: half_t do
          lane := first_memory + MEMORIES * h;
          if entry[e].faulted[lane] then
            lookup.lane[h].valid := true;
            lookup.lane[h].key := entry[e].key[lane];
            undefine entry[e].key[lane];
          end;
        end;
        op_remaining[first_memory] := false;
      end;
      lookup.last := forall m: memory_t do !op_remaining[m] end;
      op_first := false;
      if lookup.last then
        op_valid := false;
        undefine op_entry;
        undefine op_first;
        undefine op_remaining;
      end;
    elsif fire then
      clear_lookup();
    end;

    -- state update: replay engine
    if empties then
      e := read_register_entry;
      assert entry[e].state = REPLAYING "read register holds an entry that is not replaying";
      assert rows_written(e) "replay read before all rows were written";
      abort := false;
      for t: slot_t do
        release[t] := false;
      end;
      for m: memory_t do
        for h: half_t do
          lane := m + MEMORIES * h;
          if entry[e].faulted[lane] then
            s := buffer[m][e].slot[h];
            assert s = entry[e].lane_slot[lane] "lane row holds another lane's slot";
            assert entry[e].uses[s] "lane slot not referenced by the operation";
            assert slot[s].state = ANSWERED "replay before the page is answered";
            if !slot[s].success then
              abort := true;
            end;
            release[s] := true;
          end;
        end;
      end;
      release_valid := true;
      if !abort then
        assert !beat_valid | (beat_second & replay_ready) "beat register overwritten";
        assert !hold_valid "hold register overwritten";
        beat_valid := true;
        beat_second := false;
        hold_valid := true;
      elsif beat_valid & replay_ready then
        assert beat_second "first beat taken without a second";
        beat_valid := false;
        beat_second := false;
      end;
      clear_entry(e);
    else
      release_valid := false;
      for t: slot_t do
        release[t] := false;
      end;
      if beat_valid & replay_ready then
        if beat_second then
          beat_valid := false;
          beat_second := false;
        else
          assert hold_valid "second beat missing";
          beat_second := true;
          hold_valid := false;
        end;
      end;
    end;

    if read_valid then
      assert !read_register_valid | empties "read register overwritten while full";
      read_register_valid := true;
      read_register_entry := read_entry;
    elsif empties then
      read_register_valid := false;
      undefine read_register_entry;
    end;

    if read_now then
      assert entry[pick_entry].state = REPLAYING "read of an entry that is not replaying";
      read_valid := true;
      read_entry := pick_entry;
    else
      read_valid := false;
      undefine read_entry;
    end;

    if entry_pick then
      entry[entry_choice].state := REPLAYING;
      pick_valid := true;
      pick_entry := entry_choice;
    elsif read_now then
      pick_valid := false;
      undefine pick_entry;
    end;
  end;
end;

-- order
invariant "ready only when answered and written"
  forall e: entry_t do
    !ready(e)
    | (rows_written(e) & !queued_for(e) & !(decrement_valid & decrement[e])
       & forall s: slot_t do !entry[e].uses[s] | slot[s].state = ANSWERED end)
  end;

-- waiters
invariant "count equals open waiters"
  forall e: entry_t do
    entry[e].state = ENTRY_FREE
    | entry[e].count = pending_count(e) + (decrement_valid & decrement[e] ? 1 : 0)
  end;

invariant "pending waiter has a queued write or a row bit"
  forall e: entry_t do forall s: slot_t do
    !entry[e].pending[s] | entry[e].state = ENTRY_FREE
    | row_bit(s, e)
    | exists p: place_t do queue[p].used & queue[p].valid & queue[p].slot = s & queue[p].entry = e end
  end end;

invariant "pending waiter only on an unanswered slot or its read"
  forall e: entry_t do forall s: slot_t do
    !entry[e].pending[s]
    | slot[s].state = QUEUED | slot[s].state = REQUESTED
    | (slot[s].state = ANSWERED & waiter_read_valid & waiter_read_slot = s)
  end end;

-- ownership
invariant "references match operations"
  forall s: slot_t do
    slot[s].refs = users(s) + (release_valid & release[s] ? 1 : 0)
  end;

invariant "free slot has no users"
  forall s: slot_t do slot[s].state != SLOT_FREE | (slot[s].refs = 0 & !in_flight[s]) end;

invariant "one replay at a time"
  (read_valid -> entry[read_entry].state = REPLAYING)
  & (pick_valid -> entry[pick_entry].state = REPLAYING);

-- deadlock freedom, given answers and replay acceptance
liveness "drains"
  COLLIDE
  | !op_valid & !lookup.valid & !write_stage.valid & !skid.valid & !beat_valid & !release_valid
  & forall e: entry_t do entry[e].state = ENTRY_FREE end
  & forall s: slot_t do slot[s].state = SLOT_FREE end;

cover "abort" COLLIDE | exists e: entry_t do ready(e) & exists s: slot_t do entry[e].uses[s] & !slot[s].success end end;
cover "operation without faulted lanes" lookup.valid & lookup.first & lookup.last & !lookup.lane[0].valid & !lookup.lane[1].valid;
