module pfs_page_extractor
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2,
  localparam int ROWS = (LOOKUP_LANES >= 2) ? LOOKUP_LANES / 2 : 1
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  reset_pending,

  input  logic                                  op_valid,
  output logic                                  op_done,
  input  logic [1:0][LANES*VA_BITS-1:0]         buffer_lanes,
  input  logic [1:0][LANES-1:0]                 buffer_faulted,
  input  logic [1:0]                            buffer_loaded,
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
  output logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_stage_key,
  output logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_next_key,
  output logic [LOOKUP_LANES-1:0][KEY_BITS-1:0] lookup_retry_key,
  output logic                                  lookup_move,
  output logic                                  lookup_retry,
  output logic                                  lookup_first,
  output logic                                  lookup_last,
  output logic [7:0]                            lookup_entry,
  output logic                                  lookup_fire,
  input  logic [LOOKUP_LANES-1:0][4:0]          lookup_slot,
  input  logic [LOOKUP_LANES-1:0]               lookup_bank,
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
  output logic                                  write_overlap,
  input  logic                                  write_accept
);

  localparam int L = LOOKUP_LANES;
  localparam int OFFSET_BITS = VA_BITS - VPN_BITS;
  localparam int LANE_BITS = VA_BITS + 6;

  // select positions are macros, or single lanes at L = 1 (lane k, then k+16)
  localparam int POSITIONS = (L == 1) ? LANES : MACROS;

  // both searches are written as trees of depth log2(POSITIONS) so that synthesis does not map them as chains
  function automatic logic [POSITIONS-1:0] lowest_set(logic [POSITIONS-1:0] vector);
    logic [POSITIONS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < POSITIONS; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic at_most_one(logic [POSITIONS-1:0] vector);
    logic [POSITIONS-1:0] any;
    logic [POSITIONS-1:0] many;
    any = vector;
    many = '0;
    for (int width = POSITIONS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return ~many[0];
  endfunction

  function automatic int position_lane(int p);
    return (L == 1) ? (p % 2) * MACROS + p / 2 : p;
  endfunction

  logic [1:0][POSITIONS-1:0]           position_faulted;
  logic [1:0]                          present;
  logic [1:0][ROWS-1:0][POSITIONS-1:0] pick;
  logic [1:0][POSITIONS-1:0]           remaining;
  logic [1:0]                          final_pick;
  logic [1:0]                          advance;
  logic [1:0][ROWS-1:0][POSITIONS-1:0] pick_next;
  logic [1:0][POSITIONS-1:0]           remaining_next;
  logic [1:0]                          final_next;
  logic                                started;
  logic                                select_last;
  logic                                take;

  logic [L-1:0]                        select_valid;
  logic [L-1:0][VA_BITS-1:0]           select_address;
  logic [ROWS-1:0][3:0]                select_macro;

  logic                                stage_loaded;
  logic [L-1:0]                        stage_valid;
  logic                                move;
  logic                                early_loaded;
  logic [L-1:0]                        early_valid;
  logic [L-1:0][KEY_BITS-1:0]          early_key;
  logic [L-1:0][OFFSET_BITS-1:0]       early_offset;
  logic [ROWS-1:0][3:0]                early_macro;
  logic                                early_first;
  logic                                early_last;
  logic [7:0]                          early_entry;
  logic [ROW_BITS-1:0]                 early_header;

  logic [L-1:0][KEY_BITS-1:0]          select_key;
  logic [L-1:0][KEY_BITS-1:0]          stage_key;
  logic [L-1:0][OFFSET_BITS-1:0]       stage_offset;
  logic [ROWS-1:0][3:0]                stage_macro;
  logic                                stage_first;
  logic                                stage_last;
  logic [7:0]                          stage_entry;
  logic [ROW_BITS-1:0]                 stage_header;

  logic                                retry;
  logic                                retry_control;
  logic                                hand_over;
  logic [L-1:0]                        retry_valid;
  logic [L-1:0][KEY_BITS-1:0]          retry_key;
  logic [L-1:0][OFFSET_BITS-1:0]       retry_offset;
  logic [ROWS-1:0][3:0]                retry_macro;
  logic                                retry_first;
  logic                                retry_last;
  logic [7:0]                          retry_entry;
  logic [ROW_BITS-1:0]                 retry_header;

  logic                                current_loaded;
  logic [L-1:0]                        current_valid;
  logic [L-1:0][KEY_BITS-1:0]          current_key;
  logic [L-1:0][OFFSET_BITS-1:0]       current_offset;
  logic [ROWS-1:0][3:0]                current_macro;
  logic                                current_first;
  logic                                current_last;
  logic [7:0]                          current_entry;
  logic [ROW_BITS-1:0]                 current_header;

  logic [L-1:0][LANE_BITS-1:0]         lane_field;
  logic [ROWS-1:0]                     row_valid;
  logic [ROWS-1:0][ROW_BITS-1:0]       row_data;

  logic                                skid_valid;

  // pick per staging buffer
  // each buffer keeps its next positions in registers, found a cycle ahead from its remaining faulted lanes, so the
  // lane multiplexer needs neither the present buffer's header nor a priority search in the lookup cycle
  logic [1:0][POSITIONS-1:0] pick_source;
  logic [1:0][POSITIONS-1:0] picked;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_source[b] = buffer_loaded[b] ? position_faulted[b] : remaining[b];
      picked[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        pick_next[b][r] = lowest_set(pick_source[b] & ~picked[b]);
        picked[b] = picked[b] | pick_next[b][r];
      end
      remaining_next[b] = pick_source[b] & ~picked[b];
      final_next[b] = (ROWS == 1) ? at_most_one(pick_source[b]) : ~|remaining_next[b];
      advance[b] = buffer_loaded[b] | (take & present[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (advance[b]) begin
        pick[b] <= pick_next[b];
        remaining[b] <= remaining_next[b];
        final_pick[b] <= final_next[b];
      end
    end
  end

  // pick of the present buffer, one-hot over both buffers
  // hit is pick masked by present, held in its own registers so that the lane multiplexer starts from flops; its
  // next state is formed from registers alone, and take only enables it
  logic [1:0][ROWS-1:0][POSITIONS-1:0] hit;
  logic [1:0][ROWS-1:0][POSITIONS-1:0] hit_next;
  logic [1:0]                          hit_load;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hit_load[b] = (take & (present[b] | select_last)) | (buffer_loaded[b] & present[b]);
      for (int r = 0; r < ROWS; r++) begin
        if (present[b]) begin
          hit_next[b][r] = {POSITIONS{~select_last | buffer_loaded[b]}} & pick_next[b][r];
        end else begin
          hit_next[b][r] = buffer_loaded[b] ? pick_next[b][r] : pick[b][r];
        end
      end
    end
  end

  // the reset is folded into the data so that take stays an enable, which synthesis turns into a clock gate
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (hit_load[b] || reset) begin
        hit[b] <= reset ? '0 : hit_next[b];
      end
    end
  end

  // take, move and op_done come from registers alone. the key stage moves on whenever the lookup stage could fire,
  // and a lookup that then stalls goes to the retry registers, so that the stall never reaches the select stage or
  // the intake's ring
  assign select_last = |(present & final_pick);
  assign move = early_loaded & ~retry & (~stage_loaded | (waiter_ready & ~skid_valid));
  assign take = op_valid & (~early_loaded | move);
  assign op_done = take & select_last;
  assign hand_over = move & stage_loaded;

  // present buffer, one-hot, follows the intake's ring
  always_ff @(posedge clk) begin
    if (reset) begin
      present <= 2'b01;
      started <= 1'b0;
    end else begin
      if (op_done) begin
        present <= {present[0], present[1]};
      end
      if (op_done) begin
        started <= 1'b0;
      end else if (take) begin
        started <= 1'b1;
      end
    end
  end

  // lane fields with their slots
  always_comb begin
    for (int j = 0; j < L; j++) begin
      lane_field[j] = '0;
      if (current_valid[j]) begin
        lane_field[j] = {lookup_bank[j], lookup_slot[j], current_key[j][KEY_VPN_LSB +: VPN_BITS], current_offset[j]};
      end
    end
  end

  if (L == 1) begin : g_single_lane
    logic                 select_high;
    logic                 select_partner;
    logic                 early_high;
    logic                 early_partner;
    logic                 stage_high;
    logic                 stage_partner;
    logic                 retry_high;
    logic                 retry_partner;
    logic                 current_high;
    logic                 current_partner;
    logic [LANE_BITS-1:0] partial;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar k = 0; k < MACROS; k++) begin : g_macro
        assign position_faulted[b][2*k] = buffer_faulted[b][k];
        assign position_faulted[b][2*k+1] = buffer_faulted[b][k+MACROS];
      end
    end

    // lane mux, one-hot over both buffers
    always_comb begin
      select_valid = '0;
      select_address = '0;
      select_macro = '0;
      select_high = 1'b0;
      select_partner = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < POSITIONS; p++) begin
          select_valid[0] = select_valid[0] | hit[b][0][p];
          select_address[0] = select_address[0] | ({VA_BITS{hit[b][0][p]}} & buffer_lanes[b][position_lane(p) * VA_BITS +: VA_BITS]);
          select_macro[0] = select_macro[0] | ({4{hit[b][0][p]}} & 4'(p / 2));
          select_high = select_high | (hit[b][0][p] & (p % 2 == 1));
          select_partner = select_partner | (hit[b][0][p] & buffer_faulted[b][((p + 1) % 2) * MACROS + p / 2]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        early_high <= select_high;
        early_partner <= select_partner;
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        stage_high <= early_high;
        stage_partner <= early_partner;
      end
    end

    always_ff @(posedge clk) begin
      if (hand_over) begin
        retry_high <= stage_high;
        retry_partner <= stage_partner;
      end
    end

    assign current_high = retry ? retry_high : stage_high;
    assign current_partner = retry ? retry_partner : stage_partner;

    // a row holds two lanes but only one is looked up a cycle, so the low lane
    // waits here until the high lane completes the row. it is loaded at every
    // look at the low lane, fired or not, and the last look before the high
    // lane is the one that fired.
    always_ff @(posedge clk) begin
      if (current_loaded && !current_high) begin
        partial <= lane_field[0];
      end
    end

    always_comb begin
      row_valid[0] = current_valid[0] & (current_high | ~current_partner);
      row_data[0] = '0;
      if (current_high) begin
        row_data[0][ROW_HIGH_VA_LSB +: LANE_BITS] = lane_field[0];
        if (current_partner) begin
          row_data[0][ROW_LOW_VA_LSB +: LANE_BITS] = partial;
        end
      end else begin
        row_data[0][ROW_LOW_VA_LSB +: LANE_BITS] = lane_field[0];
      end
    end
  end else begin : g_macro_pairs
    logic [ROWS-1:0] select_row;
    logic [ROWS-1:0] early_row;
    logic [ROWS-1:0] stage_row;
    logic [ROWS-1:0] retry_row;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign position_faulted[b] = buffer_faulted[b][MACROS-1:0] | buffer_faulted[b][LANES-1:MACROS];
    end

    // lane mux, one-hot over both buffers
    always_comb begin
      select_valid = '0;
      select_address = '0;
      select_macro = '0;
      select_row = '0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int k = 0; k < MACROS; k++) begin
            select_valid[2*r] = select_valid[2*r] | (hit[b][r][k] & buffer_faulted[b][k]);
            select_valid[2*r+1] = select_valid[2*r+1] | (hit[b][r][k] & buffer_faulted[b][k+MACROS]);
            select_address[2*r] = select_address[2*r] | ({VA_BITS{hit[b][r][k]}} & buffer_lanes[b][k*VA_BITS +: VA_BITS]);
            select_address[2*r+1] = select_address[2*r+1] | ({VA_BITS{hit[b][r][k]}} & buffer_lanes[b][(k+MACROS)*VA_BITS +: VA_BITS]);
            select_macro[r] = select_macro[r] | ({4{hit[b][r][k]}} & 4'(k));
            select_row[r] = select_row[r] | hit[b][r][k];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        early_row <= select_row;
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        stage_row <= early_row;
      end
    end

    always_ff @(posedge clk) begin
      if (hand_over) begin
        retry_row <= stage_row;
      end
    end

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid[r] = retry ? retry_row[r] : stage_row[r];
        row_data[r] = '0;
        row_data[r][ROW_LOW_VA_LSB +: LANE_BITS] = lane_field[2*r];
        row_data[r][ROW_HIGH_VA_LSB +: LANE_BITS] = lane_field[2*r+1];
      end
    end
  end

  // key stage
  // the lanes wait here for a cycle, so that the page table can compare their key with every slot before they are
  // looked up
  always_ff @(posedge clk) begin
    if (reset) begin
      early_loaded <= 1'b0;
    end else if (take) begin
      early_loaded <= 1'b1;
    end else if (move) begin
      early_loaded <= 1'b0;
    end
  end

  always_comb begin
    for (int j = 0; j < L; j++) begin
      select_key[j][KEY_VPN_LSB +: VPN_BITS] = select_address[j][VA_BITS-1:OFFSET_BITS];
      select_key[j][KEY_VMID_LSB +: 8] = op_vmid;
      select_key[j][KEY_ACCESS_LSB +: 3] = op_access;
      select_key[j][KEY_PRIV_BIT] = op_priv;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      early_valid <= select_valid;
      early_key <= select_key;
      for (int j = 0; j < L; j++) begin
        early_offset[j] <= select_address[j][OFFSET_BITS-1:0];
      end
      early_macro <= select_macro;
      early_first <= ~started;
      early_last <= select_last;
      early_entry <= op_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !started) begin
      early_header[HDR_ACTIVE_LSB +: 32] <= op_active;
      early_header[HDR_FAULTED_LSB +: 32] <= op_active & op_faulted;
      early_header[HDR_TAG_LSB +: 16] <= op_tag;
      early_header[HDR_VMID_LSB +: 8] <= op_vmid;
      early_header[HDR_ACCESS_LSB +: 3] <= op_access;
      early_header[HDR_PRIV_BIT] <= op_priv;
      early_header[HDR_DESC_LSB +: 36] <= op_desc;
    end
  end

  // lookup stage
  // only the flops below and the write stage's valid bits see the stall. a stage lookup that stalls in the cycle of
  // a move is kept in the retry registers and looked up again from there, while the stage already holds the next
  // lanes. without a move the stage keeps its lanes.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_loaded <= 1'b0;
    end else if (move) begin
      stage_loaded <= 1'b1;
    end else if (lookup_fire && !retry) begin
      stage_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry <= 1'b0;
    end else begin
      retry <= ~lookup_fire & (retry | hand_over);
    end
  end

  // the valid and first bits to the page table follow their own copy of retry, which keeps the wide multiplexers
  // below off the stall path. the copy holds itself rather than retry, so synthesis keeps both.
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_control <= 1'b0;
    end else begin
      retry_control <= ~lookup_fire & (retry_control | hand_over);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stage_valid <= early_valid;
      stage_key <= early_key;
      stage_offset <= early_offset;
      stage_macro <= early_macro;
      stage_first <= early_first;
      stage_last <= early_last;
      stage_entry <= early_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (move && early_first) begin
      stage_header <= early_header;
    end
  end

  // retry registers
  always_ff @(posedge clk) begin
    if (hand_over) begin
      retry_valid <= stage_valid;
      retry_key <= stage_key;
      retry_offset <= stage_offset;
      retry_macro <= stage_macro;
      retry_first <= stage_first;
      retry_last <= stage_last;
      retry_entry <= stage_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over && stage_first) begin
      retry_header <= stage_header;
    end
  end

  // lanes looked up
  assign current_loaded = retry | stage_loaded;
  assign current_valid = retry_control ? retry_valid : (stage_loaded ? stage_valid : '0);
  assign current_key = retry ? retry_key : stage_key;
  assign current_offset = retry ? retry_offset : stage_offset;
  assign current_macro = retry ? retry_macro : stage_macro;
  assign current_first = retry_control ? retry_first : stage_first;
  assign current_last = retry ? retry_last : stage_last;
  assign current_entry = retry ? retry_entry : stage_entry;
  assign current_header = retry ? retry_header : stage_header;

  assign lookup_valid = current_valid;
  assign lookup_key = current_key;
  assign lookup_stage_key = stage_key;
  assign lookup_next_key = early_key;
  assign lookup_retry_key = retry_key;
  assign lookup_move = move;
  assign lookup_retry = retry;
  assign lookup_first = current_first;
  assign lookup_last = current_last;
  assign lookup_entry = current_entry;

  // the skid below holds a fired lookup while the write stage waits, so the fire sees only registers here and
  // never write_accept
  assign lookup_fire = current_loaded & ~lookup_stall & waiter_ready & ~skid_valid;

  // write stage and skid
  logic                          write_free;
  logic                          write_new;
  logic [ROWS-1:0]               skid_row_valid;
  logic [ROWS-1:0][3:0]          skid_row_macro;
  logic [ROWS-1:0][ROW_BITS-1:0] skid_row_data;
  logic                          skid_header_valid;
  logic [ROW_BITS-1:0]           skid_header_data;
  logic [7:0]                    skid_entry;
  logic                          skid_last;

  assign write_free = ~write_valid | write_accept;
  assign write_new = lookup_fire & ((|row_valid) | current_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_row_valid <= '0;
      write_header_valid <= 1'b0;
      write_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (write_free) begin
        write_valid <= skid_valid | write_new;
        write_row_valid <= skid_valid ? skid_row_valid : row_valid;
        write_header_valid <= skid_valid ? skid_header_valid : current_first;
        write_last <= skid_valid ? skid_last : current_last;
      end
      skid_valid <= skid_valid ? ~write_free : write_new & ~write_free;
    end
  end

  // data is loaded whenever its register can take it, fire or not, which keeps
  // the late fire off some 600 flops, and the valid bits qualify it
  always_ff @(posedge clk) begin
    if (!skid_valid && current_loaded) begin
      skid_row_valid <= row_valid;
      skid_row_macro <= current_macro;
      skid_row_data <= row_data;
      skid_header_valid <= current_first;
      skid_entry <= current_entry;
      skid_last <= current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && current_loaded && current_first) begin
      skid_header_data <= current_header;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free && (skid_valid || current_loaded)) begin
      write_row_macro <= skid_valid ? skid_row_macro : current_macro;
      write_row_data <= skid_valid ? skid_row_data : row_data;
      write_entry <= skid_valid ? skid_entry : current_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free && (skid_valid || (current_loaded && current_first))) begin
      write_header_data <= skid_valid ? skid_header_data : current_header;
    end
  end

  // overlap of the next write with the present one
  // the replay buffer registers this in a read cycle, when the present write moves to its skid and the next one is
  // loaded behind it, and then holds the next write for a cycle
  logic [ROWS-1:0]      next_row_valid;
  logic [ROWS-1:0][3:0] next_row_macro;
  logic                 next_header_valid;
  logic                 next_last;
  logic                 row_overlap;

  always_comb begin
    next_row_valid = skid_valid ? skid_row_valid : row_valid;
    next_row_macro = skid_valid ? skid_row_macro : current_macro;
    next_header_valid = skid_valid ? skid_header_valid : current_first;
    next_last = skid_valid ? skid_last : current_last;
    row_overlap = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      for (int q = 0; q < ROWS; q++) begin
        row_overlap = row_overlap | (next_row_valid[r] & write_row_valid[q] & (next_row_macro[r] == write_row_macro[q]));
      end
    end
  end

  assign write_overlap = write_valid & (row_overlap | (next_header_valid & write_header_valid) | (next_last & write_last));

  // checks
  a_fire_with_room: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_fire) || (!skid_valid));
  a_skid_behind_write: assert property (@(posedge clk) disable iff (reset_pending) !(skid_valid) || (write_valid));
  a_move_form: assert property (@(posedge clk) disable iff (reset_pending) !(move) || (early_loaded && !retry && (!stage_loaded || (waiter_ready && !skid_valid))));
  a_retry_copy: assert property (@(posedge clk) disable iff (reset_pending) retry_control == retry);
  a_retry_behind_stage: assert property (@(posedge clk) disable iff (reset_pending) !(retry) || (stage_loaded));
  a_retry_after_stall: assert property (@(posedge clk) disable iff (reset_pending) !(hand_over && !lookup_fire) || (lookup_stall));
  a_done_with_op: assert property (@(posedge clk) disable iff (reset_pending) !(op_done) || (op_valid));
  a_present_one_hot: assert property (@(posedge clk) disable iff (reset_pending) !(op_valid) || ($onehot(present)));
  a_load_not_taken: assert property (@(posedge clk) disable iff (reset_pending) !(|(buffer_loaded & present) && take));
  a_hit_present: assert property (@(posedge clk) disable iff (reset_pending) !(op_valid) || (hit[0] == (present[0] ? pick[0] : '0) && hit[1] == (present[1] ? pick[1] : '0)));
  a_pick_one_hot: assert property (@(posedge clk) disable iff (reset_pending) !(op_valid) || ($onehot0(present[0] ? pick[0][0] : pick[1][0])));

endmodule
