diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,8 +3,8 @@
 import sys
 
 from model.vtc_model import (
-    CLR, HOLD, MAC, MUL, SATURATE, Beat, Descriptor, Op, Tile, accumulate,
-    clamps, pack_vector, product, round_shift, sat16, sat40, unpack_vector, write_back)
+    CLR, HOLD, MAC, MUL, SATURATE, Beat, Descriptor, Op, SaturateFlags, Tile, accumulate,
+    clamps, overflows, pack_vector, product, round_shift, sat16, sat40, unpack_vector, write_back)
 
 TOP40 = (1 << 39) - 1
 BOTTOM40 = -(1 << 39)
@@ -113,6 +113,40 @@
     return cleared, error, tile.saturate
 
 
+def accumulator_example(start, operations):
+    """Lane 0 starts from ``start`` and lane 1 from 0. Each operation is
+    (op, a, b) on v0 and v1, or a SATURATE write. Gives lane 0's
+    accumulator, SATURATE after each step and the last written element."""
+    tile = Tile(lanes=2)
+    tile.acc = [start, 0]
+    flags = []
+    for step in operations:
+        if isinstance(step, int):
+            tile.cfg_write(SATURATE, step)
+        else:
+            op, a, b = step
+            tile.store[0][0] = [a, 1]
+            tile.store[0][1] = [b, 1]
+            tile.execute(op, 0)
+        flags.append(tile.saturate)
+    return tile.acc[0], flags, tile.store[0][2][0]
+
+
+def saturate_cycles(kind=MAC, overflow=0b01, clamp=0, clear_select=None, reset_cycle=None, lanes=2):
+    """SATURATE seen by a read with cfg_sel in cycles 0 to 7, for one
+    operation issued in cycle 0 and a W1C of 0xF with cfg_sel in
+    ``clear_select``, which acts one cycle later."""
+    flags = SaturateFlags(lanes)
+    seen = []
+    for cycle in range(8):
+        seen.append(flags.clock(overflow=overflow if cycle == 3 else 0,
+                                accumulate_kind=kind if cycle == 3 else None,
+                                clamp=clamp if cycle == 5 else 0,
+                                clear=0xF if clear_select is not None and cycle == clear_select + 1 else 0,
+                                rst_n=cycle != reset_cycle))
+    return seen
+
+
 def mac_chain(count):
     acc = 0
     for _ in range(count):
@@ -192,6 +226,53 @@
         ("no wb leaves it", saturate_example(-32768, 6, wb=False)[1], 0b00),
         ("SATURATE W1C and reset", saturate_clear_example(), ([0b1001, 0b1000, 0b1000], 0, 0)),
 
+        # release 1.4: the accumulator saturates at 40 bits
+        ("overflow top + 1", overflows(TOP40, 1, 1, MAC), True),
+        ("overflow bottom - 1", overflows(BOTTOM40, -1, 1, MAC), True),
+        ("no overflow top - 1", overflows(TOP40, -1, 1, MAC), False),
+        ("no overflow top + 0, negative operand", overflows(TOP40, -5, 0, MAC), False),
+        ("MUL never overflows", overflows(TOP40, -32768, -32768, MUL), False),
+        ("HOLD and CLR never overflow", (overflows(TOP40, 1, 1, HOLD), overflows(TOP40, 1, 1, CLR)),
+         (False, False)),
+        ("MAC into ACC_MAX sets lane 0 only",
+         accumulator_example(TOP40 - 1, [(Op(MAC, 0, 1), 2, 1)]), (TOP40, [0b01], None)),
+        ("ACC_MAX plus a positive product sets it again",
+         accumulator_example(TOP40, [(Op(MAC, 0, 1), 1, 1), 0xF, (Op(MAC, 0, 1), 3, 1)])[1], [0b01, 0b00, 0b01]),
+        ("ACC_MIN minus a product sets it",
+         accumulator_example(BOTTOM40, [(Op(MAC, 0, 1), -1, 1)])[:2], (BOTTOM40, [0b01])),
+        ("MAC back into range leaves it",
+         accumulator_example(TOP40, [(Op(MAC, 0, 1), -1, 1)])[:2], (TOP40 - 1, [0b00])),
+        ("MUL on ACC_MAX leaves it",
+         accumulator_example(TOP40, [(Op(MUL, 0, 1), -32768, -32768)])[:2], (1 << 30, [0b00])),
+        ("HOLD and CLR on ACC_MAX leave it",
+         accumulator_example(TOP40, [(Op(HOLD), 1, 1), (Op(CLR), 1, 1)])[:2], (0, [0b00, 0b00])),
+        ("cleared before a shift-25 write-back of ACC_MAX",
+         accumulator_example(TOP40, [(Op(MAC, 0, 1), 1, 1), 0xF, (Op(HOLD, 0, 0, 2, 25, True), 0, 0)]),
+         (TOP40, [0b01, 0b00, 0b00], 16384)),
+        ("ACC_MIN escapes the clamp from shift 24",
+         accumulator_example(BOTTOM40, [(Op(MAC, 0, 1), -1, 1), 0xF, (Op(HOLD, 0, 0, 2, 24, True), 0, 0)]),
+         (BOTTOM40, [0b01, 0b00, 0b00], -32768)),
+        ("ACC_MIN at shift 23 clamps",
+         accumulator_example(BOTTOM40, [(Op(MAC, 0, 1), -1, 1), 0xF, (Op(HOLD, 0, 0, 2, 23, True), 0, 0)])[1],
+         [0b01, 0b00, 0b01]),
+        ("saturating MAC with a clamping write-back",
+         accumulator_example(TOP40, [(Op(MAC, 0, 1, 2, 0, True), 1, 1)]), (TOP40, [0b01], 32767)),
+
+        # release 1.4 cycles: AC in 3, set at the end of 4, one before a clamp
+        ("accumulator sets at the end of t+4", saturate_cycles(), [0, 0, 0, 0, 1, 1, 1, 1]),
+        ("clamp sets at the end of t+5", saturate_cycles(overflow=0, clamp=0b10), [0, 0, 0, 0, 0, 2, 2, 2]),
+        ("clear acting in t+4 loses", saturate_cycles(clear_select=3), [0, 0, 0, 0, 1, 1, 1, 1]),
+        ("clear acting in t+5 wins", saturate_cycles(clear_select=4), [0, 0, 0, 0, 1, 0, 0, 0]),
+        ("clamp after the clear sets again", saturate_cycles(clamp=0b01, clear_select=4),
+         [0, 0, 0, 0, 1, 1, 1, 1]),
+        ("HOLD in AC ignores the overflow", saturate_cycles(kind=HOLD), [0] * 8),
+        ("CLR in AC ignores the overflow", saturate_cycles(kind=CLR), [0] * 8),
+        ("MUL in AC takes the register", saturate_cycles(kind=MUL), [0, 0, 0, 0, 1, 1, 1, 1]),
+        ("no operation in AC", saturate_cycles(kind=None), [0] * 8),
+        ("reset in AC", saturate_cycles(reset_cycle=3), [0] * 8),
+        ("reset in t+4 wins", saturate_cycles(reset_cycle=4), [0] * 8),
+        ("lanes above LANES", saturate_cycles(overflow=0b1110), [0, 0, 0, 0, 2, 2, 2, 2]),
+
         # encoding
         ("op word", Op(MAC, srca=1, srcb=2, dst=3, shift=8, wb=True).encode(), 0xD0D1),
         ("op decode", Op.decode(0xD0D1), Op(MAC, 1, 2, 3, 8, True)),
diff -ruN a/model/vtc_model.py b/model/vtc_model.py
--- a/model/vtc_model.py
+++ b/model/vtc_model.py
@@ -12,6 +12,7 @@
     accumulate(acc, a, b, kind) -> new 40-bit accumulator
     write_back(acc, shift)     sat16(round_shift(acc, shift))
     clamps(acc, shift)         the write-back takes the clamp path (SATURATE)
+    overflows(acc, a, b, kind) the AC stage's sum leaves 40 bits (SATURATE, 1.4)
 
 Encoding::
 
@@ -24,6 +25,7 @@
     tile = Tile(lanes=4)
     tile.cfg_write(PLEN, 16)          # dropped with ERROR bit 0 while running
     tile.saturate                     # SATURATE, bit k for lane k
+    SaturateFlags(lanes).clock(...)   # SATURATE cycle by cycle
     tile.start()                      # ctl_run rising
     out = tile.process({0: beats})    # passes that the landed beats allow
     out += tile.stop()                # ctl_stop: passes until nothing is held
@@ -140,6 +142,52 @@
     return not -32768 <= shifted <= 32767 or (shifted == 32767 and round_bit)
 
 
+def overflows(acc, a, b, kind):
+    """The AC stage writes ACC_MAX or ACC_MIN because the sum left the
+    40-bit range. A MUL adds its product to zero, so it never overflows,
+    and HOLD and CLR write no sum."""
+    if kind != MAC:
+        return False
+    return sat40(acc + product(a, b)) != acc + product(a, b)
+
+
+# SATURATE cycle by cycle
+
+# Cycles after issue at whose end each cause sets its lane's bit
+OVERFLOW_SET_CYCLE = 4
+CLAMP_SET_CYCLE = 5
+
+
+class SaturateFlags:
+    """The SATURATE flags with the two registers of release 1.4.
+
+    ``overflow_q`` holds every lane's AC overflow of the cycle before,
+    whatever the stage held, and ``overflow_valid_q`` whether AC then wrote
+    a sum (MUL or MAC, out of reset). Each call of ``clock`` is one rising
+    edge, with the inputs of the cycle that it ends.
+    """
+
+    def __init__(self, lanes=4):
+        self.mask = (1 << lanes) - 1
+        self.value = 0
+        self.overflow_q = 0
+        self.overflow_valid_q = False
+
+    def clock(self, overflow=0, accumulate_kind=None, clamp=0, clear=0, rst_n=True):
+        """``overflow`` has bit k set when lane k's AC sum leaves 40 bits,
+        ``accumulate_kind`` is the kind in AC (None for no operation),
+        ``clamp`` the lanes whose RS stage takes the clamp path and
+        ``clear`` the bits of a SATURATE write that acts in this cycle."""
+        accumulated = self.overflow_q if self.overflow_valid_q else 0
+        if rst_n:
+            self.value = ((self.value & ~clear) | clamp | accumulated) & self.mask
+        else:
+            self.value = 0
+        self.overflow_q = overflow & self.mask
+        self.overflow_valid_q = rst_n and accumulate_kind in (MUL, MAC)
+        return self.value
+
+
 # Encoding
 
 @dataclass(frozen=True)
@@ -269,7 +317,7 @@
         self.land = [Descriptor(), Descriptor()]
         self.drain = Descriptor()
         self.error = 0
-        self.saturate = 0
+        self.saturate_flags = SaturateFlags(self.lanes)
         self.acc = [0] * self.lanes
         self.state = IDLE
         self.compute = 0
@@ -288,6 +336,14 @@
         """Mark the store unknown, as after a reset that cut a transfer."""
         self.store = [[[None] * self.lanes for _ in range(VECTORS)] for _ in range(2)]
 
+    @property
+    def saturate(self):
+        return self.saturate_flags.value
+
+    @saturate.setter
+    def saturate(self, value):
+        self.saturate_flags.value = value & self.saturate_flags.mask
+
     def configurable(self):
         return self.state in (IDLE, STOPPED)
 
@@ -537,6 +593,8 @@
             self.execute(Op.decode(word), buffer)
 
     def execute(self, op, buffer):
+        overflow = 0
+        clamp = 0
         for lane in range(self.lanes):
             a = b = 0
             if op.reads_sources():
@@ -544,8 +602,17 @@
                 b = self.store[buffer][op.srcb][lane]
                 if a is None or b is None:
                     raise UnknownData(f"{op} reads an undefined element of buffer {buffer}")
+            if overflows(self.acc[lane], a, b, op.kind):
+                overflow |= 1 << lane
             self.acc[lane] = accumulate(self.acc[lane], a, b, op.kind)
             if op.wb:
                 self.store[buffer][op.dst][lane] = write_back(self.acc[lane], op.shift)
                 if clamps(self.acc[lane], op.shift):
-                    self.saturate |= 1 << lane
+                    clamp |= 1 << lane
+
+        # AC, the cycle after it and RS of this operation alone. Between
+        # passes only the union of the sets is seen, so the stages of the
+        # other operations in flight need not be interleaved.
+        self.saturate_flags.clock(overflow=overflow, accumulate_kind=op.kind)
+        self.saturate_flags.clock()
+        self.saturate_flags.clock(clamp=clamp)
