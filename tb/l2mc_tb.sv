// ---------------------------------------------------------------------------
// l2mc_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module l2mc_tb;

  import l2mc_pkg::*;
  import l2mc_tb_pkg::*;

  // ===========================================================================
  // Registers and limits
  // ===========================================================================

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h004;
  localparam bit [11:0] REG_CONFIG     = 12'h008;
  localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
  localparam bit [11:0] REG_DATA0      = 12'h010;
  localparam bit [11:0] REG_DATA1      = 12'h014;
  localparam bit [11:0] REG_CMD        = 12'h018;
  localparam bit [11:0] REG_CMD_STATUS = 12'h01C;
  localparam bit [11:0] REG_COUNT      = 12'h100;

  localparam bit [1:0]  OKAY           = 2'b00;
  localparam bit [1:0]  SLVERR         = 2'b10;
  localparam bit [31:0] ID_VALUE       = 32'h4C32_4D43;

  localparam int        WINDOW         = 8;
  localparam int        CLEAR_CYCLES   = 256;
  localparam int        READY_CYCLES   = 264;
  localparam int        MAX_LATENCY    = 12;
  localparam int        MAX_PENDING    = 22;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle     = 0;
  real    period_ns = 0.833;

  logic        req_valid [4];
  logic [65:0] req_data  [4];
  logic        req_ready [4];
  logic        res_valid [4];
  logic [83:0] res_data  [4];
  logic        res_ready [4];

  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr  = '0;
  logic                   s_axi_wvalid  = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready  = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr  = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready  = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // clocks: axi_clk rises with every second clk edge
  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk     = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  l2mc dut (
    .req0_valid    (req_valid[0]),
    .req0_data     (req_data[0]),
    .req0_ready    (req_ready[0]),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res0_ready    (res_ready[0]),
    .req1_valid    (req_valid[1]),
    .req1_data     (req_data[1]),
    .req1_ready    (req_ready[1]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res1_ready    (res_ready[1]),
    .req2_valid    (req_valid[2]),
    .req2_data     (req_data[2]),
    .req2_ready    (req_ready[2]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res2_ready    (res_ready[2]),
    .req3_valid    (req_valid[3]),
    .req3_data     (req_data[3]),
    .req3_ready    (req_ready[3]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .res3_ready    (res_ready[3]),
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  l2mc_tb_tables tables = new();

  string  test_name;
  bit     trace             = 1'b0;
  bit     check_port_timing = 1'b1;
  int     errors            = 0;
  longint watchdog_limit    = 200000;

  // Lookups inside a command's window may see the old or the new tables.
  bit       cmd_active   = 1'b0;
  longint   window_end   = -1;
  int       version      = 0;
  bit [3:0] pending_code = '0;

  // core state seen at the pins
  bit     core_up       = 1'b0;
  longint release_cycle = 0;
  longint up_cycle      = 0;

  // first request of each lane after a core reset
  bit        reopen       [4];
  bit        reopen_wait  [4];
  bit [15:0] reopen_tag   [4];

  // ===========================================================================
  // Messages
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is %0h, expected %0h", what, seen, wanted));
    end
  endfunction

  // ===========================================================================
  // Lane traffic and scoreboard
  // ===========================================================================

  typedef struct packed {
    bit [65:0]      request;
    bit [63:0]      taken;
    bit [31:0]      version;
    bit             racing;
    bit             stale;
    bit [2:0]       count;
    bit [3:0][67:0] candidate;
    bit [3:0]       corrected;
  } expected_t;

  expected_t expected         [4][$];

  bit        traffic          [4];
  int        request_percent  [4];
  int        ready_mode       [4];
  int        ready_percent    [4];
  bit [15:0] tags             [4];
  longint    last_ready_low   [4];
  longint    last_result      [4];

  // counter mirror
  int        results          [4];
  int        ip_hits          [4];
  int        mac_hits         [4];
  int        corrected_least  [4];
  int        corrected_most   [4];
  int        ecc_seen         [4];

  int max_latency   = 0;
  int long_latency  = 0;
  int clean_results = 0;
  int max_pending   = 0;

  bit [39:0] pool         [$];
  int        pool_percent = 0;
  bit [11:0] miss_vlans   [$];
  int        zero_percent = 0;

  // write slots at the pins
  int     bubbles         = 0;
  longint last_bubble     = -1;
  longint min_bubble_gap  = 1000000;
  int     lone_drops      = 0;
  int     stalled_bubbles = 0;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_PULSE  = 3;

  function automatic bit [65:0] make_request(int lane);
    bit [39:0] key;
    bit [31:0] destination;
    bit [11:0] vlan;
    // The all-zero key matches the all-zero word of an empty slot unless
    // its valid bit is judged.
    if (zero_percent > 0 && $urandom_range(99) < zero_percent) begin
      vlan        = 12'd0;
      destination = {4'hE, 28'd0};
    end else if (pool.size() > 0 && $urandom_range(99) < pool_percent) begin
      key         = pool[$urandom_range(pool.size() - 1)];
      vlan        = key[39:28];
      destination = {4'($urandom), key[27:0]};
    end else begin
      vlan        = miss_vlans.size() > 0 ? miss_vlans[$urandom_range(miss_vlans.size() - 1)] : 12'($urandom);
      destination = $urandom;
    end
    tags[lane] = tags[lane] + 1;
    return {tags[lane], 6'($urandom), vlan, destination};
  endfunction

  function automatic bit next_ready(int lane);
    case (ready_mode[lane])
      READY_RANDOM: return $urandom_range(99) < ready_percent[lane];
      READY_LOW:    return 1'b0;
      READY_PULSE:  return res_ready[lane] !== 1'b1 || $urandom_range(99) >= ready_percent[lane];
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void take_request(int lane, bit [65:0] request, longint edge_number);
    expected_t entry;
    bit [67:0] value;
    bit        corrected;
    bit        seen;
    entry          = '0;
    entry.request  = request;
    entry.taken    = edge_number;
    entry.version  = version;
    entry.stale    = rst_n !== 1'b1;
    entry.racing   = cmd_active || edge_number <= window_end;
    entry.candidate[0] = tables.lookup(request, 1'b0, 1'b0, 1'b0, corrected);
    entry.corrected[0] = corrected;
    entry.count        = 1;
    if (entry.racing) begin
      for (int option = 1; option < 4; option++) begin
        value = tables.lookup(request, option != 2, option != 3, option == 1, corrected);
        seen  = 1'b0;
        for (int i = 0; i < entry.count; i++) begin
          seen = seen | (entry.candidate[i] == value && entry.corrected[i] == corrected);
        end
        if (!seen) begin
          entry.candidate[entry.count] = value;
          entry.corrected[entry.count] = corrected;
          entry.count++;
        end
      end
    end
    expected[lane].push_back(entry);
    if (expected[lane].size() > max_pending) begin
      max_pending = expected[lane].size();
    end
    if (expected[lane].size() > MAX_PENDING) begin
      fail($sformatf("lane %0d holds %0d requests without results", lane, expected[lane].size()));
    end
  endfunction

  function automatic void take_result(int lane, logic [83:0] result, longint edge_number);
    expected_t entry;
    int        match;
    longint    latency;
    bit        corrected_low;
    bit        corrected_high;
    if ($isunknown(result)) begin
      fail($sformatf("lane %0d: result word %h has unknown bits", lane, result));
    end
    while (expected[lane].size() > 0 && expected[lane][0].stale &&
           expected[lane][0].request[65:50] != result[83:68]) begin
      void'(expected[lane].pop_front());
    end
    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d: result with tag %h and no request", lane, result[83:68]));
      return;
    end
    entry = expected[lane].pop_front();
    if (entry.request[65:50] != result[83:68]) begin
      fail($sformatf("lane %0d: result tag %h, expected %h", lane, result[83:68], entry.request[65:50]));
    end
    match = -1;
    for (int i = entry.count - 1; i >= 0; i--) begin
      if (result[67:0] == entry.candidate[i]) begin
        match = i;
      end
    end
    if (match < 0) begin
      fail($sformatf("lane %0d tag %h request %h: result class %0d aliased %0d ecc %0d mask %h, expected class %0d aliased %0d ecc %0d mask %h%s",
                     lane, result[83:68], entry.request, result[65:64], result[66], result[67], result[63:0],
                     entry.candidate[0][65:64], entry.candidate[0][66], entry.candidate[0][67], entry.candidate[0][63:0],
                     entry.count > 1 ? " (or the tables before the command)" : ""));
      match = 0;
    end

    // Latency counts where resL_ready stayed high and the result before left
    // early enough not to hold this one back. After a stall, a lane with a
    // request in every cycle keeps its queue as long as the requests go on.
    latency = edge_number - longint'(entry.taken);
    if (!entry.stale && last_ready_low[lane] < longint'(entry.taken) && last_result[lane] <= longint'(entry.taken) + 10) begin
      clean_results++;
      if (latency > max_latency) begin
        max_latency = int'(latency);
      end
      if (latency > MAX_LATENCY || latency < 11) begin
        fail($sformatf("lane %0d tag %h: latency %0d cycles", lane, result[83:68], latency));
      end else if (latency != 11) begin
        long_latency++;
        if (long_latency <= 5) begin
          $display("NOTE lane %0d tag %h: latency %0d cycles, request taken at edge %0d", lane, result[83:68],
                   latency, entry.taken);
        end
      end
    end
    last_result[lane] = edge_number;
    if (reopen_wait[lane] && !entry.stale && entry.request[65:50] == reopen_tag[lane]) begin
      reopen_wait[lane] = 1'b0;
      if (latency != 11) begin
        fail($sformatf("lane %0d: first request after the core reset took %0d cycles", lane, latency));
      end
    end

    results[lane]++;
    ip_hits[lane]        += result[65:64] == CLASS_IP;
    mac_hits[lane]       += result[65:64] == CLASS_MAC;
    ecc_seen[lane]       += result[67];
    corrected_low   = 1'b1;
    corrected_high  = 1'b0;
    for (int i = 0; i < entry.count; i++) begin
      if (entry.candidate[i] == entry.candidate[match]) begin
        corrected_low  = corrected_low & entry.corrected[i];
        corrected_high = corrected_high | entry.corrected[i];
      end
    end
    corrected_least[lane] += corrected_low;
    corrected_most[lane]  += corrected_high;
    if (trace) begin
      $display("TRACE lookup lane=%0d version=%0d racing=%0d request=%h result=%h",
               lane, entry.version, entry.racing, entry.request, result);
    end
  endfunction

  // The bench drives and samples every port at the falling edge of clk,
  // half a cycle away from the edges at which the design acts. A word seen
  // with valid and ready high here moves at the next rising edge, whose
  // number is cycle + 1.
  bit request_moved [4];
  bit watching          = 1'b0;

  always @(negedge clk) begin
    bit     all_low;
    bit     calm;
    longint latest_low;
    longint edge_number;
    bit     stalled_any;
    bit     flowing_any;
    bit     flowing_low;
    edge_number = cycle + 1;
    all_low     = 1'b1;
    calm        = 1'b1;
    latest_low  = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (core_up && $isunknown({req_ready[lane], res_valid[lane]})) begin
        fail($sformatf("lane %0d: reqL_ready or resL_valid unknown", lane));
      end

      // stimulus for the coming edge
      if (req_valid[lane] !== 1'b1 || request_moved[lane]) begin
        if (traffic[lane] && (reopen[lane] || $urandom_range(99) < request_percent[lane])) begin
          req_valid[lane] = 1'b1;
          req_data[lane]  = make_request(lane);
        end else begin
          req_valid[lane] = 1'b0;
        end
      end
      res_ready[lane] = next_ready(lane);

      // transfers at the coming edge
      if (res_ready[lane] !== 1'b1) begin
        last_ready_low[lane] = edge_number;
      end
      if (last_ready_low[lane] > latest_low) begin
        latest_low = last_ready_low[lane];
      end
      calm = calm && ready_mode[lane] == READY_HIGH;
      if (watching && res_valid[lane] === 1'b1 && res_ready[lane] === 1'b1) begin
        take_result(lane, res_data[lane], edge_number);
      end
      request_moved[lane] = watching && req_valid[lane] === 1'b1 && req_ready[lane] === 1'b1;
      if (request_moved[lane]) begin
        take_request(lane, req_data[lane], edge_number);
      end

      // first cycle of reqL_ready after a core reset
      if (reopen[lane] && req_ready[lane] === 1'b1) begin
        reopen[lane] = 1'b0;
        if (!request_moved[lane]) begin
          fail($sformatf("lane %0d: no request taken in the first cycle after the core reset", lane));
        end else begin
          reopen_wait[lane] = 1'b1;
          reopen_tag[lane]  = req_data[lane][65:50];
        end
      end

      all_low = all_low && req_ready[lane] !== 1'b1;
    end

    // write slot beside a stalled lane
    stalled_any = 1'b0;
    flowing_any = 1'b0;
    flowing_low = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      stalled_any = stalled_any || ready_mode[lane] == READY_LOW;
      if (ready_mode[lane] == READY_HIGH) begin
        flowing_any = 1'b1;
        flowing_low = flowing_low && req_ready[lane] !== 1'b1;
      end
    end
    if (core_up && stalled_any && flowing_any && flowing_low) begin
      stalled_bubbles++;
    end

    // write slots
    calm = calm && core_up && edge_number - latest_low > 40;
    if (calm && all_low) begin
      if (last_bubble == edge_number - 1) begin
        fail("reqL_ready low for two cycles in a row without back-pressure");
      end else if (last_bubble >= 0 && edge_number - last_bubble < min_bubble_gap) begin
        min_bubble_gap = edge_number - last_bubble;
      end
      bubbles++;
      last_bubble = edge_number;
    end else if (calm) begin
      for (int lane = 0; lane < 4; lane++) begin
        lone_drops += req_ready[lane] !== 1'b1;
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic set_traffic(int percent);
    for (int lane = 0; lane < 4; lane++) begin
      traffic[lane]         = percent > 0;
      request_percent[lane] = percent;
    end
  endtask

  task automatic set_ready(int mode, int percent);
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane]    = mode;
      ready_percent[lane] = percent;
    end
  endtask

  // end of traffic
  task automatic drain();
    longint start;
    set_traffic(0);
    set_ready(READY_HIGH, 100);
    start = cycle;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) > 0 &&
           cycle - start < 400) begin
      @(negedge clk);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() > 0) begin
        fail($sformatf("lane %0d: %0d results missing", lane, expected[lane].size()));
        expected[lane].delete();
      end
    end
  endtask

  // pool lookups on every lane
  task automatic probe(int cycles);
    int saved;
    saved        = pool_percent;
    pool_percent = 100;
    set_traffic(100);
    idle(cycles);
    pool_percent = saved;
  endtask

  // MAC hits around write slots of their own entry
  // The empty pipeline slot of a MAC write reads the old row with the key
  // held at the pins, and finds a hit that no result carries.
  task automatic mac_tail(bit way, bit [39:0] key, bit [9:0] index, bit [5:0] count);
    pool.delete();
    pool_add(key);
    pool_percent = 100;
    set_traffic(100);
    for (int i = 0; i < 4; i++) begin
      write_mac(way, mac_of(key), index, count);
    end
    probe(30);
    drain();
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  // The port is driven at the falling edge of clk before a rising edge of
  // axi_clk; a channel with valid and ready high there moves at that edge.
  // Edges are counted in clk cycles: the ready signals rise at the first
  // axi_clk edge that sees valid, so the address moves at the second, and the
  // response rises at the edge after the address moved.
  task automatic axi_tick();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write_direct(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                  output bit [1:0] response, output longint taken);
    bit     address_done;
    bit     data_done;
    bit     address_moves;
    bit     data_moves;
    longint first_edge;
    longint address_edge;
    longint data_edge;
    longint response_edge;
    first_edge    = cycle + 1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    address_done  = 1'b0;
    data_done     = 1'b0;
    while (!(address_done && data_done)) begin
      address_moves = s_axi_awvalid && s_axi_awready === 1'b1;
      data_moves    = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_moves) begin
        address_edge = cycle + 1;
      end
      if (data_moves) begin
        data_edge = cycle + 1;
      end
      axi_tick();
      if (address_moves) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_moves) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    taken        = address_edge;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_tick();
    end
    response      = s_axi_bresp;
    response_edge = cycle + 1;
    if (check_port_timing && (address_edge != first_edge + 2 || data_edge != address_edge ||
                              response_edge != address_edge + 4)) begin
      fail($sformatf("write of %h: address, data and response at %0d, %0d and %0d cycles after valid",
                     address, address_edge - first_edge, data_edge - first_edge, response_edge - first_edge));
    end
    if ($isunknown(s_axi_bresp)) begin
      fail($sformatf("write of %h: unknown response", address));
    end
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_direct(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                                 output longint taken);
    longint first_edge;
    first_edge    = cycle + 1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (s_axi_arready !== 1'b1) begin
      axi_tick();
    end
    taken = cycle + 1;
    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    while (s_axi_rvalid !== 1'b1) begin
      axi_tick();
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    if (check_port_timing && (taken != first_edge + 2 || cycle + 1 != taken + 4)) begin
      fail($sformatf("read of %h: address and data at %0d and %0d cycles after valid", address,
                     taken - first_edge, cycle + 1 - first_edge));
    end
    if ($isunknown({s_axi_rdata, s_axi_rresp})) begin
      fail($sformatf("read of %h: unknown data or response", address));
    end
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  // One process drives the port; the tasks below hand it one transfer at a
  // time, which keeps the simulator from copying the handshakes into every
  // caller.
  bit        job_write     = 1'b0;
  bit [11:0] job_address;
  bit [31:0] job_data;
  bit [3:0]  job_strobe;
  bit [31:0] job_read_data;
  bit [1:0]  job_response;
  int        jobs_asked    = 0;
  int        jobs_done     = 0;

  initial begin
    longint taken;
    forever begin
      wait (jobs_asked != jobs_done);
      axi_tick();
      if (job_write) begin
        axi_write_direct(job_address, job_data, job_strobe, job_response, taken);
      end else begin
        axi_read_direct(job_address, job_read_data, job_response, taken);
      end
      jobs_done++;
    end
  end

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    job_write   = 1'b1;
    job_address = address;
    job_data    = data;
    job_strobe  = strobe;
    jobs_asked++;
    wait (jobs_done == jobs_asked);
    response = job_response;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    job_write   = 1'b0;
    job_address = address;
    jobs_asked++;
    wait (jobs_done == jobs_asked);
    data     = job_read_data;
    response = job_response;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal($sformatf("write response of %h", address), response, OKAY);
    if (address == REG_ECC_INJECT) begin
      for (int b = 0; b < 2; b++) begin
        if (strobe[b]) begin
          tables.inject[8 * b +: 8] = data[8 * b +: 8] & 8'h7F;
        end
      end
    end
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    expect_equal($sformatf("read response of %h", address), response, OKAY);
  endtask

  task automatic check_reg(bit [11:0] address, bit [31:0] wanted, bit [31:0] care = '1);
    bit [31:0] data;
    read_reg(address, data);
    expect_equal($sformatf("register %h", address), data & care, wanted & care);
  endtask

  // ===========================================================================
  // Commands
  // ===========================================================================

  task automatic issue_start(bit [3:0] op, bit way, bit mac_update, bit [9:0] index,
                             bit [31:0] data0, bit [31:0] data1);
    bit [1:0]  response;
    bit [31:0] command_word;
    write_reg(REG_DATA0, data0);
    write_reg(REG_DATA1, data1);
    while (cycle <= window_end) begin
      @(negedge clk);
    end
    cmd_active   = 1'b1;
    version++;
    pending_code = tables.command(op, way, mac_update, index, data0, data1);
    if (trace) begin
      $display("TRACE cmd version=%0d op=%0d way=%0d update=%0d index=%h data0=%h data1=%h inject=%h",
               version, op, way, mac_update, index, data0, data1, tables.inject);
    end
    command_word = {6'd0, index, 10'd0, mac_update, way, op};
    axi_write(REG_CMD, command_word, 4'hF, response);
    expect_equal("CMD write response", response, OKAY);
  endtask

  task automatic issue_finish(int wanted = -1);
    bit [31:0] status;
    do begin
      read_reg(REG_CMD_STATUS, status);
    end while (status[0]);
    expect_equal($sformatf("result of command %0d", version), status[7:4], wanted >= 0 ? wanted : pending_code);
    if (trace) begin
      $display("TRACE status version=%0d result=%0d", version, status[7:4]);
    end
    cmd_active = 1'b0;
    window_end = cycle + WINDOW;
    while (cycle <= window_end) begin
      @(negedge clk);
    end
  endtask

  // write slots of one command
  function automatic void check_slots(int start_bubbles, longint start_cycle);
    bit calm;
    calm = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      calm = calm && ready_mode[lane] == READY_HIGH && last_ready_low[lane] < start_cycle - 40;
    end
    if (calm && bubbles - start_bubbles != tables.last_slots) begin
      fail($sformatf("command %0d: %0d write slots seen at the pins, %0d table writes",
                     version, bubbles - start_bubbles, tables.last_slots));
    end
  endfunction

  // one command, checked
  task automatic issue(bit [3:0] op, bit way, bit mac_update, bit [9:0] index, bit [31:0] data0, bit [31:0] data1);
    int     start_bubbles;
    longint start_cycle;
    start_bubbles = bubbles;
    start_cycle   = cycle;
    issue_start(op, way, mac_update, index, data0, data1);
    issue_finish();
    check_slots(start_bubbles, start_cycle);
  endtask

  // Bits outside the command's fields are random.
  task automatic insert_key(bit [39:0] key, bit [9:0] index, bit way = 1'b0, bit mac_update = 1'b0);
    issue(OP_IP_INSERT, way, mac_update, 10'd0, {4'($urandom), key[27:0]},
          {6'($urandom), index, 4'($urandom), key[39:28]});
  endtask

  task automatic delete_key(bit [39:0] key, bit way = 1'b0, bit mac_update = 1'b0);
    issue(OP_IP_DELETE, way, mac_update, 10'd0, {4'($urandom), key[27:0]}, {20'($urandom), key[39:28]});
  endtask

  task automatic write_mac(bit way, bit [34:0] key, bit [9:0] index, bit [5:0] count, bit valid = 1'b1);
    issue(OP_MAC_WRITE, way, 1'b0, 10'd0, {valid, 8'd0, key[22:0]}, {count, index, 4'd0, key[34:23]});
  endtask

  task automatic write_vlan_row(bit [8:0] row, bit [63:0] bytes);
    issue(OP_VLAN_WRITE, 1'b0, 1'b0, {1'b0, row}, bytes[31:0], bytes[63:32]);
  endtask

  task automatic write_mask(bit [9:0] index, bit [63:0] mask);
    issue(OP_MASK_WRITE, 1'b0, 1'b0, index, mask[31:0], mask[63:32]);
  endtask

  task automatic write_profile(bit [9:0] index, bit [63:0] mask);
    issue(OP_PROFILE_WRITE, 1'b0, 1'b0, index, mask[31:0], mask[63:32]);
  endtask

  task automatic set_inject(bit [15:0] value);
    write_reg(REG_ECC_INJECT, {16'd0, value});
  endtask

  // ===========================================================================
  // Keys
  // ===========================================================================

  bit used_keys [bit [39:0]];

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // new key in given buckets
  function automatic bit [39:0] key_in(bit [3:0] ways, bit [31:0] target, bit [31:0] care_bits = '1);
    bit [31:0] care;
    bit [39:0] key;
    for (int w = 0; w < 4; w++) begin
      care[8 * w +: 8] = ways[w] ? care_bits[8 * w +: 8] : 8'd0;
    end
    for (int attempt = 0; attempt < 1000; attempt++) begin
      if (tables.solve_key(1'b0, care, target, {$urandom, 8'($urandom)}, '1, key) && !used_keys.exists(key)) begin
        used_keys[key] = 1'b1;
        return key;
      end
    end
    fail("no key found with the wanted buckets");
    return '0;
  endfunction

  function automatic bit [39:0] new_key(bit [11:0] vlan);
    bit [39:0] key;
    do begin
      key = {vlan, 28'($urandom)};
    end while (used_keys.exists(key));
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function automatic bit [31:0] buckets_of(bit [39:0] key);
    return tables.ip_hashes(key);
  endfunction

  function automatic bit [34:0] mac_of(bit [39:0] key);
    return {key[39:28], key[22:0]};
  endfunction

  function automatic void pool_add(bit [39:0] key);
    pool.push_back(key);
  endfunction

  // full neighbourhood
  // Resident escaping gets escape_row in escape_way (4: none) and the others
  // share the anchor's buckets, so resident i lands in way i / 2.
  task automatic fill_neighbourhood(input bit [39:0] anchor, input int escaping, input int escape_way,
                                    input bit [7:0] escape_row, input bit [9:0] index,
                                    output bit [39:0] residents [8]);
    bit [31:0] target;
    for (int i = 0; i < 8; i++) begin
      target = buckets_of(anchor);
      if (i == escaping && escape_way < 4) begin
        target[8 * escape_way +: 8] = escape_row;
      end
      residents[i] = key_in(4'hF, target);
    end
    for (int i = 0; i < 8; i++) begin
      insert_key(residents[i], index);
      expect_equal("resident's way", tables.find_entry(residents[i]) / 512, i / 2);
    end
  endtask

  // home slot 2 * way + slot
  function automatic int home_slot(bit [39:0] key);
    int place;
    place = tables.find_entry(key);
    return place < 0 ? -1 : place / 512 * 2 + place % 2;
  endfunction

  function automatic bit bucket_empty(int way, bit [7:0] row);
    return !tables.shadow[way][row][IP_VALID_BIT] && !tables.shadow[way][row][64 + IP_VALID_BIT];
  endfunction

  // anchor whose four buckets are empty
  function automatic bit [39:0] fresh_anchor();
    bit [39:0] anchor;
    bit [31:0] target;
    do begin
      anchor = key_in(4'h0, '0);
      target = buckets_of(anchor);
    end while (!(bucket_empty(0, target[7:0]) && bucket_empty(1, target[15:8]) &&
                 bucket_empty(2, target[23:16]) && bucket_empty(3, target[31:24])));
    return anchor;
  endfunction

  function automatic void pool_neighbourhood(bit [39:0] anchor, bit [39:0] residents [8]);
    pool.delete();
    foreach (residents[i]) begin
      pool_add(residents[i]);
    end
    pool_add(anchor);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // core reset and table clear
  task automatic core_reset(int hold);
    bit up [4];
    int up_count;
    @(negedge clk);
    rst_n   = 1'b0;
    core_up = 1'b0;
    if (trace) begin
      $display("TRACE core_reset version=%0d", version + 1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < expected[lane].size(); i++) begin
        expected[lane][i].stale = 1'b1;
      end
    end
    for (int i = 0; i < hold; i++) begin
      @(negedge clk);
      if (i >= 12) begin
        check_refusing("in core reset");
      end
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      reopen[lane]      = traffic[lane];
      reopen_wait[lane] = 1'b0;
    end
    tables.clear();
    version++;
    for (int lane = 0; lane < 4; lane++) begin
      results[lane]        = 0;
      ip_hits[lane]        = 0;
      mac_hits[lane]       = 0;
      corrected_least[lane] = 0;
      corrected_most[lane]  = 0;
      ecc_seen[lane]       = 0;
      up[lane]             = 1'b0;
    end
    up_count = 0;
    while (up_count < 4) begin
      @(negedge clk);
      if (cycle == release_cycle + 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          expected[lane].delete();
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!up[lane] && req_ready[lane] === 1'b1) begin
          up[lane] = 1'b1;
          up_count++;
          if (cycle - release_cycle != READY_CYCLES) begin
            fail($sformatf("lane %0d took requests %0d cycles after the core reset", lane, cycle - release_cycle));
          end
        end
      end
      if (up_count == 0) begin
        check_refusing("during the table clear");
      end
      if (cycle - release_cycle > 2000) begin
        fail("reqL_ready did not rise after the core reset");
        break;
      end
    end
    core_up  = 1'b1;
    up_cycle = cycle;

    // result of each lane's first request
    repeat (MAX_LATENCY + 2) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (reopen[lane] || reopen_wait[lane]) begin
        fail($sformatf("lane %0d: no result for the first request after the core reset", lane));
      end
      reopen[lane]      = 1'b0;
      reopen_wait[lane] = 1'b0;
    end
  endtask

  function automatic void check_refusing(string when);
    for (int lane = 0; lane < 4; lane++) begin
      if (req_ready[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: reqL_ready not low %s", lane, when));
      end
      if (res_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: resL_valid not low %s", lane, when));
      end
    end
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
      fail($sformatf("register port ready %s", when));
    end
  endfunction

  // ===========================================================================
  // Run: registers
  // ===========================================================================

  function automatic bit [31:0] strobed(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old_value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return old_value;
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      check_reg(REG_COUNT + 12'(32 * lane) + 0,  results[lane]);
      check_reg(REG_COUNT + 12'(32 * lane) + 4,  ip_hits[lane]);
      check_reg(REG_COUNT + 12'(32 * lane) + 8,  mac_hits[lane]);
      read_reg(REG_COUNT + 12'(32 * lane) + 12, value);
      if (value < corrected_least[lane] || value > corrected_most[lane]) begin
        fail($sformatf("lane %0d corrected-error count %0d, expected %0d to %0d", lane, value,
                       corrected_least[lane], corrected_most[lane]));
      end
      check_reg(REG_COUNT + 12'(32 * lane) + 16, ecc_seen[lane]);
    end
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] data0;
    bit [1:0]  response;
    bit [39:0] key;
    bit [39:0] mac_group;
    longint    write_edge;
    longint    read_edge;
    bit [31:0] read_value;
    int        start_bubbles;
    longint    start_cycle;

    // identity and status
    check_reg(REG_ID, ID_VALUE);
    check_reg(12'h003, ID_VALUE);
    check_reg(REG_CONFIG, PROFILES);
    check_reg(REG_STATUS, 32'h1);
    check_reg(REG_CMD_STATUS, 32'h0);
    check_reg(REG_ECC_INJECT, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 5; n++) begin
        check_reg(REG_COUNT + 12'(32 * lane + 4 * n), 0);
      end
    end

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      bit [11:0] address;
      address = i == 0 ? 12'h020 : i == 1 ? 12'h0FC : i == 2 ? 12'h114 : i == 3 ? 12'h13C :
                i == 4 ? 12'h180 : i == 5 ? 12'h800 : 12'hFFC;
      axi_read(address, value, response);
      expect_equal($sformatf("read response of unmapped %h", address), response, SLVERR);
      expect_equal($sformatf("read data of unmapped %h", address), value, 0);
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      expect_equal($sformatf("write response of unmapped %h", address), response, SLVERR);
    end

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_CONFIG, 32'h0);
    write_reg(REG_CMD_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_COUNT + 12'h24, 32'h1234);
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CONFIG, PROFILES);
    check_reg(REG_STATUS, 32'h1);
    check_reg(REG_CMD_STATUS, 32'h0);
    check_reg(REG_COUNT + 12'h24, 0);

    // byte strobes
    data0 = 32'h1122_3344;
    write_reg(REG_DATA0, data0);
    check_reg(REG_DATA0, data0);
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = $urandom;
      write_reg(REG_DATA0, value, 4'(strobe));
      data0 = strobed(data0, value, 4'(strobe));
      check_reg(REG_DATA0, data0);
      value = $urandom;
      write_reg(REG_DATA1, value, 4'(strobe));
      check_reg(REG_DATA1, value, {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}});
    end
    write_reg(REG_ECC_INJECT, 32'hFFFF_FFFF);
    check_reg(REG_ECC_INJECT, 32'h7F7F);
    write_reg(REG_ECC_INJECT, 32'h0, 4'b0001);
    check_reg(REG_ECC_INJECT, 32'h7F00);
    write_reg(REG_ECC_INJECT, 32'h0);
    check_reg(REG_ECC_INJECT, 32'h0);

    // read and write at one edge
    write_reg(REG_DATA1, 32'h5555_0001);
    for (int attempt = 0; attempt < 4; attempt++) begin
      write_edge = -1;
      read_edge  = -2;
      axi_tick();
      fork
        begin
          bit [1:0] write_response;
          axi_write_direct(REG_DATA1, 32'hAAAA_0000 + attempt, 4'hF, write_response, write_edge);
        end
        begin
          bit [1:0] read_response;
          axi_read_direct(REG_DATA1, read_value, read_response, read_edge);
        end
      join
      if (write_edge == read_edge) begin
        expect_equal("read taken with a write at one edge", read_value,
                     attempt == 0 ? 32'h5555_0001 : 32'hAAAA_0000 + attempt - 1);
      end else begin
        $display("NOTE read and write taken at edges %0d and %0d", read_edge, write_edge);
      end
    end

    // tables for the counters
    set_traffic(100);
    set_ready(READY_HIGH, 100);
    key       = new_key(12'h0A5);
    mac_group = new_key(12'h0A5);
    write_mask(10'h3FF, 64'hF0F0_0000_0000_0F0F);
    insert_key(key, 10'h3FF);
    write_mac(1'b1, mac_of(mac_group), 10'h3FF, 6'd2);
    pool_add(key);
    pool_add(mac_group);
    pool_percent = 60;

    // CMD written by bytes
    write_reg(REG_DATA0, 32'h0000_0001);
    write_reg(REG_DATA1, 32'h8000_0000);
    read_reg(REG_CMD, value);
    write_reg(REG_CMD, 32'h0300_0000, 4'b1000);
    write_reg(REG_CMD, 32'h0042_0000, 4'b0100);
    check_reg(REG_CMD_STATUS, 32'h0000_0040);
    check_reg(REG_CMD, {6'd0, 10'h342, value[15:0]});
    while (cycle <= window_end) begin
      @(negedge clk);
    end
    cmd_active   = 1'b1;
    version++;
    pending_code = tables.command(OP_MASK_WRITE, 1'b0, 1'b0, 10'h342, 32'h1, 32'h8000_0000);
    if (trace) begin
      $display("TRACE cmd version=%0d op=%0d way=0 update=0 index=342 data0=00000001 data1=80000000 inject=%h",
               version, OP_MASK_WRITE, tables.inject);
    end
    write_reg(REG_CMD, 32'h0000_0005, 4'b0001);
    issue_finish();
    check_reg(REG_CMD, 32'h0342_0005);
    key = new_key(12'h0A5);
    insert_key(key, 10'h342);
    pool_add(key);

    // CMD while busy
    write_mask(10'h001, 64'h1);
    start_bubbles = bubbles;
    start_cycle   = cycle;
    issue_start(OP_IP_INSERT, 1'b0, 1'b0, 10'd0, 32'h0123_4567, 32'h0001_00A5);
    check_reg(REG_STATUS, 32'h3);
    check_reg(REG_CMD_STATUS, 32'h1, 32'h1);
    axi_write(REG_CMD, {16'd0, 16'h0003}, 4'hF, response);
    expect_equal("CMD write while busy", response, SLVERR);
    axi_write(REG_CMD, 32'h00AB_0000, 4'b0100, response);
    expect_equal("CMD byte write while busy", response, SLVERR);
    check_reg(REG_CMD, {6'd0, 10'd0, 10'd0, 1'b0, 1'b0, OP_IP_INSERT});

    // arguments copied at issue
    write_reg(REG_DATA0, 32'h0FED_CBA9);
    write_reg(REG_DATA1, 32'h03FF_0FFF);
    write_reg(REG_ECC_INJECT, 32'h4344);
    issue_finish();
    set_inject(16'h0);
    check_slots(start_bubbles, start_cycle);
    check_reg(REG_STATUS, 32'h1);
    pool_add(40'h0A5_0123_4567);
    probe(60);
    pool_percent = 60;

    // refused opcodes and profiles
    issue(4'd0, 1'b0, 1'b0, 10'd1, 32'h1, 32'h1);
    issue(4'd7, 1'b0, 1'b0, 10'd1, 32'h1, 32'h1);
    issue(4'd15, 1'b1, 1'b1, 10'd1, 32'h1, 32'h1);
    write_profile(10'(PROFILES), 64'h1);
    write_profile(10'd31, 64'h1);

    // errors for the counters
    set_inject(16'h0040 | 16'd9);
    key = new_key(12'h0A5);
    insert_key(key, 10'h3FF);
    pool_add(key);
    set_inject(16'h4040 | 16'd9 | (16'd33 << 8));
    key = new_key(12'h0A5);
    insert_key(key, 10'h3FF);
    pool_add(key);
    set_inject(16'h0);
    idle(300);
    mac_tail(1'b1, mac_group, 10'h3FF, 6'd2);
    check_reg(REG_STATUS, 32'h1);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    bit [39:0] present [$];
    bit        mac_way [bit [39:0]];
    bit [39:0] key;
    bit [11:0] vlan_set [8];
    longint    window_start;
    int        start_results [4];
    int        start_bubbles;
    int        measure = 12500;
    int        counted;
    real       rate;
    real       lowest;
    int        choice;
    int        where;

    for (int i = 0; i < 8; i++) begin
      vlan_set[i] = 12'($urandom);
      miss_vlans.push_back(vlan_set[i]);
    end
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 75;
    idle(200);

    window_start = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      start_results[lane] = results[lane];
    end
    start_bubbles = bubbles;
    while (cycle < window_start + measure) begin
      choice = $urandom_range(99);
      if (choice < 40 || present.size() < 4) begin
        key = new_key(vlan_set[$urandom_range(7)]);
        if ($urandom_range(2) == 0) begin
          mac_way[key] = 1'($urandom);
          write_mac(mac_way[key], mac_of(key), 10'($urandom), 6'($urandom_range(3)));
          insert_key(key, 10'($urandom), mac_way[key], 1'b1);
        end else begin
          insert_key(key, 10'($urandom), 1'b0, 1'b0);
        end
        present.push_back(key);
        pool_add(key);
        pool_add({key[39:28], 5'($urandom), key[22:0]});
      end else if (choice < 55) begin
        where = $urandom_range(present.size() - 1);
        if (mac_way.exists(present[where])) begin
          delete_key(present[where], mac_way[present[where]], 1'b1);
        end else begin
          delete_key(present[where]);
        end
        present.delete(where);
      end else if (choice < 70) begin
        key = present[$urandom_range(present.size() - 1)];
        write_mac(1'($urandom), mac_of(key), 10'($urandom), 6'($urandom));
      end else if (choice < 85) begin
        write_mask(10'($urandom), random64());
      end else if (choice < 95) begin
        write_vlan_row(vlan_set[$urandom_range(7)][11:3], random64());
      end else begin
        write_profile(10'($urandom_range(PROFILES - 1)), random64());
      end
    end

    lowest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      counted = results[lane] - start_results[lane];
      rate    = 1000.0 * counted / real'(cycle - window_start);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("NOTE workload: %0d cycles measured, %0d write slots, closest slots %0d cycles apart, %0d lone refusals",
             cycle - window_start, bubbles - start_bubbles, min_bubble_gap, lone_drops);
    if (lone_drops != 0) begin
      fail($sformatf("a lane refused requests in %0d cycles outside write slots", lone_drops));
    end
    if (min_bubble_gap < SLOT_GAP) begin
      fail($sformatf("write slots %0d cycles apart", min_bubble_gap));
    end
    $display("FIGURE lane_lookups_per_kcycle %0.2f", lowest);
    if (lowest < 991.7) begin
      fail($sformatf("throughput %0.2f lookups per lane per 1,000 cycles", lowest));
    end
    drain();
  endtask

  // ===========================================================================
  // Run: relocation
  // ===========================================================================

  task automatic run_relocation();
    bit [39:0] anchor;
    bit [39:0] residents   [8];
    bit [39:0] blockers    [$];
    bit [39:0] middles     [2];
    bit [39:0] spares      [2];
    bit [31:0] target;
    bit [31:0] rows;
    bit [31:0] escape;
    bit [7:0]  escape_row;
    bit [7:0]  spare_row;
    int        escaping    [4] = '{0, 3, 5, 1};
    int        escape_way  [4] = '{2, 3, 3, 1};
    int        stuck       [4] = '{0, 5, 2, 7};
    int        middle_way  [4] = '{1, 1, 2, 2};

    write_mask(10'h010, 64'h0000_0000_0000_0010);
    write_mask(10'h011, 64'h0000_0000_0001_1000);
    write_mask(10'h012, 64'h0000_0012_0000_0000);
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 90;
    zero_percent = 2;

    // level-1 relocation
    for (int round = 0; round < 4; round++) begin
      do begin
        anchor     = fresh_anchor();
        target     = buckets_of(anchor);
        escape_row = target[8 * escape_way[round] +: 8] ^ 8'h5A;
      end while (!bucket_empty(escape_way[round], escape_row));
      fill_neighbourhood(anchor, escaping[round], escape_way[round], escape_row, 10'h010, residents);
      pool_neighbourhood(anchor, residents);
      insert_key(anchor, 10'h011);
      expect_equal("relocation level", tables.last_level, 1);
      expect_equal("moved entry", tables.last_moved[0], residents[escaping[round]]);
      probe(40);
    end

    // level-2 relocation
    for (int round = 0; round < 4; round++) begin
      do begin
        anchor = fresh_anchor();
        target = buckets_of(anchor);
        rows   = target ^ 32'h4444_4444;
        rows[8 * middle_way[round] +: 8] = target[8 * middle_way[round] +: 8] ^ 8'h33;
      end while (!(bucket_empty(0, rows[7:0]) && bucket_empty(1, rows[15:8]) && bucket_empty(2, rows[23:16])));
      blockers.delete();
      for (int way = 0; way < middle_way[round]; way++) begin
        for (int i = 0; i < 2; i++) begin
          blockers.push_back(key_in(4'((2 << way) - 1), rows));
          insert_key(blockers[$], 10'h010);
        end
      end
      for (int i = 0; i < 2; i++) begin
        middles[i] = key_in(4'((2 << middle_way[round]) - 1), rows);
        insert_key(middles[i], 10'h012);
        expect_equal("middle entry's way", tables.find_entry(middles[i]) / 512, middle_way[round]);
      end
      fill_neighbourhood(anchor, stuck[round], middle_way[round], rows[8 * middle_way[round] +: 8], 10'h010,
                         residents);
      pool_neighbourhood(anchor, residents);
      pool_add(middles[0]);
      pool_add(middles[1]);
      insert_key(anchor, 10'h011);
      expect_equal("relocation level", tables.last_level, 2);
      expect_equal("first moved entry", tables.last_moved[0], middles[0]);
      expect_equal("second moved entry", tables.last_moved[1], residents[stuck[round]]);
      probe(40);
    end

    // moved keys again
    delete_key(middles[0]);
    delete_key(residents[stuck[3]]);
    insert_key(middles[0], 10'h012);
    insert_key(residents[stuck[3]], 10'h010);
    probe(60);

    // level-2 relocation of the entry in slot 1
    // F in slot 0 of the candidate bucket is boxed in; F in slot 1 escapes
    // to a way-2 bucket that two spare keys held while F was placed.
    do begin
      anchor    = fresh_anchor();
      target    = buckets_of(anchor);
      rows      = target ^ 32'h3344_4444;
      spare_row = target[23:16] ^ 8'h5A;
    end while (!(bucket_empty(0, rows[7:0]) && bucket_empty(1, rows[15:8]) && bucket_empty(2, rows[23:16]) &&
                 bucket_empty(3, rows[31:24]) && bucket_empty(2, spare_row)));
    escape = {rows[31:24], spare_row, rows[15:0]};
    blockers.delete();
    for (int way = 0; way < 3; way++) begin
      for (int i = 0; i < 2; i++) begin
        blockers.push_back(key_in(4'((2 << way) - 1), rows));
        insert_key(blockers[$], 10'h010);
      end
    end
    for (int i = 0; i < 2; i++) begin
      spares[i] = key_in(4'h7, escape);
      insert_key(spares[i], 10'h010);
      expect_equal("spare entry's way", tables.find_entry(spares[i]) / 512, 2);
    end
    middles[0] = key_in(4'hF, rows);
    middles[1] = key_in(4'hF, escape);
    for (int i = 0; i < 2; i++) begin
      insert_key(middles[i], 10'h012);
      expect_equal("middle entry's place", home_slot(middles[i]), 6 + i);
    end
    delete_key(spares[1]);
    fill_neighbourhood(anchor, 1, 3, rows[31:24], 10'h010, residents);
    pool_neighbourhood(anchor, residents);
    pool_add(middles[0]);
    pool_add(middles[1]);
    insert_key(anchor, 10'h011);
    expect_equal("relocation level", tables.last_level, 2);
    expect_equal("first moved entry", tables.last_moved[0], middles[1]);
    expect_equal("second moved entry", tables.last_moved[1], residents[1]);
    probe(60);
    drain();
  endtask

  // ===========================================================================
  // Run: full
  // ===========================================================================

  task automatic run_full();
    bit [39:0] anchor;
    bit [39:0] residents [8];
    bit [39:0] key;
    bit [31:0] pattern;
    int        added;
    int        refused;
    int        relocated [3];

    write_mask(10'h020, 64'h0000_0000_0000_0020);
    write_mask(10'h021, 64'h0000_0000_0002_1000);
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 90;

    // nine keys, one neighbourhood
    anchor = fresh_anchor();
    write_mac(1'b1, mac_of(anchor), 10'h021, 6'd1);
    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h020, residents);
    pool.delete();
    foreach (residents[i]) begin
      pool_add(residents[i]);
    end
    pool_add(anchor);
    insert_key(anchor, 10'h020, 1'b1, 1'b1);
    expect_equal("insert into a full neighbourhood", pending_code, RESULT_FULL);
    probe(60);

    // insert after a delete
    delete_key(residents[5]);
    insert_key(anchor, 10'h020, 1'b1, 1'b1);
    expect_equal("insert after a delete", pending_code, RESULT_ADDED);
    probe(40);

    // confined random keys
    pattern = $urandom & 32'h0303_0303;
    pool.delete();
    added   = 0;
    refused = 0;
    relocated = '{0, 0, 0};
    while (refused < 3 && added < 40) begin
      key = key_in(4'hF, pattern, 32'hFCFC_FCFC);
      insert_key(key, 10'h021);
      pool_add(key);
      if (pending_code == RESULT_ADDED) begin
        added++;
        relocated[tables.last_level]++;
      end else begin
        refused++;
      end
      if ($urandom_range(3) == 0) begin
        probe(20);
        pool_percent = 90;
      end
    end
    $display("NOTE confined inserts: %0d added (%0d, %0d and %0d at levels 0, 1 and 2), %0d refused",
             added, relocated[0], relocated[1], relocated[2], refused);
    if (refused == 0) begin
      fail("the confined buckets never filled");
    end
    probe(60);
    drain();
  endtask

  // ===========================================================================
  // Run: back-pressure
  // ===========================================================================

  task automatic run_backpressure();
    bit [39:0] key;
    write_mask(10'h100, random64());
    write_mask(10'h101, random64());
    write_profile(10'd1, random64());
    write_vlan_row(9'h014, 64'h0A09_0A09_0A09_0A09);
    for (int i = 0; i < 4; i++) begin
      key = new_key(12'h0A0 + 12'(i));
      insert_key(key, 10'h100);
      pool_add(key);
    end
    key = new_key(12'h0A4);
    write_mac(1'b0, mac_of(key), 10'h101, 6'd3);
    pool_add(key);
    miss_vlans.push_back(12'h0A1);
    miss_vlans.push_back(12'h0A2);
    pool_percent = 70;

    // random resL_ready
    set_traffic(100);
    set_ready(READY_RANDOM, 50);
    idle(1500);

    // single-cycle drops
    set_ready(READY_PULSE, 15);
    idle(1500);

    // long holds
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ready_mode[lane] = (lane + round) % 2 ? READY_LOW : READY_PULSE;
      end
      idle(60 + 20 * round);
      for (int lane = 0; lane < 4; lane++) begin
        if (ready_mode[lane] == READY_LOW && req_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d still takes requests after its results stopped", lane));
        end
      end
      set_ready(READY_HIGH, 100);
      idle(40);
    end

    // sparse requests and a slow sink
    for (int lane = 0; lane < 4; lane++) begin
      request_percent[lane] = 30 + 20 * lane;
    end
    set_ready(READY_RANDOM, 70);
    idle(1500);
    $display("NOTE back-pressure: at most %0d results outstanding in a lane", max_pending);
    drain();
  endtask

  // ===========================================================================
  // Run: ECC
  // ===========================================================================

  task automatic run_ecc();
    bit [39:0] key;
    bit [39:0] neighbour;
    bit [39:0] doubled;
    bit [39:0] anchor;
    bit [39:0] residents [8];
    bit [39:0] group;
    bit [34:0] mac_single;
    bit [34:0] mac_double;
    bit [31:0] target;
    int        bits [8] = '{0, 27, 45, 50, 56, 57, 62, 63};

    for (int i = 0; i < 8; i++) begin
      write_mask(10'h040 + 10'(i), 64'h1 << (8 * i));
    end
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 80;
    zero_percent = 2;

    // single errors in IP entries
    for (int i = 0; i < 8; i++) begin
      set_inject(16'h0040 | 16'(bits[i]));
      key = new_key(12'h0E0);
      insert_key(key, 10'h040 + 10'(i));
      pool_add(key);
    end
    set_inject(16'h0);
    probe(60);
    pool_percent = 80;

    // double error in slot 1
    neighbour = key_in(4'h0, '0);
    insert_key(neighbour, 10'h041);
    target = buckets_of(neighbour);
    doubled = key_in(4'h1, target);
    set_inject(16'h4040 | 16'd3 | (16'd40 << 8));
    insert_key(doubled, 10'h042);
    expect_equal("slot of the doubled entry", tables.find_entry(doubled) % 2, 1);
    pool.delete();
    pool_add(neighbour);
    pool_add(doubled);
    probe(60);
    delete_key(doubled);
    probe(40);

    // VLAN, mask and profile writes
    write_vlan_row(neighbour[39:31], 64'h0909_0909_0909_0909);
    write_mask(10'h041, 64'h0041_0000_0000_0041);
    write_profile(10'd1, 64'hFF00_0000_0000_00FF);
    probe(60);
    set_inject(16'h0);

    // MAC entries
    mac_single = mac_of(new_key(12'h0E1));
    mac_double = mac_of(new_key(12'h0E1));
    set_inject(16'h0040 | 16'd20);
    write_mac(1'b0, mac_single, 10'h043, 6'd0);
    set_inject(16'h4040 | 16'd7 | (16'd51 << 8));
    write_mac(1'b1, mac_double, 10'h044, 6'd1);
    pool.delete();
    pool_add({mac_single[34:23], 5'd1, mac_single[22:0]});
    pool_add({mac_double[34:23], 5'd1, mac_double[22:0]});
    probe(60);

    // clean alias rewrite
    group = {mac_double[34:23], 5'd2, mac_double[22:0]};
    insert_key(group, 10'h045, 1'b1, 1'b1);
    set_inject(16'h0);
    pool_add(group);
    probe(60);

    // clean relocation move
    anchor = fresh_anchor();
    target = buckets_of(anchor);
    set_inject(16'h0040 | 16'd12);
    residents[0] = key_in(4'hF, {target[31:16], target[15:8] ^ 8'h21, target[7:0]});
    insert_key(residents[0], 10'h046);
    set_inject(16'h0);
    for (int i = 1; i < 8; i++) begin
      residents[i] = key_in(4'hF, target);
      insert_key(residents[i], 10'h047);
    end
    pool.delete();
    pool_add(residents[0]);
    pool_add(residents[1]);
    pool_add(anchor);
    probe(40);
    set_inject(16'h4040 | 16'd30 | (16'd31 << 8));
    insert_key(anchor, 10'h040);
    set_inject(16'h0);
    expect_equal("relocation level", tables.last_level, 1);
    probe(60);
    sweep_errors();
    drain();
  endtask

  // Every decoder sees a single error at each of the 64 word bits: the
  // error of each home slot and of each MAC way moves one bit a round.
  task automatic sweep_errors();
    bit [39:0] anchor;
    bit [39:0] residents  [8];
    bit [34:0] mac_keys   [2];
    bit [39:0] mac_groups [2];
    int        pairs      [10][2] = '{'{0, 63}, '{16, 57}, '{49, 50}, '{27, 28}, '{5, 40},
                                      '{62, 63}, '{33, 44}, '{1, 2}, '{0, 51}, '{22, 60}};

    // eight home slots and two MAC ways
    for (int i = 0; i < 10; i++) begin
      write_mask(10'h060 + 10'(i), random64());
    end
    anchor = fresh_anchor();
    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h060, residents);
    for (int m = 0; m < 2; m++) begin
      mac_keys[m]   = mac_of(new_key(12'h0E2 + 12'(m)));
      mac_groups[m] = {mac_keys[m][34:23], 5'd1, mac_keys[m][22:0]};
      write_mac(1'(m), mac_keys[m], 10'h068 + 10'(m), 6'd1);
    end
    pool.delete();
    foreach (residents[i]) begin
      pool_add(residents[i]);
    end
    pool_add(mac_groups[0]);
    pool_add(mac_groups[1]);
    pool_percent = 100;
    set_traffic(25);

    // single errors
    for (int position = 0; position < 64; position++) begin
      set_inject(16'h0040 | 16'(position));
      for (int i = 0; i < 8; i++) begin
        insert_key(residents[i], 10'h060 + 10'(i));
        expect_equal("insert with a single error", pending_code, RESULT_UPDATED);
      end
      for (int m = 0; m < 2; m++) begin
        write_mac(1'(m), mac_keys[m], 10'h068 + 10'(m), 6'd1);
      end
    end

    // double errors
    for (int i = 0; i < 10; i++) begin
      set_inject(16'h4040 | 16'(pairs[i][0]) | 16'(pairs[i][1] << 8));
      if (i < 8) begin
        insert_key(residents[i], 10'h060 + 10'(i));
      end else begin
        write_mac(1'(i - 8), mac_keys[i - 8], 10'h068 + 10'(i - 8), 6'd1);
      end
      idle(30);
    end
    set_inject(16'h0);
    probe(60);
  endtask

  // ===========================================================================
  // Run: alias counts
  // ===========================================================================

  task automatic run_alias();
    bit [11:0] vlan;
    bit [22:0] mac;
    bit [39:0] groups [32];
    bit [34:0] other_mac;
    bit [39:0] other_group;
    bit [31:0] row;
    bit [39:0] found;

    vlan = 12'h3C5;
    mac  = 23'($urandom);
    for (int i = 0; i < 32; i++) begin
      groups[i] = {vlan, 5'(i), mac};
      used_keys[groups[i]] = 1'b1;
    end
    write_mask(10'h155, 64'h5555_0000_0000_AAAA);
    write_mask(10'h156, 64'h0000_6666_6666_0000);
    write_mac(1'b1, {vlan, mac}, 10'h155, 6'd0);
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool.delete();
    pool_add(groups[0]);
    pool_add(groups[31]);

    // count 0, 1, 2 and then 32
    probe(40);
    insert_key(groups[1], 10'h156, 1'b1, 1'b1);
    probe(40);
    insert_key(groups[2], 10'h156, 1'b1, 1'b1);
    probe(40);
    for (int i = 3; i < 32; i++) begin
      insert_key(groups[i], 10'h156, 1'b1, 1'b1);
    end
    probe(40);
    set_inject(16'h4040 | 16'd1 | (16'd2 << 8));
    insert_key(groups[0], 10'h156, 1'b1, 1'b1);
    set_inject(16'h0);
    probe(40);

    // and down again
    for (int i = 31; i >= 2; i--) begin
      delete_key(groups[i], 1'b1, 1'b1);
    end
    probe(40);
    delete_key(groups[1], 1'b1, 1'b1);
    probe(40);
    delete_key(groups[0], 1'b1, 1'b1);
    probe(40);

    // CMD[5] clear
    insert_key(groups[7], 10'h156, 1'b1, 1'b0);
    probe(30);
    delete_key(groups[7], 1'b1, 1'b0);
    row = tables.mac_hashes({5'd0, vlan, mac});
    if (!tables.solve_key(1'b1, 32'h0000_FF00, row, {$urandom, 8'($urandom)}, {5'd0, 35'h7_FFFF_FFFF}, found)) begin
      fail("no MAC key found for the shared location");
    end
    other_mac   = found[34:0];
    other_group = {other_mac[34:23], 5'd3, other_mac[22:0]};
    insert_key(other_group, 10'h156, 1'b1, 1'b0);
    pool_add(other_group);
    pool_add({other_mac[34:23], 5'd4, other_mac[22:0]});
    probe(40);
    drain();
  endtask

  // ===========================================================================
  // Run: VLAN rows and profiles
  // ===========================================================================

  task automatic run_vlan();
    bit [8:0]  rows [4] = '{9'h00C, 9'h00D, 9'h10C, 9'h1FF};
    bit [63:0] row_bytes;
    bit [4:0]  profile_set [8] = '{5'd0, 5'd5, 5'd9, 5'(PROFILES - 1), 5'(PROFILES), 5'd31, 5'd5, 5'd9};
    bit [11:0] vlan;
    bit [39:0] key;

    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 100;
    zero_percent = 2;

    // every profile, then writes of other tables
    for (int index = 0; index < PROFILES; index++) begin
      write_profile(10'(index), random64());
    end
    for (int r = 0; r < 3; r++) begin
      row_bytes = '0;
      for (int v = 0; v < 8; v++) begin
        row_bytes[8 * v +: 8] = {5'(8 * r + v), FLOOD_ROUTER};
      end
      write_vlan_row(9'h040 + 9'(r), row_bytes);
    end
    write_mask(10'h203, random64());
    for (int index = 0; index < PROFILES; index++) begin
      vlan = {9'h040 + 9'(index / 8), 3'(index)};
      pool_add(new_key(vlan));
      if (index % 3 == 0) begin
        key = new_key(vlan);
        insert_key(key, 10'h203);
        pool_add(key);
      end
    end
    probe(200);
    pool.delete();

    write_profile(10'd0, random64());
    write_profile(10'd5, random64());
    write_profile(10'd9, random64());
    write_profile(10'(PROFILES - 1), 64'hFFFF_0000_FFFF_0000);
    write_profile(10'(PROFILES), random64());
    write_profile(10'd31, 64'h1);
    write_mask(10'h201, random64());
    write_mask(10'h302, random64());

    // neighbouring rows
    for (int r = 0; r < 4; r++) begin
      row_bytes = '0;
      for (int v = 0; v < 8; v++) begin
        row_bytes[8 * v +: 8] = {profile_set[(v + r) % 8], 3'(v + r)};
      end
      write_vlan_row(rows[r], row_bytes);
    end

    // groups in every VLAN
    for (int r = 0; r < 4; r++) begin
      for (int v = 0; v < 8; v++) begin
        vlan = {rows[r], 3'(v)};
        key  = new_key(vlan);
        pool_add(key);
        pool_add(new_key(vlan));
        if (v % 4 == 0) begin
          insert_key(key, 10'h201);
        end
      end
    end
    key = pool[5];
    write_mac(1'b0, mac_of(key), 10'h302, 6'd2);
    pool_add({key[39:28], 5'd9, key[22:0]});
    probe(200);

    // one row rewritten
    write_vlan_row(rows[1], 64'h0102_0304_0506_0700 | 64'h1111_1111_1111_1111);
    probe(200);
    write_vlan_row(rows[0], random64());
    probe(200);
    drain();
  endtask

  // ===========================================================================
  // Run: duplicates
  // ===========================================================================

  task automatic run_duplicates();
    bit [39:0] key;
    bit [39:0] sibling;
    bit [39:0] second;
    bit [39:0] absent;
    bit [39:0] anchor;
    bit [39:0] residents [8];
    bit [39:0] moved;
    bit [31:0] target;

    write_mask(10'h001, 64'h11);
    write_mask(10'h002, 64'h22);
    write_mask(10'h003, 64'h33);
    write_mask(10'h007, 64'h77);
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 100;
    zero_percent = 2;

    key     = new_key(12'h123);
    sibling = {key[39:28], key[27:23] ^ 5'd1, key[22:0]};
    second  = {key[39:28], key[27:23] ^ 5'd2, key[22:0]};
    absent  = {key[39:28], key[27:23] ^ 5'd3, key[22:0]};
    write_mac(1'b0, mac_of(key), 10'h007, 6'd0);
    pool_add(key);
    pool_add(sibling);

    insert_key(key, 10'h001, 1'b0, 1'b1);
    expect_equal("first insert", pending_code, RESULT_ADDED);
    probe(40);
    insert_key(key, 10'h002, 1'b0, 1'b1);
    expect_equal("repeated insert", pending_code, RESULT_UPDATED);
    probe(40);
    insert_key(key, 10'h003, 1'b0, 1'b1);
    probe(40);
    insert_key(second, 10'h001, 1'b0, 1'b1);
    probe(40);
    delete_key(absent, 1'b0, 1'b1);
    expect_equal("delete of an absent key", pending_code, RESULT_ABSENT);
    probe(40);
    delete_key(key, 1'b0, 1'b1);
    probe(40);
    delete_key(key, 1'b0, 1'b1);
    expect_equal("second delete", pending_code, RESULT_ABSENT);
    probe(40);

    // key in way 1, way 0 freed
    anchor = fresh_anchor();
    target = buckets_of(anchor);
    for (int i = 0; i < 2; i++) begin
      residents[i] = key_in(4'h1, target);
      insert_key(residents[i], 10'h001);
    end
    moved = key_in(4'h1, target);
    insert_key(moved, 10'h002);
    expect_equal("way of the third key", tables.find_entry(moved) / 512, 1);
    delete_key(residents[0]);
    pool.delete();
    pool_add(moved);
    pool_add(residents[1]);
    insert_key(moved, 10'h003);
    expect_equal("repeated insert with a free slot ahead", pending_code, RESULT_UPDATED);
    probe(40);
    delete_key(moved);
    probe(40);
    delete_key(moved);
    probe(20);

    // present key in every home slot
    anchor = fresh_anchor();
    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h001, residents);
    pool_neighbourhood(anchor, residents);
    for (int i = 0; i < 8; i++) begin
      expect_equal("home slot of the resident", home_slot(residents[i]), i);
      insert_key(residents[i], 10'h002);
      expect_equal($sformatf("repeated insert in home slot %0d", i), pending_code, RESULT_UPDATED);
      probe(24);
      delete_key(residents[i]);
      expect_equal($sformatf("delete in home slot %0d", i), pending_code, RESULT_DELETED);
      probe(24);
      insert_key(residents[i], 10'h003);
      expect_equal("resident back in its slot", home_slot(residents[i]), i);
    end
    probe(24);

    // one MAC key in both ways
    key = new_key(12'h124);
    pool.delete();
    pool_add({key[39:28], key[27:23] ^ 5'd7, key[22:0]});
    write_mac(1'b1, mac_of(key), 10'h002, 6'd3);
    probe(30);
    write_mac(1'b0, mac_of(key), 10'h003, 6'd1);
    probe(30);
    write_mac(1'b0, mac_of(key), 10'h001, 6'd0, 1'b0);
    probe(30);
    drain();
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  task automatic run_resets();
    bit [39:0] keys [4];
    bit [39:0] anchor;
    bit [39:0] residents [8];
    bit [31:0] target;
    bit [31:0] value;
    bit [1:0]  response;
    bit [1:0]  write_response;
    longint    accepted;
    longint    taken;
    longint    write_taken;
    int        start_bubbles;
    int        start_drops;
    int        axi_edges;

    write_mask(10'h0F0, 64'hF0);
    for (int i = 0; i < 4; i++) begin
      keys[i] = new_key(12'h0F0);
      insert_key(keys[i], 10'h0F0);
      pool_add(keys[i]);
    end
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 80;
    idle(100);

    // core reset in mid-traffic
    // A write and a read wait at the register port through the reset and
    // the clear, and both must be taken at its first ready edge.
    write_reg(REG_DATA0, 32'h1357_9BDF);
    write_reg(REG_DATA1, 32'h0F0F_0F0F);
    set_inject(16'h0005);
    accepted = -1;
    fork
      core_reset(20);
      begin
        idle(16);
        axi_tick();
        fork
          axi_read_direct(REG_STATUS, value, response, accepted);
          axi_write_direct(REG_DATA1, 32'h2468_ACE0, 4'hF, write_response, write_taken);
        join
        expect_equal("STATUS read just after the clear", value[1:0], 2'b01);
        expect_equal("STATUS read response just after the clear", response, OKAY);
        expect_equal("write response just after the clear", write_response, OKAY);
        expect_equal("edge of the write just after the clear", write_taken, accepted);
      end
    join
    if (accepted - release_cycle < CLEAR_CYCLES || accepted > up_cycle + 4 || accepted < up_cycle - 4) begin
      fail($sformatf("register read taken %0d cycles after the core reset, requests after %0d",
                     accepted - release_cycle, up_cycle - release_cycle));
    end
    check_reg(REG_DATA0, 32'h1357_9BDF);
    check_reg(REG_DATA1, 32'h2468_ACE0);
    check_reg(REG_ECC_INJECT, 32'h0005);
    set_inject(16'h0);
    probe(60);
    pool_percent = 80;

    // core reset during a relocation
    anchor = fresh_anchor();
    target = buckets_of(anchor);
    fill_neighbourhood(anchor, 0, 3, target[31:24] ^ 8'h77, 10'h0F0, residents);
    pool_add(anchor);
    pool_add(residents[0]);
    start_bubbles = bubbles;
    fork
      begin
        issue_start(OP_IP_INSERT, 1'b0, 1'b0, 10'd0, {4'd0, anchor[27:0]}, {6'd0, 10'h0F0, 4'd0, anchor[39:28]});
        expect_equal("relocation level", tables.last_level, 1);
        issue_finish(RESULT_ABORTED);
      end
      begin
        wait (bubbles > start_bubbles);
        idle(10);
        core_reset(16);
      end
    join
    write_mask(10'h0F0, 64'hF0);
    insert_key(anchor, 10'h0F0);
    expect_equal("insert after the abort", pending_code, RESULT_ADDED);
    probe(40);
    delete_key(anchor);
    expect_equal("delete after the abort", pending_code, RESULT_DELETED);
    probe(40);
    pool_percent = 80;

    // register port reset
    write_mask(10'h0F1, 64'hF1);
    write_mac(1'b1, mac_of(anchor), 10'h0F1, 6'd4);
    insert_key(anchor, 10'h0F0, 1'b1, 1'b1);
    set_inject(16'h0040 | 16'd5);
    issue_start(OP_IP_DELETE, 1'b1, 1'b1, 10'd0, {4'd0, anchor[27:0]}, {20'd0, anchor[39:28]});
    axi_tick();
    axi_rst_n     = 1'b0;
    tables.inject = '0;
    if (trace) begin
      $display("TRACE axi_reset");
    end
    start_drops = lone_drops;
    repeat (8) axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_CMD_STATUS;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_DATA1;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h8642_1357;
    s_axi_wstrb   = 4'hF;
    axi_tick();
    axi_rst_n = 1'b1;
    accepted  = cycle;
    fork
      axi_read_direct(REG_CMD_STATUS, value, response, taken);
      axi_write_direct(REG_DATA1, 32'h8642_1357, 4'hF, write_response, write_taken);
    join
    axi_edges = int'(taken - accepted + 1) / 2;
    $display("NOTE register read taken at axi_clk edge %0d after the register port reset", axi_edges);
    if (axi_edges != 5 || write_taken != taken) begin
      fail($sformatf("read and write taken %0d and %0d axi_clk edges after the register port reset", axi_edges,
                     int'(write_taken - accepted + 1) / 2));
    end
    expect_equal("CMD_STATUS after the register port reset", value[7:0], 8'h01);
    expect_equal("CMD_STATUS read response after the register port reset", response, OKAY);
    expect_equal("write response after the register port reset", write_response, OKAY);
    expect_equal("lane refusals during the register port reset", lone_drops - start_drops, 0);
    axi_write(REG_CMD, 32'h0000_0005, 4'hF, response);
    expect_equal("CMD write while the command completes", response, SLVERR);
    check_reg(REG_STATUS, 32'h3);
    check_reg(REG_ECC_INJECT, 32'h0);
    check_reg(REG_DATA0, 32'h0);
    check_reg(REG_DATA1, 32'h8642_1357);
    issue_finish(RESULT_NONE);
    start_bubbles = bubbles;
    idle(400);
    expect_equal("write slots after the command", bubbles - start_bubbles, 0);
    check_reg(REG_STATUS, 32'h1);
    pool_add({anchor[39:28], 5'd3, anchor[22:0]});
    probe(60);
    insert_key(anchor, 10'h0F0, 1'b1, 1'b1);
    probe(40);
    drain();
  endtask

  // ===========================================================================
  // Run: write slots against stalled lanes
  // ===========================================================================

  task automatic run_slots();
    bit [39:0] key;
    int        stalled;
    int        start_bubbles;

    write_mask(10'h0A0, 64'hA0A0);
    write_mask(10'h0A1, 64'hA1A1_0000);
    set_ready(READY_HIGH, 100);
    set_traffic(100);
    pool_percent = 85;
    // The stall starts inside the command's window, so every request that
    // waits in a stalled lane's request port was taken inside it. The pacer
    // holds the slot back behind the mask write, so the port is full by then.
    for (int round = 0; round < 8; round++) begin
      key = new_key(12'h0A0);
      pool_add(key);
      write_mask(10'h0A0 + 10'(round % 2), random64());
      start_bubbles = stalled_bubbles;
      issue_start(OP_IP_INSERT, 1'b0, 1'b0, 10'd0, {4'd0, key[27:0]}, {6'd0, 10'h0A0 + 10'(round % 2), 4'd0, key[39:28]});
      stalled = round % 4;
      ready_mode[stalled] = READY_LOW;
      if (round >= 4) begin
        ready_mode[(stalled + 1) % 4]    = READY_PULSE;
        ready_percent[(stalled + 1) % 4] = 30;
      end
      idle(40);
      if (req_ready[stalled] !== 1'b0) begin
        fail($sformatf("lane %0d takes requests while its results are held", stalled));
      end
      issue_finish();
      if (stalled_bubbles - start_bubbles != 1) begin
        fail($sformatf("%0d write slots seen while lane %0d was stalled, expected 1",
                       stalled_bubbles - start_bubbles, stalled));
      end
      idle(5 * round);
      set_ready(READY_HIGH, 100);
      idle(60);
    end
    probe(200);
    drain();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in run %s", cycle, test_name);
      $finish;
    end
  end

  initial begin
    int seed;
    // A gate-level run starts from random state, so the pins are judged only
    // once the bench itself has released the resets.
    watching   = 1'b0;
    core_up    = 1'b0;
    cmd_active = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      req_valid[lane]       = 1'b0;
      req_data[lane]        = '0;
      res_ready[lane]       = 1'b1;
      request_moved[lane]   = 1'b0;
      reopen[lane]          = 1'b0;
      reopen_wait[lane]     = 1'b0;
      traffic[lane]         = 1'b0;
      request_percent[lane] = 0;
      ready_mode[lane]      = READY_HIGH;
      ready_percent[lane]   = 100;
      tags[lane]            = '0;
      last_ready_low[lane]  = -1;
      last_result[lane]     = -1;
      results[lane]         = 0;
      ip_hits[lane]         = 0;
      mac_hits[lane]        = 0;
      corrected_least[lane] = 0;
      corrected_most[lane]  = 0;
      ecc_seen[lane]        = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    tables.clear();
    tables.inject = '0;

    // both resets
    repeat (16) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    watching  = 1'b1;
    release_cycle = cycle;
    begin
      bit up [4];
      int count;
      count = 0;
      up    = '{1'b0, 1'b0, 1'b0, 1'b0};
      while (count < 4 && cycle < 2000) begin
        @(negedge clk);
        for (int lane = 0; lane < 4; lane++) begin
          if (!up[lane] && req_ready[lane] === 1'b1) begin
            up[lane] = 1'b1;
            count++;
            if (cycle - release_cycle != READY_CYCLES) begin
              fail($sformatf("lane %0d took requests %0d cycles after reset", lane, cycle - release_cycle));
            end
          end
        end
      end
      if (count < 4) begin
        fail("reqL_ready did not rise after reset");
      end
    end
    core_up = 1'b1;
    $display("NOTE lanes take requests %0d cycles after the reset", cycle - release_cycle);

    case (test_name)
      "registers":    begin watchdog_limit = 30000;  run_registers();    end
      "workload":     begin watchdog_limit = 40000;  run_workload();     end
      "relocation":   begin watchdog_limit = 40000;  run_relocation();   end
      "full":         begin watchdog_limit = 60000;  run_full();         end
      "backpressure": begin watchdog_limit = 30000;  run_backpressure(); end
      "ecc":          begin watchdog_limit = 150000; run_ecc();          end
      "alias":        begin watchdog_limit = 60000;  run_alias();        end
      "vlan":         begin watchdog_limit = 30000;  run_vlan();         end
      "duplicates":   begin watchdog_limit = 30000;  run_duplicates();   end
      "resets":       begin watchdog_limit = 40000;  check_port_timing = 1'b0;  run_resets();  end
      "slots":        begin watchdog_limit = 30000;  run_slots();        end
      default:        fail($sformatf("no run named %s", test_name));
    endcase

    // counters once the lanes are idle
    drain();
    idle(40);
    check_counters();

    $display("NOTE run %s: %0d cycles, %0d results with resL_ready high, %0d write slots",
             test_name, cycle, clean_results, bubbles);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", cycle);
    end
    if (clean_results == 0) begin
      fail("no latency measured");
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
