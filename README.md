# Lichingo-VTC

Lichingo-VTC is the vector tile cluster of a many-core vision processor,
hardened as one ASAP7 macro in two grades, 1.41 GHz (709 ps) and 1.50 GHz
(666 ps), which share one abstract. Release 1.4 sets a lane's SATURATE bit
also when its accumulator saturates, as a metal-only change of the 1.3
layouts, which hold spare-cell groups for such changes. It holds twelve copies of
one logic-only tile in two rows of six, with the cluster controller in a
strip between the rows and credit buffers at both ends of each row. A tile
takes two 64-bit streams on its west edge and drives two on its east edge.
A stream either passes straight through or lands in the tile's local store,
where four 16-bit lanes (16x16 multiply, 40-bit saturating accumulate,
rounded and saturated write-back) compute on one buffer while the stream
units fill and drain the other. A 100 MHz register ring configures it.

![The routed cluster: twelve hardened tiles, the strip and the end columns](doc/images/vtc_cluster_small.png)

## Release 1.4

Release 1.4 sets SATURATE bit k also when lane k's 40-bit accumulator
saturates, in a cycle in which the AC stage writes it (Specification,
"Release 1.4: accumulator saturation in SATURATE"). The bit records the
saturation and not the later write-back, so software that clears SATURATE
inside an accumulation chain should read it first (Interface, "SATURATE").
The change is made in metal on the routed 1.3 layouts of both grades, from
their spare cells: no cell is added, removed, moved or resized, the fill
stays, every base layer of each tile's GDS equals 1.3's, and the cluster
keeps its 1.3 layout on every layer with the new tiles inside. The RTL,
model and bench changes are a patch set of their own in `eco/metal/`,
applied by `eco/metal.mk` to a copy of the release 1.1 sources, so releases
1.0 to 1.3 rebuild as they were.

The routed tiles carry no net with the lane's overflow alone: synthesis
folds it into the select of the accumulator's input (out of reset, not CLR,
no overflow), which drives the lane's 40 input multiplexers. Each lane
register therefore takes that select with no gate in front, and a qualifier
register near the sequencer takes accumulate valid, a kind below 2 and
`rst_n`; their AND a cycle later sets the flag (run M1).
`flow/scripts/metal_saturate.tcl` finds these nets and the flags' logic by
what they compute, takes nine spare flops and 33 to 35 gates from the
nearest groups, rebuilds the four flags on spare flops as the 1.3 trial did,
ties off the original flags, and routes the changed nets with every other
wire held (`flow/metal.mk`).

![The release 1.4 tile at 1.50 GHz, the spare cells that the change used highlighted](doc/images/vtc_tile_1500_metal.png)

Figures of 1.4 come from run M2, one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit `1cbd34e`, run alone, which passed all four
configurations; its own checks stopped at a missing prerequisite of the
mask comparison, fixed in `e74f44f` and run again in the same checkout
(`runs/M2_release_1_4_record.rst`). Those of 1.3 come from run S2. The
release commit is `c0369a7`. Run M3, `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of it, run alone, passed all four configurations with
the release bars and nothing open, and its own checks passed
(`runs/M3_release_1_4.rst`).

| target | specification | 1.41 GHz, release 1.4 | 1.50 GHz, release 1.4 | 1.41 / 1.50 GHz, release 1.3 (S2) |
|---|---|---|---|---|
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +25.6 ps setup at SS, +5.2 ps hold at FF | +24.0 ps, +2.2 ps | +25.6 / +4.7 ps; +24.0 / +2.4 ps |
| cluster timing | | +88.8 ps, +8.8 ps, tiles by their views | +67.2 ps, +7.6 ps | +88.8 / +8.8; +67.2 / +7.6 ps |
| flat timing, both netlists and SPEF | | +22.0 ps setup at SS, +5.0 ps hold at FF; shift mode met | +20.0 ps, +2.2 ps; shift mode met | +22.0 / +5.5; +20.0 / +5.6 ps |
| new paths of the change (change script, extracted) | | flags' D +23.6 ps at SS, lane registers' D +43.3, qualifier's D +26.2, hold at FF +37.6 or more | flags' D +19.3, lane registers' D +43.6, qualifier's D +44.2, hold +13.6 or more | |
| AC path into `accumulator_q` after the tap | | +22.0 ps (before: +22.0) | +20.0 ps (before: +20.0) | |
| store read into the operand registers | every tile | +61.2 ps, +36.4 ps in all twelve tiles | +69.8 ps, +24.9 ps | +61.6 / +36.4; +69.9 / +25.0 ps |
| worst tile-to-tile hop | | +285.8 ps at SS, +90.6 ps hold at FF | +245.6 ps, +74.0 ps | +285.8 / +90.5; +245.7 / +73.7 ps |
| worst control-edge path | | +142.1 ps, top to `u_tile_r0_c5` | +135.5 ps, top to `u_tile_r0_c0` | +152.2; +135.4 ps |
| cells added, removed, moved, resized | 0 (metal-only) | 0, 0, 0, 0 at both levels | the same | |
| nets rerouted in the tile | at most 200 (our bound) | 125 | 118 | |
| spare cells used in the tile | | 9 flops, 35 gates, 3 tie cells (403 of 450 left) | 9 flops, 33 gates, 3 tie cells (405 left) | none |
| changed masks | metal and via layers only | M2 to M5, V1 to V4; every base layer equal to 1.3's | the same | |
| SLVT share | 28% of cells, no SLVT flop | tile 2.09%, cluster with its tiles 2.19% | tile 9.82%, cluster 9.24% | the same |
| skew | 60 ps tile, 120 ps cluster | 16.8 ps, 17.6 ps (sign-off) | 23.6 ps, 24.4 ps | 16.9 / 17.6; 23.2 / 24.4 ps |
| IR drop | 1% tile, 2% cluster | 0.25%, 1.64% | 0.35%, 1.80% | the same |
| TT power on the bench workload | | tile 8.44 mW, cluster 110.9 mW | tile 9.23 mW, cluster 120.9 mW | 8.44 / 110.8; 9.23 / 120.9 mW |
| placed cells, with the spare cells | about 310,000 | as in 1.3: tile 16,115, top 22,183, 215,563 in the macro | as in 1.3: tile 16,942, top 21,893, 225,197 | |
| equivalence | tile to a synthesis of the 1.4 RTL, both new registers paired | tile 6,738 points register by register and 386 against the 1.4 RTL; cluster 15,687 and 2,805 | the same counts | to the 1.1 RTL |
| scan chains | as in 1.3 | tile 4 x 799, cluster 8 x 4,794, 6,291, 169, equal to the 1.3 flush | the same | |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/99.1, 29/30 (mutant 23 counted), 19/20, 25 of 25 | tile 100/100, 30/30, 20/20, 13 of 13; cluster 99.5/98.6, 30/30, 19/20, 25 of 25 | |
| DRC | no violation | tile 49 of 49 windows in four draws; cluster 203 of 630 in three (M4) | tile 49 of 49 in five draws; cluster 170 of 630 in two | tiles 49 of 49; clusters 293 and 126 of 630 |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same | the same |

A run that the plan allowed for, a 1.50 GHz tile that misses after three
attempts, did not happen: both grades carry 1.4.

![The release 1.4 tile at 1.41 GHz, the spare cells that the change used highlighted](doc/images/vtc_tile_metal.png)

## Release 1.3

Release 1.3 is both grades laid out again with groups of spare cells, so
that the next release can change metal and via layers alone
(Specification, "Release 1.3: spare cells"). The function is release 1.1's,
and the outlines, pins, pin order, budgets and each grade's constraints are
those of releases 1.1 and 1.2. A group is 18 LVT cells at their smallest
drive (a scan flop, 15 logic gates and a tie-low and tie-high cell of its
own), added by `flow/scripts/spare_cells.tcl` after the tap cells and placed
FIXED on a grid: 25 groups in the tile (5 by 5 at a fifth of the core) and 19
in the cluster's own logic (two over each strip stage, three in each end
column and one on `ring_clk` in the ring chain). Only the release 1.3 flows
(`flow/spare.mk`) run the step, so releases 1.0, 1.1 and 1.2 rebuild byte
for byte. The 1.50 GHz spare tile was laid out and routed first (run S1), with
no global-route overflow and no router violation on the first attempt.

![The release 1.3 tile at 1.50 GHz, spare groups in green](doc/images/vtc_tile_1500_spare.png)

![The release 1.3 cluster at 1.50 GHz, spare groups in green](doc/images/vtc_cluster_1500_spare.png)

Figures of 1.3 come from run S2, one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit `50f2803`, run alone, which passed all four
configurations (`runs/S2_release_1_3_record.rst`), and those of 1.2 from run
G2. The release commit is `9af0375`. Run R4, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it, run alone, passed all
four configurations with the release bars and nothing open
(`runs/R4_release_1_3.rst`).

| target | specification | 1.41 GHz, release 1.3 | 1.50 GHz, release 1.3 | 1.50 GHz, release 1.2 (G2) |
|---|---|---|---|---|
| tile timing | 709 or 666 ps at SS with OCV 5% and 21 ps setup uncertainty, hold at FF | +25.6 ps setup at SS, +4.7 ps hold at FF | +24.0 ps, +2.4 ps | +25.2 ps setup, +4.2 ps hold |
| cluster timing | | +88.8 ps, +8.8 ps, tiles by their views | +67.2 ps, +7.6 ps | +64.5 ps, +8.4 ps |
| flat timing, both netlists and SPEF | | +22.0 ps setup at SS, +5.5 ps hold at FF; shift mode met | +20.0 ps, +5.6 ps; shift mode met | +21.6 ps, +4.1 ps |
| store read into the operand registers | every tile | +61.6 ps, +36.4 ps in all twelve tiles | +69.9 ps, +25.0 ps in all twelve tiles | +52.9 ps, +23.1 ps |
| worst tile-to-tile hop | | +285.8 ps at SS (`r1` channel 0, `c2` to `c3`), +90.5 ps hold at FF | +245.7 ps (`r1` channel 0, `c0` to `c1`), +73.7 ps | +239.8 ps, +80.7 ps |
| worst control-edge path | | +152.2 ps, top to `u_tile_r0_c5` | +135.4 ps, top to `u_tile_r0_c0` | +123.1 ps |
| SLVT share | 28% of cells, no SLVT flop | tile 2.09%, cluster with its tiles 2.19%; no SLVT flop | tile 9.82%, cluster with its tiles 9.24%; no SLVT flop | tile 8.74%, cluster with tiles 8.17% |
| skew | 60 ps tile, 120 ps cluster | 16.9 ps, 17.6 ps | 23.2 ps, 24.4 ps | 25.1 ps, 17.9 ps |
| IR drop | 1% tile, 2% cluster | 0.25%, 1.64% | 0.35%, 1.80% | 0.27%, 1.77% |
| TT power on the bench workload | | tile 8.44 mW, cluster 110.8 mW | tile 9.23 mW, cluster 120.9 mW | 9.10 mW, 119.3 mW |
| tile utilization | | 72.6% (1.1: 71.4%) | 74.1% | 72.8% (1.1: 71.4%) |
| cluster end columns and strip | | west 44.7%, east 43.6%, strip 17.2% | west 44.3%, east 44.2%, strip 17.1% | west 44.8%, east 43.5%, strip 16.8% (1.1: 44.0%, 43.6%, 16.7%) |
| placed cells, with (without) the spare cells | about 310,000 | tile 16,115 (15,665), top 22,183 (21,841); 215,563 (209,821) in the macro | tile 16,942 (16,492), top 21,893 (21,551); 225,197 (219,455) in the macro | tile 16,496, top 21,458; 219,410 in the macro |
| spare cells | | tile 450 (25 groups), top 342 (19 groups), 5,742 in the macro | the same | none |
| equivalence to the release 1.1 RTL | | tile 386 of 386, cluster 2,805 (15,687 register by register) | the same counts | tile 386 of 386, cluster 2,805 and 15,687 |
| scan chains | every chain flushes | tile 4 x 799, cluster 8 x 4,794, 6,291, 169 | the same | tile 792 to 793, cluster 4,752 to 4,758, 6,273, 168 |
| DRC | no violation | tile 49 of 49 windows in seven draws, cluster 293 of 630 in eight (S4) | tile 49 of 49 in seven draws (S4), cluster 126 of 630 (sign-off's own draw, S2) | tile 49 of 49, cluster 126 of 630 |
| abstract | equal to 1.0's | tile and cluster LEF equal to 1.0's (`make handoff`) | the same | equal to 1.1's |

A trial metal-only change on a copy of the 1.50 GHz spare tile (run S3)
rebuilt the four SATURATE flags and their set and clear logic from 26 spare
cells in four groups, with no cell added, moved or resized. It passed
sign-off's `frozen` check with `base_layers`, was proved equivalent to the
release 1.1 RTL and met 666 ps (+19.4 ps setup at SS, +2.2 ps hold at FF). Its
read term could not be built from spare cells: with the xp33 gates and the
detour to a group, read data missed setup by 32 to 76 ps, so the trial moved
the original read gates' flag pins instead. The record names the mix that
would serve (NAND2 and NOR2 at x1, four NAND2 and a second NAND3 and NOR3).

## Release 1.2

Release 1.2 is a 1.50 GHz grade of release 1.1: the same function,
SATURATE included, laid out again at 666 ps at both levels with the same
outlines, pins and pin order, so that a chip can take either grade with the
same abstract (Specification, "Release 1.2: the 1.50 GHz grade"). The grade
has its own constraints (`constraints/vtc_tile_1500.sdc`,
`constraints/vtc_cluster_1500.sdc`) and make rules (`flow/grade.mk`), and
both levels are built from release 1.1's sources with the 1.0 flow scripts.
The 1.0 and 1.1 constraints are unchanged. The time came from the flow's
threshold swaps and sizing, without an RTL change: the tile has 8.7% SLVT
cells (2.2% in 1.1), and every flop of both levels is LVT.

![The release 1.2 tile](doc/images/vtc_tile_1500.png)

![The release 1.2 cluster](doc/images/vtc_cluster_1500.png)

The release commit is `cbd13ff`. Run R3, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it, run alone, passed at
both levels with the release bars and nothing open
(`runs/R3_release_1_2.rst`). Figures of 1.2 come from run G2, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
`0302bed` (`runs/G2_release_1_2_record.rst`), and R3 repeated them. Those
of 1.1 come from run E1, unless the row says otherwise.

| target | specification | 1.41 GHz (release 1.1) | 1.50 GHz (release 1.2) |
|---|---|---|---|
| clock | 709 ps, and 666 ps for the grade, at SS with OCV 5% and 21 ps setup uncertainty | tile +27.6 ps setup at SS, +4.6 ps hold at FF (E1) | tile +25.2 ps, +4.2 ps (G2) |
| | | cluster +49.6 ps, +9.1 ps, tiles by their views (E1) | cluster +64.5 ps, +8.4 ps (G2) |
| | | flat +23.3 ps setup at SS, +5.1 ps hold at FF (E1) | flat +21.6 ps setup at SS, +4.1 ps hold at FF; shift mode met at SS and FF (G2) |
| control edge (R5-1) | strip 308, wire 28, tile 309 ps at 666 | tile control delays 330 ps | tile control delays 336 ps; worst flat control path +123.1 ps at SS, `u_tile_r0_c2/u_regs.cfg_rvalid` to the strip's return gate (+50.1 ps at 1.41 GHz), worst hold +41.3 ps at FF (G2) |
| hop | 645 ps at 666, 92 ps for channel and skew | sender 288, receiver 308 ps | sender 248, receiver 305 ps; worst tile-to-tile hop +239.8 ps at SS (`r1` channel 1, `c2` to `c3`), +80.7 ps hold at FF (G2) |
| store read in one cycle | every tile | +56.4 ps setup at SS, +24.8 ps hold at FF in all twelve tiles (E1) | +52.9 ps, +23.1 ps in all twelve tiles (G2) |
| SLVT share | 28% of cells | tile 2.2% | tile 8.74%, cluster with its tiles 8.17% of 219,410 cells; no SLVT flop at either level (G2, own check) |
| tile skew | 60 ps | 19.1 ps (sign-off) | 25.1 ps (sign-off) |
| cluster skew | 120 ps | 22.6 ps (sign-off) | 17.9 ps (sign-off) |
| IR drop | 1% tile, 2% cluster | tile 0.32%, cluster 1.63% | tile 0.27%, cluster 1.77% |
| TT power on the bench workload | | tile 8.36 mW, cluster 109.8 mW | tile 9.10 mW, cluster 119.3 mW; workload 23,951 ns, bench clock 0.666 ns |
| lane and link throughput | 88.8 and 100 | 94.1 / 100 | 94.1 / 100 (cycle counts unchanged) |
| outlines | tile at most 3,760 um2, cluster at most 60,100 um2 | 3,756 um2 (71.4% utilized), 60,062 um2 | the same outlines, pins and pin order (frozen against 1.0); tile 72.8% utilized |
| cells placed | about 310,000 | 171,263 (sign-off's count over both levels) | 171,656; tile 16,496 and top 21,458 placed |
| equivalence | against the release 1.1 RTL | ECO netlist 386 of 386 points | tile 386 of 386, cluster 2,805 (15,687 register by register) |
| scan | every chain flushes | tile 791 to 796, cluster 4,746 to 4,776, 6,273, 168 | tile 792, 793, 793, 793; cluster 4,752 to 4,758, 6,273, 168 (G2) |
| DRC | no violation | tile 47 of 49 windows, cluster 126 of 630 | tile 49 of 49 windows in eight draws, cluster 126 of 630 (G1) |
| coverage, mutants, faults | 90%; 85% of 30, 70% of 20; each caught | tile 100/100, 30/30, 20/20, 10 of 10; cluster 99.5/98.2, 30/30, 19/20, 25 of 25 | tile 100/100, 30/30, 20/20, 10 of 10; cluster 99.5/97.7, 30/30 (mutant 23 set aside, see Status), 19/20, 25 of 25 |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | release 1.1's in `build/handoff/eco` (`make handoff`) | the grade's in `build/handoff/1500`, read back, chip SDC at 666 ps, views within 0.94 ps of flat timing, LEF abstracts of both levels equal to 1.1's (`make handoff` on G1's layouts, whose DEFs equal G2's) |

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

- Release 1.4 is signed off at both grades and both levels with the
  release bars (run M3, commit `c0369a7`), recorded in run M2 from a clean
  checkout of `1cbd34e`. Each configuration (`vtc_tile-metal`,
  `vtc_cluster-metal`, `vtc_tile-1500-metal`, `vtc_cluster-1500-metal`)
  holds base layers, ports, pins, pin order and outline to the level's 1.3
  layout, and the clusters every wire and via layer too, with no cell
  added, removed, moved or resized. The own checks pass on all four
  layouts, the chains flush at their 1.3 lengths, both changed tiles are
  proved equal to a synthesis of the 1.4 RTL register by register and to
  the 1.4 RTL, and every base layer of each tile's GDS equals 1.3's.
- The change meets timing at both grades, so no fallback to 1.41 GHz alone
  was needed. It took three fixes, each recorded in run M1: the flags pick
  their groups before the qualifier (a first 1.50 GHz layout missed by
  3.8 ps), delay cells that lead to a scan input stay on the original flag
  (a first 1.41 GHz layout cut chain 3), and nets with over 60 um of wire
  from an xp33 driver go through their group's BUFx2 (slew at 1.41 GHz).
  The AC path keeps its slack at the tap, since the lane register takes
  the sum select's strong net.
- Every DRC window of both changed tiles was checked, 49 of 49 each, with
  no violation (run M4).
- After release 1.4, the rebuilt 1.0 and 1.1 DEFs keep the MD5s of run R2,
  the 1.2 DEFs those of run G2 (run M1, a checkout of `ff6b5fb`) and the 1.3
  DEFs those of run S2 (run M2).
- Release 1.3 is signed off at both grades and both levels with the
  release bars (run R4, commit `9af0375`), recorded in run S2 from a clean
  checkout of `50f2803`. Each configuration
  (`vtc_tile-spare`, `vtc_cluster-spare`, `vtc_tile-1500-spare`,
  `vtc_cluster-1500-spare`) holds ports, pins, pin order and outline to the
  1.0 layout, and the 1.50 GHz pair has the goal of 0.666 ns. The own
  checks pass on all four layouts, with the scan chains flushed at their new
  lengths (the ring chain at 169), and the four netlists are proved
  equivalent to the release 1.1 RTL with `scan_en` at 0.
- The 1.50 GHz spare tile was routed first, with no global-route overflow
  (routed again from its global-route database by `make
  spare-tile-overflow`) and no router violation, on the first attempt (run
  S1). None of the levers named for it was needed.
- The spare groups are checked on every placed and routed layout by
  `scripts/check_spares.py`: each group complete, tied and FIXED on its grid
  point, each spare flop a sink of its clock's free-running tree in a chain
  of that clock, and both distance rules (worst 12.10 um of 12.5 in the
  tile, 35.96 um of 40 in the cluster). It fails on a layout with a group
  removed and on one with a spare flop off its chain.
- After release 1.3, the rebuilt 1.0 DEFs and the 1.1 ECO DEF keep the MD5s
  of run R2 and the 1.2 DEFs those of run G2 (run S2).
- Every DRC window of both spare tiles was checked, 49 of 49 each, with no
  violation (run S4).
- Release 1.2, the 1.50 GHz grade, is signed off at both levels with the
  release bars (run R3, commit `cbd13ff`; `vtc_tile-1500`,
  `vtc_cluster-1500`) with the locked limits, a goal of
  0.666 ns on the functional period and a frozen table that holds ports,
  pins, pin order and outline to the 1.0 layout (run G2). The own checks
  pass on its layouts, and both netlists are proved equivalent to the
  release 1.1 RTL. After the grade, `make signoff-1.1` from a clean
  checkout passed again, and the rebuilt DEFs equal those of run R2 (MD5
  `6d2a3c32` 1.0 tile, `f31dfacc` ECO tile, `da95be5f` cluster; run G3).
- The grade's tile constraints count the strip wire of the control edge
  once (R5-1). On release 1.1's tile the control input `rst_n` missed that
  budget by 24 ps at 666 ps; the grade's tile meets it, and flat timing
  shows +123.1 ps on the worst control path.
- Release 1.1 is signed off at both levels with the release bars (run R2,
  commit `fa1352a`), recorded in run E1, with a frozen table against its
  1.0 database and targets for the change.
- Cluster mutant 23 (the buffer compare of `hit_b` stuck at 1 in the RD
  stage) cannot be observed: a write-back in RD was issued in the cycle
  before, which is never a start or a swap, so it is always for the compute
  buffer and the compare is already true. `make proof-sequencer` proves
  this without a depth limit on the 1.0 and 1.1 sequencer, and fails on a
  copy whose swap does not wait for issue to end. Sign-off sets the mutant
  aside when its own analysis ends within its time limit and counts it as a
  survivor otherwise, so the count is 30 or 29 of 30 from run to run. Of
  16 stored cluster mutation runs read on this machine, 10 set it aside and
  6 counted it (two 1.0 runs and four CI runs; E1's folder was not kept),
  so it was not only E1, as this file said before. Release 1.0's record,
  which said the workload catches it, described the compare stuck at 1 in
  all four stages, which the workload does catch (lanes 79.98% busy).
- The chip SDC files state their grade's clk period and bound the ring
  crossings and the resets of the macro by pin. The read-back with the
  hand-off netlist meets them and fails without them (`doc/integration.rst`).
- Every DRC window of the grade's tile was checked (49 of 49 in eight
  draws, run G1).

Open:

- The spare groups' xp33 gates are too weak for a read term at 666 ps (run
  S3), so release 1.4, like the trial, moves the original read gates' flag
  pins to the new flags. The mix for the next base-layer release (NAND2 and
  NOR2 at x1, one more NAND2, NAND3 and NOR3 a group) is in the
  specification and is not laid out.
- The DRC deck samples windows. Every window of each tile was checked at
  every release from 1.2 on (runs G1, S4, M4), but the clusters only in
  part: 1.0 to 1.2 by sign-off's own draw of 126 of 630 windows, the
  1.41 GHz 1.3 cluster 293 of 630 in eight draws (S4), the 1.50 GHz 1.3
  cluster 126, and the 1.4 clusters 203 (1.41 GHz, three draws) and 170
  (1.50 GHz, two draws) of 630 (run M4). The windows that no
  draw reached, mostly over the tiles' interiors, were not checked at the
  cluster level. Release 1.1's tile had 47 of its 49 windows (run E1).
- The cell count is below the requirements' figure of about 310,000 placed
  cells: 225,197 in the 1.50 GHz macro and 215,563 at 1.41 GHz with the
  spare cells (run S2; release 1.4 adds none). Nothing was padded.
- Cluster mutant 98 survives (a tile's run flag that loses its reset; run
  C4).
- The placed tile does not keep the specification's four lane slices (run
  T6).
- ASAP7 has no LVS deck (metal and vias traced to the cells' pins).
- The chip SDC read-back runs at SS with the netlist only, and the
  crossing pins it names belong to one layout, so each grade's chip SDC
  fits only that grade's netlist.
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
routed netlists to the RTL, the sequencer proof, the flat timing of 1.0 and
1.1 in both modes and the hand-off views of 1.1 and of 1.4 at 1.50 GHz,
each own check also on a bad input. Beside those, at four threads, it runs
the chain of release 1.4 at 1.50 GHz: the 1.4 sources and faults, the tile's
function with mutants at 666 ps and the cluster's, the 1.3 spare flows
through routing with the tile's global-route overflow and their early
checks, the metal-only change on the tile and the cluster's GDS, their
frozen and routed sign-off checks, equivalence of both (the tile register by
register), the own checks, the chain lengths against 1.3, the floorplan
rules, the used and free spare cells and the changed masks, with the
self-tests of the new checks. The 1.41 GHz grade and releases 1.2 and 1.3
as signed off are left to their make targets. It ends with a line of
passed and failed steps: 63 steps passed and none failed in 34 minutes on
15 cores, in a clean clone of the release commit `c0369a7` with an empty
HOME, with a peak build folder of 9.5 GiB (sampled every 30 seconds). The
extra cluster DRC draws of run M4 ran beside it at the lowest priority.
Release 1.3's CI took 36 minutes for 56 steps.
Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models (installs the model checker if missing) |
| `make tile-final`, `make cluster-final` | the layouts, to GDS |
| `make signoff` | release 1.4, the metal-only change of both grades: rebuilds both 1.0 levels, the four 1.3 layouts and the change, the full sign-off of the four 1.4 configurations and the own checks of both grades (`SIGNOFF_ARGS="--release"` for the release bars, 70 minutes for `--record` in run M2) |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of releases 1.3, 1.2, 1.1 and 1.0 |
| `make metal-tile-VARIANT`, `make metal-cluster-VARIANT`, `make metal-checks-VARIANT` | a release 1.4 tile (`metal` at 1.41 GHz, `1500_metal` at 1.50 GHz) with its views, the cluster's GDS, and the own checks, chain lengths against 1.3, used and free spare cells, equivalence and changed masks |
| `make spare-tile-VARIANT`, `make spare-cluster-VARIANT`, `make spare-checks-VARIANT` | a release 1.3 layout (`spare` at 1.41 GHz, `1500_spare` at 1.50 GHz) with its views, and its own checks, floorplan rules, spare-group check and equivalence |
| `make spare-tile-overflow` | the 1.50 GHz spare tile's global route again from its database, failing on any overflow |
| `make spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen` | the trial metal-only change on a copy of the 1.50 GHz spare tile (run S3) |
| `make grade-tile`, `make grade-cluster`, `make grade-checks` | the grade's layouts with their views, and its own checks, floorplan rules and equivalence |
| `make proof-sequencer` | the unbounded proof that a write-back in the RD stage is for the compute buffer, on the 1.0 and 1.1 RTL |
| `make eco-tile`, `make eco-cluster`, `make eco-checks` | the patched sources, the ECO on the routed tile with its views, the 1.1 cluster's GDS; the own checks of 1.1 |
| `make checks`, `make check-ports-cluster` | scan flush, reset from X, SLVT share and skew; the cluster's stream inputs into port registers |
| `make flat-timing` | flat timing of both levels at SS and FF, functional and shift modes |
| `make handoff` | the hand-off views of release 1.4 at both grades in `build/handoff/metal/` and `build/handoff/1500_metal/`, read back, with a manifest each, and their abstracts compared with release 1.0's (`HANDOFF_RELEASE=spare`, `1500_spare`, `eco`, `1500` or `base` for the views of 1.3, 1.2, 1.1 or 1.0 alone) |
| `make tile-image`, `make cluster-image`, `make tile-units-image` | the layout pictures in `doc/images/` |
| `make cluster-utilization` | cell utilization of the end columns and the strip |

The project needs the `signoff` command (the sign-off tool), the
OpenROAD-flow-scripts flow in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3, and SymbiYosys with Yosys for the sequencer proof. The programs that synthesize, lay out,
simulate and check equivalence, with their versions and settings, are
described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbenches and the cases that the reference model writes |
| `eco/` | release 1.1: patches to the RTL, model and benches, faults of the change, make rules; `eco/metal/` and `metal.mk` the same for release 1.4 |
| `designs/` | the tile's design file, and the 1.1, 1.2 and 1.4 design files of both levels |
| `tests/faults/`, `tests/netlists/` | faults planted by sign-off's `faults` check; a small netlist for the port check's self-test |
| `model/` | Python reference model and case generators |
| `formal/` | Murphi models of the link protocol and the tile pipeline, and the sequencer's property with its proof job |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan, pin plan, grid, scan and clock scripts; `grade.mk` for the 1.50 GHz grade, `spare.mk` and `spare_cells.tcl` for release 1.3, `spare_trial.mk` for its trial change, `metal.mk` and `metal_saturate.tcl` for release 1.4 |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific make includes, scripts, notes and log excerpts |

## Release notes

Release 1.3 lays out both grades again with spare-cell groups (450 cells in
each tile, 342 in the cluster's own logic), with the function, abstract,
budgets and constraints of releases 1.1 and 1.2. For a chip, the LEF
abstracts equal release 1.0's and the chip SDC files are made as in 1.2;
the GDS, netlists, SPEF and Liberty views are new, and each scan chain is
longer by the spare flops in it (`doc/integration.rst`, "Spare cells").

Release 1.2 is a 1.50 GHz grade of release 1.1 with the same function and
abstract, laid out again at both levels with its own constraints and
sign-off configurations. A chip takes the views of one grade from that
grade's hand-off folder; the LEF abstracts of both grades are equal
(`doc/integration.rst`, "Grades"). The chip SDC files of both grades now
carry the macro's crossing and reset bounds by pin and state their clk
period.

Release 1.1 adds SATURATE to the tile, made as an ECO on the routed 1.0
layouts, with its own sign-off configurations at both levels, the hand-off
views of 1.1 and the chip SDC read-back. For a chip that integrated 1.0,
only the tiles' layouts, netlists and timing views changed; the macro's
outline, pins, abstract and budgets did not (`doc/integration.rst`).

Release 1.0 holds the tile and the cluster, signed off at both levels at
1.41 GHz, with the cluster's stream inputs registered at the pins and
9-entry input buffers, the hand-off views, the integration notes, the
specification, the interface and the run records.
