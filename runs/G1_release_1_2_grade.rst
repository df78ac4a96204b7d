G1: release 1.2, the 1.50 GHz grade laid out at both levels
===========================================================

Release 1.2 is release 1.1 laid out again at 666 ps with its own
constraints (Specification, "Release 1.2: the 1.50 GHz grade"). Both levels
went through the 1.0 flow scripts from the release 1.1 sources, the tile
first, then the cluster on the tile's new views. The layouts of this record
were made in the working tree at commits ``83e7374`` (tile) and ``0302bed``
(cluster, after the fix below) and signed off there with
``signoff run signoff/vtc_tile_1500.toml`` and
``signoff run signoff/vtc_cluster_1500.toml``. Run G2 repeated them from a
clean checkout with ``--record``.

Before
------

Release 1.1's routed tile, timed with the grade's constraints and its own
extraction (``flow/scripts/tile_timing.tcl``), misses at SS:

.. code-block:: text

   slow  setup wns   -24.0 tns    -925.1   hold wns    21.9 tns       0.0
   fast  setup wns   122.7 tns       0.0   hold wns     5.1 tns       0.0
      -24.0      6  rst_n -> u_regs.ctl_error$_SDFF_PP0_/D
      -22.5      6  scan_en -> u_sequencer.ac_writeback_q$_DFF_P_/SE
      -19.7     19  g_lane[0].u_lane.product_accumulates_q$_DFF_P_/QN -> g_lane[0].u_lane.accumulator_q[23]$_SDFF_PP0_/D

The worst paths are the control inputs, which lost 24 ps when the strip
wire was counted on the tile's side (R5-1), and then the lane accumulate,
which the plan expected at -15.4 ps and which reads -19.7 ps here. The hop
paths keep 48.6 ps (west) and 85.2 ps (east) at 1.41 GHz, which is why their
spare time was shared equally in the grade's constraints.

Tile
----

The flow's repair after the tree swapped threshold first: 3,345 cells
resized, of which 2,027 were swaps to SLVT, 802 upsized and 516 downsized,
with 299 buffers added and 183 removed. Global route added 467 more swaps
and 555 upsizes. At 1.41 GHz the same steps swapped 145 and 238. No RTL
change was needed, and no flop is SLVT (the synthesis and the flow bar
``DFFHQN*_SL`` and every scan flop).

========== ================= ========================================================================
stage      SS setup, ps      worst path
========== ================= ========================================================================
placement  +26.8 (ideal)     ``g_lane[3]`` ``product_accumulates_q`` to ``accumulator_q[24]``, 16 cells
tree       +16.2             ``scan_en`` to ``u_switch.w_data_q[41]`` SE, and ``rst_n`` to ``input_valid_q[0]``
global     +9.1              ``w_data[37]`` to ``u_switch.w_data_q[37]``
final      +21.6             ``g_lane[0]`` ``product_accumulates_q`` to ``accumulator_q[32]``, 16 cells
========== ================= ========================================================================

Global routing ended with no overflow on any layer (an overflow of 16
after the repairs was rerouted), at 3% of the die above 100% of what
detailed routing can fill, and detailed routing ended with no violation.

Cluster
-------

The first cluster layout met timing (+59.9 ps at the flow's final report),
but its synthesis had mapped 15 flops to SLVT, since the 1.0 cluster's list
of barred cells leaves SLVT flops free (1.0 has 2). The grade's cluster
bars ``DFFHQN*_ASAP7_75t_SL`` in synthesis and layout, and the second
layout has none. Placement with ideal clocks read +4.3 ps, global routing
+71.7 ps, the final report +72.9 ps, with no overflow left and no
violation after detailed routing. The outline came out of the floorplan
script unchanged (444.906 x 135.000 um), since the columns' cell areas
changed by under 1 um2.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL vtc_tile-1500 (not signed off): 29 passed; failed: record
   SIGNOFF FAIL vtc_cluster-1500 (not signed off): 30 passed; failed: levels, record

Only the record check failed (no row yet in ``runs/signoff.csv``), and
``levels`` of the cluster, which reads the tile's verdict. Run G2 wrote the
rows and passed both. While the cluster's sign-off ran, a CI run in the
same build folder merged the cluster's GDS again (the same layout); G2, in
a clean checkout, is the run of record, and its DEFs of both levels equal
these (MD5 ``5d12abb5`` tile, ``ea4bff60`` cluster).

Before and after
----------------

================================ ============== ============== ============== ==============
figure                           tile 1.1       tile 1.2       cluster 1.1    cluster 1.2
================================ ============== ============== ============== ==============
period, ps                       709            666            709            666
setup at SS, ps                  +27.6          +25.2          +49.6          +64.5
hold at FF, ps                   +4.6           +4.2           +9.1           +8.4
placed cells (own)               15,560         16,496         21,617         21,458
SLVT cells (share)               338 (2.2%)     1,442 (8.7%)   636 (2.9%)     628 (2.9%)
SLVT flops                       0              0              2              0
hold buffers                     1,431          2,051          n/a            n/a
cell area, um2                   2,569          2,618          3,829          3,866
utilization                      71.4%          72.8%          outline same   outline same
clock skew (sign-off), ps        19.1           25.1           22.6           17.9
TT power on the workload, mW     8.36           9.10           109.8          119.3
IR drop                          0.32%          0.27%          1.63%          1.77%
================================ ============== ============== ============== ==============

The 1.1 figures are run E1's; cell counts are of the DEFs, the cluster's
without its tiles. With its tiles the grade's cluster has 8.17% SLVT cells
(own check).

The own checks on these layouts (``make grade-own-checks``,
``make grade-check-floorplan``, ``make grade-equiv``) all passed: scan flush,
reset from X with SATURATE read back, SLVT share, skew, the port registers,
flat timing at 666 ps in both modes at SS and FF, the floorplan rules, and
equivalence to the release 1.1 RTL (tile 386 of 386 points, cluster 2,805,
and 15,687 register by register). Run G2 gives their figures.

DRC
---

The deck samples 36 of the tile's 49 windows in a run. The grade's tile
also ran with seeds 2 to 8 (``--only drc --seed N``, each with its own
``--out``), each with no violation. ``scripts/drc_windows.py`` counts the
windows by the extent of layer 45/0 in each clipped GDS: the eight draws
together covered all 49 windows, and the first draw alone covered 36. The
cluster's one draw covered 126 of its 630 windows (45 by 14).
