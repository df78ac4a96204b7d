--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1156,6 +1156,10 @@
     case.read(SATURATE)
 
     loop_timing(case)
+
+    # Release 1.4: the accumulator's own saturation, in the same run, since
+    # a tile design takes at most twelve runs
+    accumulator_phases(case)
     case.end()
     return case
 
@@ -1284,6 +1288,353 @@
     case.read(SATURATE)
 
 
+# Accumulator saturation
+
+ACC_MAX = (1 << 39) - 1
+ACC_MIN = -(1 << 39)
+
+# Thirteen MACs of v0*v1, then v2*v3 and v4*v5, so that one pass can move a
+# lane by any amount up to 13 * 32767 * 32768 exactly
+CLIMB_PROGRAM = [Op(MAC, 0, 1)] * 13 + [Op(MAC, 2, 3), Op(MAC, 4, 5), Op(HOLD, 0, 0, 6, 31, True)]
+CLIMB_STEP = 13 * 32767 * 32768
+CLIMB_UP = (MOST_NEGATIVE,) * 6
+CLIMB_DOWN = (MOST_NEGATIVE, MOST_POSITIVE) * 3
+CLIMB_STILL = (0,) * 6
+
+# Lanes 0 and 2 at ACC_MAX, lanes 1 and 3 at ACC_MIN
+AT_LIMITS = [[("limit", 1, 1)], [("limit", -1, 1)], [("limit", 1, 1)], [("limit", -1, 1)]]
+
+# Slot 15 adds a product that saturates lanes 0 and 3 again and writes the
+# accumulator back with a shift that never clamps. Lanes 1 and 2 add 0.
+LOOP_PROGRAM = [Op(HOLD)] * 15 + [Op(MAC, 0, 1, 4, 25, True)]
+LOOP_SOURCES = [(MOST_NEGATIVE, MOST_NEGATIVE), (0, 5), (7, 0), (MOST_NEGATIVE, MOST_POSITIVE)]
+LOOP_PATTERN = 0b1001
+
+
+def exact_operands(delta):
+    """Operands for one climb pass that move a lane by exactly delta. Every
+    product has the sign of delta, so no partial sum overshoots it."""
+    assert abs(delta) <= CLIMB_STEP
+    unit = 13 * 32768
+    b = -(delta // unit) if delta >= 0 else -delta // unit
+    rest = delta + 13 * 32768 * b
+    d = -(rest // 32768) if rest >= 0 else -rest // 32768
+    rest += 32768 * d
+    operands = (MOST_NEGATIVE, b, MOST_NEGATIVE, d, 1, rest)
+    assert all(MOST_NEGATIVE <= value <= MOST_POSITIVE for value in operands)
+    return operands
+
+
+def climb_macs(acc, operands):
+    """The 15 MACs of a climb pass on one lane: the new accumulator and
+    whether a sum left the 40-bit range."""
+    a, b, c, d, e, f = operands
+    left = False
+    for product in [a * b] * 13 + [c * d, e * f]:
+        total = acc + product
+        left |= not ACC_MIN <= total <= ACC_MAX
+        acc = max(ACC_MIN, min(ACC_MAX, total))
+    return acc, left
+
+
+def climb_plan(accumulators, goals):
+    """Operands of each pass, lane by lane, until every lane has met its
+    goals: ("limit", direction, passes) runs past ACC_MAX or ACC_MIN and
+    stays there for that many more passes, ("exact", value) reaches the
+    value without leaving the range, ("steps", operands, passes) repeats
+    one set of operands."""
+    acc = list(accumulators)
+    queues = [list(lane_goals) for lane_goals in goals]
+    extra = [None] * 4
+    done = [0] * 4
+    flags = 0
+    passes = []
+    while any(queues):
+        lanes = []
+        for lane in range(4):
+            operands = CLIMB_STILL
+            goal = queues[lane][0] if queues[lane] else None
+            if goal and goal[0] == "limit":
+                operands = CLIMB_UP if goal[1] > 0 else CLIMB_DOWN
+            elif goal and goal[0] == "exact":
+                operands = exact_operands(max(-CLIMB_STEP, min(CLIMB_STEP, goal[1] - acc[lane])))
+            elif goal:
+                operands = goal[1]
+            acc[lane], left = climb_macs(acc[lane], operands)
+            if left:
+                flags |= 1 << lane
+            if goal and goal[0] == "limit":
+                assert not left or acc[lane] == (ACC_MAX if goal[1] > 0 else ACC_MIN)
+                if extra[lane] is None and left:
+                    extra[lane] = goal[2]
+                elif extra[lane] is not None:
+                    assert left
+                    extra[lane] -= 1
+                if extra[lane] == 0:
+                    extra[lane] = None
+                    queues[lane].pop(0)
+            elif goal and goal[0] == "exact":
+                assert not left
+                if acc[lane] == goal[1]:
+                    queues[lane].pop(0)
+            elif goal:
+                done[lane] += 1
+                if done[lane] == goal[2]:
+                    done[lane] = 0
+                    queues[lane].pop(0)
+            lanes.append(operands)
+        passes.append(lanes)
+    return passes, acc, flags
+
+
+def climb(case, goals, expected_flags):
+    """Run the climb program over landed passes until every lane has met
+    its goals, and check SATURATE against the model."""
+    case.configure(CLIMB_PROGRAM, land(6), through(), drain_to(0, 1, 6))
+    case.run()
+    before = case.tile.saturate
+    passes, acc, flags = climb_plan(case.tile.acc, goals)
+    assert flags == expected_flags, f"climb leaves the range in lanes {flags:04b}"
+    case.send({0: [lane_block(lanes) for lanes in passes]})
+    case.stop_and_wait()
+    assert case.tile.acc == acc, "the model's accumulators differ from the plan"
+    assert case.tile.saturate == before | flags, "the model's SATURATE differs from the plan"
+    case.read(SATURATE)
+    return len(passes)
+
+
+def clear_saturate(case):
+    case.write(SATURATE, 0xF)
+    case.read(SATURATE)
+
+
+def one_pass(case, program, lanes, drain_count=0):
+    """One landed pass of the given program on one block of sources."""
+    vectors = len(lanes[0])
+    drain = drain_to(0, drain_count, vectors) if drain_count else drain_to(0, 0)
+    case.configure(program, land(vectors), through(), drain)
+    case.run()
+    case.send({0: [lane_block(lanes)]})
+    case.stop_and_wait()
+
+
+def loop_setup(case):
+    """Both buffers get the loop's sources, then the program is switched on
+    with no landing channel."""
+    case.configure(LOOP_PROGRAM, land(2), through(), drain_to(0, 0), plen=0)
+    case.run()
+    case.send({0: [lane_block(LOOP_SOURCES)] * 2})
+    case.stop_and_wait()
+    case.write(LAND0, through().encode())
+    case.write(PLEN, len(LOOP_PROGRAM))
+    case.write(SATURATE, 0xF)
+    case.to_idle()
+
+
+def loop_start(case):
+    # Slot 15 of the first pass sets the bit by W+3, where W is the cycle
+    # of the first ctl_swap, and the clear acts in W+6
+    case.run()
+    case.wait_swaps(1, PROMPT_SWAP_CYCLES)
+    case.wait(4)
+    case.write(SATURATE, 0xF)
+
+
+def loop_wait(case, offset):
+    # To s+offset, where s is the issue cycle of slot 15 in the second pass
+    case.emit(OP_WAIT, 1, 0, 6 + offset)
+
+
+def accumulator_phases(case):
+    # Lanes 0 and 1 run past the limits and lanes 2 and 3 stop exactly on
+    # them. All four come back into range, so a shift of 0 shows the exact
+    # accumulators and no write-back clamps.
+    case.phase("climb_return")
+    climb(case, [
+        [("limit", 1, 2), ("exact", 12345)],
+        [("limit", -1, 2), ("exact", -23456)],
+        [("exact", ACC_MAX), ("exact", -777)],
+        [("exact", ACC_MIN), ("exact", 31000)],
+    ], 0b0011)
+    one_pass(case, [Op(HOLD, 0, 0, 1, 0, True)], [(0,)] * 4, drain_count=1)
+    assert case.tile.saturate == 0b0011
+    case.read(SATURATE)
+    clear_saturate(case)
+
+    # At the limits, a product of the limit's sign saturates again. Lane 1
+    # adds 0. The held products still point out of the range afterwards,
+    # which must not set anything while the tile waits.
+    case.phase("again")
+    climb(case, AT_LIMITS, 0xF)
+    clear_saturate(case)
+    one_pass(case, [Op(MAC, 0, 1)], [(1, 1), (0, 0), (MOST_NEGATIVE, MOST_NEGATIVE), (-1, 1)])
+    assert case.tile.saturate == 0b1101
+    case.read(SATURATE)
+    case.write(SATURATE, 0xF)
+    case.wait(20)
+    case.read(SATURATE)
+
+    # Write-backs of the limits: ACC_MAX clamps up to shift 24, ACC_MIN up
+    # to 23. HOLD and CLR at the limits set nothing.
+    case.phase("limit_shifts")
+    one_pass(case, [Op(HOLD, 0, 0, 1, 24, True)], [(0,)] * 4, drain_count=1)
+    assert case.tile.saturate == 0b0101
+    case.read(SATURATE)
+    clear_saturate(case)
+    one_pass(case, [Op(HOLD, 0, 0, 1, 23, True)], [(0,)] * 4, drain_count=1)
+    assert case.tile.saturate == 0xF
+    case.read(SATURATE)
+    clear_saturate(case)
+    program = [Op(HOLD, 0, 0, 1 + i, 25 + i, True) for i in range(7)] + [Op(HOLD), Op(CLR)]
+    one_pass(case, program, [(0,)] * 4, drain_count=7)
+    assert case.tile.saturate == 0 and case.tile.acc == [0] * 4
+    case.read(SATURATE)
+
+    # Reset in the middle of a climb clears the accumulators, so the
+    # second climb stays in range
+    case.phase("reset_mid_climb")
+    climb(case, [[("steps", CLIMB_UP, 20)], [("steps", CLIMB_DOWN, 20)]] * 2, 0)
+    case.configure(CLIMB_PROGRAM, land(6), through(), drain_to(0, 1, 6))
+    case.run()
+    case.send({0: [lane_block([CLIMB_UP, CLIMB_DOWN] * 2)] * 16})
+    case.wait_swaps(8)
+    case.wait(7)
+    case.reset(cycles=2)
+    case.read(SATURATE)
+    case.emit(OP_WAIT_STOPPED, 1)
+    climb(case, [[("steps", CLIMB_UP, 30)], [("steps", CLIMB_DOWN, 30)]] * 2, 0)
+    case.read(SATURATE)
+
+    accumulator_timing(case)
+
+
+def accumulator_timing(case):
+    """Exact cycles against one saturating MAC, issued by the last slot of
+    a program that runs every pass with no landing channel. The lanes stay
+    at their limits whatever the number of passes."""
+    case.phase("loop_setup")
+    climb(case, AT_LIMITS, 0xF)
+    loop_setup(case)
+    pattern = LOOP_PATTERN
+
+    # Drop the second pass at W+12+i for i = 0 to 6. Slot 15 issues only if
+    # the drop comes in its issue cycle or later, so the first i that sets
+    # the bit gives the issue cycle s.
+    case.phase("issue_probe")
+    for i in range(7):
+        loop_start(case)
+        case.wait(6 + i)
+        drop_loop(case, settle=12)
+        case.emit(OP_PROBE_READ, SATURATE, i, 1 << 32 | 1)
+        case.wait(4)
+
+    # AC is s+3 and the bit is set at the end of s+4: a read in s+3 does
+    # not see it, a read in s+4 does
+    case.phase("first_cycle")
+    loop_start(case)
+    loop_wait(case, 3)
+    case.read_value(SATURATE, 0)
+    case.read_value(SATURATE, pattern)
+    drop_loop(case)
+
+    # A clear that acts in s+4, the cycle of the set, loses to it
+    case.phase("set_wins")
+    loop_start(case)
+    loop_wait(case, 3)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, pattern)
+    case.read_value(SATURATE, pattern)
+    drop_loop(case)
+
+    # A clear that acts in s+5, after the set and in the RS cycle of the
+    # write-back of ACC_MAX and ACC_MIN at shift 25, which does not clamp
+    case.phase("clear_before_writeback")
+    loop_start(case)
+    loop_wait(case, 4)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, 0)
+    drop_loop(case)
+    case.read_value(SATURATE, 0)
+
+    # At shift 24 the write-backs of ACC_MAX clamp and set lanes 0 and 2
+    # again in s+5, over the clear, while ACC_MIN gives exactly -32768
+    case.phase("writeback_clamps")
+    clamped = clamp_lanes([ACC_MAX, ACC_MIN, ACC_MAX, ACC_MIN], 24)
+    assert clamped == 0b0101
+    case.write(PROG + 15, Op(MAC, 0, 1, 4, 24, True).encode())
+    loop_start(case)
+    loop_wait(case, 4)
+    case.write(SATURATE, 0xF)
+    case.read_value(SATURATE, clamped)
+    drop_loop(case)
+    case.read_value(SATURATE, clamped)
+    case.write(SATURATE, 0xF)
+    case.write(PROG + 15, LOOP_PROGRAM[15].encode())
+
+    # ctl_run falls in s: slot 15 has issued and still saturates
+    case.phase("drop_in_issue")
+    loop_start(case)
+    loop_wait(case, 0)
+    drop_loop(case, settle=3)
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
+    loop_start(case)
+    loop_wait(case, -1)
+    drop_loop(case, settle=15)
+    case.read_value(SATURATE, 0)
+
+    # A stop meets the second pass, which still runs the program
+    case.phase("stop_in_pass")
+    loop_start(case)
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
+    # MUL at the limits, in every pass from the first, sets nothing
+    case.phase("mul_at_limits")
+    case.write(PROG + 15, Op(MUL, 0, 1, 4, 25, True).encode())
+    case.run()
+    case.wait_swaps(3, PROMPT_SWAP_CYCLES * 2)
+    case.read_value(SATURATE, 0)
+    drop_loop(case)
+    case.read_value(SATURATE, 0)
+
+    # Reset in s+1 and s+2, before AC, and in s+3 and s+4, over AC and the
+    # cycle of the set. Neither may set the bit, and reads start in the
+    # first cycle after reset.
+    for name, offset in (("reset_before_ac", 1), ("reset_over_ac", 3)):
+        case.phase(name)
+        case.wait(3)
+        case.reset(cycles=2)
+        case.emit(OP_WAIT_STOPPED, 1)
+        climb(case, AT_LIMITS, 0xF)
+        loop_setup(case)
+        loop_start(case)
+        loop_wait(case, offset)
+        case.reset(cycles=2)
+        case.read(SATURATE)
+        case.read(SATURATE)
+        case.wait(10)
+        case.read(SATURATE)
+        case.emit(OP_WAIT_STOPPED, 1)
+        case.read(SATURATE)
+
+
 # Random cases
 
 def random_descriptor(rng, landing):
