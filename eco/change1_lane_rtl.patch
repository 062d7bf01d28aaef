--- a/rtl/l2mc_lane_merge.sv
+++ b/rtl/l2mc_lane_merge.sv
@@ -64,9 +64,11 @@
   logic [63:0] port_mask;
   logic [63:0] source_port;
 
-  // Keep this stage shallow: the aliased bit is registered on its own so
-  // that a later change can gate the group mask with it.
-  assign port_mask   = (group_mask & {PORTS{use_group}}) | merge_base;
+  // An IP miss on an aliased MAC group goes to the router ports alone.
+  logic take_group;
+
+  assign take_group  = use_group & ~merge_aliased;
+  assign port_mask   = (group_mask & {PORTS{take_group}}) | merge_base;
   assign source_port = 64'd1 << merge_source;
 
   assign result_valid                 = merge_valid;
