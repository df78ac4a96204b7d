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

## Release 1.1

Release 1.1 adds the tile register SATURATE at 0x16: one sticky flag a
lane, set when a write-back takes the RS stage's clamp path and cleared by
writing 1 (Interface, "SATURATE"). It was made as a functional ECO on the
routed 1.0 layouts. The 1.0 RTL, model, benches and flow scripts are
unchanged, and `make` still rebuilds both 1.0 databases. The RTL, model and
bench changes are patches in `eco/`, which make applies to a copy of the
sources, and `flow/scripts/eco_saturate.tcl` adds the register to the routed
tile. The cluster keeps its layout and takes the tile's new GDS and views
(Specification, "Release 1.1: lane saturation flags").

![The release 1.1 tile, with the 67 cells of the ECO highlighted](doc/images/vtc_tile_eco.png)

The release commit is `fa1352a`. Run R2, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it, passed at both levels
with sign-off's release bars and nothing open (`runs/R2_release_1_1.rst`).
Figures come from run E1, one `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit `94d4ff3` (`runs/E1_release_1_1_eco.rst`), unless
the last column says otherwise; R2 gave the same figures.

| target | specification | measured | run |
|---|---|---|---|
| the change | cells added at most 70, moved and resized 0, nets rerouted at most 200 (tile); nothing of the cluster's own | tile 67 added, 0 moved, 0 resized, 0 removed, 179 nets rerouted; cluster 0 changed on every cell, wire and via layer | E1 |
| equivalence | the ECO netlist against a synthesis of the patched RTL | equal, 386 of 386 points (sign-off `equiv` and `make equiv-tile-eco`) | E1 |
| clock | 709 ps at SS, OCV 5%, 21 ps setup uncertainty | tile: setup +27.6 ps at SS, hold +4.6 ps at FF in both modes | E1 |
| | | cluster: setup +49.6 ps at SS, hold +9.1 ps at FF, tiles by their views | E1 |
| | | flat, both levels: setup +23.3 ps at SS, hold +5.1 ps at FF; shift mode met at SS and FF | E1 (`make eco-checks`) |
| clock leaf of the new flops | | 15 sinks became 19; latest arrival +3.8 ps at SS, earliest +1.3 ps at FF; worst hold on the leaf +5.1 ps | E1 (ECO report) |
| tile skew | 60 ps | 19.1 ps (sign-off), 20.3 ps (own check, SS) | E1 |
| cluster skew | 120 ps, neighbouring tiles' means within 30 ps | 22.6 ps (sign-off); 30.7 ps over 44,325 registers at SS (own check) | E1 |
| scan | every chain flushes | tile chains 791, 792, 792, 796 (the four flags in chain 3); cluster chains 4,746 to 4,776, 6,273 and 168 | E1 |
| lane and link throughput | 88.8 and 100 | 94.1 / 100 (tile), 94.11 / 100 (cluster) | E1 |
| IR drop | 1% tile, 2% cluster | tile 0.32%, cluster 1.63% | E1 |
| coverage | 90% of lines and branches | tile 100% and 100%, cluster 99.5% and 98.2% | E1 |
| mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; cluster 30 of 30 and 19 of 20 (29 of 30 in E1, see Open) | R2 |
| planted faults | each caught | tile 10 of 10 (five of the change), cluster 25 of 25 | E1 |
| outlines | tile at most 3,760 um2, cluster at most 60,100 um2 | unchanged: 3,756 um2 (71.4% utilized), 60,062 um2 | E1 |
| cells | about 310,000 placed | 171,263 placed in both levels (tile 15,560, top 21,617) | E1 |
| power | | tile 8.36 mW, cluster 109.8 mW at TT on the bench workload | E1 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | release 1.1's, built and read back by `make handoff`, the chip SDC files too; the cluster's Liberty agrees with flat timing within 1.30 ps | `make handoff` on E1's layouts |

## Release 1.0

Release 1.0 is commit `08fa168` (run R1): the tile and the cluster, signed
off at both levels at 1.41 GHz with `make signoff SIGNOFF_ARGS=--release`
from a clean checkout. Its figures are in `runs/index.rst` (runs T7, C4 and
R1); `make signoff-1.0` signs it off again.

## Status

Closed:

- Release 1.1 is signed off at both levels with the release bars (run R2,
  commit `fa1352a`), and was recorded in run E1: SIGNOFF PASS of
  `vtc_tile-eco` (29 checks) and `vtc_cluster-eco` (31), each with the
  locked limits, a frozen table against its 1.0 database and targets for
  the change, and the own checks after them (scan flush, reset from X with
  SATURATE read back, SLVT, skew, port registers, floorplan rules, flat
  timing in both modes at SS and FF, equivalence).
- The ECO keeps every 1.0 cell in place, and the tile's clock tree gains
  only the four new sinks. The new paths have at least 12.4 ps of hold at
  FF and 63.8 ps of setup at SS after extraction.
- The tile bench checks SATURATE against the model after every write-back
  of a dedicated run and after every phase of the others, at the exact
  cycle it sets, and under clears, stops, drops and resets. The cluster
  bench reads it over the ring in all twelve tiles and clears them by one
  broadcast write.
- `make handoff` reads back the chip SDC files with the hand-off netlist and
  SPEF (no unmatched name, no unconstrained endpoint), and its self-test
  fails on four broken files. The read-back found scan port lists missing
  from those files, which is fixed.
- The specification settles that the tile needs no M4 straps: the M5 straps
  drop straight to the rails and the tile's drop is 0.32% of its 1% share.

Open:

- The cell count is below the requirements' figure of about 310,000 placed
  cells: 171,263 in both levels. Nothing was padded.
- Cluster mutant 98 survives (a tile's run flag that loses its reset; run
  C4). Mutant 23 (a bypass hit for the other buffer) is caught by no run of
  the cluster bench, although release 1.0's record said the workload
  catches it; sign-off set it aside in R2 and other runs, but counted it
  as a survivor in E1 (run E1).
- The placed tile does not keep the specification's four lane slices (run
  T6).
- The DRC deck samples windows: three seeds covered 47 of the ECO tile's 49
  windows, every new cell among them (run E1), and 199 of the cluster's 630
  on release 1.0 (run R1). ASAP7 has no LVS deck (metal and vias traced to
  the cells' pins).
- The chip SDC files carry no exception between `clk` and `ring_clk`, which
  a chip that times the macro from its netlist must add
  (`doc/integration.rst`, "What was not checked").
- LANES below 4 is not simulated with SATURATE (the bench may not override
  parameters).

## Building and testing

The test command, which CI runs, is

    make test

It runs the function checks of both levels and of release 1.1 with
mutants, both levels' flows at full size through routing and GDS, the tile
ECO through routing with its frozen, routed and equivalence checks, the
early sign-off runs, the routed layouts' sign-off checks of 1.0 and 1.1,
the project's own checks with the port register check, equivalence of both
routed netlists to the RTL, the flat timing of 1.0 and 1.1 in both modes and
the hand-off views, each own check also on a bad input, and ends with a line
of passed and failed steps: 37 steps in 35 minutes on 15 cores, in a clean
clone of `0dfc41c` with an empty HOME. Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models (installs the model checker if missing) |
| `make tile-final`, `make cluster-final` | the layouts, to GDS |
| `make signoff` | release 1.1: rebuilds both 1.0 levels, runs the ECO, the full sign-off of both 1.1 configurations and the own checks (`SIGNOFF_ARGS="--release"` for the release bars, about 40 minutes) |
| `make signoff-1.0` | release 1.0's sign-off |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers |
| `make flat-timing` | flat timing of both levels at SS and FF, functional and shift modes |
| `make handoff` | the hand-off views of release 1.1 in `build/handoff/`, read back, with a manifest (`HANDOFF_RELEASE=base` for 1.0's) |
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
| `eco/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules |
| `designs/` | the tile's design file, and the 1.1 design files of both levels |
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

## Release notes

Release 1.1 adds SATURATE to the tile, made as an ECO on the routed 1.0
layouts, with its own sign-off configurations at both levels, the hand-off
views of 1.1 and the chip SDC read-back. For a chip that integrated 1.0,
only the tiles' layouts, netlists and timing views changed; the macro's
outline, pins, abstract and budgets did not (`doc/integration.rst`).

Release 1.0 holds the tile and the cluster, signed off at both levels at
1.41 GHz, with the cluster's stream inputs registered at the pins and
9-entry input buffers, the hand-off views, the integration notes, the
specification, the interface and the run records.
