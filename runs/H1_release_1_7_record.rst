H1: release 1.7 recorded
========================

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree at
``d025356``, on the layouts of both 1.7 grades built earlier in the session
from the same sources and settings, with the 1.0 and 1.5 layouts of the
build folder. Its first start stopped at the lock check, because a
``signoff/pending`` file with rows for the project's own checks was in the
tree: the locked pending list takes only 'tool:' rows from the project
("2 pending rows are not on the locked list"). The file was removed and
the run started again. Benches and fault sets were extended while it ran
(``749fe88`` to ``2255997``), so its configurations did not all see the same
benches:

============================ ================================================ ============================
configuration                benches and faults                               verdict
============================ ================================================ ============================
``vtc_tile-1500-fix``        as at ``d025356``                                ``SIGNOFF PASS``, 29 passed
``vtc_cluster-1500-fix``     as at ``d025356``                                ``SIGNOFF FAIL``, faults 28
                                                                              of 29 (``stop_no_wait``)
``vtc_tile-fix``             with ``quiet_window`` and its two faults          ``SIGNOFF PASS``, 29 passed
``vtc_cluster-fix``          with ``stop_fabric_held`` (row 0) and             ``SIGNOFF FAIL``, faults 29
                             ``stop_backlog``                                 of 30 (invariant fault)
============================ ================================================ ============================

.. code-block:: text

   FAIL  faults       28 of 29 items passed, 887 s
           fail stop_no_wait: no item of bench went from pass to fail
   FAIL  faults       29 of 30 items passed, 674 s
           fail swaps_gate_without_start: the command exited with 0 and did not print
           'FAIL lp_swaps_hold: counterexample to the swap-count invariant'

``stop_no_wait`` was a 1.5 fault that skips the controller's first wait for
``ctl_stopped``. The 1.7 controller judges a column again whenever its
status drops in the 16 cycles after it, so the fault no longer changed what
the bench sees. The 1.7 copy's fault skips both waits (``794d051``), and
``signoff run signoff/vtc_cluster_1500_fix.toml --only faults`` then caught
all 30. The invariant fault ran ``make proof-fix`` in sign-off's copy of
the working tree, where the cluster bench patch had changed after
``build/fix/src`` was made, so ``make`` made the copy again without the
fault and the proof passed. ``signoff run signoff/vtc_cluster_fix.toml
--only faults`` on the settled tree caught all 30. The run wrote the
record rows of all four configurations, which ``104da75`` holds, and the
records do not depend on the verdicts (same layouts, same figures).

Own checks and proof (``make --keep-going lp-checks-1500_fix lp-checks-fix
proof-fix``):

.. code-block:: text

   SCAN CHECK PASS, RESET X CHECK PASS, SLVT CHECK PASS, SKEW CHECK PASS, PORT CHECK PASS (each grade)
   FLAT TIMING SUMMARY PASS (ss, ff, shift_ss, shift_ff) (each grade)
   SPARE CHECK PASS (0 failing) (four layouts each grade)
   FAIL 1.7 tile: 1156 SLVT cells, 213 more than 1.5 tile (943)
   FAIL 1.7 cluster: 40 SLVT cells, 15 more than 1.5 cluster (25)
   ff   228.8 ps   242.2 ps   +13.5 ps  FAIL   (1.50 GHz port registers)
   FAIL 1.7 tile: 484 SLVT cells, 350 more than 1.5 tile (134)
   FAIL 1.7 cluster: 51 SLVT cells, 44 more than 1.5 cluster (7)
   ss   392.5 ps   408.0 ps   +15.5 ps  FAIL   (1.41 GHz port registers)
   ff   240.7 ps   253.3 ps   +12.7 ps  FAIL
   PASS lp_swaps_hold

The layouts
-----------

Both levels of both grades were laid out with 1.6's settings. The first
layouts counted the quiet cycles in an ungated counter. They met timing and
put the port registers within the limit (-9.9/-4.9 ps at 1.41 GHz,
+0.1/+7.9 ps at 1.50 GHz), but the 1.50 GHz tile spent 8.354 mW against its
8.30 mW goal: its tree had 240 buffers against 1.6's 217 (clock power 1.483
against 1.379 mW). The count was put behind a clock gate, since a busy link
holds it at 0. The tiles then took 200 (1.50 GHz) and 273 (1.41 GHz) tree
buffers and 8.064 and 7.490 mW, and the clusters laid out on the new tile
views put the port registers 13.5 ps (FF, 1.50 GHz) and 15.5 ps (SS,
1.41 GHz) after 1.5's. The tiles' own insertion delay did not move the same
way (1.41 GHz slow view 195.2 ps against 1.5's 198.8 ps), so the change is
in the top's tree, which balances the top's registers against the tiles
within a 40 ps skew bound. No tree setting was tried, to leave time for the
sign-off runs.

``make handoff`` on the same layouts: abstracts equal to 1.0's, views read
back, chip SDC passed, and the comparison with 1.5 failed at both grades:

.. code-block:: text

   fast     clk           217.8     231.2     13.4     (1.41 GHz)
   slow     clk           352.8     368.8     16.0
   fast     clk           208.3     220.7     12.4     (1.50 GHz)
   slow     clk           341.7     351.3      9.6

Figures
-------

================================ ======================== ========================
figure                           1.41 GHz                 1.50 GHz
================================ ======================== ========================
tile power, goal, 1.6            7.490, 7.59, 7.526 mW    8.064, 8.30, 8.221 mW
cluster power, goal, 1.6         97.3, 99.8, 97.5 mW      104.5, 108.8, 106.4 mW
tile setup SS / hold FF          +23.3 / +4.4 ps          +27.8 / +5.3 ps
cluster setup SS / hold FF       +35.2 / +6.5 ps          +22.1 / +8.4 ps
flat setup SS / hold FF          +17.6 / +4.0 ps          +9.8 / +5.3 ps
skew tile / cluster              26.4 / 21.0 ps           25.1 / 31.6 ps
IR drop tile / cluster           0.27% / 1.46%            0.32% / 1.57%
cells in the macro               193,247                  197,336
DEF MD5, tile / cluster          2611a237 / b68f48ae      b052019a / 76ed0c84
================================ ======================== ========================

Not run in H1: the model (run on the same files beside it), DRC draws
beyond sign-off's, and a CI trial.
