--- a/tb/l2mc_tb_pkg.sv
+++ b/tb/l2mc_tb_pkg.sv
@@ -518,8 +518,8 @@
         mask      = read_row(8 + ip_index[9:8], ip_index[7:0], other_old)[63:0] | router;
       end else if (mac_hit) begin
         hit_class = CLASS_MAC;
-        mask      = read_row(8 + mac_index[9:8], mac_index[7:0], other_old)[63:0] | router;
         aliased   = count >= 2;
+        mask      = aliased ? router : read_row(8 + mac_index[9:8], mac_index[7:0], other_old)[63:0] | router;
       end else begin
         hit_class = CLASS_MISS;
         case (vlan_byte[2:0])
--- a/tb/l2mc_tb.sv
+++ b/tb/l2mc_tb.sv
@@ -161,6 +161,12 @@
   int       version      = 0;
   bit [3:0] pending_code = '0;
 
+  // CMD_STATUS[8], set by a refused insert
+  bit       insert_failed = 1'b0;
+
+  // A core reset takes a version of its own, so the command is remembered.
+  int       command_version = 0;
+
   // core state seen at the pins
   bit     core_up       = 1'b0;
   longint release_cycle = 0;
@@ -228,6 +234,9 @@
   int clean_results = 0;
   int max_pending   = 0;
 
+  // results by class and aliased bit, class * 2 + aliased
+  int outcomes [6];
+
   bit [39:0] pool         [$];
   int        pool_percent = 0;
   bit [11:0] miss_vlans   [$];
@@ -375,6 +384,7 @@
     end
 
     results[lane]++;
+    outcomes[result[65:64] * 2 + result[66]]++;
     ip_hits[lane]        += result[65:64] == CLASS_IP;
     mac_hits[lane]       += result[65:64] == CLASS_MAC;
     ecc_seen[lane]       += result[67];
@@ -661,6 +671,7 @@
   bit [3:0]  job_strobe;
   bit [31:0] job_read_data;
   bit [1:0]  job_response;
+  longint    job_taken;
   int        jobs_asked    = 0;
   int        jobs_done     = 0;
 
@@ -674,6 +685,7 @@
       end else begin
         axi_read_direct(job_address, job_read_data, job_response, taken);
       end
+      job_taken = taken;
       jobs_done++;
     end
   end
@@ -709,6 +721,14 @@
         end
       end
     end
+    if (address == REG_CMD_STATUS) begin
+      if (strobe[1] && data[8]) begin
+        insert_failed = 1'b0;
+      end
+      if (trace) begin
+        $display("TRACE status_write data=%h strobe=%h", data, strobe);
+      end
+    end
   endtask
 
   task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
@@ -721,6 +741,9 @@
     bit [31:0] data;
     read_reg(address, data);
     expect_equal($sformatf("register %h", address), data & care, wanted & care);
+    if (trace && address == REG_CMD_STATUS) begin
+      $display("TRACE status_read value=%h", data);
+    end
   endtask
 
   // ===========================================================================
@@ -738,6 +761,7 @@
     end
     cmd_active   = 1'b1;
     version++;
+    command_version = version;
     pending_code = tables.command(op, way, mac_update, index, data0, data1);
     if (trace) begin
       $display("TRACE cmd version=%0d op=%0d way=%0d update=%0d index=%h data0=%h data1=%h inject=%h",
@@ -748,14 +772,24 @@
     expect_equal("CMD write response", response, OKAY);
   endtask
 
-  task automatic issue_finish(int wanted = -1);
+  // failed gives the flag expected afterwards where a clear met the command's end.
+  task automatic issue_finish(int wanted = -1, int failed = -1);
     bit [31:0] status;
+    bit [3:0]  code;
     do begin
       read_reg(REG_CMD_STATUS, status);
     end while (status[0]);
-    expect_equal($sformatf("result of command %0d", version), status[7:4], wanted >= 0 ? wanted : pending_code);
+    code = wanted >= 0 ? 4'(wanted) : pending_code;
+    expect_equal($sformatf("result of command %0d", command_version), status[7:4], code);
+    if (failed >= 0) begin
+      insert_failed = failed[0];
+    end else if (code == RESULT_FULL) begin
+      insert_failed = 1'b1;
+    end
+    expect_equal($sformatf("insert failure flag after command %0d", command_version), status[8], insert_failed);
+    expect_equal("unused bits of CMD_STATUS", status & 32'hFFFF_FE0E, 0);
     if (trace) begin
-      $display("TRACE status version=%0d result=%0d", version, status[7:4]);
+      $display("TRACE status version=%0d result=%0d value=%h", command_version, status[7:4], status);
     end
     cmd_active = 1'b0;
     window_end = cycle + WINDOW;
@@ -1158,6 +1192,7 @@
     end
     cmd_active   = 1'b1;
     version++;
+    command_version = version;
     pending_code = tables.command(OP_MASK_WRITE, 1'b0, 1'b0, 10'h342, 32'h1, 32'h8000_0000);
     if (trace) begin
       $display("TRACE cmd version=%0d op=%0d way=0 update=0 index=342 data0=00000001 data1=80000000 inject=%h",
@@ -2067,6 +2102,7 @@
     axi_tick();
     axi_rst_n     = 1'b0;
     tables.inject = '0;
+    insert_failed = 1'b0;
     if (trace) begin
       $display("TRACE axi_reset");
     end
@@ -2092,7 +2128,7 @@
       fail($sformatf("read and write taken %0d and %0d axi_clk edges after the register port reset", axi_edges,
                      int'(write_taken - accepted + 1) / 2));
     end
-    expect_equal("CMD_STATUS after the register port reset", value[7:0], 8'h01);
+    expect_equal("CMD_STATUS after the register port reset", value, 32'h01);
     expect_equal("CMD_STATUS read response after the register port reset", response, OKAY);
     expect_equal("write response after the register port reset", write_response, OKAY);
     expect_equal("lane refusals during the register port reset", lone_drops - start_drops, 0);
@@ -2161,6 +2197,310 @@
   endtask
 
   // ===========================================================================
+  // Run: revision
+  // ===========================================================================
+
+  // The next axi_clk edge at or after the given clk edge, seen from a falling
+  // edge of clk.
+  function automatic longint axi_edge_from(longint edge_number);
+    longint next_edge;
+    next_edge = axi_clk === 1'b0 ? cycle + 1 : cycle + 2;
+    if (edge_number > next_edge) begin
+      next_edge = next_edge + 2 * ((edge_number - next_edge + 1) / 2);
+    end
+    return next_edge;
+  endfunction
+
+  // Reads and writes whose address moves at a given axi_clk edge
+  task automatic start_before(longint edge_number);
+    do begin
+      @(negedge clk);
+    end while (cycle + 3 < edge_number);
+    if (cycle + 3 != edge_number || axi_clk !== 1'b0) begin
+      fail($sformatf("transfer at edge %0d cannot be placed", edge_number));
+    end
+  endtask
+
+  task automatic read_at(input bit [11:0] address, input longint edge_number, output bit [31:0] value);
+    bit [1:0] response;
+    longint   taken;
+    start_before(edge_number);
+    axi_read_direct(address, value, response, taken);
+    expect_equal($sformatf("edge of the read of %h", address), taken, edge_number);
+    expect_equal($sformatf("read response of %h", address), response, OKAY);
+  endtask
+
+  task automatic write_at(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint edge_number);
+    bit [1:0] response;
+    longint   taken;
+    start_before(edge_number);
+    axi_write_direct(address, data, strobe, response, taken);
+    expect_equal($sformatf("edge of the write of %h", address), taken, edge_number);
+    expect_equal($sformatf("write response of %h", address), response, OKAY);
+  endtask
+
+  // insert into a full neighbourhood, left running
+  task automatic insert_refused(bit [39:0] key);
+    issue_start(OP_IP_INSERT, 1'b0, 1'b0, 10'd0, {4'($urandom), key[27:0]},
+                {6'($urandom), 10'h2A0, 4'($urandom), key[39:28]});
+  endtask
+
+  // register port reset, with a read of CMD_STATUS waiting through it
+  task automatic register_reset(output bit [31:0] first_status);
+    bit [1:0] response;
+    longint   taken;
+    check_port_timing = 1'b0;
+    axi_tick();
+    axi_rst_n     = 1'b0;
+    tables.inject = '0;
+    insert_failed = 1'b0;
+    if (trace) begin
+      $display("TRACE axi_reset");
+    end
+    repeat (8) axi_tick();
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr  = REG_CMD_STATUS;
+    axi_tick();
+    axi_rst_n = 1'b1;
+    axi_read_direct(REG_CMD_STATUS, first_status, response, taken);
+    expect_equal("CMD_STATUS read response after the register port reset", response, OKAY);
+    check_port_timing = 1'b1;
+  endtask
+
+  // A refused insert whose result is stored at edge store, with a clear of
+  // the flag taking effect shift cycles from it. The read sees the state
+  // after the earlier of the two.
+  task automatic clear_near_store(bit [39:0] anchor, longint store_delay, int read_lag, int shift);
+    bit [31:0] value;
+    longint    store;
+    longint    effect;
+    longint    seen;
+    issue(4'd0, 1'b0, 1'b0, 10'd0, 32'h0, 32'h0);
+    insert_refused(anchor);
+    store  = job_taken + store_delay;
+    effect = store + shift;
+    seen   = shift < 0 ? effect : store;
+    fork
+      write_at(REG_CMD_STATUS, 32'h0000_0100, 4'b0010, effect - 2);
+      read_at(REG_CMD_STATUS, seen + read_lag, value);
+    join
+    // A clear at the edge of the result is replayed before it, with the same outcome.
+    if (trace) begin
+      if (shift > 0) begin
+        $display("TRACE done version=%0d", command_version);
+      end
+      $display("TRACE status_write data=00000100 strobe=2");
+    end
+    if (shift < 0) begin
+      expect_equal("CMD_STATUS with the clear one edge before the result", value & 32'h1F1, 32'h0B1);
+    end else begin
+      expect_equal($sformatf("CMD_STATUS at the result, clear %0d cycles after it", shift), value & 32'h1F0, 32'h180);
+    end
+    issue_finish(-1, shift <= 0);
+  endtask
+
+  task automatic run_revision();
+    bit [11:0] vlan;
+    bit [11:0] empty_vlan;
+    bit [34:0] mac_keys [7];
+    bit [5:0]  counts   [7] = '{6'd0, 6'd1, 6'd2, 6'd32, 6'd63, 6'd1, 6'd32};
+    bit [39:0] ip_group;
+    bit [39:0] alias_group;
+    bit [39:0] anchor;
+    bit [39:0] residents [8];
+    bit [39:0] key;
+    bit [31:0] value;
+    bit [31:0] calibration;
+    bit [1:0]  response;
+    longint    base;
+    longint    store_delay;
+    longint    previous;
+    longint    taken;
+    int        read_lag;
+    int        seen [6];
+
+    // reset value, first access after both resets
+    check_reg(REG_CMD_STATUS, 32'h0);
+
+    // lookup outcomes: router ports of profile 3, group masks apart from them
+    vlan       = 12'h2A8;
+    empty_vlan = 12'h2A9;
+    write_profile(10'd3, 64'hF0F0_0F0F_00FF_0003);
+    write_mask(10'h2A0, 64'h0F0F_F0F0_FF00_0F00);
+    write_mask(10'h2A1, 64'h0000_FFFF_0000_FFFF);
+    write_vlan_row(vlan[11:3], {48'd0, 5'(PROFILES), FLOOD_ALL, 5'd3, FLOOD_ROUTER});
+    set_ready(READY_HIGH, 100);
+    set_traffic(100);
+    pool.delete();
+    pool_percent = 90;
+    for (int i = 0; i < 7; i++) begin
+      mac_keys[i] = mac_of(new_key(i < 5 ? vlan : empty_vlan));
+      write_mac(1'(i), mac_keys[i], 10'h2A0 + 10'(i % 2), counts[i]);
+      pool_add({mac_keys[i][34:23], 5'd30, mac_keys[i][22:0]});
+      pool_add({mac_keys[i][34:23], 5'd31, mac_keys[i][22:0]});
+    end
+    miss_vlans.push_back(vlan);
+    miss_vlans.push_back(empty_vlan);
+
+    // IP hit over a MAC entry of count 32
+    ip_group = {mac_keys[3][34:23], 5'd0, mac_keys[3][22:0]};
+    insert_key(ip_group, 10'h2A1);
+    pool_add(ip_group);
+    seen         = outcomes;
+    pool_percent = 90;
+    idle(300);
+
+    // count raised to 2 and back by an insert and a delete
+    alias_group = {mac_keys[1][34:23], 5'd5, mac_keys[1][22:0]};
+    insert_key(alias_group, 10'h2A0, 1'b1, 1'b1);
+    pool_add(alias_group);
+    idle(80);
+    delete_key(alias_group, 1'b1, 1'b1);
+    idle(80);
+    for (int i = 0; i < 6; i++) begin
+      if (i != 1 && i != 5 && outcomes[i] - seen[i] < 50) begin
+        fail($sformatf("%0d results of class %0d with aliased %0d", outcomes[i] - seen[i], i / 2, i % 2));
+      end
+    end
+
+    // insert refused: the flag rises and stays
+    anchor = fresh_anchor();
+    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h2A0, residents);
+    pool_neighbourhood(anchor, residents);
+    insert_refused(anchor);
+    issue_finish();
+    key = new_key(vlan);
+    write_mask(10'h2A2, random64());
+    insert_key(key, 10'h2A2);
+    insert_key(key, 10'h2A1);
+    delete_key(key);
+    delete_key(key);
+    issue(4'd9, 1'b0, 1'b0, 10'd0, 32'h0, 32'h0);
+    write_profile(10'(PROFILES), 64'h1);
+    expect_equal("flag after later commands", insert_failed, 1'b1);
+
+    // writes that leave it
+    write_reg(REG_CMD_STATUS, 32'h0);
+    check_reg(REG_CMD_STATUS, 32'h1B0);
+    write_reg(REG_CMD_STATUS, 32'hFFFF_FEFF);
+    check_reg(REG_CMD_STATUS, 32'h1B0);
+    write_reg(REG_CMD_STATUS, 32'hFFFF_FFFF, 4'b1101);
+    check_reg(REG_CMD_STATUS, 32'h1B0);
+
+    // write one to clear, with a read at the same edge
+    base = axi_edge_from(cycle + 8);
+    fork
+      write_at(REG_CMD_STATUS, 32'h0000_0100, 4'b0010, base);
+      read_at(REG_CMD_STATUS, base, value);
+    join
+    insert_failed = 1'b0;
+    if (trace) begin
+      $display("TRACE status_write data=00000100 strobe=2");
+    end
+    expect_equal("CMD_STATUS read with the clearing write", value, 32'h1B0);
+    check_reg(REG_CMD_STATUS, 32'h0B0);
+    write_reg(REG_CMD_STATUS, 32'hFFFF_FFFF);
+    check_reg(REG_CMD_STATUS, 32'h0B0);
+    insert_refused(anchor);
+    issue_finish();
+    write_reg(REG_CMD_STATUS, 32'hFFFF_FFFF);
+    check_reg(REG_CMD_STATUS, 32'h080);
+
+    // edge at which a read sees a write
+    write_reg(REG_DATA0, 32'h0);
+    base = axi_edge_from(cycle + 8);
+    fork
+      write_at(REG_DATA0, 32'h600D_0001, 4'hF, base);
+      read_at(REG_DATA0, base + 2, calibration);
+    join
+    read_lag = calibration == 32'h600D_0001 ? 0 : 2;
+
+    // edge at which a refused insert stores its result
+    issue(4'd0, 1'b0, 1'b0, 10'd0, 32'h0, 32'h0);
+    insert_refused(anchor);
+    base     = job_taken;
+    previous = base;
+    do begin
+      axi_read_direct(REG_CMD_STATUS, value, response, taken);
+      if (value[7:4] != RESULT_FULL) begin
+        previous = taken;
+      end
+    end while (value[7:4] != RESULT_FULL && taken - base < 5000);
+    issue_finish();
+    store_delay = taken - base - read_lag;
+    for (longint probe_edge = previous + 2; probe_edge < taken; probe_edge += 2) begin
+      issue(4'd0, 1'b0, 1'b0, 10'd0, 32'h0, 32'h0);
+      insert_refused(anchor);
+      read_at(REG_CMD_STATUS, job_taken + probe_edge - base, value);
+      issue_finish();
+      if (value[7:4] == RESULT_FULL) begin
+        store_delay = probe_edge - base - read_lag;
+        break;
+      end
+    end
+    $display("NOTE refused insert stored %0d cycles after its CMD write, reads lag %0d cycles", store_delay, read_lag);
+    if (store_delay < 120) begin
+      fail($sformatf("refused insert ends %0d cycles after its CMD write, too soon to meet a reset", store_delay));
+    end
+
+    // clear one edge before, at and after the result
+    clear_near_store(anchor, store_delay, read_lag, -2);
+    clear_near_store(anchor, store_delay, read_lag, 0);
+    clear_near_store(anchor, store_delay, read_lag, 2);
+
+    // core reset alone: the flag stays, first read after the clear
+    insert_refused(anchor);
+    issue_finish();
+    check_port_timing = 1'b0;
+    fork
+      core_reset(20);
+      begin
+        idle(16);
+        axi_tick();
+        axi_read_direct(REG_CMD_STATUS, value, response, taken);
+        expect_equal("CMD_STATUS read first after the core reset", value, 32'h180);
+        expect_equal("CMD_STATUS read response after the core reset", response, OKAY);
+      end
+    join
+    check_port_timing = 1'b1;
+    if (trace) begin
+      $display("TRACE status_read value=%h", value);
+    end
+
+    // insert cut short by a core reset
+    write_reg(REG_CMD_STATUS, 32'h0000_0100, 4'b0010);
+    anchor = fresh_anchor();
+    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h2A0, residents);
+    pool_neighbourhood(anchor, residents);
+    insert_refused(anchor);
+    core_reset(16);
+    issue_finish(RESULT_ABORTED);
+    check_reg(REG_CMD_STATUS, 32'h0A0);
+
+    // register port reset alone: cleared, first read 0
+    anchor = fresh_anchor();
+    fill_neighbourhood(anchor, 0, 4, 8'd0, 10'h2A0, residents);
+    pool_neighbourhood(anchor, residents);
+    insert_refused(anchor);
+    issue_finish();
+    register_reset(value);
+    expect_equal("CMD_STATUS read first after the register port reset", value, 32'h0);
+    if (trace) begin
+      $display("TRACE status_read value=%h", value);
+    end
+
+    // refused insert running through a register port reset
+    insert_refused(anchor);
+    register_reset(value);
+    expect_equal("CMD_STATUS read first after a register port reset during an insert", value, 32'h1);
+    issue_finish(RESULT_NONE);
+    issue(4'd0, 1'b0, 1'b0, 10'd0, 32'h0, 32'h0);
+    check_reg(REG_CMD_STATUS, 32'h0B0);
+    probe(60);
+    drain();
+  endtask
+
+  // ===========================================================================
   // Run selection
   // ===========================================================================
 
@@ -2251,6 +2591,7 @@
       "duplicates":   begin watchdog_limit = 30000;  run_duplicates();   end
       "resets":       begin watchdog_limit = 40000;  check_port_timing = 1'b0;  run_resets();  end
       "slots":        begin watchdog_limit = 30000;  run_slots();        end
+      "revision":     begin watchdog_limit = 40000;  run_revision();     end
       default:        fail($sformatf("no run named %s", test_name));
     endcase
 
