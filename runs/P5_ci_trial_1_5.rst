P5: CI trial of release 1.5
===========================

A clean clone of ``409c0c1`` ran ``.ci/run`` with ``env -i``, an empty HOME
and an empty build folder under ``/var/cache/vtc-ci``, on 15 cores, with
run P4's cluster DRC draws beside it at the lowest priority. It ended after
56 minutes with 60 steps passed and 4 failed, and a peak build folder of
12.1 GiB (sampled every 30 seconds).

.. code-block:: text

   failed: tile 1.5 (1.50 GHz) routed layout, power and equivalence
   failed: cluster 1.5 (1.50 GHz) routed layout and power
   failed: spare group check fails on bad inputs
   failed: hand-off views
   60 passed, 4 failed

Causes and fixes:

- The two routed-layout steps asked sign-off for ``goals`` without
  ``bench``, and the locked goals include the bench's busy figures
  (``ERROR goals: this run measured no figure bench_lane_busy_pct``). Every
  other item passed, and the tile's ``power_mw`` was 8.030 mW at four
  threads, as at eight. The steps now take ``bench`` too.
- The spare check's self-test wanted the 1.3 placed tile, which the 1.5
  chain no longer builds. It now runs on the 1.5 placed tile with the new
  mix (``SPARES_VARIANT=1500_lp SPARES_MIX=next``); its four broken copies
  each fail.
- The hand-off held each stream port's arc to 10 ps of 1.4's. The mean
  clock arrival at the registers moved by 0.3 ps at SS and 0.5 ps at FF,
  but single arcs moved by up to 73 ps (``sin_data`` setup by +20.2 ps on
  average at SS), since each layout buffers its ports in its own way. The
  plan asks that the hand-off compares the arcs and holds the clock arrival,
  which sign-off's port budgets and the own port-arrival check already
  hold, so the arcs are now listed by group with their mean and range, and
  only the mean clock arrival is held to 10 ps. A self-test with the
  arrival 11 ps later fails.

Each fixed step then ran alone in the same clone and passed (``SIGNOFF
PARTIAL`` with 17 and 16 items passed, the spare self-test, the hand-off
comparison and its self-test). The trial's main chain ended after
42 minutes, of which ten went to the run-control proofs before the 1.5
chain started, and the 1.5 chain then held the hand-off back. The proofs
and the 1.4 layouts now run beside the other steps; the reorganized script
ran with every program replaced by a stub (64 steps counted, the chains
collected), not yet as a whole.

Later note: the project's CI ran ``.ci/run`` on a clean checkout of
``4d6e323``, which holds these fixes and the reorganized script, and passed
in 2,552 seconds (43 minutes). Only its verdict and time were reported; its
log was not kept, so its step count and peak build folder are not known.
