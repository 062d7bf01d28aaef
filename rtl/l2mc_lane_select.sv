// ---------------------------------------------------------------------------
// l2mc_lane_select.sv : hit select and group-mask SRAM controls
// ---------------------------------------------------------------------------

module l2mc_lane_select (
  input  logic            clk,
  input  logic            lookup,
  input  logic [7:0]      ip_hit,
  input  logic [7:0][9:0] ip_index,
  input  logic [1:0]      mac_hit,
  input  logic [1:0][9:0] mac_index,
  input  logic [1:0]      mac_aliased,
  input  logic            corrected,
  input  logic            uncorrectable,
  input  logic [63:0]     router,
  input  logic [2:0]      flood,
  input  logic            clearing,
  input  logic [7:0]      clear_row,
  input  logic            slot,
  input  logic [3:0]      slot_target,
  input  logic [7:0]      slot_row,
  output logic [3:0]      mask_enable,
  output logic [3:0]      mask_write,
  output logic [7:0]      mask_row,
  output logic [1:0]      hit_class,
  output logic            aliased,
  output logic [1:0]      mask_macro,
  output logic [63:0]     base_mask,
  output logic            result_corrected,
  output logic            result_uncorrectable
);

  import l2mc_pkg::*;

  // ===========================================================================
  // Hit select
  // ===========================================================================

  logic       ip_any;
  logic       mac_any;
  logic [7:0] ip_first;
  logic [9:0] ip_selected;
  logic [9:0] mac_selected;
  logic [9:0] mask_index;
  logic       mask_lookup;

  assign ip_any  = (ip_hit != 8'd0);
  assign mac_any = (mac_hit != 2'd0);

  // lowest way and slot
  always_comb begin
    ip_selected = 10'd0;
    for (int slot_index = 0; slot_index < 8; slot_index++) begin
      ip_first[slot_index] = ip_hit[slot_index] && ((ip_hit & ((8'd1 << slot_index) - 8'd1)) == 8'd0);
      ip_selected          = ip_selected | (ip_index[slot_index] & {10{ip_first[slot_index]}});
    end
  end

  assign mac_selected = mac_hit[0] ? mac_index[0] : mac_index[1];
  assign mask_index   = ip_any ? ip_selected : mac_selected;
  assign mask_lookup  = lookup && (ip_any || mac_any);

  // ===========================================================================
  // Group-mask SRAM controls (captured at edge 8)
  // ===========================================================================

  logic       row_override;
  logic [7:0] override_row;
  logic [3:0] mask_slot;

  // Clear and slot rows come straight from registers, so the late hit
  // select passes one multiplexer only.
  assign row_override = clearing || slot;
  assign override_row = clearing ? clear_row : slot_row;
  assign mask_row     = row_override ? override_row : mask_index[7:0];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      mask_slot[macro]   = slot && (slot_target == TARGET_MASK0 + 4'(macro));
      mask_enable[macro] = clearing || mask_slot[macro] || (mask_lookup && (mask_index[9:8] == 2'(macro)));
      mask_write[macro]  = clearing || mask_slot[macro];
    end
  end

  // ===========================================================================
  // Result status (edge 8)
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (ip_any) begin
      hit_class <= CLASS_IP;
    end else if (mac_any) begin
      hit_class <= CLASS_MAC;
    end else begin
      hit_class <= CLASS_MISS;
    end

    aliased              <= !ip_any && (mac_hit[0] ? mac_aliased[0] : (mac_hit[1] && mac_aliased[1]));
    mask_macro           <= mask_index[9:8];
    result_corrected     <= corrected;
    result_uncorrectable <= uncorrectable;
  end

  // A hit takes the router ports here and its group mask at the merge.
  always_ff @(posedge clk) begin
    if (ip_any || mac_any || (flood == FLOOD_ROUTER)) begin
      base_mask <= router;
    end else if (flood == FLOOD_ALL) begin
      base_mask <= {PORTS{1'b1}};
    end else begin
      base_mask <= 64'd0;
    end
  end

endmodule
