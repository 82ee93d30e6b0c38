--- a/model/gec_model.py
+++ b/model/gec_model.py
@@ -37,13 +37,14 @@
 DROP_TAG_MASK = 0x7FFF
 DROP_CAUSE_SHIFT = 15
 DROP_TAG_RESERVED = 1 << 17
+DROP_MULTIPLE = 1 << 18
 DROP_VALID = 1 << 31
 CAUSE_MALFORMED = 1
 CAUSE_CONFLICT = 2
 CAUSE_FAILED_DROP = 3
 
 # Register offsets
-ID_VALUE = 0x4745_4302
+ID_VALUE = 0x4745_4303
 REG_ID = 0x000
 REG_CONFIG = 0x004
 REG_STATUS = 0x008
@@ -540,7 +541,9 @@
 
     def _drop(self, beat, cause):
         self.sticky |= 1 << (cause - 1)
-        if not self.drop_info & DROP_VALID:
+        if self.drop_info & DROP_VALID:
+            self.drop_info |= DROP_MULTIPLE
+        else:
             tag = beat.tuser & DROP_TAG_MASK
             reserved = DROP_TAG_RESERVED if beat.reserved else 0
             self.drop_info = DROP_VALID | reserved | cause << DROP_CAUSE_SHIFT | tag
--- a/model/test_gec_model.py
+++ b/model/test_gec_model.py
@@ -502,7 +502,7 @@
 
 def test_register_map():
     engine = GecEngine()
-    assert engine.read(model.REG_ID) == 0x4745_4302
+    assert engine.read(model.REG_ID) == 0x4745_4303
     assert engine.read(model.REG_ID + 2, 2) == 0x4745
     assert engine.read(model.REG_CONFIG) == 3
     assert engine.read(model.REG_DROP_INFO) == 0
@@ -514,7 +514,7 @@
             engine.write(address, 0, size)
 
     engine.write(model.REG_ID, 0)
-    assert engine.read(model.REG_ID) == 0x4745_4302
+    assert engine.read(model.REG_ID) == 0x4745_4303
     engine.write(model.REG_LOST_MASK, 0xFFFF_FFFF)
     assert engine.read(model.REG_LOST_MASK) == 0x7F_FFFF
     engine.write(model.REG_LOST_MASK + 1, 0, 1)
@@ -606,7 +606,7 @@
     engine.push(blank(0, 0, 0, 0))
     engine.push(blank(0, 0, 0, 0, model.REPAIR))
     assert engine.read(model.REG_STATUS) == model.FAILED_DROP | model.CONFLICT
-    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE
 
     engine.write(model.REG_DROP_INFO, model.DROP_VALID)
     assert engine.read(model.REG_DROP_INFO) == 0
@@ -616,6 +616,26 @@
     assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP)
 
 
+def test_drop_info_multiple_marks_later_drops():
+    engine = engine_with_tables()
+    first = blank(2, 1, 5, 0, reserved=1 << 3)
+    engine.push(first)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED)
+    engine.push(blank(3, op=7))
+    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE
+    assert engine.read(model.REG_DROP_INFO + 2, 2) == (drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE) >> 16
+
+    engine.write(model.REG_DROP_INFO, model.DROP_VALID)
+    assert engine.read(model.REG_DROP_INFO) == 0
+    later = blank(2, 0, 1, 3)
+    engine.push(later)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP)
+    engine.write(model.REG_STATUS, model.STICKY_BITS)
+    engine.push(blank(3, 3, 12, 1))
+    assert engine.read(model.REG_STATUS) == model.FAILED_DROP
+    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP) | model.DROP_MULTIPLE
+
+
 def test_drop_info_ignores_null_close_and_overflow():
     engine = engine_with_tables()
     engine.close(3)
@@ -643,18 +663,35 @@
 def test_drop_info_clears_only_on_bit_31(address, size, value, clears):
     engine = engine_with_tables()
     beat = blank(5, 2, 9, 1, reserved=1 << 16)
+    held = drop_word(beat, model.CAUSE_MALFORMED)
     engine.push(beat)
     engine.write(address, value, size)
-    assert engine.read(model.REG_DROP_INFO) == (0 if clears else drop_word(beat, model.CAUSE_MALFORMED))
+    assert engine.read(model.REG_DROP_INFO) == (0 if clears else held)
     assert engine.read(model.REG_STATUS) == model.MALFORMED
 
+    # MULTIPLE clears with the rest, and the next drop loads as a first drop
+    engine.push(beat)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) & model.DROP_MULTIPLE
+    engine.write(address, value, size)
+    assert engine.read(model.REG_DROP_INFO) == (0 if clears else held | model.DROP_MULTIPLE)
+    later = blank(6, op=4)
+    engine.push(later)
+    assert engine.read(model.REG_DROP_INFO) == (drop_word(later, model.CAUSE_MALFORMED) if clears
+                                                else held | model.DROP_MULTIPLE)
+
 
 def test_drop_info_is_cleared_by_reset():
     engine = engine_with_tables()
     engine.push(blank(1, op=4))
-    assert engine.read(model.REG_DROP_INFO) & model.DROP_VALID
+    engine.push(blank(1, op=5))
+    assert engine.read(model.REG_DROP_INFO) & (model.DROP_VALID | model.DROP_MULTIPLE) == \
+        model.DROP_VALID | model.DROP_MULTIPLE
     engine.reset()
     assert engine.read(model.REG_DROP_INFO) == 0
+    beat = blank(1, op=6)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_MALFORMED)
 
 
 # CASE FILES
