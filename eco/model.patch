diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,8 +3,8 @@
 import sys
 
 from model.vtc_model import (
-    CLR, HOLD, MAC, MUL, Beat, Descriptor, Op, Tile, accumulate, pack_vector,
-    product, round_shift, sat16, sat40, unpack_vector, write_back)
+    CLR, HOLD, MAC, MUL, SATURATE, Beat, Descriptor, Op, Tile, accumulate,
+    clamps, pack_vector, product, round_shift, sat16, sat40, unpack_vector, write_back)
 
 TOP40 = (1 << 39) - 1
 BOTTOM40 = -(1 << 39)
@@ -81,6 +81,38 @@
     return [(record.held, record.overwritten) for record in tile.passes]
 
 
+def saturate_example(a, b, wb=True):
+    """MUL(a, b), then MAC(-1, 1) with shift 1 on lane 0, while lane 1
+    stays small: the written element of lane 0 and SATURATE."""
+    tile = Tile(lanes=2)
+    tile.configure([Op(MUL, 0, 1), Op(MAC, 2, 3, 4, 1, wb)], land0=Descriptor(4, 0, 1, 1))
+    tile.start()
+    vectors = [[a, 1], [b, 1], [-1, 0], [1, 0]]
+    tile.process({0: [Beat(pack_vector(vector), i == 3) for i, vector in enumerate(vectors)]})
+    tile.stop()
+    return tile.store[1][4][0], tile.cfg_read(SATURATE)
+
+
+def saturate_clear_example():
+    """W1C of one bit while the others stay, while running and after a
+    stop, then a reset."""
+    tile = Tile()
+    tile.saturate = 0b1011
+    tile.cfg_write(SATURATE, 0b0010)
+    cleared = [tile.saturate]
+    tile.start()
+    tile.cfg_write(SATURATE, 0xFFFFFFF1)
+    cleared.append(tile.saturate)
+    tile.stop()
+    tile.saturate |= 0b0100
+    tile.cfg_write(SATURATE, 0b0100)
+    cleared.append(tile.saturate)
+    error = tile.error
+    tile.saturate = 0b0001
+    tile.reset()
+    return cleared, error, tile.saturate
+
+
 def mac_chain(count):
     acc = 0
     for _ in range(count):
@@ -138,6 +170,28 @@
         ("wb top shift 25", write_back(TOP40, 25), 16384),
         ("sat16 below", sat16(-32769), -32768),
 
+        # clamp path of the write-back, by shifted value and round bit
+        ("clamp shifted -32769 rounds to -32768", (clamps(-65537, 1), write_back(-65537, 1)), (True, -32768)),
+        ("clamp shifted -98305", (clamps(-196609, 1), write_back(-196609, 1)), (True, -32768)),
+        ("no clamp shifted -32768", (clamps(-65536, 1), write_back(-65536, 1)), (False, -32768)),
+        ("no clamp -32768 round up", (clamps(-65535, 1), write_back(-65535, 1)), (False, -32767)),
+        ("no clamp 32767 round 0", (clamps(65534, 1), write_back(65534, 1)), (False, 32767)),
+        ("clamp 32767 round 1", (clamps(65535, 1), write_back(65535, 1)), (True, 32767)),
+        ("clamp shifted 32768", clamps(65536, 1), True),
+        ("shift 0 edges", [clamps(value, 0) for value in (-32769, -32768, 32767, 32768)],
+         [True, False, False, True]),
+        ("shift 31 top", (clamps(TOP40, 31), clamps(BOTTOM40, 31)), (False, False)),
+        ("shift 24 top and bottom", (clamps(TOP40, 24), clamps(BOTTOM40, 24)), (True, False)),
+        ("shift 23 bottom", clamps(BOTTOM40, 23), True),
+
+        # SATURATE at the tile, MUL then MAC(-1, 1) with wb and shift 1
+        ("-256 * 256, shifted -32769, sets", saturate_example(-256, 256), (-32768, 0b01)),
+        ("-32768 * 6, shifted -98305, sets", saturate_example(-32768, 6), (-32768, 0b01)),
+        ("shifted exactly -32768 leaves it", saturate_example(-255, 257), (-32768, 0b00)),
+        ("-128 * 256 leaves it", saturate_example(-128, 256), (-16384, 0b00)),
+        ("no wb leaves it", saturate_example(-32768, 6, wb=False)[1], 0b00),
+        ("SATURATE W1C and reset", saturate_clear_example(), ([0b1001, 0b1000, 0b1000], 0, 0)),
+
         # encoding
         ("op word", Op(MAC, srca=1, srcb=2, dst=3, shift=8, wb=True).encode(), 0xD0D1),
         ("op decode", Op.decode(0xD0D1), Op(MAC, 1, 2, 3, 8, True)),
diff -ruN a/model/vtc_model.py b/model/vtc_model.py
--- a/model/vtc_model.py
+++ b/model/vtc_model.py
@@ -11,6 +11,7 @@
     round_shift(x, shift)      arithmetic right shift, rounded half up
     accumulate(acc, a, b, kind) -> new 40-bit accumulator
     write_back(acc, shift)     sat16(round_shift(acc, shift))
+    clamps(acc, shift)         the write-back takes the clamp path (SATURATE)
 
 Encoding::
 
@@ -22,6 +23,7 @@
 
     tile = Tile(lanes=4)
     tile.cfg_write(PLEN, 16)          # dropped with ERROR bit 0 while running
+    tile.saturate                     # SATURATE, bit k for lane k
     tile.start()                      # ctl_run rising
     out = tile.process({0: beats})    # passes that the landed beats allow
     out += tile.stop()                # ctl_stop: passes until nothing is held
@@ -60,6 +62,7 @@
 DRAIN = 0x13
 STATUS = 0x14
 ERROR = 0x15
+SATURATE = 0x16
 
 # STATUS.state
 IDLE, RUNNING, STOPPING, STOPPED = range(4)
@@ -124,6 +127,19 @@
     return sat16(round_shift(acc, shift))
 
 
+def clamps(acc, shift):
+    """The RS stage takes its clamp path: the shifted value lies outside
+    int16, or is 32767 with the round bit set.
+
+    This follows the path and not the result, so a shifted value of -32769
+    with the round bit set clamps although it rounds to exactly -32768.
+    """
+    assert 0 <= shift <= 31
+    shifted = acc >> shift
+    round_bit = shift > 0 and bool(acc >> (shift - 1) & 1)
+    return not -32768 <= shifted <= 32767 or (shifted == 32767 and round_bit)
+
+
 # Encoding
 
 @dataclass(frozen=True)
@@ -253,6 +269,7 @@
         self.land = [Descriptor(), Descriptor()]
         self.drain = Descriptor()
         self.error = 0
+        self.saturate = 0
         self.acc = [0] * self.lanes
         self.state = IDLE
         self.compute = 0
@@ -278,6 +295,9 @@
         if address == ERROR:
             self.error &= ~value & 7
             return
+        if address == SATURATE:
+            self.saturate &= ~value
+            return
         if address > ERROR or address == STATUS:
             return
         if not self.configurable():
@@ -307,6 +327,8 @@
             return self.status()
         if address == ERROR:
             return self.error
+        if address == SATURATE:
+            return self.saturate
         return 0
 
     def status(self):
@@ -525,3 +547,5 @@
             self.acc[lane] = accumulate(self.acc[lane], a, b, op.kind)
             if op.wb:
                 self.store[buffer][op.dst][lane] = write_back(self.acc[lane], op.shift)
+                if clamps(self.acc[lane], op.shift):
+                    self.saturate |= 1 << lane
