diff --git a/model/imdc_model.py b/model/imdc_model.py
index 12aadbb..8dc28c1 100644
--- a/model/imdc_model.py
+++ b/model/imdc_model.py
@@ -402,6 +402,11 @@ class Engine:
                 self.load_toggle ^= 1
             if command & CMD_CLEAR:
                 self.clear_toggle ^= 1
+        elif address == ADDR_FLAGS:
+            selected = merge(0, data, strobe)
+            self.pr_zero = [flag and not selected >> t & 1 for t, flag in enumerate(self.pr_zero)]
+            self.coef_saturated = [flag and not selected >> (8 + t) & 1 for t, flag in enumerate(self.coef_saturated)]
+            self.avg_saturated = self.avg_saturated and not selected >> 16 & 1
         elif address == ADDR_COUNT:
             shadow.count_log2 = clamp(merge(shadow.count_log2, data, strobe) & 7, 1, 6)
         elif address == ADDR_DELAY:
diff --git a/model/test_imdc_model.py b/model/test_imdc_model.py
index 9daacfb..17eaf3a 100644
--- a/model/test_imdc_model.py
+++ b/model/test_imdc_model.py
@@ -297,6 +297,33 @@ def test_register_defaults_and_rules():
     assert engine.read(m.ADDR_CMD) == 0 and engine.read(0x800) == 0
 
 
+def test_flags_write_one_to_clear():
+    engine = m.Engine()
+    engine.pr_zero = [True] * m.TERMS
+    engine.coef_saturated = [True] * m.TERMS
+    engine.avg_saturated = True
+    engine.write(m.ADDR_FLAGS, 0xFFFF0081, strobe=0b1101)
+    assert engine.read(m.ADDR_FLAGS) == 0x0FF7E
+    engine.write(m.ADDR_FLAGS, 0xFFFFFFFF, strobe=0b0000)
+    assert engine.read(m.ADDR_FLAGS) == 0x0FF7E
+    engine.write(m.ADDR_FLAGS, 0x0000FF00, strobe=0b0010)
+    assert engine.read(m.ADDR_FLAGS) == 0x0007E
+    assert engine.read(m.ADDR_COUNT) == 1 and engine.read(m.ADDR_STATUS) == 0
+
+
+def test_flags_write_keeps_the_average():
+    engine = m.Engine()
+    engine.configure(count_log2=1, term_en=1, ranges=[(0, 511)])
+    engine.set_enable(1)
+    block = noise_block(8, 8000)
+    assert engine.run_average([(block, block)]) is None
+    engine.avg_saturated = True
+    engine.write(m.ADDR_FLAGS, 1 << 16)
+    assert engine.read(m.ADDR_FLAGS) == 0 and engine.pair == 1
+    assert engine.run_average([(block, block)]) is not None
+    assert engine.read(m.ADDR_UPDATE_COUNT) == 1
+
+
 def test_load_and_send_sequence():
     engine = m.Engine()
     engine.load([(3, -4)] + [(0, 0)] * 7)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 3e8d0ef..2345048 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -308,6 +308,9 @@ class Run:
                 self.load_pending = True
             if command & CMD_CLEAR:
                 self.clear_pending = True
+        elif address == FLAGS:
+            for branch in self.branches:
+                branch.flags &= ~(data & mask)
         elif address == COUNT:
             if strobe & 1:
                 value = merged & 7
