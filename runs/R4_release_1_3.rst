R4: release 1.3
===============

``make signoff SIGNOFF_ARGS=--release`` ran alone in a clean checkout of the
release commit ``9af0375`` with an empty build folder (82 minutes). It
rebuilt the 1.0 databases and the four spare layouts, signed off the four
release 1.3 configurations with the release bars, and ran the own checks of
both grades.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_tile-1500-spare: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_cluster-1500-spare: 32 passed; not applicable: antenna, rebuilt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_tile-spare: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_cluster-spare: 32 passed; not applicable: antenna, rebuilt

Each record check held the run's figures to the rows that run S2 wrote,
and nothing was in ``signoff/pending``. The own checks passed at both
grades (scan flush, reset from X, SLVT, skew, port registers, flat timing in
both modes, floorplan rules, spare groups, equivalence of all four
netlists). The four spare DEFs and the 1.0 DEFs have the checksums of run S2
(``4eae0e4d``, ``70104d04``, ``bb7144b6``, ``8c495783``; ``6d2a3c32``,
``da95be5f``).
