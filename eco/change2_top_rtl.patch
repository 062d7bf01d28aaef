--- a/rtl/l2mc_axi_regs.sv
+++ b/rtl/l2mc_axi_regs.sv
@@ -67,6 +67,7 @@
   localparam logic [2:0]  REG_CMD_DATA0  = 3'd4;
   localparam logic [2:0]  REG_CMD_DATA1  = 3'd5;
   localparam logic [2:0]  REG_CMD        = 3'd6;
+  localparam logic [2:0]  REG_CMD_STATUS = 3'd7;
 
   localparam logic [1:0]  RESP_OKAY      = 2'b00;
   localparam logic [1:0]  RESP_SLVERR    = 2'b10;
@@ -266,6 +267,27 @@
   end
 
   // ===========================================================================
+  // Insert failure flag
+  // ===========================================================================
+
+  // A failed insert that ends as the clearing write takes effect leaves the
+  // flag set, so that no failure is lost.
+  logic status_clear;
+  logic insert_failed;
+
+  assign status_clear = register_write && write_word[2:0] == REG_CMD_STATUS && write_strb[1] && write_data[8];
+
+  always_ff @(posedge axi_clk) begin
+    if (!axi_reset_n) begin
+      insert_failed <= 1'b0;
+    end else if (command_request && core_ready && command_acknowledge && command_result == RESULT_FULL) begin
+      insert_failed <= 1'b1;
+    end else if (status_clear) begin
+      insert_failed <= 1'b0;
+    end
+  end
+
+  // ===========================================================================
   // Read channels
   // ===========================================================================
 
@@ -317,6 +339,8 @@
 
   // The status registers pass two multiplexer levels to the read data
   // register, which leaves slack for a status bit added by a metal change.
+  // The insert failure flag reads 0 while the port is in reset, which drops
+  // any pending read.
   always_comb begin
     case (read_word[2:0])
       REG_ID:         register_value = ID_VALUE;
@@ -326,7 +350,7 @@
       REG_CMD_DATA0:  register_value = cmd_data0;
       REG_CMD_DATA1:  register_value = cmd_data1;
       REG_CMD:        register_value = {6'd0, cmd_index, 10'd0, cmd_control};
-      default:        register_value = {24'd0, status_result, 3'd0, busy};
+      default:        register_value = {23'd0, insert_failed & axi_reset_n, status_result, 3'd0, busy};
     endcase
   end
 
