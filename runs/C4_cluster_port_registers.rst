C4: port registers at the cluster's stream inputs, signed off again
====================================================================

C2's worst setup path, +4.4 ps at SS, ran from ``sin_valid`` through the
input buffer's combinational send decision into its credit counter, the FIFO
write enables and the output register's clock gate. The frame fabric takes
320 ps of the 709 ps cycle, so a decision with fan-out on a raw pin had only
the rest. ``sout_credit`` fed the output buffer's send decision the same way.
The third review of the plan asked for port registers (R3-1) and for the
cycle that they add to the west credit loop (R3-2). This was a change after
RTL freeze, for that path and that review (commit ``82b4b6d``):

- ``sin_valid``, ``sin_last``, ``sin_data`` and ``sout_credit`` of all eight
  channels go straight into port registers without reset, enable or gate,
  and a registered copy of the buffer's reset drops what was taken in reset.
  Decisions, FIFO enables, credit counts and clock-gate enables read
  registered signals only.
- The input FIFOs hold 9 entries and return 9 initial credits, and a row's
  pass-through takes 15 cycles (limit 20).
- The two reads past the end of arrays that synthesis reported in the
  controller became loops over the valid indices. Synthesis now reports
  none, and both equivalence runs pass.

The placer first left the port registers up to 53.5 um from their pins
(median 17.2 um), beside the logic that they feed. A step after global
placement now moves each port buffer to its pin and its register into the
row beside it (commit ``375773b``): median 2.4 um, largest 4.7 um. The
larger west column would have widened the die by 4.75 um, past the locked
die-area goal of 60,100 um2, so the end columns now take their cells at 44%
instead of 40%, which keeps the outline at 444.9 x 135.0 um. The top's scan
chain 8 ended on the register of ``sout_data[64]``, which then shared its net
with ``scan_out[8]``, and the cluster's timing view gave that port a clock to
output 156 ps slower than flat timing. No chain now ends on a register that
drives an output port.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
``8e0bb8e`` (41 minutes, both levels rebuilt from the RTL):

.. code-block:: text

   SIGNOFF PASS vtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   PASS  slack        36 of 36 items passed, 87 s
   PASS  bench        16 of 16 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 1418 s
           note: survivor 23 (all): rtl/vtc_sequencer.sv:313: 'writeback_buffer[stage] == compute_q' stuck at 1 ...
           note: survivor 98 (control): rtl/vtc_sequencer.sv:95: ... stuck at 1 in 'if (!rst_n) begin', ... run_q
   PASS  drc          3 of 3 items passed, 1494 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       25 of 25 items passed, 411 s
   SIGNOFF PASS vtc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks that the target runs after sign-off all passed: scan flush of
the tile's 4 and the cluster's 10 chains, reset from X (RTL and both routed
netlists), SLVT 2.18% (tile) and 2.26% (cluster), skew 20.4 ps in the tile
and 30.7 ps over 44,277 registers at SS with neighbouring tiles' means within
9.9 ps, the port check (268 of 268), the floorplan checks (cluster 34 of
34), flat timing in both modes at SS and FF, and equivalence of both levels.
The tile's figures equal its row in ``runs/signoff.csv``.

====================================== ======================================== ==================================== =========================
figure                                 C2 (before)                              C4 (after)                           from
====================================== ======================================== ==================================== =========================
worst setup at SS, sign-off            +4.4 ps, sin_valid into a credit counter +49.6 ps, output buffer FIFO read    sign-off slack
worst stream input path at SS          +4.4 ps                                  +87.8 ps, sin_data into its register C2 sign-off, make handoff
worst register to register at SS       not reported apart                       +43.8 ps                             make handoff
hold at FF, sign-off                   +7.9 ps                                  +9.1 ps                              sign-off slack
flat timing, whole cluster, SS setup   +5.2 ps (a port path)                    +23.3 ps (inside a tile)             make flat-timing
top cells, synthesized / placed        12,489 / 21,425                          13,273 / 21,617                      sign-off size
west column width, utilization         25.49 um, 43.2%                          27.65 um, 44.0%                      make cluster-utilization
east column width, utilization         25.49 um, 38.9%                          23.33 um, 43.6%                      make cluster-utilization
strip utilization                      16.8%                                    16.7%                                make cluster-utilization
pin to port register, median / largest no port register                         2.4 / 4.7 um                         make check-ports-cluster
power at TT, bench workload            108.7 mW                                 110.0 mW                             sign-off power
IR drop from the bumps                 1.63%                                    1.62%                                sign-off ir
clock skew, sign-off                   32.0 ps                                  22.6 ps                              sign-off clocks
coverage, lines / branches             99.4% / 97.6%                            99.5% / 97.7%                        sign-off coverage
mutants                                29 of 30, 18 of 20                       29 of 30, 19 of 20                   sign-off mutants
====================================== ======================================== ==================================== =========================

The utilization figures count logic cells by their centres, in the columns
west and east of the tiles and in the strip between the rows, against each
region's whole area. C2's are from its saved database. The handoff report
times the delivered netlist with its SPEF and the cluster's constraints.

What this run did not cover, or left open: the DRC deck ran on a fifth of
the windows (two more seeds are in run R1). ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins. Mutant 98 (a tile's run flag that
keeps no reset for one cycle) cannot be seen at the cluster's pins, since
the strip holds ``ctl_run`` low through every core reset. Mutant 23 (the
scoreboard stalling an issue on a write-back to the other buffer) changes no
data, only lane throughput, and the cluster's workload had no write-back in
flight to the vector that the next pass reads first. The workload now has
one in every pass (commit ``08fa168``): the mutant drops the lanes to 79.98%
busy and the run fails, and run R1 counts it caught.

Later note (release 1.5): the reason given above for mutant 98 was wrong in
one detail. The strip registers the core reset into each column's reset at
the same edge at which the controller clears ``ctl_run`` and ``ctl_stop``,
and adds a register of its own to those, so a released tile still sees
``ctl_run`` high at the first edge of a reset. ``make proof-run-reset``
proves that the mutant is not seen at the tile's ports in mission mode all
the same (Release notes, "Closed items").
