Release notes
=============

Lichingo-VTC is released as one ASAP7 macro, and every release keeps the
outline, pins, pin order and abstract of release 1.0. A release is signed
off by ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of its
release commit, and its figures come from an earlier ``make signoff
SIGNOFF_ARGS=--record`` run named in its section. The run records are in
``runs/``, with a table of all runs in ``runs/index.rst``.

Release 1.8
-----------

Release 1.8 repairs two stops of release 1.7 and keeps the east-channel turn
of 1.6 (Specification, "Release 1.8: east-channel turns and the cluster stop
on closed links"). With two producer tiles feeding the two landing channels
of one tile, 1.7's STOP waited for ever: it asked a column to stop only once
the column west of it had stopped, and the first producer could stop only
after the consumer took its blocks, which waited for the second producer's
block. And 1.7 counted a tile as stopped while pass-through beats waited in
its FIFOs, so a LAND write during a stop could turn them into landing beats.
Release 1.8 makes the end of each stream explicit: between beats the
``last`` wire of each link inside the cluster says whether its sender has
finished. STOP asks every tile at once, a stopping landing finishes empty
only on a closed link, a tile reports stopped only with its west links
closed and its FIFOs empty, a ``LANDk`` write is taken only with link ``k``
closed and empty, and STATUS reads stopped only once every beat has left on
``sout_``. The RTL patch and the bench patches are in ``eco/fix/``, applied
by ``eco/fix.mk`` to a copy of the 1.5 sources. Both levels of both grades
are laid out again with the settings of 1.7, except that synthesis of the
1.41 GHz tile prices power at 7% of area in place of 5%.

Run J1 (``make signoff SIGNOFF_ARGS=--record`` in the working tree at
``89a11d1``) passed all four configurations: tile 7.483 and 8.156 mW,
cluster 97.0 and 105.7 mW, against goals of 7.59, 8.30, 99.8 and 108.8 mW,
with setup and hold slack of +38.2/+3.4 ps and +24.0/+4.6 ps for the tiles
and +24.8/+9.1 ps and +29.2/+8.4 ps for the clusters. The stream port
registers' mean clock arrival is within 10 ps of 1.5's again at both
grades (-1.6/+0.2 ps and -2.5/+3.7 ps), and so is the hand-off views' mean
``clk`` arrival (+0.5/+1.4 ps and -3.5/+2.4 ps), so a chip takes release 1.8
of a grade in place of 1.5, 1.6 or 1.7 of that grade with the same
floorplan, constraints, abstract and stream-port timing. The SLVT count
against 1.5 still fails at both grades and stands in ``signoff/pending``.
Run J2 signed off the release commit ``936dbbe`` with the release bars by
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty
build folder: all four configurations passed, and every rebuilt DEF equals
J1's. Tiles: 100% line and branch coverage, mutants 30 of 30 and 20 of 20,
faults 24 of 24 at both grades; clusters: 98.6% of lines and 97.9% and
97.5% of branches, mutants 29 of 30 and 19 of 20 (24, the RD-stage buffer
compare, and 99, the run-control reset, survive as before), faults 33 of
33, with the new tests catching the LAND-write mutant that J1's draws had
left alive.

Release 1.7
-----------

Release 1.7 repaired the cluster stop of release 1.6 and kept its east-channel
turn; release 1.8 replaces it (Specification, "Release 1.8: east-channel
turns and the cluster stop on closed links"). Release 1.6 raised ``ctl_stop`` on every tile at once, so a
consumer's stopping landing could finish ahead of a block that a producer
west of it still had to drain, and the pass then computed one channel's
block against the other channel's stale vectors; a tile could also stop
before a late block reached it, take a configuration write, and leave the
block waiting for a restart while the stop hung. Release 1.7 stops the
columns west to east again, as 1.5 did, but a column counts as stopped
while pass-through beats wait in its FIFOs for room further east, which
1.5 lacked, and a stopping landing finishes only after 15 quiet cycles on
its link. The RTL patch and the bench patches are in ``eco/fix/``, applied
by ``eco/fix.mk`` to a copy of the 1.5 sources. Both levels of both grades
are laid out again with the settings of 1.6.

Run H1 (``make signoff SIGNOFF_ARGS=--record`` in the working tree while
the benches were being extended) recorded all four configurations: tile
7.490 and 8.064 mW, cluster 97.3 and 104.5 mW, against goals of 7.59, 8.30,
99.8 and 108.8 mW, with setup and hold slack of +23.3/+4.4 ps and
+27.8/+5.3 ps for the tiles and +35.2/+6.5 ps and +22.1/+8.4 ps for the
clusters. Run H2 signed off the release commit ``104da75`` with the
release bars by ``make signoff`` from a clean checkout, whose rebuilt DEFs
equalled H1's: all four configurations passed, with the new tests killing
the tile and cluster mutants that H1's draws had left alive. Three of the project's own checks fail: the stream port registers'
clock arrival and the hand-off views' mean ``clk`` arrival against 1.5's
(up to +15.5 and +16.0 ps against 10 ps), and the SLVT count against 1.5.
Release 1.8 replaces it: with two producer tiles that feed the two landing
channels of one tile its STOP waited for ever, and a LAND write taken during
a stop turned pass-through beats that still waited in a stopped tile into
landing beats (release 1.8 above).

Release 1.6
-----------

Release 1.6 repaired two rules of release 1.5, and release 1.7 keeps the
first and replaces the second. A drain that always had a beat
ready kept its east channel for as long as the passes went on, and a
pass-through block behind it waited, with its sender stalled on credits:
the channel now changes hands at the end of each block while both sources
wait. STOP stopped the tiles one column at a time, and a column whose FIFOs
could empty only into a tile that waited for a block on its other landing
channel never reported stopped: every tile now gets ``ctl_stop`` at once,
and a stopped tile lands, computes and drains a late block of the old
program. The RTL patch and the bench patches are in ``eco/fix/``, applied by
``eco/fix.mk`` to a copy of the 1.5 sources. Both levels of both grades are
laid out again with the 1.5 settings, the outlines, pins, pin order and
abstracts of 1.0 and 1.5's power goals, and with three clock-tree settings
that keep the stream port registers' clock arrival within 10 ps of 1.5's
(run F1's record).

Run F1 (``make signoff SIGNOFF_ARGS=--record`` in the working tree at
``0eb14e6``) passed all four configurations: tile 7.526 and 8.221 mW,
cluster 97.5 and 106.4 mW, against goals of 7.59, 8.30, 99.8 and 108.8 mW.
Run F2 signed off the release commit ``657c23a`` with the release bars:
the 1.50 GHz grade from a clean checkout, whose rebuilt DEFs equalled F1's,
and the 1.41 GHz grade on F1's layouts. Its figures are in run F1's record.
Release 1.7 replaces it, since its stop could compute a block against stale
vectors or hang after a configuration write (release 1.7 above).

Release 1.5
-----------

Release 1.5 spends at least 10% less power than release 1.4 on the bench
workload, at both grades and both levels, with the function, outlines,
pins, abstracts, constraints and budgets of release 1.4 (Specification,
"Release 1.5: power recovery"). Both levels of both grades are laid out
again with new base layers. The RTL changes hold the store's and the
credit buffers' FIFO write data low unless an entry is written, keep the
lanes' shifter still outside SH loads and put the swap counters behind
clock gates (``eco/lp/rtl.patch``). Synthesis and the layout steps price
the workload's switching, the clock tree is built with fewer and smaller
buffers at a slew of 60 ps, and power recovery downsizes cells on paths
with slack. The spare groups take the next mix.

Run P1 measured release 1.4 by class, unit and register group, run P2
recorded each change with its power and slack, and run P3 (``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of ``409c0c1``, run alone,
99 minutes) passed all four configurations: tile 7.457 and 8.030 mW,
cluster 96.9 and 104.2 mW, against goals of 7.59, 8.30, 99.8 and 108.8 mW.
The 1.0, 1.3 and 1.4 DEFs rebuilt with their recorded MD5s in that run.
Run P6 (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the
release commit ``fee4410``, run alone, 127 minutes) passed all four
configurations with the release bars, with every recorded figure and every
DEF checksum equal to P3's.

For a chip, release 1.5 of a grade takes the place of release 1.4 of that
grade with the same floorplan, constraints and abstract, and the cluster's
stream port registers keep their clock arrival within 10 ps of 1.4's
(Integration notes, "Release 1.5").

The figures of both grades, from P3 (DRC from runs P4 and P7, abstracts
and port arcs from P6's hand-off):

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.41 GHz, release 1.5
     - 1.50 GHz, release 1.5
   * - TT power on the bench workload
     - at least 10% under 1.4: tile 7.59 and 8.30 mW, cluster 99.8 and 108.8 mW
     - tile 7.457 mW (1.4: 8.438), cluster 96.9 mW (110.9)
     - tile 8.030 mW (9.232), cluster 104.2 mW (120.9)
   * - cluster's own logic
     - 
     - 7.433 mW (1.4: 9.607)
     - 7.824 mW (10.113)
   * - tile timing
     - 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF
     - +39.3 ps setup at SS, +4.7 ps hold at FF
     - +30.3 ps, +3.3 ps
   * - cluster timing
     - 
     - +39.4 ps, +7.4 ps, tiles by their views
     - +22.2 ps, +7.7 ps
   * - flat timing, both netlists and SPEF
     - 
     - +32.3 ps setup at SS, +4.9 ps hold at FF; shift mode met
     - +16.8 ps, +3.1 ps; shift mode met
   * - store read into the operand registers
     - every tile
     - +348.5 ps, +34.5 ps in all twelve tiles
     - +314.6 ps, +29.3 ps
   * - worst tile-to-tile or buffer hop
     - 
     - +47.6 ps at SS, +33.1 ps hold at FF
     - +17.2 ps, +36.7 ps
   * - worst control-edge path
     - 
     - +144.3 ps, +24.2 ps
     - +96.3 ps, +24.8 ps
   * - clock arrival at the stream port registers
     - within 10 ps of 1.4's
     - +7.2 ps at SS, +4.4 ps at FF
     - -1.5 ps, -1.2 ps
   * - SLVT
     - 28% of cells; count no more than 1.4's
     - tile 134 cells (1.4: 336), cluster 7 (686)
     - tile 943 (1,664), cluster 25 (842)
   * - skew
     - 60 ps tile, 120 ps cluster
     - 23.8 ps, 27.3 ps (sign-off)
     - 25.6 ps, 21.5 ps
   * - IR drop
     - 1% tile, 2% cluster
     - 0.24%, 1.45%
     - 0.27%, 1.56%
   * - placed cells
     - about 310,000
     - 192,661 in the macro
     - 192,504
   * - equivalence
     - netlists to the 1.5 RTL; 1.5 RTL to 1.4's register by register
     - sign-off ``equiv`` and ``rtl``; ``make proof-lp``: tile 3,177 and cluster 44,554 bit pairs, swap-count invariant by induction
     - the same
   * - workload
     - 1.4's stimulus, benches and power settings
     - ``make check-workload``: every stimulus copy, bench and setting equal
     - the same
   * - coverage, mutants, faults
     - 90%; 85% of 30, 70% of 20; each caught
     - tile 100/100, 30/30, 20/20, 15 of 15; cluster 99.5/98.7, 30/30 (29/30 in P6, mutant 23 counted), 19/20, 27 of 27
     - tile 100/100, 30/30, 20/20, 15 of 15; cluster 99.5/98.2, 30/30 (29/30 in P6), 19/20, 27 of 27
   * - DRC
     - no violation
     - tile 49 of 49 windows (run P4), cluster 462 of 630 (runs P4, P7)
     - tile 49 of 49, cluster 458 of 630
   * - abstract
     - equal to 1.0's
     - tile and cluster LEF equal to 1.0's (``make handoff``)
     - the same

Release 1.4
-----------

Release 1.4 sets SATURATE bit k also when lane k's 40-bit accumulator
saturates, in a cycle in which the AC stage writes it (Specification,
"Release 1.4: accumulator saturation in SATURATE"). The bit records the
saturation and not the later write-back, so software that clears SATURATE
inside an accumulation chain should read it first (Interface, "SATURATE").
The change is made in metal on the routed 1.3 layouts of both grades, from
their spare cells. No cell is added, removed, moved or resized, the fill
stays, every base layer of each tile's GDS equals 1.3's, and the cluster
keeps its 1.3 layout on every layer with the new tiles inside. The RTL,
model and bench changes are a patch set of their own in ``eco/metal/``,
applied by ``eco/metal.mk`` to a copy of the release 1.1 sources, so
releases 1.0 to 1.3 rebuild as they were.

The routed tiles carry no net with the lane's overflow alone. Synthesis
folds it into the select of the accumulator's input (out of reset, not CLR,
no overflow), which drives the lane's 40 input multiplexers. Each lane
register therefore takes that select with no gate in front, and a qualifier
register near the sequencer takes accumulate valid, a kind below 2 and
``rst_n``. Their AND a cycle later sets the flag (run M1).
``flow/scripts/metal_saturate.tcl`` finds these nets and the flags' logic
by what they compute, takes nine spare flops and 33 to 35 gates from the
nearest groups, rebuilds the four flags on spare flops as the 1.3 trial
did, ties off the original flags, and routes the changed nets with every
other wire held (``flow/metal.mk``).

.. figure:: images/vtc_tile_1500_metal.png
   :width: 480px
   :alt: The release 1.4 tile at 1.50 GHz

   The release 1.4 tile at 1.50 GHz, with the spare cells that the change
   used highlighted.

Figures of 1.4 come from run M2, one ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit ``1cbd34e``, run alone, which passed all
four configurations. Its own checks stopped at a missing prerequisite of
the mask comparison, which was fixed in ``e74f44f`` and run again in the
same checkout (``runs/M2_release_1_4_record.rst``). Those of 1.3 come from
run S2. The release commit is ``c0369a7``. Run M3, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of it, run alone, passed all
four configurations with the release bars and nothing open, and its own
checks passed (``runs/M3_release_1_4.rst``).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1
   :widths: 14 16 24 24 22

   * - target
     - specification
     - 1.41 GHz, release 1.4
     - 1.50 GHz, release 1.4
     - 1.41 / 1.50 GHz, release 1.3 (S2)
   * - tile timing
     - 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF
     - +25.6 ps setup at SS, +5.2 ps hold at FF
     - +24.0 ps, +2.2 ps
     - +25.6 / +4.7 ps; +24.0 / +2.4 ps
   * - cluster timing
     -
     - +88.8 ps, +8.8 ps, tiles by their views
     - +67.2 ps, +7.6 ps
     - +88.8 / +8.8; +67.2 / +7.6 ps
   * - flat timing, both netlists and SPEF
     -
     - +22.0 ps setup at SS, +5.0 ps hold at FF; shift mode met
     - +20.0 ps, +2.2 ps; shift mode met
     - +22.0 / +5.5; +20.0 / +5.6 ps
   * - new paths of the change (change script, extracted)
     -
     - flags' D +23.6 ps at SS, lane registers' D +43.3, qualifier's D +26.2, hold at FF +37.6 or more
     - flags' D +19.3, lane registers' D +43.6, qualifier's D +44.2, hold +13.6 or more
     -
   * - AC path into ``accumulator_q`` after the tap
     -
     - +22.0 ps (before: +22.0)
     - +20.0 ps (before: +20.0)
     -
   * - store read into the operand registers
     - every tile
     - +61.2 ps, +36.4 ps in all twelve tiles
     - +69.8 ps, +24.9 ps
     - +61.6 / +36.4; +69.9 / +25.0 ps
   * - worst tile-to-tile hop
     -
     - +285.8 ps at SS, +90.6 ps hold at FF
     - +245.6 ps, +74.0 ps
     - +285.8 / +90.5; +245.7 / +73.7 ps
   * - worst control-edge path
     -
     - +142.1 ps, top to ``u_tile_r0_c5``
     - +135.5 ps, top to ``u_tile_r0_c0``
     - +152.2; +135.4 ps
   * - cells added, removed, moved, resized
     - 0 (metal-only)
     - 0, 0, 0, 0 at both levels
     - the same
     -
   * - nets rerouted in the tile
     - at most 200 (our bound)
     - 125
     - 118
     -
   * - spare cells used in the tile
     -
     - 9 flops, 35 gates, 3 tie cells (403 of 450 left)
     - 9 flops, 33 gates, 3 tie cells (405 left)
     - none
   * - changed masks
     - metal and via layers only
     - M2 to M5, V1 to V4; every base layer equal to 1.3's
     - the same
     -
   * - SLVT share
     - 28% of cells, no SLVT flop
     - tile 2.09%, cluster with its tiles 2.19%
     - tile 9.82%, cluster 9.24%
     - the same
   * - skew
     - 60 ps tile, 120 ps cluster
     - 16.8 ps, 17.6 ps (sign-off)
     - 23.6 ps, 24.4 ps
     - 16.9 / 17.6; 23.2 / 24.4 ps
   * - IR drop
     - 1% tile, 2% cluster
     - 0.25%, 1.64%
     - 0.35%, 1.80%
     - the same
   * - TT power on the bench workload
     -
     - tile 8.44 mW, cluster 110.9 mW
     - tile 9.23 mW, cluster 120.9 mW
     - 8.44 / 110.8; 9.23 / 120.9 mW
   * - placed cells, with the spare cells
     - about 310,000
     - as in 1.3: tile 16,115, top 22,183, 215,563 in the macro
     - as in 1.3: tile 16,942, top 21,893, 225,197
     -
   * - equivalence
     - tile to a synthesis of the 1.4 RTL, both new registers paired
     - tile 6,738 points register by register and 386 against the 1.4 RTL; cluster 15,687 and 2,805
     - the same counts
     - to the 1.1 RTL
   * - scan chains
     - as in 1.3
     - tile 4 x 799, cluster 8 x 4,794, 6,291, 169, equal to the 1.3 flush
     - the same
     -
   * - coverage, mutants, faults
     - 90%; 85% of 30, 70% of 20; each caught
     - tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/99.1, 29/30 (mutant 23 counted), 19/20, 25 of 25
     - tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/98.6, 30/30, 19/20, 25 of 25
     -
   * - DRC
     - no violation
     - tile 49 of 49 windows in four draws; cluster 203 of 630 in three (M4)
     - tile 49 of 49 in five draws; cluster 170 of 630 in two
     - tiles 49 of 49; clusters 293 and 126 of 630
   * - abstract
     - equal to 1.0's
     - tile and cluster LEF equal to 1.0's (``make handoff``)
     - the same
     - the same

A run that the plan allowed for, a 1.50 GHz tile that misses after three
attempts, did not happen, and both grades carry 1.4.

.. figure:: images/vtc_tile_metal.png
   :width: 480px
   :alt: The release 1.4 tile at 1.41 GHz

   The release 1.4 tile at 1.41 GHz, with the spare cells that the change
   used highlighted.

Release 1.3
-----------

Release 1.3 is both grades laid out again with groups of spare cells, so
that the next release can change metal and via layers alone
(Specification, "Release 1.3: spare cells"). The function is release 1.1's,
and the outlines, pins, pin order, budgets and each grade's constraints are
those of releases 1.1 and 1.2. A group is 18 LVT cells at their smallest
drive (a scan flop, 15 logic gates and a tie-low and tie-high cell of its
own), added by ``flow/scripts/spare_cells.tcl`` after the tap cells and
placed FIXED on a grid. The tile has 25 groups (5 by 5 at a fifth of the
core) and the cluster's own logic 19 (two over each strip stage, three in
each end column and one on ``ring_clk`` in the ring chain). Only the
release 1.3 flows (``flow/spare.mk``) run the step, so releases 1.0, 1.1
and 1.2 rebuild byte for byte. The 1.50 GHz spare tile was laid out and
routed first (run S1), with no global-route overflow and no router
violation on the first attempt.

For a chip, release 1.3 adds spare-cell groups (450 cells in each tile,
342 in the cluster's own logic) and keeps the function, abstract, budgets
and constraints of releases 1.1 and 1.2. The LEF abstracts equal release
1.0's and the chip SDC files are made as in 1.2. The GDS, netlists, SPEF
and Liberty views are new, and each scan chain is longer by the spare flops
in it (``doc/integration.rst``, "Spare cells").

.. figure:: images/vtc_tile_1500_spare.png
   :width: 480px
   :alt: The release 1.3 tile at 1.50 GHz

   The release 1.3 tile at 1.50 GHz, spare groups in green.

.. figure:: images/vtc_cluster_1500_spare.png
   :width: 100%
   :alt: The release 1.3 cluster at 1.50 GHz

   The release 1.3 cluster at 1.50 GHz, spare groups in green.

Figures of 1.3 come from run S2, one ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit ``50f2803``, run alone, which passed all
four configurations (``runs/S2_release_1_3_record.rst``), and those of 1.2
from run G2. The release commit is ``9af0375``. Run R4, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of it, run alone, passed all
four configurations with the release bars and nothing open
(``runs/R4_release_1_3.rst``).

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 14 16 24 24 22

   * - target
     - specification
     - 1.41 GHz, release 1.3
     - 1.50 GHz, release 1.3
     - 1.50 GHz, release 1.2 (G2)
   * - tile timing
     - 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF
     - +25.6 ps setup at SS, +4.7 ps hold at FF
     - +24.0 ps, +2.4 ps
     - +25.2 ps setup, +4.2 ps hold
   * - cluster timing
     -
     - +88.8 ps, +8.8 ps, tiles by their views
     - +67.2 ps, +7.6 ps
     - +64.5 ps, +8.4 ps
   * - flat timing, both netlists and SPEF
     -
     - +22.0 ps setup at SS, +5.5 ps hold at FF; shift mode met
     - +20.0 ps, +5.6 ps; shift mode met
     - +21.6 ps, +4.1 ps
   * - store read into the operand registers
     - every tile
     - +61.6 ps, +36.4 ps in all twelve tiles
     - +69.9 ps, +25.0 ps in all twelve tiles
     - +52.9 ps, +23.1 ps
   * - worst tile-to-tile hop
     -
     - +285.8 ps at SS (``r1`` channel 0, ``c2`` to ``c3``), +90.5 ps hold at FF
     - +245.7 ps (``r1`` channel 0, ``c0`` to ``c1``), +73.7 ps
     - +239.8 ps, +80.7 ps
   * - worst control-edge path
     -
     - +152.2 ps, top to ``u_tile_r0_c5``
     - +135.4 ps, top to ``u_tile_r0_c0``
     - +123.1 ps
   * - SLVT share
     - 28% of cells, no SLVT flop
     - tile 2.09%, cluster with its tiles 2.19%; no SLVT flop
     - tile 9.82%, cluster with its tiles 9.24%; no SLVT flop
     - tile 8.74%, cluster with tiles 8.17%
   * - skew
     - 60 ps tile, 120 ps cluster
     - 16.9 ps, 17.6 ps
     - 23.2 ps, 24.4 ps
     - 25.1 ps, 17.9 ps
   * - IR drop
     - 1% tile, 2% cluster
     - 0.25%, 1.64%
     - 0.35%, 1.80%
     - 0.27%, 1.77%
   * - TT power on the bench workload
     -
     - tile 8.44 mW, cluster 110.8 mW
     - tile 9.23 mW, cluster 120.9 mW
     - 9.10 mW, 119.3 mW
   * - tile utilization
     -
     - 72.6% (1.1: 71.4%)
     - 74.1%
     - 72.8% (1.1: 71.4%)
   * - cluster end columns and strip
     -
     - west 44.7%, east 43.6%, strip 17.2%
     - west 44.3%, east 44.2%, strip 17.1%
     - west 44.8%, east 43.5%, strip 16.8% (1.1: 44.0%, 43.6%, 16.7%)
   * - placed cells, with (without) the spare cells
     - about 310,000
     - tile 16,115 (15,665), top 22,183 (21,841); 215,563 (209,821) in the macro
     - tile 16,942 (16,492), top 21,893 (21,551); 225,197 (219,455) in the macro
     - tile 16,496, top 21,458; 219,410 in the macro
   * - spare cells
     -
     - tile 450 (25 groups), top 342 (19 groups), 5,742 in the macro
     - the same
     - none
   * - equivalence to the release 1.1 RTL
     -
     - tile 386 of 386, cluster 2,805 (15,687 register by register)
     - the same counts
     - tile 386 of 386, cluster 2,805 and 15,687
   * - scan chains
     - every chain flushes
     - tile 4 x 799, cluster 8 x 4,794, 6,291, 169
     - the same
     - tile 792 to 793, cluster 4,752 to 4,758, 6,273, 168
   * - DRC
     - no violation
     - tile 49 of 49 windows in seven draws, cluster 293 of 630 in eight (S4)
     - tile 49 of 49 in seven draws (S4), cluster 126 of 630 (sign-off's own draw, S2)
     - tile 49 of 49, cluster 126 of 630
   * - abstract
     - equal to 1.0's
     - tile and cluster LEF equal to 1.0's (``make handoff``)
     - the same
     - equal to 1.1's

A trial metal-only change on a copy of the 1.50 GHz spare tile (run S3)
rebuilt the four SATURATE flags and their set and clear logic from 26 spare
cells in four groups, with no cell added, moved or resized. It passed
sign-off's ``frozen`` check with ``base_layers``, was proved equivalent to
the release 1.1 RTL and met 666 ps (+19.4 ps setup at SS, +2.2 ps hold at
FF). Its read term could not be built from spare cells. With the xp33 gates
and the detour to a group, read data missed setup by 32 to 76 ps, so the
trial moved the original read gates' flag pins instead. The record names
the mix that would serve (NAND2 and NOR2 at x1, four NAND2 and a second
NAND3 and NOR3).

Release 1.2
-----------

Release 1.2 is a 1.50 GHz grade of release 1.1. It has the same function,
SATURATE included, and is laid out again at 666 ps at both levels with the
same outlines, pins and pin order, so that a chip can take either grade with
the same abstract (Specification, "Release 1.2: the 1.50 GHz grade"). The
grade has its own constraints (``constraints/vtc_tile_1500.sdc``,
``constraints/vtc_cluster_1500.sdc``) and make rules (``flow/grade.mk``),
and both levels are built from release 1.1's sources with the 1.0 flow
scripts. The 1.0 and 1.1 constraints are unchanged. The time came from the
flow's threshold swaps and sizing, without an RTL change. The tile has 8.7%
SLVT cells (2.2% in 1.1), and every flop of both levels is LVT.

For a chip, the grade has its own sign-off configurations, and a chip takes
the views of one grade from that grade's hand-off folder. The LEF abstracts
of both grades are equal (``doc/integration.rst``, "Grades"). From this
release on, the chip SDC files of both grades carry the macro's crossing and
reset bounds by pin and state their clk period.

.. figure:: images/vtc_tile_1500.png
   :width: 480px
   :alt: The release 1.2 tile

   The release 1.2 tile.

.. figure:: images/vtc_cluster_1500.png
   :width: 100%
   :alt: The release 1.2 cluster

   The release 1.2 cluster.

The release commit is ``cbd13ff``. Run R3, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of it, run alone, passed at
both levels with the release bars and nothing open
(``runs/R3_release_1_2.rst``). Figures of 1.2 come from run G2, one ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``0302bed``
(``runs/G2_release_1_2_record.rst``), and R3 repeated them. Those of 1.1
come from run E1, unless the row says otherwise.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 14 20 33 33

   * - target
     - specification
     - 1.41 GHz (release 1.1)
     - 1.50 GHz (release 1.2)
   * - clock
     - 709 ps, and 666 ps for the grade, at SS with OCV 5% and 21 ps setup uncertainty
     - tile +27.6 ps setup at SS, +4.6 ps hold at FF (E1)
     - tile +25.2 ps, +4.2 ps (G2)
   * -
     -
     - cluster +49.6 ps, +9.1 ps, tiles by their views (E1)
     - cluster +64.5 ps, +8.4 ps (G2)
   * -
     -
     - flat +23.3 ps setup at SS, +5.1 ps hold at FF (E1)
     - flat +21.6 ps setup at SS, +4.1 ps hold at FF; shift mode met at SS and FF (G2)
   * - control edge (R5-1)
     - strip 308, wire 28, tile 309 ps at 666
     - tile control delays 330 ps
     - tile control delays 336 ps; worst flat control path +123.1 ps at SS, ``u_tile_r0_c2/u_regs.cfg_rvalid`` to the strip's return gate (+50.1 ps at 1.41 GHz), worst hold +41.3 ps at FF (G2)
   * - hop
     - 645 ps at 666, 92 ps for channel and skew
     - sender 288, receiver 308 ps
     - sender 248, receiver 305 ps; worst tile-to-tile hop +239.8 ps at SS (``r1`` channel 1, ``c2`` to ``c3``), +80.7 ps hold at FF (G2)
   * - store read in one cycle
     - every tile
     - +56.4 ps setup at SS, +24.8 ps hold at FF in all twelve tiles (E1)
     - +52.9 ps, +23.1 ps in all twelve tiles (G2)
   * - SLVT share
     - 28% of cells
     - tile 2.2%
     - tile 8.74%, cluster with its tiles 8.17% of 219,410 cells; no SLVT flop at either level (G2, own check)
   * - tile skew
     - 60 ps
     - 19.1 ps (sign-off)
     - 25.1 ps (sign-off)
   * - cluster skew
     - 120 ps
     - 22.6 ps (sign-off)
     - 17.9 ps (sign-off)
   * - IR drop
     - 1% tile, 2% cluster
     - tile 0.32%, cluster 1.63%
     - tile 0.27%, cluster 1.77%
   * - TT power on the bench workload
     -
     - tile 8.36 mW, cluster 109.8 mW
     - tile 9.10 mW, cluster 119.3 mW; workload 23,951 ns, bench clock 0.666 ns
   * - lane and link throughput
     - 88.8 and 100
     - 94.1 / 100
     - 94.1 / 100 (cycle counts unchanged)
   * - outlines
     - tile at most 3,760 um2, cluster at most 60,100 um2
     - 3,756 um2 (71.4% utilized), 60,062 um2
     - the same outlines, pins and pin order (frozen against 1.0); tile 72.8% utilized
   * - cells placed
     - about 310,000
     - 171,263 (sign-off's count over both levels)
     - 171,656; tile 16,496 and top 21,458 placed
   * - equivalence
     - against the release 1.1 RTL
     - ECO netlist 386 of 386 points
     - tile 386 of 386, cluster 2,805 (15,687 register by register)
   * - scan
     - every chain flushes
     - tile 791 to 796, cluster 4,746 to 4,776, 6,273, 168
     - tile 792, 793, 793, 793; cluster 4,752 to 4,758, 6,273, 168 (G2)
   * - DRC
     - no violation
     - tile 47 of 49 windows, cluster 126 of 630
     - tile 49 of 49 windows in eight draws, cluster 126 of 630 (G1)
   * - coverage, mutants, faults
     - 90%; 85% of 30, 70% of 20; each caught
     - tile 100/100, 30/30, 20/20, 10 of 10; cluster 99.5/98.2, 30/30, 19/20, 25 of 25
     - tile 100/100, 30/30, 20/20, 10 of 10; cluster 99.5/97.7, 30/30 (mutant 23 set aside, see "Closed items"), 19/20, 25 of 25
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, SDC
     - release 1.1's in ``build/handoff/eco`` (``make handoff``)
     - the grade's in ``build/handoff/1500``, read back, chip SDC at 666 ps, views within 0.94 ps of flat timing, LEF abstracts of both levels equal to 1.1's (``make handoff`` on G1's layouts, whose DEFs equal G2's)

Release 1.1
-----------

Release 1.1 adds the tile register SATURATE at 0x16, one sticky flag a
lane, set when a write-back takes the RS stage's clamp path and cleared by
writing 1 (Interface, "SATURATE"). It was made as a functional ECO on the
routed 1.0 layouts. The 1.0 RTL, model, benches and flow scripts are
unchanged, and ``make`` still rebuilds both 1.0 databases. The RTL, model
and bench changes are patches in ``eco/``, which make applies to a copy of
the sources, and ``flow/scripts/eco_saturate.tcl`` adds the register to the
routed tile. The cluster keeps its layout and takes the tile's new GDS and
views (Specification, "Release 1.1: lane saturation flags").

The release has its own sign-off configurations at both levels, the
hand-off views of 1.1 and the chip SDC read-back. For a chip that
integrated 1.0, only the tiles' layouts, netlists and timing views changed.
The macro's outline, pins, abstract and budgets did not
(``doc/integration.rst``).

.. figure:: images/vtc_tile_eco.png
   :width: 480px
   :alt: The release 1.1 tile

   The release 1.1 tile, with the 67 cells of the ECO highlighted.

The release commit is ``fa1352a``. Run R2, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of it, passed at both levels
with sign-off's release bars and nothing open (``runs/R2_release_1_1.rst``).
Figures come from run E1, one ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit ``94d4ff3`` (``runs/E1_release_1_1_eco.rst``),
unless the last column says otherwise. R2 gave the same figures.

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 14 24 50 12

   * - target
     - specification
     - measured
     - run
   * - the change
     - cells added at most 70, moved and resized 0, nets rerouted at most 200 (tile); nothing of the cluster's own
     - tile 67 added, 0 moved, 0 resized, 0 removed, 179 nets rerouted; cluster 0 changed on every cell, wire and via layer
     - E1
   * - equivalence
     - the ECO netlist against a synthesis of the patched RTL
     - equal, 386 of 386 points (sign-off ``equiv`` and ``make equiv-tile-eco``)
     - E1
   * - clock
     - 709 ps at SS, OCV 5%, 21 ps setup uncertainty
     - tile: setup +27.6 ps at SS, hold +4.6 ps at FF in both modes
     - E1
   * -
     -
     - cluster: setup +49.6 ps at SS, hold +9.1 ps at FF, tiles by their views
     - E1
   * -
     -
     - flat, both levels: setup +23.3 ps at SS, hold +5.1 ps at FF; shift mode met at SS and FF
     - E1 (``make eco-checks``)
   * - clock leaf of the new flops
     -
     - 15 sinks became 19; latest arrival +3.8 ps at SS, earliest +1.3 ps at FF; worst hold on the leaf +5.1 ps
     - E1 (ECO report)
   * - tile skew
     - 60 ps
     - 19.1 ps (sign-off), 20.3 ps (own check, SS)
     - E1
   * - cluster skew
     - 120 ps, neighbouring tiles' means within 30 ps
     - 22.6 ps (sign-off); 30.7 ps over 44,325 registers at SS (own check)
     - E1
   * - scan
     - every chain flushes
     - tile chains 791, 792, 792, 796 (the four flags in chain 3); cluster chains 4,746 to 4,776, 6,273 and 168
     - E1
   * - lane and link throughput
     - 88.8 and 100
     - 94.1 / 100 (tile), 94.11 / 100 (cluster)
     - E1
   * - IR drop
     - 1% tile, 2% cluster
     - tile 0.32%, cluster 1.63%
     - E1
   * - coverage
     - 90% of lines and branches
     - tile 100% and 100%, cluster 99.5% and 98.2%
     - E1
   * - mutants
     - 85% of 30, 70% of 20
     - tile 30 of 30 and 20 of 20; cluster 30 of 30 and 19 of 20 (29 of 30 in E1, see "Closed items")
     - R2
   * - planted faults
     - each caught
     - tile 10 of 10 (five of the change), cluster 25 of 25
     - E1
   * - outlines
     - tile at most 3,760 um2, cluster at most 60,100 um2
     - unchanged: 3,756 um2 (71.4% utilized), 60,062 um2
     - E1
   * - cells
     - about 310,000 placed
     - 171,263 placed in both levels (tile 15,560, top 21,617)
     - E1
   * - power
     -
     - tile 8.36 mW, cluster 109.8 mW at TT on the bench workload
     - E1
   * - hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC of both levels
     - release 1.1's, built and read back by ``make handoff``, the chip SDC files too; the cluster's Liberty agrees with flat timing within 1.30 ps
     - ``make handoff`` on E1's layouts

Release 1.0
-----------

Release 1.0 is commit ``08fa168`` (run R1). It holds the tile and the
cluster, signed off at both levels at 1.41 GHz with ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout, with the cluster's stream
inputs registered at the pins and 9-entry input buffers. It also holds the
hand-off views, the integration notes, the specification, the interface and
the run records. Its figures are in ``runs/index.rst`` (runs T7, C4 and
R1), and ``make signoff-1.0`` signs it off again.

Closed items
------------

These items were closed in the course of the releases, newest first. The
items still open are listed in the README, under "Status".

- Release 1.8 closes two items that release 1.7 left open. The STOP that
  waited for ever, with a tile landing both channels from two producers west
  of it, completes (cluster test ``stop_two_producers``, runs J1 and J2).
  The stream port registers' mean clock arrival and the hand-off views'
  mean ``clk`` arrival are within 10 ps of 1.5's again at both grades
  (``make lp-checks-VARIANT`` and ``make handoff`` in run J1), and CI runs
  both comparisons on the 1.50 GHz grade.

- Cluster mutant 98 (a tile's ``run_q`` and ``stop_q`` keep no reset),
  which survived since run C4, is proved unobservable in mission mode by
  ``make proof-run-reset``, on the RTL of release 1.0 and the copies of
  releases 1.1 to 1.3, 1.4 and 1.5. The strip registers the core reset into
  each column's reset at the same edge at which the controller clears
  ``ctl_run`` and ``ctl_stop``, and then adds a register of its own to
  those, so a released tile still sees ``ctl_run`` (or ``ctl_stop``) high at
  the first edge of a reset, and both are low from the second edge on. Run
  C4's reason, that the strip holds ``ctl_run`` low through every reset, was
  wrong in that detail. A proof on the cluster with free tiles (PDR) shows
  this for all twelve tiles, and that every tile reset lasts at least two
  edges, with the reset applied at power-up and no reset pulse shorter than
  two edges. A miter of the tile against the mutant, both starting in the
  same state when the power-up reset reaches the tiles, runs under that run
  control with ``scan_en`` low and shows by k-induction that their outputs
  agree in every cycle: the mutant starts a pass for one cycle inside the
  reset, which only reloads the fetched word and the stream units' vectors,
  and the next start loads them again before they are read. The rest of the
  cluster is the same in both, so its pins cannot differ.
  ``make proof-run-reset-selftest`` plants a controller that keeps
  ``ctl_run`` through a reset, which the cluster proof catches with a
  counterexample, and runs the miter without the run-control assumption,
  which also ends in a counterexample. Scan mode and the first four cycles
  after power-up are not covered, and two steps are argued by hand: that
  the cluster proof's guarantees are the miter's assumptions, and that equal
  tile outputs give equal cluster pins. The proof takes about four minutes a
  copy; CI runs it on the 1.5 copy.

- Release 1.4 is signed off at both grades and both levels with the release
  bars (run M3, commit ``c0369a7``), recorded in run M2 from a clean
  checkout of ``1cbd34e``. Each configuration (``vtc_tile-metal``,
  ``vtc_cluster-metal``, ``vtc_tile-1500-metal``,
  ``vtc_cluster-1500-metal``) holds base layers, ports, pins, pin order and
  outline to the level's 1.3 layout, and the clusters every wire and via
  layer too, with no cell added, removed, moved or resized. The own checks
  pass on all four layouts, the chains flush at their 1.3 lengths, both
  changed tiles are proved equal to a synthesis of the 1.4 RTL register by
  register and to the 1.4 RTL, and every base layer of each tile's GDS
  equals 1.3's.

- The change meets timing at both grades, so no fallback to 1.41 GHz alone
  was needed. It took three fixes, each recorded in run M1: the flags pick
  their groups before the qualifier (a first 1.50 GHz layout missed by
  3.8 ps), delay cells that lead to a scan input stay on the original flag
  (a first 1.41 GHz layout cut chain 3), and nets with over 60 um of wire
  from an xp33 driver go through their group's BUFx2 (slew at 1.41 GHz).
  The AC path keeps its slack at the tap, since the lane register takes the
  sum select's strong net.

- Every DRC window of both changed tiles was checked, 49 of 49 each, with no
  violation (run M4).

- After release 1.4, the rebuilt 1.0 and 1.1 DEFs keep the MD5s of run R2,
  the 1.2 DEFs those of run G2 (run M1, a checkout of ``ff6b5fb``) and the
  1.3 DEFs those of run S2 (run M2).

- Release 1.3 is signed off at both grades and both levels with the release
  bars (run R4, commit ``9af0375``), recorded in run S2 from a clean
  checkout of ``50f2803``. Each configuration (``vtc_tile-spare``,
  ``vtc_cluster-spare``, ``vtc_tile-1500-spare``,
  ``vtc_cluster-1500-spare``) holds ports, pins, pin order and outline to
  the 1.0 layout, and the 1.50 GHz pair has the goal of 0.666 ns. The own
  checks pass on all four layouts, with the scan chains flushed at their new
  lengths (the ring chain at 169), and the four netlists are proved
  equivalent to the release 1.1 RTL with ``scan_en`` at 0.

- The 1.50 GHz spare tile was routed first, with no global-route overflow
  (routed again from its global-route database by ``make
  spare-tile-overflow``) and no router violation, on the first attempt (run
  S1). None of the levers named for it was needed.

- The spare groups are checked on every placed and routed layout by
  ``scripts/check_spares.py``: each group complete, tied and FIXED on its
  grid point, each spare flop a sink of its clock's free-running tree in a
  chain of that clock, and both distance rules (worst 12.10 um of 12.5 in
  the tile, 35.96 um of 40 in the cluster). It fails on a layout with a
  group removed and on one with a spare flop off its chain.

- After release 1.3, the rebuilt 1.0 DEFs and the 1.1 ECO DEF keep the MD5s
  of run R2 and the 1.2 DEFs those of run G2 (run S2).

- Every DRC window of both spare tiles was checked, 49 of 49 each, with no
  violation (run S4).

- Release 1.2, the 1.50 GHz grade, is signed off at both levels with the
  release bars (run R3, commit ``cbd13ff``; ``vtc_tile-1500``,
  ``vtc_cluster-1500``) with the locked limits, a goal of 0.666 ns on the
  functional period and a frozen table that holds ports, pins, pin order and
  outline to the 1.0 layout (run G2). The own checks pass on its layouts,
  and both netlists are proved equivalent to the release 1.1 RTL. After the
  grade, ``make signoff-1.1`` from a clean checkout passed again, and the
  rebuilt DEFs equal those of run R2 (MD5 ``6d2a3c32`` 1.0 tile,
  ``f31dfacc`` ECO tile, ``da95be5f`` cluster; run G3).

- The grade's tile constraints count the strip wire of the control edge once
  (R5-1). On release 1.1's tile the control input ``rst_n`` missed that
  budget by 24 ps at 666 ps; the grade's tile meets it, and flat timing
  shows +123.1 ps on the worst control path.

- Release 1.1 is signed off at both levels with the release bars (run R2,
  commit ``fa1352a``), recorded in run E1, with a frozen table against its
  1.0 database and targets for the change.

- Cluster mutant 23 (the buffer compare of ``hit_b`` stuck at 1 in the RD
  stage) cannot be observed: a write-back in RD was issued in the cycle
  before, which is never a start or a swap, so it is always for the compute
  buffer and the compare is already true. ``make proof-sequencer`` proves
  this without a depth limit on the 1.0 and 1.1 sequencer, and fails on a
  copy whose swap does not wait for issue to end. Sign-off sets the mutant
  aside when its own analysis ends within its time limit and counts it as a
  survivor otherwise, so the count is 30 or 29 of 30 from run to run. Of 16
  stored cluster mutation runs read on this machine, 10 set it aside and 6
  counted it (two 1.0 runs and four CI runs; E1's folder was not kept), so
  it was not only E1, as the README said before. Release 1.0's record, which
  said the workload catches it, described the compare stuck at 1 in all four
  stages, which the workload does catch (lanes 79.98% busy).

- The chip SDC files state their grade's clk period and bound the ring
  crossings and the resets of the macro by pin. The read-back with the
  hand-off netlist meets them and fails without them
  (``doc/integration.rst``).

- Every DRC window of the grade's tile was checked (49 of 49 in eight draws,
  run G1).
