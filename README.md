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

## Release 1.1

Release 1.1 is built from commit `8c1c070`, on the RTL frozen at `7dd673c`.
It adds the fast grade, 1,228.8 MHz (813.8 ps), ten times the 122.88 MHz
sample rate, built from the same RTL into the same tile and cluster
outlines, pins, supplies and bumps, so that a chip floorplan takes either
grade (Iwakiite-VDSP specification, Speed grades). The standard grade at
1,105.92 MHz is unchanged: its layouts at both levels and both recoveries
are byte for byte release 1.0.1's.

`make signoff` from an empty build folder at the release commit (run 39,
122 minutes, exit 0) built both grades, each tile, top and recovery from
synthesis to GDS, and gave SIGNOFF PASS for all eight sign-off runs:
`vdsp_tile`, `vdsp_cluster`, `vdsp_tile_fast` and `vdsp_cluster_fast`
against their records, and the four recoveries `vdsp_tile_eco`,
`vdsp_cluster_eco`, `vdsp_tile_fast_eco` and `vdsp_cluster_fast_eco` with
`--release`. Every own check of both grades passed (floorplan and scan
targets, scan shift through every chain, four-state reset on the RTL and
the netlists, flat timing of the frozen and the recovered pair, Vt mix),
and both hand-off sets were built with their manifests, each Liberty view
agreeing with its grade's leakage report. That build folder had no copy of
the locked limits beside it, so its four release runs read the lock check
as not applicable; the four recoveries were judged again with `--release`
on the same build from a checkout beside the locked limits (run 40): all
four SIGNOFF PASS with the lock check passing and every other check run,
figures equal to run 39's. No item is pending. The build's hand-off files have the checksums of
the recorded runs' (runs 31 to 36 for the fast grade, run 34 for the
standard grade).

Changed since release 1.0.1 (commit `666c01a`):

- `make GRADE=fast` builds the fast grade into `build/*_fast`, and `make
  signoff` runs both grades. The fast grade's functional constraints and
  design descriptions are written by `flow/common/grades.py` from the
  standard grade's, and CI fails if they are stale.
- `rst_n` into the tile has its own 25% / 75% split in the fast grade
  (196.7 ps outside, 590.1 ps inside; design review DR-20). The fast
  tile's hold repair and recovery keep 8 ps of hold at FF (DR-21) and its
  recovery 15 ps of setup at SS.
- Both grades share the tile outline that the standard netlist gives
  (282 rows of 1,393 sites); the fast tile starts at 58.9%.
- Each level's sign-off configuration has a part both grades share and a
  common part for each grade (DR-23); the fast configurations name the
  fast tile's runs for the top's macro.
- Synthesis maps for the grade's period, so the fast grade met timing
  without SLVT at any stage of either level.
- `make path-classes` groups a stage's worst setup endpoints by class.

The record of the fast grade is r15 in `runs/`, with the release run in
record r16.

## Release 1.0.1 (previous)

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

## Targets and results

Figures are of the recovered design unless the row says otherwise, from
run 39 (`make signoff` of both grades at the release commit) unless another
run is named in `runs/runs.rst`. Slack is in mode `func` with 5% derate and
27 ps setup uncertainty, on extracted parasitics. The SRAMs have a typical
view only, so figures that rest on them (the top's hold into the SRAMs, its
power, drop and leakage) are estimates.

| target | required | standard grade, 1,105.92 MHz | fast grade, 1,228.8 MHz |
|---|---|---|---|
| core clock, setup at SS | period met (904.2 / 813.8 ps) | tile +12.8 ps, top +20.7 ps (frozen +15.5 / +40.5) | tile +18.4 ps, top +20.5 ps (frozen +26.8 / +44.3) |
| hold at FF | met | tile +8.5 ps, top +6.4 ps (frozen +8.3 / +6.4) | tile +4.7 ps, top +5.7 ps (frozen +5.0 / +5.7) |
| hold at SS | met | tile +31.7 ps, top +33.5 ps | tile +27.1 ps, top +21.2 ps |
| SRAM checks | 50 ps derated by 10% | timed at 55 ps; worst hold into an SRAM +15.9 ps at FF | timed at 55 ps; worst hold into an SRAM +13.6 ps at FF |
| flat timing across the levels | met, tiles' port registers within 30 ps of the top's mean | setup +4.9 ps at SS, hold +6.3 ps at FF, within 25.5 ps (frozen +20.4 / +6.3) | setup +9.9 ps at SS, hold +5.8 ps at FF, within 20.4 ps (frozen +22.9 / +5.8) |
| complex MACs a cycle | 32 at two CMACs a tile; one to three accepted, throughput in proportion | 48 (16 tiles x 3 CMACs) | 48 |
| Gram matrix, 16 users, 64 antennas | at most 373 cycles (560 at 32 MACs, in proportion at 48) | 319 cycles, 288.4 ns | 319 cycles, 259.6 ns |
| matched filter, K = 42, P = 2 | at most 7KP + 80 = 668 cycles (the specification's rate) | 664 cycles, 600.4 ns | 664 cycles, 540.4 ns |
| tile starting utilization | 58% | 58.0% | 58.9% (same outline) |
| tile outline | at most 6,061 um2 | 6,059 um2 (77.4 x 78.3 um, aspect 1.012) | the same |
| cluster outline | at most 146,100 um2 (fast grade's limit) | 354.3 x 412.3 um (sign-off's die area 1.4609e+05 um2) | the same |
| plain channels between tiles | at most 12 um | 8.1 um | 8.1 um |
| static IR drop | 1.0% tile, 2.0% top | tile 0.24%, top 1.36% (SRAMs at 5 mW) | tile 0.32%, top 1.41% |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | 0% at every stage of both levels |
| RVT share after leakage recovery | at least 30% | tile 90.6% (68.6% before), top 95.7% (88.7% before) | tile 88.3% (66.5% before), top 96.1% (79.4% before) |
| leakage at hot idle (SS, 100 C) | recovered | tile 0.0829 to 0.0557 mW; top with tiles and SRAMs 2.429 to 1.982 mW | tile 0.0871 to 0.0584 mW; top 2.513 to 2.025 mW |
| leakage at TT, no switching | recovered | tile 0.0078 to 0.0049 mW; top 1.162 to 1.114 mW | tile 0.0082 to 0.0051 mW; top 1.171 to 1.118 mW |
| power over the workload at TT | reported | tile 6.27 mW, top 175.04 mW (SRAMs at 5 mW) | tile 6.93 mW, top 189.21 mW (SRAMs at 5 mW) |
| scan | full scan, 100 MHz shift | 2 chains a tile of 2,120 flops, 16 at the top of 4,622 to 4,623, each shifted in simulation | the same chain lengths, each shifted in simulation |
| coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | lines 100% at both levels, branches 100% (tile) and 99.1% (top); mutants 100% of all and 95% in control at both, at the release bars | lines 100% at both levels, branches 100% (tile) and 99.1% (top); mutants 100% of all and 95% in control at both, at the release bars |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 18,952 a tile and 14,802 of the top after synthesis | 19,424 a tile and 14,926 of the top |

The requirements' throughput figure is the Gram matrix's. The matched
filter's rate is set by the broadcast of two SRAM words a cycle, not by the
CMACs (design review DR-17). Sign-off times the top with the tile's views
as the router writes them, without leakage, so sign-off's leakage figure
for the top leaves the tiles out; the leakage report and the hand-off
Liberty count each tile from the tile's own report, and the SRAMs at their
typical view at every corner (1.031 mW of the top's 1.982 mW at hot idle).

## Hand-off

`make handoff` builds the hand-off set of both recovered levels of the
standard grade into `build/handoff/`, and `make GRADE=fast handoff` the
fast grade's into `build/handoff_fast/`, each with `manifest.tsv` giving
each file's size, SHA-256, the commit and the sign-off run that judged its
layout. Each grade's set holds:

| view | tile | top |
|---|---|---|
| GDS | `vdsp_tile.gds` | `vdsp_cluster.gds` (tiles merged, SRAMs as empty cells) |
| LEF | `vdsp_tile.lef` | `vdsp_cluster.lef` |
| Liberty | SS, TT, FF | SS, TT, FF |
| netlist | `vdsp_tile.v` | `vdsp_cluster.v` |
| SPEF | SS, TT, FF | SS, TT, FF (one extraction: the kit has one set of rules) |
| SDC | `func`, `shift` | `func`, `shift` |

| grade | folder | committed views | manifest of run 39 |
|---|---|---|---|
| standard, 1,105.92 MHz | `build/handoff/` | `views/vdsp_tile/`, `views/vdsp_cluster/` | `runs/reports/handoff_manifest.tsv` |
| fast, 1,228.8 MHz | `build/handoff_fast/` | `views/vdsp_tile_fast/`, `views/vdsp_cluster_fast/` | `runs/reports/handoff_manifest_fast.tsv` |

Each Liberty view carries its level's leakage at its own corner (SS at
100 C, TT, FF at 0 C) from its grade's leakage report with no switching,
the top's with its sixteen tiles and eight SRAMs, and `make handoff`
checks every view against the report. The committed LEF and Liberty are
generated by `make views-update` (with `GRADE=fast` for the fast grade),
and the recovered levels' sign-off compares them with the rebuilt ones.
The LEF abstracts of the two grades are the same files byte for byte at
both levels, so a chip floorplan takes either grade with one abstract; the
Liberty views differ in timing and leakage. In run 39 every hand-off file
of both grades had the checksum of the recorded runs' (run 34 for the
standard grade, runs 31 to 36 for the fast grade).

The Iwakiite-VDSP integration notes in `doc/` say how to place, supply,
clock and connect one cluster, and what differs in the fast grade.

## Open items

- The sequencer's surviving control mutant (`first_slot` held at 0 after a
  descriptor's first cycle) is argued equivalent, not proved. Its extra
  products fall into accumulators that are cleared before any keep. A proof
  from reset on the flat cluster with the equivalence tool ended undecided
  in both directions after about 29 minutes each (run 20, and Tools of the
  flow, Mutant proofs).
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
- The fast grade's hold at FF is the closest figure at either level:
  tile +4.7 ps and top +5.7 ps in their own sign-off, +5.8 ps flat.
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
hand-off views. It took 8 min 33 s in a clean clone at commit `b478c86`
(release 1.1's documents) on an otherwise idle machine, and 11 min 9 s at
`d449cd5` beside a whole sign-off run; the cluster's
mutants are its longest part.

`make vdsp_tile-final` and `make vdsp_cluster-final` build a level to GDS
and views, `make vdsp_tile-eco` and `make vdsp_cluster-eco` run the leakage
recovery on a frozen layout, `make handoff` builds the hand-off set and
`make leakage-report` the leakage of each level before and after its
recovery, and `make sram-paths` the SRAM paths on sign-off's extraction.
`make signoff` does all of it from a clean build for both grades (122 minutes in run 39), with
every sign-off run and the project's own checks (outside CI); `make
signoff-grade GRADE=standard` does one grade. Every target takes
`GRADE=fast` for the fast grade. `make path-classes` groups a stage's worst
setup endpoints by class. `make
vdsp_tile-feeds` and `make vdsp_cluster-bumps` rewrite the sign-off
configurations' supply sources after an outline changes.
