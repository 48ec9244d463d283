module pfs_page_request
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2
)
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           reset_pending,
  input  logic                           axi_reset,
  input  logic                           enable,
  input  logic [2:0]                     engine,

  input  logic [SLOTS-1:0]               queued_held,
  input  logic [SLOTS-1:0]               queued_fresh,
  input  logic                           queued_fresh_valid,
  input  logic [KEY_BITS-1:0]            queued_fresh_key,
  input  logic [SLOTS-1:0][KEY_BITS-1:0] slot_keys,
  output logic [SLOTS-1:0]               request_pick,

  output logic                           page_req_valid,
  input  logic                           page_req_ready,
  output logic [55:0]                    page_req_data,

  input  logic                           page_rsp_valid,
  input  logic [15:0]                    page_rsp_data,
  output logic                           response_valid,
  output logic [4:0]                     response_slot,
  output logic [2:0]                     response_status,
  output logic [7:0]                     response_vmid,

  input  logic                           in_flight_clear_valid,
  input  logic [4:0]                     in_flight_clear_slot,
  input  logic [SLOTS-1:0]               in_flight_clear_mask,
  output logic [SLOTS-1:0]               in_flight
);

  localparam int L = LOOKUP_LANES;

  // bit s is set when any bit below s is set, in log depth
  function automatic logic [SLOTS-1:0] any_below(logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  // first candidate at or above the pointer, else the lowest one, one-hot, with the slots from it upward and
  // whether it was found at or above the pointer
  typedef struct packed {
    logic             upper;
    logic [SLOTS-1:0] from;
    logic [SLOTS-1:0] slot;
  } search_t;

  function automatic search_t round_robin(logic [SLOTS-1:0] candidates, logic [SLOTS-1:0] after);
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] below_upper;
    logic [SLOTS-1:0] below_all;
    upper = candidates & after;
    below_upper = any_below(upper);
    below_all = any_below(candidates);
    return (|upper) ? {1'b1, below_upper | upper, upper & ~below_upper} : {1'b0, below_all | candidates, candidates & ~below_all};
  endfunction

  // the same search in two levels, over four groups of eight slots, for the search in the cycle of a load
  function automatic search_t first_of(logic [SLOTS-1:0] candidates);
    logic [3:0]       group_any;
    logic [3:0]       group_below;
    logic [SLOTS-1:0] inside_below;
    search_t          found;
    for (int g = 0; g < 4; g++) begin
      logic [7:0] below;
      group_any[g] = |candidates[8*g +: 8];
      below = candidates[8*g +: 8] << 1;
      for (int span = 1; span < 8; span = span * 2) begin
        below = below | (below << span);
      end
      inside_below[8*g +: 8] = below;
    end
    group_below = {|group_any[2:0], |group_any[1:0], group_any[0], 1'b0};
    found.upper = |group_any;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        found.slot[8*g + i] = ~group_below[g] & candidates[8*g + i] & ~inside_below[8*g + i];
        found.from[8*g + i] = group_below[g] | (group_any[g] & (candidates[8*g + i] | inside_below[8*g + i]));
      end
    end
    return found;
  endfunction

  function automatic search_t round_robin_grouped(logic [SLOTS-1:0] candidates, logic [SLOTS-1:0] after);
    search_t upper;
    search_t all;
    upper = first_of(candidates & after);
    all = first_of(candidates);
    return upper.upper ? upper : {1'b0, all.from, all.slot};
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(logic [SLOTS-1:0] select, logic [SLOTS-1:0][KEY_BITS-1:0] keys);
    logic [KEY_BITS-1:0] key;
    key = '0;
    for (int s = 0; s < SLOTS; s++) begin
      key = key | ({KEY_BITS{select[s]}} & keys[s]);
    end
    return key;
  endfunction

  function automatic logic [52:0] word_of(logic [KEY_BITS-1:0] key, logic [4:0] slot);
    return {key[KEY_PRIV_BIT], key[KEY_ACCESS_LSB +: 3], slot, key[KEY_VMID_LSB +: 8], key[KEY_VPN_LSB +: VPN_BITS]};
  endfunction

  // round-robin pick
  // the pick and the slot after it (second) are registered with the pick's request word, in one version for a
  // cycle in which the output is loaded and one for a cycle in which it is not. the handshake is registered as
  // pick_loaded and chooses the version after the flops, so that page_req_ready reaches no search. the other queued
  // slots are kept as rest. the next pick is then the pick, the second or the slot of the last lookup, and only the
  // slot after a loaded second needs a search, over rest. the pick is held as the slots from it upward.
  typedef struct packed {
    logic             valid;
    logic [SLOTS-1:0] from_pick;
    logic             pick_upper;
    logic             second_valid;
    logic [SLOTS-1:0] second;
    logic [SLOTS-1:0] from_second;
    logic             second_upper;
    logic [SLOTS-1:0] rest;
    logic [SLOTS-1:0] pointer;
    logic [52:0]      word;
  } pick_state_t;

  // a fresh slot goes ahead of the pick when it lies in [pointer, pick), and ahead of the second when it lies in
  // (pick, second). pick_upper is set when the pick is at or above the pointer, second_upper when the second is above
  // the pick. an invalid pick or second has no slots from it upward and its flag clear, so its range is every slot.
  function automatic logic [1:0] fresh_ahead(pick_state_t state, logic [SLOTS-1:0] fresh);
    logic [SLOTS-1:0] hold_range;
    logic [SLOTS-1:0] load_range;
    hold_range = state.pick_upper ? (state.pointer & ~state.from_pick) : (state.pointer | ~state.from_pick);
    load_range = state.second_upper ? ((state.from_pick << 1) & ~state.from_second) : ((state.from_pick << 1) | ~state.from_second);
    return {|(fresh & hold_range), |(fresh & load_range)};
  endfunction

  logic             pick_loaded;
  logic             pick_loaded_order;
  logic             pick_loaded_second;
  logic             pick_loaded_search;
  logic [SLOTS-1:0] fresh;
  pick_state_t      load_state;
  pick_state_t      hold_state;
  pick_state_t      current;
  pick_state_t      load_next;
  pick_state_t      hold_next;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] queued;
  logic             pick_valid;
  logic             load_if_ready;
  logic             load_if_idle;
  logic             pick_load;

  // the handshake is registered in four copies, each selecting its own group of fields or results, so that each
  // drives a small net. the copies are written differently, so that synthesis keeps them apart.
  always_comb begin
    current = pick_loaded ? load_state : hold_state;
    current.from_pick = pick_loaded_order ? load_state.from_pick : hold_state.from_pick;
    current.second = pick_loaded_second ? load_state.second : hold_state.second;
    current.from_second = pick_loaded_order ? load_state.from_second : hold_state.from_second;
    current.rest = pick_loaded_order ? load_state.rest : hold_state.rest;
  end

  assign pick = current.from_pick & ~(current.from_pick << 1);
  assign queued = current.rest | pick | current.second;
  assign pick_valid = current.valid;
  assign load_if_ready = enable & ~reset & pick_valid;
  assign load_if_idle = load_if_ready & ~page_req_valid;
  assign pick_load = load_if_ready & (~page_req_valid | page_req_ready);
  assign fresh = queued_fresh & {SLOTS{queued_fresh_valid}};

  // the slot loaded in the last cycle is named to the page table from the slot field of the request register
  always_comb begin
    request_pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      request_pick[s] = pick_loaded & (page_req_data[48:44] == 5'(s));
    end
  end

  // each version finds its own fresh conditions. each of the four handshake copies then selects its own copy of
  // them, so that the conditions reach their fields over small nets.
  logic [1:0] load_state_fresh;
  logic [1:0] hold_state_fresh;
  logic [3:0] loaded_copy;
  logic [3:0] hold_fresh;
  logic [3:0] load_fresh;

  assign load_state_fresh = fresh_ahead(load_state, fresh);
  assign hold_state_fresh = fresh_ahead(hold_state, fresh);
  assign loaded_copy = {pick_loaded_search, pick_loaded_second, pick_loaded_order, pick_loaded};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hold_fresh[c] = loaded_copy[c] ? load_state_fresh[1] : hold_state_fresh[1];
      load_fresh[c] = loaded_copy[c] ? load_state_fresh[0] : hold_state_fresh[0];
    end
  end

  // first fresh slot from each pointer, and the slot after it. with one lane a cycle there is at most one fresh
  // slot, and its key comes registered from the page table. the slot after a loaded second is searched in each
  // version, ahead of the selects.
  search_t          hold_fresh_first;
  search_t          load_fresh_first;
  search_t          hold_fresh_next;
  search_t          load_fresh_next;
  search_t          load_state_third;
  search_t          hold_state_third;
  search_t          third;
  logic             third_valid;
  logic [52:0]      hold_fresh_word;
  logic [52:0]      load_fresh_word;
  logic [52:0]      second_word;

  always_comb begin
    if (L == 1) begin
      hold_fresh_first = {|(fresh & current.pointer), any_below(fresh) | fresh, fresh};
      load_fresh_first = {|(fresh & (current.from_pick << 1)), any_below(fresh) | fresh, fresh};
      hold_fresh_next = {current.valid & |(fresh & ~current.from_pick), current.from_pick, pick};
      load_fresh_next = {current.second_valid & |(fresh & ~current.from_second), current.from_second, current.second};
      hold_fresh_word = word_of(queued_fresh_key, slot_index(fresh));
      load_fresh_word = hold_fresh_word;
    end else begin
      hold_fresh_first = round_robin(fresh, current.pointer);
      load_fresh_first = round_robin(fresh, current.from_pick << 1);
      hold_fresh_next = round_robin(pick | (fresh & ~hold_fresh_first.slot), hold_fresh_first.from << 1);
      load_fresh_next = round_robin(current.second | (fresh & ~load_fresh_first.slot), load_fresh_first.from << 1);
      hold_fresh_word = word_of(key_of(hold_fresh_first.slot, slot_keys), slot_index(hold_fresh_first.slot));
      load_fresh_word = word_of(key_of(load_fresh_first.slot, slot_keys), slot_index(load_fresh_first.slot));
    end
    load_state_third = round_robin_grouped(load_state.rest | fresh, load_state.from_second << 1);
    hold_state_third = round_robin_grouped(hold_state.rest | fresh, hold_state.from_second << 1);
    third = pick_loaded_search ? load_state_third : hold_state_third;
    third_valid = pick_loaded_search ? |(load_state.rest | fresh) : |(hold_state.rest | fresh);
    second_word = word_of(key_of(current.second, slot_keys), slot_index(current.second));
  end

  // next state if the output is not loaded
  always_comb begin
    hold_next.valid = hold_fresh[0] | current.valid;
    hold_next.pick_upper = hold_fresh[0] ? hold_fresh_first.upper : current.pick_upper;
    hold_next.from_pick = hold_fresh[1] ? hold_fresh_first.from : current.from_pick;
    hold_next.second_valid = hold_fresh[0] ? (|hold_fresh_next.slot) : (load_fresh[0] | current.second_valid);
    hold_next.second = hold_fresh[2] ? hold_fresh_next.slot : (load_fresh[2] ? load_fresh_first.slot : current.second);
    hold_next.from_second = hold_fresh[2] ? hold_fresh_next.from : (load_fresh[2] ? load_fresh_first.from : current.from_second);
    hold_next.second_upper = hold_fresh[0] ? hold_fresh_next.upper : (load_fresh[0] ? load_fresh_first.upper : current.second_upper);
    hold_next.rest = (queued | fresh) & ~(hold_fresh[3] ? hold_fresh_first.slot : pick)
                     & ~(hold_fresh[3] ? hold_fresh_next.slot : (load_fresh[1] ? load_fresh_first.slot : current.second));
    hold_next.pointer = current.pointer;
    hold_next.word = hold_fresh[0] ? hold_fresh_word : current.word;
  end

  // next state if the output is loaded, which moves the pointer past the pick
  always_comb begin
    load_next.valid = load_fresh[0] | current.second_valid;
    load_next.pick_upper = load_fresh[0] ? load_fresh_first.upper : current.second_upper;
    load_next.from_pick = load_fresh[1] ? load_fresh_first.from : current.from_second;
    load_next.second_valid = load_fresh[0] ? (|load_fresh_next.slot) : third_valid;
    load_next.second = load_fresh[3] ? load_fresh_next.slot : third.slot;
    load_next.from_second = load_fresh[3] ? load_fresh_next.from : third.from;
    load_next.second_upper = load_fresh[0] ? load_fresh_next.upper : third.upper;
    load_next.rest = (current.rest | current.second | fresh) & ~(load_fresh[1] ? load_fresh_first.slot : current.second)
                     & ~(load_fresh[1] ? load_fresh_next.slot : third.slot);
    load_next.pointer = current.from_pick << 1;
    load_next.word = load_fresh[0] ? load_fresh_word : second_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_loaded <= 1'b0;
      pick_loaded_search <= 1'b0;
      hold_state.valid <= 1'b0;
      hold_state.from_pick <= '0;
      hold_state.pick_upper <= 1'b0;
      hold_state.second_valid <= 1'b0;
      hold_state.second <= '0;
      hold_state.from_second <= '0;
      hold_state.second_upper <= 1'b0;
      hold_state.rest <= '0;
      hold_state.pointer <= '1;
    end else begin
      pick_loaded <= pick_load;
      pick_loaded_search <= enable & pick_valid & (~page_req_valid | page_req_ready);
      hold_state.valid <= hold_next.valid;
      hold_state.from_pick <= hold_next.from_pick;
      hold_state.pick_upper <= hold_next.pick_upper;
      hold_state.second_valid <= hold_next.second_valid;
      hold_state.second <= hold_next.second;
      hold_state.from_second <= hold_next.from_second;
      hold_state.second_upper <= hold_next.second_upper;
      hold_state.rest <= hold_next.rest;
      hold_state.pointer <= hold_next.pointer;
    end
  end

  always_ff @(posedge clk) begin
    pick_loaded_order <= pick_load;
    pick_loaded_second <= load_if_ready & ~(page_req_valid & ~page_req_ready);
    hold_state.word <= hold_next.word;
    load_state <= load_next;
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      page_req_valid <= 1'b0;
    end else if (pick_load) begin
      page_req_valid <= 1'b1;
    end else if (page_req_ready) begin
      page_req_valid <= 1'b0;
    end
  end

  // the word comes straight from the pick registers, and the data for either value of page_req_ready is formed
  // from registers, so that the port selects last. the selects are written as and-or so that synthesis does not
  // make a clock-gate enable of them.
  logic [55:0] data_if_ready;
  logic [55:0] data_if_idle;

  assign data_if_ready = ({engine, current.word} & {56{load_if_ready}}) | (page_req_data & {56{~load_if_ready}});
  assign data_if_idle = ({engine, current.word} & {56{load_if_idle}}) | (page_req_data & {56{~load_if_idle}});

  always_ff @(posedge clk) begin
    page_req_data <= (data_if_ready & {56{page_req_ready}}) | (data_if_idle & {56{~page_req_ready}});
  end

  // response register, stage 0
  // no reset on the valid bit, so that an answer arriving during a core reset
  // still reaches the page table, which drops it but clears its in-flight bit
  always_ff @(posedge clk) begin
    response_valid <= page_rsp_valid;
  end

  // the fields load in every cycle and are read only with response_valid, which keeps the port's valid off a
  // clock-gate enable
  always_ff @(posedge clk) begin
    response_slot <= page_rsp_data[4:0];
    response_status <= page_rsp_data[7:5];
    response_vmid <= page_rsp_data[15:8];
  end

  // in-flight vector
  // a core reset alone keeps these bits, because the IOMMU may still answer the
  // requests behind them, and only both resets together clear them
  logic [SLOTS-1:0] in_flight_set;
  logic [SLOTS-1:0] in_flight_clear;

  always_comb begin
    in_flight_set = '0;
    in_flight_clear = in_flight_clear_mask;
    for (int s = 0; s < SLOTS; s++) begin
      if (page_req_valid && page_req_ready && page_req_data[48:44] == 5'(s)) begin
        in_flight_set[s] = 1'b1;
      end
      if (in_flight_clear_valid && in_flight_clear_slot == 5'(s)) begin
        in_flight_clear[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset && axi_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight & ~in_flight_clear) | in_flight_set;
    end
  end

  // checks
  a_pick_output_free: assert property (@(posedge clk) disable iff (reset_pending) !(pick_load) || (!page_req_valid || page_req_ready));
  a_pick_one_hot: assert property (@(posedge clk) disable iff (reset_pending) pick_valid ? $onehot(pick) : (pick == '0));
  a_pick_queued: assert property (@(posedge clk) disable iff (reset_pending) (pick & ~(queued_held | fresh)) == '0);
  a_pick_not_requested: assert property (@(posedge clk) disable iff (reset_pending) (pick & request_pick) == '0);
  a_fresh_not_held: assert property (@(posedge clk) disable iff (reset_pending) !queued_fresh_valid || ((queued_fresh & queued_held) == '0));
  a_queued_in_step: assert property (@(posedge clk) disable iff (reset_pending) (queued | fresh) == ((queued_held & ~request_pick) | fresh));
  a_pick_first: assert property (@(posedge clk) disable iff (reset_pending) round_robin(queued, current.pointer) == {current.pick_upper, current.from_pick, pick});
  a_pick_valid: assert property (@(posedge clk) disable iff (reset_pending) pick_valid == |queued);
  a_second_next: assert property (@(posedge clk) disable iff (reset_pending) round_robin(queued & ~pick, current.from_pick << 1) == {current.second_upper, current.from_second, current.second});
  a_second_valid: assert property (@(posedge clk) disable iff (reset_pending) current.second_valid == |(queued & ~pick));
  a_pick_word: assert property (@(posedge clk) disable iff (reset_pending) !pick_valid || (current.word == word_of(key_of(pick, slot_keys), slot_index(pick))));
  a_fresh_key: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && queued_fresh_valid) || (queued_fresh_key == key_of(queued_fresh, slot_keys)));
  a_single_flight: assert property (@(posedge clk) disable iff (reset_pending) !(page_req_valid && page_req_ready) || (!in_flight[page_req_data[48:44]]));

endmodule
