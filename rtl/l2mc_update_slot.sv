// ---------------------------------------------------------------------------
// l2mc_update_slot.sv : write slot pacer and broadcast registers
// ---------------------------------------------------------------------------

module l2mc_update_slot
  import l2mc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             fire,
  input  logic [3:0]       target,
  input  logic [ROW_W-1:0] row,
  input  logic             row_write,
  input  logic             half,
  input  logic [63:0]      word,
  input  logic [63:0]      flip,
  input  logic [127:0]     base,
  output logic             ready,

  output logic             upd_valid,
  output logic [3:0]       upd_target,
  output logic [ROW_W-1:0] upd_row,
  output logic [127:0]     upd_data,
  output logic [127:0]     shadow_data
);

  localparam int GAP_W = $clog2(SLOT_GAP);

  // ===========================================================================
  // Pacer
  // ===========================================================================

  logic [GAP_W-1:0] gap_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_count <= '0;
    end else if (fire) begin
      gap_count <= GAP_W'(SLOT_GAP - 1);
    end else if (gap_count != '0) begin
      gap_count <= gap_count - 1'b1;
    end
  end

  assign ready = (gap_count == '0);

  // ===========================================================================
  // Row build
  // ===========================================================================

  logic [63:0]  lane_word;
  logic [127:0] clean_row;
  logic [127:0] lane_row;

  assign lane_word = word ^ flip;

  // IP rows keep the other slot of the row read back from the shadow
  always_comb begin
    clean_row = {64'd0, word};
    lane_row  = {64'd0, lane_word};
    if (row_write && half) begin
      clean_row = {word, base[63:0]};
      lane_row  = {lane_word, base[63:0]};
    end else if (row_write) begin
      clean_row = {base[127:64], word};
      lane_row  = {base[127:64], lane_word};
    end
  end

  // ===========================================================================
  // Broadcast registers
  // ===========================================================================

  logic slot_clock;

  l2mc_clock_gate u_gate_slot (
    .clk     (clk),
    .enable  (fire | reset),
    .scan_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= fire;
    end
  end

  always_ff @(posedge slot_clock) begin
    if (reset) begin
      upd_target  <= '0;
      upd_row     <= '0;
      upd_data    <= '0;
      shadow_data <= '0;
    end else begin
      upd_target  <= target;
      upd_row     <= row;
      upd_data    <= lane_row;
      shadow_data <= clean_row;
    end
  end

endmodule
