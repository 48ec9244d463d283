module pfs_page_extractor
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2,
  localparam int ROWS = (LOOKUP_LANES >= 2) ? LOOKUP_LANES / 2 : 1
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  op_valid,
  output logic                                  op_done,
  input  logic [LANES*VA_BITS-1:0]              op_lanes,
  input  logic [LANES-1:0]                      op_active,
  input  logic [LANES-1:0]                      op_faulted,
  input  logic [15:0]                           op_tag,
  input  logic [7:0]                            op_vmid,
  input  logic [2:0]                            op_access,
  input  logic                                  op_priv,
  input  logic [35:0]                           op_desc,
  input  logic [7:0]                            op_entry,

  output logic [LOOKUP_LANES-1:0]               lookup_valid,
  output logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_key,
  output logic                                  lookup_first,
  output logic [7:0]                            lookup_entry,
  output logic                                  lookup_fire,
  input  logic [LOOKUP_LANES-1:0][4:0]          lookup_slot,
  input  logic                                  lookup_stall,
  input  logic                                  waiter_ready,

  output logic                                  write_valid,
  output logic [ROWS-1:0]                       write_row_valid,
  output logic [ROWS-1:0][3:0]                  write_row_macro,
  output logic [ROWS-1:0][ROW_BITS-1:0]         write_row_data,
  output logic                                  write_header_valid,
  output logic [ROW_BITS-1:0]                   write_header_data,
  output logic [7:0]                            write_entry,
  output logic                                  write_last,
  input  logic                                  write_accept
);

  localparam int L = LOOKUP_LANES;
  localparam int OFFSET_BITS = VA_BITS - VPN_BITS;
  localparam int LANE_BITS = VA_BITS + 5;

  // select positions are macros, or single lanes at L = 1 (lane k, then k+16)
  localparam int POSITIONS = (L == 1) ? LANES : MACROS;

  function automatic logic [POSITIONS-1:0] lowest_set(logic [POSITIONS-1:0] vector);
    logic [POSITIONS-1:0] below;
    for (int p = 0; p < POSITIONS; p++) begin
      below[p] = |(vector & ((POSITIONS'(1) << p) - 1'b1));
    end
    return vector & ~below;
  endfunction

  logic [LANES-1:0]               faulted;
  logic [POSITIONS-1:0]           position_faulted;
  logic [POSITIONS-1:0]           position_taken;
  logic [POSITIONS-1:0]           pending;
  logic [ROWS-1:0][POSITIONS-1:0] pick;
  logic [POSITIONS-1:0]           picked;
  logic                           started;
  logic                           select_last;
  logic                           take;

  logic [L-1:0]                   select_valid;
  logic [L-1:0][VA_BITS-1:0]      select_address;
  logic [ROWS-1:0][3:0]           select_macro;

  logic                           stage_loaded;
  logic [L-1:0]                   stage_valid;
  logic [L-1:0][KEY_BITS-1:0]     stage_key;
  logic [L-1:0][OFFSET_BITS-1:0]  stage_offset;
  logic [ROWS-1:0][3:0]           stage_macro;
  logic                           stage_first;
  logic                           stage_last;
  logic [7:0]                     stage_entry;
  logic [ROW_BITS-1:0]            stage_header;

  logic [L-1:0][LANE_BITS-1:0]    lane_field;
  logic [ROWS-1:0]                row_valid;
  logic [ROWS-1:0][ROW_BITS-1:0]  row_data;

  // next positions of the operation
  assign faulted = op_active & op_faulted;

  always_comb begin
    pending = position_faulted & ~position_taken;
    picked = '0;
    for (int r = 0; r < ROWS; r++) begin
      pick[r] = lowest_set(pending & ~picked);
      picked = picked | pick[r];
    end
    select_last = ~|(pending & ~picked);
  end

  assign take = op_valid & (~stage_loaded | lookup_fire);
  assign op_done = take & select_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_taken <= '0;
      started <= 1'b0;
    end else if (op_done) begin
      position_taken <= '0;
      started <= 1'b0;
    end else if (take) begin
      position_taken <= position_taken | picked;
      started <= 1'b1;
    end
  end

  // lane fields with their slots
  always_comb begin
    for (int j = 0; j < L; j++) begin
      lane_field[j] = '0;
      if (stage_valid[j]) begin
        lane_field[j] = {lookup_slot[j], stage_key[j][KEY_VPN_LSB +: VPN_BITS], stage_offset[j]};
      end
    end
  end

  if (L == 1) begin : g_single_lane
    logic                 select_high;
    logic                 select_partner;
    logic                 stage_high;
    logic                 stage_partner;
    logic [LANE_BITS-1:0] partial;

    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      assign position_faulted[2*k] = faulted[k];
      assign position_faulted[2*k+1] = faulted[k+MACROS];
    end

    // lane mux
    always_comb begin
      select_valid = '0;
      select_address = '0;
      select_macro = '0;
      select_high = 1'b0;
      select_partner = 1'b0;
      for (int p = 0; p < POSITIONS; p++) begin
        select_valid[0] = select_valid[0] | pick[0][p];
        select_address[0] = select_address[0] | ({VA_BITS{pick[0][p]}} & op_lanes[((p % 2) * MACROS + p / 2) * VA_BITS +: VA_BITS]);
        select_macro[0] = select_macro[0] | ({4{pick[0][p]}} & 4'(p / 2));
        select_high = select_high | (pick[0][p] & (p % 2 == 1));
        select_partner = select_partner | (pick[0][p] & faulted[((p + 1) % 2) * MACROS + p / 2]);
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        stage_high <= select_high;
        stage_partner <= select_partner;
      end
    end

    // a row holds two lanes but only one is looked up a cycle, so the low lane
    // waits here until the high lane completes the row
    always_ff @(posedge clk) begin
      if (lookup_fire && !stage_high) begin
        partial <= lane_field[0];
      end
    end

    always_comb begin
      row_valid[0] = stage_valid[0] & (stage_high | ~stage_partner);
      row_data[0] = '0;
      if (stage_high) begin
        row_data[0][ROW_HIGH_VA_LSB +: LANE_BITS] = lane_field[0];
        if (stage_partner) begin
          row_data[0][ROW_LOW_VA_LSB +: LANE_BITS] = partial;
        end
      end else begin
        row_data[0][ROW_LOW_VA_LSB +: LANE_BITS] = lane_field[0];
      end
    end
  end else begin : g_macro_pairs
    logic [ROWS-1:0] select_row;
    logic [ROWS-1:0] stage_row;

    assign position_faulted = faulted[MACROS-1:0] | faulted[LANES-1:MACROS];

    // lane mux
    always_comb begin
      select_valid = '0;
      select_address = '0;
      select_macro = '0;
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < MACROS; k++) begin
          select_valid[2*r] = select_valid[2*r] | (pick[r][k] & faulted[k]);
          select_valid[2*r+1] = select_valid[2*r+1] | (pick[r][k] & faulted[k+MACROS]);
          select_address[2*r] = select_address[2*r] | ({VA_BITS{pick[r][k]}} & op_lanes[k*VA_BITS +: VA_BITS]);
          select_address[2*r+1] = select_address[2*r+1] | ({VA_BITS{pick[r][k]}} & op_lanes[(k+MACROS)*VA_BITS +: VA_BITS]);
          select_macro[r] = select_macro[r] | ({4{pick[r][k]}} & 4'(k));
        end
        select_row[r] = |pick[r];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        stage_row <= select_row;
      end
    end

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid[r] = stage_row[r];
        row_data[r] = '0;
        row_data[r][ROW_LOW_VA_LSB +: LANE_BITS] = lane_field[2*r];
        row_data[r][ROW_HIGH_VA_LSB +: LANE_BITS] = lane_field[2*r+1];
      end
    end
  end

  // lookup stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_loaded <= 1'b0;
      stage_valid <= '0;
    end else if (take) begin
      stage_loaded <= 1'b1;
      stage_valid <= select_valid;
    end else if (lookup_fire) begin
      stage_loaded <= 1'b0;
      stage_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int j = 0; j < L; j++) begin
        stage_key[j][KEY_VPN_LSB +: VPN_BITS] <= select_address[j][VA_BITS-1:OFFSET_BITS];
        stage_key[j][KEY_VMID_LSB +: 8] <= op_vmid;
        stage_key[j][KEY_ACCESS_LSB +: 3] <= op_access;
        stage_key[j][KEY_PRIV_BIT] <= op_priv;
        stage_offset[j] <= select_address[j][OFFSET_BITS-1:0];
      end
      stage_macro <= select_macro;
      stage_first <= ~started;
      stage_last <= select_last;
      stage_entry <= op_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !started) begin
      stage_header[HDR_ACTIVE_LSB +: 32] <= op_active;
      stage_header[HDR_FAULTED_LSB +: 32] <= faulted;
      stage_header[HDR_TAG_LSB +: 16] <= op_tag;
      stage_header[HDR_VMID_LSB +: 8] <= op_vmid;
      stage_header[HDR_ACCESS_LSB +: 3] <= op_access;
      stage_header[HDR_PRIV_BIT] <= op_priv;
      stage_header[HDR_DESC_LSB +: 36] <= op_desc;
    end
  end

  assign lookup_valid = stage_valid;
  assign lookup_key = stage_key;
  assign lookup_first = stage_first;
  assign lookup_entry = stage_entry;
  assign lookup_fire = stage_loaded & ~lookup_stall & waiter_ready & (~write_valid | write_accept);

  // write stage
  logic write_free;

  assign write_free = ~write_valid | write_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_row_valid <= '0;
      write_header_valid <= 1'b0;
      write_last <= 1'b0;
    end else if (write_free) begin
      write_valid <= lookup_fire & ((|row_valid) | stage_first);
      write_row_valid <= row_valid;
      write_header_valid <= stage_first;
      write_last <= stage_last;
    end
  end

  // data is loaded whenever the write stage is free, fire or not, which keeps
  // the late fire off some 400 flops, and write_valid qualifies it
  always_ff @(posedge clk) begin
    if (write_free && stage_loaded) begin
      write_row_macro <= stage_macro;
      write_row_data <= row_data;
      write_entry <= stage_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free && stage_loaded && stage_first) begin
      write_header_data <= stage_header;
    end
  end

  // checks
  a_write_not_lost: assert property (@(posedge clk) disable iff (reset) !(lookup_fire) || (!write_valid || write_accept));
  a_done_with_op: assert property (@(posedge clk) disable iff (reset) !(op_done) || (op_valid));

endmodule
