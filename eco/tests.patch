--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -471,3 +471,187 @@
     model.core_reset()
     assert model.inject == 0x45
     assert look(model, 0x001_0000001).word == (m.CLASS_MISS << 64) | (0x1234 << 68)
+
+# ===========================================================================
+# B0: lookup outcome
+# ===========================================================================
+
+ROUTER = 0xF0F0_0F0F_00FF_0003
+GROUP  = 0x0F0F_F0F0_FF00_0F00
+
+
+def b0_tables(revision, count, vlan=0x2A8, profile=3):
+    """Router ports of a profile on a VLAN, and one MAC entry of the given alias count."""
+    model = m.Model(revision)
+    model.command(m.OP_PROFILE_WRITE, index=3, data0=ROUTER & 0xFFFFFFFF, data1=ROUTER >> 32)
+    mask_write(model, 0x2A0, GROUP)
+    row = (1 | (profile << 3)) << (8 * (vlan & 7))
+    model.command(m.OP_VLAN_WRITE, index=vlan >> 3, data0=row & 0xFFFFFFFF, data1=row >> 32)
+    mac = 0x5A5A5A
+    model.command(m.OP_MAC_WRITE, 1, 0, 0, mac | (1 << 31), vlan | (0x2A0 << 16) | (count << 26))
+    return model, (vlan << 28) | (7 << 23) | mac
+
+
+def test_unknown_revision_is_refused():
+    with pytest.raises(ValueError):
+        m.Model("C0")
+
+
+@pytest.mark.parametrize("revision", m.REVISIONS)
+@pytest.mark.parametrize("count", [0, 1, 2, 32, 63])
+def test_ip_miss_outcome_by_alias_count(revision, count):
+    model, key = b0_tables(revision, count)
+    fields = m.result_fields(look(model, key, source=4).word)
+    aliased = count >= 2
+    assert fields["class"] == m.CLASS_MAC and fields["aliased"] == int(aliased)
+    if aliased and revision == "B0":
+        assert fields["mask"] == ROUTER
+    else:
+        assert fields["mask"] == GROUP | ROUTER
+
+
+@pytest.mark.parametrize("revision", m.REVISIONS)
+def test_ip_hit_keeps_group_over_aliased_mac(revision):
+    model, key = b0_tables(revision, 32)
+    ip_group = key & ~(0x1F << 23)
+    mask_write(model, 0x2A1, 0xFFFF_0000_0000)
+    insert(model, ip_group, index=0x2A1)
+    fields = m.result_fields(look(model, ip_group, source=4).word)
+    assert fields["class"] == m.CLASS_IP and fields["aliased"] == 0
+    assert fields["mask"] == 0xFFFF_0000_0000 | ROUTER
+    assert m.result_fields(look(model, key, source=4).word)["mask"] == (ROUTER if revision == "B0" else GROUP | ROUTER)
+
+
+def test_b0_aliased_hit_prunes_source_and_empty_profile():
+    model, key = b0_tables("B0", 2)
+    assert m.result_fields(look(model, key, source=0).word)["mask"] == ROUTER & ~1
+    model, key = b0_tables("B0", 2, profile=m.NUM_PROFILES)
+    fields = m.result_fields(look(model, key, source=0).word)
+    assert fields["class"] == m.CLASS_MAC and fields["aliased"] == 1 and fields["mask"] == 0
+
+
+def test_b0_outcome_follows_count_of_entry_read():
+    model, key = b0_tables("B0", 1)
+    vlan, mac = key >> 28, key & 0x7FFFFF
+    member = (vlan << 28) | (5 << 23) | mac
+    assert m.result_fields(look(model, key, source=4).word)["mask"] == GROUP | ROUTER
+    assert insert(model, member, index=0x2A0, way=1, mac_update=1) == m.RESULT_ADDED
+    fields = m.result_fields(look(model, key, source=4).word)
+    assert fields["aliased"] == 1 and fields["mask"] == ROUTER
+    assert delete(model, member, way=1, mac_update=1) == m.RESULT_DELETED
+    assert m.result_fields(look(model, key, source=4).word)["mask"] == GROUP | ROUTER
+
+
+def test_b0_miss_unchanged():
+    model, _ = b0_tables("B0", 2)
+    fields = m.result_fields(model.lookup(m.request(0x1234567, 0x2A8, 4, 1)).word)
+    assert fields["class"] == m.CLASS_MISS and fields["mask"] == ROUTER
+
+# ===========================================================================
+# B0: insert failure flag
+# ===========================================================================
+
+CLEAR = (0x100, 0x2)
+
+
+def failed_once(revision="B0"):
+    status = m.CommandStatus(revision)
+    status.issue()
+    status.edge(result=m.RESULT_FULL)
+    return status
+
+
+@pytest.mark.parametrize("revision", m.REVISIONS)
+def test_status_reset_value(revision):
+    assert m.CommandStatus(revision).read() == 0
+    assert m.Model(revision).status.read() == 0
+
+
+def test_failed_insert_sets_flag_in_b0_only():
+    assert failed_once("B0").read() == 0x180
+    assert failed_once("A0").read() == 0x080
+
+
+def test_flag_is_sticky():
+    status = failed_once()
+    for result in (m.RESULT_ADDED, m.RESULT_UPDATED, m.RESULT_DELETED, m.RESULT_WRITTEN, m.RESULT_ABSENT,
+                   m.RESULT_ABORTED, m.RESULT_INVALID, m.RESULT_FULL):
+        status.issue()
+        assert status.read() & 0x101 == 0x101
+        status.edge(result=result)
+        assert status.read() == 0x100 | (result << 4)
+
+
+@pytest.mark.parametrize("write, kept", [((0x100, 0x2), 0), ((0xFFFFFFFF, 0xF), 0), ((0x0, 0xF), 1),
+                                         ((0xFFFFFEFF, 0xF), 1), ((0x100, 0xD), 1), ((0x100, 0x1), 1)])
+def test_flag_write_one_to_clear(write, kept):
+    status = failed_once()
+    status.edge(write=write)
+    assert status.read() == (kept << 8) | 0x080
+
+
+def test_clear_against_failed_insert():
+    before = failed_once()
+    before.issue()
+    before.edge(write=CLEAR)
+    assert before.read() == 0x081
+    before.edge(result=m.RESULT_FULL)
+    assert before.read() == 0x180
+    same = failed_once()
+    same.issue()
+    same.edge(result=m.RESULT_FULL, write=CLEAR)
+    assert same.read() == 0x180
+    cleared = m.CommandStatus("B0")
+    cleared.issue()
+    cleared.edge(result=m.RESULT_FULL, write=CLEAR)
+    assert cleared.read() == 0x180
+    after = failed_once()
+    after.edge(write=CLEAR)
+    assert after.read() == 0x080
+    other = failed_once()
+    other.issue()
+    other.edge(result=m.RESULT_ADDED, write=CLEAR)
+    assert other.read() == 0x010
+
+
+def test_a0_ignores_clear():
+    status = m.CommandStatus("A0")
+    status.issue()
+    status.edge(result=m.RESULT_WRITTEN, write=CLEAR)
+    assert status.read() == 0x040
+
+
+def test_register_reset_clears_flag_and_drops_running_insert():
+    status = failed_once()
+    status.register_reset()
+    assert status.read() == 0
+    status = failed_once()
+    status.issue()
+    status.register_reset(running=True)
+    assert status.read() == 0x001
+    status.edge(result=m.RESULT_FULL)
+    assert status.read() == 0
+    status.issue()
+    status.edge(result=m.RESULT_WRITTEN)
+    assert status.read() == 0x040
+
+
+def test_core_reset_keeps_flag_and_aborted_sets_nothing():
+    model = m.Model("B0")
+    model.status.issue()
+    model.status.edge(result=m.RESULT_FULL)
+    model.core_reset()
+    assert model.status.read() == 0x180
+    model.status.edge(write=CLEAR)
+    model.status.issue()
+    model.core_reset()
+    model.status.edge(result=m.RESULT_ABORTED)
+    assert model.status.read() == 0x0A0
+
+
+def test_full_neighbourhood_sets_flag():
+    model = m.Model("B0")
+    anchor, _ = build_neighbourhood(model)
+    model.status.issue()
+    model.status.edge(result=insert(model, anchor))
+    assert model.status.read() == 0x180
--- a/tests/test_bench_trace.py
+++ b/tests/test_bench_trace.py
@@ -15,7 +15,8 @@
 import l2mc_model as m  # noqa: E402
 
 BUILD = ROOT / "build" / "bench" / "trace"
-RUNS = ["relocation", "full", "ecc", "alias", "duplicates", "vlan", "resets", "registers"]
+RUNS = ["relocation", "full", "ecc", "alias", "duplicates", "vlan", "resets", "registers", "revision"]
+REVISION = "B0"
 PACKAGES = ["rtl/l2mc_tables_pkg.sv", "rtl/l2mc_pkg.sv"]
 BENCH = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
          "tb/l2mc_tb_pkg.sv", "tb/l2mc_tb.sv"]
@@ -59,13 +60,15 @@
 
 
 class Replay:
-    """Replays the commands of a trace and judges every lookup and result code."""
+    """Replays the commands of a trace and judges every lookup, result code and command status read."""
 
     def __init__(self):
-        self.model = m.Model()
+        self.model = m.Model(REVISION)
+        self.register = self.model.status
         self.states = {0: self.model.copy()}
         self.codes = {}
         self.cut = set()
+        self.stored = set()
         self.lookups = 0
         self.commands = 0
 
@@ -75,6 +78,7 @@
         self.codes[version] = self.model.command(int(f["op"]), int(f["way"]), int(f["update"]),
                                                  int(f["index"], 16), int(f["data0"], 16), int(f["data1"], 16))
         self.states[version] = self.model.copy()
+        self.register.issue()
 
     def core_reset(self, f):
         version = int(f["version"])
@@ -82,27 +86,40 @@
         self.model.core_reset()
         self.states[version] = self.model.copy()
 
+    def store(self, version, result):
+        if version not in self.stored:
+            self.stored.add(version)
+            self.register.edge(result=result)
+
+    def compare_status(self, value, where):
+        assert value == self.register.read(), f"{where}: CMD_STATUS {value:03x}, model {self.register.read():03x}"
+
     def status(self, f):
         version = int(f["version"])
         result = int(f["result"])
         self.checked.add(version)
         self.commands += 1
-        if version in self.cut and result == m.RESULT_ABORTED:
-            return
-        if version in self.register_reset and result == m.RESULT_NONE:
-            return
-        assert result == self.codes[version], f"command {version}: result {result}, model {self.codes[version]}"
+        cut = version in self.cut and result == m.RESULT_ABORTED
+        dropped = version in self.register_reset and result == m.RESULT_NONE
+        if not (cut or dropped):
+            assert result == self.codes[version], f"command {version}: result {result}, model {self.codes[version]}"
+        self.store(version, result)
+        if "value" in f:
+            self.compare_status(int(f["value"], 16), f"command {version}")
+
+    def status_write(self, f):
+        self.register.edge(write=(int(f["data"], 16), int(f["strobe"], 16)))
 
     def lookup(self, f):
         version = int(f["version"])
         request = int(f["request"], 16)
         result = int(f["result"], 16)
         after = self.states[version]
-        words = [m.lookup(request, after, after, after).word]
+        words = [m.lookup(request, after, after, after, REVISION).word]
         if int(f["racing"]) and version - 1 in self.states:
             old = self.states[version - 1]
-            words += [m.lookup(request, old, old, old).word, m.lookup(request, after, old, after).word,
-                      m.lookup(request, old, after, after).word]
+            words += [m.lookup(request, *tables, REVISION).word
+                      for tables in ((old, old, old), (after, old, after), (old, after, after))]
         self.lookups += 1
         assert result in words, (f"lane {f['lane']} version {version}: request {request:017x} gave "
                                  f"{m.result_fields(result)}, model {m.result_fields(words[0])}")
@@ -119,10 +136,19 @@
                 self.command(f)
             elif kind == "status":
                 self.status(f)
+            elif kind == "status_write":
+                self.status_write(f)
+            elif kind == "status_read":
+                self.compare_status(int(f["value"], 16), "read")
+            elif kind == "done":
+                version = int(f["version"])
+                self.store(version, self.codes[version])
             elif kind == "core_reset":
                 self.core_reset(f)
             elif kind == "axi_reset":
-                self.register_reset.update(v for v in self.codes if v not in self.checked)
+                running = [v for v in self.codes if v not in self.checked]
+                self.register_reset.update(running)
+                self.register.register_reset(running=bool(running))
             elif kind == "lookup":
                 self.lookup(f)
 
