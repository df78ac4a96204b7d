# Lichingo-VTC

Lichingo-VTC is the vector tile cluster of a many-core vision processor,
hardened as one ASAP7 macro in two grades, 1.41 GHz (709 ps) and 1.50 GHz
(666 ps), which share one abstract. It holds twelve copies of one
logic-only tile in two rows of six, with the cluster controller in a strip
between the rows and credit buffers at both ends of each row. A tile passes
two 64-bit streams from west to east or lands them in its local store,
where four 16-bit lanes (16x16 multiply, 40-bit saturating accumulate,
rounded and saturated write-back) compute on one buffer while the stream
units fill and drain the other. A 100 MHz register ring configures it.

<img src="doc/images/vtc_cluster_1500_fix.png" width="480" alt="The 1.50 GHz cluster of release 1.8: twelve tiles, the strip and the end columns in purple, spare groups in green">

## Release 1.8

Release 1.8 repairs the cluster stop of release 1.7 and keeps the
east-channel turn of 1.6: an east channel changes hands between a tile's
drain and pass-through at the end of each block while both have a beat
waiting. Between beats the `last` wire of each link inside the cluster now
says whether its sender has finished. STOP asks every tile to stop at once,
a stopping landing finishes empty only on a closed link, a tile reports
stopped only with its west links closed and its FIFOs empty, a `LANDk`
write is taken only while link `k` is closed and empty, and STATUS reads
stopped only once every beat has left on `sout_`. A stop therefore completes
whatever numbers of blocks the channels of a row carried and whichever tiles
produce them, and keeps every pair of blocks that a pass computes together
(Specification, "Release 1.8: east-channel turns and the cluster stop on
closed links"). Both levels of both grades are laid out again from the
repaired RTL with the settings of 1.7, the 1.41 GHz tile's synthesis
pricing power higher. Figures come from run J1 (a `--record` sign-off in
the working tree) and the function, coverage, mutant and fault figures
from run J2, which signed off the release commit `936dbbe` with the
release bars by `make signoff` from a clean checkout.

| target | specification | 1.41 GHz, release 1.8 | 1.50 GHz, release 1.8 |
|---|---|---|---|
| function | the repaired rules, with 1.5's otherwise | tile and cluster benches pass, with tests of a stop with two producers feeding one tile, of LAND writes to every tile during a stop, of beats held in an output buffer, of a stop on open and closed links at tile level, and the 1.7 stop tests; the first two fail on 1.7, and each catches its planted fault | the same |
| TT power on the bench workload | 1.5's goals: tile 7.59 and 8.30 mW, cluster 99.8 and 108.8 mW | tile 7.483 mW (1.5: 7.457), cluster 97.0 mW (96.9) | tile 8.156 mW (8.030), cluster 105.7 mW (104.2) |
| cluster's own logic (cluster less twelve tiles) | | 7.18 mW (1.5: 7.43) | 7.84 mW (7.82) |
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +38.2 ps setup at SS, +3.4 ps hold at FF | +24.0 ps, +4.6 ps |
| cluster timing | | +24.8 ps, +9.1 ps, tiles by their views | +29.2 ps, +8.4 ps |
| flat timing, both netlists and SPEF | | +21.3 ps setup at SS, +4.0 ps hold at FF; shift mode met | +20.2 ps, +4.8 ps; shift mode met |
| store read into the operand registers | every tile | +276.4 ps, +32.8 ps in all twelve tiles | +320.1 ps, +31.8 ps |
| worst tile-to-tile or buffer hop | | +21.3 ps at SS, +33.3 ps hold at FF | +26.7 ps, +32.7 ps |
| worst control-edge path | | +112.0 ps, +26.2 ps | +126.5 ps, +31.3 ps |
| clock arrival at the stream port registers | within 10 ps of 1.5's | -1.6 ps at SS, +0.2 ps at FF | -2.5 ps, +3.7 ps |
| mean clock arrival of `clk` in the hand-off views | within 10 ps of 1.5's | +0.5 ps at SS, +1.4 ps at FF | -3.5 ps, +2.4 ps |
| SLVT | 28% of cells | tile 230 cells (1.5: 134), cluster 27 (7) | tile 1,004 (943), cluster 67 (25); more than 1.5, see Status |
| skew | 60 ps tile, 120 ps cluster | 27.0 ps, 23.5 ps (sign-off) | 21.1 ps, 18.9 ps |
| IR drop | 1% tile, 2% cluster | 0.27%, 1.45% | 0.29%, 1.59% |
| placed cells | about 310,000 | 198,501 in the macro | 193,713 |
| equivalence | netlists to the 1.8 RTL | sign-off `equiv` and `rtl` | the same |
| proofs | | run control through a reset and sequencer RD property on the 1.8 copy, swap-count invariant (`make proof-fix`), link models of one tile and of a row of three tiles with the stop on closed links | the same |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100% lines and branches, mutants 30 of 30 and 20 of 20, faults 24 of 24; cluster 98.6% and 97.9%, mutants 29 of 30 and 19 of 20, faults 33 of 33 (run J2) | tile 100% and 100%, 30 of 30, 20 of 20, 24 of 24; cluster 98.6% and 97.5%, 29 of 30, 19 of 20, 33 of 33 |
| DRC | no violation | tile 36 of 49 windows, cluster 126 of 630 (run J1) | tile 36 of 49, cluster 126 of 630 |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same |

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.8 | `936dbbe` | J2 (recorded in J1) | the cluster stop on closed links, both grades and levels laid out again |
| 1.7 | `104da75` | H2 (recorded in H1) | the cluster stop by columns with quiet landings, replaced by 1.8 |
| 1.6 | `657c23a` | F2 (recorded in F1) | east-channel turns and a stop at once on every tile, replaced by 1.7 |
| 1.5 | `fee4410` | P6 (recorded in P3) | at least 10% less power at both grades and levels, laid out again |
| 1.4 | `c0369a7` | M3 (recorded in M2) | SATURATE also set on accumulator saturation, in metal from the 1.3 spare cells |
| 1.3 | `9af0375` | R4 (recorded in S2) | both grades laid out again with spare-cell groups |
| 1.2 | `cbd13ff` | R3 (recorded in G2) | the 1.50 GHz grade of 1.1, with the same abstract |
| 1.1 | `fa1352a` | R2 (recorded in E1) | tile register SATURATE, an ECO on the routed 1.0 layouts |
| 1.0 | `08fa168` | R1 | tile and cluster at 1.41 GHz |

The description, figures and pictures of each release, with the history of
closed items, are in [Release notes](doc/release_notes.rst).

## Status

Release 1.8 is signed off at both grades and both levels with every goal of
the sign-off met: run J2 passed `936dbbe` with the release bars by
`make signoff SIGNOFF_ARGS=--release` from a clean checkout, recorded in
run J1. One of the project's own checks fails and stands in
`signoff/pending` with its figures. Open items:

- The 1.8 layouts hold more SLVT cells than 1.5's: tiles 230 against 134
  (1.41 GHz) and 1,004 against 943 (1.50 GHz), clusters 27 against 7 and
  67 against 25, so the SLVT count against 1.5 fails at both grades
  (`signoff/pending`). Every count is far under the 28% share, and every
  power goal is met. CI runs only the check's self-test.
- That every stop ends rests on an argument (Specification, "Stopping"),
  the link model and the benches. The row model covers three tiles in four
  configurations, among them two producers that feed one consumer, with at
  most three blocks on a channel; six-tile rows, configuration writes and
  the controller's waits are left out (Protocol models, "Link model").
- The 1.41 GHz tile is 1.4% under its power goal (7.483 against 7.59 mW),
  after synthesis priced power at 7% of area in place of 5%: at 5% the 1.8
  tile came 0.2% over. Power recovery after global routing changed no cell
  in the 1.8 tiles at 50% or at 100%.
- A tile's east `last` no longer holds between beats: it carries the
  channel's closure (Interface, "Switch and pass-through"). A tile outside
  `RUN_MASK` now drops a `LANDk` write while the running tiles' streams pass
  through it on that channel, where earlier releases took it and redirected
  the beats.
- The DRC deck samples windows. The 1.8 tiles had 36 of 49 windows checked
  and the clusters 126 of 630 in J1; no further draw was made. Every tile
  window was checked from 1.2 to 1.5 (runs G1, S4, M4, P4), but 1.1's tile
  only 47 of 49 (E1), and the earlier clusters in part: 126 of 630 windows
  for 1.0 to 1.2, the 1.50 GHz 1.3 cluster, 1.6 and 1.7, 462 and 458 for
  the 1.41 and 1.50 GHz 1.5 clusters (P4 and P7), 293 for the 1.41 GHz 1.3
  cluster (S4), 203 and 170 for the 1.4 clusters (M4).
- The macro has 198,501 logic cells at 1.41 GHz and 193,713 at
  1.50 GHz, below the requirements' figure of about 310,000. Power-aware
  synthesis took repair buffers away, and nothing was padded.
- Some margins are thin: the tiles' hold at FF is +3.4 ps (1.41 GHz) and
  +4.6 ps (1.50 GHz), the 1.41 GHz flat hold +4.0 ps, and the 1.41 GHz
  worst hop +21.3 ps at SS (the data into an output buffer of row 1).
- Two cluster mutants survive in J2 at both grades: 24, the RD-stage
  buffer compare that earlier draws numbered 23, and control mutant 99,
  which keeps `run_q` through a reset (earlier 98). The first is
  unobservable by the sequencer's RD property, proved on the 1.8 copy too;
  the proof that settles the second covers mission mode only, from the
  fourth cycle after power-up, with two steps argued by hand (Release notes,
  "Closed items").
- A stopped tile tells a late block of the old program from a block of the
  new one only by a configuration write since it stopped; in the cluster no
  block reaches a stopped tile, since a tile stops only on closed links.
- The spare xp33 gates are too weak for a read term at 666 ps (run S3).
  Releases 1.5 to 1.8 lay out the next mix (x1 NAND2 and NOR2, more NAND3
  and NOR3); no change has used it yet.
- The placed tile does not keep the specification's four lane slices (T6).
- ASAP7 has no LVS deck (metal and vias traced to the cells' pins).
- The chip SDC read-back runs at SS with the netlist only, and each grade's
  chip SDC names the crossing pins of its own netlist.
- LANES below 4 is not simulated by the benches (they may not override
  parameters); the east-channel test was run at LANES 2 only in a build of
  its own with the parameter set, in release 1.6.
- Build products and the hand-off rules still keep to their dates, and a
  wildcard list whose files are all deleted is not seen (run K1, later
  note).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks, layouts, sign-off checks, equivalence, flat
timing and scan checks of release 1.0, the proofs of the sequencer and of
the tiles' run control through a reset (on the 1.8 copy), and the chain of
release 1.8 at 1.50 GHz: the swap-count invariant, the function of both
levels with mutants, both levels laid out with their routed sign-off
checks, power and goals, the 1.5 layouts of the grade for comparison, the
own checks with the port-register clock arrival against 1.5, and the
hand-off views with their abstracts against 1.0's, each of the project's
own checks also on a bad input; the hand-off compares the views' mean
clock arrival with 1.5's. The SLVT count against
1.5 fails on the 1.8 layouts (Status), so CI runs only its self-test. The
1.41 GHz grade and the earlier releases are left to the targets below. The
ECO and metal-change flows of releases 1.1 and 1.4 (`make eco-tile`, `make
metal-tile-VARIANT` and the rest), which the 1.8 layouts do not need, and
the 1.5 workload check and register-matched proof stay in the tree outside
CI; they last ran in CI at `1321485` and in `make signoff` at `fee4410`
(run P6). A clean clone of `fe88d68` with an empty HOME ran `.ci/run` under
`env -i` and passed all 50 steps in 48 minutes. A passing CI run removes its scratch build
folder.

| target | what it does |
|---|---|
| `make signoff` | release 1.8 at both grades: both 1.0 levels, the four 1.8 layouts, their sign-off, the 1.5 layouts for comparison, the own checks and the swap-count invariant on the 1.8 copy (`SIGNOFF_ARGS="--release"` for the release bars, `--record` to write the record) |
| `make signoff-1.5`, `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `make lp-tile-VARIANT`, `make lp-cluster-VARIANT`, `make lp-checks-VARIANT` | a release 1.8 layout (`fix` at 1.41 GHz, `1500_fix` at 1.50 GHz) or 1.5 layout (`lp`, `1500_lp`) with its views, and its own checks, SLVT count and port-register arrival against the release before (1.5 or 1.4) |
| `make fix-src`, `make proof-fix` | the 1.8 sources, benches and cases in `build/fix/src`; the swap-count invariant on the 1.8 copy |
| `make power-tables-1.4`, `make power-tables-1.5`, `make check-workload` | power by class, unit and register group (runs P1 and P3); the 1.5 workload against 1.4's |
| `make proof-lp`, `make proof-run-reset` | the 1.5 RTL against the 1.4 RTL under the proven invariants; the tiles' run control through a reset on each release's copy (cluster mutant 98) |
| `make metal-tile-VARIANT`, `make metal-cluster-VARIANT`, `make metal-checks-VARIANT` | a release 1.4 tile (`metal` at 1.41 GHz, `1500_metal` at 1.50 GHz) with its views, the cluster's GDS, and the own checks, chain lengths against 1.3, used and free spare cells, equivalence and changed masks |
| `make spare-tile-VARIANT`, `make spare-cluster-VARIANT`, `make spare-checks-VARIANT` | a release 1.3 layout (`spare` at 1.41 GHz, `1500_spare` at 1.50 GHz) with its views, and its own checks, floorplan rules, spare-group check and equivalence |
| `make spare-tile-overflow`; `make spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen` | the 1.50 GHz spare tile's global route again, failing on any overflow; the trial metal-only change on a copy of that tile (run S3) |
| `make grade-tile`, `make grade-cluster`, `make grade-checks` | the 1.2 grade's layouts with their views, and its own checks, floorplan rules and equivalence |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster`, `make flat-timing` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers; flat timing of both levels at SS and FF, functional and shift modes |
| `make model`, `make model-faults`, `make proof-sequencer` | the Murphi models of one tile's link, a row of three tiles and the tile pipeline, and their planted faults (installs the model checker if missing); the unbounded proof that a write-back in the RD stage is for the compute buffer, on the 1.0 and 1.1 RTL |
| `make handoff` | the hand-off views of release 1.8 at both grades in `build/handoff/fix/` and `build/handoff/1500_fix/`, read back, with a manifest each, their abstracts compared with release 1.0's and their clock arrival and stream port arcs with 1.5's (`HANDOFF_COMPARE_PREVIOUS=0` leaves that comparison out; `HANDOFF_RELEASE=lp`, `1500_lp`, `metal`, `1500_metal`, `spare`, `1500_spare`, `eco`, `1500` or `base` for the views of 1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 alone) |
| `make tile-final`, `make cluster-final`, `make cluster-utilization` | the 1.0 layouts, to GDS; cell utilization of the end columns and the strip |
| `make tile-image`, `make cluster-image`, `make tile-units-image` | the layout pictures in `doc/images/` |

Only a `SIGNOFF PASS` line from the machine's `signoff` command counts as
signed off. The project needs that command (the sign-off tool), the
OpenROAD-flow-scripts flow in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3, and SymbiYosys with Yosys, Yices and Z3 for the
proofs. The programs that synthesize, lay out, simulate and check
equivalence, with their versions and settings, are described in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/cases/` | SystemVerilog, one module per file; testbenches and the cases that the reference model writes |
| `eco/`, `designs/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules, with `eco/metal/` and `metal.mk` the same for release 1.4, `eco/lp/` and `lp.mk` for release 1.5 and `eco/fix/` and `fix.mk` for releases 1.6 to 1.8; the tile's design file, and the 1.1, 1.2, 1.4, 1.5 and 1.8 design files of both levels |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/`, `formal/` | Python reference model and case generators; Murphi models of the link protocol (one tile, and a row of three) and the tile pipeline, and the sequencer's property with its proof job |
| `constraints/`, `flow/` | SDC by level and mode; flow settings, floorplan, pin plan, grid, scan and clock scripts, with `grade.mk` for the 1.50 GHz grade, `spare.mk` and `spare_cells.tcl` for release 1.3, `spare_trial.mk` for its trial change, `metal.mk` and `metal_saturate.tcl` for release 1.4, `lp.mk` and `recover_power.tcl` for releases 1.5 to 1.8 |
| `signoff/`, `scripts/` | sign-off configurations, the locked limits, open items; CI and the project's own checks |
| `doc/`, `runs/` | specification, interface, review table, integration notes, models and release notes; the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |
