P6: release 1.5
===============

``make signoff SIGNOFF_ARGS=--release`` ran alone in a clean checkout of the
release commit ``fee4410`` with an empty build folder, and ended with exit
code 0 after 127 minutes (run P3 took 99 minutes on the machine of that
session; this run had a new machine with the same tools). It rebuilt the
1.0 databases, both 1.3 grades with their 1.4 changes and the four 1.5
layouts, signed off the four release 1.5 configurations with the release
bars, built the 1.4 clusters that the own checks compare with, and ran the
own checks of both grades, the workload check and the proofs of the power
changes:

.. code-block:: text

   SIGNOFF PASS vtc_tile-1500-lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-1500-lp: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS vtc_tile-lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS vtc_cluster-lp: 32 passed; not applicable: antenna, rebuilt
   PASS  record       17 of 17 items passed        (at each of the four)
   PORT ARRIVAL CHECK PASS (twice)
   WORKLOAD CHECK PASS
   PASS lp_swaps_hold
   PASS lp_equiv_tile: 195 registers paired by name
   PASS lp_equiv_cluster: 2652 registers paired by name
   exit 0 after 127 min

Nothing stood in ``signoff/pending``. The record check held the figures of
each configuration to the rows of run P3 in ``runs/signoff.csv``, and every
figure that it compares was equal to P3's: ``power_mw`` 7.4565 and
8.03 mW for the tiles, 96.911 and 104.18 mW for the clusters, setup at SS
+39.27, +30.27, +39.37 and +22.16 ps, hold at FF +4.75, +3.26, +7.44 and
+7.73 ps (tile and cluster at 1.41 GHz, then at 1.50 GHz in the order of
the power figures). The goals check passed at all four.

The own checks passed at both grades: scan flush (``SCAN CHECK PASS`` four
times), reset from X (twelve times), the SLVT share and the SLVT count
against 1.4 (tile 134 and 943, cluster 7 and 25, as in P3), skew, the
cluster's stream port registers, flat timing in both modes
(``FLAT TIMING SUMMARY PASS`` twice, with the store read at +348.5 and
+314.6 ps at SS in all twelve tiles, as in P3), the spare groups
(``SPARE CHECK PASS`` eight times) and the clock arrival at the stream port
registers against 1.4's: mean late arrival at SS 392.5 ps against 385.3 ps
at 1.41 GHz and 378.8 ps against 380.3 ps at 1.50 GHz, the +7.2 and
-1.5 ps of P3.

Mutants: both tiles caught 30 of 30 and 20 of 20. Both clusters caught 29
of 30 and 19 of 20: cluster mutant 23 was counted as a survivor at both
grades in this run, where P3 had it set aside by sign-off's own analysis
(the count is 30 or 29 of 30 from run to run; Release notes, "Closed
items"), and control mutant 98 survives as in every release since 1.1.
Faults: 15 of 15 at each tile, 27 of 27 at each cluster, the
``swaps_gate_without_start`` fault among them, failing the invariant proof.
Sign-off's DRC deck ran on its default draw (36 of 49 tile windows, 126 of
630 cluster windows, the draw of P3) with no violation.

Every DEF that the checkout built has the checksum of run P3::

   6d2a3c32  vtc_tile/base        da95be5f  vtc_cluster/base
   4eae0e4d  vtc_tile/1500_spare  bb7144b6  vtc_cluster/1500_spare
   70104d04  vtc_tile/spare       8c495783  vtc_cluster/spare
   27388690  vtc_tile/1500_metal  0468ca64  vtc_cluster/1500_metal
   db977ea0  vtc_tile/metal       8cefe4c7  vtc_cluster/metal
   b4fd350a  vtc_tile/1500_lp     2542f407  vtc_cluster/1500_lp
   5fbd5234  vtc_tile/lp          7c1da6ac  vtc_cluster/lp

In the same checkout, after the release run, ``make eco-tile
grade-cluster`` (3 minutes) rebuilt the 1.1 ECO tile and the 1.2 layouts
with their recorded checksums too::

   f31dfacc  vtc_tile/eco         ea4bff60  vtc_cluster/1500
   5d12abb5  vtc_tile/1500

Hand-off
--------

Then ``make handoff`` (15 minutes, exit 0) built and read back the views of
both 1.5 grades, and those of 1.0 and 1.4 that it compares them with:
``GDS PASS``, ``LEF PASS``, ``VIEW COMPARISON PASS``, the chip SDC
read-back in both modes at 709 and 666 ps, and the tile and cluster
abstracts of both grades equal to 1.0's (``ABSTRACTS EQUAL`` four times).
The comparison with 1.4 of the same grade passed at both (``RELEASE
COMPARISON PASS (mean clock arrival within 10.0 ps, arcs listed)``). Mean
clock arrival at the registers in the Liberty views, 1.4 against 1.5, ps:

.. code-block:: text

   1.41 GHz  slow clk 345.7 -> 352.8 (+7.1)   ring_clk 147.6 -> 150.3 (+2.7)
             fast clk 212.9 -> 217.8 (+4.9)   ring_clk  89.6 ->  92.1 (+2.5)
   1.50 GHz  slow clk 341.4 -> 341.7 (+0.3)   ring_clk 155.4 -> 165.4 (+10.0)
             fast clk 207.8 -> 208.3 (+0.5)   ring_clk  95.7 -> 101.2 (+5.5)

The ``ring_clk`` arrival at SS at 1.50 GHz moved by 10.0 ps, at the
comparison's limit; the ring clock's period is 10 ns. The largest single
stream port arc change is a ``sout_data`` setup arc at SS: +96.3 ps at
1.41 GHz and +82.3 ps at 1.50 GHz. The integration notes gave up to 73 ps,
the figure that run P5 reported, and now give these.

Not run here: the self-tests (run in CI), the extra DRC draws (run P4, on
P3's layouts, which have these checksums) and the sign-off of releases 1.0
to 1.4.
