module pfs_waiter_tracker
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_pending,

  input  logic [LOOKUP_LANES-1:0]      waiter_push_valid,
  input  logic [LOOKUP_LANES-1:0][4:0] waiter_push_slot,
  input  logic [LOOKUP_LANES-1:0]      waiter_push_whole,
  input  logic [7:0]                   waiter_push_entry,
  input  logic                         waiter_push_fire,
  output logic                         waiter_ready,

  input  logic                         waiter_read_valid,
  input  logic [4:0]                   waiter_read_slot,

  input  logic                         alloc_valid,
  input  logic [7:0]                   alloc_entry,
  output logic [ENTRIES-1:0]           count_zero
);

  localparam int L = LOOKUP_LANES;
  localparam int FILES = 6;
  localparam int FILE_BITS = 46;
  localparam int QUEUE_SIZE = 64 * (L - 1) / (L * L);
  localparam int DEPTH = (QUEUE_SIZE + L > 2) ? QUEUE_SIZE + L : 2;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int COUNT_BITS = 6;

  function automatic logic [INDEX_BITS-1:0] ring_add(logic [INDEX_BITS-1:0] index, logic [2:0] step);
    logic [INDEX_BITS+2:0] sum;
    sum = (INDEX_BITS+3)'(index) + (INDEX_BITS+3)'(step);
    if (sum >= (INDEX_BITS+3)'(DEPTH)) begin
      sum = sum - (INDEX_BITS+3)'(DEPTH);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  // entry to file and bit
  logic [2:0] push_file;
  logic [5:0] push_bit;

  always_comb begin
    push_file = '0;
    for (int f = 1; f < FILES; f++) begin
      if (waiter_push_entry >= 8'(f * FILE_BITS)) begin
        push_file = 3'(f);
      end
    end
    push_bit = 6'(waiter_push_entry - 8'(push_file) * 8'(FILE_BITS));
  end

  // incoming pushes
  // a lookup's pushes are registered whether or not it fires, and only their
  // valid bits see the fire, so that the queue works from flops alone
  logic [L-1:0]                      incoming_valid;
  logic [L-1:0][4:0]                 incoming_slot;
  logic [L-1:0]                      incoming_whole;
  logic [2:0]                        incoming_file;
  logic [5:0]                        incoming_bit;
  logic [ENTRIES-1:0]                incoming_entry;
  logic [2:0]                        incoming_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= '0;
    end else begin
      incoming_valid <= waiter_push_fire ? waiter_push_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    incoming_slot <= waiter_push_slot;
    incoming_whole <= waiter_push_whole;
    incoming_file <= push_file;
    incoming_bit <= push_bit;
    for (int e = 0; e < ENTRIES; e++) begin
      incoming_entry[e] <= waiter_push_entry == 8'(e);
    end
  end

  always_comb begin
    incoming_count = '0;
    for (int j = 0; j < L; j++) begin
      incoming_count = incoming_count + 3'(incoming_valid[j]);
    end
  end

  // write queue
  logic [DEPTH-1:0]                  place_valid;
  logic [DEPTH-1:0][4:0]             place_slot;
  logic [DEPTH-1:0]                  place_whole;
  logic [DEPTH-1:0][2:0]             place_file;
  logic [DEPTH-1:0][5:0]             place_bit;
  logic [INDEX_BITS-1:0]             head;
  logic [INDEX_BITS-1:0]             tail;
  logic [FILL_BITS-1:0]              fill;
  logic [FILL_BITS-1:0]              fill_next;
  logic [31:0]                       fill_bound;

  logic [L-1:0]                      incoming_hit;
  logic [L-1:0]                      enqueue;
  logic [L-1:0][INDEX_BITS-1:0]      push_place;
  logic [2:0]                        push_count;
  logic [DEPTH-1:0]                  search_hit;
  logic                              leave;
  logic                              head_hit;
  logic                              head_write;

  // search, stage 2
  // incoming pushes are searched as well, and a hit one is dropped before it
  // reaches the queue
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      search_hit[p] = waiter_read_valid & place_valid[p] & (place_slot[p] == waiter_read_slot);
    end
    for (int j = 0; j < L; j++) begin
      incoming_hit[j] = waiter_read_valid & incoming_valid[j] & (incoming_slot[j] == waiter_read_slot);
      enqueue[j] = incoming_valid[j] & ~incoming_hit[j];
    end
  end

  always_comb begin
    push_count = '0;
    for (int j = 0; j < L; j++) begin
      push_place[j] = ring_add(tail, push_count);
      push_count = push_count + 3'(enqueue[j]);
    end
  end

  // the oldest place leaves every cycle, and a search hit on it drops its write
  // so that no row is read and written in one cycle
  assign leave = fill != '0;
  assign head_hit = search_hit[head];
  assign head_write = leave & place_valid[head] & ~head_hit;
  assign fill_next = fill - FILL_BITS'(leave) + FILL_BITS'(push_count);

  // ready assumes that this cycle's lookup fires with L pushes, which keeps the
  // key compare and the fire off this flop, and at L = 1 it is never low
  assign fill_bound = 32'(fill_next) - 32'(fill_next != '0) + 32'(L);

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= '0;
      head <= '0;
      tail <= '0;
      fill <= '0;
      waiter_ready <= 1'b1;
    end else begin
      for (int p = 0; p < DEPTH; p++) begin
        if (search_hit[p] || (leave && head == INDEX_BITS'(p))) begin
          place_valid[p] <= 1'b0;
        end
      end
      for (int j = 0; j < L; j++) begin
        if (enqueue[j]) begin
          place_valid[push_place[j]] <= 1'b1;
        end
      end
      head <= ring_add(head, 3'(leave));
      tail <= ring_add(tail, push_count);
      fill <= fill_next;
      waiter_ready <= fill_bound - 32'(fill_bound != '0) <= 32'(DEPTH - L);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < L; j++) begin
      if (enqueue[j]) begin
        place_slot[push_place[j]] <= incoming_slot[j];
        place_whole[push_place[j]] <= incoming_whole[j];
        place_file[push_place[j]] <= incoming_file;
        place_bit[push_place[j]] <= incoming_bit;
      end
    end
  end

  // register files
  logic [FILES-1:0]                 file_write;
  logic [FILES-1:0][FILE_BITS-1:0]  file_write_data;
  logic [FILES-1:0][FILE_BITS-1:0]  file_write_mask;
  logic [FILES-1:0][FILE_BITS-1:0]  file_read_data;
  logic [FILE_BITS-1:0]             head_bit_select;

  assign head_bit_select = FILE_BITS'(1) << place_bit[head];

  // a whole write clears the row in every file, which removes the waiters of
  // the slot's earlier use
  always_comb begin
    for (int f = 0; f < FILES; f++) begin
      file_write[f] = head_write & (place_whole[head] | (place_file[head] == 3'(f)));
      file_write_data[f] = (place_file[head] == 3'(f)) ? head_bit_select : '0;
      file_write_mask[f] = place_whole[head] ? '1 : head_bit_select;
    end
  end

  for (genvar i = 0; i < FILES; i++) begin : g_file
    pfs_regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (waiter_read_valid),
      .read_address  (waiter_read_slot),
      .read_data     (file_read_data[i]),
      .write_enable  (file_write[i]),
      .write_address (place_slot[head]),
      .write_data    (file_write_data[i]),
      .write_mask    (file_write_mask[i])
    );
  end

  // stage 3 registers
  // a hit place other than the head keeps its fields into stage 3, because
  // pushes only fill free places and the leaving head, so only the head is copied
  logic                   row_pending;
  logic                   row_ignore;
  logic [DEPTH-1:0]       queue_hit;
  logic                   head_hit_held;
  logic [2:0]             head_file_held;
  logic [5:0]             head_bit_held;
  logic                   incoming_hit_held;
  logic [2:0]             incoming_file_held;
  logic [5:0]             incoming_bit_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending <= 1'b0;
    end else begin
      row_pending <= waiter_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_ignore <= |(search_hit & place_whole) | |(incoming_hit & incoming_whole);
    for (int p = 0; p < DEPTH; p++) begin
      queue_hit[p] <= search_hit[p] & (head != INDEX_BITS'(p));
    end
    head_hit_held <= head_hit;
    head_file_held <= place_file[head];
    head_bit_held <= place_bit[head];
    incoming_hit_held <= |incoming_hit;
    incoming_file_held <= incoming_file;
    incoming_bit_held <= incoming_bit;
  end

  // decrements, stage 3
  function automatic logic [FILES-1:0][FILE_BITS-1:0] entry_select(logic hit, logic [2:0] file, logic [5:0] bit_index);
    logic [FILES-1:0][FILE_BITS-1:0] select;
    for (int f = 0; f < FILES; f++) begin
      select[f] = (hit && file == 3'(f)) ? FILE_BITS'(1) << bit_index : '0;
    end
    return select;
  endfunction

  logic [FILES-1:0][FILE_BITS-1:0] search_mark;
  logic [ENTRIES-1:0]              decrement;

  always_comb begin
    search_mark = entry_select(head_hit_held, head_file_held, head_bit_held);
    search_mark = search_mark | entry_select(incoming_hit_held, incoming_file_held, incoming_bit_held);
    for (int p = 0; p < DEPTH; p++) begin
      search_mark = search_mark | entry_select(queue_hit[p], place_file[p], place_bit[p]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      decrement[e] = row_pending & ((~row_ignore & file_read_data[e/FILE_BITS][e%FILE_BITS]) | search_mark[e/FILE_BITS][e%FILE_BITS]);
    end
  end

  // open-page counters
  logic [ENTRIES-1:0][COUNT_BITS-1:0]  open_pages;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_pages <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && alloc_entry == 8'(e)) begin
          open_pages[e] <= '0;
        end else if (incoming_entry[e]) begin
          open_pages[e] <= open_pages[e] + COUNT_BITS'(incoming_count) - COUNT_BITS'(decrement[e]);
        end else if (decrement[e]) begin
          open_pages[e] <= open_pages[e] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count_zero[e] = open_pages[e] == '0;
    end
  end

  // checks
  a_no_overflow: assert property (@(posedge clk) disable iff (reset_pending) 32'(fill) - 32'(leave) + 32'(push_count) <= DEPTH);
  a_push_ready: assert property (@(posedge clk) disable iff (reset_pending) !(waiter_push_fire && |waiter_push_valid) || (waiter_ready));
  a_row_read_or_write: assert property (@(posedge clk) disable iff (reset_pending) !(waiter_read_valid && head_write && place_slot[head] == waiter_read_slot));
  a_alloc_idle_entry: assert property (@(posedge clk) disable iff (reset_pending) !(alloc_valid && incoming_count != '0) || (!incoming_entry[alloc_entry]));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    a_no_underflow: assert property (@(posedge clk) disable iff (reset_pending) !(decrement[e]) || (open_pages[e] != '0 || (incoming_entry[e] && incoming_count != '0)));
    a_no_wrap: assert property (@(posedge clk) disable iff (reset_pending) open_pages[e] <= COUNT_BITS'(SLOTS));
  end

endmodule
