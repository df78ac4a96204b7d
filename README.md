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

<img src="doc/images/vtc_cluster_1500_spare.png" width="480" alt="The 1.50 GHz cluster: twelve tiles, the strip and the end columns, spare groups in green">

## Release 1.4

Release 1.4 sets a lane's SATURATE bit also when its accumulator
saturates. It is a metal-only change made from the spare cells of both
grades' 1.3 layouts, and the cluster keeps its own 1.3 layout (above at
1.50 GHz). Figures come from run M2 (a `--record` sign-off of `1cbd34e`)
and the DRC row from run M4. Run M3 signed off the release commit
`c0369a7` with the release bars.

| target | specification | 1.41 GHz, release 1.4 | 1.50 GHz, release 1.4 |
|---|---|---|---|
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +25.6 ps setup at SS, +5.2 ps hold at FF | +24.0 ps, +2.2 ps |
| cluster timing | | +88.8 ps, +8.8 ps, tiles by their views | +67.2 ps, +7.6 ps |
| flat timing, both netlists and SPEF | | +22.0 ps setup at SS, +5.0 ps hold at FF; shift mode met | +20.0 ps, +2.2 ps; shift mode met |
| new paths of the change (change script, extracted) | | flags' D +23.6 ps at SS, lane registers' D +43.3, qualifier's D +26.2, hold at FF +37.6 or more | flags' D +19.3, lane registers' D +43.6, qualifier's D +44.2, hold +13.6 or more |
| AC path into `accumulator_q` after the tap | | +22.0 ps (before: +22.0) | +20.0 ps (before: +20.0) |
| store read into the operand registers | every tile | +61.2 ps, +36.4 ps in all twelve tiles | +69.8 ps, +24.9 ps |
| worst tile-to-tile hop | | +285.8 ps at SS, +90.6 ps hold at FF | +245.6 ps, +74.0 ps |
| worst control-edge path | | +142.1 ps, top to `u_tile_r0_c5` | +135.5 ps, top to `u_tile_r0_c0` |
| cells added, removed, moved, resized | 0 (metal-only) | 0, 0, 0, 0 at both levels | the same |
| nets rerouted in the tile | at most 200 (our bound) | 125 | 118 |
| spare cells used in the tile | | 9 flops, 35 gates, 3 tie cells (403 of 450 left) | 9 flops, 33 gates, 3 tie cells (405 left) |
| changed masks | metal and via layers only | M2 to M5, V1 to V4; every base layer equal to 1.3's | the same |
| SLVT share | 28% of cells, no SLVT flop | tile 2.09%, cluster with its tiles 2.19% | tile 9.82%, cluster 9.24% |
| skew | 60 ps tile, 120 ps cluster | 16.8 ps, 17.6 ps (sign-off) | 23.6 ps, 24.4 ps |
| IR drop | 1% tile, 2% cluster | 0.25%, 1.64% | 0.35%, 1.80% |
| TT power on the bench workload | | tile 8.44 mW, cluster 110.9 mW | tile 9.23 mW, cluster 120.9 mW |
| placed cells, with the spare cells | about 310,000 | as in 1.3: tile 16,115, top 22,183, 215,563 in the macro | as in 1.3: tile 16,942, top 21,893, 225,197 |
| equivalence | tile to a synthesis of the 1.4 RTL, both new registers paired | tile 6,738 points register by register and 386 against the 1.4 RTL; cluster 15,687 and 2,805 | the same counts |
| scan chains | as in 1.3 | tile 4 x 799, cluster 8 x 4,794, 6,291, 169, equal to the 1.3 flush | the same |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/99.1, 29/30 (mutant 23 counted), 19/20, 25 of 25 | tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/98.6, 30/30, 19/20, 25 of 25 |
| DRC | no violation | tile 49 of 49 windows in four draws; cluster 203 of 630 in three (M4) | tile 49 of 49 in five draws; cluster 170 of 630 in two |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same |

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.4 | `c0369a7` | M3 (recorded in M2) | SATURATE also set on accumulator saturation, in metal from the 1.3 spare cells |
| 1.3 | `9af0375` | R4 (recorded in S2) | both grades laid out again with spare-cell groups |
| 1.2 | `cbd13ff` | R3 (recorded in G2) | the 1.50 GHz grade of 1.1, with the same abstract |
| 1.1 | `fa1352a` | R2 (recorded in E1) | tile register SATURATE, an ECO on the routed 1.0 layouts |
| 1.0 | `08fa168` | R1 | tile and cluster at 1.41 GHz |

The description, figures and pictures of each release, with the history of
closed items, are in [Release notes](doc/release_notes.rst).

## Status

Release 1.4 is signed off at both grades and both levels. Open items:

- The spare xp33 gates are too weak for a read term at 666 ps (run S3),
  so 1.4 moves the original read gates' flag pins. The specification's mix
  for the next base-layer release (NAND2 and NOR2 at x1, one more NAND2,
  NAND3 and NOR3 a group) is not laid out.
- The DRC deck samples windows. Every tile window was checked from 1.2 on
  (runs G1, S4, M4), but 1.1's tile only 47 of 49 (E1), and the clusters
  in part: 126 of 630 windows for 1.0 to 1.2 and the 1.50 GHz 1.3 cluster,
  293 for the 1.41 GHz one (S4), 203 and 170 for the 1.4 clusters (M4).
- The macro has 225,197 placed cells at 1.50 GHz and 215,563 at 1.41 GHz
  with the spare cells (run S2, 1.4 adds none), below the requirements'
  figure of about 310,000. Nothing was padded.
- Cluster mutant 98 survives (a tile's run flag that loses its reset, C4).
- The placed tile does not keep the specification's four lane slices (T6).
- ASAP7 has no LVS deck (metal and vias traced to the cells' pins).
- The chip SDC read-back runs at SS with the netlist only, and each grade's
  chip SDC names the crossing pins of its own netlist.
- LANES below 4 is not simulated with SATURATE (the bench may not override
  parameters).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks, layouts, sign-off checks, equivalence, flat
timing and hand-off views of releases 1.0 and 1.1, and the chain of release
1.4 at 1.50 GHz from the 1.3 spare flows through the metal-only change and
its checks, each of the project's own checks also on a bad input. In a
clean clone of `c0369a7` with an empty HOME, 63 steps passed and none
failed in 34 minutes on 15 cores, with a peak build folder of 9.5 GiB
(sampled every 30 seconds) and run M4's cluster DRC draws beside it at the
lowest priority. Release 1.3's CI took 36 minutes for 56 steps. The
1.41 GHz grade and releases 1.2 and 1.3 are left to the targets below.

| target | what it does |
|---|---|
| `make signoff` | release 1.4 at both grades: both 1.0 levels, the four 1.3 layouts and the change, sign-off of the four 1.4 configurations and the own checks (`SIGNOFF_ARGS="--release"` for the release bars, 70 minutes for `--record` in run M2) |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of releases 1.3, 1.2, 1.1 and 1.0 |
| `make metal-tile-VARIANT`, `make metal-cluster-VARIANT`, `make metal-checks-VARIANT` | a release 1.4 tile (`metal` at 1.41 GHz, `1500_metal` at 1.50 GHz) with its views, the cluster's GDS, and the own checks, chain lengths against 1.3, used and free spare cells, equivalence and changed masks |
| `make spare-tile-VARIANT`, `make spare-cluster-VARIANT`, `make spare-checks-VARIANT` | a release 1.3 layout (`spare` at 1.41 GHz, `1500_spare` at 1.50 GHz) with its views, and its own checks, floorplan rules, spare-group check and equivalence |
| `make spare-tile-overflow`; `make spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen` | the 1.50 GHz spare tile's global route again, failing on any overflow; the trial metal-only change on a copy of that tile (run S3) |
| `make grade-tile`, `make grade-cluster`, `make grade-checks` | the 1.2 grade's layouts with their views, and its own checks, floorplan rules and equivalence |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster`, `make flat-timing` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers; flat timing of both levels at SS and FF, functional and shift modes |
| `make model`, `make proof-sequencer` | the two Murphi models (installs the model checker if missing); the unbounded proof that a write-back in the RD stage is for the compute buffer, on the 1.0 and 1.1 RTL |
| `make handoff` | the hand-off views of release 1.4 at both grades in `build/handoff/metal/` and `build/handoff/1500_metal/`, read back, with a manifest each, and their abstracts compared with release 1.0's (`HANDOFF_RELEASE=spare`, `1500_spare`, `eco`, `1500` or `base` for the views of 1.3, 1.2, 1.1 or 1.0 alone) |
| `make tile-final`, `make cluster-final`, `make cluster-utilization` | the 1.0 layouts, to GDS; cell utilization of the end columns and the strip |
| `make tile-image`, `make cluster-image`, `make tile-units-image` | the layout pictures in `doc/images/` |

Only a `SIGNOFF PASS` line from the machine's `signoff` command counts as
signed off. The project needs that command (the sign-off tool), the
OpenROAD-flow-scripts flow in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3, and SymbiYosys with Yosys for the sequencer
proof. The programs that synthesize, lay out, simulate and check
equivalence, with their versions and settings, are described in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/cases/` | SystemVerilog, one module per file; testbenches and the cases that the reference model writes |
| `eco/`, `designs/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules, with `eco/metal/` and `metal.mk` the same for release 1.4; the tile's design file, and the 1.1, 1.2 and 1.4 design files of both levels |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/`, `formal/` | Python reference model and case generators; Murphi models of the link protocol and the tile pipeline, and the sequencer's property with its proof job |
| `constraints/`, `flow/` | SDC by level and mode; flow settings, floorplan, pin plan, grid, scan and clock scripts, with `grade.mk` for the 1.50 GHz grade, `spare.mk` and `spare_cells.tcl` for release 1.3, `spare_trial.mk` for its trial change, `metal.mk` and `metal_saturate.tcl` for release 1.4 |
| `signoff/`, `scripts/` | sign-off configurations, the locked limits, open items; CI and the project's own checks |
| `doc/`, `runs/` | specification, interface, review table, integration notes, models and release notes; the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |
