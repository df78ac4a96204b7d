F2: release 1.6
===============

Release 1.6 is commit ``657c23a``, which holds F1's record. Each of its four
configurations was signed off with ``--release``, in two places:

- The 1.50 GHz grade from a clean checkout of ``657c23a`` with an empty
  build folder: ``make signoff SIGNOFF_ARGS=--release``, which rebuilt the
  1.0 layouts and both 1.50 GHz 1.6 levels from the sources and signed off
  ``vtc_tile-1500-fix`` and ``vtc_cluster-1500-fix``. The rebuilt DEFs had
  F1's checksums (tile ``f51c78a8``, cluster ``f3cdbd65``; 1.0
  ``6d2a3c32``, ``da95be5f``). The run was then stopped while it laid out
  the 1.41 GHz tile, to end in the session's time.
- The 1.41 GHz grade in the working tree on F1's layouts, whose sign-off
  inputs are those of ``657c23a``: ``signoff run signoff/vtc_tile_fix.toml
  --release``, then the same for ``vtc_cluster_fix.toml``.

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-fix: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-1500-fix: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS vtc_tile-fix: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-fix: 32 passed; not applicable: antenna, rebuilt

The record check passed 17 of 17 items in each, every figure within 2% of
F1's rows; the figures are F1's. Nothing is on the pending list.

Not run in F2: the own checks, the 1.5 layouts and the swap-count
invariant, which F1 ran on the same layouts (its record), and the hand-off,
which ran on F1's layouts before the record. The 1.41 GHz layouts were not
rebuilt from a clean checkout; their stages are keyed by content and were
built from the committed sources of this release. The DRC deck drew the
same windows as in F1 (36 of 49 and 126 of 630).
