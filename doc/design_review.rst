Design review
=============

The plan was reviewed before design work began, by reviewers who had only
the requirements and the plan. Each finding below is a concrete case,
worked through step by step, that broke the plan, and each led to a change
in the plan. No requirement was eased. Every finding is covered by a test or
a run, named in the last column. A run marked planned does not exist yet. A name after a run is a phase inside it.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - DR-1
     - high
     - The swap waited for the last write-back to land. With the pipeline of
       that time (write in t+5) the next pass issued in t+6, so the lanes
       lost 5 cycles a pass and ran 16-operation programs at 16 / 21 = 76%,
       under the 88.8% goal. With SH and RS split it would be 16 / 22 = 73%.
     - The roles swap once the last operation has issued and the landing and
       drain counts are met. Write-backs in flight land after the swap in
       the buffer they were issued against.
     - pipeline model (``make model``), ``vtc_tile_tb +test=workload``,
       ``vtc_cluster_tb +test=workload``
   * - DR-2
     - high
     - With write-backs landing after a swap, a read of vector 3 in the new
       compute buffer met the old pass's write to vector 3 of the other
       buffer, and a bypass that compared the vector alone returned the old
       result. The drain could also read a vector before its write-back
       landed.
     - Every write carries its buffer. The SIMD write port reaches both
       buffers, and the bypass and the scoreboard compare buffer and vector.
       The drain starts only when no write-back against the transfer buffer
       is in flight.
     - pipeline model, ``vtc_tile_tb +test=hazards`` (swap_inflight, swap_inflight_landing)
   * - DR-3
     - high
     - After an odd number of ring transfers, a core reset alone cleared the
       core side's acknowledge toggle while the ring side kept its request
       toggle. Leaving reset, the core saw a new request and replayed the
       last one it held, a broadcast write.
     - Each side clears its handshake state while either domain is in reset,
       from its own reset and a synchronized copy of the other's. A request
       outstanding at a core reset is answered with ERROR.
     - ``vtc_cluster_tb +test=reset_sweep_core`` and ``+test=reset_sweep_ring``, each reset alone in each
       cycle of a ring-to-core transfer
   * - DR-4
     - high
     - Senders reset their credit counters to the receiver's depth. When the
       frame fabric left reset a cycle before the cluster's input buffer, its
       first beat was dropped and one of eight credits was lost for good.
       The landing tile then waited for an eighth vector that never came.
     - Senders reset to 0 credits, and each receiver returns its depth as
       credit pulses after its reset (made exact by R2-3 and R2-4). Both ends
       enter reset together (Integration, "Resets").
     - ``vtc_tile_tb +test=skew`` (reset_skew), ``vtc_cluster_tb
       +test=fabric_skew``, release skewed by one and two cycles, then a
       full-rate stream
   * - DR-5
     - high
     - The plan's 650 ps of usable register-to-register time left out
       clock-to-output (73 ps for the scan flip-flop at SS), setup (24 ps)
       and skew. SH, then holding shift, rounding and saturation in about
       520 ps, had -19 ps of slack at 60 ps of skew and -56 ps with RVT
       flip-flops.
     - A stage has about 500 ps of logic (Specification, "Lane pipeline").
       SH is split into SH and RS. Flip-flops and clock buffers are LVT.
     - placed timing at SS of the trial netlist with scan flip-flops, clock
       gates, OCV and uncertainty, within 5% of the period (runs T1,
       +40.7 ps, and C0, +4.7 ps)
   * - DR-6
     - high
     - The top clock tree was balanced at the tile clock pins, so tile
       registers arrived 150 to 220 ps after the top's own at SS. That broke
       the 120 ps cluster skew and cost every top-to-tile input about 90 ps
       of hold at FF.
     - The top tree is balanced to the tiles' register arrivals, using the
       insertion delay in the tile's timing view, and the top's own
       registers get the same latency.
     - flat timing at SS and FF of the paths between the top and the tiles
       (``make flat-timing``, run C1: every strip-to-tile and tile-to-strip
       path and every hop met, worst hold +35.7 ps at FF), own skew script
       at the cluster (36.9 ps at SS over the registers of both levels, run
       C1)
   * - DR-7
     - high
     - Landings and drains share the eight-vector transfer buffer, so a
       landing channel carries at most 8 beats in an 18-cycle pass (44%). A
       bench that measured only pass-through circuits would hide that.
       Vectors used by both also let a landing overwrite a result before it was
       drained.
     - "One beat on every channel each cycle" is read as no gap inside any
       transfer, with a pass landing at most eight vectors. A landing waits
       on a vector that the drain has still to send (made exact by R2-6).
       ``link_busy_pct`` covers every transfer, landings and drains too.
     - workload runs of both benches (``link_busy_pct`` = 100),
       ``vtc_tile_tb +test=conflicts``
   * - DR-8
     - medium
     - Descriptor and configuration registers behind write-strobe clock gates
       saw no clock edge during reset, because no write comes while the port
       is in reset. After a reset in mid-traffic a tile still landed under
       its old descriptor.
     - A register with a reset sits on a free-running clock, or the enable of
       its clock gate includes the synchronized reset. The reset length
       counts that edge.
     - ``vtc_tile_tb +test=reset`` (reset_midtraffic), ``+test=random1`` to ``random3`` from a random start state,
       four-state simulation with no unknown control output after reset
      
   * - DR-9
     - medium
     - A stop at a swap left beats of the next pass in the FIFOs and on the
       links, sent under the old descriptors. After reprogramming they landed
       under the new descriptors, or reached the next tile as the head of its
       stream.
     - ``ctl_stopped`` requires an idle or stopped sequencer, no write-back
       in flight and no drain block open, and since release 1.8 both west
       links closed with both FIFOs empty. The controller restarts the tiles
       east to west (made exact by R2-2); since release 1.8 it asks them to
       stop at once, and the closed links order the stop instead.
     - ``vtc_tile_tb +test=stop`` (stop_restart), ``vtc_cluster_tb
       +test=stop_restart``; since 1.8 ``vtc_tile_tb`` closed_link and
       ``vtc_cluster_tb`` stop_land_write and stop_output_held
   * - DR-10
     - medium
     - The tile was sized at 68% before the scan swap. About 3,400
       flip-flops becoming scan flip-flops put placement at 72 to 77%, and
       the floorplan check against 68% would fail.
     - The tile is sized at 68% of the cell area after the scan swap, with
       the clock gates and an allowance for hold buffers (Specification,
       "Tile floorplan").
     - own floorplan check of the utilization at placement (67.3% placed, run T1)
   * - DR-11
     - medium
     - A reader of a write-back result issued only after the write had
       landed, so the write-data bypass was never used, and a literal check
       on the accumulator stalled every chain of multiply-accumulates.
     - A write-back reads the accumulator in AC, in order with the
       multiply-accumulates, so chains need no check. A reader issues 5
       cycles after the write-back, so its RD meets the WR.
     - ``vtc_tile_tb +test=hazards`` (dependent_5, dependent_4), a dependent pair at distance 5 and
       at 4 against the reference model, flat timing of the read with bypass
       in all twelve tiles (``make flat-timing``, run C1: +373.5 ps at SS
       from the store and the write data, +56.4 ps over every path into the
       operand registers, the same in each tile)
   * - DR-12
     - medium
     - The store's clock gating was written two ways, per bank and per
       vector. Bank gating would clock all 256 flip-flops of a bank on one
       vector's write and need a hold multiplexer on every store bit.
     - Each vector has its own clock gate. The bank is only the first level
       of the read multiplexers.
     - tile synthesis (run T1): 16 clock gates in the store, ``u_store.g_entry[0]``
       to ``[15]``, one for each vector of both buffers
   * - DR-13
     - medium
     - A ring response waits for an empty slot, so a ring master that kept
       every slot full would never receive it.
     - The ring master leaves at least one slot in sixteen empty
       (Integration, "Register ring").
     - ``vtc_cluster_tb +test=ring_full``, one empty slot in sixteen and the
       response latency checked

One budget question stayed open in that review, whether DRC and LVS of the
cluster with twelve tile layouts fit in the machine's 48 GB. The full
sign-off runs C1 and C2 completed both on the 48 GB machine (DRC about 23
minutes on the windows that the deck samples, LVS about 5). Peak memory
was not recorded.

A second review found six more cases, in rules that the plan had left open
or stated twice. Interface settles each of them.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R2-1
     - high
     - A write-back in flight at a swap lands in its old buffer, which is now
       the transfer buffer. A block landing in the same vector could be
       written first and then overwritten by the stale result.
     - A landing into a vector waits while a write-back to the same buffer
       and vector is in flight, and while the vector is still to be drained.
     - pipeline model, ``vtc_tile_tb +test=conflicts``,
       ``vtc_tile_tb +test=hazards`` (swap_inflight, swap_inflight_landing)
   * - R2-2
     - high
     - The stop sequence could never complete. A consumer tile reported
       stopped only at a swap, and to reach its next swap it needed a new
       block from a producer that was already stopped.
     - The controller first holds the cluster input buffers at a block
       boundary. With a stop pending, a landing that has not started
       finishes once its FIFO is empty (since release 1.8, only once its
       west link is also closed), and passes go on until every landed block
       has been computed and drained.
     - link model (``make model``), ``vtc_tile_tb +test=stop`` (stop_restart),
       ``vtc_cluster_tb +test=stop_restart``; since 1.8 the row model and
       ``vtc_cluster_tb`` stop_two_producers
   * - R2-3
     - high
     - With senders reset to 0, a receiver that left reset before its sender
       sent its initial credit pulses while the sender was still in reset,
       and they were lost.
     - Each receiver waits 16 cycles after its reset before it returns its
       initial credits, and both ends leave reset within 16 cycles of each
       other. For the frame fabric this is an integration rule (Integration,
       "Resets").
     - link model with skewed reset release, ``vtc_tile_tb
       +test=skew`` (reset_skew), ``vtc_cluster_tb +test=fabric_skew``
   * - R2-4
     - medium
     - The plan gave the sender's credit counter two reset values, 0 in one
       section and the receiver's depth in another. A design built to one
       sentence and a bench built to the other lose credits or overflow a
       FIFO.
     - One rule for tile links and cluster ports alike. The counter resets to
       0 and is filled only by the receiver's pulses.
     - ``vtc_tile_tb +test=skew`` (reset_skew), ``vtc_cluster_tb
       +test=fabric_skew``
   * - R2-5
     - high
     - The first pass after a start had no input to compute on and no results
       to drain, so it either sent stale vectors downstream or never
       completed.
     - Each buffer has an input-valid and a result-valid flag, cleared at a
       start. The program is skipped on a buffer without input and the drain
       on one without results, and a skipped part counts as complete.
     - link model, ``vtc_tile_tb +test=stop`` (first_pass, start_shared_vectors)
   * - R2-6
     - high
     - An intermediate result that the drain never sends kept its vector
       marked full, so the next landing into that vector waited forever.
     - A landing waits only for vectors that the current drain names and has
       not yet drained. Other results are overwritten.
     - link model, ``vtc_tile_tb +test=conflicts`` (undrained)

A third review read the first signed-off layouts, their constraints and
records, and found two cases at the cluster's stream ports.

.. list-table:: Third review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R3-1
     - medium
     - The first signed-off cluster (run C2) had its worst setup path, +4.4
       ps at SS, from ``sin_valid`` through the input buffer's send decision
       into its credit counter, FIFO write enables and output-register clock
       gate. The frame fabric takes 320 ps of the cycle, so any longer wire
       on either side of the edge fails. ``sout_credit`` fed the output
       buffer's send decision the same way.
     - Every ``sin_valid``, ``sin_last``, ``sin_data`` and ``sout_credit``
       goes straight into a port register beside its pin, and only
       registered signals reach a decision. A row's pass-through rises from
       14 to 15 cycles (limit 20).
     - run C4 (sign-off and flat timing before and after, worst port path),
       ``make check-ports-cluster`` and ``check-ports-selftest``
   * - R3-2
     - high
     - The port register adds one cycle to the west credit loop. With the
       fabric's round trip of 8 cycles and an 8-entry FIFO, beat k of a long
       stream arrives in cycle k + floor(k/8), 8 beats in 9 cycles, and
       every tile of the row sees the gaps.
     - The input FIFO holds 9 entries and returns 9 initial credits. The
       integration notes give the credits that the fabric counts on each
       side (9 west, and a 9-entry receive FIFO east, since the registered
       ``sout_credit`` adds a cycle there too).
     - ``vtc_cluster_tb +test=passthrough`` (fabric at the full 8-cycle
       round trip, two 400-beat blocks per channel, ``link_busy_pct`` 100),
       run C4

A fourth review read the plan for release 1.1, the SATURATE register made
as a functional ECO on the released layouts, and found five cases.

.. list-table:: Fourth review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R4-1
     - high
     - A flag defined by the rounded result cannot tell two cases apart
       from the RS registers. MUL(-256, 256), then MAC(-1, 1) with ``wb``
       and shift 1, gives -65,537, a shifted value of -32,769 and a result
       of exactly -32,768. MUL(-32,768, 6), then the same MAC, gives
       -196,609, which is clamped. Both leave ``below_range_q`` 1,
       ``round_q`` 1 and ``shifted_q`` 0x7FFF.
     - The bit follows the clamp path of RS, so both cases set it. The
       interface and the model say so.
     - model self-test (cases A and B), ``vtc_tile_tb +test=saturate``,
       fault ``saturate_follows_result``, run E1
   * - R4-2
     - medium
     - The RS registers hold their value between write-backs. A set term
       built from them alone stays true through later operations without
       ``wb``, so a clear always loses and the four-state check reads X.
     - The set is qualified by ``round_load``, the RS stage's valid.
     - ``vtc_tile_tb +test=saturate`` (clamped write-back, operations
       without ``wb``, then a clear that must take), fault
       ``saturate_unqualified``, reset from X reading 0x16 (run E1)
   * - R4-3
     - medium
     - The routed 1.0 tile has filler in every free site, so a new cell has
       no legal site unless a 1.0 cell moves.
     - The ECO script takes filler out only in a window around each group
       of new cells and fills again after routing. Every 1.0 cell is locked
       while the new ones are placed.
     - tile ECO sign-off, ``frozen`` with 0 cells moved (run E1)
   * - R4-4
     - high
     - The new flops load a clock leaf, which delays its other sinks at FF,
       where the tile's hold margin is 4.6 ps. Each new scan hop is a bare
       Q-to-SI path.
     - The clock tree changes only by the four new sinks, listed in the
       frozen table. The script checks FF hold on every new path and puts a
       delay cell ahead of an endpoint under 10 ps.
     - tile ECO sign-off at FF in both modes, own skew check, scan flush
       through the changed chain (run E1)
   * - R4-5
     - medium
     - A 1.1 cluster configuration that kept the 1.0 tile RTL would read 0
       at register 0x16 without testing it, and ``levels`` would compare
       the cluster with a tile run on other RTL.
     - The cluster's 1.1 design file, bench and sign-off take the patched
       tile RTL.
     - ``vtc_cluster_tb +test=workload`` (SATURATE of the tiles over the
       ring, then a broadcast clear), cluster ECO sign-off with ``levels``
       (run E1)

A fifth review read the plan for release 1.2, the 1.50 GHz grade of
release 1.1, against the budgets and the limits, and found three cases.

.. list-table:: Fifth review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R5-1
     - medium
     - The tile's control input and output delays were 330 ps while the
       edge was split as 330 (strip), 28 (wire) and 330 (tile), so the tile
       could take 358 ps and the wire was counted on neither side. At
       666 ps a ``cfg_`` strobe or ``rst_n`` path would pass both levels'
       own sign-off and fail cluster and flat setup by up to 28 ps.
     - The grade's tile constraints count the wire once: 308 ps for the
       strip, 28 for the wire, so the tile's control delays are 336 ps and
       the tile keeps 309 ps. Release 1.1's tile missed this by 24 ps on
       ``rst_n`` into ``u_regs.ctl_error``, which the grade's layout mends.
     - grade tile sign-off ``slack``; cluster sign-off and flat timing of
       the grade at SS and FF, with the worst control-edge path in the
       record (runs G1, G2)
   * - R5-2
     - medium
     - One constraint file with budgets written as formulas of the period
       would change the 1.0 values, the rebuilt 1.0 tile would differ from
       the signed-off one, and the 1.1 ECO's frozen table, which compares
       against the same rebuilt database, would still pass.
     - The 1.0 and 1.1 constraint files are unchanged. The grade has its
       own files with its own values.
     - ``make signoff-1.1`` from a clean checkout after the grade, with the
       DEF checksums of the rebuilt databases equal to run R2's (``6d2a3c32``, ``f31dfacc``, ``da95be5f``; run G3)
   * - R5-3
     - low
     - A bench running at 709 ps gives 1.41 GHz activity, so power and IR
       drop would read about 6% low and could hide a miss of the 2% limit.
     - The grade's design files give both benches 0.666 ns.
     - grade sign-off ``power`` and ``ir`` with ``workload_ns`` and the
       bench's printed period in the record (run G2)

A sixth review read the plan for release 1.3, spare cells in both grades,
with the tile's flow settings, the kit's LEF and the overflow history of
runs T2, T4 and G1, and found five cases.

.. list-table:: Sixth review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R6-1
     - medium
     - A 5 by 5 grid at 12 um pitch can't keep every point of a 60.21 um
       core within 12 um (Manhattan) of a group: the corners and the middle
       of four groups are 12.04 um away at best, more after snapping to the
       rows, so the spare check would fail on every tile.
     - The pitch is a fifth of the core (12.04 um, snapped to rows and
       sites), and the rule is every placed cell's centre within 12.5 um of
       a group's centre.
     - ``scripts/check_spares.py`` on every placed and routed layout, with
       the worst cell and distance printed (12.096 um at 1.50 GHz, 12.042 at
       1.41), and ``make check-spares-selftest``, which fails on a layout
       with a group removed and on one with a spare flop off its chain
   * - R6-2
     - medium
     - The first mix was sized by count. The SATURATE set logic of one
       lane is about 20 two-input gates once its ``OR4`` gates are split,
       so a lane needs about three groups where a 12 um reach holds about
       two.
     - A group has one flop and 15 logic cells, among them three
       ``NAND2``, three ``NOR2``, a ``NAND3``, a ``NOR3`` and an
       ``AOI21``. A trial change rebuilds the four SATURATE flags from
       spare cells alone before the base is released.
     - the trial on a scratch copy of the 1.50 GHz spare tile (run S3)
   * - R6-3
     - medium
     - The spare cells add 1.1 to 1.3 points of utilization and their scan
       hops add hold buffers, on a 1.50 GHz tile that had 16 overflowing
       edges after repair at 72.8% (run G1), with the routing reserve
       already lowered.
     - The 1.50 GHz spare tile is routed first and gates the other three
       layouts, with its levers named and a fallback to 1.41 GHz alone.
     - global and detailed routing of the 1.50 GHz spare tile with no
       overflow and no router violation, recorded before the other
       layouts (run S1), and ``make spare-tile-overflow``, which routes it
       again from its global-route database and fails on any overflow
   * - R6-4
     - medium
     - Every spare flop hung on the ``clk`` tree, and the ring endpoint's
       168 flops on ``ring_clk`` had none. A ``clk`` spare moved onto
       ``ring_clk`` in metal would stay in a ``clk`` chain and cross trees
       without a lockup latch.
     - One group in the strip has its flop on ``ring_clk``, in the ring
       chain.
     - the spare check (group g18 in chain 9), the scan flush of chain 9
       at 169 flops, sign-off ``crossings`` of both spare clusters
   * - R6-5
     - medium
     - Four more full layouts in CI would not fit the 15 cores beside the
       present chains, and run G2 filled the disk while sign-off copied the
       project for its faults.
     - CI runs the 1.50 GHz spare chain in place of the 1.2 chain and
       leaves the 1.41 GHz spare layouts and 1.2 to their make targets.
     - a CI trial from a clean clone, with its time and peak disk use in
       the README

A seventh review read the plan for release 1.4, accumulator saturation in
SATURATE as a metal-only change, with the trial of run S3 and the 1.3
timing, and found five cases.

.. list-table:: Seventh review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R7-1
     - high
     - The event was to be ORed into the flag's existing set path, which
       has +32.2 ps at 666 ps (run S3). An inverter and a NAND2 at
       ``xp33`` with the detour to a group cost 96 to 162 ps on the read
       path in run S3, so the flag's D would land near -64 ps, and the plan
       did not budget this path.
     - Each lane's flag is rebuilt on a spare flop as in run S3, with the
       event as one more input of its set logic (an OAI22 in place of the
       NAND2 that held the flag), the original flag tied off and the read
       gate's flag pin moved to the new flop.
     - setup at SS and hold at FF of every flag's D on both changed tiles,
       from sign-off ``slack`` and the change script's report (runs M1
       and M2)
   * - R7-2
     - high
     - A qualifying gate between ``overflow`` and the new flop takes two
       ``xp33`` stages, 50 to 130 ps more than the AC path after
       ``overflow``, against 24.0 ps of slack at 666 ps and 25.6 ps at
       709 ps.
     - No gate stands in front of the lane register. The routed 1.3 tiles
       carry no net with ``overflow`` alone, since synthesis folds it into
       the select of the accumulator's input, so the lane register takes
       that select (out of reset, not CLR, no overflow), which each lane of
       both grades has on the net that drives its 40 multiplexers. The
       qualifier is registered once near the sequencer, and the RTL and
       the model register the same two signals.
     - setup at SS of every lane register's D and of the AC path into
       ``accumulator_q`` after the tap on both tiles (change script,
       sign-off ``slack``), and equivalence that pairs both new registers
       (``make equiv-tile-1500-metal``, ``equiv-tile-metal``)
   * - R7-3
     - medium
     - New patches in ``eco/`` would be taken by the glob ``eco/*.patch``
       that builds releases 1.1 to 1.3, so those releases would rebuild
       with the new registers and lose their recorded DEF checksums.
       Three 1.1 fault patches edit the ``saturate_set`` line and would no
       longer apply.
     - The 1.4 patches sit in ``eco/metal/``, applied to a second copy of
       the patched sources (``build/metal/src``). The 1.1 faults on the
       flag's update line are rewritten there, and faults of the new cause
       are added.
     - the 1.0 to 1.3 DEF checksums after 1.4 (run M3), sign-off
       ``faults`` of the four 1.4 configurations
   * - R7-4
     - medium
     - The plan set the bit one cycle after a write-back clamp of the same
       operation. With AC at t+3 the registers load at the end of t+3 and
       the bit is set at the end of t+4, one cycle before the clamp.
     - The bit is set at the end of t+4, a read with ``cfg_sel`` in t+4
       returns it, and a clear acting in t+4 loses to it.
     - bench phases ``issue_probe``, ``first_cycle`` and ``set_wins`` of
       the saturate run, and the fault ``saturate_overflow_late``
   * - R7-5
     - low
     - A clear between a saturation and the write-back of the saturated
       value leaves the bit clear (``ACC_MAX`` written back with a shift
       of 25 after a clear gives 16,384 and SATURATE reads 0), and
       ``ACC_MIN`` escapes the clamp from a shift of 24.
     - The specification says that the bit records the saturation event,
       so a program reads SATURATE before it clears it inside a chain.
     - bench phases ``clear_before_writeback`` and ``limit_shifts``

An eighth review read the plan for release 1.5, power recovery at both
grades, with the power of release 1.4 measured in run P1, and found five
cases.

.. list-table:: Eighth review
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - R8-1
     - medium
     - The own check was to hold the SLVT share to 1.4's. The share is SLVT
       cells over all cells, so taking out LVT repair and hold buffers
       raises it with no swap at all, and the check would fail a correct
       layout or keep useless buffers.
     - The own check bounds the count of SLVT cells at each level and grade
       by 1.4's, beside the locked 28% share.
     - ``lp-check-slvt-count-V`` on all four 1.5 layouts, and its self-test
   * - R8-2
     - medium
     - A new enable that is low only when D already equals Q keeps 1.4's
       value in every reachable state, but a register-matched proof takes
       Q as free and reports a counterexample. The bench is locked, so no
       assertion can stand in.
     - Each register whose enable changes gets a proof of its invariant on
       the 1.5 RTL first, and the matched proof of the 1.5 RTL against the
       1.4 RTL runs under those invariants. The specification lists the
       registers and their invariants.
     - ``make proof-lp``, and ``proof-lp-selftest`` with the fault that
       drops ``start`` from the swap counters' gate, which sign-off's
       ``faults`` of the cluster configurations carries too
   * - R8-3
     - medium
     - A new tile tree moves each tile's insertion delay, the top follows
       it, and the cluster's mean arrival at its stream port registers
       moves with it. A chip that keeps 1.4's fabric balance then loses
       that amount of setup on one fabric edge and of hold at FF on the
       other.
     - The top's latency absorbs the tile's change: the mean arrival at
       the cluster's port registers stays within 10 ps of 1.4's at SS and
       FF in each grade, and the hand-off compares the Liberty clock
       latency and stream port arcs with 1.4's.
     - ``lp-check-port-arrival-V`` with its self-test, and the hand-off's
       release comparison (``make handoff``)
   * - R8-4
     - low
     - Tile goals rounded up to 7.60 and 8.31 mW would pass at 9.95% and
       9.97% savings, and with the tiles at goal the cluster's own logic
       must save about 10.5%, which the plan did not state.
     - Tile goals of 7.59 and 8.30 mW; the specification states the
       own-logic saving that the cluster goal implies.
     - sign-off ``power_mw`` and ``goals`` of all four 1.5 configurations
   * - R8-5
     - low
     - The stimulus copies that the benches read are not locked. A payload
       with the same beats and fewer toggles keeps every cycle count, busy
       figure, window and period, and cuts data power with no check to
       catch it.
     - An own check compares the MD5 of each stimulus copy that the
       workload reads, the benches and workload runs, and the ``[power]``
       settings of the four 1.5 configurations with 1.4's, in CI too.
     - ``make check-workload`` and ``check-workload-selftest``
