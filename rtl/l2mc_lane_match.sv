// ---------------------------------------------------------------------------
// l2mc_lane_match.sv : table read, SEC-DED and key compare
// ---------------------------------------------------------------------------

module l2mc_lane_match (
  input  logic              clk,
  input  logic [11:0]       key_vlan,
  input  logic [27:0]       key_group,
  input  logic [3:0][127:0] ip_read,
  input  logic [1:0][63:0]  mac_read,
  input  logic [1:0][63:0]  vlan_read,
  output logic [4:0]        profile_index,
  output logic [7:0]        ip_hit,
  output logic [7:0][9:0]   ip_index,
  output logic [1:0]        mac_hit,
  output logic [1:0][9:0]   mac_index,
  output logic [1:0]        mac_aliased,
  output logic              corrected,
  output logic              uncorrectable,
  output logic [2:0]        flood
);

  import l2mc_pkg::*;

  localparam int IP_ENTRY_W  = IP_VALID_BIT + 1;
  localparam int MAC_ENTRY_W = MAC_VALID_BIT + 1;

  // ===========================================================================
  // Read data (edge 5)
  // ===========================================================================

  logic [3:0][127:0] ip_word;
  logic [1:0][63:0]  mac_word;
  logic [63:0]       vlan_word;
  logic [7:0]        vlan_byte;
  logic [11:0]       read_vlan;
  logic [27:0]       read_group;

  // The VLAN macro that the lookup did not enable returns no data, so the
  // byte is chosen here, before anything else reads it.
  assign vlan_word = key_vlan[11] ? vlan_read[1] : vlan_read[0];

  always_ff @(posedge clk) begin
    ip_word    <= ip_read;
    mac_word   <= mac_read;
    vlan_byte  <= vlan_word[{key_vlan[2:0], 3'd0} +: 8];
    read_vlan  <= key_vlan;
    read_group <= key_group;
  end

  // ===========================================================================
  // SEC-DED (edge 6)
  // ===========================================================================

  logic [7:0][IP_ENTRY_W-1:0]  ip_decoded;
  logic [7:0]                  ip_fixed;
  logic [7:0]                  ip_broken;
  logic [1:0][MAC_ENTRY_W-1:0] mac_decoded;
  logic [1:0]                  mac_fixed;
  logic [1:0]                  mac_broken;

  for (genvar slot = 0; slot < 8; slot++) begin : g_ip_decode
    l2mc_secded_decode #(
      .DATA_W (IP_ENTRY_W)
    ) u_decode (
      .word          (ip_word[slot / 2][64 * (slot % 2) +: 64]),
      .data          (ip_decoded[slot]),
      .corrected     (ip_fixed[slot]),
      .uncorrectable (ip_broken[slot])
    );
  end

  for (genvar way = 0; way < 2; way++) begin : g_mac_decode
    l2mc_secded_decode #(
      .DATA_W (MAC_ENTRY_W)
    ) u_decode (
      .word          (mac_word[way]),
      .data          (mac_decoded[way]),
      .corrected     (mac_fixed[way]),
      .uncorrectable (mac_broken[way])
    );
  end

  logic [7:0][IP_ENTRY_W-1:0]  ip_entry;
  logic [7:0]                  ip_error;
  logic [1:0][MAC_ENTRY_W-1:0] mac_entry;
  logic [1:0]                  mac_error;
  logic [7:0]                  ip_corrected;
  logic [1:0]                  mac_corrected;
  logic [7:0]                  entry_byte;
  logic [11:0]                 entry_vlan;
  logic [27:0]                 entry_group;

  always_ff @(posedge clk) begin
    ip_entry      <= ip_decoded;
    ip_error      <= ip_broken;
    mac_entry     <= mac_decoded;
    mac_error     <= mac_broken;
    ip_corrected  <= ip_fixed;
    mac_corrected <= mac_fixed;
    entry_byte    <= vlan_byte;
    entry_vlan    <= read_vlan;
    entry_group   <= read_group;
  end

  assign profile_index = entry_byte[VLAN_PROFILE_LSB +: PROFILE_INDEX_W];

  // ===========================================================================
  // Key compare (edge 7)
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      ip_hit[slot]   <= ip_entry[slot][IP_VALID_BIT]
                        && !ip_error[slot]
                        && (ip_entry[slot][IP_VLAN_LSB +: 12] == entry_vlan)
                        && (ip_entry[slot][IP_GROUP_LSB +: 28] == entry_group);
      ip_index[slot] <= ip_entry[slot][IP_INDEX_LSB +: MASK_INDEX_W];
    end

    for (int way = 0; way < 2; way++) begin
      mac_hit[way]     <= mac_entry[way][MAC_VALID_BIT]
                          && !mac_error[way]
                          && (mac_entry[way][MAC_VLAN_LSB +: 12] == entry_vlan)
                          && (mac_entry[way][MAC_ADDR_LSB +: 23] == entry_group[22:0]);
      mac_index[way]   <= mac_entry[way][MAC_INDEX_LSB +: MASK_INDEX_W];
      mac_aliased[way] <= (mac_entry[way][MAC_COUNT_LSB + 1 +: 5] != 5'd0);
    end

    corrected     <= (ip_corrected != 8'd0) || (mac_corrected != 2'd0);
    uncorrectable <= (ip_error != 8'd0) || (mac_error != 2'd0);
    flood         <= entry_byte[VLAN_FLOOD_LSB +: 3];
  end

endmodule
