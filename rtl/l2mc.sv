// ---------------------------------------------------------------------------
// l2mc.sv : top level of the multicast resolver
// ---------------------------------------------------------------------------

module l2mc
  import l2mc_pkg::*;
(
  // lane 0
  input  logic                     req0_valid,
  input  logic [REQ_W-1:0]         req0_data,
  output logic                     req0_ready,
  output logic                     res0_valid,
  output logic [RES_W-1:0]         res0_data,
  input  logic                     res0_ready,

  // lane 1
  input  logic                     req1_valid,
  input  logic [REQ_W-1:0]         req1_data,
  output logic                     req1_ready,
  output logic                     res1_valid,
  output logic [RES_W-1:0]         res1_data,
  input  logic                     res1_ready,

  // lane 2
  input  logic                     req2_valid,
  input  logic [REQ_W-1:0]         req2_data,
  output logic                     req2_ready,
  output logic                     res2_valid,
  output logic [RES_W-1:0]         res2_data,
  input  logic                     res2_ready,

  // lane 3
  input  logic                     req3_valid,
  input  logic [REQ_W-1:0]         req3_data,
  output logic                     req3_ready,
  output logic                     res3_valid,
  output logic [RES_W-1:0]         res3_data,
  input  logic                     res3_ready,

  // clocks and resets
  input  logic                     clk,
  input  logic                     axi_clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,

  // register port
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // scan
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int COUNTERS = 5;

  // ===========================================================================
  // Resets and core ready
  // ===========================================================================

  logic [NUM_LANES-1:0] lane_reset_n;
  logic                 update_reset_n;
  logic [NUM_LANES-1:0] request_reset_n;
  logic [NUM_LANES-1:0] result_reset_n;
  logic [NUM_LANES-1:0] counter_reset_n;
  logic                 command_reset_n;
  logic                 axi_reset_n;
  logic [NUM_LANES-1:0] lane_cleared;
  logic                 update_cleared;
  logic                 core_ready;

  l2mc_reset u_reset (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .lane_cleared    (lane_cleared),
    .update_cleared  (update_cleared),
    .lane_reset_n    (lane_reset_n),
    .update_reset_n  (update_reset_n),
    .request_reset_n (request_reset_n),
    .result_reset_n  (result_reset_n),
    .counter_reset_n (counter_reset_n),
    .command_reset_n (command_reset_n),
    .axi_reset_n     (axi_reset_n),
    .core_ready      (core_ready)
  );

  // ===========================================================================
  // Lane links
  // ===========================================================================

  logic [NUM_LANES-1:0]                     lane_req_valid;
  logic [NUM_LANES-1:0][REQ_W-1:0]          lane_req_data;
  logic [NUM_LANES-1:0]                     lane_req_ready;
  logic [NUM_LANES-1:0]                     lane_res_valid;
  logic [NUM_LANES-1:0][RES_W-1:0]          lane_res_data;
  logic [NUM_LANES-1:0]                     lane_res_credit;
  logic [NUM_LANES-1:0][COUNTERS-1:0]       lane_events;
  logic [NUM_LANES-1:0][COUNTERS-1:0][31:0] counts;

  // write slot broadcast
  logic                                     update_valid;
  logic [3:0]                               update_target;
  logic [ROW_W-1:0]                         update_row;
  logic [127:0]                             update_data;

  // ===========================================================================
  // Request ports
  // ===========================================================================

  l2mc_request_port u_request0 (
    .clk          (clk),
    .reset_n      (request_reset_n[0]),
    .core_ready   (core_ready),
    .update_valid (update_valid),
    .port_valid   (req0_valid),
    .port_data    (req0_data),
    .port_ready   (req0_ready),
    .lane_valid   (lane_req_valid[0]),
    .lane_data    (lane_req_data[0]),
    .lane_ready   (lane_req_ready[0])
  );

  l2mc_request_port u_request1 (
    .clk          (clk),
    .reset_n      (request_reset_n[1]),
    .core_ready   (core_ready),
    .update_valid (update_valid),
    .port_valid   (req1_valid),
    .port_data    (req1_data),
    .port_ready   (req1_ready),
    .lane_valid   (lane_req_valid[1]),
    .lane_data    (lane_req_data[1]),
    .lane_ready   (lane_req_ready[1])
  );

  l2mc_request_port u_request2 (
    .clk          (clk),
    .reset_n      (request_reset_n[2]),
    .core_ready   (core_ready),
    .update_valid (update_valid),
    .port_valid   (req2_valid),
    .port_data    (req2_data),
    .port_ready   (req2_ready),
    .lane_valid   (lane_req_valid[2]),
    .lane_data    (lane_req_data[2]),
    .lane_ready   (lane_req_ready[2])
  );

  l2mc_request_port u_request3 (
    .clk          (clk),
    .reset_n      (request_reset_n[3]),
    .core_ready   (core_ready),
    .update_valid (update_valid),
    .port_valid   (req3_valid),
    .port_data    (req3_data),
    .port_ready   (req3_ready),
    .lane_valid   (lane_req_valid[3]),
    .lane_data    (lane_req_data[3]),
    .lane_ready   (lane_req_ready[3])
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  l2mc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .req_valid     (lane_req_valid[0]),
    .req_data      (lane_req_data[0]),
    .req_ready     (lane_req_ready[0]),
    .req_cleared   (lane_cleared[0]),
    .res_valid     (lane_res_valid[0]),
    .res_data      (lane_res_data[0]),
    .res_credit    (lane_res_credit[0]),
    .upd_valid     (update_valid),
    .upd_target    (update_target),
    .upd_row       (update_row),
    .upd_data      (update_data),
    .evt_lookup    (lane_events[0][0]),
    .evt_ip_hit    (lane_events[0][1]),
    .evt_mac_hit   (lane_events[0][2]),
    .evt_corrected (lane_events[0][3]),
    .evt_ecc_error (lane_events[0][4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  l2mc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .req_valid     (lane_req_valid[1]),
    .req_data      (lane_req_data[1]),
    .req_ready     (lane_req_ready[1]),
    .req_cleared   (lane_cleared[1]),
    .res_valid     (lane_res_valid[1]),
    .res_data      (lane_res_data[1]),
    .res_credit    (lane_res_credit[1]),
    .upd_valid     (update_valid),
    .upd_target    (update_target),
    .upd_row       (update_row),
    .upd_data      (update_data),
    .evt_lookup    (lane_events[1][0]),
    .evt_ip_hit    (lane_events[1][1]),
    .evt_mac_hit   (lane_events[1][2]),
    .evt_corrected (lane_events[1][3]),
    .evt_ecc_error (lane_events[1][4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  l2mc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .req_valid     (lane_req_valid[2]),
    .req_data      (lane_req_data[2]),
    .req_ready     (lane_req_ready[2]),
    .req_cleared   (lane_cleared[2]),
    .res_valid     (lane_res_valid[2]),
    .res_data      (lane_res_data[2]),
    .res_credit    (lane_res_credit[2]),
    .upd_valid     (update_valid),
    .upd_target    (update_target),
    .upd_row       (update_row),
    .upd_data      (update_data),
    .evt_lookup    (lane_events[2][0]),
    .evt_ip_hit    (lane_events[2][1]),
    .evt_mac_hit   (lane_events[2][2]),
    .evt_corrected (lane_events[2][3]),
    .evt_ecc_error (lane_events[2][4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  l2mc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .req_valid     (lane_req_valid[3]),
    .req_data      (lane_req_data[3]),
    .req_ready     (lane_req_ready[3]),
    .req_cleared   (lane_cleared[3]),
    .res_valid     (lane_res_valid[3]),
    .res_data      (lane_res_data[3]),
    .res_credit    (lane_res_credit[3]),
    .upd_valid     (update_valid),
    .upd_target    (update_target),
    .upd_row       (update_row),
    .upd_data      (update_data),
    .evt_lookup    (lane_events[3][0]),
    .evt_ip_hit    (lane_events[3][1]),
    .evt_mac_hit   (lane_events[3][2]),
    .evt_corrected (lane_events[3][3]),
    .evt_ecc_error (lane_events[3][4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // ===========================================================================
  // Result ports
  // ===========================================================================

  l2mc_result_port u_result0 (
    .clk         (clk),
    .reset_n     (result_reset_n[0]),
    .scan_en     (scan_en),
    .lane_valid  (lane_res_valid[0]),
    .lane_data   (lane_res_data[0]),
    .lane_credit (lane_res_credit[0]),
    .port_valid  (res0_valid),
    .port_data   (res0_data),
    .port_ready  (res0_ready)
  );

  l2mc_result_port u_result1 (
    .clk         (clk),
    .reset_n     (result_reset_n[1]),
    .scan_en     (scan_en),
    .lane_valid  (lane_res_valid[1]),
    .lane_data   (lane_res_data[1]),
    .lane_credit (lane_res_credit[1]),
    .port_valid  (res1_valid),
    .port_data   (res1_data),
    .port_ready  (res1_ready)
  );

  l2mc_result_port u_result2 (
    .clk         (clk),
    .reset_n     (result_reset_n[2]),
    .scan_en     (scan_en),
    .lane_valid  (lane_res_valid[2]),
    .lane_data   (lane_res_data[2]),
    .lane_credit (lane_res_credit[2]),
    .port_valid  (res2_valid),
    .port_data   (res2_data),
    .port_ready  (res2_ready)
  );

  l2mc_result_port u_result3 (
    .clk         (clk),
    .reset_n     (result_reset_n[3]),
    .scan_en     (scan_en),
    .lane_valid  (lane_res_valid[3]),
    .lane_data   (lane_res_data[3]),
    .lane_credit (lane_res_credit[3]),
    .port_valid  (res3_valid),
    .port_data   (res3_data),
    .port_ready  (res3_ready)
  );

  // ===========================================================================
  // Counters
  // ===========================================================================

  l2mc_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk     (clk),
    .reset_n (counter_reset_n),
    .events  (lane_events),
    .counts  (counts)
  );

  // ===========================================================================
  // Register port and command path
  // ===========================================================================

  logic                    command_request;
  logic [3:0]              command_op;
  logic                    command_way;
  logic                    command_mac_update;
  logic [MASK_INDEX_W-1:0] command_index;
  logic [63:0]             command_data;
  logic [15:0]             command_inject;
  logic                    command_active;
  logic                    command_acknowledge;
  logic [3:0]              command_result;
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic                    sts_done;
  logic [3:0]              sts_result;

  l2mc_axi_regs #(
    .COUNTERS (COUNTERS)
  ) u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_reset_n         (axi_reset_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .command_request     (command_request),
    .command_op          (command_op),
    .command_way         (command_way),
    .command_mac_update  (command_mac_update),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_inject      (command_inject),
    .command_active      (command_active),
    .command_acknowledge (command_acknowledge),
    .command_result      (command_result),
    .counts              (counts)
  );

  l2mc_command u_command (
    .clk         (clk),
    .reset_n     (command_reset_n),
    .core_ready  (core_ready),
    .request     (command_request),
    .active      (command_active),
    .acknowledge (command_acknowledge),
    .result      (command_result),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .sts_done    (sts_done),
    .sts_result  (sts_result)
  );

  // ===========================================================================
  // Update partition
  // ===========================================================================

  l2mc_update u_update (
    .clk            (clk),
    .rst_n          (update_reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (command_op),
    .cmd_way        (command_way),
    .cmd_mac_update (command_mac_update),
    .cmd_index      (command_index),
    .cmd_data       (command_data),
    .cmd_inject     (command_inject),
    .sts_done       (sts_done),
    .sts_result     (sts_result),
    .sts_cleared    (update_cleared),
    .upd_valid      (update_valid),
    .upd_target     (update_target),
    .upd_row        (update_row),
    .upd_data       (update_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[11:10] = 2'b00;

endmodule
