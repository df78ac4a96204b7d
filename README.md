# Lichingo-VTC

Lichingo-VTC is the vector tile cluster of a many-core vision processor,
hardened as one ASAP7 macro at 1.41 GHz (709 ps). It holds twelve copies of
one logic-only tile in two rows of six, with the cluster controller in a
strip between the rows and credit buffers at both ends of each row. A tile
takes two 64-bit streams on its west edge and drives two on its east edge.
A stream either passes straight through or lands in the tile's local store,
where four 16-bit lanes (16x16 multiply, 40-bit saturating accumulate,
rounded and saturated write-back) compute on one buffer while the stream
units fill and drain the other. A 100 MHz register ring configures it.

![The routed cluster: twelve hardened tiles, the strip and the end columns](doc/images/vtc_cluster_small.png)

## Targets and results

Release 1.0. Figures come from the runs named in the last column (see
`runs/index.rst`): T7 and C4 are one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit `8e0bb8e`, and R1 is the release run,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release
commit `08fa168`, which passed at both levels. The RTL is that of commit `82b4b6d`,
the RTL freeze of `6a72ea3` with the cluster's port registers added for the
reason given in run C4.

| target | specification | measured | run |
|---|---|---|---|
| clock | 709 ps at SS, OCV 5%, 21 ps setup uncertainty | tile: setup +27.6 ps at SS, hold +4.6 ps at FF | T7 |
| | | cluster: setup +49.6 ps at SS, hold +9.1 ps at FF, tiles by their views | C4 |
| | | flat, both levels: setup +23.3 ps at SS (inside a tile), hold +4.3 ps at FF; shift mode met at SS and FF | `make flat-timing` on C4 |
| stream ports | 320 ps of the cycle outside the macro | every stream input into a port register of its own, at most 4.7 um from its pin; worst input path +87.8 ps at SS | C4 |
| lane throughput | `lane_busy_pct` at least 88.8 | 94.1 (tile bench), 94.11 (cluster bench) | T7, C4 |
| link throughput | `link_busy_pct` 100 | 100 at both levels, with the frame fabric at its full 8-cycle round trip | T7, C4 |
| pass-through latency | at most 3 cycles a tile, 20 a row | 2 a tile, 15 a row | tile and cluster benches |
| tile skew | 60 ps | 19.2 ps (sign-off), 20.4 ps (own check, SS) | T7 |
| cluster skew | 120 ps, neighbouring tiles' means within 30 ps | 22.6 ps (sign-off); 30.7 ps over all 44,277 registers at SS, neighbours within 9.9 ps (own check) | C4 |
| SLVT share | at most 28% | 2.18% of the tile's cells, 2.26% of both levels' | own check, C4 |
| IR drop | 1% tile, 2% cluster | tile 0.32%, cluster 1.62% from the bumps | T7, C4 |
| coverage | 90% of lines and branches | tile 100% and 100%, cluster 99.5% and 98.1% | T7, R1 |
| mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20, cluster 30 of 30 and 19 of 20 | T7, R1 |
| planted faults | each caught | tile 5 of 5, cluster 25 of 25 (sign-off `faults`) | T7, C4 |
| tile outline | square, 68% at start, at most 3,760 um2 | 61.29 um square (3,756 um2), 67.0% placed, 71.2% routed | T7 |
| cluster outline | about 3:1, channels at most 10 um, at most 60,100 um2 | 444.9 x 135.0 um (60,062 um2, 3.30:1), 5.24 um channels | C4 |
| cells | tile about 24,000, top about 20,000, about 310,000 in all | tile 13,149 synthesized (LANES 4, the top of its range), 15,493 placed; top 13,273 synthesized, 21,617 placed; 170,831 placed in both levels | T7, C4 |
| power | | cluster 110.0 mW at TT on the bench workload, 100.2 of it in the tiles | C4 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and read back by `make handoff`; the cluster's Liberty agrees with flat timing within 1.30 ps at every port | `make handoff` on C4 |

## Status

Closed:

- Both levels are signed off. One `make signoff` from a clean checkout
  rebuilt both from the RTL and gave SIGNOFF PASS at each level (tile 28
  checks passed, cluster 30), and the own checks after it passed: scan flush
  of every chain, reset from X, SLVT share, skew, the port registers, the
  floorplan rules, flat timing and equivalence (runs T7 and C4). The release
  run R1 repeated it with sign-off's release bars on the release commit
  `08fa168`: SIGNOFF PASS at both levels, nothing open.
- Every stream input of the cluster goes straight from its pin into a port
  register (`make check-ports-cluster`, 268 of 268 pins), and the input
  buffers hold 9 entries, so a long stream keeps a beat every cycle with the
  frame fabric at its full round trip.
- Flat timing of both levels (`make flat-timing`) passes in the functional
  and shift modes at SS and FF: the store read with its bypass in all twelve
  tiles, every stream hop, every scan hop and every path between the strip
  and the tiles.
- The routed netlists of both levels are proved equal to the RTL, and the
  cluster's layout netlist register by register to its synthesis netlist
  (`make equiv-tile equiv-cluster`). A gate changed deep in the swap
  counters is now caught in seconds (`make equiv-cluster-deep-selftest`).
- `make handoff` builds the hand-off views of both levels, reads each back
  and compares the cluster's Liberty with flat timing (`doc/integration.rst`).
- The cluster bench asserts the ERROR answer to a request outstanding at a
  core reset, catches the two faults that it missed before, and the
  surviving mutants 17 and 102 of run C3 and 23 of run C4 (`vtc_cluster_tb`,
  runs `reset_core`, `stop_restart`, `workload`). The faults special to this design are kept
  as sign-off `[[fault]]` entries.
- The DRC deck ran on the release layout with three seeds, with no violation
  (run R1).
- Both Murphi models (`make model`) pass, and each planted fault fails.

Open:

- The cell count is below the requirements' figure of about 310,000 placed
  cells: 170,831 in both levels. The tile needs about 13,000 cells at the
  largest accepted lane count, against the estimate of 24,000, and the top
  13,273 against 20,000. Nothing was padded.
- Cluster mutant 98 survives (a tile's run flag that loses its reset; the
  strip holds `ctl_run` low through every core reset, so no input at the
  cluster's pins can show it). See run C4.
- The placed tile does not keep the specification's four lane slices. Region
  trials made it worse, and the tile keeps the placer's arrangement (run T6,
  Specification, "Tile floorplan").
- The sign-off DRC deck samples windows; three seeds together covered 199
  of the cluster's 630 windows on the release layout (run R1). ASAP7 has no LVS deck (metal and
  vias traced to the cells' pins).
- The tile grid has M5 straps without the M4 straps that the requirements
  name (the grid builder cannot join M2 rails to parallel M4 straps;
  `tools/README.rst`).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks of both levels with mutants, both levels'
flows at full size through routing and GDS, the early sign-off runs, the
routed layouts' sign-off checks (placement, macros, grid, routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions), the project's own checks with the port register check,
equivalence of both routed netlists to the RTL, the flat timing in both
modes and the hand-off views, each own check also on a bad input, and ends
with a line of passed and failed steps: 27 steps in about 25
minutes on 15 cores, in a clean clone. Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models (installs the model checker if missing) |
| `make tile-final`, `make cluster-final` | the layouts, to GDS |
| `make signoff` | rebuilds both levels, runs the full sign-off of each, the own checks, flat timing and equivalence (`SIGNOFF_ARGS="--release"` for the release bars, about 41 minutes) |
| `make checks`, `make check-ports-cluster` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers |
| `make flat-timing` | flat timing of both levels at SS and FF, functional and shift modes |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, read back, with a manifest |
| `make tile-image`, `make cluster-image`, `make tile-units-image` | the layout pictures in `doc/images/` |
| `make cluster-utilization` | cell utilization of the end columns and the strip |

The project needs the `signoff` command (the sign-off tool), the
OpenROAD-flow-scripts flow in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator and Python 3. The programs that synthesize, lay out,
simulate and check equivalence, with their versions and settings, are
described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbenches and the cases that the reference model writes |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/` | Python reference model and case generators |
| `formal/` | Murphi models of the link protocol and the tile pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan, pin plan, grid, scan and clock scripts |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |

## Release 1.0

Release 1.0 holds the tile and the cluster, signed off at both levels at
1.41 GHz, with the cluster's stream inputs registered at the pins and
9-entry input buffers, the hand-off views that `make handoff` builds, the
integration notes (`doc/integration.rst`), the specification, the interface
and the run records. What stays open is listed under Status.
