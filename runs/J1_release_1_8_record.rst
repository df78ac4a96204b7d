J1: release 1.8 recorded
========================

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree at
``89a11d1``, on the layouts of both 1.8 grades built earlier in the session
from the same sources and settings, with the 1.0 and 1.5 layouts of the
build folder. All four configurations passed:

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-fix: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-1500-fix: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS vtc_tile-fix: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-fix: 31 passed; not applicable: antenna, rebuilt, record

The record check wrote the rows of all four configurations into
``runs/signoff.csv``. The own checks and the invariant, which ``make
signoff`` runs after the four sign-offs, passed but for the SLVT count
against 1.5, which ``signoff/pending`` lists, so the make call ended with
status 2:

.. code-block:: text

   SCAN CHECK PASS, RESET X CHECK PASS, SLVT CHECK PASS, SKEW CHECK PASS, PORT CHECK PASS (each grade)
   FLAT TIMING SUMMARY PASS (ss, ff, shift_ss, shift_ff) (each grade)
   SPARE CHECK PASS (0 failing) (four layouts each grade)
   FAIL 1.8 tile: 1004 SLVT cells, 61 more than 1.5 tile (943)
   FAIL 1.8 cluster: 67 SLVT cells, 42 more than 1.5 cluster (25)
   FAIL 1.8 tile: 230 SLVT cells, 96 more than 1.5 tile (134)
   FAIL 1.8 cluster: 27 SLVT cells, 20 more than 1.5 cluster (7)
   ss   378.8 ps   376.3 ps   -2.5 ps  PASS   (1.50 GHz port registers)
   ff   228.8 ps   232.5 ps   +3.7 ps  PASS
   ss   392.5 ps   390.9 ps   -1.6 ps  PASS   (1.41 GHz port registers)
   ff   240.7 ps   240.8 ps   +0.2 ps  PASS
   PASS lp_swaps_hold

The cluster mutants left two control mutants alive at both grades (18 of
20 caught, 90% against a bar of 70%): 91, ``!head_valid[channel]`` stuck
at 1 in the closure that tile (1,1)'s registers see, so that it takes a
LAND write while a beat still waits in its FIFO behind a closed link, and
99, the mutant that keeps ``run_q`` through a reset (earlier 98, which the
run-control proof settles). No cluster test wrote a tile whose west link
was closed while its FIFO still held beats; ``stop_land_write`` was
extended to every tile position after this run.

The layouts
-----------

The repair was laid out four times in the working tree before J1's
layouts, each time at both grades, and judged with ``signoff run --only
power,slack,clocks`` and the own checks:

#. The first RTL took every write to an idle tile without ``ctl_stop`` and
   refused writes to a stopped tile while either link was open. The tile
   bench then drove ``w_last`` low between beats and failed every run, so
   the power record came from a bench that closed its links when its queue
   emptied. The 1.41 GHz tile drew 7.792 mW against its 7.59 mW goal: its
   tree had 398 buffers on 7 levels (skew 11.7 ps, 11,246 um of wire)
   against 273 on 6 for 1.7. The 1.50 GHz tile drew 8.071 mW; the port
   registers arrived -4.3/-4.1 ps (1.41 GHz) and +7.2/+5.6 ps (1.50 GHz)
   from 1.5's.
#. With the final tile bench's power record the same RTL gave a 1.41 GHz
   tree of 275 buffers and 7.550 mW.
#. The final write rule (a LANDk write needs link k closed and empty,
   PROG, PLEN and DRAIN keep the idle-or-stopped rule) gave 7.605 mW, 0.2%
   over the goal. Against 1.5's tile (signoff ``--only power`` on both,
   ``scripts/power_table.py``) the tree cost +0.082 mW with 245 buffers,
   most leaves BUFx6f driving 17 to 24 registers, the repair buffers
   +0.034 mW and the sequencer's logic +0.042 mW. Power recovery after
   global routing changed no cell at ``POWER_RECOVERY_PERCENT`` 50 or 100
   (the DEF came out the same).
#. Synthesis pricing 1% of power at 7% of area in place of 5% gave
   7.483 mW, +38.2 ps setup at SS and +3.4 ps hold at FF, at 73.1% placed
   utilization against 72.6%; the setting went into ``flow/lp.mk``
   (``5c34d1a``) and J1's 1.41 GHz tile is that layout.

``make handoff`` on the same layouts: abstracts equal to 1.0's, views read
back, chip SDC passed, and the comparison with 1.5 passed at both grades:

.. code-block:: text

   fast     clk           217.8     219.2      1.4     (1.41 GHz)
   slow     clk           352.8     353.3      0.5
   fast     clk           208.3     210.7      2.4     (1.50 GHz)
   slow     clk           341.7     338.2     -3.5
   RELEASE COMPARISON PASS (mean clock arrival within 10.0 ps, arcs listed)

A clean clone of ``9576ddf`` rebuilt all six layouts of 1.0 and 1.8 with
``make`` and an empty HOME while J1 ran; every DEF equals J1's.

Figures
-------

================================ ======================== ========================
figure                           1.41 GHz                 1.50 GHz
================================ ======================== ========================
tile power, goal, 1.5            7.483, 7.59, 7.457 mW    8.156, 8.30, 8.030 mW
cluster power, goal, 1.5         97.0, 99.8, 96.9 mW      105.7, 108.8, 104.2 mW
tile setup SS / hold FF          +38.2 / +3.4 ps          +24.0 / +4.6 ps
cluster setup SS / hold FF       +24.8 / +9.1 ps          +29.2 / +8.4 ps
flat setup SS / hold FF          +21.3 / +4.0 ps          +20.2 / +4.8 ps
skew tile / cluster              27.0 / 23.5 ps           21.1 / 18.9 ps
IR drop tile / cluster           0.27% / 1.45%            0.29% / 1.59%
cells in the macro               198,501                  193,713
coverage tile / cluster          100/100, 98.6/97.9       100/100, 98.6/97.5
mutants tile / cluster           30/30, 20/20; 30/30,     30/30, 20/20; 30/30,
                                 18/20                    18/20
faults tile / cluster            23 of 23, 32 of 32       23 of 23, 32 of 32
DRC windows tile / cluster       36 of 49, 126 of 630     36 of 49, 126 of 630
DEF MD5, tile / cluster          db59c0fb / 7abfb04c      041488b7 / 9c19c008
================================ ======================== ========================

The 1.0 DEFs are ``6d2a3c32`` (tile) and ``da95be5f`` (cluster).

Other runs on the same sources: ``make model`` (link 2,310,652 states,
rows 460,912, 142,458, 16,678 and 371,352, pipeline 2,416,356),
``model-faults`` (19 faults caught) and ``model-findings`` passed;
``make proof-sequencer``, ``make proof-run-reset RUN_RESET_COPIES=fix``
and ``make proof-fix`` passed. The tile's run-control proof failed its
induction on the first write rule, whose condition took the registered
``ctl_stop`` that the proof's mutant may keep through a reset (a program
gate's latch differed); the final rule does not read ``ctl_stop``, and
the proof passes. A CI trial of ``c1a0335`` (clean clone, ``env -i``,
empty HOME, ``.ci/run``) passed 50 of 50 steps in 37 minutes.

Not run in J1: DRC draws beyond sign-off's.
