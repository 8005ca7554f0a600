--- a/model/nacre_model.py
+++ b/model/nacre_model.py
@@ -11,14 +11,20 @@
 BINS = 512
 CURVE_MAX = 4095
 DIVISOR_MAX = 32767
+PIXEL_OUT_MAX = 255
+CHIP_ID = 0x4E42
+METAL_REVISION = 1
 
 # REGISTER ADDRESSES
+ADDRESS_ID = 0x00
 ADDRESS_CTRL = 0x01
 ADDRESS_RANGE_SHIFT = 0x04
 ADDRESS_PLATEAU = 0x05
 ADDRESS_GAIN = 0x06
 ADDRESS_CORE = 0x07
 ADDRESS_CLIP = 0x08
+ADDRESS_REV = 0x10
+ADDRESS_OUT_CTRL = 0x11
 ADDRESS_RANGE = 0x20
 ADDRESS_SPATIAL = 0x40
 
@@ -30,6 +36,7 @@
 RESET_CLIP = 48
 RESET_RANGE = tuple(255 - 8 * n for n in range(RANGE_ENTRIES))
 RESET_SPATIAL = (0, 0, 1, 1, 2)
+RESET_POLARITY = 0
 
 
 class NacreModel:
@@ -44,6 +51,7 @@
         self.gain = RESET_GAIN
         self.core = RESET_CORE
         self.clip = RESET_CLIP
+        self.polarity = RESET_POLARITY
         self.core_reset()
 
     def core_reset(self):
@@ -67,11 +75,31 @@
             self.core = value & 0xFF
         elif address == ADDRESS_CLIP:
             self.clip = value & 0x7F
+        elif address == ADDRESS_OUT_CTRL:
+            self.polarity = value & 1
         elif ADDRESS_RANGE <= address < ADDRESS_RANGE + RANGE_ENTRIES:
             self.range_table[address - ADDRESS_RANGE] = value & 0xFF
         elif ADDRESS_SPATIAL <= address < ADDRESS_SPATIAL + DISTANCE_CLASSES:
             self.spatial_table[address - ADDRESS_SPATIAL] = value & 0x7
 
+    # The model keeps no status, counters or BIST state, so those addresses
+    # cannot be read from it.
+    def read_register(self, address):
+        fields = {ADDRESS_ID: CHIP_ID, ADDRESS_RANGE_SHIFT: self.range_shift,
+                  ADDRESS_PLATEAU: self.plateau, ADDRESS_GAIN: self.gain,
+                  ADDRESS_CORE: self.core, ADDRESS_CLIP: self.clip,
+                  ADDRESS_REV: METAL_REVISION,
+                  ADDRESS_OUT_CTRL: self.polarity}
+        if address in fields:
+            return fields[address]
+        if ADDRESS_RANGE <= address < ADDRESS_RANGE + RANGE_ENTRIES:
+            return self.range_table[address - ADDRESS_RANGE]
+        if ADDRESS_SPATIAL <= address < ADDRESS_SPATIAL + DISTANCE_CLASSES:
+            return self.spatial_table[address - ADDRESS_SPATIAL]
+        if address <= ADDRESS_OUT_CTRL:
+            raise ValueError(f"register 0x{address:02X} is not in the model")
+        return 0
+
     # INPUT FRAMING
     def assemble(self, lines):
         lines = [list(line) for line in lines]
@@ -179,7 +207,10 @@
     def process_frame(self, lines):
         frame, size_error = self.assemble(lines)
         base = self.base(frame)
-        output = np.clip(self.tone(base) + self.detail(frame, base), 0, 255)
+        output = np.clip(self.tone(base) + self.detail(frame, base), 0,
+                         PIXEL_OUT_MAX)
+        if self.polarity:
+            output = PIXEL_OUT_MAX - output
 
         curve = self.build_curve(self.histogram(base))
         if curve is not None:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,10 +1,12 @@
 import numpy as np
 import pytest
 
-from nacre_model import (NacreModel, ADDRESS_CTRL, ADDRESS_RANGE_SHIFT,
-                         ADDRESS_PLATEAU, ADDRESS_GAIN, ADDRESS_CORE,
-                         ADDRESS_CLIP, ADDRESS_RANGE, ADDRESS_SPATIAL,
+from nacre_model import (NacreModel, ADDRESS_ID, ADDRESS_CTRL,
+                         ADDRESS_RANGE_SHIFT, ADDRESS_PLATEAU, ADDRESS_GAIN,
+                         ADDRESS_CORE, ADDRESS_CLIP, ADDRESS_REV,
+                         ADDRESS_OUT_CTRL, ADDRESS_RANGE, ADDRESS_SPATIAL,
                          decode_word, encode_line, encode_word, word_is_code)
+from scenes import gradient_lines, texture_lines
 
 
 def flat(width, height, value):
@@ -59,6 +61,54 @@
     assert model.spatial_table[4] == 7
 
 
+# REVISION AND OUTPUT CONTROL
+def test_revision_and_output_control_reset():
+    model = NacreModel()
+    assert model.read_register(ADDRESS_ID) == 0x4E42
+    assert model.read_register(ADDRESS_REV) == 1
+    assert model.read_register(ADDRESS_OUT_CTRL) == 0
+    assert model.polarity == 0
+
+
+def test_revision_is_read_only():
+    model = NacreModel()
+    for value in (0xFFFF, 0x0000, 0x000E):
+        model.write_register(ADDRESS_REV, value)
+        assert model.read_register(ADDRESS_REV) == 1
+        assert model.read_register(ADDRESS_OUT_CTRL) == 0
+
+
+@pytest.mark.parametrize("value, polarity", [
+    (0xFFFF, 1), (0x0001, 1), (0xFFFE, 0), (0x0000, 0), (0x8003, 1),
+])
+def test_output_control_write_mask(value, polarity):
+    model = NacreModel()
+    model.write_register(ADDRESS_OUT_CTRL, 1 - polarity)
+    model.write_register(ADDRESS_OUT_CTRL, value)
+    assert model.polarity == polarity
+    assert model.read_register(ADDRESS_OUT_CTRL) == polarity
+
+
+def test_polarity_kept_by_soft_resets():
+    model = NacreModel()
+    model.write_register(ADDRESS_OUT_CTRL, 1)
+    model.write_register(ADDRESS_CTRL, 0x0001)
+    assert model.read_register(ADDRESS_OUT_CTRL) == 1
+    model.write_register(ADDRESS_CTRL, 0x0002)
+    assert model.read_register(ADDRESS_OUT_CTRL) == 1
+    model.reset()
+    assert model.read_register(ADDRESS_OUT_CTRL) == 0
+
+
+def test_reads_outside_the_model():
+    model = NacreModel()
+    assert model.read_register(0x12) == 0
+    assert model.read_register(0x1F) == 0
+    assert model.read_register(0x7F) == 0
+    with pytest.raises(ValueError):
+        model.read_register(0x02)
+
+
 # FLAT FRAME
 def test_flat_frame():
     model = NacreModel()
@@ -259,6 +309,54 @@
     assert model.plateau == 2048
 
 
+# OUTPUT POLARITY
+def test_black_hot_flat_frame():
+    model = NacreModel()
+    model.write_register(ADDRESS_OUT_CTRL, 1)
+    lines = flat(16, 16, 8010)
+    first = model.process_frame(lines)
+    assert first.dtype == np.uint8
+    assert (first == 255 - 125).all()
+    assert model.curve[251] == 4095
+    assert (model.process_frame(lines) == 255 - 79).all()
+
+
+def test_black_hot_complements_every_pixel():
+    scenes = [texture_lines(64, 20), gradient_lines(64, 20),
+              hot_pixel_lines(), with_pixels(16, 16, 15000, {(8, 8): 16383})]
+    white = NacreModel()
+    black = NacreModel()
+    black.write_register(ADDRESS_OUT_CTRL, 1)
+    for lines in scenes:
+        expected = white.process_frame(lines)
+        got = black.process_frame(lines)
+        assert (got.astype(int) == 255 - expected.astype(int)).all()
+        assert black.curve == white.curve
+    assert (expected[8, 8], got[8, 8]) == (255, 0)
+
+
+def test_polarity_between_frames():
+    lines = texture_lines(64, 20)
+    reference = NacreModel()
+    model = NacreModel()
+    outputs = [reference.process_frame(lines) for _ in range(3)]
+
+    assert (model.process_frame(lines) == outputs[0]).all()
+    model.write_register(ADDRESS_OUT_CTRL, 1)
+    assert (model.process_frame(lines) == 255 - outputs[1]).all()
+    model.write_register(ADDRESS_OUT_CTRL, 0)
+    assert (model.process_frame(lines) == outputs[2]).all()
+
+
+def test_polarity_survives_core_reset_in_output():
+    lines = flat(16, 16, 8010)
+    model = NacreModel()
+    model.write_register(ADDRESS_OUT_CTRL, 1)
+    model.process_frame(lines)
+    model.write_register(ADDRESS_CTRL, 0x0001)
+    assert (model.process_frame(lines) == 255 - 125).all()
+
+
 # DETAIL
 DETAIL_TABLE = [
     (1797, 4, 32, 48, 48),
