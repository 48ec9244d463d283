module pfs_page_request
  import pfs_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           axi_reset,
  input  logic                           enable,
  input  logic [2:0]                     engine,

  input  logic [SLOTS-1:0]               queued,
  input  logic [SLOTS-1:0][KEY_BITS-1:0] slot_keys,
  output logic                           request_pick_valid,
  output logic [4:0]                     request_pick_slot,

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

  // round-robin pick
  logic [SLOTS-1:0]    after_last;
  logic [SLOTS-1:0]    candidates;
  logic [SLOTS-1:0]    pick;
  logic [SLOTS-1:0]    before_pick;
  logic [SLOTS-1:0]    after_pick;
  logic [KEY_BITS-1:0] pick_key;

  assign candidates = (|(queued & after_last)) ? (queued & after_last) : queued;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      before_pick[s] = |(candidates & ((SLOTS'(1) << s) - 1'b1));
    end
    pick = candidates & ~before_pick;
    for (int s = 0; s < SLOTS; s++) begin
      after_pick[s] = |(pick & ((SLOTS'(1) << s) - 1'b1));
    end
  end

  always_comb begin
    pick_key = '0;
    request_pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_key = pick_key | ({KEY_BITS{pick[s]}} & slot_keys[s]);
      request_pick_slot = request_pick_slot | ({5{pick[s]}} & 5'(s));
    end
  end

  assign request_pick_valid = enable & ~reset & (|queued) & (~page_req_valid | page_req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '1;
    end else if (request_pick_valid) begin
      after_last <= after_pick;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      page_req_valid <= 1'b0;
    end else if (request_pick_valid) begin
      page_req_valid <= 1'b1;
    end else if (page_req_ready) begin
      page_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pick_valid) begin
      page_req_data[35:0] <= pick_key[KEY_VPN_LSB +: VPN_BITS];
      page_req_data[43:36] <= pick_key[KEY_VMID_LSB +: 8];
      page_req_data[48:44] <= request_pick_slot;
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
  a_pick_output_free: assert property (@(posedge clk) disable iff (reset) !(request_pick_valid) || (!page_req_valid || page_req_ready));
  a_single_flight: assert property (@(posedge clk) disable iff (reset) !(page_req_valid && page_req_ready) || (!in_flight[page_req_data[48:44]]));

endmodule
