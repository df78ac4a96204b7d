S2: release 1.3, recorded from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran alone in a clean checkout of
commit ``50f2803`` with an empty build folder (83 minutes). It rebuilt the
1.0 databases of both levels, synthesized the release 1.1 tile at 709 and
666 ps, laid out the four spare layouts, signed off the four release 1.3
configurations and ran the own checks of both grades. The same checkout then
ran the overflow and spare-group self-tests, the trial change of run S3,
the 1.1 and 1.2 layouts for their checksums, and the hand-off.

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-1500-spare: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS vtc_tile-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS vtc_cluster-spare: 31 passed; not applicable: antenna, rebuilt, record

The record check wrote 15 figures of each configuration to
``runs/signoff.csv``. The cluster's mutants were 30 of 30 at 1.50 GHz (23
set aside by sign-off's own analysis) and 29 of 30 at 1.41 GHz (23 counted as
a survivor), both with 19 of 20 control mutants (98 survives), as in
releases 1.1 and 1.2.

Figures
-------

================================ ================= ================= ================= =================
figure                           vtc_tile-spare    vtc_cluster-spare vtc_tile-1500-sp. vtc_cluster-1500-sp.
================================ ================= ================= ================= =================
setup at SS, ps                  +25.6             +88.8             +24.0             +67.2
hold at FF, ps                   +4.7              +8.8              +2.4              +7.6
clock skew, ps                   16.9              17.6              23.2              24.4
IR drop                          0.25%             1.64%             0.35%             1.80%
TT power, mW                     8.44              110.8             9.23              120.9
``workload_ns``                  886.1             25,162.1          831.2             23,951.0
utilization                      72.6%                               74.1%
placed cells (spare cells)       16,115 (450)      22,183 (342)      16,942 (450)      21,893 (342)
lines, branches covered          100%, 100%        99.5%, 98.2%      100%, 100%        99.5%, 97.7%
faults caught                    10 of 10          25 of 25          10 of 10          25 of 25
================================ ================= ================= ================= =================

Own checks, from the same run:

============================== ===================================== =====================================
check                          1.41 GHz                              1.50 GHz
============================== ===================================== =====================================
scan flush                     tile 4 x 799; cluster 8 x 4,794,      the same
                               6,291, ring chain 169
reset from X                   RTL, synthesis and layout netlists    the same
                               at both levels pass
SLVT share                     tile 2.09%, cluster 2.19%             tile 9.82%, cluster 9.24%
skew (own, func, SS, late)     tile 18.9 ps, cluster 26.2 ps         tile 25.6 ps, cluster 40.9 ps
port registers                 268 of 268 stream bits                the same
floorplan rules                34 and 15 passed, 0 failed            the same
spare groups                   worst 12.042 um in the tile,          worst 12.096 um in the tile,
                               35.964 um in the cluster              35.586 um in the cluster
equivalence                    tile 386, cluster 2,805 and 15,687    the same counts
flat, SS setup / FF hold       +22.0 / +5.5 ps, shift met            +20.0 / +5.6 ps, shift met
store read, all twelve tiles   +61.6 / +36.4 ps                      +69.9 / +25.0 ps
worst tile-to-tile hop         +285.8 / +90.5 ps                     +245.7 / +73.7 ps
worst control-edge path        +152.2 ps, top to ``u_tile_r0_c5``    +135.4 ps, top to ``u_tile_r0_c0``
============================== ===================================== =====================================

The cluster's paired equivalence run (layout against its synthesis netlist,
register by register) ties every scan input low in its copy of the
netlist, since with ``scan_en`` held at 0 no scan input is read and the
spare flops then have nothing that depends on them; without it the run
ended INCONCLUSIVE with the 19 spare flops unpaired. The RTL run takes the
netlist as it is. ``make equiv-cluster-spare-selftest`` shows that the
paired run with the tie still finds the deep fault of the 1.0 self-test
(NOT-EQUIVALENT at ``u_controller.swaps[8][15]``).

Releases 1.0 to 1.2 after the spare step
----------------------------------------

``make eco-cluster grade-cluster`` in the same checkout rebuilt the
release 1.1 and 1.2 layouts, and every DEF has its recorded checksum::

   6d2a3c32efb4dae5a1590d16fc3896b4  vtc_tile/base/6_final.def      (R2)
   f31dfacc559108e95a4a0a64b6cc7010  vtc_tile/eco/6_final.def       (R2)
   da95be5f1d62b72c993b98adf84c6f9b  vtc_cluster/base/6_final.def   (R2)
   5d12abb521cfe7cb8127c79e39fd9d7b  vtc_tile/1500/6_final.def      (G2)
   ea4bff604c93c85a9e5aa4d191d14f3a  vtc_cluster/1500/6_final.def   (G2)
   4eae0e4df603a8bf086c2bb914b0d679  vtc_tile/1500_spare/6_final.def
   70104d0402457476523fd31664e9cb32  vtc_tile/spare/6_final.def
   bb7144b6d582b0c9fd9d0b292e8f6118  vtc_cluster/1500_spare/6_final.def
   8c495783751f39fbecfabf628313c2b7  vtc_cluster/spare/6_final.def

The four spare DEFs equal those of the working tree in which runs S1 and
S3 and the extra DRC draws were made.

Self-tests, trial and hand-off
------------------------------

``make spare-tile-overflow spare-tile-overflow-selftest
check-spares-selftest equiv-cluster-spare-selftest`` passed: the tile's
global route again with no overflow on any layer, and each self-test failing
on its bad input. The trial change of run S3 gave the same report in this
checkout (26 spare cells, longest reach 24.8 um, 35 pins tied, 73 nets
rewired), +19.4 ps setup at SS and +2.2 ps hold at FF, EQUIVALENT on 386 of
386 points, and ``PASS frozen 5 of 5`` with the base layers held. Its
timing target named the spare tile's own report without building it, which
stopped the first call; the report was built by name and the targets ran
again unchanged, and the rule now builds it. ``make handoff`` built and read
back both grades and found the tile's and the cluster's LEF abstracts equal
to release 1.0's (359 pins and 388 shapes, 695 pins and 3,020 shapes); the
chip SDC read-back passed in both modes of both grades.

Not run here: ``make signoff-1.2``, ``make signoff-1.1`` and ``make
signoff-1.0`` (their DEFs are equal to those signed off), and DRC beyond
sign-off's own draw of each layout (the extra draws are run S4).
