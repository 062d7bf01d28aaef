// ---------------------------------------------------------------------------
// l2mc_pkg.sv : widths, field positions and codes
// ---------------------------------------------------------------------------

package l2mc_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int NUM_LANES        = 4;
  localparam int PROFILES         = 24;
  localparam int PROFILE_INDEX_W  = 5;
  localparam int MASK_INDEX_W     = 10;
  localparam int PORTS            = 64;
  localparam int ROW_W            = 8;
  localparam int SLOT_GAP         = 125;
  localparam int LANE_CHAINS      = 2;
  localparam int UPDATE_CHAINS    = 2;
  localparam int SCAN_CHAINS      = NUM_LANES * LANE_CHAINS + UPDATE_CHAINS + 2;

  // ===========================================================================
  // Request and result words
  // ===========================================================================

  localparam int TAG_W            = 16;
  localparam int REQ_W            = 66;
  localparam int RES_W            = 84;

  // request fields
  localparam int REQ_DST_LSB      = 0;
  localparam int REQ_VLAN_LSB     = 32;
  localparam int REQ_SRC_LSB      = 44;
  localparam int REQ_TAG_LSB      = 50;

  // result fields
  localparam int RES_MASK_LSB     = 0;
  localparam int RES_CLASS_LSB    = 64;
  localparam int RES_ALIASED_BIT  = 66;
  localparam int RES_ECC_BIT      = 67;
  localparam int RES_TAG_LSB      = 68;

  // hit classes
  localparam logic [1:0] CLASS_IP    = 2'd0;
  localparam logic [1:0] CLASS_MAC   = 2'd1;
  localparam logic [1:0] CLASS_MISS  = 2'd2;

  // flood modes
  localparam logic [2:0] FLOOD_DROP   = 3'd0;
  localparam logic [2:0] FLOOD_ROUTER = 3'd1;
  localparam logic [2:0] FLOOD_ALL    = 3'd2;

  // ===========================================================================
  // Table entries (data bits before SEC-DED)
  // ===========================================================================

  localparam int ECC_DATA_W       = 57;

  // IP entry
  localparam int IP_GROUP_LSB     = 0;
  localparam int IP_VLAN_LSB      = 28;
  localparam int IP_INDEX_LSB     = 40;
  localparam int IP_VALID_BIT     = 50;

  // MAC entry
  localparam int MAC_ADDR_LSB     = 0;
  localparam int MAC_VLAN_LSB     = 23;
  localparam int MAC_INDEX_LSB    = 35;
  localparam int MAC_COUNT_LSB    = 45;
  localparam int MAC_VALID_BIT    = 51;

  // alias record, two to a row (way 0 in bits 15:0)
  localparam int ALIAS_COUNT_LSB  = 0;
  localparam int ALIAS_INDEX_LSB  = 6;

  // VLAN byte
  localparam int VLAN_FLOOD_LSB   = 0;
  localparam int VLAN_PROFILE_LSB = 3;

  // ===========================================================================
  // Update broadcast targets
  // ===========================================================================

  localparam logic [3:0] TARGET_IP0      = 4'd0;
  localparam logic [3:0] TARGET_MAC0     = 4'd4;
  localparam logic [3:0] TARGET_VLAN0    = 4'd6;
  localparam logic [3:0] TARGET_MASK0    = 4'd8;
  localparam logic [3:0] TARGET_PROFILE  = 4'd12;

  // ===========================================================================
  // Commands and results
  // ===========================================================================

  localparam logic [3:0] OP_IP_INSERT    = 4'd1;
  localparam logic [3:0] OP_IP_DELETE    = 4'd2;
  localparam logic [3:0] OP_MAC_WRITE    = 4'd3;
  localparam logic [3:0] OP_VLAN_WRITE   = 4'd4;
  localparam logic [3:0] OP_MASK_WRITE   = 4'd5;
  localparam logic [3:0] OP_PROFILE_WRITE = 4'd6;

  localparam logic [3:0] RESULT_NONE     = 4'd0;
  localparam logic [3:0] RESULT_ADDED    = 4'd1;
  localparam logic [3:0] RESULT_UPDATED  = 4'd2;
  localparam logic [3:0] RESULT_DELETED  = 4'd3;
  localparam logic [3:0] RESULT_WRITTEN  = 4'd4;
  localparam logic [3:0] RESULT_FULL     = 4'd8;
  localparam logic [3:0] RESULT_ABSENT   = 4'd9;
  localparam logic [3:0] RESULT_ABORTED  = 4'd10;
  localparam logic [3:0] RESULT_INVALID  = 4'd11;

  // ===========================================================================
  // SEC-DED (64,57)
  // ===========================================================================

  function automatic logic [63:0] ecc_encode(input logic [ECC_DATA_W-1:0] data);
    logic [63:0] word;
    word = {7'd0, data};
    for (int j = 0; j < 6; j++) begin
      word[ECC_DATA_W + j] = ^(word & {7'd0, l2mc_tables_pkg::WORD_MASK[j][ECC_DATA_W-1:0]});
    end
    word[63] = ^word[62:0];
    return word;
  endfunction

  // ===========================================================================
  // Bucket hashes
  // ===========================================================================

  function automatic logic [ROW_W-1:0] ip_bucket(input int way, input logic [39:0] key);
    logic [ROW_W-1:0] row;
    for (int bit_index = 0; bit_index < ROW_W; bit_index++) begin
      row[bit_index] = ^(key & l2mc_tables_pkg::IP_HASH[way][bit_index]);
    end
    return row;
  endfunction

  function automatic logic [ROW_W-1:0] mac_bucket(input int way, input logic [34:0] key);
    logic [ROW_W-1:0] row;
    for (int bit_index = 0; bit_index < ROW_W; bit_index++) begin
      row[bit_index] = ^(key & l2mc_tables_pkg::MAC_HASH[way][bit_index]);
    end
    return row;
  endfunction

endpackage
