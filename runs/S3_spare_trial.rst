S3: trial of a metal-only change on the 1.50 GHz spare tile
==========================================================

Release 1.3 places spare-cell groups so that a later release can be a
metal-only change. To see whether the groups serve, we built the SATURATE
register of release 1.1 again on a copy of the routed 1.50 GHz spare tile of
run S1, as if it were new: four spare scan flops take the four flags, spare
gates build their set and clear logic, the original flags keep their places
and scan chains with D tied low, and the 15 cells that served only them are
cut off from the live nets. No cell was added, removed, moved or resized and
the fill stayed. This is a trial, not a release.

The change is ``flow/scripts/spare_trial.tcl``, run by ``flow/spare_trial.mk``
on a copy of ``1500_spare/6_final.odb`` in the folder ``1500_spare_trial``,
followed by the flow's final report and GDS. It ran in the working tree on
top of commit ``6d322b6`` at four threads::

   make -f Makefile -f flow/spare_trial.mk NUM_CORES=4 spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen

How the logic was built
-----------------------

The script traces the next-state cone of the four original flags (75
cells) and keeps the cells whose outputs reach only those flags (4 OA331,
4 OA21, 4 INV, an OR4 and two hold buffers). Existing live nets are found by
what they compute, evaluated from the Liberty functions: the address 0x16
decode (inverted), each lane's clamp term above int16, the write data bits
and the round load. The reset is the net that each original flag's D gate
took from ``rst_n``, so the reset path and its hold buffers are the ones the
flow already timed. Each lane is built in the group nearest to what its
cells connect to:

================== =========================================================
cell               function
================== =========================================================
NOR3 (one, shared) clear enable, a write of address 0x16
NAND2              below range or clamp
NAND3              set, inverted: reset, round load and the clamp
AOI21              held: the flag unless cleared by its data bit
NAND2              held and not in reset, inverted
NAND2              next state, to D of the spare flop
INV (lane 1 only)  the lane's clamp net is true, the NAND2 needs it inverted
================== =========================================================

The read data path keeps its original read gates. Each OA332 that took an
original flag's QN now takes the QN of the new flag, and the 35 pins that
fed the cut-off cells and the original flags' D are tied to the nearest
group's tie nets (``spare_gNN_lo``). From the script's report::

   lane 0 in group g16 ... lane 1 in group g17 ... lane 2 in group g22 ... lane 3 in group g21
   spare cells used: 26 (aoi21 4, nand2 12, nand3 4, sdfh 4, inv 1, nor3 1)
   longest reach: 24.8 um (spare_g17_inv_1)
   pins tied: 35
   nets rewired: 73
   scan chain lengths before: 59 69 33 450
   scan chain lengths after: 59 69 33 450

The reach is the Manhattan distance from each used spare to the nearest
original cell on its functional nets. The longest ones (21 to 25 um) are the
lane inputs, since each lane's group lies between its registers and the
register block. Detailed routing of the changed nets went from 19 to 0
violations in four iterations.

Results
-------

==================================== ============== ============
figure                               spare tile     trial
==================================== ============== ============
setup SS, worst (ps)                 19.6           19.4
hold SS, worst (ps)                  16.1           11.0
setup FF, worst (ps)                 142.7          142.5
hold FF, worst (ps)                  5.6            2.2
flag D setup SS, worst lane (ps)     32.2           25.8
read data D setup SS, worst (ps)     63.7           62.5
scan chain lengths                   59 69 33 450   59 69 33 450
==================================== ============== ============

The whole-tile rows come from ``flow/scripts/tile_timing.tcl`` on each
``6_final.odb`` with ``constraints/vtc_tile_1500.sdc``, the other timing rows
from the script's own extraction. Sign-off's ``frozen`` check against the
spare tile's DEF passed::

   PASS  frozen       5 of 5 items passed, 39 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 131

Equivalence of the trial's netlist to the release 1.1 RTL
(``equiv-tile-spare-trial``) passed, 386 of 386 points in 9 s, with the
registers free. A copy with one spare NAND2 of lane 0 turned into a NOR2 was
rejected (NOT-EQUIVALENT, ``cfg_rdata[0]`` after 239 frames).

Problems found
--------------

- A read term built from spare gates does not meet 666 ps. ORing address
  0x16 and the new flag into the word ahead of the read data register's
  reset gate left read data setup at -76.2 ps at SS, and joining it behind
  the original read gate at -32.0 ps (both with INVxp33 and NOR2xp33 and the
  detour to the group, against 64 to 86 ps of slack before). The script
  keeps both as ``SPARE_TRIAL_READ=register`` and ``slot``; the trial uses
  ``gate``, which moves the original read gate's flag pin, so its read logic
  is not built from spare cells.
- Hold at FF fell from 5.6 to 2.2 ps. The four worst endpoints are the SI
  pins behind the original flags in their chains
  (``u_sequencer.rd_word_q[16]``, ``next_word[3]``, ``mu_writeback_q``,
  ``mu_vector_q[2]``), whose QN lost both functional loads and now drives a
  bare wire.
- With the grade's synthesis hints the equivalence run found no relation
  between the registers (INCONCLUSIVE), since the hints pair the RTL flags
  with the original, now unread, flops. Naming the reset (``rst_n=0`` for
  two ticks) made it pass in 69 s, and without hints it passes with no reset
  assumed, which is how the target runs.
- The logic reuses existing nets for the 0x16 decode and the clamp term.
  Building them from the registers, as a change with no such nets would
  need, was not tried. By our count it takes about eight more cells for
  each lane's 16-bit compare and three for the decode, mostly NOR3 and
  NAND3, of which a group has one each.

Of the 25 groups, four were used, and in each of them all three NAND2. The
pitch served: no lane needed a second group. What fell short was the drive
of the xp33 cells on a path with little slack, so a group mix with NAND2
and NOR2 at x1 drive, four NAND2 instead of three, and a second NOR3 and
NAND3 would have let the read term and a decode from the registers fit.

Not run or not checked: every sign-off check but ``frozen`` (slack in both
modes, DRC, LVS, antenna and the others), the GDS itself beyond its merge,
the tile's views, the cluster, scan flush and reset from X on the trial's
netlist, and equivalence with ``scan_en`` high.
