module pfs_replay_engine
  import pfs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          reset_pending,
  input  logic                          test_enable,
  input  logic                          enable,

  input  logic                          alloc_valid,
  input  logic [7:0]                    alloc_entry,
  input  logic                          written_valid,
  input  logic [7:0]                    written_entry,
  input  logic [ENTRIES-1:0]            count_zero,
  output logic [ENTRIES-1:0]            free_entries,
  output logic [8:0]                    entries_used,

  output logic                          read_valid,
  output logic [7:0]                    read_entry,
  input  logic [MACROS:0][ROW_BITS-1:0] read_data,

  input  logic [SLOTS-1:0][1:0][2:0]   slot_status,
  input  logic [SLOTS-1:0][1:0]        slot_success,
  output logic                          release_valid,
  output logic [SLOTS-1:0]              release_slots,
  output logic [SLOTS-1:0]              release_bank,

  output logic                          replay_out_valid,
  input  logic                          replay_out_ready,
  output logic                          replay_out_last,
  output logic [BEAT_BITS-1:0]          replay_out_data,

  output logic                          notify_valid,
  output logic [63:0]                   notify_data,

  output logic                          op_replayed,
  output logic                          op_aborted
);

  localparam int HEADER_LSB = MACROS * VA_BITS;
  localparam int HEADER_BITS = BEAT_BITS - HEADER_LSB;
  localparam int LANE_ROW_BITS = ROW_HIGH_BANK_BIT + 1;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_EXTRACTING,
    ENTRY_WAITING,
    ENTRY_REPLAYING
  } entry_state_t;

  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  // lowest set bit as {found, entry}, by a tree of 4-way nodes
  function automatic logic [8:0] lowest_entry_tree(input logic [ENTRIES-1:0] bits);
    logic [63:0]      quad_any;
    logic [63:0][1:0] quad_index;
    logic [15:0]      group_any;
    logic [15:0][3:0] group_index;
    logic [3:0]       block_any;
    logic [3:0][5:0]  block_index;
    logic [1:0]       first;
    for (int q = 0; q < 64; q++) begin
      quad_any[q] = |bits[4*q +: 4];
      quad_index[q] = first_of_4(bits[4*q +: 4]);
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |quad_any[4*g +: 4];
      first = first_of_4(quad_any[4*g +: 4]);
      group_index[g] = {first, quad_index[4*g + 32'(first)]};
    end
    for (int k = 0; k < 4; k++) begin
      block_any[k] = |group_any[4*k +: 4];
      first = first_of_4(group_any[4*k +: 4]);
      block_index[k] = {first, group_index[4*k + 32'(first)]};
    end
    first = first_of_4(block_any);
    return {|block_any, first, block_index[first]};
  endfunction

  function automatic logic [15:0] decode_16(input logic [3:0] index);
    return 16'(1) << index;
  endfunction

  // entry select from an 8-bit entry number, decoded as 16 groups by 16 members
  function automatic logic [ENTRIES-1:0] entry_hit(input logic valid, input logic [7:0] entry);
    logic [15:0] group;
    logic [15:0] member;
    logic [ENTRIES-1:0] hit;
    group = decode_16(entry[7:4]) & {16{valid}};
    member = decode_16(entry[3:0]);
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = group[e / 16] & member[e % 16];
    end
    return hit;
  endfunction

  entry_state_t [ENTRIES-1:0] entry_state;
  entry_state_t [ENTRIES-1:0] entry_state_next;
  logic [ENTRIES-1:0]         alloc_hit;
  logic [ENTRIES-1:0]         written_hit;
  logic [ENTRIES-1:0]         picked_hit;
  logic [ENTRIES-1:0]         release_hit;

  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] pointer_mask;
  logic [8:0]         upper_pick;
  logic [8:0]         any_pick;
  logic               pick_fresh;
  logic               pick_valid;
  logic               pick_valid_next;
  logic [7:0]         pick_entry;
  logic               pick_load;
  logic [7:0]         pick_next;

  logic               read_in_flight;
  logic               read_retry;
  logic               read_retry_next;
  logic               read_full;
  logic               read_full_next;
  logic               read_land;
  // kept as nets so that synthesis leaves replay_out_ready at the last gate of the landing term and of each select
  (* keep *) logic    land_sure;
  (* keep *) logic    land_taken;
  logic               read_certain;
  logic               read_speculative;
  logic               land_empty;
  logic               land_free;
  logic               land_second;
  logic               read_wanted_next;
  logic               beat0_next;
  logic               beat1_next;
  logic [7:0]         read_op_entry;
  logic [7:0]         row_entry;
  logic               transfer;
  logic               transfer_sure;
  logic               transfer_taken;
  logic               beat_full;
  logic               beat_second;
  logic               beat_from_hold;
  logic               abort;
  logic               replay_load;
  logic               abort_load;
  logic               notify_stage_valid;

  logic [7:0]         release_entry;

  // ready pick
  // the entry state and the pointer mask follow the pick register a cycle after the pick, which the next pick, two
  // cycles on at the earliest, never sees. a waiting entry's count only falls, so a registered ready bit is never
  // early.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        ready[e] <= count_zero[e] && entry_state[e] == ENTRY_WAITING && !picked_hit[e];
      end
    end
  end

  always_comb begin
    upper_pick = lowest_entry_tree(ready & pointer_mask);
    any_pick = lowest_entry_tree(ready);
  end

  assign pick_next = upper_pick[8] ? upper_pick[7:0] : any_pick[7:0];

  // the pick register loads only when empty, which keeps replay_out_ready out of the entry states
  assign pick_load = ~pick_valid & any_pick[8];

  // pointer mask, the entries above the last pick
  logic [15:0] groups_above;
  logic [15:0] group_picked;
  logic [15:0] members_above;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      groups_above[i] = 4'(i) > pick_entry[7:4];
      members_above[i] = 4'(i) > pick_entry[3:0];
    end
    group_picked = decode_16(pick_entry[7:4]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_fresh <= 1'b0;
      pointer_mask <= '1;
    end else begin
      pick_fresh <= pick_load;
      if (pick_fresh) begin
        for (int e = 0; e < ENTRIES; e++) begin
          pointer_mask[e] <= groups_above[e / 16] | (group_picked[e / 16] & members_above[e % 16]);
        end
      end
    end
  end

  // read issue
  // the memories drop their output after one cycle. a read goes out when the read register is empty or may be
  // emptied in this or the next cycle, and a read that finds it still full is issued again, which keeps
  // replay_out_ready off the memory pins. the read and load terms are registered a cycle ahead.
  // the read register is not emptied in the cycle after an abort, because the next beat 0 would then share a cycle
  // with the abort's notify word. the beat register is always empty in that cycle, so only the sure term needs it.
  assign transfer_sure = read_full & enable & ~beat_full & ~notify_stage_valid;
  assign transfer_taken = read_full & enable & beat_second;
  assign transfer = transfer_sure | (transfer_taken & replay_out_ready);
  assign land_sure = land_empty | (enable & land_free);
  assign land_taken = enable & land_second;
  assign read_valid = read_certain | (read_speculative & enable);
  assign read_entry = read_retry ? read_op_entry : pick_entry;
  assign read_land = land_sure | (land_taken & replay_out_ready);

  assign pick_valid_next = pick_load | (pick_valid & ~(read_valid & ~read_retry));
  assign read_retry_next = (read_retry & ~read_valid) | (read_in_flight & ~read_land);
  assign read_full_next = read_land | (read_full & ~transfer);
  assign read_wanted_next = (pick_valid_next | read_retry_next) & ~read_valid;

  // beat register in the next cycle
  assign beat0_next = replay_load | (beat_from_hold & ~replay_out_ready);
  assign beat1_next = beat_full & (beat_second ^ replay_out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      read_in_flight <= 1'b0;
      read_retry <= 1'b0;
      read_full <= 1'b0;
      read_certain <= 1'b0;
      read_speculative <= 1'b0;
      land_empty <= 1'b0;
      land_free <= 1'b0;
      land_second <= 1'b0;
    end else begin
      pick_valid <= pick_valid_next;
      read_in_flight <= read_valid;
      read_retry <= read_retry_next;
      read_full <= read_full_next;
      read_certain <= read_wanted_next & ~read_full_next;
      read_speculative <= read_wanted_next & read_full_next & ~beat0_next;
      land_empty <= read_valid & ~read_full_next;
      land_free <= read_valid & read_full_next & ~beat0_next & ~beat1_next;
      land_second <= read_valid & read_full_next & beat1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_entry <= pick_next;
    end
    if (read_valid && !read_retry) begin
      read_op_entry <= pick_entry;
    end
    row_entry <= (read_op_entry & {$bits(row_entry){read_land}}) | (row_entry & {$bits(row_entry){~read_land}});
    release_entry <= row_entry;
  end

  // entry states
  // an entry is freed by the registered release a cycle after its transfer, which keeps replay_out_ready out
  // of the 256 states
  always_comb begin
    alloc_hit = entry_hit(alloc_valid, alloc_entry);
    written_hit = entry_hit(written_valid, written_entry);
    picked_hit = entry_hit(pick_fresh, pick_entry);
    release_hit = entry_hit(release_valid, release_entry);
    entry_state_next = entry_state;
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_hit[e]) begin
        entry_state_next[e] = ENTRY_EXTRACTING;
      end
      if (written_hit[e]) begin
        entry_state_next[e] = ENTRY_WAITING;
      end
      if (picked_hit[e]) begin
        entry_state_next[e] = ENTRY_REPLAYING;
      end
      if (release_hit[e]) begin
        entry_state_next[e] = ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_state <= {ENTRIES{ENTRY_FREE}};
    end else begin
      entry_state <= entry_state_next;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries[e] = entry_state[e] == ENTRY_FREE;
    end
  end

  // entries in use
  // the count takes an allocation a cycle late, because alloc_valid comes from the fault_in port
  logic alloc_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_seen <= 1'b0;
    end else begin
      alloc_seen <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_used <= '0;
    end else if (alloc_seen && !release_valid) begin
      entries_used <= entries_used + 9'd1;
    end else if (release_valid && !alloc_seen) begin
      entries_used <= entries_used - 9'd1;
    end
  end

  // read register
  // each lane's success is selected from the memory output as the row is loaded. a ready operation's slot uses are
  // answered and keep their status in their bank until it is released, so the select needs no second look.
  logic [MACROS-1:0][LANE_ROW_BITS-1:0] read_rows;
  logic [MACROS-1:0][1:0]               read_success;
  logic [ROW_BITS-1:0]                  read_header;

  // the read register runs on the free clock, and replay_out_ready selects between the memory output and the held
  // row at every flip-flop. a clock gate samples its enable a gated subtree ahead of its registers, which left the
  // port too little of its budget (run 015). the selects are written as and-or so that synthesis does not make a
  // clock-gate enable of them.
  for (genvar k = 0; k <= MACROS; k++) begin : g_read_slice
    if (k < MACROS) begin : g_lane
      logic [LANE_ROW_BITS-1:0] row_q;
      logic [1:0]               success_q;
      (* keep *) logic [1:0]    success_next;

      assign success_next[0] = slot_success[read_data[k][ROW_LOW_SLOT_LSB +: 5]][read_data[k][ROW_LOW_BANK_BIT]];
      assign success_next[1] = slot_success[read_data[k][ROW_HIGH_SLOT_LSB +: 5]][read_data[k][ROW_HIGH_BANK_BIT]];

      always_ff @(posedge clk) begin
        row_q <= (read_data[k][LANE_ROW_BITS-1:0] & {LANE_ROW_BITS{read_land}}) | (row_q & {LANE_ROW_BITS{~read_land}});
        success_q <= (success_next & {2{read_land}}) | (success_q & {2{~read_land}});
      end

      assign read_rows[k] = row_q;
      assign read_success[k] = success_q;
    end else begin : g_header
      logic [ROW_BITS-1:0] header_q;

      always_ff @(posedge clk) begin
        header_q <= (read_data[k] & {ROW_BITS{read_land}}) | (header_q & {ROW_BITS{~read_land}});
      end

      assign read_header = header_q;
    end
  end

  // lane fields
  logic [LANES-1:0][VA_BITS-1:0] lane_address;
  logic [LANES-1:0][4:0]         lane_slot;
  logic [LANES-1:0]              lane_bank;
  logic [LANES-1:0]              lane_success;
  logic [LANES-1:0]              active;
  logic [LANES-1:0]              faulted;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      lane_address[k] = read_rows[k][ROW_LOW_VA_LSB +: VA_BITS];
      lane_slot[k] = read_rows[k][ROW_LOW_SLOT_LSB +: 5];
      lane_bank[k] = read_rows[k][ROW_LOW_BANK_BIT];
      lane_success[k] = read_success[k][0];
      lane_address[k + MACROS] = read_rows[k][ROW_HIGH_VA_LSB +: VA_BITS];
      lane_slot[k + MACROS] = read_rows[k][ROW_HIGH_SLOT_LSB +: 5];
      lane_bank[k + MACROS] = read_rows[k][ROW_HIGH_BANK_BIT];
      lane_success[k + MACROS] = read_success[k][1];
    end
  end

  assign active = read_header[HDR_ACTIVE_LSB +: LANES];
  assign faulted = read_header[HDR_FAULTED_LSB +: LANES] & active;

  // slots to release
  // every lane of one operation on a slot names the same bank
  logic [SLOTS-1:0] used_slots;
  logic [SLOTS-1:0] used_bank;

  always_comb begin
    used_slots = '0;
    used_bank = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        used_slots[s] = used_slots[s] | (faulted[i] & lane_slot[i] == 5'(s));
        used_bank[s] = used_bank[s] | (faulted[i] & lane_slot[i] == 5'(s) & lane_bank[i]);
      end
    end
  end

  // replay and abort masks
  logic [LANES-1:0] replay_mask;
  logic [LANES-1:0] abort_mask;

  assign replay_mask = faulted & lane_success;
  assign abort_mask = faulted & ~lane_success;
  assign abort = |abort_mask;

  // beats from the read register
  logic [MACROS-1:0][VA_BITS-1:0] first_lanes;
  logic [MACROS-1:0][VA_BITS-1:0] second_lanes;
  logic [HEADER_BITS-1:0]         first_header;
  logic [HEADER_BITS-1:0]         second_header;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      first_lanes[k] = lane_address[k] & {VA_BITS{replay_mask[k]}};
      second_lanes[k] = lane_address[k + MACROS] & {VA_BITS{replay_mask[k + MACROS]}};
    end
  end

  assign first_header = {replay_mask, active};
  assign second_header = read_header[HDR_TAG_LSB +: HEADER_BITS];

  // beat and hold registers
  // the enables leave out the abort. the beat register loads whenever it shows nothing or its beat is taken, and
  // the hold register whenever beat 0 is not showing. what they load without a replay is never shown.
  logic beat_enable;
  logic hold_enable;

  assign replay_load = transfer & ~abort;
  assign abort_load = transfer & abort;
  assign beat_enable = ~beat_full | replay_out_ready;
  assign hold_enable = read_full & ~beat_from_hold;

  logic [MACROS-1:0][VA_BITS-1:0] beat_lanes;
  logic [HEADER_BITS-1:0]         beat_header;

  for (genvar k = 0; k <= MACROS; k++) begin : g_beat_slice
    logic hold_clk;

    pfs_clock_gate u_hold_clock_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    // the beat register drives the port, so it runs on the free clock and replay_out_ready reaches only its data
    // selects
    if (k < MACROS) begin : g_lane
      logic [VA_BITS-1:0] hold_q;
      logic [VA_BITS-1:0] beat_q;
      (* keep *) logic [VA_BITS-1:0] beat_next;

      always_ff @(posedge hold_clk) begin
        hold_q <= second_lanes[k];
      end

      assign beat_next = beat_from_hold ? hold_q : first_lanes[k];

      always_ff @(posedge clk) begin
        beat_q <= (beat_next & {VA_BITS{beat_enable}}) | (beat_q & {VA_BITS{~beat_enable}});
      end

      assign beat_lanes[k] = beat_q;
    end else begin : g_header
      logic [HEADER_BITS-1:0] hold_q;
      logic [HEADER_BITS-1:0] beat_q;
      (* keep *) logic [HEADER_BITS-1:0] beat_next;

      always_ff @(posedge hold_clk) begin
        hold_q <= second_header;
      end

      assign beat_next = beat_from_hold ? hold_q : first_header;

      always_ff @(posedge clk) begin
        beat_q <= (beat_next & {HEADER_BITS{beat_enable}}) | (beat_q & {HEADER_BITS{~beat_enable}});
      end

      assign beat_header = beat_q;
    end
  end

  // beat 0 showing
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_from_hold <= 1'b0;
    end else begin
      beat_from_hold <= beat0_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_full <= 1'b0;
      beat_second <= 1'b0;
    end else if (replay_load) begin
      beat_full <= 1'b1;
      beat_second <= 1'b0;
    end else if (beat_full && !beat_second && replay_out_ready) begin
      beat_second <= 1'b1;
    end else if (beat_full && beat_second && replay_out_ready) begin
      beat_full <= 1'b0;
      beat_second <= 1'b0;
    end
  end

  assign replay_out_valid = beat_full;
  assign replay_out_last = beat_second;
  assign replay_out_data = {beat_header, beat_lanes};

  // lowest aborting lane and its slot use
  logic [LANES-1:0] abort_below;
  logic [LANES-1:0] abort_first;
  logic [4:0]       abort_lane;
  logic [4:0]       abort_slot;
  logic             abort_bank;

  always_comb begin
    abort_below = abort_mask << 1;
    for (int span = 1; span < LANES; span = span * 2) begin
      abort_below = abort_below | (abort_below << span);
    end
    abort_first = abort_mask & ~abort_below;
    abort_lane = '0;
    abort_slot = '0;
    abort_bank = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      abort_lane = abort_lane | ({5{abort_first[i]}} & 5'(i));
      abort_slot = abort_slot | ({5{abort_first[i]}} & lane_slot[i]);
      abort_bank = abort_bank | (abort_first[i] & lane_bank[i]);
    end
  end

  // notify stage
  // the stage data loads whenever the read register is full and is used only after an abort, which keeps the
  // transfer term off these enables. the aborting lane's status is read from its slot use in the stage, which its
  // operation holds until the release a cycle later.
  logic [LANES-1:0] notify_stage_mask;
  logic [4:0]       notify_stage_lane;
  logic [4:0]       notify_stage_slot;
  logic             notify_stage_bank;
  logic [15:0]      notify_stage_tag;
  logic [7:0]       notify_stage_vmid;
  logic [2:0]       notify_status;

  always_ff @(posedge clk) begin
    if (read_full) begin
      notify_stage_mask <= abort_mask;
      notify_stage_tag <= read_header[HDR_TAG_LSB +: 16];
      notify_stage_vmid <= read_header[HDR_VMID_LSB +: 8];
    end
  end

  // the aborting lane's fields load in every cycle, so that they stay off a gated clock, whose earlier edge left
  // the priority search too little of the cycle
  always_ff @(posedge clk) begin
    notify_stage_lane <= abort_lane;
    notify_stage_slot <= abort_slot;
    notify_stage_bank <= abort_bank;
  end

  assign notify_status = slot_status[notify_stage_slot][notify_stage_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      notify_stage_valid <= 1'b0;
      notify_valid <= 1'b0;
    end else begin
      notify_stage_valid <= abort_load;
      notify_valid <= notify_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (notify_stage_valid) begin
      notify_data <= {notify_stage_vmid, notify_stage_lane, notify_status, notify_stage_mask, notify_stage_tag};
    end
  end

  // release
  // the slot vector loads with the read register's operation and is qualified by the registered transfer, which
  // keeps replay_out_ready off its 32 flip-flops
  logic [SLOTS-1:0] release_used;

  always_ff @(posedge clk) begin
    if (read_full) begin
      release_used <= used_slots;
      release_bank <= used_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      op_replayed <= 1'b0;
      op_aborted <= 1'b0;
    end else begin
      release_valid <= transfer;
      op_replayed <= replay_load;
      op_aborted <= abort_load;
    end
  end

  assign release_slots = release_used & {SLOTS{release_valid}};

  // invariants
  a_beat_from_hold: assert property (@(posedge clk) disable iff (reset_pending)
    beat_from_hold == (beat_full && !beat_second));

  a_read_spacing: assert property (@(posedge clk) disable iff (reset_pending)
    !read_valid || !read_in_flight);

  a_retry_after_flight: assert property (@(posedge clk) disable iff (reset_pending)
    !read_retry || !read_in_flight);

  a_pick_spacing: assert property (@(posedge clk) disable iff (reset_pending)
    !pick_load || !pick_fresh);

  a_picked_ready: assert property (@(posedge clk) disable iff (reset_pending)
    !pick_fresh || count_zero[pick_entry]);

  a_read_issue: assert property (@(posedge clk) disable iff (reset_pending)
    read_valid == ((pick_valid || read_retry) && !read_in_flight && (!read_full || (enable && !beat_from_hold))));

  a_empty_after_abort: assert property (@(posedge clk) disable iff (reset_pending)
    !notify_stage_valid || !beat_full);

  a_notify_before_beat: assert property (@(posedge clk) disable iff (reset_pending)
    !notify_valid || !$past(replay_load));

  a_read_land: assert property (@(posedge clk) disable iff (reset_pending)
    read_land == (read_in_flight && (!read_full || transfer)));

  a_pointer_thermometer: assert property (@(posedge clk) disable iff (reset_pending)
    (pointer_mask[ENTRIES-2:0] & ~pointer_mask[ENTRIES-1:1]) == '0);

  a_alloc_from_free: assert property (@(posedge clk) disable iff (reset_pending)
    !alloc_valid || entry_state[alloc_entry] == ENTRY_FREE);

  a_written_from_extracting: assert property (@(posedge clk) disable iff (reset_pending)
    !written_valid || entry_state[written_entry] == ENTRY_EXTRACTING);

  a_pick_from_waiting: assert property (@(posedge clk) disable iff (reset_pending)
    !pick_load || entry_state[pick_next] == ENTRY_WAITING);

  a_picked_still_waiting: assert property (@(posedge clk) disable iff (reset_pending)
    !pick_fresh || entry_state[pick_entry] == ENTRY_WAITING);

  a_transfer_from_replaying: assert property (@(posedge clk) disable iff (reset_pending)
    !transfer || entry_state[row_entry] == ENTRY_REPLAYING);

  a_release_once: assert property (@(posedge clk) disable iff (reset_pending)
    !release_valid || entry_state[release_entry] == ENTRY_REPLAYING);

endmodule
