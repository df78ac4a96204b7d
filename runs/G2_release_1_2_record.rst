G2: release 1.2, recorded from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``0302bed`` with an empty build folder. It rebuilt the 1.0 databases of both
levels and the grade's from the RTL, signed off ``vtc_tile-1500`` and
``vtc_cluster-1500``, and ran the grade's own checks.

The first attempt failed the cluster's ``faults`` check with 24 of 25
faults in error: the machine's disk filled while sign-off copied the
project for each fault (``No space left on device``). Old scratch builds of
earlier CI and release runs were deleted, and the same command ran again in
the same checkout, with nothing rebuilt (33 minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS vtc_tile-1500: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

   PASS  slack        36 of 36 items passed, 71 s
   PASS  frozen       4 of 4 items passed, 71 s
   PASS  ir           2 of 2 items passed, 353 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1100 s
           note: all: set aside by rule, without proof, and redrawn: 23.
           note: survivor 98 (control): .../vtc_sequencer.sv:95: ... stuck at 1 in 'if (!rst_n) begin', ... run_q
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       25 of 25 items passed, 381 s
   SIGNOFF PASS vtc_cluster-1500: 31 passed; not applicable: antenna, rebuilt, record

The record check wrote 15 figures of each level to ``runs/signoff.csv``.
Both goals on the period (0.666 ns) passed, and both frozen tables held
ports, pins, pin order and outline to the 1.0 DEFs, which this build made
again with the MD5 of release 1.0 (``6d2a3c32`` tile, ``da95be5f``
cluster). The grade's DEFs are those of run G1 (``5d12abb5`` tile,
``ea4bff60`` cluster).

Figures
-------

============================ ================ ==================
figure                       vtc_tile-1500    vtc_cluster-1500
============================ ================ ==================
setup at SS, ps              +25.2            +64.5
hold at FF, ps               +4.2             +8.4
clock skew, ps               25.1             17.9
IR drop                      0.27%            1.77%
TT power, mW                 9.10             119.27
``workload_ns``              831.2            23,951.0
bench clock period           0.666 ns         0.666 ns
lines, branches covered      100%, 100%       99.5%, 97.7%
mutants                      30/30, 20/20     30/30, 19/20
faults caught                10 of 10         25 of 25
placed cells                 16,496           21,458 (171,656 in all)
============================ ================ ==================

The bench period is as printed in the workload runs: the tile bench's
``test workload, clock period 0.666 ns``, and sign-off's
``SIGNOFF clock clk 0.666000 35962`` for the cluster, whose workload of
35,962 cycles is the 23,951 ns that the power check used (R5-3). Dynamic
power rose with the clock as planned, from 109.8 mW to 119.3 mW (the plan
had about 117), and the cluster's IR drop from 1.63% to 1.77% of its 2%.

Cluster mutant 23 was set aside here. It cannot be observed (Release notes,
"Closed items", ``make proof-sequencer``).

Own checks
----------

``make grade-checks`` after the sign-off runs passed every step:

- scan flush: tile chains of 792, 793, 793 and 793 flops, cluster chains
  of 4,752 to 4,758 flops, 6,273 and 168, no wrong or unknown bit,
- reset from X of the release 1.1 RTL and of both netlists at 666 ps, with
  SATURATE read back in the tile,
- SLVT share: tile 8.74%, cluster with its tiles 8.17% of 219,410 cells,
- skew: tile 28.5 ps late at SS (limit 60), cluster 36.4 ps over 44,325
  registers (limit 120),
- the cluster's stream inputs into port registers, the floorplan rules of
  both levels,
- equivalence to the release 1.1 RTL: tile 386 of 386 points, cluster 2,805,
  and 15,687 register by register against its synthesis.

Flat timing at 666 ps, with each tile's routed netlist and parasitics
(``build/flat_1500/flat_summary.txt``, equal to G1's):

.. code-block:: text

   all vtc_cluster        21.6      17.9     189.3     4.1        (ss setup, ss hold, ff setup, ff hold)
   ss setup store_read u_tile_r0_c0 315.6 .../g_lane[0].u_lane.result[15] -> .../operand_b_q[15]
   RD stage, every path into the operand registers: 52.9 (SS setup), 23.1 (FF hold), each of the twelve tiles
   ss setup hop_data r1.1:c2>c3 239.8 u_tile_r1_c2/u_switch.g_channel[1].data_q[39] -> u_tile_r1_c3/u_switch.w_data_q[103]
   ff hold hop_data r0.1:c4>c5 80.7 u_tile_r0_c4/u_switch.g_channel[1].data_q[19] -> u_tile_r0_c5/u_switch.w_data_q[83]
   ss setup tile_to_top u_tile_r0_c2 123.1 u_tile_r0_c2/u_regs.cfg_rvalid -> u_strip_stage_2.u_return_gate.u_cell/ENA
   ss setup top_to_tile u_tile_r1_c0 144.9 u_strip_stage_0.cfg_wdata[9] -> u_tile_r1_c0/u_regs.data_q[9]
   ff hold tile_to_top u_tile_r0_c5 41.3 u_tile_r0_c5/u_regs.read_data_q[1] -> u_strip_stage_5.return_data[1]

The worst control-edge path (R5-1) is the return of ``cfg_rvalid`` into the
strip's clock gate, +123.1 ps at SS; with release 1.1's tile at 709 ps it
had +50.1 ps. The whole cluster's worst setup path is the tile's own lane
accumulate. Shift mode met at SS and FF.

Not covered
-----------

- The cluster's DRC draw covered 126 of its 630 windows; the tile's 49 are
  covered by the eight draws of run G1.
- Hand-off views were built and read back on G1's layouts, whose DEFs equal
  these, not in this run.
