--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,8 +6,8 @@
 from pathlib import Path
 
 from model.vtc_model import (
-    CLR, DRAIN, ERROR, HOLD, LAND0, LAND1, MAC, MUL, PLEN, PROG, STATUS,
-    AmbiguousCase, Beat, Descriptor, Op, Tile, UnknownData, pack_vector)
+    CLR, DRAIN, ERROR, HOLD, IDLE, LAND0, LAND1, MAC, MUL, PLEN, PROG, SATURATE, STATUS,
+    STOPPED, AmbiguousCase, Beat, Descriptor, Op, Tile, UnknownData, clamps, pack_vector)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASE_DIR = ROOT / "tests" / "cases"
@@ -41,6 +41,7 @@
 OP_CHECK_EAST = 0x18
 OP_LABEL = 0x19
 OP_CHECK_STOPPED = 0x1A
+OP_PROBE_READ = 0x1B
 
 CREDIT_PROMPT = 0
 CREDIT_WITHHOLD = 1
@@ -50,6 +51,7 @@
 RESET_LINK = 2
 
 STATUS_STATE = 0x03
+STATE_STOPPING = 2
 STATUS_FLAGS = 0x7C
 STATUS_SWAPS = 0xFF00
 
@@ -133,6 +135,17 @@
         expected = self.tile.cfg_read(address) & mask
         self.emit(OP_CFG_READ, address, 0, mask << 32 | expected)
 
+    def read_value(self, address, expected, mask=0xFFFFFFFF):
+        """A read whose value the model cannot give, such as one timed
+        against a single write-back."""
+        self.emit(OP_CFG_READ, address, 0, mask << 32 | expected)
+
+    def read_saturate(self):
+        """Check SATURATE against the model, then clear what it held."""
+        self.read(SATURATE)
+        if self.tile.saturate:
+            self.write(SATURATE, self.tile.saturate)
+
     def configure(self, program, land0, land1, drain, plen=None, write_program=True):
         if write_program:
             for slot, op in enumerate(program):
@@ -296,6 +309,7 @@
     case.stop_and_wait()
     case.read(STATUS)
     case.read(ERROR)
+    case.read_saturate()
     case.end()
     return case
 
@@ -346,6 +360,7 @@
     blocks = [block(vectors) for vectors in corners] + [random_block(rng, 8) for _ in range(4)]
     case.send({0: blocks})
     case.stop_and_wait()
+    case.read_saturate()
 
     # 40-bit saturation: up to the top, beyond it, then back down so
     # that a shift of 16 shows the exact accumulator
@@ -361,6 +376,7 @@
     case.send({0: [block(vectors) for vectors in plan]})
     case.stop_and_wait()
     case.read(STATUS)
+    case.read_saturate()
     case.end()
     return case
 
@@ -851,7 +867,7 @@
     case.wait(90)
     case.reset(cycles=2)
     case.read(LAND0)
-    for address in (PLEN, LAND1, DRAIN, ERROR):
+    for address in (PLEN, LAND1, DRAIN, ERROR, SATURATE):
         case.read(address)
     case.read(STATUS, STATUS_STATE | STATUS_FLAGS | STATUS_SWAPS)
     case.emit(OP_WAIT_STOPPED, 1)
@@ -976,6 +992,298 @@
     return case
 
 
+# SATURATE
+
+def lane_block(lanes):
+    """One block from four lanes of operands, each lane a tuple of its
+    elements in vectors 0, 1, 2 and so on."""
+    return block([list(vector) for vector in zip(*lanes)])
+
+
+def clamp_lanes(values, shift):
+    return sum(1 << lane for lane, value in enumerate(values) if clamps(value, shift))
+
+
+def one_pass_at_a_time(case, blocks, clear_twice=False):
+    """Send one block per pass and check SATURATE after the program has run
+    on it. With clear_twice, a second read after the clear must find 0."""
+    for blk in blocks:
+        case.send({0: [blk]})
+        case.wait_swaps(1, PROMPT_SWAP_CYCLES)
+        case.wait(30)
+        case.read(SATURATE)
+        if case.tile.saturate:
+            case.write(SATURATE, 0xF)
+            if clear_twice:
+                case.read(SATURATE)
+                case.wait(20)
+                case.read(SATURATE)
+
+
+def random_clamp_lanes(rng):
+    """Operands for MUL(v0, v1) and MAC(v2, v3) whose sum, shifted by 1,
+    clamps in about half of the lanes. Half of the sums lie within 3 of
+    +-65536, where the round bit decides."""
+    lanes = []
+    for _ in range(4):
+        if rng.random() < 0.5:
+            target = rng.choice([-65536, 65536]) + rng.randint(-3, 3)
+        else:
+            target = rng.randint(-140000, 140000)
+        a = rng.choice([-1, 1]) * rng.randint(200, 300)
+        b, remainder = divmod(target, a)
+        lanes.append((a, b, remainder, 1))
+    return lanes
+
+
+def drop_loop(case, settle=20):
+    """ctl_run falls while the program loops with no landing channel. The
+    accumulators then depend on the cycle, so a phase that drops ends with a
+    reset before the model is used again."""
+    case.emit(OP_CONTROL, 0)
+    case.tile.state = IDLE
+    case.tile.in_progress = False
+    case.wait(settle)
+
+
+def saturate_case():
+    case = Case("saturate", seed=19)
+    rng = case.rng
+
+    # One write-back per pass: MUL(v0, v1), then MAC(v2, v3) with shift 1.
+    # The first block holds the two cases at -32,769 and below it, a
+    # shifted value of exactly -32768 and 32767 with the round bit 0.
+    case.phase("clamp_corners")
+    program = [Op(MUL, 0, 1), Op(MAC, 2, 3, 4, 1, True)]
+    case.configure(program, land(4, 0, 1), through(), drain_to(0, 1, 4, 0))
+    case.run()
+    corners = [
+        [(-256, 256, -1, 1), (-32768, 6, -1, 1), (-255, 257, -1, 1), (2, 32767, 0, 0)],
+        [(255, 257, 0, 0), (-255, 257, 0, 0), (256, 256, 0, 0), (-256, 256, 0, 0)],
+        [(-32768, -32768, -32768, -32768), (-32768, 32767, -32768, 32767), (0, 0, 0, 0), (-256, 256, -1, 1)],
+        [(181, 181, 0, 0), (-181, 181, -1, 1), (256, 255, 127, 1), (-256, 255, -128, 1)],
+    ]
+    expected = [0b0011, 0b0101, 0b1011, 0b0000]
+    for lanes, pattern in zip(corners, expected):
+        assert clamp_lanes([a * b + c * d for a, b, c, d in lanes], 1) == pattern
+    blocks = [lane_block(lanes) for lanes in corners]
+    blocks += [lane_block(random_clamp_lanes(rng)) for _ in range(20)]
+    one_pass_at_a_time(case, blocks)
+    case.stop_and_wait()
+    case.read(SATURATE)
+
+    # A clamped write-back, then operations without wb that would clamp.
+    # The clear must take, and the bit must stay clear.
+    case.phase("no_writeback")
+    program = [Op(MUL, 0, 1), Op(MAC, 2, 3, 4, 1, True),
+               Op(MAC, 0, 1), Op(MUL, 0, 0, 5, 0), Op(MAC, 1, 1, 6, 0), Op(HOLD, 0, 0, 7, 0),
+               Op(MAC, 0, 0), Op(MAC, 0, 1, 5, 1), Op(CLR, 0, 0, 6, 0)]
+    case.configure(program, land(4, 0, 1), through(), drain_to(0, 1, 4, 0))
+    case.run()
+    blocks = [lane_block(lanes) for lanes in corners[:3]]
+    blocks += [lane_block(random_clamp_lanes(rng)) for _ in range(6)]
+    one_pass_at_a_time(case, blocks, clear_twice=True)
+    case.stop_and_wait()
+    case.read(SATURATE)
+
+    # Passes of one landed vector and a single write-back, the last
+    # operation, so that every write-back lands after its swap. Only lane 2
+    # clamps, and only in two of the passes.
+    case.phase("after_swap")
+    case.configure([Op(MUL, 0, 0, 4, 14, True)], land(1, 0, 0), through(), drain_to(0, 0))
+    values = [[rng.randint(-23000, 23000) for _ in range(4)] for _ in range(12)]
+    values[3][2] = -23171
+    values[8][2] = 32767
+    case.run()
+    case.send({0: [block([vector]) for vector in values]})
+    case.stop_and_wait()
+    assert case.tile.saturate == 0b0100
+    case.read(SATURATE)
+    case.write(SATURATE, 0b0100)
+
+    # W1C while running, stopping and stopped. Withheld credits hold the
+    # stop in its drain, and a restart and a stop keep the bits.
+    case.phase("clear_states")
+    program = [Op(MUL, 0, 1), Op(MAC, 2, 3, 4, 9, True), Op(MUL, 5, 6), Op(MAC, 7, 0, 5, 11, True)]
+    case.configure(program, land(8, 0, 1), through(), drain_to(1, 8, 0, 1))
+    case.wait(10)
+    case.credit(1, CREDIT_WITHHOLD)
+    case.run()
+    case.send({0: [random_block(rng, 8)]})
+    case.wait_swaps(1, PROMPT_SWAP_CYCLES)
+    case.wait(30)
+    assert case.tile.saturate == 0xF
+    case.read(SATURATE)
+    case.write(SATURATE, 0b0100)
+    case.read(SATURATE)
+    case.read(ERROR)
+
+    east = case.tile.stop()
+    case.expect(east)
+    case.emit(OP_CONTROL, 3)
+    case.wait(30)
+    case.read_value(STATUS, STATE_STOPPING, STATUS_STATE)
+    case.read(SATURATE)
+    case.write(SATURATE, 0b0011)
+    case.read(SATURATE)
+    case.read(ERROR)
+    case.credit(1, CREDIT_PROMPT, 2)
+    case.emit(OP_WAIT_STOPPED, 1)
+    case.emit(OP_WAIT_DONE)
+    case.read(STATUS)
+    case.read(SATURATE)
+
+    case.run()
+    case.wait(40)
+    case.read(SATURATE)
+    case.stop_and_wait()
+    case.read(SATURATE)
+    case.write(SATURATE, 0b1000)
+    case.read(SATURATE)
+    case.read(ERROR)
+
+    # Reset alone clears it
+    case.phase("reset_alone")
+    case.run()
+    case.send({0: [block([[-32768] * 4, [-32768] * 4, [1] * 4, [1] * 4] + [[0] * 4] * 4)] * 2})
+    case.stop_and_wait()
+    assert case.tile.saturate == 0xF
+    case.read(SATURATE)
+    case.wait(3)
+    case.reset(cycles=2)
+    case.read(SATURATE)
+    case.emit(OP_WAIT_STOPPED, 1)
+    case.read(SATURATE)
+
+    loop_timing(case)
+    case.end()
+    return case
+
+
+def loop_timing(case):
+    """Exact cycles against one write-back, issued by the last slot of a
+    program that runs every pass with no landing channel."""
+    case.phase("loop_setup")
+    last = 15
+    sources = [(-32768, 2, 3, -7), (100, 100, -5, 4), (300, 300, 9, 9), (-181, 181, -2, -3)]
+    program = [Op(MUL, 2, 3), Op(MAC, 0, 1), Op(MAC, 2, 3, 5, 31, True)]
+    program += [Op(MAC, i % 2 * 2, i % 2 * 2 + 1) for i in range(10)]
+    program += [Op(HOLD, 0, 0, 6, 31, True), Op(MUL, 2, 3, 7, 15, True), Op(MUL, 0, 1, 4, 0, True)]
+    assert len(program) == last + 1
+    pattern = clamp_lanes([a * b for a, b, _, _ in sources], 0)
+    assert pattern == 0b0101
+
+    # Both buffers get the sources, then the program is switched on
+    case.configure(program, land(4, 0, 1), through(), drain_to(0, 0), plen=0)
+    case.run()
+    case.send({0: [lane_block(sources)] * 2})
+    case.stop_and_wait()
+    case.write(LAND0, through().encode())
+    case.write(PLEN, len(program))
+    case.write(SATURATE, 0xF)
+    case.to_idle()
+
+    def start_pass():
+        # Slot 15 of the first pass sets the bit by W+4, where W is the
+        # cycle of the first ctl_swap, and slot 15 of the second by W+19 at
+        # the earliest, so a clear with cfg_sel in W+5 parts them.
+        case.run()
+        case.wait_swaps(1, PROMPT_SWAP_CYCLES)
+        case.wait(4)
+        case.write(SATURATE, 0xF)
+
+    def wait_until(offset):
+        # From W+6 to W+12+offset+probe, where W+12+probe is the issue cycle
+        case.emit(OP_WAIT, 1, 0, 6 + offset)
+
+    # Drop the second pass at W+12+i for i = 0 to 6. Slot 15 issues only if
+    # the drop comes in its issue cycle or later, so the first i that sets
+    # the bit gives the issue cycle s.
+    case.phase("issue_probe")
+    for i in range(7):
+        start_pass()
+        case.wait(6 + i)
+        drop_loop(case, settle=12)
+        case.emit(OP_PROBE_READ, SATURATE, i, 1 << 32 | 1)
+        case.wait(4)
+
+    # A read in s+4 does not see the bit, a read in s+5 does
+    case.phase("first_cycle")
+    start_pass()
+    wait_until(4)
+    case.read_value(SATURATE, 0)
+    case.read_value(SATURATE, pattern)
+    drop_loop(case)
+
+    # A clear that acts in s+5, the cycle of the set, loses to it
+    case.phase("set_wins")
+    start_pass()
+    wait_until(4)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, pattern)
+    case.read_value(SATURATE, pattern)
+    drop_loop(case)
+
+    # A clear one cycle later takes, bit by bit, while running
+    case.phase("clear_after_set")
+    start_pass()
+    wait_until(5)
+    case.write(SATURATE, 0b0001)
+    case.read_value(SATURATE, pattern & ~0b0001)
+    case.write(SATURATE, 0b0100)
+    case.read_value(SATURATE, 0)
+    drop_loop(case)
+
+    # ctl_run falls in s: the pass is dropped after slot 15 has issued, and
+    # its write-back still sets the bit, which the drop leaves in place
+    case.phase("drop_in_issue")
+    start_pass()
+    wait_until(0)
+    drop_loop(case, settle=4)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, pattern)
+    case.wait(10)
+    case.read_value(SATURATE, pattern)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, 0)
+    case.wait(20)
+    case.read_value(SATURATE, 0)
+
+    # ctl_run falls in s-1, so slot 15 never issues
+    case.phase("drop_before_issue")
+    start_pass()
+    wait_until(-1)
+    drop_loop(case, settle=15)
+    case.read_value(SATURATE, 0)
+
+    # A stop meets the second pass, which still runs the program. Its last
+    # write-back lands after the final swap and sets the bit.
+    case.phase("stop_in_pass")
+    start_pass()
+    case.wait(2)
+    case.emit(OP_CONTROL, 3)
+    case.emit(OP_WAIT_STOPPED, 1)
+    case.tile.state = STOPPED
+    case.read_value(SATURATE, pattern)
+    case.read_value(STATUS, STOPPED, STATUS_STATE)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, 0)
+    case.to_idle()
+
+    # Reset in s+1 and s+2. The write-back in flight must not set the bit
+    # in s+5, after the reset, and reads start in the first cycle after it.
+    case.phase("reset_in_flight")
+    start_pass()
+    wait_until(1)
+    case.reset(cycles=2)
+    case.read(SATURATE)
+    case.read(SATURATE)
+    case.wait(10)
+    case.read(SATURATE)
+    case.emit(OP_WAIT_STOPPED, 1)
+    case.read(SATURATE)
+
+
 # Random cases
 
 def random_descriptor(rng, landing):
@@ -1044,12 +1352,14 @@
             case.read(PLEN)
             case.read(STATUS, STATUS_STATE | STATUS_FLAGS | STATUS_SWAPS)
             case.read(ERROR)
+            case.read(SATURATE)
             case.emit(OP_WAIT_STOPPED, 1)
             case.read(STATUS)
             continue
         case.stop_and_wait()
         case.read(STATUS)
         case.read(ERROR)
+        case.read_saturate()
         if case.tile.error:
             case.write(ERROR, 7)
             case.wait(3)
@@ -1067,6 +1377,7 @@
     "stop": stop_restart,
     "reset": reset_case,
     "skew": skew,
+    "saturate": saturate_case,
     "random1": lambda: random_case("random1", 101, 10),
     "random2": lambda: random_case("random2", 202, 10),
     "random3": lambda: random_case("random3", 303, 10),
