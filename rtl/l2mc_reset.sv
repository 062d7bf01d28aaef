// ---------------------------------------------------------------------------
// l2mc_reset.sv : reset synchronizers, distribution and core ready
// ---------------------------------------------------------------------------

module l2mc_reset
  import l2mc_pkg::*;
(
  input  logic                 clk,
  input  logic                 axi_clk,
  input  logic                 rst_n,
  input  logic                 axi_rst_n,

  // clear status of the partitions
  input  logic [NUM_LANES-1:0] lane_cleared,
  input  logic                 update_cleared,

  // partition resets
  output logic [NUM_LANES-1:0] lane_reset_n,
  output logic                 update_reset_n,

  // top resets
  output logic [NUM_LANES-1:0] request_reset_n,
  output logic [NUM_LANES-1:0] result_reset_n,
  output logic [NUM_LANES-1:0] counter_reset_n,
  output logic                 command_reset_n,
  output logic                 axi_reset_n,

  output logic                 core_ready
);

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic core_sync_n;
  logic axi_sync_n;

  l2mc_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  l2mc_sync u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  // ===========================================================================
  // Core reset distribution
  // ===========================================================================

  // Each partition registers its reset once more at its input, so the top's
  // own logic takes one extra stage here to leave reset on the same edge.
  logic core_stage_n;

  always_ff @(posedge clk) begin
    lane_reset_n   <= {NUM_LANES{core_sync_n}};
    update_reset_n <= core_sync_n;
    core_stage_n   <= core_sync_n;
  end

  // one register for each strip and lane
  always_ff @(posedge clk) begin
    request_reset_n <= {NUM_LANES{core_stage_n}};
    result_reset_n  <= {NUM_LANES{core_stage_n}};
    counter_reset_n <= {NUM_LANES{core_stage_n}};
    command_reset_n <= core_stage_n;
  end

  // ===========================================================================
  // Core ready
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!core_stage_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &lane_cleared & update_cleared;
    end
  end

  // ===========================================================================
  // Register port reset
  // ===========================================================================

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_sync_n;
  end

endmodule
