F1: release 1.6 recorded
========================

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree at
``0eb14e6``, with the layouts of both 1.6 grades, the 1.0 layouts and the
1.5 layouts built earlier in the session from the same committed sources
(their stages are keyed by content, so the run rebuilt none of the 1.6 or
1.0 stages). A CI trial and, at the end, the release run F2 ran beside it,
so its times are not a measure. The commits that landed while it ran, up
to ``0c13441``, changed CI, the hand-off self-test, the sequencer proof and
the own-check call of ``make signoff``, none of which the four sign-off
runs read. It signed off the four 1.6 configurations
with ``--record``, rebuilt the 1.5 layouts that the own checks compare with
(the layout settings' files had changed), and ran the own checks of both
grades and the swap-count invariant. That last call of ``make`` had no
``--keep-going`` yet and stopped at the 1.50 GHz SLVT count, so the
1.41 GHz own checks and the invariant were run by hand after it, with
``make --keep-going lp-checks-fix proof-fix`` (now part of ``make
signoff``). The rows of ``vtc_tile-fix``,
``vtc_cluster-fix``, ``vtc_tile-1500-fix`` and ``vtc_cluster-1500-fix`` in
``runs/signoff.csv`` were committed as ``657c23a``.

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-fix: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-1500-fix: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS vtc_tile-fix: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-fix: 31 passed; not applicable: antenna, rebuilt, record
   SCAN CHECK PASS, RESET X CHECK PASS, SLVT CHECK PASS, SKEW CHECK PASS, PORT CHECK PASS (each grade)
   FLAT TIMING SUMMARY PASS (ss, ff, shift_ss, shift_ff) (each grade)
   SPARE CHECK PASS (0 failing) (four layouts each grade)
   PORT ARRIVAL CHECK PASS (each grade)
   FAIL 1.6 tile: 1160 SLVT cells, 217 more than 1.5 tile (943)
   FAIL 1.6 cluster: 44 SLVT cells, 19 more than 1.5 cluster (25)
   FAIL 1.6 cluster: 14 SLVT cells, 7 more than 1.5 cluster (7)
   PASS lp_swaps_hold

What the layouts had to keep
----------------------------

The first 1.6 layouts took every 1.5 setting. They closed timing and power,
but the hand-off and the own check put the cluster's stream port registers
later than 1.5's at SS by 49.7 ps at 1.41 GHz and 15.4 ps at 1.50 GHz
(17.7 ps for the hand-off's mean arrival at 1.50 GHz), over the 10 ps that
a release which takes the place of another keeps. The top's tree reached the
tiles' clock pins about 20 ps later than in 1.5, and its upper levels ran
11 ps a level slower. Three causes were found in the tree logs and the
clock paths, and each has a setting of its own in ``flow/lp.mk`` for the
1.6 variants:

================================ ============================== ===================================
cause                            setting                        port registers at SS, 1.41 / 1.50
================================ ============================== ===================================
every 1.5 setting                (first layouts)                +49.7 / +15.4 ps
a kept round of tree repair      no round (1.5 kept none)       +22.8 / +18.3 ps
(skew 55.3 to 54.4 ps, 437
clock cells changed)
upper levels loaded more         BUFx16f in the top's list      +23.6 / +6.2 ps
1.41 GHz tile tree 8 ps later    BUFx10 in the tile's list      -0.9 / +6.2 ps
================================ ============================== ===================================

A trial with BUFx12f in the 1.41 GHz tile's list gave -4.5 ps but 7.615 mW
for the tile, over its goal of 7.59 mW; a trial with a BUFx12f root alone
gave -16.6 ps at SS, over the limit the other way. Both trials ran in
worktrees of their own and were dropped. With the settings above the port
registers arrive -0.9/-3.2 ps (1.41 GHz, SS/FF) and +6.2/+8.3 ps (1.50 GHz)
from 1.5's, and the hand-off's mean arrival of ``clk`` moved by -1.0/-2.8
and +5.0/+6.4 ps. The comment on the cluster's tree settings in
``flow/lp.mk`` had said that 1.5's top tree took the tile's smaller buffers
and 60 ps slew; ``flow/vtc_cluster/config.mk`` set ``CTS_ARGS`` itself, so
it never did.

Figures
-------

================================ ======================== ========================
figure                           1.41 GHz                 1.50 GHz
================================ ======================== ========================
tile power, goal, 1.5            7.526, 7.59, 7.457 mW    8.221, 8.30, 8.030 mW
cluster power, goal, 1.5         97.5, 99.8, 96.9 mW      106.4, 108.8, 104.2 mW
tile setup SS, hold FF           +30.4, +4.5 ps           +27.7, +3.0 ps
cluster setup SS, hold FF        +42.2, +7.0 ps           +27.7, +8.0 ps
flat, functional                 +25.5, +5.1 ps           +24.4, +4.5 ps
store read, all twelve tiles     +262.5, +30.0 ps         +327.7, +30.2 ps
worst hop                        +37.8 ps SS, +31.7 FF    +24.4 ps SS, +32.9 FF
worst control edge               +95.9 ps SS, +23.3 FF    +85.6 ps SS, +26.6 FF
port registers' clock arrival    -0.9 ps SS, -3.2 ps FF   +6.2 ps SS, +8.3 ps FF
against 1.5
SLVT cells, 1.6 against 1.5      tile 91 (134), cluster   tile 1,160 (943),
                                 14 (7): cluster FAIL     cluster 44 (25): FAIL
IR drop                          tile 0.27%, cluster      tile 0.32%, cluster
                                 1.46%                    1.60%
skew (sign-off)                  tile 31.3, cluster 27.3  tile 24.9, cluster 26.0
                                 ps                       ps
cells in the macro               197,493                  194,719
coverage, lines/branches         tile 100/100, cluster    tile 100/100, cluster
                                 99.5/98.7                99.5/98.3
mutants, all/control             tile 30/30, 20/20;       the same
                                 cluster 29/30 (23),
                                 19/20 (98)
faults                           tile 18 of 18, cluster   the same
                                 29 of 29
DRC windows                      tile 36 of 49, cluster   the same
                                 126 of 630, 0 violations
DEF MD5                          tile ``ad2dfe91``,       tile ``f51c78a8``,
                                 cluster ``b1348e07``     cluster ``f3cdbd65``
================================ ======================== ========================

The faults are the 1.5 sets and the faults of the repairs, each caught by
the bench: the drain keeping the channel (tile ``arbitration``), a stopped
tile that keeps or lands the wrong late block (tile ``stop`` and
``stopped_lands``, cluster ``stop_late_block``) and STOP column by column
(cluster ``stop_unequal``). The two cluster mutants that survived are the
ones that survived in 1.5: 23 (the buffer compare of ``hit_b``, unobservable
by the sequencer's RD property, which now passes on the 1.6 copy too) and
98 (the switch's credit counter reset, covered by the run-control proof).

The 1.5 layouts that the run rebuilt had their recorded DEF MD5s
(``5fbd5234``, ``b4fd350a``, ``7c1da6ac``, ``2542f407``), and so had the 1.0
layouts (``6d2a3c32``, ``da95be5f``).

What failed or was left out
---------------------------

- The SLVT count against 1.5 fails in the 1.50 GHz tile and in both
  clusters (table above). The count is a 1.5 target that the 1.6 own checks
  carry; every count is far under the 28% share and every power goal is
  met, so the layouts were not changed for it.
- The DRC deck ran on 36 of 49 tile windows and 126 of 630 cluster windows
  of each layout, one draw each; no further seeds were drawn.
- The hand-off (``make handoff``) ran on these layouts before the record,
  in the same tree, and passed at both grades: abstracts equal to 1.0's,
  read-back, chip SDC, release comparison. Its port-arc list is in the
  integration notes.
