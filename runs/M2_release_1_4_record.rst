M2: release 1.4, recorded from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran alone in a clean checkout of
commit ``1cbd34e`` with an empty build folder. In 70 minutes it rebuilt the
1.0 databases of both levels and the four 1.3 layouts, synthesized the 1.4
RTL at both periods, made the change on both tiles and the clusters' GDS,
and signed off the four release 1.4 configurations:

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-1500-metal: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS vtc_tile-metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-metal: 31 passed; not applicable: antenna, rebuilt, record
   make: *** [Makefile:62: signoff] Error 2

The own checks then stopped at the 1.50 GHz grade's mask comparison,
after its own checks, chain lengths, floorplan rules, spare groups and
equivalence had passed: ``make signoff`` of 1.4 needs only the 1.3 tiles'
databases, so the 1.3 GDS that the comparison reads was never built
(``FAIL cannot compare: no file .../1500_spare/6_final.gds``). Commit
``e74f44f`` makes the comparison build it, and ``make metal-checks-1500_metal
metal-checks-metal`` in the same checkout, moved to that commit (no layout
rule changed), ran every own check of both grades and passed in 3 minutes.
The record check wrote 15 figures of each configuration to
``runs/signoff.csv``.

Figures
-------

================================ ================= ================= ================= =================
figure                           vtc_tile-metal    vtc_cluster-metal vtc_tile-1500-m.  vtc_cluster-1500-m.
================================ ================= ================= ================= =================
setup at SS, ps                  +25.6             +88.8             +24.0             +67.2
hold at FF, ps                   +5.2              +8.8              +2.2              +7.6
clock skew, ps                   16.8              17.6              23.6              24.4
IR drop                          0.25%             1.64%             0.35%             1.80%
TT power, mW                     8.44              110.9             9.23              120.9
utilization                      72.6%                               74.1%
placed cells                     16,115            22,183            16,942            21,893
cells added, removed, moved,     0, 0, 0, 0        0, 0, 0, 0        0, 0, 0, 0        0, 0, 0, 0
resized
nets rerouted (goal at most 200) 125               0                 118               0
lines, branches covered          100%, 100%        99.5%, 99.1%      100%, 100%        99.5%, 98.6%
mutants, control mutants         30/30, 20/20      29/30, 19/20      30/30, 20/20      30/30, 19/20
faults caught                    13 of 13          25 of 25          13 of 13          25 of 25
================================ ================= ================= ================= =================

Sign-off's ``frozen`` check held each tile's base layers, ports, pins, pin
order and outline to its 1.3 DEF, and each cluster's netlist, clock tree,
placement, base layers and every wire and via layer to its 1.3 DEF. The
tile's three new faults (the event for every kind, a cycle late, and without
the qualifier) each made the bench fail. Cluster mutant 23 was counted as a
survivor at 1.41 GHz and set aside at 1.50 GHz by sign-off's own analysis,
and control mutant 98 survives, as in releases 1.1 to 1.3 (README, Status).

Own checks, from the same checkout:

============================== ===================================== =====================================
check                          1.41 GHz                              1.50 GHz
============================== ===================================== =====================================
scan flush                     tile 4 x 799; cluster 8 x 4,794,      the same
                               6,291, 169: equal to the 1.3 flush
reset from X                   RTL, synthesis and layout netlists    the same
                               at both levels pass
SLVT share                     tile 2.09%, cluster 2.19%             tile 9.82%, cluster 9.24%
skew (own, func, SS, late)     tile 18.7 ps, cluster 26.0 ps         tile 25.9 ps, cluster 41.2 ps
port registers                 268 of 268 stream bits                the same
spare groups                   47 used (9 flops, 35 gates, 3 tie     45 used (9 flops, 33 gates, 3 tie
                               cells), 403 free and tied             cells), 405 free and tied
equivalence                    tile paired 6,738, RTL 386; cluster   the same counts
                               paired 15,687, RTL 2,805
flat, SS setup / FF hold       +22.0 / +5.0 ps, shift met            +20.0 / +2.2 ps, shift met
store read, all twelve tiles   +61.2 / +36.4 ps                      +69.8 / +24.9 ps
worst tile-to-tile hop         +285.8 / +90.6 ps                     +245.6 / +74.0 ps
worst control-edge path        +142.1 ps, top to ``u_tile_r0_c5``    +135.5 ps, top to ``u_tile_r0_c0``
changed masks                  M2 to M5, V1 to V4; every base        the same
                               layer equal
============================== ===================================== =====================================

The worst hold at FF in flat timing of the 1.50 GHz grade (+2.2 ps, 1.3:
+5.6 ps) is the tile's own: a scan hop behind an original flag, whose output
now drives its scan input alone, as in the trial of run S3. The 1.41 GHz
control-edge path lost 10 ps against 1.3 (+152.2 ps), at the tile's
read-data side, which the change rewired.

Releases 1.0 to 1.3 after the change
------------------------------------

Every DEF that the checkout rebuilt has its recorded checksum, and the 1.4
tiles' DEFs equal those of the working tree in which run M1 and the DRC
draws of run M4 were made::

   6d2a3c32efb4dae5a1590d16fc3896b4  vtc_tile/base/6_final.def          (R2)
   da95be5f1d62b72c993b98adf84c6f9b  vtc_cluster/base/6_final.def       (R2)
   4eae0e4df603a8bf086c2bb914b0d679  vtc_tile/1500_spare/6_final.def    (S2)
   70104d0402457476523fd31664e9cb32  vtc_tile/spare/6_final.def         (S2)
   bb7144b6d582b0c9fd9d0b292e8f6118  vtc_cluster/1500_spare/6_final.def (S2)
   8c495783751f39fbecfabf628313c2b7  vtc_cluster/spare/6_final.def      (S2)
   2738869098396a6654c2a7fd43649022  vtc_tile/1500_metal/6_final.def
   db977ea03c76e0c6acf040e44e21cc87  vtc_tile/metal/6_final.def

The 1.1 ECO tile and the 1.2 layouts are not built by ``make signoff`` of
1.4. ``make eco-cluster grade-cluster`` in a clean checkout of ``ff6b5fb``
(the 1.4 function, flows and configurations) rebuilt them with their
recorded checksums (``f31dfacc`` 1.1 tile, ``5d12abb5`` and ``ea4bff60``
1.2 tile and cluster), with those of 1.0 again (run M1's working tree).

Self-tests and hand-off
-----------------------

In the same checkout, ``make check-spares-used-selftest`` on the 1.50 GHz
tile and its list, ``compare-masks-selftest`` and
``equiv-tile-metal-selftest`` passed, each broken input failing: a free
cell listed as used (still tied), a used cell left out of the list (not
tied), names that are no spare cell or not in the DEF, a box added on the
gate layer (``FAIL base or unknown layers changed: 7/0``), a GDS cut short,
and a flag's NAND2 turned into a NOR2 (NOT-EQUIVALENT at
``u_regs.saturate_q[0]`` in frame 1). ``make handoff`` built and read back
both 1.4 grades in 5 minutes, and found the tile's and the cluster's LEF
abstracts equal to release 1.0's (359 pins and 388 shapes, 695 pins and
3,020 shapes); the chip SDC read-back passed in both modes of both grades.

Not run here: ``make signoff-1.3`` and the earlier releases' sign-off (their
DEFs are equal to those signed off), and DRC beyond sign-off's own draw of
each layout (the extra draws are run M4).
