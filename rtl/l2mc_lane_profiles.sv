// ---------------------------------------------------------------------------
// l2mc_lane_profiles.sv : router-port profiles and their select
// ---------------------------------------------------------------------------

module l2mc_lane_profiles #(
  parameter int NUM_PROFILES = l2mc_pkg::PROFILES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [63:0] write_mask,
  input  logic [4:0]  select_index,
  output logic [63:0] router
);

  logic [NUM_PROFILES-1:0][63:0] profile;
  logic [NUM_PROFILES-1:0]       profile_load;
  logic [63:0]                   load_mask;
  logic [63:0]                   selected;

  assign load_mask = reset ? 64'd0 : write_mask;

  // ===========================================================================
  // Profile registers
  // ===========================================================================

  for (genvar index = 0; index < NUM_PROFILES; index++) begin : g_profile
    logic        profile_clock;
    logic [63:0] port_mask;

    assign profile_load[index] = reset || (write && (write_index == 5'(index)));

    l2mc_clock_gate u_gate (
      .clk     (clk),
      .enable  (profile_load[index]),
      .scan_en (scan_en),
      .gclk    (profile_clock)
    );

    always_ff @(posedge profile_clock) begin
      port_mask <= load_mask;
    end

    assign profile[index] = port_mask;
  end

  // ===========================================================================
  // Router-port mask (edge 7)
  // ===========================================================================

  // An index of NUM_PROFILES or more matches no profile and selects 0.
  always_comb begin
    selected = 64'd0;
    for (int index = 0; index < NUM_PROFILES; index++) begin
      selected = selected | (profile[index] & {64{select_index == 5'(index)}});
    end
  end

  always_ff @(posedge clk) begin
    router <= selected;
  end

endmodule
