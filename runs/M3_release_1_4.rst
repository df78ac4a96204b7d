M3: release 1.4
===============

``make signoff SIGNOFF_ARGS=--release`` ran alone in a clean checkout of the
release commit ``c0369a7`` with an empty build folder, and ended with exit
code 0 after 73 minutes. It rebuilt the 1.0 databases, the four 1.3 layouts
and the change on both tiles, signed off the four release 1.4
configurations with the release bars, and ran the own checks of both
grades:

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-metal: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-1500-metal: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS vtc_tile-metal: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-metal: 32 passed; not applicable: antenna, rebuilt
   PASS  record       17 of 17 items passed        (at each of the four)

Nothing stood in ``signoff/pending``. The record check held the figures of
each configuration to the rows of run M2, and every figure of the README's
1.4 table that comes from sign-off is the same in both runs. The own checks
passed at both grades: scan flush with the chain lengths of the 1.3
layouts, reset from X, SLVT share, skew, port registers, flat timing in both
modes (``FLAT TIMING SUMMARY PASS`` twice), floorplan rules, the spare
groups with the used cells listed (``SPARE CHECK PASS`` four times),
equivalence of both tiles register by register and against the 1.4 RTL and
of both clusters, and the mask comparison (M2 to M5 and V1 to V4 changed,
every base layer equal, ``MASK COMPARE PASS`` twice). Cluster mutant 23 was
set aside by sign-off's own analysis at both grades in this run, so the
mutants were 30 of 30 at both, and control mutant 98 survives.

Every DEF that the checkout built has the checksum of run M2::

   6d2a3c32  vtc_tile/base        da95be5f  vtc_cluster/base
   4eae0e4d  vtc_tile/1500_spare  bb7144b6  vtc_cluster/1500_spare
   70104d04  vtc_tile/spare       8c495783  vtc_cluster/spare
   27388690  vtc_tile/1500_metal  0468ca64  vtc_cluster/1500_metal
   db977ea0  vtc_tile/metal       8cefe4c7  vtc_cluster/metal

Not run here: ``make handoff`` and the self-tests (run in M2's checkout and
in CI), the extra DRC draws (run M4) and the sign-off of releases 1.0 to 1.3.
