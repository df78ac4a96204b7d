R3: release 1.2
===============

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit
``cbd13ff`` with an empty build folder, with nothing else running on the
machine (40 minutes). It rebuilt the 1.0 databases and both levels of the
1.50 GHz grade from the RTL, signed off both grade configurations with the
release bars, and ran the grade's own checks:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_tile-1500: 30 passed; not applicable: macros, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1351 s
           note: all: set aside by rule, without proof, and redrawn: 23.
           note: survivor 98 (control): .../vtc_sequencer.sv:95: ... run_q
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       25 of 25 items passed, 382 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_cluster-1500: 32 passed; not applicable: antenna, rebuilt

The record check compared every figure with run G2's row in
``runs/signoff.csv``. Nothing is listed in ``signoff/pending``. The own
checks all passed, with flat timing equal to G2's, and both grade netlists
were proved equivalent to the release 1.1 RTL (386 of 386 points, 2,805,
and 15,687 register by register). The DEFs were those of G2: ``6d2a3c32``
and ``da95be5f`` (1.0 tile and cluster), ``5d12abb5`` and ``ea4bff60``
(grade tile and cluster).
