`timescale 1ns/1ps

module pfs_tb;
  import pfs_pkg::*;

  localparam int MAX_OPS = 4096;
  localparam int MAX_KEYS = 16384;
  localparam int MAX_COMMANDS = 8192;
  localparam int HOLD = 16'hFFFF;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IN_FLIGHT = 12'h008;
  localparam logic [11:0] REG_DROPPED = 12'h00C;
  localparam logic [11:0] REG_REPLAYED = 12'h010;
  localparam logic [11:0] REG_ABORTED = 12'h014;
  localparam logic [11:0] REG_CONFIG = 12'h018;

  // script opcodes
  localparam int END = 8'h00;
  localparam int INFO = 8'h01;
  localparam int SEND = 8'h02;
  localparam int WAIT_SENT = 8'h03;
  localparam int WAIT_DONE = 8'h04;
  localparam int WAIT = 8'h05;
  localparam int RELEASE = 8'h06;
  localparam int WAIT_REQUESTS = 8'h08;
  localparam int REG_WRITE = 8'h09;
  localparam int REG_READ = 8'h0A;
  localparam int CORE_RESET = 8'h0B;
  localparam int AXI_RESET = 8'h0C;
  localparam int MODES = 8'h0D;
  localparam int MEASURE_CHECKPOINT = 8'h0E;
  localparam int MEASURE_REPLAY = 8'h0F;
  localparam int STALE = 8'h10;
  localparam int DUPLICATE = 8'h11;
  localparam int WRONG_VMID = 8'h12;
  localparam int RELEASE_OLD = 8'h13;
  localparam int CHECK_ACCEPTED = 8'h14;
  localparam int CHECK_READY_LOW = 8'h15;
  localparam int LATENCY_PROBE = 8'h16;
  localparam int CHECK_REQUESTS = 8'h17;
  localparam int W1C_OLD = 8'h18;
  localparam int WRITE_READ = 8'h19;
  localparam int WAIT_QUIET = 8'h1A;
  localparam int WRONG_VMID_OLD = 8'h1B;
  localparam int CHECK_REPLAY_GAPS = 8'h1C;
  localparam int REPLAY_PATTERN = 8'h1D;

  // expected-result flags
  localparam int EXPECT_REPLAY = 1;
  localparam int EXPECT_ABORT = 2;
  localparam int EXPECT_MAY_BE_LOST = 4;
  localparam int EXPECT_LOST = 8;

  // operation states
  localparam int OP_IDLE = 0;
  localparam int OP_QUEUED = 1;
  localparam int OP_FIRST = 2;
  localparam int OP_ACCEPTED = 3;
  localparam int OP_DONE = 4;
  localparam int OP_LOST = 5;

  // clocks and resets
  real period_ns = 1.0;
  realtime drive_delay = 0.25;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic                       fault_in_valid = 1'b0;
  logic                       fault_in_ready;
  logic                       fault_in_last = 1'b0;
  logic [BEAT_BITS-1:0]       fault_in_data = '0;
  logic                       replay_out_valid;
  logic                       replay_out_ready = 1'b0;
  logic                       replay_out_last;
  logic [BEAT_BITS-1:0]       replay_out_data;
  logic                       notify_valid;
  logic [63:0]                notify_data;
  logic                       page_req_valid;
  logic                       page_req_ready = 1'b0;
  logic [55:0]                page_req_data;
  logic                       page_rsp_valid = 1'b0;
  logic [15:0]                page_rsp_data = '0;
  logic [11:0]                s_axi_awaddr = '0;
  logic                       s_axi_awvalid = 1'b0;
  logic                       s_axi_awready;
  logic [31:0]                s_axi_wdata = '0;
  logic [3:0]                 s_axi_wstrb = '0;
  logic                       s_axi_wvalid = 1'b0;
  logic                       s_axi_wready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready = 1'b0;
  logic [11:0]                s_axi_araddr = '0;
  logic                       s_axi_arvalid = 1'b0;
  logic                       s_axi_arready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready = 1'b0;
  logic [RETURN_BUS_BITS-1:0] return_bus_in = '0;
  logic [RETURN_BUS_BITS-1:0] return_bus_out;
  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  logic [SCAN_CHAINS-1:0]     scan_out;

  pfs dut (.*);

  // run state
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 100000;
  int reset_cycles = 0;
  int errors = 0;
  int case_errors = 0;
  bit case_open = 1'b0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + $urandom % (high - low + 1);
  endfunction

  // vectors
  logic [2*BEAT_BITS-1:0] ops [MAX_OPS];
  logic [131:0]           expectations [MAX_OPS];
  logic [79:0]            key_table [MAX_KEYS];
  logic [127:0]           script [MAX_COMMANDS];
  int op_count = 0;
  int key_count = 0;

  // operations
  int     op_state [MAX_OPS];
  longint op_accept_cycle [MAX_OPS];
  int     op_epoch [MAX_OPS];
  int     op_key [MAX_OPS][LANES];
  int     op_key_count [MAX_OPS];
  int     tag_to_op [logic [15:0]];
  int     ops_open = 0;
  int     accepted_count = 0;
  int     next_rank = 1;

  // keys
  int                key_of [logic [47:0]];
  logic [47:0]       key_value [MAX_KEYS];
  int                key_latency [MAX_KEYS];
  logic [15:0]       key_statuses [MAX_KEYS];
  int                key_requests [MAX_KEYS];
  int                key_live [MAX_KEYS];
  int                key_outstanding [MAX_KEYS];
  longint            key_answered [MAX_KEYS];

  // control shadows
  logic        enable_shadow = 1'b0;
  logic [2:0]  engine_shadow = '0;
  bit          hard_disabled = 1'b1;
  longint      soft_disable_cycle = 0;
  logic [2:0]  lookup_lanes = 3'd0;
  int          dropped_count = 0;
  int          replayed_count = 0;
  int          aborted_count = 0;
  int          epoch = 0;

  // reset windows, as clk edges
  longint core_reset_edge = -1;
  longint axi_reset_edge = -1;
  bit     in_core_reset = 1'b1;
  bit     in_axi_reset = 1'b1;
  bit     checking = 1'b0;

  function automatic bit core_reset_active();
    return in_core_reset && cycle >= core_reset_edge;
  endfunction

  // operation helpers

  function automatic logic [47:0] lane_address(int index, int lane);
    if (lane < 16) return ops[index][48*lane +: 48];
    return ops[index][BEAT_BITS + 48*(lane-16) +: 48];
  endfunction

  function automatic logic [15:0] op_tag(int index);
    return ops[index][BEAT_BITS + BEAT_TAG_LSB +: 16];
  endfunction

  function automatic void load_op_keys(int index);
    logic [31:0] lanes;
    logic [7:0]  vmid;
    logic [2:0]  access;
    logic        privilege;
    logic [47:0] key;
    logic [47:0] address;
    int          found;
    lanes = ops[index][BEAT_ACTIVE_LSB +: 32] & ops[index][BEAT_FAULTED_LSB +: 32];
    vmid = ops[index][BEAT_BITS + BEAT_VMID_LSB +: 8];
    access = ops[index][BEAT_BITS + BEAT_ACCESS_LSB +: 3];
    privilege = ops[index][BEAT_BITS + BEAT_PRIV_BIT];
    op_key_count[index] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        address = lane_address(index, lane);
        key = {privilege, access, vmid, address[47:12]};
        if (!key_of.exists(key)) begin
          fail($sformatf("vectors: operation %0d lane %0d has no key entry", index, lane));
          continue;
        end
        found = 0;
        for (int k = 0; k < op_key_count[index]; k++)
          if (op_key[index][k] == key_of[key]) found = 1;
        if (!found) begin
          op_key[index][op_key_count[index]] = key_of[key];
          op_key_count[index]++;
        end
      end
    end
  endfunction

  function automatic void expected_beats(int index, logic [31:0] mask, output logic [BEAT_BITS-1:0] beat0,
                                         output logic [BEAT_BITS-1:0] beat1);
    beat0 = '0;
    beat1 = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (mask[lane]) beat0[48*lane +: 48] = ops[index][48*lane +: 48];
      if (mask[lane+16]) beat1[48*lane +: 48] = ops[index][BEAT_BITS + 48*lane +: 48];
    end
    beat0[BEAT_ACTIVE_LSB +: 32] = ops[index][BEAT_ACTIVE_LSB +: 32];
    beat0[BEAT_FAULTED_LSB +: 32] = mask;
    beat1[BEAT_TAG_LSB +: 64] = ops[index][BEAT_BITS + BEAT_TAG_LSB +: 64];
  endfunction

  function automatic void lose_op(int index, string why);
    int flags = int'(expectations[index][99:96]);
    if (op_state[index] == OP_ACCEPTED)
      for (int k = 0; k < op_key_count[index]; k++) key_live[op_key[index][k]]--;
    if (op_state[index] inside {OP_QUEUED, OP_FIRST, OP_ACCEPTED}) ops_open--;
    op_state[index] = OP_LOST;
    if ((flags & (EXPECT_MAY_BE_LOST | EXPECT_LOST)) == 0)
      fail($sformatf("operation %0d (tag %04h) lost to a reset (%s) but expected to complete", index,
                     op_tag(index), why));
  endfunction

  function automatic int complete_op(logic [15:0] tag, bit replayed, logic [BEAT_BITS-1:0] beat0,
                                     logic [BEAT_BITS-1:0] beat1, logic [63:0] notify);
    int index;
    int flags;
    logic [BEAT_BITS-1:0] want0;
    logic [BEAT_BITS-1:0] want1;
    if (!tag_to_op.exists(tag)) begin
      fail($sformatf("%0s with unknown tag %04h", replayed ? "replay" : "notify", tag));
      return -1;
    end
    index = tag_to_op[tag];
    flags = int'(expectations[index][99:96]);
    if (trace) $display("%0d: %0s tag %04h operation %0d", cycle, replayed ? "replay" : "abort", tag, index);
    if (op_state[index] == OP_DONE) begin
      fail($sformatf("tag %04h completed a second time", tag));
      return -1;
    end
    if (op_state[index] == OP_LOST) begin
      fail($sformatf("tag %04h completed after it was lost to a reset", tag));
      return -1;
    end
    if (op_state[index] != OP_ACCEPTED) begin
      fail($sformatf("tag %04h completed before it was accepted", tag));
      return -1;
    end
    if (flags & EXPECT_LOST) fail($sformatf("tag %04h completed, expected lost", tag));

    if (replayed) begin
      if (!(flags & EXPECT_REPLAY)) begin
        fail($sformatf("tag %04h replayed, expected abort %016h", tag, expectations[index][63:0]));
      end else begin
        expected_beats(index, expectations[index][95:64], want0, want1);
        if (beat0 !== want0) fail($sformatf("tag %04h beat 0 differs: mask %08h active %08h, expected mask %08h",
                                            tag, beat0[BEAT_FAULTED_LSB +: 32], beat0[BEAT_ACTIVE_LSB +: 32],
                                            want0[BEAT_FAULTED_LSB +: 32]));
        if (beat1 !== want1) fail($sformatf("tag %04h beat 1 differs: header %016h, expected %016h", tag,
                                            beat1[BEAT_TAG_LSB +: 64], want1[BEAT_TAG_LSB +: 64]));
        if (beat0 === want0 && beat1 === want1) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (beat0[48*lane +: 48] !== want0[48*lane +: 48] || beat1[48*lane +: 48] !== want1[48*lane +: 48])
              fail($sformatf("tag %04h lane address differs", tag));
          end
        end
      end
    end else begin
      if (!(flags & EXPECT_ABORT))
        fail($sformatf("tag %04h aborted with %016h, expected replay mask %08h", tag, notify,
                       expectations[index][95:64]));
      else if (notify !== expectations[index][63:0])
        fail($sformatf("tag %04h notify %016h, expected %016h", tag, notify, expectations[index][63:0]));
    end
    for (int k = 0; k < op_key_count[index]; k++) begin
      if (key_answered[op_key[index][k]] <= op_accept_cycle[index])
        fail($sformatf("tag %04h completed before its page %012h was answered", tag,
                       key_value[op_key[index][k]]));
      key_live[op_key[index][k]]--;
    end
    op_state[index] = OP_DONE;
    ops_open--;
    if (replayed) replayed_count++;
    else aborted_count++;
    return index;
  endfunction

  // completion order, where the vectors give one
  // a replay counts from the first valid cycle of its beat 0, and its place is held until beat 1 names it
  localparam int ORDER_DUE = -1;
  localparam int ORDER_NONE = -2;

  int completion_order [$];

  function automatic void check_rank(int index);
    int rank;
    rank = int'(expectations[index][131:100]);
    if (rank == 0) return;
    if (rank != next_rank)
      fail($sformatf("tag %04h completed as number %0d, expected as number %0d", op_tag(index), next_rank,
                     rank));
    next_rank = rank + 1;
  endfunction

  function automatic void settle_order();
    while (completion_order.size() > 0 && completion_order[0] != ORDER_DUE) begin
      if (completion_order[0] >= 0) check_rank(completion_order[0]);
      void'(completion_order.pop_front());
    end
  endfunction

  function automatic void name_replay(int index);
    foreach (completion_order[n])
      if (completion_order[n] == ORDER_DUE) completion_order[n] = index >= 0 ? index : ORDER_NONE;
    settle_order();
  endfunction

  // return bus
  logic [RETURN_BUS_BITS-1:0] bus_delay1 = '0;
  logic [RETURN_BUS_BITS-1:0] bus_delay2 = '0;
  int bus_cycles = 0;

  always @(posedge clk) begin
    logic [RETURN_BUS_BITS-1:0] value;
    if (bus_cycles >= 3 && return_bus_out !== bus_delay2)
      fail("return_bus_out is not return_bus_in of two cycles before");
    if (bus_cycles < 3) bus_cycles <= bus_cycles + 1;
    bus_delay2 <= bus_delay1;
    bus_delay1 <= return_bus_in;
    for (int word = 0; word < RETURN_BUS_BITS / 32; word++) value[32*word +: 32] = $urandom;
    return_bus_in <= value;
  end

  // fault source
  typedef struct packed {
    int index;
    int gap;
    int beat_gap;
  } send_t;

  send_t send_queue [$];
  int    source_mode = 0;
  int    source_state = 0;
  int    source_index = 0;
  int    source_wait = 0;
  int    source_beat_gap = 0;
  bit    split_armed = 1'b0;
  bit    split_holding = 1'b0;
  bit    split_release = 1'b0;
  bit    source_mid_op = 1'b0;
  bit    checkpoint_on = 1'b0;
  int    checkpoint_mode = 0;
  int    checkpoint_pages = 0;
  int    checkpoint_skip = 4;
  int    checkpoint_ops = 0;
  longint checkpoint_first = 0;
  longint checkpoint_last = 0;

  // the figure is the worst checked measurement of the whole run, and a rate above the limit does not stop the
  // run, so that every measurement of the run is made and printed
  real   checkpoint_worst = 0.0;
  bit    checkpoint_done = 1'b0;
  int    checkpoint_misses = 0;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_GAP = 1;
  localparam int SOURCE_BEAT0 = 2;
  localparam int SOURCE_BEAT_GAP = 3;
  localparam int SOURCE_BEAT1 = 4;
  localparam int SOURCE_SPLIT = 5;

  function automatic bit source_idle();
    return source_state == SOURCE_IDLE && send_queue.size() == 0;
  endfunction

  always @(posedge clk) begin
    logic [BEAT_BITS-1:0] noise;
    bit transfer;
    transfer = fault_in_valid && fault_in_ready;

    // disabled port
    if (checking && fault_in_ready) begin
      if (hard_disabled && cycle >= core_reset_edge + 1)
        fail("fault_in_ready high while the block is in reset or not yet enabled");
      else if (!enable_shadow && !hard_disabled && cycle >= soft_disable_cycle && !source_mid_op)
        fail("fault_in_ready high for a first beat while ENABLE is clear");
    end

    // accepted beats
    if (transfer && source_state == SOURCE_BEAT0) begin
      if (core_reset_active()) begin
        lose_op(source_index, "first beat taken in reset");
      end else begin
        op_state[source_index] = OP_FIRST;
        op_epoch[source_index] = epoch;
        if (checkpoint_on) begin
          checkpoint_ops++;
          if (checkpoint_ops == checkpoint_skip + 1) checkpoint_first = cycle;
          if (checkpoint_ops > checkpoint_skip) checkpoint_last = cycle;
        end
      end
      source_mid_op = 1'b1;
      if (split_armed) begin
        split_armed = 1'b0;
        split_holding = 1'b1;
        source_state = SOURCE_SPLIT;
      end else if (source_beat_gap > 0) begin
        source_wait = source_beat_gap;
        source_state = SOURCE_BEAT_GAP;
      end else begin
        source_state = SOURCE_BEAT1;
      end
    end else if (transfer && source_state == SOURCE_BEAT1) begin
      source_mid_op = 1'b0;
      if (op_state[source_index] == OP_FIRST && op_epoch[source_index] == epoch && !core_reset_active()) begin
        op_state[source_index] = OP_ACCEPTED;
        op_accept_cycle[source_index] = cycle;
        if (trace) $display("%0d: accepted operation %0d tag %04h", cycle, source_index, op_tag(source_index));
        accepted_count++;
        for (int k = 0; k < op_key_count[source_index]; k++) key_live[op_key[source_index][k]]++;
      end else if (op_state[source_index] != OP_LOST) begin
        lose_op(source_index, "second beat separated from its first by a reset");
      end
      source_state = SOURCE_IDLE;
    end

    // next beat
    if (source_state == SOURCE_SPLIT && split_release) begin
      split_release = 1'b0;
      split_holding = 1'b0;
      source_state = SOURCE_BEAT1;
    end
    if (source_state == SOURCE_BEAT_GAP) begin
      if (source_wait > 0) source_wait--;
      if (source_wait == 0) source_state = SOURCE_BEAT1;
    end
    if (source_state == SOURCE_GAP) begin
      if (source_wait > 0) source_wait--;
      if (source_wait == 0) source_state = SOURCE_BEAT0;
    end
    if (source_state == SOURCE_IDLE && send_queue.size() > 0) begin
      send_t item;
      item = send_queue.pop_front();
      source_index = item.index;
      source_wait = item.gap;
      if (source_mode[7:0] != 0 && random_range(1, 100) <= source_mode[7:0])
        source_wait += random_range(1, source_mode[15:8]);
      source_beat_gap = item.beat_gap;
      if (source_mode[23:16] != 0 && random_range(1, 100) <= source_mode[23:16])
        source_beat_gap += random_range(1, source_mode[31:24]);
      source_state = source_wait > 0 ? SOURCE_GAP : SOURCE_BEAT0;
    end

    for (int word = 0; word < BEAT_BITS / 32; word++) noise[32*word +: 32] = $urandom;
    if (source_state == SOURCE_BEAT0) begin
      fault_in_valid <= 1'b1;
      fault_in_last <= 1'b0;
      fault_in_data <= ops[source_index][0 +: BEAT_BITS];
    end else if (source_state == SOURCE_BEAT1) begin
      fault_in_valid <= 1'b1;
      fault_in_last <= 1'b1;
      fault_in_data <= ops[source_index][BEAT_BITS +: BEAT_BITS];
    end else begin
      fault_in_valid <= 1'b0;
      fault_in_last <= noise[0];
      fault_in_data <= noise;
    end
  end

  // replay sink and notify monitor
  int     replay_mode = 0;
  int     replay_stall = 0;
  bit     replay_prev_valid = 1'b0;
  bit     replay_prev_ready = 1'b0;
  logic   replay_prev_last = 1'b0;
  logic [BEAT_BITS-1:0] replay_prev_data = '0;
  bit     have_beat0 = 1'b0;
  logic [BEAT_BITS-1:0] held_beat0 = '0;
  bit     replay_measure_on = 1'b0;
  int     replay_measure_count = 0;
  longint replay_measure_first = 0;
  longint replay_measure_last = 0;
  bit     replay_measure_done = 1'b0;
  real    replay_figure = 0.0;
  bit     latency_probe = 1'b0;
  longint probe_response_cycle = -1;
  int     latency_samples = 0;
  longint latency_worst = 0;
  longint quiet_cycles = 0;
  int     window_requests = 0;
  int     window_completions = 0;

  // ready held low by a fixed pattern of eight replays, four bits a replay, before beat 0 and after it
  localparam int PATTERN = 3;

  logic [31:0] pattern_before = '0;
  logic [31:0] pattern_after = '0;
  int     pattern_count = 0;
  int     pattern_hold = 0;
  bit     gap_check_on = 1'b0;
  int     gap_check_ops = 0;
  int     gap_check_seen = 0;
  int     gap_check_held = 0;
  longint gap_check_first = 0;
  longint gap_check_last = 0;

  function automatic bit pattern_draw();
    if (replay_out_valid && replay_out_ready && !replay_out_last) begin
      pattern_hold = int'(pattern_after[4 * (pattern_count % 8) +: 4]);
    end else if (replay_out_valid && replay_out_ready && replay_out_last) begin
      pattern_count++;
      pattern_hold = int'(pattern_before[4 * (pattern_count % 8) +: 4]);
    end
    if (pattern_hold > 0) begin
      pattern_hold--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit ready_draw(int mode, inout int stall);
    if (mode[7:0] == 0) return 1'b1;
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (mode[7:0] == 2 && mode[23:16] != 0 && random_range(0, 1023) < mode[23:16]) begin
      stall = random_range(50, 400);
      return 1'b0;
    end
    return random_range(1, 100) <= mode[15:8];
  endfunction

  bit notify_prev = 1'b0;

  always @(posedge clk) begin
    bit new_beat;
    bit first_beat;
    bit allowed_low;
    new_beat = replay_out_valid && (!replay_prev_valid || replay_prev_ready);
    first_beat = new_beat && !replay_out_last;
    allowed_low = in_core_reset && cycle >= core_reset_edge - 1;

    if (checking) begin
      // handshake rules
      if (replay_prev_valid && !replay_prev_ready && !allowed_low) begin
        if (!replay_out_valid) fail("replay_out_valid lowered before the transfer");
        else if (replay_out_data !== replay_prev_data || replay_out_last !== replay_prev_last)
          fail("replay_out data changed while waiting for ready");
      end

      // nothing leaves while disabled
      if (hard_disabled && cycle >= core_reset_edge + 1) begin
        if (replay_out_valid) fail("replay_out_valid high in reset or before ENABLE");
        if (notify_valid) fail("notify_valid high in reset or before ENABLE");
      end else if (!enable_shadow && !hard_disabled && cycle >= soft_disable_cycle) begin
        if (new_beat && !replay_out_last) fail("replay started while ENABLE is clear");
        if (notify_valid) fail("notify_valid high while ENABLE is clear");
      end

      // one completion a cycle
      if (notify_valid && first_beat) fail("notify_valid in the first valid cycle of another operation's beat 0");
      if (notify_valid && notify_prev) fail("notify_valid in two consecutive cycles");

      // notify
      if (notify_valid) begin
        int index;
        index = complete_op(notify_data[15:0], 1'b0, '0, '0, notify_data);
        completion_order.push_back(index >= 0 ? index : ORDER_NONE);
        settle_order();
        if (in_axi_reset) window_completions++;
      end

      // beats
      if (first_beat) completion_order.push_back(ORDER_DUE);
      if (replay_out_valid && replay_out_ready) begin
        if (!replay_out_last) begin
          if (have_beat0) fail("replay first beat while another operation's second beat is due");
          have_beat0 = 1'b1;
          held_beat0 = replay_out_data;
          if (replay_measure_on) begin
            if (replay_measure_count == 0) replay_measure_first = cycle;
            replay_measure_last = cycle;
            replay_measure_count++;
          end
        end else begin
          if (!have_beat0) fail("replay second beat without a first beat");
          else name_replay(complete_op(replay_out_data[BEAT_TAG_LSB +: 16], 1'b1, held_beat0, replay_out_data,
                                       '0));
          have_beat0 = 1'b0;
          if (in_axi_reset) window_completions++;
        end
      end
      if (latency_probe && probe_response_cycle >= 0 && first_beat) begin
        latency_samples++;
        if (cycle - probe_response_cycle > latency_worst) latency_worst = cycle - probe_response_cycle;
        $display("latency sample %0d: %0d cycles", latency_samples, cycle - probe_response_cycle);
        if (cycle - probe_response_cycle > 10)
          fail($sformatf("response to first beat %0d cycles, limit 10", cycle - probe_response_cycle));
        probe_response_cycle = -1;
      end

      // replay timing under back-pressure
      // every operation of the window is ready before its first beat 0, so from then on a cycle with
      // replay_out_ready high must carry a beat until the last first beat
      if (gap_check_on && gap_check_seen < gap_check_ops) begin
        if (first_beat) begin
          if (gap_check_seen == 0) gap_check_first = cycle;
          gap_check_last = cycle;
          gap_check_seen++;
        end
        if (gap_check_seen > 0 && gap_check_seen < gap_check_ops) begin
          if (!replay_out_ready) gap_check_held++;
          else if (!replay_out_valid)
            fail($sformatf("replay_out idle with replay_out_ready high after %0d of %0d replays", gap_check_seen,
                           gap_check_ops));
        end
      end
    end

    // a replay cut off by a core reset never names its operation
    if (core_reset_active()) begin
      have_beat0 = 1'b0;
      name_replay(ORDER_NONE);
    end
    notify_prev = notify_valid;
    if (page_req_valid || replay_out_valid || notify_valid || page_rsp_valid) quiet_cycles = 0;
    else quiet_cycles++;

    replay_prev_valid = replay_out_valid;
    replay_prev_ready = replay_out_ready;
    replay_prev_last = replay_out_last;
    replay_prev_data = replay_out_data;
    if (replay_mode[7:0] == PATTERN) replay_out_ready <= pattern_draw();
    else replay_out_ready <= ready_draw(replay_mode, replay_stall);
  end

  // page requests and the IOMMU
  typedef struct packed {
    int     slot;
    int     key;
    int     number;
    logic [7:0] vmid;
    longint due;
  } answer_t;

  typedef struct packed {
    int     kind;
    int     slot;
    logic [2:0] status;
    logic [7:0] vmid;
  } injection_t;

  localparam int INJECT_STALE = 0;
  localparam int INJECT_WRONG_VMID = 1;
  localparam int INJECT_COPY = 2;
  localparam int INJECT_OLD = 3;

  answer_t    answers [$];
  injection_t injections [$];
  int         request_mode = 0;
  int         request_stall = 0;
  int         latency_low = 4;
  int         latency_high = 40;
  bit         iommu_pause = 1'b0;
  int         ready_guard = 0;
  logic [31:0] in_flight_shadow = '0;
  bit         slot_live [SLOTS];
  bit         slot_held [SLOTS];
  int         slot_key [SLOTS];
  int         slot_number [SLOTS];
  logic [7:0] slot_vmid [SLOTS];
  answer_t    old_requests [$];
  bit         duplicate_key [MAX_KEYS];
  int         release_key = -1;
  bit         release_sent = 1'b0;
  bit         request_prev_valid = 1'b0;
  bit         request_prev_ready = 1'b0;
  logic [55:0] request_prev_data = '0;

  function automatic int held_outstanding();
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) if (slot_live[slot] && slot_held[slot]) count++;
    return count;
  endfunction

  function automatic int held_slot_of(int key);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_live[slot] && slot_held[slot] && slot_key[slot] == key) return slot;
    return -1;
  endfunction

  function automatic logic [2:0] key_status(int key, int number);
    int n = number > 3 ? 3 : number;
    return key_statuses[key][4*n +: 3];
  endfunction

  // a response is accepted when its slot has a live request in flight and the VMID matches, and an orphan bit
  // left by a core reset is cleared only by an answer with the VMID of the lost request
  logic [15:0] response_word = '0;

  function automatic bit send_response(int slot, logic [2:0] status, logic [7:0] vmid);
    bit accepted;
    accepted = in_flight_shadow[slot] && slot_live[slot] && slot_vmid[slot] == vmid;
    response_word = {vmid, status, 5'(slot)};
    if (trace) $display("%0d: response slot %0d status %0d vmid %02h%0s", cycle + 1, slot, status, vmid,
                        in_flight_shadow[slot] && slot_live[slot] && slot_vmid[slot] == vmid ? "" : " (dropped)");
    if (accepted) begin
      in_flight_shadow[slot] = 1'b0;
      slot_live[slot] = 1'b0;
      slot_held[slot] = 1'b0;
      key_outstanding[slot_key[slot]]--;
      // a lookup may still join a slot answered a few cycles after its operation was taken
      key_answered[slot_key[slot]] = cycle + 4;
    end else begin
      dropped_count++;
      if (in_flight_shadow[slot] && !slot_live[slot] && slot_vmid[slot] == vmid) in_flight_shadow[slot] = 1'b0;
    end
    return accepted;
  endfunction

  always @(posedge clk) begin
    bit new_request;
    bit sent;
    new_request = page_req_valid && (!request_prev_valid || request_prev_ready);

    if (checking) begin
      // handshake rules
      if (request_prev_valid && !request_prev_ready && !(in_core_reset && cycle >= core_reset_edge - 1)) begin
        if (!page_req_valid) fail("page_req_valid lowered before the transfer");
        else if (page_req_data !== request_prev_data) fail("page_req_data changed while waiting for ready");
      end
      if (hard_disabled && cycle >= core_reset_edge + 1 && page_req_valid)
        fail("page_req_valid high in reset or before ENABLE");
      else if (!enable_shadow && !hard_disabled && cycle >= soft_disable_cycle && new_request)
        fail("page request raised while ENABLE is clear");

      // taken requests
      if (page_req_valid && page_req_ready) begin
        logic [47:0] key;
        int slot;
        int index;
        key = {page_req_data[52], page_req_data[51:49], page_req_data[43:36], page_req_data[35:0]};
        slot = int'(page_req_data[48:44]);
        if (in_axi_reset) window_requests++;
        if (page_req_data[55:53] !== engine_shadow)
          fail($sformatf("page request engine %0d, CTRL.ENGINE is %0d", page_req_data[55:53], engine_shadow));
        if (!key_of.exists(key)) begin
          fail($sformatf("page request for key %012h that no operation has", key));
        end else begin
          index = key_of[key];
          if (key_live[index] <= 0)
            fail($sformatf("page request for key %012h that no accepted operation holds", key));
          if (key_outstanding[index] > 0)
            fail($sformatf("second outstanding page request for key %012h", key));
          if (in_flight_shadow[slot])
            fail($sformatf("page request on slot %0d whose earlier request is still in flight", slot));
          if (trace) $display("%0d: request slot %0d key %012h number %0d", cycle, slot, key, key_requests[index]);
          in_flight_shadow[slot] = 1'b1;
          slot_live[slot] = 1'b1;
          slot_key[slot] = index;
          slot_vmid[slot] = page_req_data[43:36];
          slot_number[slot] = key_requests[index];
          key_requests[index]++;
          key_outstanding[index]++;
          slot_held[slot] = key_latency[index] == HOLD;
          if (!slot_held[slot]) begin
            answer_t answer;
            answer.slot = slot;
            answer.key = index;
            answer.number = slot_number[slot];
            answer.vmid = slot_vmid[slot];
            answer.due = cycle + (key_latency[index] != 0 ? key_latency[index]
                                                           : random_range(latency_low, latency_high));
            answers.push_back(answer);
          end
        end
      end
    end

    // releases of held requests
    if (release_key >= 0 && !release_sent) begin
      int slot;
      slot = held_slot_of(release_key);
      if (slot >= 0) begin
        answer_t answer;
        answer.slot = slot;
        answer.key = release_key;
        answer.number = slot_number[slot];
        answer.vmid = slot_vmid[slot];
        answer.due = cycle;
        slot_held[slot] = 1'b0;
        answers.push_front(answer);
        release_sent = 1'b1;
      end
    end

    // one response a cycle
    sent = 1'b0;
    if (ready_guard > 0) ready_guard--;
    if (!iommu_pause && injections.size() > 0) begin
      injection_t injection;
      injection = injections[0];
      if (injection.kind == INJECT_STALE) begin
        int choices [$];
        choices.delete();
        for (int slot = 0; slot < SLOTS; slot++) if (!in_flight_shadow[slot]) choices.push_back(slot);
        if (choices.size() > 0) begin
          injection.slot = choices[random_range(0, choices.size() - 1)];
          void'(send_response(injection.slot, 3'($urandom), 8'($urandom)));
          void'(injections.pop_front());
          ready_guard = 5;
          sent = 1'b1;
        end
      end else begin
        bit accepted;
        accepted = send_response(injection.slot, injection.status, injection.vmid);
        if (accepted && injection.kind != INJECT_OLD)
          fail($sformatf("bench: injected answer for slot %0d would be accepted", injection.slot));
        void'(injections.pop_front());
        ready_guard = 5;
        sent = 1'b1;
      end
    end
    if (!sent && !iommu_pause && answers.size() > 0) begin
      int pick;
      pick = -1;
      for (int n = 0; n < answers.size(); n++)
        if (answers[n].due <= cycle && (pick < 0 || answers[n].due < answers[pick].due)) pick = n;
      if (pick >= 0) begin
        answer_t answer;
        logic [2:0] status;
        answer = answers[pick];
        answers.delete(pick);
        status = key_status(answer.key, answer.number);
        if (!send_response(answer.slot, status, answer.vmid))
          fail($sformatf("bench: answer for slot %0d not accepted", answer.slot));
        if (latency_probe && answer.key == release_key) probe_response_cycle = cycle + 1;
        if (duplicate_key[answer.key]) begin
          injection_t copy;
          copy.kind = INJECT_COPY;
          copy.slot = answer.slot;
          copy.status = status;
          copy.vmid = answer.vmid;
          injections.push_back(copy);
          injections.push_back(copy);
          duplicate_key[answer.key] = 1'b0;
          ready_guard = 8;
        end
        sent = 1'b1;
      end
    end
    if (sent) begin
      page_rsp_valid <= 1'b1;
      page_rsp_data <= response_word;
    end else begin
      page_rsp_valid <= 1'b0;
      page_rsp_data <= 16'($urandom);
    end

    request_prev_valid = page_req_valid;
    request_prev_ready = page_req_ready;
    request_prev_data = page_req_data;
    if (iommu_pause || ready_guard > 0 || injections.size() > 0) page_req_ready <= 1'b0;
    else page_req_ready <= ready_draw(request_mode, request_stall);
  end

  // AXI4-Lite monitor
  bit   axi_prev_bvalid = 1'b0;
  bit   axi_prev_bready = 1'b0;
  logic [1:0] axi_prev_bresp = '0;
  bit   axi_prev_rvalid = 1'b0;
  bit   axi_prev_rready = 1'b0;
  logic [33:0] axi_prev_r = '0;
  int   axi_writes_open = 0;
  int   axi_reads_open = 0;

  always @(posedge aclk) begin
    bit reset_window;
    reset_window = (in_axi_reset && cycle >= axi_reset_edge + 8) || (in_core_reset && cycle >= core_reset_edge + 3);
    if (checking) begin
      if (reset_window && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI4-Lite ready high during a reset");
      if (in_axi_reset && cycle >= axi_reset_edge + 8 && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI4-Lite response valid during the AXI reset");
      if (!(in_axi_reset && cycle >= axi_reset_edge + 4)) begin
        if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
          fail("AXI4-Lite write address and data not accepted together");
        if (s_axi_awvalid && s_axi_awready) axi_writes_open++;
        if (s_axi_arvalid && s_axi_arready) axi_reads_open++;
        if (axi_prev_bvalid && !axi_prev_bready && (!s_axi_bvalid || s_axi_bresp !== axi_prev_bresp))
          fail("AXI4-Lite write response dropped or changed before bready");
        if (axi_prev_rvalid && !axi_prev_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== axi_prev_r))
          fail("AXI4-Lite read response dropped or changed before rready");
        if (s_axi_bvalid && s_axi_bready) begin
          if (axi_writes_open <= 0) fail("AXI4-Lite write response without a write");
          axi_writes_open--;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (axi_reads_open <= 0) fail("AXI4-Lite read response without a read");
          axi_reads_open--;
        end
      end else begin
        axi_writes_open = 0;
        axi_reads_open = 0;
      end
    end
    axi_prev_bvalid = s_axi_bvalid;
    axi_prev_bready = s_axi_bready;
    axi_prev_bresp = s_axi_bresp;
    axi_prev_rvalid = s_axi_rvalid;
    axi_prev_rready = s_axi_rready;
    axi_prev_r = {s_axi_rresp, s_axi_rdata};
  end

  longint read_accept_cycle = 0;
  longint read_response_cycle = 0;
  bit     open_read_done = 1'b1;

  // AXI4-Lite master
  // every task starts right after a rising edge of aclk and drives a quarter period later, because
  // nonblocking assignments in an initial process are run as blocking ones by the simulator

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int skew, output logic [1:0] response);
    bit enabling;
    enabling = address[11:2] == REG_CTRL[11:2] && strobe[0] && data[0];
    fork
      begin
        repeat (skew > 0 ? skew : 0) @(posedge aclk);
        #(drive_delay);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        do @(posedge aclk); while (!s_axi_awready);
        if (address[11:2] == REG_CTRL[11:2] && strobe[0]) begin
          if (enabling) begin
            enable_shadow = 1'b1;
            hard_disabled = 1'b0;
          end
          engine_shadow = data[6:4];
        end
        #(drive_delay);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom);
      end
      begin
        repeat (skew < 0 ? -skew : 0) @(posedge aclk);
        #(drive_delay);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        do @(posedge aclk); while (!s_axi_wready);
        #(drive_delay);
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end
    join
    do @(posedge aclk); while (!s_axi_bvalid);
    repeat (random_range(0, 2)) @(posedge aclk);
    #(drive_delay);
    s_axi_bready = 1'b1;
    @(posedge aclk);
    response = s_axi_bresp;
    if (address[11:2] == REG_CTRL[11:2] && strobe[0] && !data[0] && enable_shadow) begin
      enable_shadow = 1'b0;
      soft_disable_cycle = cycle + 4;
    end
    if (address[11:2] == REG_DROPPED[11:2] && response == 2'b00) dropped_count = 0;
    if (address[11:2] == REG_IN_FLIGHT[11:2] && response == 2'b00) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++)
        if (strobe[byte_lane]) in_flight_shadow[8*byte_lane +: 8] &= ~data[8*byte_lane +: 8];
    end
    #(drive_delay);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    #(drive_delay);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    read_accept_cycle = cycle;
    #(drive_delay);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    do @(posedge aclk); while (!s_axi_rvalid);
    read_response_cycle = cycle;
    repeat (random_range(0, 2)) @(posedge aclk);
    #(drive_delay);
    s_axi_rready = 1'b1;
    @(posedge aclk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (address[11:2] == REG_CONFIG[11:2] && response == 2'b00) lookup_lanes = data[2:0];
    #(drive_delay);
    s_axi_rready = 1'b0;
  endtask

  // waits

  task automatic wait_until_done(longint timeout);
    longint start = cycle;
    while (!(ops_open == 0 && source_idle())) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("operations still open after %0d cycles: %0d open", timeout, ops_open));
        begin
          int shown = 0;
          for (int index = 0; index < op_count && shown < 4; index++)
            if (op_state[index] inside {OP_QUEUED, OP_FIRST, OP_ACCEPTED}) begin
              $display("  open: operation %0d tag %04h state %0d", index, op_tag(index), op_state[index]);
              shown++;
            end
        end
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // resets

  task automatic core_reset(int flags, logic [31:0] ctrl, int low_cycles);
    logic [1:0] response;
    bit both;
    both = flags[2];
    iommu_pause = 1'b1;
    repeat (6) @(posedge clk);
    if (flags[0]) begin
      longint start = cycle;
      split_armed = 1'b1;
      while (!split_holding) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail("no first beat to split");
          finish_run();
        end
      end
    end
    if (both || flags[3]) @(posedge aclk);

    // a read offered as the reset starts must end with SLVERR if it is answered after the reset acts
    if (flags[3]) begin
      open_read_done = 1'b0;
      fork
        begin
          logic [31:0] read_data;
          logic [1:0] read_response;
          axi_read(REG_CONFIG, read_data, read_response);
          if (read_accept_cycle < core_reset_edge && read_response_cycle > core_reset_edge + 2
              && read_response !== 2'b10)
            fail($sformatf("read accepted before a core reset and answered after it gave response %0d",
                           read_response));
          else if (read_response == 2'b00 && read_data !== 32'(lookup_lanes))
            fail($sformatf("CONFIG read across a core reset gave %08h", read_data));
          if (trace) $display("%0d: read across the reset: accepted %0d, answered %0d, response %0d", cycle,
                              read_accept_cycle, read_response_cycle, read_response);
          open_read_done = 1'b1;
        end
      join_none
    end
    core_reset_edge = cycle + 3;
    in_core_reset = 1'b1;
    hard_disabled = 1'b1;
    enable_shadow = 1'b0;
    engine_shadow = '0;
    if (both) begin
      axi_reset_edge = cycle;
      in_axi_reset = 1'b1;
    end
    #(drive_delay);
    rst_n = 1'b0;
    if (both) aresetn = 1'b0;
    repeat (5) @(posedge clk);

    // reset has acted
    epoch++;
    dropped_count = 0;
    replayed_count = 0;
    aborted_count = 0;
    for (int index = 0; index < op_count; index++)
      if (op_state[index] == OP_ACCEPTED) lose_op(index, "accepted before the reset");
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_live[slot]) begin
        answer_t old;
        old.slot = slot;
        old.key = slot_key[slot];
        old.number = slot_number[slot];
        old.vmid = slot_vmid[slot];
        old.due = 0;
        old_requests.push_back(old);
        key_outstanding[slot_key[slot]]--;
      end
      slot_live[slot] = 1'b0;
      slot_held[slot] = 1'b0;
    end
    answers.delete();
    if (both) in_flight_shadow = '0;
    if (flags[0]) split_release = 1'b1;

    fork
      begin
        if (flags[1]) begin
          @(posedge aclk);
          axi_write(REG_CTRL, ctrl, 4'hF, 0, response);
          if (response !== 2'b00) fail($sformatf("CTRL write across a core reset answered %0d", response));
        end
      end
      begin
        repeat (low_cycles) @(posedge clk);
        if (both) @(posedge aclk);
        #(drive_delay);
        rst_n = 1'b1;
        if (both) aresetn = 1'b1;
        repeat (2) @(posedge clk);
        in_core_reset = 1'b0;
        if (both) begin
          repeat (2) @(posedge clk);
          in_axi_reset = 1'b0;
        end
        iommu_pause = 1'b0;
      end
    join
    while (!open_read_done) @(posedge clk);
  endtask

  task automatic axi_reset(int low_cycles);
    logic [31:0] data;
    logic [1:0] response;
    @(posedge aclk);
    axi_reset_edge = cycle;
    in_axi_reset = 1'b1;
    window_requests = 0;
    window_completions = 0;
    #(drive_delay);
    aresetn = 1'b0;
    repeat (low_cycles) @(posedge aclk);
    #(drive_delay);
    aresetn = 1'b1;

    // access offered from the cycle the pin rises, so it is there in the first cycle after the reset
    fork
      begin
        repeat (2) @(posedge aclk);
        in_axi_reset = 1'b0;
      end
      axi_read(REG_CTRL, data, response);
    join
    if (response !== 2'b00 || data !== {25'd0, engine_shadow, 3'd0, enable_shadow})
      fail($sformatf("CTRL read after an AXI reset gave %08h (response %0d)", data, response));
    if (window_requests == 0 || window_completions == 0)
      fail($sformatf("core traffic stopped during the AXI reset: %0d requests, %0d completions",
                     window_requests, window_completions));
  endtask

  // script

  task automatic close_case();
    if (!case_open) return;
    case_open = 1'b0;
    for (int index = 0; index < op_count; index++) begin
      int flags = int'(expectations[index][99:96]);
      if (op_state[index] == OP_LOST && (flags & (EXPECT_LOST | EXPECT_MAY_BE_LOST)) == 0)
        fail($sformatf("operation %0d lost", index));
      if (op_state[index] != OP_DONE && op_state[index] != OP_LOST && (flags & EXPECT_LOST) == 0)
        fail($sformatf("operation %0d (tag %04h) never completed, state %0d", index, op_tag(index),
                       op_state[index]));
    end
    if (lookup_lanes != 0) $display("FIGURE lookup_lanes %0d", lookup_lanes);
    if (replay_measure_done) $display("FIGURE replay_cycles %0d", $rtoi(replay_figure + 0.5));
    if (latency_samples > 0) $display("FIGURE response_latency_cycles %0d", latency_worst);
    if (errors == case_errors)
      $display("run test=%s seed=%0d: %0d operations, %0d cycles", test, seed, op_count, cycle);
    else
      $display("run test=%s seed=%0d: %0d errors", test, seed, errors - case_errors);
  endtask

  task automatic finish_run();
    close_case();
    finished = 1'b1;
    if (checkpoint_done) $display("FIGURE checkpoint_cycles %0d", $rtoi(checkpoint_worst + 0.5));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_script();
    logic [31:0] data;
    logic [1:0] response;
    for (int pc = 0; pc < MAX_COMMANDS; pc++) begin
      int opcode;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      {opcode, a, b, c, d} = {24'd0, script[pc]};
      if (trace) $display("%0d: command %0d: %02h %06h %08h %08h %08h", cycle, pc, opcode, a, b, c, d);
      case (opcode)
        END: return;
        INFO: ;
        SEND: begin
          for (int n = 0; n < int'(b); n++) begin
            send_t item;
            item.index = int'(a) + n;
            item.gap = int'(c);
            item.beat_gap = int'(d);
            op_state[item.index] = OP_QUEUED;
            ops_open++;
            send_queue.push_back(item);
          end
        end
        WAIT_SENT: begin
          longint start = cycle;
          while (!source_idle()) begin
            @(posedge clk);
            if (cycle - start > 20000) begin
              fail("source still sending");
              finish_run();
            end
          end
        end
        WAIT_DONE: wait_until_done(longint'(c));
        WAIT: repeat (int'(b)) @(posedge clk);
        RELEASE: begin
          longint start = cycle;
          release_key = int'(a);
          release_sent = 1'b0;
          while (!release_sent) begin
            @(posedge clk);
            if (cycle - start > 5000) begin
              fail($sformatf("no held request for key %012h to release", key_value[int'(a)]));
              finish_run();
            end
          end
          while (answers.size() > 0 && answers[0].key == int'(a) && answers[0].due <= cycle) @(posedge clk);
          @(posedge clk);
          release_key = -1;
        end
        WAIT_REQUESTS: begin
          longint start = cycle;
          while (held_outstanding() < int'(a)) begin
            @(posedge clk);
            if (cycle - start > 5000) begin
              fail($sformatf("only %0d held requests, expected %0d", held_outstanding(), a));
              finish_run();
            end
          end
        end
        REG_WRITE: begin
          @(posedge aclk);
          axi_write(a[11:0], b, c[3:0], int'($signed(c[15:8])), response);
          if (response !== d[1:0])
            fail($sformatf("write to %03h answered %0d, expected %0d", a[11:0], response, d[1:0]));
        end
        REG_READ: begin
          logic [31:0] want;
          @(posedge aclk);
          axi_read(a[11:0], data, response);
          case (int'(d[15:8]))
            5: begin
              want = data;
              if (data[8:0] > 256 || data[22:16] > 64 || data[31:23] != 0 || data[15:9] != 0)
                fail($sformatf("STATUS %08h out of range", data));
            end
            1: want = in_flight_shadow;
            2: want = dropped_count;
            3: want = replayed_count;
            4: want = aborted_count;
            default: want = b;
          endcase
          if (response !== d[1:0])
            fail($sformatf("read of %03h answered %0d, expected %0d", a[11:0], response, d[1:0]));
          if ((data & c) !== (want & c))
            fail($sformatf("read of %03h gave %08h, expected %08h", a[11:0], data, want));
        end
        WRITE_READ: begin
          logic [1:0] read_response;
          @(posedge aclk);
          fork
            axi_write(a[11:0], b, c[3:0], 0, response);
            axi_read(a[11:0], data, read_response);
          join
          if (response !== 2'b00 || read_response !== 2'b00 || data !== d)
            fail($sformatf("write and read offered together: read %08h, expected %08h", data, d));
        end
        CORE_RESET: core_reset(int'(a), b, int'(c));
        AXI_RESET: axi_reset(int'(b));
        MODES: begin
          replay_mode = int'(a);
          request_mode = int'(b);
          latency_low = int'(c[15:0]);
          latency_high = int'(c[31:16]);
          source_mode = int'(d);
        end
        REPLAY_PATTERN: begin
          pattern_before = b;
          pattern_after = c;
          pattern_count = 0;
          pattern_hold = 0;
        end
        MEASURE_CHECKPOINT: begin
          if (a != 0) begin
            checkpoint_on = 1'b1;
            checkpoint_mode = int'(a);
            checkpoint_pages = int'(b);
            checkpoint_skip = c != 0 ? int'(c) : 4;
            checkpoint_ops = 0;
          end else begin
            real average;
            bit checked;
            string label;
            checkpoint_on = 1'b0;
            if (checkpoint_ops < checkpoint_skip + 2) begin
              fail("too few operations to measure the check-point rate");
            end else if (lookup_lanes == 0) begin
              fail("CONFIG was not read before the check-point measurement");
            end else begin
              // mode 1 is checked, and mode 3 only when its operations have at most 32/L pages
              checked = checkpoint_mode == 1 || (checkpoint_mode == 3 && checkpoint_pages <= 32 / lookup_lanes);
              label = checkpoint_mode == 3 ? $sformatf(" at %0d pages", checkpoint_pages) : "";
              average = real'(checkpoint_last - checkpoint_first) / real'(checkpoint_ops - checkpoint_skip - 1);
              $display("check-point rate%0s: %0d operations in %0d cycles, %0.2f cycles each, %0s", label,
                       checkpoint_ops - checkpoint_skip - 1, checkpoint_last - checkpoint_first, average,
                       checked ? "checked" : "reported only");
              if (checked) begin
                if (!checkpoint_done || average > checkpoint_worst) checkpoint_worst = average;
                checkpoint_done = 1'b1;
                if (average > 32.0 / real'(lookup_lanes)) begin
                  checkpoint_misses++;
                  fail($sformatf("check-point rate%0s %0.2f cycles an operation, limit %0d", label, average,
                                 32 / lookup_lanes));
                end
              end
            end
          end
        end
        MEASURE_REPLAY: begin
          if (a != 0) begin
            replay_measure_on = 1'b1;
            replay_measure_count = 0;
          end else begin
            replay_measure_on = 1'b0;
            if (replay_measure_count < 2) begin
              fail("too few replays to measure the replay rate");
            end else begin
              replay_figure = real'(replay_measure_last - replay_measure_first) / real'(replay_measure_count - 1);
              replay_measure_done = 1'b1;
              $display("replay rate: %0d operations, %0.2f cycles each", replay_measure_count, replay_figure);
              if (replay_figure > 2.0) fail($sformatf("replay rate %0.2f cycles an operation, limit 2", replay_figure));
            end
          end
        end
        STALE: begin
          longint start = cycle;
          for (int n = 0; n < int'(a); n++) begin
            injection_t injection;
            injection.kind = INJECT_STALE;
            injection.slot = 0;
            injection.status = '0;
            injection.vmid = '0;
            injections.push_back(injection);
          end
          while (injections.size() > 0) begin
            @(posedge clk);
            if (cycle - start > 5000) begin
              fail("stale answers not sent");
              finish_run();
            end
          end
        end
        DUPLICATE: duplicate_key[int'(a)] = 1'b1;
        WRONG_VMID: begin
          int slot;
          longint start = cycle;
          slot = held_slot_of(int'(a));
          while (slot < 0) begin
            @(posedge clk);
            slot = held_slot_of(int'(a));
            if (cycle - start > 5000) begin
              fail("no held request for a wrong-VMID answer");
              finish_run();
            end
          end
          begin
            injection_t injection;
            injection.kind = INJECT_WRONG_VMID;
            injection.slot = slot;
            injection.status = 3'($urandom);
            injection.vmid = slot_vmid[slot] ^ 8'(random_range(1, 255));
            injections.push_back(injection);
          end
          while (injections.size() > 0) @(posedge clk);
        end
        WRONG_VMID_OLD: begin
          if (old_requests.size() == 0) fail("no request left in flight by the reset");
          foreach (old_requests[n]) begin
            injection_t injection;
            injection.kind = INJECT_WRONG_VMID;
            injection.slot = old_requests[n].slot;
            injection.status = key_status(old_requests[n].key, old_requests[n].number);
            injection.vmid = old_requests[n].vmid ^ b[7:0];
            injections.push_back(injection);
          end
          while (injections.size() > 0) @(posedge clk);
        end
        RELEASE_OLD: begin
          while (old_requests.size() > 0) begin
            answer_t old;
            injection_t injection;
            old = old_requests.pop_front();
            injection.kind = INJECT_OLD;
            injection.slot = old.slot;
            injection.status = key_status(old.key, old.number);
            injection.vmid = old.vmid;
            injections.push_back(injection);
          end
          while (injections.size() > 0) @(posedge clk);
        end
        CHECK_ACCEPTED: begin
          if (accepted_count < int'(a) || accepted_count > int'(a) + int'(b))
            fail($sformatf("%0d operations accepted, expected %0d to %0d", accepted_count, a, a + b));
        end
        CHECK_READY_LOW: begin
          for (int n = 0; n < int'(b); n++) begin
            @(posedge clk);
            if (fault_in_ready) fail("fault_in_ready high while the block should be full or disabled");
          end
        end
        LATENCY_PROBE: begin
          latency_probe = a != 0;
          probe_response_cycle = -1;
        end
        CHECK_REPLAY_GAPS: begin
          if (a != 0) begin
            gap_check_on = 1'b1;
            gap_check_ops = int'(b);
            gap_check_seen = 0;
            gap_check_held = 0;
          end else begin
            gap_check_on = 1'b0;
            if (gap_check_seen < gap_check_ops)
              fail($sformatf("%0d of %0d replays seen in the timing window", gap_check_seen, gap_check_ops));
            else
              $display("replay timing: %0d replays, first beats over %0d cycles, %0d of them with replay_out_ready low",
                       gap_check_ops, gap_check_last - gap_check_first, gap_check_held);
          end
        end
        CHECK_REQUESTS: begin
          if (key_requests[int'(a)] != int'(b))
            fail($sformatf("%0d page requests for key %012h, expected %0d", key_requests[int'(a)],
                           key_value[int'(a)], b));
        end
        W1C_OLD: begin
          logic [31:0] old_bits;
          logic [3:0] strobe;
          old_bits = '0;
          foreach (old_requests[n]) if (in_flight_shadow[old_requests[n].slot]) old_bits[old_requests[n].slot] = 1'b1;
          strobe = '0;
          for (int byte_lane = 0; byte_lane < 4; byte_lane++)
            if (strobe == 0 && old_bits[8*byte_lane +: 8] != 0) strobe[byte_lane] = 1'b1;
          if (old_bits == 0) fail("no request left in flight by the reset");
          @(posedge aclk);
          axi_write(REG_IN_FLIGHT, old_bits, strobe, 0, response);
          if (response !== 2'b00) fail("IN_FLIGHT write not accepted");
        end
        WAIT_QUIET: begin
          longint start = cycle;
          while (!(source_idle() && quiet_cycles > 32 && injections.size() == 0
                   && !(answers.size() > 0))) begin
            @(posedge clk);
            if (cycle - start > 20000) begin
              fail("the block did not go quiet");
              finish_run();
            end
          end
        end
        default: begin
          fail($sformatf("bench: unknown script command %02h at %0d", opcode, pc));
          finish_run();
        end
      endcase
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (!finished && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // reset-time checks
  always @(posedge clk) begin
    if (!checking && cycle >= 8 && in_core_reset) begin
      if (fault_in_ready || page_req_valid || replay_out_valid || notify_valid)
        fail("port valid or ready high during the first reset");
    end
  end

  // cases

  typedef string words_t [$];

  function automatic words_t comma_list(string text);
    words_t words;
    int start = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        words.push_back(text.substr(start, n - 1));
        start = n + 1;
      end
    end
    return words;
  endfunction

  // the monitors' own counters are left alone, because a write to them from this process changes Verilator's
  // process order and with it the random draws of every run. the reset or the next script clears them, and a
  // stall left over only delays the next case's first ready
  task automatic restart_case();
    do @(posedge clk); while (aclk);
    #(drive_delay);
    rst_n = 1'b0;
    aresetn = 1'b0;
    cycle = 0;

    ops_open = 0;
    accepted_count = 0;
    next_rank = 1;
    key_of.delete();
    tag_to_op.delete();
    foreach (script[n]) script[n] = '0;
    enable_shadow = 1'b0;
    engine_shadow = '0;
    hard_disabled = 1'b1;
    soft_disable_cycle = 0;
    lookup_lanes = 3'd0;
    dropped_count = 0;
    replayed_count = 0;
    aborted_count = 0;
    epoch = 0;
    in_core_reset = 1'b1;
    in_axi_reset = 1'b1;
    checking = 1'b0;
    completion_order.delete();

    send_queue.delete();
    source_mode = 0;
    source_state = SOURCE_IDLE;
    source_index = 0;
    source_wait = 0;
    source_beat_gap = 0;
    split_armed = 1'b0;
    split_holding = 1'b0;
    split_release = 1'b0;
    source_mid_op = 1'b0;
    checkpoint_on = 1'b0;
    checkpoint_mode = 0;
    checkpoint_pages = 0;
    checkpoint_skip = 4;
    checkpoint_ops = 0;
    checkpoint_first = 0;
    checkpoint_last = 0;

    replay_mode = 0;
    replay_measure_on = 1'b0;
    replay_measure_done = 1'b0;
    replay_figure = 0.0;
    latency_probe = 1'b0;
    probe_response_cycle = -1;
    latency_samples = 0;
    latency_worst = 0;
    pattern_before = '0;
    pattern_after = '0;
    gap_check_on = 1'b0;
    gap_check_ops = 0;

    answers.delete();
    injections.delete();
    request_mode = 0;
    latency_low = 4;
    latency_high = 40;
    iommu_pause = 1'b0;
    in_flight_shadow = '0;
    old_requests.delete();
    release_key = -1;
    read_accept_cycle = 0;
    read_response_cycle = 0;
    open_read_done = 1'b1;
  endtask

  task automatic run_case();
    string path;
    case_open = 1'b1;
    case_errors = errors;
    void'($urandom(seed));

    for (int index = 0; index < MAX_OPS; index++) begin
      op_state[index] = OP_IDLE;
      op_accept_cycle[index] = 0;
      op_epoch[index] = 0;
      op_key_count[index] = 0;
    end
    for (int key = 0; key < MAX_KEYS; key++) begin
      key_requests[key] = 0;
      key_live[key] = 0;
      key_outstanding[key] = 0;
      key_answered[key] = -1;
      duplicate_key[key] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_live[slot] = 1'b0;
      slot_held[slot] = 1'b0;
      slot_key[slot] = 0;
      slot_number[slot] = 0;
      slot_vmid[slot] = '0;
    end
    core_reset_edge = 3;
    axi_reset_edge = 0;

    // vectors
    path = {"tests/cases/", test, "_script.hex"};
    $readmemh(path, script);
    if (script[0][127:120] != INFO) begin
      $display("ERROR: no script in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    op_count = int'(script[0][119:96]);
    key_count = int'(script[0][95:64]);
    max_cycles = longint'(script[0][63:32]);
    reset_cycles = int'(script[0][31:0]);
    if (op_count > MAX_OPS || key_count > MAX_KEYS) begin
      $display("ERROR: vectors larger than the bench's tables");
      $display("BENCH FAIL");
      $finish;
    end
    if (op_count > 0) $readmemh({"tests/cases/", test, "_ops.hex"}, ops);
    if (op_count > 0) $readmemh({"tests/cases/", test, "_expect.hex"}, expectations);
    if (key_count > 0) $readmemh({"tests/cases/", test, "_keys.hex"}, key_table);
    for (int key = 0; key < key_count; key++) begin
      key_value[key] = key_table[key][79:32];
      key_latency[key] = int'(key_table[key][31:16]);
      key_statuses[key] = key_table[key][15:0];
      key_of[key_value[key]] = key;
    end
    for (int index = 0; index < op_count; index++) begin
      if (tag_to_op.exists(op_tag(index))) fail("vectors: tag used twice");
      tag_to_op[op_tag(index)] = index;
      load_op_keys(index);
    end

    // both resets from time zero, for the case's own length or else up to the first aclk edge after 20 cycles
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
    end else begin
      repeat (20) @(posedge clk);
      @(posedge aclk);
    end
    #(drive_delay);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);
    in_core_reset = 1'b0;
    in_axi_reset = 1'b0;
    checking = 1'b1;
    repeat (4) @(posedge clk);

    run_script();
    wait_until_done(20000);
  endtask

  // +test=NAME,NAME... runs the cases in turn, each from a reset of both domains, with the seeds of +seed in the
  // same order (the last one repeated), and ends at the first case that fails on anything but a check-point rate
  initial begin
    words_t tests;
    words_t seeds;
    string text;
    text = test;
    void'($value$plusargs("test=%s", text));
    tests = comma_list(text);
    text = $sformatf("%0d", seed);
    void'($value$plusargs("seed=%s", text));
    seeds = comma_list(text);
    trace = $test$plusargs("trace");

    foreach (tests[number]) begin
      if (number > 0) begin
        close_case();
        if (errors > checkpoint_misses) finish_run();
        restart_case();
      end
      test = tests[number];
      seed = seeds[number < seeds.size() ? number : seeds.size() - 1].atoi();
      run_case();
    end
    finish_run();
  end

endmodule
