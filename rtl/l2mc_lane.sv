// ---------------------------------------------------------------------------
// l2mc_lane.sv : lookup lane with its tables and result queue
// ---------------------------------------------------------------------------

module l2mc_lane #(
  parameter int NUM_PROFILES = l2mc_pkg::PROFILES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             req_valid,
  input  logic [l2mc_pkg::REQ_W-1:0]       req_data,
  output logic                             req_ready,
  output logic                             req_cleared,
  output logic                             res_valid,
  output logic [l2mc_pkg::RES_W-1:0]       res_data,
  input  logic                             res_credit,
  input  logic                             upd_valid,
  input  logic [3:0]                       upd_target,
  input  logic [7:0]                       upd_row,
  input  logic [127:0]                     upd_data,
  output logic                             evt_lookup,
  output logic                             evt_ip_hit,
  output logic                             evt_mac_hit,
  output logic                             evt_corrected,
  output logic                             evt_ecc_error,
  input  logic                             scan_en,
  input  logic [l2mc_pkg::LANE_CHAINS-1:0] scan_in,
  output logic [l2mc_pkg::LANE_CHAINS-1:0] scan_out
);

  import l2mc_pkg::*;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ===========================================================================
  // Port registers (edge 2)
  // ===========================================================================

  logic        reset;
  logic        request_offered;
  logic        ready_previous;
  logic [27:0] request_group;
  logic [11:0] request_vlan;
  logic [5:0]  request_source;
  logic [15:0] request_tag;
  logic        credit_returned;
  logic        slot_arrived;
  logic        request_taken;

  // The request word is captured in every cycle and marked valid only where
  // the transfer took place, so every input pin ends at a flop.
  always_ff @(posedge clk) begin
    reset           <= !rst_n;
    request_offered <= req_valid;
    request_group   <= req_data[REQ_DST_LSB +: 28];
    request_vlan    <= req_data[REQ_VLAN_LSB +: 12];
    request_source  <= req_data[REQ_SRC_LSB +: 6];
    request_tag     <= req_data[REQ_TAG_LSB +: TAG_W];
    credit_returned <= res_credit;
    slot_arrived    <= upd_valid;
  end

  always_ff @(posedge clk) begin
    ready_previous <= !reset && req_ready;
  end

  assign request_taken = request_offered && ready_previous;

  // ===========================================================================
  // Write slot
  // ===========================================================================

  logic         slot_clock;
  logic [3:0]   slot_target;
  logic [7:0]   slot_row;
  logic [127:0] slot_data;
  logic         slot_bubble;

  // Slots are at least 125 cycles apart, so the hold register serves the
  // slot from its arrival to the group-mask write without a copy. It is
  // reset to 0 because the table clear writes its data. It loads one edge
  // after the pulse, from the registered pulse, because the gate's enable
  // needs its setup ahead of an early gate clock; the update partition holds
  // upd_target, upd_row and upd_data until its next slot.
  l2mc_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_arrived || reset),
    .scan_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (reset) begin
      slot_target <= 4'd0;
      slot_row    <= 8'd0;
      slot_data   <= 128'd0;
    end else begin
      slot_target <= upd_target;
      slot_row    <= upd_row;
      slot_data   <= upd_data;
    end
  end

  always_ff @(posedge clk) begin
    slot_bubble <= !reset && slot_arrived;
  end

  // ===========================================================================
  // Table clear
  // ===========================================================================

  logic       clear_pending;
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_write;
  logic [7:0] clear_write_row;
  logic       cleared;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clearing      <= 1'b0;
      clear_row     <= 8'd0;
    end else begin
      clear_pending <= 1'b0;
      clearing      <= clear_pending || (clearing && (clear_row != 8'd255));
      clear_row     <= clear_row + 8'(clearing);
    end
  end

  // Copies one stage later, in step with the table SRAM controls.
  always_ff @(posedge clk) begin
    clear_write     <= !reset && clearing;
    clear_write_row <= clear_row;
    cleared         <= !reset && (cleared || (clear_write && (clear_write_row == 8'd255)));
  end

  assign req_cleared = cleared;

  // ===========================================================================
  // Request credits
  // ===========================================================================

  logic [4:0] request_credits;
  logic [4:0] credits_next;

  // A high ready is counted as a take, because the take is seen only one
  // edge later.
  assign credits_next = request_credits - 5'(request_taken) + 5'(res_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= 5'd16;
      req_ready       <= 1'b0;
    end else begin
      request_credits <= credits_next;
      req_ready       <= cleared && !slot_arrived && (credits_next > 5'(req_ready));
    end
  end

  // ===========================================================================
  // Pipeline valid, token and request fields
  // ===========================================================================

  logic [8:3]        stage_valid;
  logic [7:2]        stage_token;
  logic [8:3][5:0]   stage_source;
  logic [8:3][15:0]  stage_tag;
  logic [4:3][11:0]  stage_vlan;
  logic [4:3][27:0]  stage_group;

  always_ff @(posedge clk) begin
    stage_valid[3] <= !reset && request_taken;
    stage_token[2] <= !reset && slot_bubble;
    for (int stage = 4; stage <= 8; stage++) begin
      stage_valid[stage] <= !reset && stage_valid[stage - 1];
    end
    for (int stage = 3; stage <= 7; stage++) begin
      stage_token[stage] <= !reset && stage_token[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    stage_source[3] <= request_source;
    stage_tag[3]    <= request_tag;
    stage_vlan[3]   <= request_vlan;
    stage_group[3]  <= request_group;
    stage_vlan[4]   <= stage_vlan[3];
    stage_group[4]  <= stage_group[3];
    for (int stage = 4; stage <= 8; stage++) begin
      stage_source[stage] <= stage_source[stage - 1];
      stage_tag[stage]    <= stage_tag[stage - 1];
    end
  end

  // ===========================================================================
  // Table SRAM controls (edge 3)
  // ===========================================================================

  logic [3:0]      ip_enable;
  logic [3:0]      ip_write;
  logic [3:0][7:0] ip_row;
  logic [1:0]      mac_enable;
  logic [1:0]      mac_write;
  logic [1:0][7:0] mac_row;
  logic [1:0]      vlan_enable;
  logic [1:0]      vlan_write;
  logic [7:0]      vlan_row;

  l2mc_lane_address u_address (
    .clk         (clk),
    .reset       (reset),
    .clearing    (clearing),
    .clear_row   (clear_row),
    .lookup      (request_taken),
    .vlan        (request_vlan),
    .group       (request_group),
    .slot        (stage_token[2]),
    .slot_target (slot_target),
    .slot_row    (slot_row),
    .ip_enable   (ip_enable),
    .ip_write    (ip_write),
    .ip_row      (ip_row),
    .mac_enable  (mac_enable),
    .mac_write   (mac_write),
    .mac_row     (mac_row),
    .vlan_enable (vlan_enable),
    .vlan_write  (vlan_write),
    .vlan_row    (vlan_row)
  );

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  logic [3:0][127:0] ip_read;
  logic [1:0][63:0]  mac_read;
  logic [1:0][63:0]  vlan_read;
  logic [3:0][63:0]  mask_read;
  logic [3:0]        mask_enable;
  logic [3:0]        mask_write;
  logic [7:0]        mask_row;

  l2mc_sram #(.WIDTH(128)) u_ip0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ip_enable[0]),
    .we      (ip_write[0]),
    .addr    (ip_row[0]),
    .wdata   (slot_data),
    .rdata   (ip_read[0])
  );

  l2mc_sram #(.WIDTH(128)) u_ip1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ip_enable[1]),
    .we      (ip_write[1]),
    .addr    (ip_row[1]),
    .wdata   (slot_data),
    .rdata   (ip_read[1])
  );

  l2mc_sram #(.WIDTH(128)) u_ip2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ip_enable[2]),
    .we      (ip_write[2]),
    .addr    (ip_row[2]),
    .wdata   (slot_data),
    .rdata   (ip_read[2])
  );

  l2mc_sram #(.WIDTH(128)) u_ip3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ip_enable[3]),
    .we      (ip_write[3]),
    .addr    (ip_row[3]),
    .wdata   (slot_data),
    .rdata   (ip_read[3])
  );

  l2mc_sram #(.WIDTH(64)) u_mac0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mac_enable[0]),
    .we      (mac_write[0]),
    .addr    (mac_row[0]),
    .wdata   (slot_data[63:0]),
    .rdata   (mac_read[0])
  );

  l2mc_sram #(.WIDTH(64)) u_mac1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mac_enable[1]),
    .we      (mac_write[1]),
    .addr    (mac_row[1]),
    .wdata   (slot_data[63:0]),
    .rdata   (mac_read[1])
  );

  l2mc_sram #(.WIDTH(64)) u_vlan0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vlan_enable[0]),
    .we      (vlan_write[0]),
    .addr    (vlan_row),
    .wdata   (slot_data[63:0]),
    .rdata   (vlan_read[0])
  );

  l2mc_sram #(.WIDTH(64)) u_vlan1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vlan_enable[1]),
    .we      (vlan_write[1]),
    .addr    (vlan_row),
    .wdata   (slot_data[63:0]),
    .rdata   (vlan_read[1])
  );

  l2mc_sram #(.WIDTH(64)) u_mask0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_enable[0]),
    .we      (mask_write[0]),
    .addr    (mask_row),
    .wdata   (slot_data[63:0]),
    .rdata   (mask_read[0])
  );

  l2mc_sram #(.WIDTH(64)) u_mask1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_enable[1]),
    .we      (mask_write[1]),
    .addr    (mask_row),
    .wdata   (slot_data[63:0]),
    .rdata   (mask_read[1])
  );

  l2mc_sram #(.WIDTH(64)) u_mask2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_enable[2]),
    .we      (mask_write[2]),
    .addr    (mask_row),
    .wdata   (slot_data[63:0]),
    .rdata   (mask_read[2])
  );

  l2mc_sram #(.WIDTH(64)) u_mask3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_enable[3]),
    .we      (mask_write[3]),
    .addr    (mask_row),
    .wdata   (slot_data[63:0]),
    .rdata   (mask_read[3])
  );

  // ===========================================================================
  // Read, SEC-DED and compare (edges 5 to 7)
  // ===========================================================================

  logic [4:0]      profile_index;
  logic [7:0]      ip_hit;
  logic [7:0][9:0] ip_index;
  logic [1:0]      mac_hit;
  logic [1:0][9:0] mac_index;
  logic [1:0]      mac_aliased;
  logic            lookup_corrected;
  logic            lookup_uncorrectable;
  logic [2:0]      flood;
  logic [63:0]     router;

  l2mc_lane_match u_match (
    .clk           (clk),
    .key_vlan      (stage_vlan[4]),
    .key_group     (stage_group[4]),
    .ip_read       (ip_read),
    .mac_read      (mac_read),
    .vlan_read     (vlan_read),
    .profile_index (profile_index),
    .ip_hit        (ip_hit),
    .ip_index      (ip_index),
    .mac_hit       (mac_hit),
    .mac_index     (mac_index),
    .mac_aliased   (mac_aliased),
    .corrected     (lookup_corrected),
    .uncorrectable (lookup_uncorrectable),
    .flood         (flood)
  );

  l2mc_lane_profiles #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_profiles (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (stage_token[7] && (slot_target == TARGET_PROFILE)),
    .write_index  (slot_row[PROFILE_INDEX_W-1:0]),
    .write_mask   (slot_data[63:0]),
    .select_index (profile_index),
    .router       (router)
  );

  // ===========================================================================
  // Hit select and group-mask read (edges 8 and 9)
  // ===========================================================================

  logic [1:0]  hit_class;
  logic        aliased;
  logic [1:0]  mask_macro;
  logic [63:0] base_mask;
  logic        result_corrected;
  logic        result_uncorrectable;

  l2mc_lane_select u_select (
    .clk                  (clk),
    .lookup               (stage_valid[7]),
    .ip_hit               (ip_hit),
    .ip_index             (ip_index),
    .mac_hit              (mac_hit),
    .mac_index            (mac_index),
    .mac_aliased          (mac_aliased),
    .corrected            (lookup_corrected),
    .uncorrectable        (lookup_uncorrectable),
    .router               (router),
    .flood                (flood),
    .clearing             (clear_write),
    .clear_row            (clear_write_row),
    .slot                 (stage_token[7]),
    .slot_target          (slot_target),
    .slot_row             (slot_row),
    .mask_enable          (mask_enable),
    .mask_write           (mask_write),
    .mask_row             (mask_row),
    .hit_class            (hit_class),
    .aliased              (aliased),
    .mask_macro           (mask_macro),
    .base_mask            (base_mask),
    .result_corrected     (result_corrected),
    .result_uncorrectable (result_uncorrectable)
  );

  // ===========================================================================
  // Merge and result queue (edge 10)
  // ===========================================================================

  logic             result_valid;
  logic [RES_W-1:0] result;

  l2mc_lane_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .lookup        (stage_valid[8]),
    .hit_class     (hit_class),
    .aliased       (aliased),
    .mask_macro    (mask_macro),
    .base_mask     (base_mask),
    .corrected     (result_corrected),
    .uncorrectable (result_uncorrectable),
    .source        (stage_source[8]),
    .tag           (stage_tag[8]),
    .mask_read     (mask_read),
    .result_valid  (result_valid),
    .result        (result),
    .evt_lookup    (evt_lookup),
    .evt_ip_hit    (evt_ip_hit),
    .evt_mac_hit   (evt_mac_hit),
    .evt_corrected (evt_corrected),
    .evt_ecc_error (evt_ecc_error)
  );

  l2mc_result_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (result_valid),
    .word            (result),
    .credit_returned (credit_returned),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

endmodule
