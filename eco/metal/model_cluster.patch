--- a/model/gen_cluster_cases.py
+++ b/model/gen_cluster_cases.py
@@ -111,6 +111,22 @@
 CONTROL_ERRORS = 0x03
 CONTROL_SWAPS = 0x10
 
+# Accumulator run: before its own landing runs, the column's two tiles climb
+# past the 40-bit limits in two lanes each, and the bench reads and clears
+# SATURATE over the ring. The write-backs use shifts that never clamp, so only
+# the accumulators set the flags.
+ACCUMULATOR_COLUMN = 3
+ACCUMULATOR_PROGRAM = [Op(MAC, 5, 6)] * 13 + [
+    Op(HOLD, dst=2, shift=25, wb=True),
+    Op(HOLD, dst=3, shift=31, wb=True),
+    Op(HOLD, dst=4, shift=28, wb=True),
+]
+ACCUMULATOR_BLOCKS = 42
+UP = (-32768, -32768)
+DOWN = (-32768, 32767)
+ACCUMULATOR_LANES = ((UP, DOWN, (3, 5), (0, 9)), ((-7, 2), (0, 0), DOWN, UP))
+ACCUMULATOR_FLAGS = (0b0011, 0b1100)
+
 # Records of the column script
 WRITE, EXPECT, RUN_LANDING, RUN_FREE, AT_LEAST, END = 0, 1, 2, 3, 4, 15
 
@@ -282,6 +298,9 @@
                 script.write(address(t, register), 0)
                 tiles[t].cfg_write(register, 0)
         script.write(address(CONTROLLER, RUN_MASK), run_mask)
+        if column == ACCUMULATOR_COLUMN:
+            accumulator_run(script, tiles, column)
+            runs += 1
 
         # Landing runs, first on each row's chain channel and then on its other one
         for flip in (0, 1):
@@ -348,6 +367,71 @@
     return script
 
 
+def accumulator_run(script, tiles, column):
+    running = [tile_index(row, column) for row in (0, 1)]
+    run_mask = sum(1 << t for t in running)
+
+    def broadcast(register, value):
+        script.write(address(BROADCAST, register), value)
+        for tile in tiles:
+            tile.cfg_write(register, value)
+
+    for slot, op in enumerate(ACCUMULATOR_PROGRAM):
+        broadcast(PROG + slot, op.encode())
+    broadcast(PLEN, len(ACCUMULATOR_PROGRAM))
+    broadcast(SATURATE, 0xF)
+    for row, t in enumerate(running):
+        channel = CHAIN_CHANNEL[row]
+        lands = [Descriptor(), Descriptor()]
+        lands[channel] = land(VECTORS_IN, COLUMN_LAND_BASE)
+        values = (lands[0].encode(), lands[1].encode(),
+                  drain_to(channel, VECTORS_IN, COLUMN_DRAIN_BASE).encode())
+        for register, value in zip((LAND0, LAND1, DRAIN), values):
+            script.write(address(t, register), value)
+            tiles[t].cfg_write(register, value)
+    start_tiles(tiles, run_mask)
+    script.records.append((RUN_LANDING, 0, 0, column))
+
+    # Beat i lands in vector 5 + i, so MAC(5, 6) takes the first two beats
+    for row in (0, 1):
+        channel = CHAIN_CHANNEL[row]
+        lanes = ACCUMULATOR_LANES[row]
+        vectors = [[lanes[lane][i % 2] for lane in range(4)] for i in range(VECTORS_IN)]
+        blocks = [[Beat(pack_vector(vector), i == VECTORS_IN - 1) for i, vector in enumerate(vectors)]
+                  for _ in range(ACCUMULATOR_BLOCKS)]
+        beats = [beat for block in blocks for beat in block]
+        for c in range(COLUMNS):
+            tile = tiles[tile_index(row, c)]
+            east = tile.process({channel: beats})
+            if c == column:
+                leaving = drained(east, channel) + drained(tile.stop(), channel)
+            else:
+                leaving = [block.beats for block in east[channel]]
+            beats = [beat for block in leaving for beat in block]
+        result = [beats[i:i + VECTORS_IN] for i in range(0, len(beats), VECTORS_IN)]
+        assert len(result) == len(blocks)
+        script.inputs.append(blocks)
+        script.outputs.append(result)
+    check_registers(script, tiles, running)
+
+    # Every tile's flags, a clear of one bit, then the broadcast clear
+    for row, t in enumerate(running):
+        assert tiles[t].saturate == ACCUMULATOR_FLAGS[row], f"tile {t} flags {tiles[t].saturate:04b}"
+    for t, tile in enumerate(tiles):
+        script.expect(address(t, SATURATE), tile.saturate)
+    first = running[0]
+    script.write(address(first, SATURATE), 0b0001)
+    tiles[first].cfg_write(SATURATE, 0b0001)
+    script.expect(address(first, SATURATE), tiles[first].saturate)
+    broadcast(SATURATE, 0xF)
+    for t in running:
+        script.expect(address(t, SATURATE), 0)
+
+    for slot, op in enumerate(PROGRAM_C):
+        broadcast(PROG + slot, op.encode())
+    broadcast(PLEN, len(PROGRAM_C))
+
+
 def start_tiles(tiles, run_mask):
     for t, tile in enumerate(tiles):
         if run_mask >> t & 1:
