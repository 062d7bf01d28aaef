// ---------------------------------------------------------------------------
// l2mc_counters.sv : lookup event counters of the four lanes
// ---------------------------------------------------------------------------

module l2mc_counters
  import l2mc_pkg::*;
#(
  parameter int COUNTERS = 5
) (
  input  logic                                     clk,
  input  logic [NUM_LANES-1:0]                     reset_n,

  // results, IP hits, MAC hits, corrected errors, uncorrectable errors
  input  logic [NUM_LANES-1:0][COUNTERS-1:0]       events,
  output logic [NUM_LANES-1:0][COUNTERS-1:0][31:0] counts
);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (!reset_n[lane]) begin
          counts[lane][counter] <= '0;
        end else if (events[lane][counter]) begin
          counts[lane][counter] <= counts[lane][counter] + 32'd1;
        end
      end
    end
  end

endmodule
