// ---------------------------------------------------------------------------
// l2mc_request_port.sv : two-entry request skid buffer of one lane
// ---------------------------------------------------------------------------

module l2mc_request_port
  import l2mc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             core_ready,
  input  logic             update_valid,

  // pins
  input  logic             port_valid,
  input  logic [REQ_W-1:0] port_data,
  output logic             port_ready,

  // lane
  output logic             lane_valid,
  output logic [REQ_W-1:0] lane_data,
  input  logic             lane_ready
);

  // ===========================================================================
  // Handshakes
  // ===========================================================================

  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             room;

  assign push      = port_valid & port_ready;
  assign pop       = lane_valid & lane_ready;
  assign head_free = ~lane_valid | pop;

  // at most one word held after this edge
  assign room = skid_valid ? pop : (head_free | ~push);

  // ===========================================================================
  // Occupancy and ready
  // ===========================================================================

  // Ready falls in the cycle after a write slot broadcast, so that the lane's
  // bubble two edges later meets no accepted request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      lane_valid <= skid_valid | ~head_free | push;
      skid_valid <= skid_valid ? (~pop | push) : (~head_free & push);
      port_ready <= core_ready & ~update_valid & room;
    end
  end

  // ===========================================================================
  // Data
  // ===========================================================================

  // head loads the older word, the skid register follows the pins
  always_ff @(posedge clk) begin
    if (head_free) begin
      lane_data <= skid_valid ? skid_data : port_data;
    end
    if (!skid_valid || pop) begin
      skid_data <= port_data;
    end
  end

endmodule
