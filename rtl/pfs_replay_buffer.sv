module pfs_replay_buffer
  import pfs_pkg::*;
#(
  parameter int LOOKUP_LANES = 2,
  localparam int ROWS = (LOOKUP_LANES >= 2) ? LOOKUP_LANES / 2 : 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          reset_pending,

  input  logic                          write_valid,
  input  logic [ROWS-1:0]               write_row_valid,
  input  logic [ROWS-1:0][3:0]          write_row_macro,
  input  logic [ROWS-1:0][ROW_BITS-1:0] write_row_data,
  input  logic                          write_header_valid,
  input  logic [ROW_BITS-1:0]           write_header_data,
  input  logic [7:0]                    write_entry,
  input  logic                          write_last,
  input  logic                          write_overlap,
  output logic                          write_accept,
  output logic                          written_valid,
  output logic [7:0]                    written_entry,

  input  logic                          read_valid,
  input  logic [7:0]                    read_entry,
  output logic [MACROS:0][ROW_BITS-1:0] read_data
);

  // write stage by memory
  logic [MACROS:0]               stage_hit;
  logic [MACROS:0][ROW_BITS-1:0] stage_data;

  always_comb begin
    stage_hit = '0;
    stage_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < MACROS; k++) begin
        if (write_valid && write_row_valid[r] && write_row_macro[r] == 4'(k)) begin
          stage_hit[k] = 1'b1;
          stage_data[k] = stage_data[k] | write_row_data[r];
        end
      end
    end
    stage_hit[HEADER_MACRO] = write_valid & write_header_valid;
    stage_data[HEADER_MACRO] = write_header_data;
  end

  // skid
  logic [MACROS:0]               skid_hit;
  logic [ROWS-1:0]               skid_row_valid;
  logic [ROWS-1:0][3:0]          skid_row_macro;
  logic [ROWS-1:0][ROW_BITS-1:0] skid_row_data;
  logic [ROW_BITS-1:0]           skid_header_data;
  logic [7:0]                    skid_entry;
  logic                          skid_last;
  logic [MACROS:0][ROW_BITS-1:0] skid_data;
  logic                          skid_load;

  // no read follows a read, so a skid row always reaches its memory in the next cycle and the skid is simply
  // reloaded or cleared every cycle
  assign skid_load = read_valid & write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_hit <= '0;
      skid_row_valid <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_hit <= skid_load ? stage_hit : '0;
      skid_row_valid <= skid_load ? write_row_valid : '0;
      skid_last <= skid_load & write_last;
    end
  end

  // the data is used only in the cycle after a read takes it, so it follows every valid write stage and keeps the
  // late read_valid off its enables
  always_ff @(posedge clk) begin
    if (write_valid) begin
      skid_entry <= write_entry;
      skid_row_macro <= write_row_macro;
      skid_row_data <= write_row_data;
      skid_header_data <= write_header_data;
    end
  end

  always_comb begin
    skid_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < MACROS; k++) begin
        if (skid_row_valid[r] && skid_row_macro[r] == 4'(k)) begin
          skid_data[k] = skid_data[k] | skid_row_data[r];
        end
      end
    end
    skid_data[HEADER_MACRO] = skid_header_data;
  end

  // write acceptance
  // the skid is loaded only in a read cycle, which always accepts, so the write after it is the one that the
  // extractor offers next. its overlap with the skid, by memory or by a second last row, is registered here, so that
  // no compare over the memory row reaches the memory enables or the extractor in the same cycle. a last write waits
  // for another last row because written_valid reports one operation a cycle.
  logic conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      conflict <= 1'b0;
    end else begin
      conflict <= skid_load & write_overlap;
    end
  end

  assign write_accept = ~conflict;

  // memory ports
  logic [MACROS:0] direct_hit;

  assign direct_hit = (write_accept && !read_valid) ? stage_hit : '0;

  for (genvar k = 0; k <= MACROS; k++) begin : g_macro
    logic                chip_enable;
    logic [7:0]          address;
    logic [ROW_BITS-1:0] write_data;

    assign chip_enable = read_valid | skid_hit[k] | direct_hit[k];
    assign address = read_valid ? read_entry : (skid_hit[k] ? skid_entry : write_entry);
    assign write_data = skid_hit[k] ? skid_data[k] : stage_data[k];

    pfs_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (~read_valid),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[k])
    );
  end

  // last write landed
  logic direct_last;

  assign direct_last = write_valid & write_accept & write_last & ~read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= direct_last | skid_last;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_last || skid_last) begin
      written_entry <= skid_last ? skid_entry : write_entry;
    end
  end

  // invariants
  a_skid_empty_at_read: assert property (@(posedge clk) disable iff (reset_pending)
    !read_valid || (skid_hit == '0 && !skid_last));

  a_one_written: assert property (@(posedge clk) disable iff (reset_pending)
    !(direct_last && skid_last));

  a_conflict_exact: assert property (@(posedge clk) disable iff (reset_pending)
    !write_valid || (conflict == (|(stage_hit & skid_hit) || (skid_last && write_last))));

  a_conflict_after_read: assert property (@(posedge clk) disable iff (reset_pending)
    !conflict || !read_valid);

endmodule
