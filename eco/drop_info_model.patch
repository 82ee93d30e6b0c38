--- a/model/gec_model.py	2026-12-26 15:24:55.754248199 +0000
+++ b/model/gec_model.py	2026-12-26 15:25:18.566956043 +0000
@@ -33,14 +33,25 @@
 REPAIR_SLOT_SHIFT = 10
 STICKY_BITS = 0x1F
 
+# DROP_INFO fields and causes
+DROP_TAG_MASK = 0x7FFF
+DROP_CAUSE_SHIFT = 15
+DROP_TAG_RESERVED = 1 << 17
+DROP_VALID = 1 << 31
+CAUSE_MALFORMED = 1
+CAUSE_CONFLICT = 2
+CAUSE_FAILED_DROP = 3
+
 # Register offsets
-ID_VALUE = 0x4745_4301
+ID_VALUE = 0x4745_4302
 REG_ID = 0x000
 REG_CONFIG = 0x004
 REG_STATUS = 0x008
 REG_SLOT_STATE = 0x00C
 REG_LOST_MASK = 0x010
 REG_REPAIR_MASK = 0x014
+REG_DROP_INFO = 0x018
+CONTROL_END = 0x01C
 ENCODE_BASE = 0x100
 LOCAL_BASE = 0x200
 CROSS_BASE = 0x300
@@ -361,6 +372,7 @@
     def reset(self):
         self.npar_field = 3
         self.sticky = 0
+        self.drop_info = 0
         self.lost_mask = 0
         self.repair_mask = 0
         self.encode = [[0] * DATA_SHARDS for _ in range(PARITY_ROWS)]
@@ -407,6 +419,7 @@
             REG_SLOT_STATE: self.slot_state_word(),
             REG_LOST_MASK: self.lost_mask,
             REG_REPAIR_MASK: self.repair_mask,
+            REG_DROP_INFO: self.drop_info,
         }
         if word_address in words:
             return words[word_address] >> 8 * (address & 3) & 0xFF
@@ -416,7 +429,7 @@
     def _check_access(self, address, size):
         if size not in (1, 2, 4) or address % size:
             raise BusError(f"access of {size} bytes at 0x{address:03x}")
-        mapped = address < 0x018 or self._table_location(address) is not None
+        mapped = address < CONTROL_END or self._table_location(address) is not None
         if not mapped or address >= 0x1000:
             raise BusError(f"unmapped address 0x{address:03x}")
 
@@ -429,7 +442,7 @@
         """Write a register. The value is right-aligned, not placed on its byte lanes."""
         self._check_access(address, size)
         word_address = address & ~3
-        if word_address < 0x018:
+        if word_address < CONTROL_END:
             shift = 8 * (address & 3)
             lanes = ((1 << 8 * size) - 1) << shift
             data = value << shift & lanes
@@ -450,6 +463,9 @@
             self.lost_mask = (self.lost_mask & ~lanes | data) & SHARD_MASK
         elif address == REG_REPAIR_MASK:
             self.repair_mask = (self.repair_mask & ~lanes | data) & SHARD_MASK
+        elif address == REG_DROP_INFO:
+            if data & lanes & DROP_VALID:
+                self.drop_info = 0
 
     def load_encode(self, encode=ENCODE_TABLE):
         for p in range(PARITY_ROWS):
@@ -480,7 +496,7 @@
         state = self.slot_state[slot]
 
         if self.is_malformed(beat):
-            self.sticky |= MALFORMED
+            self._drop(beat, CAUSE_MALFORMED)
             self.slot_state[slot] = STATE_FAILED
             return []
 
@@ -488,12 +504,12 @@
             return self._close(slot)
 
         if state == STATE_FAILED:
-            self.sticky |= FAILED_DROP
+            self._drop(beat, CAUSE_FAILED_DROP)
             return []
 
         if beat.op in (UPDATE, DELTA):
             if state == STATE_REPAIR:
-                self._conflict(slot)
+                self._conflict(beat)
                 return []
             self.slot_state[slot] = STATE_OPEN
             coefficients = [self.encode[p][beat.shard] for p in range(self.npar)]
@@ -501,11 +517,11 @@
             return []
 
         if state == STATE_OPEN:
-            self._conflict(slot)
+            self._conflict(beat)
             return []
         if state == STATE_IDLE:
             if self.repair_slot is not None or self.repair_mask == 0:
-                self._conflict(slot)
+                self._conflict(beat)
                 return []
             self._open_repair(slot)
         coefficients = []
@@ -518,9 +534,16 @@
     def close(self, slot):
         return self.push(Beat(bytes(BEAT_BYTES), slot=slot, op=CLOSE))
 
-    def _conflict(self, slot):
-        self.sticky |= CONFLICT
-        self.slot_state[slot] = STATE_FAILED
+    def _conflict(self, beat):
+        self._drop(beat, CAUSE_CONFLICT)
+        self.slot_state[beat.slot] = STATE_FAILED
+
+    def _drop(self, beat, cause):
+        self.sticky |= 1 << (cause - 1)
+        if not self.drop_info & DROP_VALID:
+            tag = beat.tuser & DROP_TAG_MASK
+            reserved = DROP_TAG_RESERVED if beat.reserved else 0
+            self.drop_info = DROP_VALID | reserved | cause << DROP_CAUSE_SHIFT | tag
 
     def _open_repair(self, slot):
         lost_mask = self.lost_mask
--- a/model/test_gec_model.py	2026-12-26 15:24:55.754410703 +0000
+++ b/model/test_gec_model.py	2026-12-26 15:25:42.517472858 +0000
@@ -502,10 +502,11 @@
 
 def test_register_map():
     engine = GecEngine()
-    assert engine.read(model.REG_ID) == 0x4745_4301
+    assert engine.read(model.REG_ID) == 0x4745_4302
     assert engine.read(model.REG_ID + 2, 2) == 0x4745
     assert engine.read(model.REG_CONFIG) == 3
-    for address, size in [(0x018, 4), (0x0FC, 4), (0x140, 1), (0x280, 1), (0x380, 4), (0x002, 4),
+    assert engine.read(model.REG_DROP_INFO) == 0
+    for address, size in [(0x01C, 4), (0x01E, 2), (0x020, 4), (0x0FC, 4), (0x140, 1), (0x280, 1), (0x380, 4), (0x002, 4),
                           (0x101, 2), (0x000, 8), (0xFFC, 4)]:
         with pytest.raises(BusError):
             engine.read(address, size)
@@ -513,7 +514,7 @@
             engine.write(address, 0, size)
 
     engine.write(model.REG_ID, 0)
-    assert engine.read(model.REG_ID) == 0x4745_4301
+    assert engine.read(model.REG_ID) == 0x4745_4302
     engine.write(model.REG_LOST_MASK, 0xFFFF_FFFF)
     assert engine.read(model.REG_LOST_MASK) == 0x7F_FFFF
     engine.write(model.REG_LOST_MASK + 1, 0, 1)
@@ -540,6 +541,122 @@
     assert engine.read(model.REG_STATUS) == model.MALFORMED
 
 
+# DROPPED BEATS
+
+def drop_word(beat, cause):
+    reserved = model.DROP_TAG_RESERVED if beat.reserved else 0
+    return model.DROP_VALID | reserved | cause << 15 | beat.tuser & 0x7FFF
+
+
+def blank(slot=0, group=0, shard=0, column=0, op=model.UPDATE, reserved=0):
+    return Beat(bytes(model.BEAT_BYTES), slot, group, shard, column, op, reserved)
+
+
+@pytest.mark.parametrize("fields", MALFORMED_BEATS + [dict(op=7, slot=7, group=3, shard=31, column=3,
+                                                           reserved=0x1FFFF)])
+def test_drop_info_takes_a_malformed_beat(fields):
+    engine = engine_with_tables()
+    beat = blank(**({"slot": 3} | fields))
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_MALFORMED)
+    assert engine.read(model.REG_DROP_INFO) & 0x7FFC_0000 == 0
+
+
+def test_drop_info_of_every_conflict_and_of_a_failed_drop():
+    engine = engine_with_tables()
+    engine.write(model.REG_LOST_MASK, 1 << 5)
+    engine.write(model.REG_REPAIR_MASK, 1 << 5)
+    clear = 0xFFFF_FFFF
+
+    engine.push(blank(1, 1, 6, 2))
+    beat = blank(1, 0, 20, 1, model.REPAIR)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
+    engine.write(model.REG_DROP_INFO, clear)
+    beat = blank(1, 2, 9, 3, model.DELTA)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_FAILED_DROP)
+    engine.write(model.REG_DROP_INFO, clear)
+
+    engine.push(blank(2, 0, 1, 0, model.REPAIR))
+    beat = blank(2, 3, 14, 2, model.UPDATE)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
+    engine.write(model.REG_DROP_INFO, clear)
+    beat = blank(4, 1, 17, 1, model.REPAIR)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
+    engine.write(model.REG_DROP_INFO, clear)
+
+    for slot in (1, 2, 4):
+        engine.close(slot)
+    engine.write(model.REG_REPAIR_MASK, 0)
+    beat = blank(5, 0, 22, 3, model.REPAIR)
+    engine.push(beat)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
+    assert engine.read(model.REG_STATUS) == model.CONFLICT | model.FAILED_DROP | model.NULL_CLOSE
+
+
+def test_drop_info_holds_the_first_drop():
+    engine = engine_with_tables()
+    first = blank(6, 1, 5, 2, op=6)
+    engine.push(first)
+    engine.write(model.REG_STATUS, 0x1F)
+    engine.push(blank(6, 0, 0, 0))
+    engine.push(blank(0, 0, 0, 0))
+    engine.push(blank(0, 0, 0, 0, model.REPAIR))
+    assert engine.read(model.REG_STATUS) == model.FAILED_DROP | model.CONFLICT
+    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED)
+
+    engine.write(model.REG_DROP_INFO, model.DROP_VALID)
+    assert engine.read(model.REG_DROP_INFO) == 0
+    assert engine.read(model.REG_STATUS) == model.FAILED_DROP | model.CONFLICT
+    later = blank(0, 1, 4, 1)
+    engine.push(later)
+    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP)
+
+
+def test_drop_info_ignores_null_close_and_overflow():
+    engine = engine_with_tables()
+    engine.close(3)
+    engine.write(model.REG_LOST_MASK, 0x1F)
+    engine.write(model.REG_REPAIR_MASK, 0x1F)
+    engine.push(blank(2, 1, 6, 0, model.REPAIR))
+    assert engine.read(model.REG_STATUS) & (model.NULL_CLOSE | model.OVERFLOW) == model.NULL_CLOSE | model.OVERFLOW
+    assert engine.read(model.REG_DROP_INFO) == 0
+    engine.push(Beat(bytes(model.BEAT_BYTES), slot=2, op=model.CLOSE, reserved=1 << 5))
+    assert engine.read(model.REG_DROP_INFO) == model.DROP_VALID | model.DROP_TAG_RESERVED | 1 << 15 | 0x2002
+
+
+@pytest.mark.parametrize("address, size, value, clears", [
+    (0x018, 1, 0xFF, False),
+    (0x019, 1, 0xFF, False),
+    (0x01A, 1, 0xFF, False),
+    (0x01B, 1, 0x7F, False),
+    (0x01B, 1, 0x80, True),
+    (0x018, 2, 0xFFFF, False),
+    (0x01A, 2, 0x7FFF, False),
+    (0x01A, 2, 0x8000, True),
+    (0x018, 4, 0x7FFF_FFFF, False),
+    (0x018, 4, 0x8000_0000, True),
+])
+def test_drop_info_clears_only_on_bit_31(address, size, value, clears):
+    engine = engine_with_tables()
+    beat = blank(5, 2, 9, 1, reserved=1 << 16)
+    engine.push(beat)
+    engine.write(address, value, size)
+    assert engine.read(model.REG_DROP_INFO) == (0 if clears else drop_word(beat, model.CAUSE_MALFORMED))
+    assert engine.read(model.REG_STATUS) == model.MALFORMED
+
+
+def test_drop_info_is_cleared_by_reset():
+    engine = engine_with_tables()
+    engine.push(blank(1, op=4))
+    assert engine.read(model.REG_DROP_INFO) & model.DROP_VALID
+    engine.reset()
+    assert engine.read(model.REG_DROP_INFO) == 0
+
+
 # CASE FILES
 
 def test_case_files_are_current():
