module pfs
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 1
) (
  input  logic                       clk,
  input  logic                       aclk,
  input  logic                       rst_n,
  input  logic                       aresetn,

  input  logic                       fault_in_valid,
  output logic                       fault_in_ready,
  input  logic                       fault_in_last,
  input  logic [BEAT_BITS-1:0]       fault_in_data,

  output logic                       replay_out_valid,
  input  logic                       replay_out_ready,
  output logic                       replay_out_last,
  output logic [BEAT_BITS-1:0]       replay_out_data,

  output logic                       notify_valid,
  output logic [63:0]                notify_data,

  output logic                       page_req_valid,
  input  logic                       page_req_ready,
  output logic [55:0]                page_req_data,

  input  logic                       page_rsp_valid,
  input  logic [15:0]                page_rsp_data,

  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  input  logic [RETURN_BUS_BITS-1:0] return_bus_in,
  output logic [RETURN_BUS_BITS-1:0] return_bus_out,

  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int L = LOOKUP_LANES;
  localparam int ROWS = (LOOKUP_LANES >= 2) ? LOOKUP_LANES / 2 : 1;

  // resets
  logic core_reset;
  logic core_reset_pending;
  logic axi_reset;

  pfs_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_in    (rst_n),
    .reset         (core_reset),
    .reset_pending (core_reset_pending)
  );

  pfs_reset_sync u_axi_reset_sync (
    .clk           (aclk),
    .reset_n_in    (aresetn),
    .reset         (axi_reset),
    .reset_pending ()
  );

  // control
  logic        enable;
  logic [2:0]  engine;
  logic [31:0] in_flight;
  logic [31:0] in_flight_clear_mask;
  logic [8:0]  entries_used;
  logic [6:0]  slots_used;
  logic        response_dropped;
  logic        op_replayed;
  logic        op_aborted;

  // intake to extractor
  logic                          op_valid;
  logic                          op_done;
  logic [1:0][LANES*VA_BITS-1:0] buffer_lanes;
  logic [1:0][LANES-1:0]         buffer_faulted;
  logic [1:0]                    buffer_loaded;
  logic [LANES-1:0]              op_active;
  logic [LANES-1:0]              op_faulted;
  logic [15:0]                   op_tag;
  logic [7:0]                    op_vmid;
  logic [2:0]                    op_access;
  logic                          op_priv;
  logic [35:0]                   op_desc;
  logic [7:0]                    op_entry;

  // entry allocation
  logic [ENTRIES-1:0] free_entries;
  logic               alloc_valid;
  logic [7:0]         alloc_entry;

  // lookup
  logic [L-1:0]               lookup_valid;
  logic [L-1:0][KEY_BITS-1:0] lookup_key;
  logic [L-1:0][KEY_BITS-1:0] lookup_stage_key;
  logic [L-1:0][KEY_BITS-1:0] lookup_next_key;
  logic [L-1:0][KEY_BITS-1:0] lookup_retry_key;
  logic                       lookup_move;
  logic                       lookup_retry;
  logic                       lookup_first;
  logic                       lookup_last;
  logic [7:0]                 lookup_entry;
  logic                       lookup_fire;
  logic [L-1:0][4:0]          lookup_slot;
  logic [L-1:0]               lookup_bank;
  logic                       lookup_stall;

  // waiter writes
  logic [L-1:0]      waiter_push_valid;
  logic [L-1:0][4:0] waiter_push_slot;
  logic [L-1:0]      waiter_push_whole;
  logic [7:0]        waiter_push_entry;
  logic              waiter_ready;
  logic              waiter_read_valid;
  logic [4:0]        waiter_read_slot;
  logic [ENTRIES-1:0] count_zero;

  // replay buffer writes
  logic                          write_valid;
  logic [ROWS-1:0]               write_row_valid;
  logic [ROWS-1:0][3:0]          write_row_macro;
  logic [ROWS-1:0][ROW_BITS-1:0] write_row_data;
  logic                          write_header_valid;
  logic [ROW_BITS-1:0]           write_header_data;
  logic [7:0]                    write_entry;
  logic                          write_last;
  logic                          write_overlap;
  logic                          write_accept;
  logic                          written_valid;
  logic [7:0]                    written_entry;

  // replay buffer reads
  logic                                read_valid;
  logic [7:0]                          read_entry;
  logic [MACROS:0][ROW_BITS-1:0]       read_data;

  // page table and requests
  logic [SLOTS-1:0]                queued_held;
  logic [SLOTS-1:0]                queued_fresh;
  logic                            queued_fresh_valid;
  logic [KEY_BITS-1:0]             queued_fresh_key;
  logic [SLOTS-1:0][KEY_BITS-1:0]  slot_keys;
  logic [SLOTS-1:0]                request_pick;
  logic                            response_valid;
  logic [4:0]                      response_slot;
  logic [2:0]                      response_status;
  logic [7:0]                      response_vmid;
  logic                            in_flight_clear_valid;
  logic [4:0]                      in_flight_clear_slot;
  logic [SLOTS-1:0][1:0][2:0]      slot_status;
  logic [SLOTS-1:0][1:0]           slot_success;
  logic                            release_valid;
  logic [SLOTS-1:0]                release_slots;
  logic [SLOTS-1:0]                release_bank;

  pfs_fault_intake u_fault_intake (
    .clk            (clk),
    .reset          (core_reset),
    .reset_pending  (core_reset_pending),
    .test_enable    (scan_en),
    .enable         (enable),
    .fault_in_valid (fault_in_valid),
    .fault_in_ready (fault_in_ready),
    .fault_in_last  (fault_in_last),
    .fault_in_data  (fault_in_data),
    .free_entries   (free_entries),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .op_valid       (op_valid),
    .op_done        (op_done),
    .buffer_lanes   (buffer_lanes),
    .buffer_faulted (buffer_faulted),
    .buffer_loaded  (buffer_loaded),
    .op_active      (op_active),
    .op_faulted     (op_faulted),
    .op_tag         (op_tag),
    .op_vmid        (op_vmid),
    .op_access      (op_access),
    .op_priv        (op_priv),
    .op_desc        (op_desc),
    .op_entry       (op_entry)
  );

  pfs_page_extractor #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_page_extractor (
    .clk                (clk),
    .reset              (core_reset),
    .reset_pending      (core_reset_pending),
    .op_valid           (op_valid),
    .op_done            (op_done),
    .buffer_lanes       (buffer_lanes),
    .buffer_faulted     (buffer_faulted),
    .buffer_loaded      (buffer_loaded),
    .op_active          (op_active),
    .op_faulted         (op_faulted),
    .op_tag             (op_tag),
    .op_vmid            (op_vmid),
    .op_access          (op_access),
    .op_priv            (op_priv),
    .op_desc            (op_desc),
    .op_entry           (op_entry),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .lookup_stage_key   (lookup_stage_key),
    .lookup_next_key    (lookup_next_key),
    .lookup_retry_key   (lookup_retry_key),
    .lookup_move        (lookup_move),
    .lookup_retry       (lookup_retry),
    .lookup_first       (lookup_first),
    .lookup_last        (lookup_last),
    .lookup_entry       (lookup_entry),
    .lookup_fire        (lookup_fire),
    .lookup_slot        (lookup_slot),
    .lookup_bank        (lookup_bank),
    .lookup_stall       (lookup_stall),
    .waiter_ready       (waiter_ready),
    .write_valid        (write_valid),
    .write_row_valid    (write_row_valid),
    .write_row_macro    (write_row_macro),
    .write_row_data     (write_row_data),
    .write_header_valid (write_header_valid),
    .write_header_data  (write_header_data),
    .write_entry        (write_entry),
    .write_last         (write_last),
    .write_overlap      (write_overlap),
    .write_accept       (write_accept)
  );

  pfs_page_table #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_page_table (
    .clk                   (clk),
    .reset                 (core_reset),
    .reset_pending         (core_reset_pending),
    .lookup_valid          (lookup_valid),
    .lookup_key            (lookup_key),
    .lookup_stage_key      (lookup_stage_key),
    .lookup_next_key       (lookup_next_key),
    .lookup_retry_key      (lookup_retry_key),
    .lookup_move           (lookup_move),
    .lookup_retry          (lookup_retry),
    .lookup_first          (lookup_first),
    .lookup_last           (lookup_last),
    .lookup_entry          (lookup_entry),
    .lookup_fire           (lookup_fire),
    .lookup_slot           (lookup_slot),
    .lookup_bank           (lookup_bank),
    .lookup_stall          (lookup_stall),
    .waiter_push_valid     (waiter_push_valid),
    .waiter_push_slot      (waiter_push_slot),
    .waiter_push_whole     (waiter_push_whole),
    .waiter_push_entry     (waiter_push_entry),
    .queued_held           (queued_held),
    .queued_fresh          (queued_fresh),
    .queued_fresh_valid    (queued_fresh_valid),
    .queued_fresh_key      (queued_fresh_key),
    .slot_keys             (slot_keys),
    .request_pick          (request_pick),
    .in_flight             (in_flight),
    .response_valid        (response_valid),
    .response_slot         (response_slot),
    .response_status       (response_status),
    .response_vmid         (response_vmid),
    .in_flight_clear_valid (in_flight_clear_valid),
    .in_flight_clear_slot  (in_flight_clear_slot),
    .response_dropped      (response_dropped),
    .waiter_read_valid     (waiter_read_valid),
    .waiter_read_slot      (waiter_read_slot),
    .slot_status           (slot_status),
    .slot_success          (slot_success),
    .release_valid         (release_valid),
    .release_slots         (release_slots),
    .release_bank          (release_bank),
    .slots_used            (slots_used)
  );

  pfs_page_request #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_page_request (
    .clk                   (clk),
    .reset                 (core_reset),
    .reset_pending         (core_reset_pending),
    .axi_reset             (axi_reset),
    .enable                (enable),
    .engine                (engine),
    .queued_held           (queued_held),
    .queued_fresh          (queued_fresh),
    .queued_fresh_valid    (queued_fresh_valid),
    .queued_fresh_key      (queued_fresh_key),
    .slot_keys             (slot_keys),
    .request_pick          (request_pick),
    .page_req_valid        (page_req_valid),
    .page_req_ready        (page_req_ready),
    .page_req_data         (page_req_data),
    .page_rsp_valid        (page_rsp_valid),
    .page_rsp_data         (page_rsp_data),
    .response_valid        (response_valid),
    .response_slot         (response_slot),
    .response_status       (response_status),
    .response_vmid         (response_vmid),
    .in_flight_clear_valid (in_flight_clear_valid),
    .in_flight_clear_slot  (in_flight_clear_slot),
    .in_flight_clear_mask  (in_flight_clear_mask),
    .in_flight             (in_flight)
  );

  pfs_waiter_tracker #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_waiter_tracker (
    .clk               (clk),
    .reset             (core_reset),
    .reset_pending     (core_reset_pending),
    .waiter_push_valid (waiter_push_valid),
    .waiter_push_slot  (waiter_push_slot),
    .waiter_push_whole (waiter_push_whole),
    .waiter_push_entry (waiter_push_entry),
    .waiter_push_fire  (lookup_fire),
    .waiter_ready      (waiter_ready),
    .waiter_read_valid (waiter_read_valid),
    .waiter_read_slot  (waiter_read_slot),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .count_zero        (count_zero)
  );

  pfs_replay_buffer #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_replay_buffer (
    .clk                (clk),
    .reset              (core_reset),
    .reset_pending      (core_reset_pending),
    .write_valid        (write_valid),
    .write_row_valid    (write_row_valid),
    .write_row_macro    (write_row_macro),
    .write_row_data     (write_row_data),
    .write_header_valid (write_header_valid),
    .write_header_data  (write_header_data),
    .write_entry        (write_entry),
    .write_last         (write_last),
    .write_overlap      (write_overlap),
    .write_accept       (write_accept),
    .written_valid      (written_valid),
    .written_entry      (written_entry),
    .read_valid         (read_valid),
    .read_entry         (read_entry),
    .read_data          (read_data)
  );

  pfs_replay_engine u_replay_engine (
    .clk              (clk),
    .reset            (core_reset),
    .reset_pending    (core_reset_pending),
    .test_enable      (scan_en),
    .enable           (enable),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .written_valid    (written_valid),
    .written_entry    (written_entry),
    .count_zero       (count_zero),
    .free_entries     (free_entries),
    .entries_used     (entries_used),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .read_data        (read_data),
    .slot_status      (slot_status),
    .slot_success     (slot_success),
    .release_valid    (release_valid),
    .release_slots    (release_slots),
    .release_bank     (release_bank),
    .replay_out_valid (replay_out_valid),
    .replay_out_ready (replay_out_ready),
    .replay_out_last  (replay_out_last),
    .replay_out_data  (replay_out_data),
    .notify_valid     (notify_valid),
    .notify_data      (notify_data),
    .op_replayed      (op_replayed),
    .op_aborted       (op_aborted)
  );

  pfs_control_regs #(
    .LOOKUP_LANES (LOOKUP_LANES)
  ) u_control_regs (
    .clk                  (clk),
    .reset                (core_reset),
    .reset_pending        (core_reset_pending),
    .aclk                 (aclk),
    .axi_reset            (axi_reset),
    .test_enable          (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .enable               (enable),
    .engine               (engine),
    .in_flight            (in_flight),
    .in_flight_clear_mask (in_flight_clear_mask),
    .entries_used         (entries_used),
    .slots_used           (slots_used),
    .response_dropped     (response_dropped),
    .op_replayed          (op_replayed),
    .op_aborted           (op_aborted)
  );

  pfs_return_bus u_return_bus (
    .clk            (clk),
    .return_bus_in  (return_bus_in),
    .return_bus_out (return_bus_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
