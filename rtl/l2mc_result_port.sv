// ---------------------------------------------------------------------------
// l2mc_result_port.sv : four-entry result buffer of one lane
// ---------------------------------------------------------------------------

module l2mc_result_port
  import l2mc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // lane
  input  logic             lane_valid,
  input  logic [RES_W-1:0] lane_data,
  output logic             lane_credit,

  // pins
  output logic             port_valid,
  output logic [RES_W-1:0] port_data,
  input  logic             port_ready
);

  // ===========================================================================
  // Handshakes
  // ===========================================================================

  logic [1:0] store_count;
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic       store_empty;
  logic       pop;
  logic       head_free;
  logic       store_write;
  logic       store_read;

  assign store_empty = (store_count == 2'd0);
  assign pop         = port_valid & port_ready;
  assign head_free   = ~port_valid | pop;

  // an empty store lets a result pass straight into the head
  assign store_write = lane_valid & (~head_free | ~store_empty);
  assign store_read  = head_free & ~store_empty;

  // ===========================================================================
  // Occupancy and credit
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid  <= 1'b0;
      store_count <= 2'd0;
      read_index  <= 2'd0;
      write_index <= 2'd0;
      lane_credit <= 1'b0;
    end else begin
      port_valid  <= ~head_free | ~store_empty | lane_valid;
      lane_credit <= pop;

      if (store_write && !store_read) begin
        store_count <= store_count + 2'd1;
      end else if (store_read && !store_write) begin
        store_count <= store_count - 2'd1;
      end

      if (store_read) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      if (store_write) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Store entries
  // ===========================================================================

  // The head register is the fourth entry. The lane sends only against the
  // four credits, so three store entries are enough. They are written only
  // while results wait, so each has its own clock gate.
  logic [RES_W-1:0] store0_data;
  logic [RES_W-1:0] store1_data;
  logic [RES_W-1:0] store2_data;
  logic             store0_clk;
  logic             store1_clk;
  logic             store2_clk;

  l2mc_clock_gate u_store0_gate (
    .clk     (clk),
    .enable  (store_write && write_index == 2'd0),
    .scan_en (scan_en),
    .gclk    (store0_clk)
  );

  l2mc_clock_gate u_store1_gate (
    .clk     (clk),
    .enable  (store_write && write_index == 2'd1),
    .scan_en (scan_en),
    .gclk    (store1_clk)
  );

  l2mc_clock_gate u_store2_gate (
    .clk     (clk),
    .enable  (store_write && write_index == 2'd2),
    .scan_en (scan_en),
    .gclk    (store2_clk)
  );

  always_ff @(posedge store0_clk) begin
    store0_data <= lane_data;
  end

  always_ff @(posedge store1_clk) begin
    store1_data <= lane_data;
  end

  always_ff @(posedge store2_clk) begin
    store2_data <= lane_data;
  end

  // ===========================================================================
  // Head
  // ===========================================================================

  logic [RES_W-1:0] store_head;

  always_comb begin
    case (read_index)
      2'd1:    store_head = store1_data;
      2'd2:    store_head = store2_data;
      default: store_head = store0_data;
    endcase
  end

  // The head loads through a clock gate, so that the ready pin drives one
  // gate enable rather than the enables of 84 registers.
  logic head_clk;

  l2mc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_free & (lane_valid | ~store_empty)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    port_data <= store_empty ? lane_data : store_head;
  end

endmodule
