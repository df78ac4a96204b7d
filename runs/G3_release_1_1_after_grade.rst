G3: release 1.1 signed off again after the grade
================================================

``make signoff-1.1`` ran in a clean checkout of commit ``cbd13ff``, the
release 1.2 commit, with an empty build folder and nothing else running
(40 minutes). It rebuilt the 1.0 databases of both levels from the 1.0
constraints, ran the SATURATE ECO on the tile, and signed off both 1.1
configurations, then ran release 1.1's own checks:

.. code-block:: text

   SIGNOFF PASS vtc_tile-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-eco: 32 passed; not applicable: antenna, rebuilt

Both record checks compared every figure with run E1's row. The own checks
all passed (scan flush, reset from X, SLVT share, skew, port registers,
flat timing, floorplan rules), and equivalence held: the ECO netlist 386 of
386 points, the cluster 2,805 and 15,687 register by register.

The rebuilt DEFs equal those recorded in run R2 (R5-2):

========================== ===========
DEF                        MD5
========================== ===========
1.0 tile                   ``6d2a3c32``
release 1.1 tile (ECO)     ``f31dfacc``
1.0 cluster                ``da95be5f``
========================== ===========

Cluster mutant 23 was set aside in this run and 98 survived, as in R3.
``make signoff-1.0`` was not run after the grade; its layouts are the 1.0
DEFs above.
