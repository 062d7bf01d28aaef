// ---------------------------------------------------------------------------
// l2mc_update_home.sv : home bucket registers and key compare
// ---------------------------------------------------------------------------

module l2mc_update_home
  import l2mc_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [3:0][127:0] rows,
  input  logic [39:0]       key,
  output logic [7:0][63:0]  words,
  output logic [7:0]        match,
  output logic [7:0]        free
);

  // ===========================================================================
  // Bucket registers
  // ===========================================================================

  logic bucket_clock;

  l2mc_clock_gate u_gate_bucket (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (bucket_clock)
  );

  // entry 2w+s is slot s of way w
  always_ff @(posedge bucket_clock) begin
    for (int way = 0; way < 4; way++) begin
      words[2 * way]     <= rows[way][63:0];
      words[2 * way + 1] <= rows[way][127:64];
    end
  end

  // ===========================================================================
  // Key compare
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      match[entry] <= words[entry][IP_VALID_BIT] && (words[entry][39:0] == key);
      free[entry]  <= ~words[entry][IP_VALID_BIT];
    end
  end

endmodule
