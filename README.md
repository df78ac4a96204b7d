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

<img src="doc/images/vtc_cluster_1500_fix.png" width="480" alt="The 1.50 GHz cluster of release 1.6: twelve tiles, the strip and the end columns in purple, spare groups in green">

## Release 1.6

Release 1.6 repairs two rules of release 1.5 and keeps the rest: an east
channel changes hands between a tile's drain and pass-through at the end of
each block while both have a beat waiting, and STOP asks every tile to stop
at once, so it completes whatever numbers of blocks the two channels of a
row were sent (Specification, "Release 1.6: east-channel turns and the
cluster stop"). Both levels of both grades
are laid out again from the repaired RTL with the settings of 1.5 and three
clock-tree settings that keep the stream port registers' clock arrival
within 10 ps of 1.5's. Figures come from run F1 (a `--record` sign-off in
the working tree at `0eb14e6`, every configuration `SIGNOFF PASS`), and run
F2 signed off the release commit `657c23a` with the release bars.

| target | specification | 1.41 GHz, release 1.6 | 1.50 GHz, release 1.6 |
|---|---|---|---|
| function | the repaired rules, with 1.5's otherwise | tile and cluster benches pass, with new tests of both repairs and of a stopped tile's late block, each seen to fail on the 1.5 RTL or on its planted fault | the same |
| TT power on the bench workload | 1.5's goals: tile 7.59 and 8.30 mW, cluster 99.8 and 108.8 mW | tile 7.526 mW (1.5: 7.457), cluster 97.5 mW (96.9) | tile 8.221 mW (8.030), cluster 106.4 mW (104.2) |
| cluster's own logic (cluster less twelve tiles) | | 7.18 mW (1.5: 7.43) | 7.74 mW (7.82) |
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +30.4 ps setup at SS, +4.5 ps hold at FF | +27.7 ps, +3.0 ps |
| cluster timing | | +42.2 ps, +7.0 ps, tiles by their views | +27.7 ps, +8.0 ps |
| flat timing, both netlists and SPEF | | +25.5 ps setup at SS, +5.1 ps hold at FF; shift mode met | +24.4 ps, +4.5 ps; shift mode met |
| store read into the operand registers | every tile | +262.5 ps, +30.0 ps in all twelve tiles | +327.7 ps, +30.2 ps |
| worst tile-to-tile or buffer hop | | +37.8 ps at SS, +31.7 ps hold at FF | +24.4 ps, +32.9 ps |
| worst control-edge path | | +95.9 ps, +23.3 ps | +85.6 ps, +26.6 ps |
| clock arrival at the stream port registers | within 10 ps of 1.5's | -0.9 ps at SS, -3.2 ps at FF | +6.2 ps, +8.3 ps |
| mean clock arrival of `clk` in the hand-off views | within 10 ps of 1.5's | -1.0 ps at SS, -2.8 ps at FF | +5.0 ps, +6.4 ps |
| SLVT | 28% of cells | tile 91 cells (1.5: 134), cluster 14 (7) | tile 1,160 (943), cluster 44 (25); more than 1.5, see Status |
| skew | 60 ps tile, 120 ps cluster | 31.3 ps, 27.3 ps (sign-off) | 24.9 ps, 26.0 ps |
| IR drop | 1% tile, 2% cluster | 0.27%, 1.46% | 0.32%, 1.60% |
| placed cells | about 310,000 | 197,493 in the macro | 194,719 |
| equivalence | netlists to the 1.6 RTL | sign-off `equiv` and `rtl` | the same |
| proofs | | run control through a reset and sequencer RD property on the 1.6 copy, swap-count invariant (`make proof-fix`), link model with the new stop | the same |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100/100, 30/30, 20/20, 18 of 18; cluster 99.5/98.7, 29/30 (mutant 23), 19/20 (mutant 98), 29 of 29 | tile 100/100, 30/30, 20/20, 18 of 18; cluster 99.5/98.3, 29/30, 19/20, 29 of 29 |
| DRC | no violation | tile 36 of 49 windows, cluster 126 of 630 (run F1) | tile 36 of 49, cluster 126 of 630 |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same |

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.6 | `657c23a` | F2 (recorded in F1) | east-channel turns and a stop that always completes, both grades and levels laid out again |
| 1.5 | `fee4410` | P6 (recorded in P3) | at least 10% less power at both grades and levels, laid out again |
| 1.4 | `c0369a7` | M3 (recorded in M2) | SATURATE also set on accumulator saturation, in metal from the 1.3 spare cells |
| 1.3 | `9af0375` | R4 (recorded in S2) | both grades laid out again with spare-cell groups |
| 1.2 | `cbd13ff` | R3 (recorded in G2) | the 1.50 GHz grade of 1.1, with the same abstract |
| 1.1 | `fa1352a` | R2 (recorded in E1) | tile register SATURATE, an ECO on the routed 1.0 layouts |
| 1.0 | `08fa168` | R1 | tile and cluster at 1.41 GHz |

The description, figures and pictures of each release, with the history of
closed items, are in [Release notes](doc/release_notes.rst).

## Status

Release 1.6 is signed off at both grades and both levels with every goal
met and nothing pending: run F2 passed `657c23a` with the release bars
(the 1.50 GHz grade by `make signoff SIGNOFF_ARGS=--release` from a clean
checkout, which rebuilt F1's DEFs bit for bit, the 1.41 GHz grade by
`signoff run --release` on F1's layouts), recorded in run F1. The hand-off
of F1's layouts passed, with abstracts equal to 1.0's and the mean clock
arrival within 10 ps of 1.5's. Open items:

- The 1.6 layouts hold more SLVT cells than 1.5's at 1.50 GHz (tile 1,160
  against 943, cluster 44 against 25) and in the 1.41 GHz cluster (14
  against 7), so `make lp-checks-1500_fix` and `make lp-checks-fix` fail
  their SLVT count against 1.5. Every count is far under the 28% share, and
  every power goal is met. CI runs only the check's self-test.
- The DRC deck samples windows. The 1.6 tiles had 36 of 49 windows checked
  and the clusters 126 of 630 in F1; no further draw was made. Every tile
  window was checked from 1.2 to 1.5 (runs G1, S4, M4, P4), but 1.1's tile
  only 47 of 49 (E1), and the earlier clusters in part: 126 of 630 windows
  for 1.0 to 1.2 and the 1.50 GHz 1.3 cluster, 462 and 458 for the 1.41 and
  1.50 GHz 1.5 clusters (P4 and P7), 293 for the 1.41 GHz 1.3 cluster (S4),
  203 and 170 for the 1.4 clusters (M4).
- The macro has 197,493 logic cells at 1.41 GHz and 194,719 at 1.50 GHz in
  release 1.6, below the requirements' figure of about 310,000.
  Power-aware synthesis took repair buffers away, and nothing was padded.
- Single stream port arcs of the 1.6 Liberty views differ from 1.5's by up
  to 112.1 ps at 1.41 GHz and 85.6 ps at 1.50 GHz (F1's hand-off). The
  hand-off holds only the mean arrival of `clk` to 10 ps, and the arcs are
  held by the specification's port budgets (Integration notes, "Release
  1.6"). `ring_clk`'s mean arrival, listed without a limit, moved by 13.1 ps
  at SS at 1.50 GHz.
- Some margins are thin: the 1.41 GHz tile's power is 7.526 mW against
  its goal of 7.59, the 1.50 GHz cluster's port registers arrive 8.3 ps
  later than 1.5's at FF against the limit of 10 ps, and at 1.50 GHz the
  tile's hold at FF is +3.0 ps and the flat hold +4.5 ps (run F1).
- Cluster mutants 23 and 98 survive sign-off's draw. Mutant 23 is
  unobservable by the sequencer's RD property, now proved on the 1.6 copy
  too; the proof that settles mutant 98 covers mission mode only, from the
  fourth cycle after power-up, with two steps argued by hand (Release notes,
  "Closed items").
- A stopped tile tells a late block of the old program from a block of the
  new one only by a configuration write since it stopped, so software must
  reprogram only after STATUS reads stopped (Integration notes, "Stop,
  reprogram and restart"). The link model has one landing channel and no
  configuration writes while stopped, so those cases rest on the benches.
- The spare xp33 gates are too weak for a read term at 666 ps (run S3).
  Releases 1.5 and 1.6 lay out the next mix (x1 NAND2 and NOR2, more NAND3
  and NOR3); no change has used it yet.
- The placed tile does not keep the specification's four lane slices (T6).
- ASAP7 has no LVS deck (metal and vias traced to the cells' pins).
- The chip SDC read-back runs at SS with the netlist only, and each grade's
  chip SDC names the crossing pins of its own netlist.
- LANES below 4 is not simulated by the benches (they may not override
  parameters); the east-channel test was run at LANES 2 only in a build of
  its own with the parameter set.
- Build products and the hand-off rules still keep to their dates, and a
  wildcard list whose files are all deleted is not seen (run K1, later
  note).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks, layouts, sign-off checks, equivalence, flat
timing and scan checks of release 1.0, the proofs of the sequencer and of
the tiles' run control through a reset (on the 1.6 copy), and the chain of
release 1.6 at 1.50 GHz: the swap-count invariant, the function of both
levels with mutants, both levels laid out with their routed sign-off
checks, power and goals, the 1.5 layouts of the grade for comparison, the
own checks and the hand-off views compared with 1.5's, each of the
project's own checks also on a bad input. The 1.41 GHz grade and the
earlier releases are left to the targets below. The ECO and metal-change
flows of releases 1.1 and 1.4 (`make eco-tile`, `make metal-tile-VARIANT`
and the rest), which the 1.6 layouts do not need, and the 1.5 workload
check and register-matched proof stay in the tree outside CI; they last
ran in CI at `1321485` and in `make signoff` at `fee4410` (run P6). A
clean clone of `6ed0700` with an empty HOME ran `.ci/run` in 51 minutes
beside run F1 and passed all 50 steps (the trial of `28d83a1` before it
failed one, the hand-off self-test, which `6ed0700` mended). A passing CI run
removes its scratch build folder.

| target | what it does |
|---|---|
| `make signoff` | release 1.6 at both grades: both 1.0 levels, the four 1.6 layouts, their sign-off, the 1.5 layouts for comparison, the own checks and the swap-count invariant on the 1.6 copy (`SIGNOFF_ARGS="--release"` for the release bars, `--record` to write the record) |
| `make signoff-1.5`, `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `make lp-tile-VARIANT`, `make lp-cluster-VARIANT`, `make lp-checks-VARIANT` | a release 1.6 layout (`fix` at 1.41 GHz, `1500_fix` at 1.50 GHz) or 1.5 layout (`lp`, `1500_lp`) with its views, and its own checks, SLVT count and port-register arrival against the release before (1.5 or 1.4) |
| `make fix-src`, `make proof-fix` | the 1.6 sources, benches and cases in `build/fix/src`; the swap-count invariant on the 1.6 copy |
| `make power-tables-1.4`, `make power-tables-1.5`, `make check-workload` | power by class, unit and register group (runs P1 and P3); the 1.5 workload against 1.4's |
| `make proof-lp`, `make proof-run-reset` | the 1.5 RTL against the 1.4 RTL under the proven invariants; the tiles' run control through a reset on each release's copy (cluster mutant 98) |
| `make metal-tile-VARIANT`, `make metal-cluster-VARIANT`, `make metal-checks-VARIANT` | a release 1.4 tile (`metal` at 1.41 GHz, `1500_metal` at 1.50 GHz) with its views, the cluster's GDS, and the own checks, chain lengths against 1.3, used and free spare cells, equivalence and changed masks |
| `make spare-tile-VARIANT`, `make spare-cluster-VARIANT`, `make spare-checks-VARIANT` | a release 1.3 layout (`spare` at 1.41 GHz, `1500_spare` at 1.50 GHz) with its views, and its own checks, floorplan rules, spare-group check and equivalence |
| `make spare-tile-overflow`; `make spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen` | the 1.50 GHz spare tile's global route again, failing on any overflow; the trial metal-only change on a copy of that tile (run S3) |
| `make grade-tile`, `make grade-cluster`, `make grade-checks` | the 1.2 grade's layouts with their views, and its own checks, floorplan rules and equivalence |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster`, `make flat-timing` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers; flat timing of both levels at SS and FF, functional and shift modes |
| `make model`, `make proof-sequencer` | the two Murphi models (installs the model checker if missing); the unbounded proof that a write-back in the RD stage is for the compute buffer, on the 1.0 and 1.1 RTL |
| `make handoff` | the hand-off views of release 1.6 at both grades in `build/handoff/fix/` and `build/handoff/1500_fix/`, read back, with a manifest each, their abstracts compared with release 1.0's and their clock arrival and stream port arcs with 1.5's (`HANDOFF_RELEASE=lp`, `1500_lp`, `metal`, `1500_metal`, `spare`, `1500_spare`, `eco`, `1500` or `base` for the views of 1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 alone) |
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
| `eco/`, `designs/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules, with `eco/metal/` and `metal.mk` the same for release 1.4, `eco/lp/` and `lp.mk` for release 1.5 and `eco/fix/` and `fix.mk` for release 1.6; the tile's design file, and the 1.1, 1.2, 1.4, 1.5 and 1.6 design files of both levels |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/`, `formal/` | Python reference model and case generators; Murphi models of the link protocol and the tile pipeline, and the sequencer's property with its proof job |
| `constraints/`, `flow/` | SDC by level and mode; flow settings, floorplan, pin plan, grid, scan and clock scripts, with `grade.mk` for the 1.50 GHz grade, `spare.mk` and `spare_cells.tcl` for release 1.3, `spare_trial.mk` for its trial change, `metal.mk` and `metal_saturate.tcl` for release 1.4, `lp.mk` and `recover_power.tcl` for releases 1.5 and 1.6 |
| `signoff/`, `scripts/` | sign-off configurations, the locked limits, open items; CI and the project's own checks |
| `doc/`, `runs/` | specification, interface, review table, integration notes, models and release notes; the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |
