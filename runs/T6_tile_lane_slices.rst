T6: the tile's lane slices, a placement trial
==============================================

The specification plans the tile as four horizontal lane slices under a
control band. The picture of the placed tile by unit (``make
tile-units-image``) showed that the placer does not keep them: slice 0 holds
the south edge (90% of its cells in its pin band), lanes 1 and 2 are swapped
(lane 1 at y 35.8 um, lane 2 at 21.7 um), lane 3 sits in the north control
band, and the output registers lie mid-tile (median x 30.6 um). Synthesis is
flat and leaves 9,840 of the 15,493 placed cells without a module name, and
the flow has nothing that holds the slices. Only the pins anchor the west
column.

Two trials started from the same synthesis netlist as T4, with regions made
before global placement. Cells were assigned to a region by instance name,
and unnamed logic to the slice of the registers that it feeds. The placer
closes a region to every other cell (GPL-9040), so the clock, port and hold
buffers went into rows left free between the regions: gaps of 3 rows, and in
trial B also columns of 1.5 um at both edges. B added an 8 um west region for
the input registers and FIFOs.

========================== =================== ================== ========================
figure                     T4 (flow as is)     A: bands           B: bands, west column
========================== =================== ================== ========================
SS setup / hold (ps)       +23.3 / +21.9       +23.1 / +15.9      +24.5 / -6.0
FF setup / hold (ps)       +176.1 / +4.3       +154.2 / -1.2      +154.7 / -4.5
routed wire (um)           84,898              104,372 (+23%)     99,216 (+17%)
global route / HPWL (um)   117,014 / 63,978    137,510 / 75,961   131,413 / 73,975
slice cells in their band  90 / 33 / 33 / 54%  93 / 93 / 84 / 96% 93 / 93 / 87 / 96%
========================== =================== ================== ========================

Timing is that of the tile flow's own report on each final database, at the
corner named. B looks like the plan (input registers west, store in the
middle, lanes east), but its hold misses fall on ``scan_en`` pins of store
registers and on ``w_last_q``, and both trials lay 17 to 23% more wire. The
slices buy nothing that the flow lacks today: the read path meets timing with
+56.4 ps into the operand registers in all twelve instances (flat timing), and
the tile meets every limit. The flow therefore keeps the placer's own
arrangement, and the specification says so.

What was not done: the trials' hold repair and ``scan_en`` buffering were not
tuned for the regions, no trial went to sign-off, and the region script of the
trials is not kept in the repository.
