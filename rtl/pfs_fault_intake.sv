module pfs_fault_intake
  import pfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     reset_pending,
  input  logic                     test_enable,
  input  logic                     enable,

  input  logic                     fault_in_valid,
  output logic                     fault_in_ready,
  input  logic                     fault_in_last,
  input  logic [BEAT_BITS-1:0]     fault_in_data,

  input  logic [ENTRIES-1:0]       free_entries,
  output logic                     alloc_valid,
  output logic [7:0]               alloc_entry,

  output logic                     op_valid,
  input  logic                     op_done,
  output logic [1:0][LANES*VA_BITS-1:0] buffer_lanes,
  output logic [1:0][LANES-1:0]    buffer_faulted,
  output logic [1:0]               buffer_loaded,
  output logic [LANES-1:0]         op_active,
  output logic [LANES-1:0]         op_faulted,
  output logic [15:0]              op_tag,
  output logic [7:0]               op_vmid,
  output logic [2:0]               op_access,
  output logic                     op_priv,
  output logic [35:0]              op_desc,
  output logic [7:0]               op_entry
);

  localparam int HEADER_LSB = MACROS * VA_BITS;
  localparam int HEADER_BITS = BEAT_BITS - HEADER_LSB;

  logic       ready_q;
  logic       first_armed;
  logic       second_beat;
  logic       fill_buffer;
  logic       present_buffer;
  logic [1:0] busy;
  logic [1:0] full;
  logic [1:0] arm_first;
  logic [1:0] arm_second;
  logic       op_valid_q;

  logic       take_first;
  logic       take_second;
  logic       second_beat_next;
  logic       fill_buffer_next;
  logic       present_buffer_next;
  logic [1:0] busy_kept;
  logic [1:0] full_kept;
  logic       ready_next;
  logic       release_valid;
  logic       release_buffer;

  // beat framing
  // a beat with fault_in_last set is taken and dropped while a first beat is expected, which after a core reset
  // discards the second half of an operation cut by the reset
  assign take_first = fault_in_valid & ~fault_in_last & first_armed;
  assign take_second = fault_in_valid & second_beat;

  always_comb begin
    second_beat_next = second_beat ? ~fault_in_valid : take_first;
    fill_buffer_next = fill_buffer ^ take_second;
  end

  // staging buffer ring
  // a buffer is released in the cycle after op_done, from registers, which keeps op_done to the two flops that
  // follow the present buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= op_done;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= present_buffer;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_kept[b] = busy[b] & ~(release_valid & (release_buffer == 1'(b)));
      full_kept[b] = full[b] & ~(release_valid & (release_buffer == 1'(b)));
    end
    busy_kept[fill_buffer] = busy_kept[fill_buffer] | take_first;
    full_kept[fill_buffer] = full_kept[fill_buffer] | take_second;
    present_buffer_next = present_buffer ^ op_done;
  end

  // next free entry
  // the search is split over two cycles. The first finds the lowest free entry of each group of 16, leaving out the
  // entry on offer, and the second picks the group. This gives the same entry as a search in the cycle of the first
  // beat, because a first beat is always followed by its second beat.
  logic [7:0]       next_entry;
  logic             next_entry_valid;
  logic             next_entry_taken;
  logic [15:0]      offer_group;
  logic [15:0]      offer_bit;
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [8:0]       candidate;
  logic             refresh;
  logic             entry_known;

  logic [15:0][4:0] group_pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_pick[g] = lowest_in_group(free_entries[16*g +: 16] & ~({16{offer_group[g]}} & offer_bit));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (reset) begin
        group_any[g] <= 1'b0;
      end else begin
        group_any[g] <= group_pick[g][4];
      end
      group_low[g] <= group_pick[g][3:0];
    end
  end

  assign candidate = lowest_of_groups(group_any, group_low);
  assign refresh = next_entry_taken | ~next_entry_valid;
  assign entry_known = refresh ? candidate[8] : next_entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_entry_valid <= 1'b0;
      next_entry_taken <= 1'b0;
      offer_group <= '0;
    end else begin
      next_entry_valid <= entry_known & ~take_first;
      next_entry_taken <= take_first;
      if (refresh) begin
        offer_group <= candidate[8] ? 16'(1) << candidate[7:4] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh) begin
      next_entry <= candidate[7:0];
      offer_bit <= 16'(1) << candidate[3:0];
    end
  end

  // the allocation is reported from registers a cycle after the first beat, which keeps fault_in_valid off the 256
  // entry states and counters. The entry stays on offer through that cycle, and the search still leaves it out.
  assign alloc_valid = next_entry_taken;
  assign alloc_entry = next_entry;

  // ready and load arming
  assign ready_next = second_beat_next | (enable & ~busy_kept[fill_buffer_next] & entry_known);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      first_armed <= 1'b0;
      second_beat <= 1'b0;
      fill_buffer <= 1'b0;
      present_buffer <= 1'b0;
      busy <= '0;
      full <= '0;
      arm_first <= '0;
      arm_second <= '0;
      op_valid_q <= 1'b0;
      buffer_loaded <= '0;
    end else begin
      ready_q <= ready_next;
      first_armed <= ready_next & ~second_beat_next;
      second_beat <= second_beat_next;
      fill_buffer <= fill_buffer_next;
      present_buffer <= present_buffer_next;
      busy <= busy_kept;
      full <= full_kept;
      arm_first[0] <= ready_next & ~second_beat_next & ~fill_buffer_next;
      arm_first[1] <= ready_next & ~second_beat_next & fill_buffer_next;
      arm_second[0] <= second_beat_next & ~fill_buffer_next;
      arm_second[1] <= second_beat_next & fill_buffer_next;
      op_valid_q <= op_done ? full_kept[~present_buffer] : full_kept[present_buffer];
      buffer_loaded <= {fault_in_valid & arm_first[1], fault_in_valid & arm_first[0]};
    end
  end

  assign fault_in_ready = ready_q;
  assign op_valid = op_valid_q;

  // staging buffers
  logic [1:0][1:0][MACROS-1:0][VA_BITS-1:0] stage_lanes;
  logic [1:0][1:0][HEADER_BITS-1:0]         stage_header;
  logic [1:0][7:0]                          stage_entry;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic load;

      // the gates open on the registered arming alone, which keeps fault_in_valid off every clock-gate enable. an
      // armed buffer half holds nothing live, so what it loads without a beat is never used.
      if (beat == 0) begin : g_first
        assign load = arm_first[b];
      end else begin : g_second
        assign load = arm_second[b];
      end

      for (genvar k = 0; k <= MACROS; k++) begin : g_slice
        logic slice_clk;

        pfs_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (test_enable),
          .gated_clk   (slice_clk)
        );

        if (k < MACROS) begin : g_lane
          logic [VA_BITS-1:0] lane_q;

          always_ff @(posedge slice_clk) begin
            lane_q <= fault_in_data[VA_BITS*k +: VA_BITS];
          end

          assign stage_lanes[b][beat][k] = lane_q;
        end else begin : g_header
          logic [HEADER_BITS-1:0] header_q;

          always_ff @(posedge slice_clk) begin
            header_q <= fault_in_data[HEADER_LSB +: HEADER_BITS];
          end

          assign stage_header[b][beat] = header_q;

          if (beat == 0) begin : g_entry
            logic [7:0] entry_q;

            always_ff @(posedge slice_clk) begin
              entry_q <= next_entry;
            end

            assign stage_entry[b] = entry_q;
          end
        end
      end
    end
  end

  // buffers to the extractor
  // the extractor selects lanes with its own registered pick, so only the header fields follow the present buffer
  logic [HEADER_BITS-1:0] first_header;
  logic [HEADER_BITS-1:0] second_header;

  for (genvar b = 0; b < 2; b++) begin : g_extractor_view
    assign buffer_lanes[b] = stage_lanes[b];
    assign buffer_faulted[b] = stage_header[b][0][BEAT_ACTIVE_LSB-HEADER_LSB +: LANES]
                             & stage_header[b][0][BEAT_FAULTED_LSB-HEADER_LSB +: LANES];
  end

  assign first_header = stage_header[present_buffer][0];
  assign second_header = stage_header[present_buffer][1];
  assign op_active = first_header[BEAT_ACTIVE_LSB-HEADER_LSB +: LANES];
  assign op_faulted = first_header[BEAT_FAULTED_LSB-HEADER_LSB +: LANES];
  assign op_tag = second_header[BEAT_TAG_LSB-HEADER_LSB +: 16];
  assign op_vmid = second_header[BEAT_VMID_LSB-HEADER_LSB +: 8];
  assign op_access = second_header[BEAT_ACCESS_LSB-HEADER_LSB +: 3];
  assign op_priv = second_header[BEAT_PRIV_BIT-HEADER_LSB];
  assign op_desc = second_header[BEAT_DESC_LSB-HEADER_LSB +: 36];
  assign op_entry = stage_entry[present_buffer];

  // invariants
  a_done_needs_op: assert property (@(posedge clk) disable iff (reset_pending)
    !op_done || op_valid);

  a_alloc_free: assert property (@(posedge clk) disable iff (reset_pending)
    !take_first || (next_entry_valid && free_entries[next_entry]));

  a_alloc_still_free: assert property (@(posedge clk) disable iff (reset_pending)
    !alloc_valid || free_entries[alloc_entry]);

  a_fill_free: assert property (@(posedge clk) disable iff (reset_pending)
    !take_first || !busy[fill_buffer]);

  a_release_done: assert property (@(posedge clk) disable iff (reset_pending)
    !release_valid || (busy[release_buffer] && full[release_buffer] && release_buffer != present_buffer));

  a_first_armed: assert property (@(posedge clk) disable iff (reset_pending)
    !first_armed || (ready_q && !second_beat));

  a_second_ready: assert property (@(posedge clk) disable iff (reset_pending)
    !second_beat || ready_q);

  a_offer_mask: assert property (@(posedge clk) disable iff (reset_pending)
    !next_entry_valid || (offer_group == 16'(1) << next_entry[7:4] && offer_bit == 16'(1) << next_entry[3:0]));

endmodule
