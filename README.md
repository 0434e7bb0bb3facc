# Iwakiite-VDSP

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex samples, 48 complex multiply-accumulates a cycle, at 1,105.92 MHz in
ASAP7 (the standard grade), and at 1,228.8 MHz in a fast grade built from
the same RTL into the same outlines. It is built as 16 copies of one hardened tile, `vdsp_tile`, with three
complex MACs each, placed in the top level `vdsp_cluster`, which also holds
eight 256x64 SRAMs, a 128-bit AXI4-Stream input and output, and the
descriptor sequencer.

![Routed and recovered top level: 16 tiles around two spines, SRAM row in the south band](runs/pictures/cluster_eco_final.png)

## Release 1.0.1

Release 1.0.1 is commit `666c01a`, on the RTL frozen at `7dd673c`. It
corrects release 1.0's timing of the SRAMs and puts each level's leakage
into its hand-off Liberty; the tile is unchanged. `make signoff` from a
clean build at the release commit (run 34, 77 minutes) rebuilt both levels
and both recoveries, gave SIGNOFF PASS for `vdsp_tile` and `vdsp_cluster`,
and SIGNOFF PASS at the release bars (`--release`, nothing open) for
`vdsp_tile_eco` and `vdsp_cluster_eco`. Every own check passed, the flat
timing of both pairs included, and the hand-off set was built with its
manifest, each Liberty view agreeing with the leakage report. No item is
pending. A first release run at `dad38f0` (run 27) passed every sign-off
run but failed the own flat timing check by 0.6 ps (a tile's port registers
30.6 ps from the top's mean at FF); the top's tile clock rule was mended
(record r14).

Changed since release 1.0 (commit `76e96b3`):

- Both modes of the top derate the SRAM macro's setup and hold checks by
  10% beside its delays, so they are timed at 55 ps, as the specification
  and design review DR-8 state (DR-22). The top was rebuilt through every
  stage with the derated checks, and its hold repair reads them. On release
  1.0's layout the worst hold into an SRAM at FF fell from +15.7 to
  +10.7 ps with the derate (run 23); the rebuilt top holds +15.9 ps there.
- The top's leakage recovery is timed on OpenROAD's extraction of the
  frozen top. On the router's own extraction it had read a spine path
  25.6 ps better than sign-off's and missed setup by 0.1 ps in sign-off
  (run 25); the flat timing check reads the same extraction for the top.
- The hand-off Liberty of both levels carries the level's leakage at SS,
  TT and FF from the leakage report with no switching, the top's with its
  sixteen tiles and eight SRAMs; `make handoff` checks each view against
  the report.
- The SRAM paths' worst slacks into and out of the SRAMs at SS and FF are
  reported on sign-off's extraction (`make sram-paths`).
- The top's finish stage puts its extra clock buffer only on a tile over
  20 ps ahead of the top's mean (12 before), and moves a tile over 12 ps
  late to an earlier tap.
- Design review rows DR-20 to DR-24 (the review of the fast grade) are in
  the review table.

The rebuilt top's clock tree came out longer than release 1.0's: the
clock-tree path of `clk` is 452 to 658 ps at SS (397 to 568 before), with
769 tree buffers against 547. Sign-off's clock checks pass. The record of the whole work is
in `runs/` (record r14 for this release).

## Fast grade (release 1.1, in progress)

`make GRADE=fast` builds the fast grade, 1,228.8 MHz (813.8 ps), from the
frozen RTL into the standard grade's tile and cluster outlines and pins
(Iwakiite-VDSP specification, Speed grades), into `build/*_fast`. Its
functional constraints and design descriptions are written by
`flow/common/grades.py` from the standard grade's; `rst_n` into the tile
has its own 25% / 75% split (design review DR-20), the fast tile's hold
repair keeps 8 ps (DR-21) and its recovery 15 ps of setup. Synthesis maps
for the shorter period, so no SLVT was needed at either level (record
r15). Its state at this commit:

| item | fast grade | run |
|---|---|---|
| tile, setup at SS / hold at FF, frozen | +26.8 / +5.0 ps, whole sign-off PASS, recorded | 31 |
| tile, recovered | +18.4 / +4.7 ps, whole sign-off PASS, recorded; 88.3% RVT (66.5% before) | 32 |
| top, frozen | +44.3 / +5.7 ps, whole sign-off PASS, recorded | 35 |
| top, recovered | +20.5 / +5.7 ps, whole sign-off PASS, recorded; 96.1% RVT (79.6% before) | 36 |
| flat timing of the fast pair | frozen +22.9 ps at SS, +5.8 ps at FF; recovered +9.9 / +5.8 ps; tiles' port registers within 20.5 ps | 30, own check |
| own checks | floorplan and scan targets (tile 58.9% in the shared outline), scan shift of every chain, four-state reset on the netlists, Vt mix (no SLVT) | 30 |
| leakage at hot idle, recovered | tile 0.0584 mW, cluster with tiles and SRAMs 2.025 mW (standard 0.0557 and 1.982) | leakage report |
| Gram matrix | 319 cycles, 259.6 ns (288.4 ns standard) | bench run `workload`, 31 |

The standard grade's scripts changed with the fast grade, and its tile,
top and both recoveries rebuilt at commit `84e7a48` byte for byte as in
release 1.0.1 (run 37), so its results did not move.

Both fast recoveries also passed at the release bars (`--release`,
nothing open; run 38). Not done yet, and so not released: `make signoff`
from a clean build at a release commit with both grades (all eight
sign-off runs and every own check of both) and the fast grade's hand-off
set from such a build; `build/handoff_fast` has so far been built only on
the build of the recorded runs.

## Targets and results

Figures are of the recovered design unless the row says otherwise, from the
runs named in `runs/runs.rst`. Slack is in mode `func` with 5% derate and
27 ps setup uncertainty, on extracted parasitics. The SRAMs have a typical
view only, so figures that rest on them (the top's hold into the SRAMs, its
power, drop and leakage) are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 904.2 ps, met | tile +12.8 ps, top +20.7 ps | 34 |
| hold at SS and FF | met | tile +31.7 / +8.5 ps, top +33.5 / +6.4 ps | 34 |
| SRAM checks | 50 ps derated by 10% | timed at 55 ps; worst hold into an SRAM +15.9 ps at FF | 34, `make sram-paths` |
| flat timing across the levels | met, tiles' port registers within 30 ps of the top's mean | setup +4.9 ps at SS, hold +6.3 ps at FF, within 25.5 ps | 34 (own check) |
| complex MACs a cycle | 32 at two CMACs a tile; one to three accepted, throughput in proportion | 48 (16 tiles x 3 CMACs) | 9 |
| Gram matrix, 16 users, 64 antennas | at most 373 cycles (560 at 32 MACs, in proportion at 48) | 319 cycles | bench run `workload`, 34 |
| matched filter, K = 42, P = 2 | at most 7KP + 80 = 668 cycles (the specification's rate) | 664 cycles | bench run `mf_rate`, 34 |
| tile starting utilization | 58% | 58.0% | 9, own floorplan check |
| tile outline | at most 6,061 um2 | 6,059 um2 (77.4 x 78.3 um, aspect 1.012) | 34 |
| plain channels between tiles | at most 12 um | 8.1 um | own floorplan check, 34 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.24%, top 1.36% (SRAMs at 5 mW) | 34 |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | own Vt check, 34 |
| RVT share after leakage recovery | at least 30% | tile 90.6% (68.6% before), top 95.7% (88.7% before) | own Vt check, 34 |
| leakage at hot idle (SS, 100 C) | recovered | tile 0.0829 to 0.0557 mW; top with tiles and SRAMs 2.429 to 1.982 mW | 34, leakage report |
| leakage at TT, no switching | recovered | tile 0.0078 to 0.0049 mW; top 1.162 to 1.114 mW | 34, leakage report |
| power over the workload at TT | reported | tile 6.27 mW, top 175.04 mW (SRAMs at 5 mW) | 34 |
| scan | full scan, 100 MHz shift | 2 chains a tile of 2,120 flops, 16 at the top of 4,622 to 4,623, each shifted in simulation | own scan check, 34 |
| coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | lines 100% at both levels, branches 100% (tile) and 99.1% (top); mutants 100% of all and 95% in control at both, at the release bars | 34 |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 18,952 a tile and 14,802 of the top after synthesis | 9, 13 |

The requirements' throughput figure is the Gram matrix's. The matched
filter's rate is set by the broadcast of two SRAM words a cycle, not by the
CMACs (design review DR-17). Sign-off times the top with the tile's views
as the router writes them, without leakage, so sign-off's leakage figure
for the top leaves the tiles out; the leakage report and the hand-off
Liberty count each tile from the tile's own report, and the SRAMs at their
typical view at every corner (1.031 mW of the top's 1.982 mW at hot idle).

## Hand-off

`make handoff` builds the hand-off set of both recovered levels into
`build/handoff/`, with `manifest.tsv` giving each file's size, SHA-256, the
commit and the sign-off run that judged its layout:

| view | tile | top |
|---|---|---|
| GDS | `vdsp_tile.gds` | `vdsp_cluster.gds` (tiles merged, SRAMs as empty cells) |
| LEF | `vdsp_tile.lef` | `vdsp_cluster.lef` |
| Liberty | SS, TT, FF | SS, TT, FF |
| netlist | `vdsp_tile.v` | `vdsp_cluster.v` |
| SPEF | SS, TT, FF | SS, TT, FF (one extraction: the kit has one set of rules) |
| SDC | `func`, `shift` | `func`, `shift` |

Each Liberty view carries its level's leakage at its own corner (SS at
100 C, TT, FF at 0 C) from the leakage report with no switching, the top's
with its sixteen tiles and eight SRAMs, and `make handoff` checks every
view against the report. The LEF and Liberty of both levels are also
committed in `views/` (generated by `make views-update`), and the recovered
levels' sign-off compares them with the rebuilt ones.
`runs/reports/handoff_manifest.tsv` is run 34's manifest. Against release
1.0's (run 22), the tile's GDS, LEF, netlist, SPEF and SDC files have the
same checksums, and its Liberty views differ only by the leakage lines; every
file of the top changed with its rebuild.

`make GRADE=fast handoff` builds the same set for the fast grade into
`build/handoff_fast/`; its committed views are in `views/vdsp_tile_fast/` and
`views/vdsp_cluster_fast/`.

The Iwakiite-VDSP integration notes in `doc/` say how to place, supply,
clock and connect one cluster.

## Open items

- The sequencer's surviving control mutant (`first_slot` held at 0 after a
  descriptor's first cycle) is argued equivalent, not proved. Its extra
  products fall into accumulators that are cleared before any keep. A proof
  from reset on the flat cluster with the equivalence tool ended undecided
  in both directions after about 29 minutes each (run 20, and Tools of the
  flow, Mutant proofs).
- Release 1.1 (the fast grade) is not made: see Fast grade above.
- Flat setup across the recovered pair is +4.9 ps at SS (+9.9 ps in the
  fast grade). The worst path lies inside a tile, whose own sign-off reads
  it some 8 ps better.
- The SRAMs have a typical view only: timing into and out of them (hold at
  FF +15.9 ps against the derated 55 ps), the top's power, its drop and the
  SRAMs' leakage at hot idle are estimates. The top's GDS holds the SRAMs as
  empty cells.
- The sign-off runs of the top read the tile's timing views as the router
  writes them, without leakage, so sign-off's leakage figure for the top
  (1.04 mW at TT) counts its own cells and SRAMs only. The hand-off views
  and the leakage report count the tiles.
- The router's extraction reads the top's long spine nets lighter than
  sign-off's (a merge path 25.6 ps apart); the top's recovery and the flat
  timing check therefore read OpenROAD's extraction, and the flow's other
  stages still the router's. The tile's short nets read within a few
  picoseconds on both and were left on the router's.
- The rebuilt top's clock tree is longer than release 1.0's (clock-tree
  path 452 to 658 ps at SS against 397 to 568, 769 tree buffers against
  547); sign-off's clock checks pass, and it was not investigated further.
- The top's recovery saves little at the top itself (own cells 88.7% RVT
  before it); at hot idle its leakage lies in the SRAMs (1.031 mW, typical
  view) and the tiles (0.891 mW after their recovery).
- The bench's matched-filter rate run has 4 cycles to spare (664 against
  668).
- The DRC deck samples windows of the die (36 of 64 in the tile, 303 of
  1,512 at the top); a marker in an unsampled window would not be seen.
- The broadcast timing and Gram keep-count checks are RTL assertions. The
  mutant simulations run without assertions, so those checks do not count
  toward the mutant score.
- The locked planned sizes (52,000 cells a tile, 32,000 of the top) are
  twice the requirements' estimates; nothing fails under them.
- The kit has one set of extraction rules, so each level's SPEF is one
  extraction at every corner.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking cluster testbench, tile testbench, simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model in Python and its tests |
| `tests/` | case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode; the fast grade's functional SDC written from the standard one |
| `flow/` | floorplan, placement, scan, clock, routing, GDS, leakage-recovery, hand-off and leakage-report scripts |
| `views/` | committed LEF and Liberty of the recovered levels of both grades (generated) |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing, Vt mix |
| `signoff/`, `designs/` | sign-off configurations (a part for each grade and one both grades share, for each level), locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | run table, run records, pictures and report excerpts |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst`) and the
sign-off command `signoff`, which judges every level. The test command is

    make ci

which runs the model's tests and checks that the fast grade's generated
constraints are up to date, the testbench with coverage and mutants on the
RTL (the tile's bench beside the cluster's), the tile's flow through
placement and scan stitching with its checks, the equivalence proof of that
netlist (guided by synthesis's inner stages), the self-tests of the
floorplan check and the views' leakage writer, and the early sign-off of
both levels of both grades, for which each grade's tile is routed to its
hand-off views. It took 11 min 9 s in a clean clone at commit `d449cd5`
beside a whole sign-off run (8 min 39 s at `fbd1e78` on an otherwise idle
machine, before the fast grade's early sign-off joined); the cluster's
mutants are its longest part.

`make vdsp_tile-final` and `make vdsp_cluster-final` build a level to GDS
and views, `make vdsp_tile-eco` and `make vdsp_cluster-eco` run the leakage
recovery on a frozen layout, `make handoff` builds the hand-off set and
`make leakage-report` the leakage of each level before and after its
recovery, and `make sram-paths` the SRAM paths on sign-off's extraction.
`make signoff` does all of it from a clean build for both grades, with
every sign-off run and the project's own checks (outside CI); `make
signoff-grade GRADE=standard` does one grade. Every target takes
`GRADE=fast` for the fast grade. `make path-classes` groups a stage's worst
setup endpoints by class. `make
vdsp_tile-feeds` and `make vdsp_cluster-bumps` rewrite the sign-off
configurations' supply sources after an outline changes.
