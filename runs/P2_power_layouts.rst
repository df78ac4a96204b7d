P2: release 1.5 layouts, change by change
==========================================

Each change below was led by a line of run P1's tables and judged on the
layout it produced, with sign-off's ``power`` and ``slack`` checks alone
(``signoff run ... --only power,slack``) in the working tree between
``6f45455`` and ``a73b1a0``. The layout tools are fast enough here that a
tile goes from synthesis to its views in about two minutes and a cluster in
about nine, so each change was taken through routing rather than judged at
global route. ``tools/power_profile.tcl`` plays the workload on a saved
stage; on the routed tile of step 1 it read 8.92 mW where sign-off read
8.81 mW.
Experiment variants ran at four threads; the chosen settings were built
again at the flow's eight threads, which gave the same figures.

1.50 GHz tile
-------------

===== =============================================== ======== ========= =========
step  change                                          mW       setup SS  hold FF
===== =============================================== ======== ========= =========
1.4   run P1's layout                                 9.232    +24.0     +2.2
1     store and FIFO data low unless written, swap    8.807    +24.5     +3.5
      counters gated (RTL); tree without BUFx12f;
      power recovery after global route
2     placement and repairs price the workload        8.92 [#]_
3     the lanes' shifter isolated outside SH loads    8.694    +28.1     +4.9
4     tree slew 50 ps at the registers                8.674    +26.8     +2.2
5     tree slew 60 ps                                 8.583    +24.6     +4.4
6     as 5, sink clusters of at most 15 um            8.876    +25.8     +4.7
7     tree slew 70 ps (over the 60 ps limit at TT)    8.624    +25.8     +4.0
8     as 5, synthesis prices switching, weight 1      8.170    +26.0     +4.3
9     as 5, weight 3                                  7.960    +25.7     +4.2
10    as 5, weight 5                                  8.146    +28.5     +3.5
11    as 9, BUFx12f back in the tree's list           8.030    +30.3     +3.3
12    as 9, BUFx12f only at the root                  8.053    +31.2     +4.6
13    as 9, tree slew 45 ps                           8.168    +29.5     +4.7
===== =============================================== ======== ========= =========

.. [#] estimate of the stage power profile at global route, not routed

Step 1 took 0.33 mW from the store, as P1's line said (0.760 to 0.427 mW),
but the tree of smaller buffers had 96 more of them and saved only
0.07 mW. Step 3 took 0.11 mW from the lanes. The tree's slew (steps 4 to 7)
took a quarter of its buffers away; 60 ps is the slowest within sign-off's
limit at TT. Step 6 doubled the leaf buffers and was dropped. The largest
single step was synthesis that prices switching on the workload (steps 8
to 10): with a weight of 3 the tile's repair buffers fell from 1,119 to
781 (0.58 to 0.28 mW) and the tree from 356 to 272 buffers. The weight does not act monotonically (5 gave 8.146 mW),
so 3 was kept.

Step 9 moved the tile's insertion delay from 177 to 199 ps (1.4) to 188 to
210 ps, and the cluster's mean clock arrival at its stream port registers
came 18.4 ps later than 1.4's at SS and 10.2 ps at FF, over R8-3's limit of
10 ps. With BUFx12f back in the tile's and the cluster's tree lists
(step 11) the tile's insertion is 172 to 190 ps and the port registers
arrive 1.5 ps earlier than 1.4's at SS and 1.2 ps at FF
(``make lp-check-port-arrival-1500_lp``). Step 11 is release 1.5's
1.50 GHz tile: 8.030 mW against the goal of 8.30.

1.41 GHz tile
-------------

===== =============================================== ======== ========= =========
step  change                                          mW       setup SS  hold FF
===== =============================================== ======== ========= =========
1.4   run P1's layout                                 8.438    +25.6     +5.2
1     steps 1 to 5 and 9 above (weight 3)             7.617    +35.4     +5.9
2     synthesis weight 5                              7.457    +39.3     +4.7
3     synthesis weight 10                             7.393    +30.3     +1.0
===== =============================================== ======== ========= =========

The weight of 3 left the tile 0.3% over its goal of 7.59 mW, so the
1.41 GHz tile takes 5. A weight of 10 took hold at FF to +1.0 ps and was
dropped. At this grade the tree keeps to buffers up to BUFx8: the cluster's
port registers arrive 7.2 ps later than 1.4's at SS and 4.4 ps at FF, within
the limit.

Clusters, their own logic
-------------------------

========= ================================================ ======== ========= =========
grade     layout                                           mW       setup SS  hold FF
========= ================================================ ======== ========= =========
1.50 GHz  1.4 (run P1)                                     10.113   +67.2     +7.6
1.50 GHz  1.5 RTL and settings, end columns widened         7.922    +25.8     +9.8
1.50 GHz  end columns at the 1.0 widths                    7.625    +25.9     +8.0
1.50 GHz  BUFx12f back in the tree's list (release 1.5)    7.824    +22.2     +7.7
1.41 GHz  1.4 (run P1)                                     9.607    +88.8     +8.8
1.41 GHz  1.5 RTL and settings, end columns widened         7.201    +42.0     +8.1
1.41 GHz  end columns at the 1.0 widths (release 1.5)      7.433    +39.4     +7.4
========= ================================================ ======== ========= =========

The 1.5 netlists are 3% larger in the end columns, and the floorplan script
widened them by one grid step, which moved the outline to 446.6 um and the
bump feed points with it. The columns now keep the 1.0 widths
(``--column-widths``), so the outline and the sign-off feed points are
release 1.0's. The cluster figures with the tiles: 12 x 8.030 + 7.824 =
104.2 mW at 1.50 GHz (goal 108.8) and 12 x 7.457 + 7.433 = 96.9 mW at
1.41 GHz (goal 99.8).

What was not tried
------------------

A clock gate on the tile's west input registers (``w_data_q``, 0.38 mW at
1.50 GHz, of which about 0.1 mW in cycles without a beat) and on the
cluster's port registers, which the interface keeps as bare pin registers.
Data gating of the tile's link FIFO entries, estimated at 0.07 mW for 520
AND gates.
