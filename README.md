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

<img src="doc/images/vtc_cluster_1500_lp.png" width="480" alt="The 1.50 GHz cluster of release 1.5: twelve tiles, the strip and the end columns in purple, spare groups in green">

## Release 1.5

Release 1.5 spends at least 10% less power than release 1.4 on the bench
workload, with 1.4's function, abstract and constraints. Both levels of
both grades are laid out again (above at 1.50 GHz): power patches in the
RTL, synthesis and layout that price the workload's switching, a leaner
clock tree and power recovery, and the next spare-cell mix. Figures come
from run P3 (a `--record` sign-off of `409c0c1`). Run P6 signed off the
release commit `fee4410` from a clean checkout with the release bars, and
every figure that sign-off records and every DEF checksum was P3's.

| target | specification | 1.41 GHz, release 1.5 | 1.50 GHz, release 1.5 |
|---|---|---|---|
| TT power on the bench workload | at least 10% under 1.4: tile 7.59 and 8.30 mW, cluster 99.8 and 108.8 mW | tile 7.457 mW (1.4: 8.438), cluster 96.9 mW (110.9) | tile 8.030 mW (9.232), cluster 104.2 mW (120.9) |
| cluster's own logic | | 7.433 mW (1.4: 9.607) | 7.824 mW (10.113) |
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +39.3 ps setup at SS, +4.7 ps hold at FF | +30.3 ps, +3.3 ps |
| cluster timing | | +39.4 ps, +7.4 ps, tiles by their views | +22.2 ps, +7.7 ps |
| flat timing, both netlists and SPEF | | +32.3 ps setup at SS, +4.9 ps hold at FF; shift mode met | +16.8 ps, +3.1 ps; shift mode met |
| store read into the operand registers | every tile | +348.5 ps, +34.5 ps in all twelve tiles | +314.6 ps, +29.3 ps |
| worst tile-to-tile or buffer hop | | +47.6 ps at SS, +33.1 ps hold at FF | +17.2 ps, +36.7 ps |
| worst control-edge path | | +144.3 ps, +24.2 ps | +96.3 ps, +24.8 ps |
| clock arrival at the stream port registers | within 10 ps of 1.4's | +7.2 ps at SS, +4.4 ps at FF | -1.5 ps, -1.2 ps |
| SLVT | 28% of cells; count no more than 1.4's | tile 134 cells (1.4: 336), cluster 7 (686) | tile 943 (1,664), cluster 25 (842) |
| skew | 60 ps tile, 120 ps cluster | 23.8 ps, 27.3 ps (sign-off) | 25.6 ps, 21.5 ps |
| IR drop | 1% tile, 2% cluster | 0.24%, 1.45% | 0.27%, 1.56% |
| placed cells | about 310,000 | 192,661 in the macro | 192,504 |
| equivalence | netlists to the 1.5 RTL; 1.5 RTL to 1.4's register by register | sign-off `equiv` and `rtl`; `make proof-lp`: tile 3,177 and cluster 44,554 bit pairs, swap-count invariant by induction | the same |
| workload | 1.4's stimulus, benches and power settings | `make check-workload`: every stimulus copy, bench and setting equal | the same |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100/100, 30/30, 20/20, 15 of 15; cluster 99.5/98.7, 30/30 (29/30 in P6, mutant 23 counted), 19/20, 27 of 27 | tile 100/100, 30/30, 20/20, 15 of 15; cluster 99.5/98.2, 30/30 (29/30 in P6), 19/20, 27 of 27 |
| DRC | no violation | tile 49 of 49 windows (run P4), cluster 462 of 630 (runs P4, P7) | tile 49 of 49, cluster 458 of 630 |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same |

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.5 | `fee4410` | P6 (recorded in P3) | at least 10% less power at both grades and levels, laid out again |
| 1.4 | `c0369a7` | M3 (recorded in M2) | SATURATE also set on accumulator saturation, in metal from the 1.3 spare cells |
| 1.3 | `9af0375` | R4 (recorded in S2) | both grades laid out again with spare-cell groups |
| 1.2 | `cbd13ff` | R3 (recorded in G2) | the 1.50 GHz grade of 1.1, with the same abstract |
| 1.1 | `fa1352a` | R2 (recorded in E1) | tile register SATURATE, an ECO on the routed 1.0 layouts |
| 1.0 | `08fa168` | R1 | tile and cluster at 1.41 GHz |

The description, figures and pictures of each release, with the history of
closed items, are in [Release notes](doc/release_notes.rst).

## Status

Release 1.5 is signed off at both grades and both levels with every
power goal met: run P6 (`make signoff SIGNOFF_ARGS=--release` from a clean
checkout of `fee4410`, every configuration `SIGNOFF PASS`), recorded in run
P3. Every DEF of releases 1.0 to 1.4 that P6's checkout rebuilt has its
recorded checksum. Open items:

- The DRC deck samples windows. Every tile window was checked from 1.2 on
  (runs G1, S4, M4, P4), but 1.1's tile only 47 of 49 (E1), and the
  clusters in part: 126 of 630 windows for 1.0 to 1.2 and the 1.50 GHz 1.3
  cluster, 462 and 458 for the 1.41 and 1.50 GHz 1.5 clusters (P4 and
  P7; the 168 and 172 left, all over tile interiors, are listed in P7),
  293 for the 1.41 GHz 1.3 cluster (S4), 203 and 170 for the 1.4 clusters
  (M4).
- The macro has 192,504 placed cells at 1.50 GHz and 192,661 at 1.41 GHz in
  release 1.5 (225,197 and 215,563 in 1.3 and 1.4), below the requirements'
  figure of about 310,000. Power-aware synthesis took repair buffers away,
  and nothing was padded.
- The 1.50 GHz flat timing has its closest hop at +17.2 ps at SS and hold at
  +3.1 ps at FF (run P3); the 1.50 GHz tile's hold at FF is +3.3 ps.
- Single stream port arcs of the 1.5 Liberty views differ from 1.4's by
  up to 96.3 ps at 1.41 GHz and 82.3 ps at 1.50 GHz (run P6's hand-off).
  The hand-off holds only the mean clock arrival to 10 ps, and the arcs
  are held by the specification's port budgets; `ring_clk`'s arrival at
  SS at 1.50 GHz moved by 10.0 ps, at that limit (Integration notes,
  "Release 1.5").
- The spare xp33 gates are too weak for a read term at 666 ps (run S3).
  Release 1.5 lays out the next mix (x1 NAND2 and NOR2, more NAND3 and
  NOR3); no change has used it yet.
- The proof that settles cluster mutant 98 covers mission mode only, from
  the fourth cycle after power-up, with two steps argued by hand (Release
  notes, "Closed items").
- The placed tile does not keep the specification's four lane slices (T6).
- ASAP7 has no LVS deck (metal and vias traced to the cells' pins).
- The chip SDC read-back runs at SS with the netlist only, and each grade's
  chip SDC names the crossing pins of its own netlist.
- LANES below 4 is not simulated with SATURATE (the bench may not override
  parameters).
- Build products and the hand-off rules still keep to their dates, and a
  wildcard list whose files are all deleted is not seen (run K1, later
  note).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks, layouts, sign-off checks, equivalence, flat
timing and hand-off views of releases 1.0 and 1.1, the proofs of the
sequencer and of the tiles' run control through a reset, and the chain of
release 1.5 at 1.50 GHz: the workload check, the proofs of the power
changes, both levels laid out with their routed sign-off checks, power and
goals, the 1.4 layouts of the grade for comparison, and the own checks,
each of the project's own checks also on a bad input. A clean clone of
`409c0c1` with an empty HOME (run P5) passed 60 steps and failed 4 in
56 minutes, with a peak build folder of 12.1 GiB; the four were fixed and
the run-control proofs and the 1.4 layouts moved beside the other steps.
The project's CI then passed on `4d6e323` in 43 minutes (run P5, later
note). A passing CI run removes its scratch build folder. The 1.41 GHz grade and releases 1.2 to 1.4 are left to the
targets below.

| target | what it does |
|---|---|
| `make signoff` | release 1.5 at both grades: both 1.0 levels, the four 1.5 layouts, their sign-off, the 1.4 layouts for comparison, the own checks, the workload check and the proofs of the power changes (`SIGNOFF_ARGS="--release"` for the release bars, 99 minutes for `--record` in run P3) |
| `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of releases 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `make lp-tile-VARIANT`, `make lp-cluster-VARIANT`, `make lp-checks-VARIANT` | a release 1.5 layout (`lp` at 1.41 GHz, `1500_lp` at 1.50 GHz) with its views, and its own checks, SLVT count and port-register arrival against 1.4 |
| `make power-tables-1.4`, `make power-tables-1.5`, `make check-workload` | power by class, unit and register group (runs P1 and P3); the 1.5 workload against 1.4's |
| `make proof-lp`, `make proof-run-reset` | the 1.5 RTL against the 1.4 RTL under the proven invariants; the tiles' run control through a reset (cluster mutant 98) |
| `make metal-tile-VARIANT`, `make metal-cluster-VARIANT`, `make metal-checks-VARIANT` | a release 1.4 tile (`metal` at 1.41 GHz, `1500_metal` at 1.50 GHz) with its views, the cluster's GDS, and the own checks, chain lengths against 1.3, used and free spare cells, equivalence and changed masks |
| `make spare-tile-VARIANT`, `make spare-cluster-VARIANT`, `make spare-checks-VARIANT` | a release 1.3 layout (`spare` at 1.41 GHz, `1500_spare` at 1.50 GHz) with its views, and its own checks, floorplan rules, spare-group check and equivalence |
| `make spare-tile-overflow`; `make spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen` | the 1.50 GHz spare tile's global route again, failing on any overflow; the trial metal-only change on a copy of that tile (run S3) |
| `make grade-tile`, `make grade-cluster`, `make grade-checks` | the 1.2 grade's layouts with their views, and its own checks, floorplan rules and equivalence |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster`, `make flat-timing` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers; flat timing of both levels at SS and FF, functional and shift modes |
| `make model`, `make proof-sequencer` | the two Murphi models (installs the model checker if missing); the unbounded proof that a write-back in the RD stage is for the compute buffer, on the 1.0 and 1.1 RTL |
| `make handoff` | the hand-off views of release 1.5 at both grades in `build/handoff/lp/` and `build/handoff/1500_lp/`, read back, with a manifest each, their abstracts compared with release 1.0's and their clock arrival and stream port arcs with 1.4's (`HANDOFF_RELEASE=metal`, `1500_metal`, `spare`, `1500_spare`, `eco`, `1500` or `base` for the views of 1.4, 1.3, 1.2, 1.1 or 1.0 alone) |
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
| `eco/`, `designs/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules, with `eco/metal/` and `metal.mk` the same for release 1.4 and `eco/lp/` and `lp.mk` for release 1.5; the tile's design file, and the 1.1, 1.2, 1.4 and 1.5 design files of both levels |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/`, `formal/` | Python reference model and case generators; Murphi models of the link protocol and the tile pipeline, and the sequencer's property with its proof job |
| `constraints/`, `flow/` | SDC by level and mode; flow settings, floorplan, pin plan, grid, scan and clock scripts, with `grade.mk` for the 1.50 GHz grade, `spare.mk` and `spare_cells.tcl` for release 1.3, `spare_trial.mk` for its trial change, `metal.mk` and `metal_saturate.tcl` for release 1.4, `lp.mk` and `recover_power.tcl` for release 1.5 |
| `signoff/`, `scripts/` | sign-off configurations, the locked limits, open items; CI and the project's own checks |
| `doc/`, `runs/` | specification, interface, review table, integration notes, models and release notes; the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |
