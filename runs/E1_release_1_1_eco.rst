E1: release 1.1, the SATURATE register as an ECO on the 1.0 layouts
====================================================================

Release 1.1 adds the tile register SATURATE (Interface, "SATURATE"). The
1.0 RTL, model, benches and flow scripts stayed as they were, and the change
went in as patches in ``eco/`` and as a script on the routed 1.0 tile,
``flow/scripts/eco_saturate.tcl`` (Specification, "Release 1.1: lane
saturation flags"). The cluster kept its layout and took the tile's new GDS
and views.

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``94d4ff3`` with an empty build folder. It rebuilt the 1.0 databases of both
levels from the RTL, ran the ECO, and signed off both 1.1 configurations
(39 minutes in all):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  mutants      2 of 2 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS vtc_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

   PASS  frozen       28 of 28 items passed, 91 s
   PASS  slack        36 of 36 items passed, 74 s
   PASS  drc          3 of 3 items passed, 1272 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1334 s
           note: survivor 23 (all): .../vtc_sequencer.sv:313: 'writeback_buffer[stage] == compute_q' stuck at 1 ... hit_b
           note: survivor 98 (control): .../vtc_sequencer.sv:95: ... stuck at 1 in 'if (!rst_n) begin', ... run_q
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       25 of 25 items passed, 399 s
   SIGNOFF PASS vtc_cluster-eco: 31 passed; not applicable: antenna, rebuilt, record

The record check wrote 15 figures of each level to ``runs/signoff.csv``.
The cluster's ``frozen`` holds the 1.1 DEF, written afresh from the 1.0
database, against the 1.0 flow's DEF on every wire and via layer, and
``levels`` read the tile's 1.1 run.

The own checks that the target runs afterwards all passed (``make
eco-checks``): scan flush of every chain of both levels, reset from X of the
patched RTL and of both levels' netlists with SATURATE read back after
reset, SLVT share, skew, the port registers, the floorplan rules, flat
timing in both modes at SS and FF with the ECO tile, and equivalence of the
ECO netlist to the patched RTL (386 of 386 points) and of the cluster to its
RTL. The ECO's DEF was the same in this run as in every earlier one (MD5
``f31dfacc``), and the 1.0 DEFs equal those of release 1.0.

What the script did
-------------------

The script works on the routed 1.0 database, with the 1.0 extraction read
first for the figures of the clock leaves. It finds every register by its
RTL name (3,167 scan flops) and builds the new logic from their QN outputs,
since the scan flops have no Q. Its report,
``reports/asap7/vtc_tile/eco/eco_saturate.rpt``, gives each decision:

- Places. Each lane's ten gates go to the centre of its RS registers, the
  address decode to the address and request registers near the north-west
  corner, and the flags between the read data and write data registers at
  the north edge. Windows there were kept 2 um off the core's edge.
- Filler. A window around each place was grown until the filler in it was
  three times as wide as the cells going there. 434 filler cells in six
  windows came out, and the 1.0 cells were locked while the new ones were
  legalized. The largest move from a target was 5.1 um (a flop at the north
  edge). The gaps were filled again after routing.
- The read term. Each read data flop's D comes from a two-input NOR that
  applies the reset late. The script finds the input of that gate that
  does not depend on the reset and joins the flag to the read word there,
  with one OA21 a lane. A first version put an AO21 after the NOR, and the
  reset path to the read data flops then missed setup by 43 ps at SS
  (global-route estimate).
- The reset. The flags take ``rst_n`` from the net of its buffer tree
  nearest to the decode. A first version took the port's own net, which
  loaded the port and cost the ``ctl_error`` reset path 15 ps of setup.
- Clock and scan. The flops join ``clknet_leaf_27_clk``, the nearest of the
  16 leaves that no clock gate stops. Their scan enable is that of the read
  data flops beside them. A first version took the nearest net of the scan
  enable's tree, which missed hold at FF by 47 ps, since the 1.0 hold
  buffers of that tree come later. The four flops go into chain 3 ahead of
  ``u_sequencer.g_program[8].word_q[12]``.
- Hold. Every new endpoint was held to 10 ps at FF. One delay cell went
  ahead of ``saturate_q[0]/SI`` (8.0 ps before). No delay was needed on the
  reset.
- Routing. 179 nets lost their wires and were routed again, incrementally
  in global routing and then by the detailed router, with 0 violations
  after five iterations.

After routing and extraction the new paths had at least 12.4 ps of hold at
FF and 63.8 ps of setup at SS. On the clock leaf, 15 sinks became 19, the
latest arrival at SS went from 179.3 to 183.1 ps and the earliest at FF from
86.8 to 88.1 ps, and the worst hold over the leaf's flops from 7.4 to 5.1 ps.

Before and after
----------------

The 1.0 figures are those of run R1 (clean checkout of ``08fa168``), the
1.1 figures this run's.

=================================== =================== =================== ===========================
figure                              1.0                 1.1                 from
=================================== =================== =================== ===========================
tile cells added / moved / resized  -                   67 / 0 / 0          sign-off frozen
tile cells removed                  -                   0 (filler aside)    sign-off frozen
tile nets rerouted                  -                   179                 sign-off frozen
tile placed cells                   15,493              15,560              sign-off placement
tile registers                      3,167               3,171               sign-off size
tile utilization                    71.21%              71.41%              sign-off placement
tile setup WNS / TNS at SS          +27.6 ps / 0        +27.6 ps / 0        sign-off slack
tile hold at FF, func / shift       +4.6 / +4.6 ps      +4.6 / +4.6 ps      sign-off slack
tile clock skew                     19.2 ps             19.1 ps             sign-off clocks
tile skew, own check at SS          20.4 ps             20.3 ps             make eco-checks
tile scan chains                    791, 792, 792, 792  791, 792, 792, 796  own scan check
tile power at TT                    8.35 mW             8.36 mW             sign-off power
tile IR drop                        0.32%               0.32%               sign-off ir
tile wire length                    84,898 um           85,648 um           sign-off routing
cluster cells added / moved         -                   0 / 0               sign-off frozen
cluster nets rerouted               -                   0                   sign-off frozen
cluster setup at SS                 +49.6 ps            +49.6 ps            sign-off slack
cluster hold at FF                  +9.1 ps             +9.1 ps             sign-off slack
cluster clock skew                  22.6 ps             22.6 ps             sign-off clocks
cluster scan chains 3 and 7         4,752               4,776               own scan check
flat, whole cluster, SS setup       +23.3 ps            +23.3 ps            flat timing
flat, whole cluster, FF hold        +4.3 ps             +5.1 ps             flat timing
flat, shift mode, FF hold           met                 met, +5.1 ps        flat timing
cluster power at TT                 110.0 mW            109.8 mW            sign-off power
cluster IR drop                     1.62%               1.63%               sign-off ir
placed cells, both levels           170,831             171,263             sign-off levels
=================================== =================== =================== ===========================

The targets for the change were set before the first sign-off run, from the
plan of 4 flops and about 60 gates: tile cells added at most 70, moved and
resized 0, nets rerouted at most 200; cluster cells added, moved and nets
rerouted 0. All were met.

Function
--------

Tile bench: 12 runs, with the new ``saturate`` run (R4-1 cases A and B, the
read at t+5 and t+4, a clear at t+4 and t+5, W1C while running, stopping
and stopped, drops around the issue cycle, reset in mid-traffic) and
SATURATE read after every phase of the other runs. Coverage 100% of lines
and branches, mutants 30 of 30 and 20 of 20, faults 10 of 10 (the five 1.0
faults and five of the change). Cluster bench: the workload reads SATURATE
of all twelve tiles over the ring (F E E F F F 7 7 7 7 7 7, against the
model), clears two bits of one tile, checks the broadcast read's ERROR and
clears all twelve by one broadcast write. Coverage 99.5% of lines and 98.2%
of branches, faults 25 of 25. Mutants were 29 of 30 and 19 of 20 in this
run (the bars are 26 and 14). Mutant 98 survives as in 1.0. Mutant 23 was
set aside in the earlier runs of the same draw, by the rule for reads that
no output uses, but stayed a survivor here: that analysis did not finish
while a CI trial ran beside this run. With the mutant switched on, the
workload, passthrough, stop_restart and columns runs of both the 1.1 and
the 1.0 bench pass, so no run catches it. Release 1.0's record says that
the workload of ``08fa168`` catches it, which this probe does not bear out.

DRC
---

The deck samples 36 of the tile's 49 windows in a run. On the ECO tile it
also ran with seeds 2 and 3 (``--only drc --seed N``, each with its own
``--out``), with no violation. Together the three draws covered 47 of the
49 windows, told apart by the extent of layer 45/0 in each clipped GDS, and
every one of the 67 new cells lies in a checked window. Windows (0, 3) and
(6, 0) of the 7 by 7 grid were not checked.

Not covered
-----------

- Cluster mutant 98 survives, as in 1.0 (run C4), and mutant 23 is caught
  by no run of the cluster bench (above).
- LANES below 4 is not simulated: the bench may not override parameters.
- The cluster bench catches only one of the five tile faults of the change
  (``saturate_unqualified``); the others need cycle-exact checks that only
  the tile bench makes, and the tile bench catches all five.
- ASAP7 has no LVS deck; LVS traced metal and vias to the cells' pins.
