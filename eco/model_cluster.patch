--- a/model/gen_cluster_cases.py
+++ b/model/gen_cluster_cases.py
@@ -6,8 +6,8 @@
 from pathlib import Path
 
 from model.vtc_model import (
-    CLR, DRAIN, HOLD, LAND0, LAND1, MAC, MUL, PLEN, PROG, STATUS, STOPPED,
-    Beat, Descriptor, Op, Tile, pack_vector)
+    CLR, DRAIN, HOLD, LAND0, LAND1, MAC, MUL, PLEN, PROG, SATURATE, STATUS,
+    STOPPED, Beat, Descriptor, Op, Tile, pack_vector)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASE_DIR = ROOT / "tests" / "cases"
@@ -25,6 +25,13 @@
 BLOCKS = 64
 VECTORS_IN = 4
 
+# Element widths of the workload's blocks, by row and lane. At full width
+# every lane of every tile takes its clamp path at some write-back, so the
+# SATURATE flags would all read 0xF. Lane 0 of row 0 and lane 3 of row 1 are
+# narrowed to leave some flags clear, and each lane keeps full width in the
+# other row.
+WORKLOAD_WIDTHS = ((15, 16, 16, 16), (16, 16, 16, 14))
+
 # Every write-back chain starts from MUL or CLR, so a block's result does not
 # depend on the blocks before it. The bench relies on that when it cycles the
 # block list and when a restart changes the program between two blocks. The
@@ -155,18 +162,20 @@
     return writes
 
 
-def random_block(rng):
+def random_block(rng, widths):
     beats = []
     for i in range(VECTORS_IN):
-        data = 0
-        for lane in range(4):
-            data |= (rng.randint(-32768, 32767) & 0xFFFF) << (16 * lane)
-        beats.append(Beat(data, i == VECTORS_IN - 1))
+        elements = [rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1) for width in widths]
+        beats.append(Beat(pack_vector(elements), i == VECTORS_IN - 1))
     return beats
 
 
-def run_row(row, program, settings, run_mask, blocks):
-    """Send the blocks along one row and return the blocks that leave it."""
+def run_row(row, program, settings, run_mask, blocks, flags=None):
+    """Send the blocks along one row and return the blocks that leave it.
+
+    With ``flags`` given, each running tile's SATURATE is stored there by
+    tile number.
+    """
     chain = CHAIN_CHANNEL[row]
     beats = [beat for block in blocks for beat in block]
     for column in range(COLUMNS):
@@ -180,6 +189,8 @@
         stopped = tile.stop()
         leaving = [block for block in east[chain] + stopped[chain] if block.source == "drain"]
         beats = [beat for block in leaving for beat in block.beats]
+        if flags is not None:
+            flags[tile_index(row, column)] = tile.cfg_read(SATURATE)
     result = []
     for i in range(0, len(beats), VECTORS_IN):
         result.append(beats[i:i + VECTORS_IN])
@@ -199,6 +210,16 @@
     (CASE_DIR / name).write_text("\n".join(lines) + "\n")
 
 
+def write_saturate(name, flags):
+    # Every tile must expect a flag, so that one which never sets fails, and
+    # some lane must stay clear, so that one which sets without a clamp fails
+    assert sorted(flags) == list(range(TILES))
+    assert all(flags.values()), "a tile takes no clamp path in the workload"
+    assert any(value != 0xF for value in flags.values()), "every lane of every tile clamps"
+    lines = [HEADER] + [f"{address(t, SATURATE):04x}{flags[t]:08x}" for t in range(TILES)]
+    (CASE_DIR / name).write_text("\n".join(lines) + "\n")
+
+
 def write_blocks(name, rows):
     lines = [HEADER, f"{BLOCKS:017x}", f"{VECTORS_IN:017x}"]
     for blocks in rows:
@@ -373,11 +394,12 @@
     pass_only = 1 << tile_index(0, PASS_ONLY_COLUMN) | 1 << tile_index(1, PASS_ONLY_COLUMN)
     restart_mask = all_tiles & ~pass_only
 
-    inputs = [[random_block(rng) for _ in range(BLOCKS)] for _ in (0, 1)]
+    inputs = [[random_block(rng, WORKLOAD_WIDTHS[row]) for _ in range(BLOCKS)] for row in (0, 1)]
     outputs_a = []
     outputs_b = []
+    flags = {}
     for row in (0, 1):
-        out_a = run_row(row, PROGRAM_A, settings_a, all_tiles, inputs[row])
+        out_a = run_row(row, PROGRAM_A, settings_a, all_tiles, inputs[row], flags)
         out_b = run_row(row, PROGRAM_B, settings_b, restart_mask, inputs[row])
         check_history_free(row, PROGRAM_A, settings_a, all_tiles, inputs[row], out_a)
         check_history_free(row, PROGRAM_B, settings_b, restart_mask, inputs[row], out_b)
@@ -386,6 +408,7 @@
 
     write_config("cluster_workload_config.hex", config_writes(PROGRAM_A, settings_a, all_tiles))
     write_config("cluster_restart_config.hex", config_writes(PROGRAM_B, settings_b, restart_mask))
+    write_saturate("cluster_workload_saturate.hex", flags)
     write_blocks("cluster_workload_in.hex", inputs)
     write_blocks("cluster_workload_out.hex", outputs_a)
     write_blocks("cluster_restart_out.hex", outputs_b)
