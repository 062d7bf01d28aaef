// ---------------------------------------------------------------------------
// l2mc_lane_address.sv : bucket hashes and table SRAM controls
// ---------------------------------------------------------------------------

module l2mc_lane_address (
  input  logic            clk,
  input  logic            reset,
  input  logic            clearing,
  input  logic [7:0]      clear_row,
  input  logic            lookup,
  input  logic [11:0]     vlan,
  input  logic [27:0]     group,
  input  logic            slot,
  input  logic [3:0]      slot_target,
  input  logic [7:0]      slot_row,
  output logic [3:0]      ip_enable,
  output logic [3:0]      ip_write,
  output logic [3:0][7:0] ip_row,
  output logic [1:0]      mac_enable,
  output logic [1:0]      mac_write,
  output logic [1:0][7:0] mac_row,
  output logic [1:0]      vlan_enable,
  output logic [1:0]      vlan_write,
  output logic [7:0]      vlan_row
);

  import l2mc_pkg::*;

  logic [39:0] ip_key;
  logic [34:0] mac_key;
  logic [3:0]  ip_slot;
  logic [1:0]  mac_slot;
  logic [1:0]  vlan_slot;
  logic [1:0]  vlan_lookup;

  assign ip_key  = {vlan, group};
  assign mac_key = {vlan, group[22:0]};

  // slot targets
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      ip_slot[way] = slot && (slot_target == TARGET_IP0 + 4'(way));
    end
    for (int way = 0; way < 2; way++) begin
      mac_slot[way]    = slot && (slot_target == TARGET_MAC0 + 4'(way));
      vlan_slot[way]   = slot && (slot_target == TARGET_VLAN0 + 4'(way));
      vlan_lookup[way] = lookup && (vlan[11] == 1'(way));
    end
  end

  // ===========================================================================
  // Enables
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      ip_enable[way] <= !reset && (clearing || lookup || ip_slot[way]);
      ip_write[way]  <= !reset && (clearing || ip_slot[way]);
    end
    for (int way = 0; way < 2; way++) begin
      mac_enable[way]  <= !reset && (clearing || lookup || mac_slot[way]);
      mac_write[way]   <= !reset && (clearing || mac_slot[way]);
      vlan_enable[way] <= !reset && (clearing || vlan_lookup[way] || vlan_slot[way]);
      vlan_write[way]  <= !reset && (clearing || vlan_slot[way]);
    end
  end

  // ===========================================================================
  // Rows
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (clearing) begin
        ip_row[way] <= clear_row;
      end else if (slot) begin
        ip_row[way] <= slot_row;
      end else begin
        ip_row[way] <= ip_bucket(way, ip_key);
      end
    end

    for (int way = 0; way < 2; way++) begin
      if (clearing) begin
        mac_row[way] <= clear_row;
      end else if (slot) begin
        mac_row[way] <= slot_row;
      end else begin
        mac_row[way] <= mac_bucket(way, mac_key);
      end
    end

    if (clearing) begin
      vlan_row <= clear_row;
    end else if (slot) begin
      vlan_row <= slot_row;
    end else begin
      vlan_row <= vlan[10:3];
    end
  end

endmodule
