// ---------------------------------------------------------------------------
// l2mc_lane_merge.sv : group mask read, merge and lookup events
// ---------------------------------------------------------------------------

module l2mc_lane_merge (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       lookup,
  input  logic [1:0]                 hit_class,
  input  logic                       aliased,
  input  logic [1:0]                 mask_macro,
  input  logic [63:0]                base_mask,
  input  logic                       corrected,
  input  logic                       uncorrectable,
  input  logic [5:0]                 source,
  input  logic [15:0]                tag,
  input  logic [3:0][63:0]           mask_read,
  output logic                       result_valid,
  output logic [l2mc_pkg::RES_W-1:0] result,
  output logic                       evt_lookup,
  output logic                       evt_ip_hit,
  output logic                       evt_mac_hit,
  output logic                       evt_corrected,
  output logic                       evt_ecc_error
);

  import l2mc_pkg::*;

  // ===========================================================================
  // Group mask read (edge 9)
  // ===========================================================================

  logic        merge_valid;
  logic [63:0] group_mask;
  logic        use_group;
  logic [63:0] merge_base;
  logic [1:0]  merge_class;
  logic        merge_aliased;
  logic        merge_corrected;
  logic        merge_error;
  logic [5:0]  merge_source;
  logic [15:0] merge_tag;

  always_ff @(posedge clk) begin
    merge_valid <= !reset && lookup;
  end

  always_ff @(posedge clk) begin
    group_mask      <= mask_read[mask_macro];
    use_group       <= (hit_class != CLASS_MISS);
    merge_base      <= base_mask;
    merge_class     <= hit_class;
    merge_aliased   <= aliased;
    merge_corrected <= corrected;
    merge_error     <= uncorrectable;
    merge_source    <= source;
    merge_tag       <= tag;
  end

  // ===========================================================================
  // Merge (edge 10)
  // ===========================================================================

  logic [63:0] port_mask;
  logic [63:0] source_port;

  // Keep this stage shallow: the aliased bit is registered on its own so
  // that a later change can gate the group mask with it.
  assign port_mask   = (group_mask & {PORTS{use_group}}) | merge_base;
  assign source_port = 64'd1 << merge_source;

  assign result_valid                 = merge_valid;
  assign result[RES_MASK_LSB +: PORTS] = port_mask & ~source_port;
  assign result[RES_CLASS_LSB +: 2]    = merge_class;
  assign result[RES_ALIASED_BIT]       = merge_aliased;
  assign result[RES_ECC_BIT]           = merge_error;
  assign result[RES_TAG_LSB +: TAG_W]  = merge_tag;

  // ===========================================================================
  // Events
  // ===========================================================================

  always_ff @(posedge clk) begin
    evt_lookup    <= !reset && merge_valid;
    evt_ip_hit    <= !reset && merge_valid && (merge_class == CLASS_IP);
    evt_mac_hit   <= !reset && merge_valid && (merge_class == CLASS_MAC);
    evt_corrected <= !reset && merge_valid && merge_corrected;
    evt_ecc_error <= !reset && merge_valid && merge_error;
  end

endmodule
