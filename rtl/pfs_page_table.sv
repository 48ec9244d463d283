module pfs_page_table
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  reset_pending,

  input  logic [LOOKUP_LANES-1:0]               lookup_valid,
  input  logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_key,
  input  logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_stage_key,
  input  logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_next_key,
  input  logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_retry_key,
  input  logic                                  lookup_move,
  input  logic                                  lookup_retry,
  input  logic                                  lookup_first,
  input  logic                                  lookup_last,
  input  logic [7:0]                            lookup_entry,
  input  logic                                  lookup_fire,
  output logic [LOOKUP_LANES-1:0][4:0]          lookup_slot,
  output logic [LOOKUP_LANES-1:0]               lookup_bank,
  output logic                                  lookup_stall,

  output logic [LOOKUP_LANES-1:0]               waiter_push_valid,
  output logic [LOOKUP_LANES-1:0][4:0]          waiter_push_slot,
  output logic [LOOKUP_LANES-1:0]               waiter_push_whole,
  output logic [7:0]                            waiter_push_entry,

  output logic [SLOTS-1:0]                      queued_held,
  output logic [SLOTS-1:0]                      queued_fresh,
  output logic                                  queued_fresh_valid,
  output logic [KEY_BITS-1:0]                   queued_fresh_key,
  output logic [SLOTS-1:0][KEY_BITS-1:0]        slot_keys,
  input  logic [SLOTS-1:0]                      request_pick,
  input  logic [SLOTS-1:0]                      in_flight,

  input  logic                                  response_valid,
  input  logic [4:0]                            response_slot,
  input  logic [2:0]                            response_status,
  input  logic [7:0]                            response_vmid,
  output logic                                  in_flight_clear_valid,
  output logic [4:0]                            in_flight_clear_slot,
  output logic                                  response_dropped,
  output logic                                  waiter_read_valid,
  output logic [4:0]                            waiter_read_slot,

  output logic [SLOTS-1:0][1:0][2:0]            slot_status,
  output logic [SLOTS-1:0][1:0]                 slot_success,
  input  logic                                  release_valid,
  input  logic [SLOTS-1:0]                      release_slots,
  input  logic [SLOTS-1:0]                      release_bank,
  output logic [6:0]                            slots_used
);

  localparam int L = LOOKUP_LANES;
  localparam int REF_BITS = 9;
  localparam int PREFIX_LEVELS = 5;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_QUEUED,
    SLOT_REQUESTED,
    SLOT_ANSWERED
  } slot_state_t;

  slot_state_t [SLOTS-1:0]         state;
  slot_state_t [SLOTS-1:0]         state_held;
  logic [SLOTS-1:0][KEY_BITS-1:0] key;
  logic [SLOTS-1:0]               bank;
  logic [SLOTS-1:0][1:0][2:0]     status;
  logic [SLOTS-1:0][1:0][REF_BITS-1:0] refs;
  logic [SLOTS-1:0]               held;
  logic [SLOTS-1:0]               other_held;
  logic [SLOTS-1:0]               seen;
  logic [SLOTS-1:0]               seen_held;

  // last lookup
  // a lookup is committed in the cycle after it fires, and state and seen are
  // read through it, so that the late fire reaches one flop here and the
  // next lane still sees the slot that this one took. the free-slot ranks and
  // the fresh lane count are held rather than the slots taken, so that the
  // fresh lanes drive a few flops and not a gate in every slot.
  logic                           fired;
  logic                           fired_queued;
  logic                           fired_first;
  logic                           fired_last;
  logic [L-1:0][SLOTS-1:0]        fired_rank;
  logic [KEY_BITS-1:0]            fired_key;
  logic [L-1:0]                   fired_fresh;
  logic [SLOTS-1:0]               fired_joined;
  logic [SLOTS-1:0]               fired_taken;
  logic [SLOTS-1:0]               fired_used;
  logic [SLOTS-1:0]               fired_seen;
  logic [SLOTS-1:0]               gain;

  always_comb begin
    fired_taken = '0;
    for (int k = 0; k < L; k++) begin
      fired_taken = fired_taken | (fired_rank[k] & {SLOTS{fired_fresh[k]}});
    end
    fired_used = fired_taken | fired_joined;
    for (int s = 0; s < SLOTS; s++) begin
      state[s] = (fired && fired_taken[s]) ? SLOT_QUEUED : state_held[s];
    end
    fired_seen = seen_held & ~{SLOTS{fired_first}};
    seen = fired ? ((fired_seen | fired_used) & ~{SLOTS{fired_last}}) : seen_held;
    gain = fired ? (fired_used & ~fired_seen) : '0;
  end

  // adds two counts kept as thermometers saturating at L
  function automatic logic [L-1:0] count_sum(logic [L-1:0] upper, logic [L-1:0] lower);
    logic [L-1:0] sum;
    for (int k = 0; k < L; k++) begin
      sum[k] = upper[k] | lower[k];
      for (int a = 0; a < k; a++) begin
        sum[k] = sum[k] | (upper[a] & lower[k-1-a]);
      end
    end
    return sum;
  endfunction

  // slot classes
  // an answered use that operations still hold moves to the slot's other bank once that bank is empty and the
  // lookup can no longer join it or add to it, and the slot can be taken in that cycle. the use keeps its
  // references and status there until its operations are replayed, and they release it by the bank in their rows.
  // the move is decided from registers, so that the late fire stays off the free-slot ranks: the held state, the
  // seen vector before the last commit (cleared when the operation's last lookup is committed), and the slots of
  // the last lookup, which cover its gain and what it added to the seen vector.
  logic [SLOTS-1:0] seen_now;
  logic [SLOTS-1:0] usable;
  logic [SLOTS-1:0] waitable;
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] allocatable;
  logic [SLOTS-1:0] bank_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      seen_now[s] = seen[s] & ~lookup_first;
      usable[s] = (state[s] == SLOT_QUEUED) | (state[s] == SLOT_REQUESTED) | ((state[s] == SLOT_ANSWERED) & seen_now[s]);
      waitable[s] = ((state[s] == SLOT_QUEUED) | (state[s] == SLOT_REQUESTED)) & ~seen_now[s];
      retire[s] = (state_held[s] == SLOT_ANSWERED) & held[s] & ~other_held[s] & ~(seen_held[s] & ~(fired & fired_last)) & ~fired_used[s];
      allocatable[s] = ((state[s] == SLOT_FREE) & ~in_flight[s]) | retire[s];
    end
    bank_next = bank ^ retire;
  end

  // free slot ranks
  // the k-th free slot comes from a log-depth prefix of saturating counts, so
  // that this side stays shorter than the key compare beside it
  logic [SLOTS-1:0][L-1:0]                  free_below;
  logic [L-1:0][SLOTS-1:0]                  rank_free;
  logic [L-1:0][4:0]                        rank_free_slot;
  logic [L-1:0]                             free_enough;

  for (genvar level = 0; level <= PREFIX_LEVELS; level++) begin : g_prefix
    logic [SLOTS-1:0][L-1:0] count;
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (level == 0) begin : g_leaf
        assign count[s] = L'(allocatable[s]);
      end else if (s >= (1 << (level - 1))) begin : g_sum
        assign count[s] = count_sum(g_prefix[level-1].count[s], g_prefix[level-1].count[s-(1<<(level-1))]);
      end else begin : g_copy
        assign count[s] = g_prefix[level-1].count[s];
      end
    end
  end

  always_comb begin
    free_below[0] = '0;
    for (int s = 1; s < SLOTS; s++) begin
      free_below[s] = g_prefix[PREFIX_LEVELS].count[s-1];
    end

    for (int k = 0; k < L; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (k == 0) begin
          rank_free[k][s] = allocatable[s] & ~free_below[s][0];
        end else begin
          rank_free[k][s] = allocatable[s] & free_below[s][k-1] & ~free_below[s][k];
        end
      end
      rank_free_slot[k] = slot_index(rank_free[k]);
    end

    free_enough = g_prefix[PREFIX_LEVELS].count[SLOTS-1];
  end

  // key compare
  logic [L-1:0][SLOTS-1:0] hit;
  logic [L-1:0]            hit_any;
  logic [L-1:0]            hit_waits;
  logic [L-1:0][4:0]       hit_slot;
  logic [L-1:0][SLOTS-1:0] key_match;

  always_comb begin
    for (int j = 0; j < L; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        hit[j][s] = key_match[j][s] & usable[s];
      end
      hit_any[j] = |hit[j];
      hit_waits[j] = |(hit[j] & waitable);
      hit_slot[j] = slot_index(hit[j]);
    end
  end

  // at L = 1 the compare with every slot is registered a cycle ahead from the
  // key stage and kept in step with the slot keys that the lookup writes. a
  // retried lane stalled for want of a free slot and nothing has been
  // committed since, so it matches no usable slot, and the register, which
  // follows the stage, is masked in a retry.
  logic [SLOTS-1:0] key_write;

  always_comb begin
    key_write = '0;
    for (int k = 0; k < L; k++) begin
      key_write = key_write | (rank_free[k] & {SLOTS{|lookup_valid}});
    end
  end

  // a slot written in this cycle takes the lookup's key, which is the stage's
  // key on a move (no retry then) and otherwise the retried or the stage's own
  if (L == 1) begin : g_registered_match
    logic [SLOTS-1:0] match;
    logic             next_matches_stage;
    logic             stage_matches_retry;

    assign next_matches_stage = lookup_next_key[0] == lookup_stage_key[0];
    assign stage_matches_retry = lookup_stage_key[0] == lookup_retry_key[0];

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lookup_move) begin
          match[s] <= key_write[s] ? next_matches_stage : (lookup_next_key[0] == key[s]);
        end else if (key_write[s]) begin
          match[s] <= ~lookup_retry | stage_matches_retry;
        end
      end
    end

    assign key_match[0] = lookup_retry ? '0 : match;
  end else begin : g_direct_match
    always_comb begin
      for (int j = 0; j < L; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          key_match[j][s] = lookup_key[j] == key[s];
        end
      end
    end
  end

  // lanes of the same cycle
  logic [L-1:0][L-1:0] copy_from;
  logic [L-1:0]        copy;

  always_comb begin
    copy_from = '0;
    copy = '0;
    for (int j = 1; j < L; j++) begin
      for (int i = 0; i < j; i++) begin
        if (lookup_valid[i] && lookup_key[i] == lookup_key[j] && !copy[j]) begin
          copy_from[j][i] = 1'b1;
          copy[j] = 1'b1;
        end
      end
    end
  end

  // allocation
  logic [L-1:0]                own;
  logic [L-1:0]                fresh;
  logic [L-1:0][2:0]           fresh_rank;
  logic [L-1:0]                fresh_count;
  logic [L-1:0][4:0]           own_slot;
  logic [L-1:0]                own_bank;
  logic [L-1:0][KEY_BITS-1:0]  rank_key;
  logic [SLOTS-1:0]            taken;
  logic [SLOTS-1:0]            joined;
  logic [SLOTS-1:0]            used;
  logic [SLOTS-1:0]            gained;

  always_comb begin
    fresh_count = '0;
    for (int j = 0; j < L; j++) begin
      own[j] = lookup_valid[j] & ~copy[j];
      fresh[j] = own[j] & ~hit_any[j];
      fresh_rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        fresh_rank[j] = fresh_rank[j] + 3'(fresh[i]);
      end
      fresh_count = count_sum(fresh_count, L'(fresh[j]));
    end

    for (int j = 0; j < L; j++) begin
      own_slot[j] = hit_slot[j];
      own_bank[j] = |(hit[j] & bank);
      if (!hit_any[j]) begin
        for (int k = 0; k < L; k++) begin
          if (fresh_rank[j] == 3'(k)) begin
            own_slot[j] = rank_free_slot[k];
            own_bank[j] = |(rank_free[k] & bank_next);
          end
        end
      end
    end

    for (int k = 0; k < L; k++) begin
      rank_key[k] = lookup_key[L-1];
      for (int j = 0; j < L; j++) begin
        if (fresh[j] && fresh_rank[j] == 3'(k)) begin
          rank_key[k] = lookup_key[j];
        end
      end
    end

    taken = '0;
    for (int k = 0; k < L; k++) begin
      taken = taken | (rank_free[k] & {SLOTS{fresh_count[k]}});
    end

    joined = '0;
    for (int j = 0; j < L; j++) begin
      joined = joined | (hit[j] & {SLOTS{own[j]}});
    end
    used = taken | joined;
    gained = used & ~seen_now;
  end

  assign lookup_stall = |(fresh_count & ~free_enough);

  // slot per lane and waiter pushes
  always_comb begin
    for (int j = 0; j < L; j++) begin
      lookup_slot[j] = own_slot[j];
      lookup_bank[j] = own_bank[j];
      for (int i = 0; i < j; i++) begin
        if (copy_from[j][i]) begin
          lookup_slot[j] = own_slot[i];
          lookup_bank[j] = own_bank[i];
        end
      end
      waiter_push_valid[j] = fresh[j] | (own[j] & hit_waits[j]);
      waiter_push_slot[j] = own_slot[j];
      waiter_push_whole[j] = fresh[j];
    end
  end

  assign waiter_push_entry = lookup_entry;

  // response, stage 1
  // the slot terms are compared in every slot and then reduced, so that the
  // slot number selects nothing wider than one bit
  logic [SLOTS-1:0] rsp_slot;
  logic [SLOTS-1:0] rsp_clear;
  logic [SLOTS-1:0] rsp_answer;
  logic             rsp_accept;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rsp_slot[s] = response_valid & (response_slot == 5'(s));
      rsp_clear[s] = rsp_slot[s] & in_flight[s] & (key[s][KEY_VMID_LSB +: 8] == response_vmid);
      rsp_answer[s] = rsp_clear[s] & (state[s] == SLOT_REQUESTED);
    end
  end

  assign rsp_accept = |rsp_answer;

  // an orphan left by a core reset is cleared only by the answer that carries its vmid, so a stray answer cannot
  // free the slot while the real one is still on its way
  assign in_flight_clear_valid = |rsp_clear;
  assign in_flight_clear_slot = response_slot;

  // the drop is registered here, beside its compare, and counted from this register
  always_ff @(posedge clk) begin
    if (reset) begin
      waiter_read_valid <= 1'b0;
      response_dropped <= 1'b0;
    end else begin
      waiter_read_valid <= rsp_accept;
      response_dropped <= response_valid & ~rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    waiter_read_slot <= response_slot;
  end

  // slot state
  slot_state_t [SLOTS-1:0] state_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s] = state[s];
      if (state[s] == SLOT_QUEUED && request_pick[s]) begin
        state_next[s] = SLOT_REQUESTED;
      end
      if (rsp_answer[s]) begin
        state_next[s] = SLOT_ANSWERED;
      end
      if ((state[s] == SLOT_ANSWERED && !held[s]) || retire[s]) begin
        state_next[s] = SLOT_FREE;
      end
    end
  end

  // fired_queued is a copy of the fire for the request unit, set only when the
  // fire queues a slot, which also keeps synthesis from merging the two
  always_ff @(posedge clk) begin
    if (reset) begin
      state_held <= {SLOTS{SLOT_FREE}};
      bank <= '0;
      seen_held <= '0;
      fired <= 1'b0;
      fired_queued <= 1'b0;
    end else begin
      state_held <= state_next;
      bank <= bank_next;
      seen_held <= seen;
      fired <= lookup_fire;
      fired_queued <= lookup_fire & fresh_count[0];
    end
  end

  always_ff @(posedge clk) begin
    fired_first <= lookup_first;
    fired_last <= lookup_last;
    fired_rank <= rank_free;
    fired_key <= rank_key[0];
    fired_fresh <= fresh_count;
    fired_joined <= joined;
  end

  // references
  // a gain is added to the present bank in the cycle after its lookup is
  // committed, which is safe because a gain never lands on an answered slot,
  // only answered slots are freed, and no use changes bank with a gain pending
  logic [SLOTS-1:0][1:0] refs_add;
  logic [SLOTS-1:0][1:0] refs_release;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 2; b++) begin
        refs_add[s][b] = gain[s] & (bank[s] == 1'(b));
        refs_release[s][b] = release_valid & release_slots[s] & (release_bank[s] == 1'(b));
      end
    end
  end

  logic [SLOTS-1:0][1:0][REF_BITS-1:0] refs_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 2; b++) begin
        refs_next[s][b] = refs[s][b];
        if (refs_add[s][b] && !refs_release[s][b]) begin
          refs_next[s][b] = refs[s][b] + 1'b1;
        end else if (!refs_add[s][b] && refs_release[s][b]) begin
          refs_next[s][b] = refs[s][b] - 1'b1;
        end
      end
    end
  end

  // whether the present and the other bank hold references, registered beside the counts so that the retire term
  // starts from flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      refs <= '0;
      held <= '0;
      other_held <= '0;
    end else begin
      refs <= refs_next;
      for (int s = 0; s < SLOTS; s++) begin
        held[s] <= refs_next[s][bank_next[s]] != '0;
        other_held[s] <= refs_next[s][~bank_next[s]] != '0;
      end
    end
  end

  // keys and status
  // the key of a free or retiring slot is never compared again, so the key is
  // loaded whether or not the lookup fires, which keeps the late fire off these
  // flops
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < L; k++) begin
        if (key_write[s] && rank_free[k][s]) begin
          key[s] <= rank_key[k];
        end
      end
      if (rsp_answer[s]) begin
        status[s][bank[s]] <= response_status;
      end
    end
  end

  // outputs
  // a queued slot is one held queued or one taken by the last lookup if it fired
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      queued_held[s] = state_held[s] == SLOT_QUEUED;
    end
  end

  // at L = 1 a fire that queues a slot takes the rank-0 slot, so the rank register alone names it, and the key
  // registered beside it is the key that the slot was given
  assign queued_fresh = (L == 1) ? fired_rank[0] : fired_taken;
  assign queued_fresh_valid = fired_queued;
  assign queued_fresh_key = fired_key;

  assign slot_keys = key;
  assign slot_status = status;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 2; b++) begin
        slot_success[s][b] = status[s][b] == STATUS_SUCCESS;
      end
    end
  end

  logic [SLOTS-1:0] busy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      busy[s] = state[s] != SLOT_FREE;
    end
  end

  // counted a cycle after the slot states, which keeps the count off the late fire
  logic [SLOTS-1:0] busy_held;
  logic [SLOTS-1:0] earlier_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_held <= '0;
      earlier_held <= '0;
      slots_used <= '0;
    end else begin
      busy_held <= busy;
      earlier_held <= other_held;
      slots_used <= 7'($countones(busy_held)) + 7'($countones(earlier_held));
    end
  end

  // checks
  for (genvar j = 0; j < L; j++) begin : g_lane_check
    a_one_hit: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_valid[j]) || ($countones(hit[j]) <= 1));
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_check
    a_free_unreferenced: assert property (@(posedge clk) disable iff (reset_pending) !(state[s] == SLOT_FREE) || (!held[s] && !gain[s]));
    a_release_referenced: assert property (@(posedge clk) disable iff (reset_pending) !(release_valid && release_slots[s]) || (refs[s][release_bank[s]] != '0));
    a_answered_gain_settled: assert property (@(posedge clk) disable iff (reset_pending) !(state[s] == SLOT_ANSWERED && !held[s]) || (!gain[s]));
    a_retire_unjoined: assert property (@(posedge clk) disable iff (reset_pending) !(retire[s] && lookup_fire) || (!joined[s]));
    a_answered_no_gain: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_fire && state[s] == SLOT_ANSWERED && !retire[s]) || (!gained[s]));
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_retry_check
    a_retry_fresh: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && lookup_retry && lookup_valid[0] && usable[s]) || (lookup_key[0] != key[s]));
    a_match_in_step: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && lookup_valid[0] && !lookup_retry) || (key_match[0][s] == (lookup_key[0] == key[s])));
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_held_check
    a_held_count: assert property (@(posedge clk) disable iff (reset_pending) held[s] == (refs[s][bank[s]] != '0) && other_held[s] == (refs[s][~bank[s]] != '0));
  end

  a_unfired_unused: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && !fired) || (fired_used == '0));
  a_move_unretried: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_move) || (!lookup_retry));
  a_fire_unstalled: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_fire) || (!lookup_stall));
  a_fired_queued: assert property (@(posedge clk) disable iff (reset_pending) fired_queued == (fired && fired_taken != '0));
  a_taken_free: assert property (@(posedge clk) disable iff (reset_pending) (taken & ~allocatable) == '0);

  for (genvar s = 0; s < SLOTS; s++) begin : g_pick_check
    a_pick_queued: assert property (@(posedge clk) disable iff (reset_pending) !(request_pick[s]) || (state[s] == SLOT_QUEUED));
    a_queued_split: assert property (@(posedge clk) disable iff (reset_pending) (state[s] == SLOT_QUEUED) == (queued_held[s] || (queued_fresh_valid && queued_fresh[s])));
  end

  a_pick_one: assert property (@(posedge clk) disable iff (reset_pending) $countones(request_pick) <= 1);

endmodule
