// ---------------------------------------------------------------------------
// fakeram_256x64.sv : behavioural 256x64 single-port SRAM
// ---------------------------------------------------------------------------

// A write replaces the whole row. Read data is registered and shows the row
// as it was before a write at the same edge; an edge with ce_in low leaves
// rd_out unknown, as the macro's own model does.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [63:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
