// ---------------------------------------------------------------------------
// l2mc_scan_flush_tb.sv : scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module l2mc_scan_flush_tb;

  localparam int CHAINS = 12;
  localparam int LONGEST = 4096;

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // Both clock pins take the tester's 100 MHz clock in scan shift.
  logic clk = 1'b0;

  always #5 clk = !clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        unused_ready;
  logic [3:0]        unused_valid;
  logic [4*84-1:0]   unused_data;
  logic [7:0]        unused_axi;
  logic [1:0]        unused_bresp;
  logic [31:0]       unused_rdata;
  logic [1:0]        unused_rresp;

  l2mc dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .req0_valid    (1'b0),
    .req0_data     (66'd0),
    .req0_ready    (unused_ready[0]),
    .req1_valid    (1'b0),
    .req1_data     (66'd0),
    .req1_ready    (unused_ready[1]),
    .req2_valid    (1'b0),
    .req2_data     (66'd0),
    .req2_ready    (unused_ready[2]),
    .req3_valid    (1'b0),
    .req3_data     (66'd0),
    .req3_ready    (unused_ready[3]),
    .res0_valid    (unused_valid[0]),
    .res0_data     (unused_data[0*84 +: 84]),
    .res0_ready    (1'b1),
    .res1_valid    (unused_valid[1]),
    .res1_data     (unused_data[1*84 +: 84]),
    .res1_ready    (1'b1),
    .res2_valid    (unused_valid[2]),
    .res2_data     (unused_data[2*84 +: 84]),
    .res2_ready    (1'b1),
    .res3_valid    (unused_valid[3]),
    .res3_data     (unused_data[3*84 +: 84]),
    .res3_ready    (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (unused_axi[0]),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (unused_axi[1]),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (unused_axi[2]),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (unused_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (unused_axi[3]),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (unused_axi[4]),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (unused_rdata),
    .s_axi_rresp   (unused_rresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Stimulus and check
  // ===========================================================================

  int length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][LONGEST*3];
  int errors = 0;

  // Each chain gets a random stream. After exactly its length in cycles the
  // stream comes out, inverted or not as the count of inverting flops gives;
  // the polarity is taken from the first bit seen and then held for the
  // whole stream.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int index = 0; index < LONGEST * 3; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end
    scan_in = '0;
    for (int cycle = 0; cycle < 2 * longest + 40; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
    end
  end

  bit polarity_known [CHAINS];
  bit inverted [CHAINS];

  initial begin
    int seen;
    @(posedge clk);
    for (int cycle = 0; cycle < 2 * longest + 20; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = cycle - length[chain] + 1;
        if (seen >= 0 && cycle < length[chain] * 2) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            errors++;
            if (errors < 20) $display("chain %0d cycle %0d: scan_out unknown", chain, cycle);
          end else begin
            if (!polarity_known[chain]) begin
              inverted[chain] = scan_out[chain] != pattern[chain][seen];
              polarity_known[chain] = 1'b1;
            end
            if ((scan_out[chain] ^ inverted[chain]) != pattern[chain][seen]) begin
              errors++;
              if (errors < 20) $display("chain %0d cycle %0d: bit %0d lost", chain, cycle, seen);
            end
          end
        end
      end
      @(posedge clk);
    end
    if (errors != 0) begin
      $display("SCAN FLUSH FAIL: %0d bits wrong", errors);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s", chain, length[chain], inverted[chain] ? "inverting" : "true");
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
