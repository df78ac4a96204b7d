J2: release 1.8
===============

Release 1.8 is commit ``936dbbe``, which holds J1's record, the test that
writes every tile during a stop and the layout pictures. A clean clone of
``/work/main`` at ``936dbbe``, with an empty build folder and an empty
``HOME``, made the sources and faults (``make eco-src metal-src lp-src
fix-src fix-faults``) and built the 1.0 layouts, both 1.5 clusters and the
four 1.8 layouts by three ``make`` calls side by side on disjoint targets
(``make tile-final cluster-final``, ``make lp-cluster-1500_lp
lp-cluster-lp``, ``make lp-cluster-1500_fix lp-cluster-fix``), in 29
minutes. It then ran ``make signoff SIGNOFF_ARGS=--release`` (114 minutes).
KLayout had written its settings folder into that ``HOME`` during the
layouts' GDS step, before the sign-off started. The clone and the CI trial were
made before the commits of release 1.8 were rewritten, still unpublished,
to give a change under ``tools/`` a commit of its own. Every commit kept
its tree, so the clone's commit had the tree of ``936dbbe``
(``ddd61422``), and the CI trial's that of ``fe88d68``. Every DEF equals
J1's:

============================ ============ ============
layout                       1.41 GHz     1.50 GHz
============================ ============ ============
tile 1.8                     ``db59c0fb`` ``041488b7``
cluster 1.8                  ``7abfb04c`` ``9c19c008``
tile and cluster 1.0         ``6d2a3c32`` / ``da95be5f``
============================ ============ ============

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-fix: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-1500-fix: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS vtc_tile-fix: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-fix: 32 passed; not applicable: antenna, rebuilt

The lock check passed 2 of 2 items and the record check 17 of 17 in each
configuration (the clone had the locked limits beside it). The own checks
and the invariant, which ``make signoff`` runs after the four sign-offs,
gave J1's results, so the make call ended with status 2 on the SLVT count
against 1.5, which ``signoff/pending`` lists:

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

=============================== ================================= =================================
figure                          1.41 GHz                          1.50 GHz
=============================== ================================= =================================
tile coverage, mutants, faults  100/100, 30/30, 20/20, 24 of 24   100/100, 30/30, 20/20, 24 of 24
cluster coverage, mutants,      98.6/97.9, 29/30 (mutant 24),     98.6/97.5, 29/30 (mutant 24),
faults                          19/20 (mutant 99), 33 of 33       19/20 (mutant 99), 33 of 33
DRC windows, tile / cluster     36 of 49 / 126 of 630             36 of 49 / 126 of 630
=============================== ================================= =================================

Power, slack, skew, drop and cell counts are J1's, within the record
check's bounds (tile 7.483 and 8.156 mW, cluster 97.0 and 105.7 mW).
Control mutant 91, which J1's cluster draws left alive (tile (1,1) taking a
LAND write while a beat waits in its FIFO behind a closed link), is caught
by ``stop_land_write`` in both clusters. The survivors are cluster mutant
24, the RD-stage buffer compare (``hit_b``) that earlier draws numbered
23, and control mutant 99, which keeps ``run_q`` through a reset (earlier
98); both are listed in the README's Status. The fault
``write_ignores_fifo`` (a ``LANDk`` write taken with a closed link while
FIFO ``k`` holds beats) is caught by ``stop_land_write`` in both clusters
and by the tile bench at both grades. Before the release run, the same
clone's ``signoff run signoff/vtc_cluster_fix.toml --only faults`` had
caught 33 of 33.

Not run in J2: the hand-off (run in the working tree on J1's layouts), the
link and pipeline models and the proofs other than the swap-count
invariant (J1), DRC draws beyond sign-off's, and a CI trial.
