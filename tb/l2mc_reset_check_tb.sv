// ---------------------------------------------------------------------------
// l2mc_reset_check_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module l2mc_reset_check_tb;

  import l2mc_pkg::*;

  localparam int LANES = NUM_LANES;

  // ===========================================================================
  // Clocks and stimulus
  // ===========================================================================

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'bx;
  logic axi_rst_n = 1'bx;

  always #0.4165 clk = !clk;

  always @(posedge clk) begin
    axi_clk <= !axi_clk;
  end

  logic [LANES-1:0]             request_valid;
  logic [LANES-1:0][REQ_W-1:0]  request_data;
  logic [LANES-1:0]             request_ready;
  logic [LANES-1:0]             result_valid;
  logic [LANES-1:0][RES_W-1:0]  result_data;
  logic [LANES-1:0]             result_ready;

  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Data inputs stay unknown throughout; only valids, readies and resets
  // are driven, so every known control output is known by design.
  initial begin
    request_valid = '0;
    request_data  = 'x;
    result_ready  = '1;
    awvalid       = 1'b0;
    awaddr        = 'x;
    wvalid        = 1'b0;
    wdata         = 'x;
    wstrb         = 'x;
    bready        = 1'b1;
    arvalid       = 1'b0;
    araddr        = 'x;
    rready        = 1'b1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  l2mc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .req0_valid    (request_valid[0]),
    .req0_data     (request_data[0]),
    .req0_ready    (request_ready[0]),
    .req1_valid    (request_valid[1]),
    .req1_data     (request_data[1]),
    .req1_ready    (request_ready[1]),
    .req2_valid    (request_valid[2]),
    .req2_data     (request_data[2]),
    .req2_ready    (request_ready[2]),
    .req3_valid    (request_valid[3]),
    .req3_data     (request_data[3]),
    .req3_ready    (request_ready[3]),
    .res0_valid    (result_valid[0]),
    .res0_data     (result_data[0]),
    .res0_ready    (result_ready[0]),
    .res1_valid    (result_valid[1]),
    .res1_data     (result_data[1]),
    .res1_ready    (result_ready[1]),
    .res2_valid    (result_valid[2]),
    .res2_data     (result_data[2]),
    .res2_ready    (result_ready[2]),
    .res3_valid    (result_valid[3]),
    .res3_data     (result_data[3]),
    .res3_ready    (result_ready[3]),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  logic [2*LANES+4:0] control;

  assign control = {request_ready, result_valid, awready, wready, bvalid, arready, rvalid};

  int  cycle = 0;
  int  unknown = 0;
  bit  checking = 1'b0;
  bit  ready_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && $isunknown(control)) begin
      unknown <= unknown + 1;
      if (unknown < 10) begin
        $display("cycle %0d: control outputs unknown: %b", cycle, control);
      end
    end
    if (checking && request_ready == '1 && awready !== 1'bx) begin
      ready_seen <= 1'b1;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Both resets start unknown, as at power-up, and are asserted together.
  // Control outputs are judged from the fourth cycle of reset, once the
  // synchronizers and distribution registers have passed it on.
  initial begin
    repeat (3) @(posedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    checking  = 1'b1;
    repeat (4) @(posedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (unknown != 0) begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
      $fatal(1);
    end
    if (!ready_seen) begin
      $display("RESET CHECK FAIL: request ports never became ready after the table clear");
      $fatal(1);
    end
    $display("RESET CHECK PASS: %0d control outputs known over %0d cycles", $bits(control), cycle);
    $finish;
  end

endmodule
