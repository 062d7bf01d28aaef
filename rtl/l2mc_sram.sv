// ---------------------------------------------------------------------------
// l2mc_sram.sv : single-port 256-row SRAM wrapper with its clock gate
// ---------------------------------------------------------------------------

// The macro's clock runs only in the cycles in which it is enabled: its own
// clock gate passes an edge where ce is high, and every edge while scan_en is
// high. The macro acts only on an edge with ce high, so it sees the same
// reads and writes as on a free-running clock. Between accesses its read
// data holds, where an edge with ce low would leave it unknown. The chip
// enable still reaches the macro.
module l2mc_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic macro_clock;

  l2mc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  if (WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (macro_clock),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (macro_clock),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (macro_clock),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
