H2: release 1.7
===============

Release 1.7 is commit ``104da75``, which holds H1's record. A clean clone
of ``/work/main`` with an empty build folder (made at ``2255997`` and
brought forward to ``104da75`` before the sign-off; the commits between
changed the views-SDC rules, the record and documents, no source or
setting of a layout) built the 1.0 layouts, both 1.5 cluster layouts and the
four 1.7 layouts with ``make`` and an empty ``HOME``, then ran ``make
signoff SIGNOFF_ARGS=--release``. The layouts were built by three ``make``
calls side by side on disjoint targets, after a ``make -j2`` had stopped
twice on views-SDC rules that did not make their folders (mended in
``1742312`` and ``cd8e13f``). Every DEF equals H1's:

============================ ============ ============
layout                       1.41 GHz     1.50 GHz
============================ ============ ============
tile 1.7                     ``2611a237`` ``b052019a``
cluster 1.7                  ``b68f48ae`` ``76ed0c84``
tile and cluster 1.0         ``6d2a3c32`` / ``da95be5f``
============================ ============ ============

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-fix: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-1500-fix: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS vtc_tile-fix: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-fix: 32 passed; not applicable: antenna, rebuilt

The clone's folder had no copy of the locked limits beside it when the two
1.50 GHz configurations ran, so their lock check had nothing to judge; it
was run alone afterwards (``--only lock``, 2 of 2 passed each), and the
1.41 GHz configurations ran it in full. The record check passed 17 of 17
items in each configuration.

The own checks and the invariant, which ``make signoff`` runs after the four
sign-offs, gave the same results as in H1, so the make call ended with
status 2:

.. code-block:: text

   SCAN CHECK PASS, RESET X CHECK PASS, SLVT CHECK PASS, SKEW CHECK PASS, PORT CHECK PASS (each grade)
   FLAT TIMING SUMMARY PASS (ss, ff, shift_ss, shift_ff) (each grade)
   SPARE CHECK PASS (0 failing) (four layouts each grade)
   FAIL 1.7 tile: 1156 SLVT cells, 213 more than 1.5 tile (943)
   FAIL 1.7 cluster: 40 SLVT cells, 15 more than 1.5 cluster (25)
   FAIL 1.7 tile: 484 SLVT cells, 350 more than 1.5 tile (134)
   FAIL 1.7 cluster: 51 SLVT cells, 44 more than 1.5 cluster (7)
   PORT ARRIVAL CHECK FAIL (1.50 GHz: ff +13.5 ps; 1.41 GHz: ss +15.5 ps, ff +12.7 ps)
   PASS lp_swaps_hold

=============================== ================================= =================================
figure                          1.41 GHz                          1.50 GHz
=============================== ================================= =================================
tile coverage, mutants, faults  100/100, 30/30, 20/20, 20 of 20   100/100, 30/30, 20/20, 20 of 20
cluster coverage, mutants,      99.2/98.3, 29/30 (mutant 24),      99.2/97.9, 29/30 (mutant 24),
faults                          19/20 (mutant 98), 30 of 30       19/20 (mutant 98), 30 of 30
DRC windows, tile / cluster     36 of 49 / 126 of 630             36 of 49 / 126 of 630
=============================== ================================= =================================

The mutants that H1's draws left alive in the 1.50 GHz tile (the quiet
count's comparison and ``west_quiet`` stuck at 1) and cluster (tile
(1,5)'s stopped bit into the strip) are caught by the tests added after
H1. Cluster mutant 24 is the RD-stage buffer compare that earlier draws
numbered 23, and mutant 98 is the same as before (README, Status).

Not run in H2: the hand-off (run in the working tree on the same layouts,
H1), the model (run in the working tree), further DRC draws and a CI trial.
