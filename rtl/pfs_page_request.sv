module pfs_page_request
  import pfs_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           axi_reset,
  input  logic                           enable,
  input  logic [2:0]                     engine,

  input  logic [SLOTS-1:0]               queued_held,
  input  logic [SLOTS-1:0]               queued_fresh,
  input  logic                           queued_fresh_valid,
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

  // bit s is set when any bit below s is set, in log depth
  function automatic logic [SLOTS-1:0] any_below(logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  // packs the slots below the pick over the one-hot pick
  function automatic logic [2*SLOTS-1:0] round_robin(logic [SLOTS-1:0] candidates, logic [SLOTS-1:0] after);
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] below_upper;
    logic [SLOTS-1:0] below_all;
    upper = candidates & after;
    below_upper = any_below(upper);
    below_all = any_below(candidates);
    return (|upper) ? {below_upper, upper & ~below_upper} : {below_all, candidates & ~below_all};
  endfunction

  // round-robin pick
  // the pick is made a cycle ahead from the registered slot states, one-hot,
  // for both outcomes of the output handshake, which selects it last. the slot
  // taken by the last lookup comes from its own registers, so that the fire
  // reaches the pick through one gate.
  logic [SLOTS-1:0]     queued;
  logic                 pick_valid;
  logic [SLOTS-1:0]     pick;
  logic [SLOTS-1:0]     after_pick;
  logic [SLOTS-1:0]     after_last;
  logic                 pick_load;
  logic [2*SLOTS-1:0]   next_held;
  logic [2*SLOTS-1:0]   next_loaded;
  logic [KEY_BITS-1:0]  pick_key;
  logic [4:0]           pick_slot;

  assign queued = queued_held | (queued_fresh & {SLOTS{queued_fresh_valid}});
  assign pick_load = enable & ~reset & pick_valid & (~page_req_valid | page_req_ready);
  assign request_pick = pick_load ? pick : '0;
  assign next_held = round_robin(queued, after_last);
  assign next_loaded = round_robin(queued & ~pick, after_pick);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick <= '0;
      after_pick <= '0;
      after_last <= '1;
    end else if (pick_load) begin
      pick_valid <= |(queued & ~pick);
      pick <= next_loaded[SLOTS-1:0];
      after_pick <= next_loaded[2*SLOTS-1:SLOTS];
      after_last <= after_pick;
    end else begin
      pick_valid <= |queued;
      pick <= next_held[SLOTS-1:0];
      after_pick <= next_held[2*SLOTS-1:SLOTS];
    end
  end

  always_comb begin
    pick_key = '0;
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_key = pick_key | ({KEY_BITS{pick[s]}} & slot_keys[s]);
      pick_slot = pick_slot | ({5{pick[s]}} & 5'(s));
    end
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

  always_ff @(posedge clk) begin
    if (pick_load) begin
      page_req_data[35:0] <= pick_key[KEY_VPN_LSB +: VPN_BITS];
      page_req_data[43:36] <= pick_key[KEY_VMID_LSB +: 8];
      page_req_data[48:44] <= pick_slot;
      page_req_data[51:49] <= pick_key[KEY_ACCESS_LSB +: 3];
      page_req_data[52] <= pick_key[KEY_PRIV_BIT];
      page_req_data[55:53] <= engine;
    end
  end

  // response register, stage 0
  // no reset on the valid bit, so that an answer arriving during a core reset
  // still reaches the page table, which drops it but clears its in-flight bit
  always_ff @(posedge clk) begin
    response_valid <= page_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (page_rsp_valid) begin
      response_slot <= page_rsp_data[4:0];
      response_status <= page_rsp_data[7:5];
      response_vmid <= page_rsp_data[15:8];
    end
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
  a_pick_output_free: assert property (@(posedge clk) disable iff (reset) !(pick_load) || (!page_req_valid || page_req_ready));
  a_pick_one_hot: assert property (@(posedge clk) disable iff (reset) pick_valid ? $onehot(pick) : (pick == '0));
  a_pick_queued: assert property (@(posedge clk) disable iff (reset) (pick & ~queued) == '0);
  a_single_flight: assert property (@(posedge clk) disable iff (reset) !(page_req_valid && page_req_ready) || (!in_flight[page_req_data[48:44]]));

endmodule
