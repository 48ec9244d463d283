module pfs_replay_engine
  import pfs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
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

  input  logic [SLOTS-1:0][2:0]         slot_status,
  output logic                          release_valid,
  output logic [SLOTS-1:0]              release_slots,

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
  localparam int LANE_ROW_BITS = ROW_HIGH_SLOT_LSB + 5;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_EXTRACTING,
    ENTRY_WAITING,
    ENTRY_REPLAYING
  } entry_state_t;

  // lowest set bit, 16 groups of 16
  function automatic logic [8:0] lowest_entry(input logic [ENTRIES-1:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    logic [3:0]       group;
    group_any = '0;
    group_low = '0;
    group = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      for (int i = 15; i >= 0; i--) begin
        if (bits[16*g + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  entry_state_t [ENTRIES-1:0] entry_state;
  entry_state_t [ENTRIES-1:0] entry_state_next;

  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_upper;
  logic [8:0]         upper_pick;
  logic [8:0]         any_pick;
  logic               pick_load;
  logic [7:0]         pick_next;
  logic [7:0]         pointer;
  logic               pick_valid;
  logic [7:0]         pick_entry;

  logic               read_in_flight;
  logic               read_full;
  logic [7:0]         read_op_entry;
  logic               transfer;
  logic               beat_full;
  logic               beat_second;

  logic [7:0]         release_entry;

  // ready pick
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = entry_state[e] == ENTRY_WAITING && count_zero[e];
      ready_upper[e] = ready[e] && 8'(e) >= pointer;
    end
    upper_pick = lowest_entry(ready_upper);
    any_pick = lowest_entry(ready);
  end

  // the pick register loads only when empty, which keeps replay_out_ready out of the entry states
  assign pick_load = ~pick_valid & any_pick[8];
  assign pick_next = upper_pick[8] ? upper_pick[7:0] : any_pick[7:0];

  // read issue
  // the memories drop their output after one cycle, so a read goes out only when the read register is empty or
  // hands its operation on in this cycle
  assign transfer = read_full & enable & (~beat_full | (beat_second & replay_out_ready));
  assign read_valid = pick_valid & ~read_in_flight & (~read_full | transfer);
  assign read_entry = pick_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pointer <= '0;
      read_in_flight <= 1'b0;
      read_full <= 1'b0;
    end else begin
      pick_valid <= pick_load | (pick_valid & ~read_valid);
      if (pick_load) begin
        pointer <= pick_next + 8'd1;
      end
      read_in_flight <= read_valid;
      read_full <= read_in_flight | (read_full & ~transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_entry <= pick_next;
    end
    if (read_valid) begin
      read_op_entry <= pick_entry;
    end
    release_entry <= read_op_entry;
  end

  // entry states
  // an entry is freed by the registered release a cycle after its transfer, which keeps replay_out_ready out
  // of the 256 states
  always_comb begin
    entry_state_next = entry_state;
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && alloc_entry == 8'(e)) begin
        entry_state_next[e] = ENTRY_EXTRACTING;
      end
      if (written_valid && written_entry == 8'(e)) begin
        entry_state_next[e] = ENTRY_WAITING;
      end
      if (pick_load && pick_next == 8'(e)) begin
        entry_state_next[e] = ENTRY_REPLAYING;
      end
      if (release_valid && release_entry == 8'(e)) begin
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

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_used <= '0;
    end else if (alloc_valid && !release_valid) begin
      entries_used <= entries_used + 9'd1;
    end else if (release_valid && !alloc_valid) begin
      entries_used <= entries_used - 9'd1;
    end
  end

  // read register
  logic [MACROS-1:0][LANE_ROW_BITS-1:0] read_rows;
  logic [ROW_BITS-1:0]                  read_header;

  for (genvar k = 0; k <= MACROS; k++) begin : g_read_slice
    logic slice_clk;

    pfs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_in_flight),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    if (k < MACROS) begin : g_lane
      logic [LANE_ROW_BITS-1:0] row_q;

      always_ff @(posedge slice_clk) begin
        row_q <= read_data[k][LANE_ROW_BITS-1:0];
      end

      assign read_rows[k] = row_q;
    end else begin : g_header
      logic [ROW_BITS-1:0] header_q;

      always_ff @(posedge slice_clk) begin
        header_q <= read_data[k];
      end

      assign read_header = header_q;
    end
  end

  // lane fields
  logic [LANES-1:0][VA_BITS-1:0] lane_address;
  logic [LANES-1:0][4:0]         lane_slot;
  logic [LANES-1:0]              active;
  logic [LANES-1:0]              faulted;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      lane_address[k] = read_rows[k][ROW_LOW_VA_LSB +: VA_BITS];
      lane_slot[k] = read_rows[k][ROW_LOW_SLOT_LSB +: 5];
      lane_address[k + MACROS] = read_rows[k][ROW_HIGH_VA_LSB +: VA_BITS];
      lane_slot[k + MACROS] = read_rows[k][ROW_HIGH_SLOT_LSB +: 5];
    end
  end

  assign active = read_header[HDR_ACTIVE_LSB +: LANES];
  assign faulted = read_header[HDR_FAULTED_LSB +: LANES] & active;

  // lane status select
  logic [LANES-1:0][SLOTS-1:0] lane_slot_hit;
  logic [LANES-1:0][2:0]       lane_status;
  logic [SLOTS-1:0]            used_slots;

  always_comb begin
    used_slots = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_status[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_slot_hit[i][s] = lane_slot[i] == 5'(s);
        lane_status[i] = lane_status[i] | ({3{lane_slot_hit[i][s]}} & slot_status[s]);
      end
      used_slots = used_slots | ({SLOTS{faulted[i]}} & lane_slot_hit[i]);
    end
  end

  // replay and abort masks
  logic [LANES-1:0] success;
  logic [LANES-1:0] replay_mask;
  logic [LANES-1:0] abort_mask;
  logic             abort;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      success[i] = lane_status[i] == STATUS_SUCCESS;
    end
  end

  assign replay_mask = faulted & success;
  assign abort_mask = faulted & ~success;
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
  logic replay_load;
  logic abort_load;
  logic beat_advance;
  logic beat_load;
  logic beat_from_hold;

  assign replay_load = transfer & ~abort;
  assign abort_load = transfer & abort;
  assign beat_advance = beat_full & ~beat_second & replay_out_ready;
  assign beat_load = replay_load | beat_advance;
  assign beat_from_hold = beat_full & ~beat_second;

  logic [MACROS-1:0][VA_BITS-1:0] beat_lanes;
  logic [HEADER_BITS-1:0]         beat_header;

  for (genvar k = 0; k <= MACROS; k++) begin : g_beat_slice
    logic hold_clk;
    logic beat_clk;

    pfs_clock_gate u_hold_clock_gate (
      .clk         (clk),
      .enable      (replay_load),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    pfs_clock_gate u_beat_clock_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    if (k < MACROS) begin : g_lane
      logic [VA_BITS-1:0] hold_q;
      logic [VA_BITS-1:0] beat_q;

      always_ff @(posedge hold_clk) begin
        hold_q <= second_lanes[k];
      end

      always_ff @(posedge beat_clk) begin
        beat_q <= beat_from_hold ? hold_q : first_lanes[k];
      end

      assign beat_lanes[k] = beat_q;
    end else begin : g_header
      logic [HEADER_BITS-1:0] hold_q;
      logic [HEADER_BITS-1:0] beat_q;

      always_ff @(posedge hold_clk) begin
        hold_q <= second_header;
      end

      always_ff @(posedge beat_clk) begin
        beat_q <= beat_from_hold ? hold_q : first_header;
      end

      assign beat_header = beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_full <= 1'b0;
      beat_second <= 1'b0;
    end else if (replay_load) begin
      beat_full <= 1'b1;
      beat_second <= 1'b0;
    end else if (beat_advance) begin
      beat_second <= 1'b1;
    end else if (beat_full && beat_second && replay_out_ready) begin
      beat_full <= 1'b0;
      beat_second <= 1'b0;
    end
  end

  assign replay_out_valid = beat_full;
  assign replay_out_last = beat_second;
  assign replay_out_data = {beat_header, beat_lanes};

  // notify stage
  logic                  notify_stage_valid;
  logic [LANES-1:0]      notify_stage_mask;
  logic [LANES-1:0][2:0] notify_stage_status;
  logic [15:0]           notify_stage_tag;
  logic [7:0]            notify_stage_vmid;
  logic [4:0]            notify_lane;

  // the stage data loads whenever the read register is full and is used only after an abort, which keeps the
  // transfer term off these enables
  always_ff @(posedge clk) begin
    if (read_full) begin
      notify_stage_mask <= abort_mask;
      notify_stage_status <= lane_status;
      notify_stage_tag <= read_header[HDR_TAG_LSB +: 16];
      notify_stage_vmid <= read_header[HDR_VMID_LSB +: 8];
    end
  end

  always_comb begin
    notify_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (notify_stage_mask[i]) begin
        notify_lane = 5'(i);
      end
    end
  end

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
      notify_data <= {notify_stage_vmid, notify_lane, notify_stage_status[notify_lane], notify_stage_mask,
                      notify_stage_tag};
    end
  end

  // release
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_slots <= '0;
      op_replayed <= 1'b0;
      op_aborted <= 1'b0;
    end else begin
      release_valid <= transfer;
      release_slots <= transfer ? used_slots : '0;
      op_replayed <= replay_load;
      op_aborted <= abort_load;
    end
  end

  // invariants
  a_read_register_free: assert property (@(posedge clk) disable iff (reset)
    !read_in_flight || !read_full);

  a_read_spacing: assert property (@(posedge clk) disable iff (reset)
    !read_valid || !read_in_flight);

  a_alloc_from_free: assert property (@(posedge clk) disable iff (reset)
    !alloc_valid || entry_state[alloc_entry] == ENTRY_FREE);

  a_written_from_extracting: assert property (@(posedge clk) disable iff (reset)
    !written_valid || entry_state[written_entry] == ENTRY_EXTRACTING);

  a_pick_from_waiting: assert property (@(posedge clk) disable iff (reset)
    !pick_load || entry_state[pick_next] == ENTRY_WAITING);

  a_transfer_from_replaying: assert property (@(posedge clk) disable iff (reset)
    !transfer || entry_state[read_op_entry] == ENTRY_REPLAYING);

  a_release_once: assert property (@(posedge clk) disable iff (reset)
    !release_valid || entry_state[release_entry] == ENTRY_REPLAYING);

endmodule
