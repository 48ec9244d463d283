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

  // lane row: lane k in bits 52:0, lane k+16 in bits 105:53
  localparam int ROW_LOW_VA_LSB = 0;
  localparam int ROW_LOW_SLOT_LSB = 48;
  localparam int ROW_HIGH_VA_LSB = 53;
  localparam int ROW_HIGH_SLOT_LSB = 101;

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

endpackage
