// ---------------------------------------------------------------------------
// l2mc_secded_decode.sv : SEC-DED check and single-error correction
// ---------------------------------------------------------------------------

module l2mc_secded_decode #(
  parameter int DATA_W = l2mc_pkg::ECC_DATA_W
) (
  input  logic [63:0]       word,
  output logic [DATA_W-1:0] data,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [5:0] syndrome;
  logic       parity;

  // syndrome and overall parity
  always_comb begin
    for (int check = 0; check < 6; check++) begin
      syndrome[check] = ^(word & l2mc_tables_pkg::WORD_MASK[check]);
    end
  end

  assign parity = ^word;

  // The flip is not qualified by the parity: a word with an uncorrectable
  // error is discarded, so its data bits are never used.
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      data[bit_index] = word[bit_index] ^ (syndrome == l2mc_tables_pkg::DATA_POS[bit_index]);
    end
  end

  // error flags
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
