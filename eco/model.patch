--- a/model/l2mc_model.py
+++ b/model/l2mc_model.py
@@ -49,6 +49,9 @@
 TARGET_MASK0    = 8
 TARGET_PROFILE  = 12
 
+REVISIONS       = ("A0", "B0")
+STATUS_FAILED   = 1 << 8
+
 # ===========================================================================
 # Keys and entries
 # ===========================================================================
@@ -141,6 +144,51 @@
 
 
 # ===========================================================================
+# Command status register
+# ===========================================================================
+
+
+class CommandStatus:
+    """CMD_STATUS as the register port holds it, changed one axi_clk edge at a time."""
+
+    def __init__(self, revision="A0"):
+        if revision not in REVISIONS:
+            raise ValueError(f"unknown revision {revision}")
+        self.revision = revision
+        self.register_reset()
+
+    def register_reset(self, running=False):
+        """A command still running completes in the update partition, and its result is discarded."""
+        self.busy = int(running)
+        self.result = RESULT_NONE
+        self.failed = 0
+        self.discard = running
+
+    def issue(self):
+        self.busy = 1
+
+    def edge(self, result=None, write=None):
+        """One edge: a command's result stored, a write (data, strobe) to 0x01C taking effect, or both."""
+        failed = self.failed
+        if write is not None and self.revision == "B0":
+            data, strobe = write
+            if strobe & 0x2 and data & STATUS_FAILED:
+                failed = 0
+        if result is not None:
+            self.busy = 0
+            if self.discard:
+                self.discard = False
+            else:
+                self.result = result
+                if result == RESULT_FULL and self.revision == "B0":
+                    failed = 1
+        self.failed = failed
+
+    def read(self):
+        return self.busy | (self.result << 4) | (self.failed << 8)
+
+
+# ===========================================================================
 # Model
 # ===========================================================================
 
@@ -148,10 +196,13 @@
 class Model:
     """Tables of one lane (all lanes hold the same copy), the shadow, and the command engine."""
 
-    def __init__(self):
+    def __init__(self, revision="A0"):
+        self.revision = revision
+        self.status = CommandStatus(revision)
         self.inject = 0
         self.core_reset()
 
+    # The register port, and so CMD_STATUS, keeps its state through a core reset.
     def core_reset(self):
         self.shadow   = [[0] * ROWS for _ in range(IP_WAYS)]
         self.ip       = [[0] * ROWS for _ in range(IP_WAYS)]
@@ -340,7 +391,7 @@
         return (self.vlan[vlan >> 11][(vlan >> 3) & 0xFF] >> (8 * (vlan & 7))) & 0xFF
 
     def lookup(self, req):
-        return lookup(req, self, self, self)
+        return lookup(req, self, self, self, self.revision)
 
     def present(self, vlan, group):
         key = ip_key(vlan, group)
@@ -352,7 +403,7 @@
         return None
 
 
-def lookup(req, ip_tables, mac_tables, other_tables):
+def lookup(req, ip_tables, mac_tables, other_tables, revision="A0"):
     """A lookup reading IP rows from one model, MAC rows from another and the rest from a third."""
     dst = req & 0xFFFFFFFF
     vlan = (req >> 32) & 0xFFF
@@ -391,8 +442,12 @@
         mask = other_tables.mask[ip_index] | router
     elif mac_hit is not None:
         hit_class = CLASS_MAC
-        mask = other_tables.mask[mac_hit[0]] | router
         aliased = int(mac_hit[1] >= 2)
+        # B0 sends an aliased MAC hit to the router ports only
+        if aliased and revision == "B0":
+            mask = router
+        else:
+            mask = other_tables.mask[mac_hit[0]] | router
     else:
         hit_class = CLASS_MISS
         mask = {0: 0, 1: router, 2: MASK64}.get(flood, 0)
