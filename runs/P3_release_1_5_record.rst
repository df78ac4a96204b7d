P3: release 1.5 recorded
=========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``409c0c1`` with an empty build folder, alone on the machine, and took 99
minutes. It built the 1.0 layouts, both 1.3 grades and their 1.4 changes,
and both grades of 1.5 at both levels, signed off the four 1.5
configurations with ``--record``, built the 1.4 clusters that the own
checks compare with, and ran the own checks of both grades, the workload
check and the proofs of the power changes. The run wrote the sign-off rows
of ``vtc_tile-lp``, ``vtc_cluster-lp``, ``vtc_tile-1500-lp`` and
``vtc_cluster-1500-lp`` into ``runs/signoff.csv``, committed with this
record.

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-1500-lp: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS vtc_tile-lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-lp: 31 passed; not applicable: antenna, rebuilt, record
   PORT ARRIVAL CHECK PASS (twice)
   WORKLOAD CHECK PASS
   PASS lp_swaps_hold
   PASS lp_equiv_tile: 195 registers paired by name
   PASS lp_equiv_cluster: 2652 registers paired by name
   exit 0 after 99 min

Power against the goals
-----------------------

========= ======== ============= ======= ============= ======= =========
level     grade    1.4 (P1)      goal    1.5 (P3)      change  goal met
========= ======== ============= ======= ============= ======= =========
tile      1.41 GHz 8.438 mW      7.59    7.457 mW      -11.6%  yes
tile      1.50 GHz 9.232 mW      8.30    8.030 mW      -13.0%  yes
cluster   1.41 GHz 110.9 mW      99.8    96.9 mW       -12.6%  yes
cluster   1.50 GHz 120.9 mW      108.8   104.2 mW      -13.8%  yes
========= ======== ============= ======= ============= ======= =========

The clusters' own logic fell from 9.607 to 7.433 mW at 1.41 GHz (-22.6%)
and from 10.113 to 7.824 mW at 1.50 GHz (-22.6%), against the 10.5% that
the goals need with the tiles at goal. ``make power-tables-1.5`` wrote the
tables by class and unit of the four runs, and each beside 1.4's
(``runs/power/*-lp-against-1.4.rst``). In the 1.50 GHz tile the tree fell
by 0.31 mW (298 to 216 buffers), logic by 0.51 mW, repair buffers by
0.24 mW and the store by 0.41 mW; hold buffers rose by 0.03 mW. In the
1.50 GHz cluster the flops fell by 1.51 mW (FIFO entries and swap counts),
repair buffers by 0.49 mW and logic by 0.32 mW, while the tree stayed at
1.94 mW and hold buffers rose by 0.07 mW.

Timing and the rest
-------------------

================================ ======================== ========================
figure                           1.41 GHz                 1.50 GHz
================================ ======================== ========================
tile setup SS, hold FF           +39.3, +4.7 ps           +30.3, +3.3 ps
cluster setup SS, hold FF        +39.4, +7.4 ps           +22.2, +7.7 ps
flat, functional                 +32.3, +4.9 ps           +16.8, +3.1 ps
store read, all twelve tiles     +348.5, +34.5 ps         +314.6, +29.3 ps
worst hop                        +47.6 ps SS, +33.1 FF    +17.2 ps SS, +36.7 FF
worst control edge               +144.3 ps SS, +24.2 FF   +96.3 ps SS, +24.8 FF
port registers' clock arrival    +7.2 ps SS, +4.4 ps FF   -1.5 ps SS, -1.2 ps FF
against 1.4
SLVT cells, 1.5 against 1.4      tile 134 (336), cluster  tile 943 (1,664), cluster
                                 7 (686)                  25 (842)
IR drop                          tile 0.24%, cluster      tile 0.27%, cluster 1.56%
                                 1.45%
skew (sign-off)                  tile 23.8, cluster 27.3  tile 25.6, cluster 21.5 ps
                                 ps
cells in the macro               192,661                  192,504
faults                           tile 15, cluster 27      the same
DEF MD5                          ``5fbd5234``,            ``b4fd350a``,
                                 ``7c1da6ac``             ``2542f407``
================================ ======================== ========================

The flat figures are from the own checks' flat timing of this run; the 1.4
flat figures were +22.0/+5.0 ps and +20.0/+2.2 ps. The 1.50 GHz hop of
+17.2 ps (a credit from the input buffer into the first tile of row 1) is
the closest flat path of the release. Scan chains are 800, 800, 800 and 801
flops in each tile and 8 x 4,800 (two of 4,806), 6,291 and 169 in the
cluster; every chain flushed. Sign-off's ``faults`` of each cluster caught
all 27, the fault that drops ``start`` from the swap counters' gate among
them, through ``make proof-lp``.

Earlier releases
----------------

The run rebuilt the DEFs of 1.0 (``6d2a3c32``, ``da95be5f``), 1.3
(``4eae0e4d``, ``70104d04``, ``bb7144b6``, ``8c495783``) and 1.4
(``27388690``, ``db977ea0``, ``0468ca64``, ``8cefe4c7``) with their
recorded checksums. In the same checkout, ``make eco-tile grade-cluster``
then rebuilt the 1.1 ECO tile (``f31dfacc``) and the 1.2 layouts
(``5d12abb5``, ``ea4bff60``) with theirs. The 1.5 DEFs equal those of the
working tree in which the DRC draws of run P4 ran.

What was not run
----------------

The release bars (``--release``) have not yet run on a release commit. The
DRC deck samples windows: this run drew one set each, and the extra draws
are in run P4.
