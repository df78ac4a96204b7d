S1: the 1.50 GHz spare tile, routed first
=========================================

Release 1.3 adds spare-cell groups to both grades (Specification, "Release
1.3: spare cells"). The 1.50 GHz tile had the least routing room of the four
layouts (72.8% utilized in run G1, with 16 overflowing edges after repair
that only rerouting cleared), so it was laid out and routed before anything
else. This record was made in the working tree on top of commit
``7620637`` with ``flow/spare.mk`` and ``flow/scripts/spare_cells.tcl`` as
committed with it, at eight threads.

The tile is the grade's synthesized netlist of run G1, unchanged, through
the 1.0 scripts with the grade's constraints. After the tap cells the spare
script adds 25 groups of 18 cells (450 cells) on a centred 5 x 5 grid at a
fifth of the core, snapped to the rows and sites, all FIXED, the logic and
tie cells and tie nets do-not-touch. The 25 spare flops sit on the clock's
root net before the tree and join the four chains at the scan stitch.

Result
------

The first attempt routed with no overflow and no violation, so none of the
levers named for the grade (spare sizes, placer density and padding,
hold-buffer placement) was needed.

.. code-block:: text

   Spare group g00 on clk at (6.561, 6.480) um
   ...
   Spare group g24 on clk at (54.729, 54.810) um
   Spare cells: 25 groups, 450 cells
   [INFO DPL-0009] Utilization: 74.1%
   [INFO DRT-0199]   Number of violations = 0.

The flow's global route ended its first pass with two edges over the
adjusted capacity ("all have free tracks") and stored no markers after the
repairs. ``make spare-tile-overflow`` routes the global-route database
again from scratch with the flow's settings and fails unless every layer
reads zero:

.. code-block:: text

   M2               93403         23995           25.69%             0 /  0 /  0
   M3              162724         48731           29.95%             0 /  0 /  0
   M4              119462         57924           48.49%             0 /  0 /  0
   M5              112360         28621           25.47%             0 /  0 /  0
   Total           487949        159271           32.64%             0 /  0 /  0

Its self-test (``make spare-tile-overflow-selftest``) holds back 40% of
every layer and fails as it must (total overflow 851).

========== ================= ================= =====================================
stage      SS setup, ps      FF hold, ps       G1 (no spares), SS setup
========== ================= ================= =====================================
placement  +34.2 (ideal)     (before repair)   +26.8
tree       +6.4              +6.2              +16.2
global     +10.7             +5.6              +9.1
final      +19.6             +5.6              +21.6
========== ================= ================= =====================================

Timing is ``flow/scripts/tile_timing.tcl`` on each saved stage against
``constraints/vtc_tile_1500.sdc`` (``make spare-tile-timing-1500_spare``).
After the tree the repair resized 2,437 cells (1,366 threshold swaps, 705
up, 366 down), added 324 buffers and 1,360 hold buffers; at global route it
resized 1,278 (483 swaps) and added 202 buffers and 284 hold buffers. The
utilization rose from 72.8% to 74.1%, the 1.3 points that the plan gave.
All 450 spare cells are in the final DEF, FIXED, on their masters; the
flops hang on leaf nets of the clock tree with SE on the scan enable tree.

Not yet run on this layout: sign-off, the spare-group check, the scan flush
and the other own checks. Run S2 and the release runs cover them.
