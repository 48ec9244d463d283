module pfs_fault_intake
  import pfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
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
  output logic [LANES*VA_BITS-1:0] op_lanes,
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

  logic       ready_q;
  logic       second_beat;
  logic       fill_buffer;
  logic       present_buffer;
  logic [1:0] busy;
  logic [1:0] full;
  logic [1:0] arm_first;
  logic [1:0] arm_second;
  logic       op_valid_q;
  logic [7:0] next_entry;
  logic       next_entry_valid;

  logic       beat_taken;
  logic       take_first;
  logic       take_second;
  logic       second_beat_next;
  logic       fill_buffer_next;
  logic       present_buffer_next;
  logic [1:0] busy_next;
  logic [1:0] full_next;
  logic       ready_next;
  logic       next_entry_valid_next;

  logic [ENTRIES-1:0] candidates;
  logic [8:0]         candidate;

  // beat framing
  // a beat with fault_in_last set is taken and dropped while a first beat is expected, which after a core reset
  // discards the second half of an operation cut by the reset
  assign beat_taken = fault_in_valid & ready_q;
  assign take_first = beat_taken & ~second_beat & ~fault_in_last;
  assign take_second = beat_taken & second_beat;

  assign alloc_valid = take_first;
  assign alloc_entry = next_entry;

  // staging buffer ring
  always_comb begin
    busy_next = busy;
    full_next = full;
    fill_buffer_next = fill_buffer;
    present_buffer_next = present_buffer;

    if (op_done) begin
      busy_next[present_buffer] = 1'b0;
      full_next[present_buffer] = 1'b0;
      present_buffer_next = ~present_buffer;
    end

    if (take_first) begin
      busy_next[fill_buffer] = 1'b1;
    end

    if (take_second) begin
      full_next[fill_buffer] = 1'b1;
      fill_buffer_next = ~fill_buffer;
    end
  end

  always_comb begin
    second_beat_next = second_beat;
    if (take_first) begin
      second_beat_next = 1'b1;
    end else if (take_second) begin
      second_beat_next = 1'b0;
    end
  end

  // next free entry
  // the entry is held until it is allocated, so fault_in_valid only picks between the held entry and the search
  // result and never feeds the 256-bit search
  always_comb begin
    candidates = free_entries;
    if (next_entry_valid) begin
      candidates[next_entry] = 1'b0;
    end
    candidate = lowest_entry(candidates);
  end

  assign next_entry_valid_next = (take_first | ~next_entry_valid) ? candidate[8] : 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_entry_valid <= 1'b0;
      next_entry <= '0;
    end else begin
      next_entry_valid <= next_entry_valid_next;
      if (take_first || !next_entry_valid) begin
        next_entry <= candidate[7:0];
      end
    end
  end

  // ready and load arming
  assign ready_next = second_beat_next | (enable & ~busy_next[fill_buffer_next] & next_entry_valid_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      second_beat <= 1'b0;
      fill_buffer <= 1'b0;
      present_buffer <= 1'b0;
      busy <= '0;
      full <= '0;
      arm_first <= '0;
      arm_second <= '0;
      op_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      second_beat <= second_beat_next;
      fill_buffer <= fill_buffer_next;
      present_buffer <= present_buffer_next;
      busy <= busy_next;
      full <= full_next;
      arm_first[0] <= ready_next & ~second_beat_next & ~fill_buffer_next;
      arm_first[1] <= ready_next & ~second_beat_next & fill_buffer_next;
      arm_second[0] <= second_beat_next & ~fill_buffer_next;
      arm_second[1] <= second_beat_next & fill_buffer_next;
      op_valid_q <= full_next[present_buffer_next];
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

      if (beat == 0) begin : g_first
        assign load = fault_in_valid & arm_first[b];
      end else begin : g_second
        assign load = fault_in_valid & arm_second[b];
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

  // oldest full buffer
  logic [HEADER_BITS-1:0] first_header;
  logic [HEADER_BITS-1:0] second_header;

  assign op_lanes = stage_lanes[present_buffer];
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
  a_done_needs_op: assert property (@(posedge clk) disable iff (reset)
    !op_done || op_valid);

  a_alloc_free: assert property (@(posedge clk) disable iff (reset)
    !alloc_valid || (next_entry_valid && free_entries[next_entry]));

  a_fill_free: assert property (@(posedge clk) disable iff (reset)
    !take_first || !busy[fill_buffer]);

endmodule
