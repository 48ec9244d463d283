package pfs_pkg;

  // sizes
  localparam int LANES = 32;
  localparam int MACROS = 16;
  localparam int ENTRIES = 256;
  localparam int SLOTS = 32;
  localparam int VA_BITS = 48;
  localparam int VPN_BITS = 36;
  localparam int BEAT_BITS = 832;
  localparam int ROW_BITS = 128;
  localparam int HEADER_MACRO = 16;
  localparam int RETURN_BUS_BITS = 576;
  localparam int SCAN_CHAINS = 24;

  // beat fields
  localparam int BEAT_ACTIVE_LSB = 768;
  localparam int BEAT_FAULTED_LSB = 800;
  localparam int BEAT_TAG_LSB = 768;
  localparam int BEAT_VMID_LSB = 784;
  localparam int BEAT_ACCESS_LSB = 792;
  localparam int BEAT_PRIV_BIT = 795;
  localparam int BEAT_DESC_LSB = 796;

  // lane row: lane k in bits 53:0, lane k+16 in bits 107:54
  localparam int ROW_LOW_VA_LSB = 0;
  localparam int ROW_LOW_SLOT_LSB = 48;
  localparam int ROW_LOW_BANK_BIT = 53;
  localparam int ROW_HIGH_VA_LSB = 54;
  localparam int ROW_HIGH_SLOT_LSB = 102;
  localparam int ROW_HIGH_BANK_BIT = 107;

  // header row
  localparam int HDR_ACTIVE_LSB = 0;
  localparam int HDR_FAULTED_LSB = 32;
  localparam int HDR_TAG_LSB = 64;
  localparam int HDR_VMID_LSB = 80;
  localparam int HDR_ACCESS_LSB = 88;
  localparam int HDR_PRIV_BIT = 91;
  localparam int HDR_DESC_LSB = 92;

  // page key: vpn, vmid, access, privilege
  localparam int KEY_BITS = 48;
  localparam int KEY_VPN_LSB = 0;
  localparam int KEY_VMID_LSB = 36;
  localparam int KEY_ACCESS_LSB = 44;
  localparam int KEY_PRIV_BIT = 47;

  // response status
  localparam logic [2:0] STATUS_SUCCESS = 3'd0;
  localparam logic [2:0] STATUS_INVALID = 3'd1;
  localparam logic [2:0] STATUS_FAILURE = 3'd2;

  // lowest set bit of a 16-bit group, as {any, index}
  function automatic logic [4:0] lowest_in_group(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return {|bits, index};
  endfunction

  // lowest entry from the 16 group results, as {any, entry}
  function automatic logic [8:0] lowest_of_groups(input logic [15:0] group_any, input logic [15:0][3:0] group_low);
    logic [3:0] group;
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  // lowest set bit of 256 in 16 groups of 16, as {any, entry}
  function automatic logic [8:0] lowest_entry(input logic [ENTRIES-1:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    for (int g = 0; g < 16; g++) begin
      {group_any[g], group_low[g]} = lowest_in_group(bits[16*g +: 16]);
    end
    return lowest_of_groups(group_any, group_low);
  endfunction

  // one-hot slot to its number
  function automatic logic [4:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      index = index | ({5{onehot[s]}} & 5'(s));
    end
    return index;
  endfunction

endpackage
