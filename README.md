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

## Revision B, release 1.4 (in progress)

Main holds revision B, a new base of both levels in both grades that will
be release 1.4. `make signoff` from an empty build at `5d8c524`, in a
checkout beside the locked limits (run 58, 140 minutes), gave SIGNOFF PASS
in all eight sign-off runs, the recoveries with `--release` and the lock
check passing in each, and passed every own check but two: the fast
grade's hot-idle leakage and the readiness trial of release 1.3's change
(below), so it exited 2. Its layouts are those of the development build
of run 57 byte for byte. Release 1.3 stays the current release.

- The symmetric saturation is in the RTL (collector), the model and its
  tests, and the cases. The bench runs the directed saturation case in
  place of the reset run of seed 7 (specification, Symmetric saturation).
  The 170 ps reserve on the output data registers and release 1.3's ECO
  copy, stage and configurations are gone from main.
- The logic's power (16 tiles and the top's own cells, every SRAM term
  apart) is judged over a fixed window of the workload, eight tiles at
  tile 0's power and eight at tile 8's (specification, Power). Release
  1.3 reads 158.133 mW in the standard grade and 178.485 mW in the fast
  one this way (run 51, and again from its commit by `make
  power-baseline`, run 54).
- CMAC 1's operand register, Booth digits and multiply stages hold on the
  Gram products that no keep reads. Over the cluster the logic's power is
  135.205 mW in the standard grade (14.5% below release 1.3) and
  153.312 mW in the fast one (14.1% below), by `make power-report` on the
  recovered levels (run 58). The saving is the Gram's: its part falls
  about 20%, the matched filter's stays within 1%.
- Both levels' timing views carry setup and hold on `scan_en`, so the top's
  shift mode times the path from the cluster's pin into every tile's flops
  and clock gates, and the chip can time the cluster's pin (design review,
  DR-15). `make check-views` fails a view without them.
- A smallest clock tree buffer in the tile that drives more than 24
  registers takes the next size. The fast tile's worst clock slew at TT is
  42.9 ps against sign-off's 60 ps (65.5 ps before, run 53).
- The output data registers' gate hangs on a clock tap that brings them to
  the top's mean. The standard pair's flat setup is +13.5 ps frozen and
  +9.9 ps recovered (+0.8 ps with release 1.3's top), the fast pair's +7.0
  and +8.9 ps (run 57).
- Each level's setup floor bounds the leakage recovery: 13 ps at SS in the
  standard tile, 15 ps in the fast one, 20 ps at the top, from the pair's
  5 ps of flat setup (design review, DR-31). Hold repair at the top keeps
  the top's floor too.
- Downsizing by slack was built and taken out again: 0.4% of a tile for the
  room that the leakage recovery needs, and negative slack at the top on
  the extraction that its recovery reads (record r19).

Not met in the fast grade (runs 57 and 58): hot-idle leakage 2.0816 mW
against at most 2.0728 mW. The standard grade's is 2.0344 mW against at
most 2.0398 mW. The records are r19 and r20 in `runs/`.

## Release 1.3 (current release)

Release 1.3 is built from commit `b1d1027`, on the RTL frozen at
`7dd673c`. It changes the top of each grade by metal and vias alone, on
release 1.2's recovered top and beside release 1.2's recovered tile: every
16-bit part of `m_axis_tdata` that would leave as 0x8000 (-32768) leaves as
0x8001, so results lie in -32767 to 32767 and the detector that follows
can conjugate any of them (Iwakiite-VDSP specification, Arithmetic and
Symmetric saturation). Spare gates by the output data registers detect
0x8000 in each part and set its bit 0. No cell is added, removed, moved or
resized; the clock tree, fill, scan chains, pins, outline and LEF abstract
are release 1.2's.

`make signoff` from an empty build folder at the release commit, in a
checkout beside the locked limits (run 50, 131 minutes, exit 0), built
both grades from synthesis to GDS, made the change on each grade's
recovered top, and gave SIGNOFF PASS in all ten sign-off runs with the
lock check passing in each: `vdsp_tile`, `vdsp_cluster`, `vdsp_tile_fast`
and `vdsp_cluster_fast` against their records, the four recoveries with
`--release`, and the two changed tops `vdsp_cluster_saturation` and
`vdsp_cluster_fast_saturation` with `--release` (no cell added, removed,
moved or resized; placement, base layers, clock tree, pins, outline and
unchanged masks held by sign-off's frozen check; equivalence and RTL checks
against the synthesized and the patched RTL). Every own check of both
grades passed: floorplan and scan targets with spares used and free, scan
shift through every chain, four-state reset, flat timing of the frozen,
the recovered and the 1.3 pair, Vt mix, the GDS layer comparison and the
new checks' self-test. Both grades' hand-off sets of release 1.3 and of
release 1.2 were built with their manifests, and the leakage and SRAM path
reports cover the 1.3 tops. No item is pending. Every layout of the run is
byte for byte the one judged before: the tiles, tops and recoveries those
of release 1.2's release run (run 43), and the changed tops those of runs
48 and 49. Commits after `b1d1027` change documents and records, and add
the patched model tests with their target (`make saturation-model-tests`),
which no layout or sign-off run reads.

| | standard grade | fast grade |
|---|---|---|
| gates, spare groups | 72 gates from all ten output groups | 74 gates (part 5 reads its bits ahead of hold buffers and inverters) |
| nets rerouted (bound 236) | 220 | 222 |
| masks that change | M1 to M4, V1 to V3 | M1 to M7, V1 to V6 |
| parts' setup at SS, sign-off's extraction | +59.8 to +178.9 ps | +32.7 to +145.4 ps |
| parts' hold at FF | +19.9 ps and more | +35.5 ps and more |
| top setup / hold at FF (1.2) | +11.0 / +5.8 ps (+21.7 / +5.6) | +17.7 / +7.2 ps (+16.3 / +7.2) |
| flat setup / hold of the pair (1.2) | +0.8 / +5.7 ps (+2.5 / +5.5) | +14.1 / +7.0 ps (+14.1 / +7.0) |

Release 1.3's RTL, model and testbench stayed frozen at release 1.2's;
its change was a set of patches applied to a copy, a stage that rewired
the spares and routed the changed nets alone, and two sign-off
configurations of its own. They live at `b1d1027` (see Earlier releases
below) and left main with revision B, which carries the same function in
the RTL. The record of this release is r18 in `runs/`, and the
integration notes say what the chip team must re-verify.

![Standard top after the change: the changed nets and spare groups in the east spine](runs/pictures/cluster_saturation_changes.png)

## Release 1.2 (previous)

Release 1.2 is built from commit `d2a2e9d`, on the RTL frozen at `7dd673c`.
It rebuilds both levels of both grades with spare cells in the base layers,
so that a later fix can be made by metal and via edits alone
(Iwakiite-VDSP specification, Spare cells). The outlines, pins, supply pins
and LEF abstracts are release 1.1's byte for byte, and no cycle count
changes.

`make signoff` from an empty build folder at the release commit, in a
checkout beside the locked limits (run 43, 134 minutes, exit 0), built
both grades from synthesis to GDS and gave SIGNOFF PASS for all eight
sign-off runs with the lock check passing in each: `vdsp_tile`,
`vdsp_cluster`, `vdsp_tile_fast` and `vdsp_cluster_fast` against the
records taken on the new base (run 42), and the four recoveries with
`--release`. Every own check of both grades passed (floorplan and scan
targets with the spare count, scan shift through every chain, four-state
reset on the RTL and the netlists, flat timing of the frozen and the
recovered pair, Vt mix with the spares counted), both hand-off sets were
built with their manifests, and the readiness report read READY on both
grades' recovered tops. No item is pending.

Spare cells by level, in both grades:

| level | groups | cells | where |
|---|---|---|---|
| `vdsp_tile` | 16 | 288 (1.5% of the synthesized cells) | a 4 x 4 grid over the core |
| `vdsp_cluster` | 16 | 288 (1.9%) | ten by the output data registers, two on each spine, two in the band |

A group is 18 cells: a scan flop (`SDFHx1`), four `NOR3x1`, two
`NAND3x1`, two `NOR2x1`, a `NAND2x1`, an `AOI21x1`, an `OAI21x1`, an
`XNOR2x1`, two inverters, a buffer and its own tie-high and tie-low cells.

Changed since release 1.1 (commit `8c1c070`):

- A flow stage `spares` at both levels places the groups as fixed cells
  after the scan flop swap and before global placement. Repair, resizing,
  the scan chains, the clock tree and the leakage recovery leave them
  alone; the recovery sets each group's flavour by the setup slack of the
  registers around it (LVT under 200 ps).
- The top keeps 170 ps of setup on the paths into its 128 output data
  registers for the change planned next (DR-25, DR-26): setup repair
  reserves it, and the recovery leaves their fan-in as built.
  `make readiness` builds that change from spares in a trial session and
  times it at SS and FF.
- The standard top's clock tree has a skew target of 45 ps. At 30 ps the
  tree builder had no room of its own and padded the gated branches
  (769 tree buffers since release 1.0.1 against 547 in 1.0). On the new
  base the standard top has 647 buffers on clock nets (801 in release 1.1),
  the mean clock arrival at its clock pins 572 ps at SS (681) and 4.13 mW of clock
  power at TT (4.54) by `make clock-report`. The fast top keeps 30 ps,
  since 45 ps left its scan output ports short of setup.
- The floorplan and scan check counts the spare cells and their spread
  and fails on a level without them (seen failing in CI's self-test); the
  scan shift check leaves spare flops out of the chains; the leakage
  report shows the spares as a class of their own.
- Design review rows DR-25 to DR-27 (the review of the spare-cell plan)
  are in the review table.

The record of this release is r17 in `runs/`.

![Recovered top of the standard grade with its spare groups highlighted: ten by the output data registers at the foot of the east spine, two on each spine, two in the band](runs/pictures/cluster_eco_spares.png)

## Release 1.1

Release 1.1, commit `8c1c070`, added the fast grade at 1,228.8 MHz
(813.8 ps), built from the same RTL into the same outlines, pins, supplies
and bumps (Iwakiite-VDSP specification, Speed grades). `make signoff` at
its commit (run 39, 122 minutes) gave SIGNOFF PASS for all eight
configurations, and the four recoveries passed at the release bars with
the lock check from a checkout beside the locked limits (run 40). It held
no spare cells. Release 1.1 stays buildable from its commit; its records
are r15 and r16 in `runs/`.

## Targets and results

Figures are of revision B on main, the recovered design unless the row
says otherwise, from run 58 (`make signoff` of both grades at `5d8c524`),
whose layouts and sign-off figures equal run 57's; release 1.3's figures are in its section above, in
run 50 and in the README at `b1d1027`. Slack is in mode `func` with 5%
derate and 27 ps setup uncertainty, on extracted parasitics. The SRAMs have
a typical view only, so figures that rest on them (the top's hold into the
SRAMs, its power, drop and leakage) are estimates.

| target | required | standard grade, 1,105.92 MHz | fast grade, 1,228.8 MHz |
|---|---|---|---|
| core clock, setup at SS | period met (904.2 / 813.8 ps) | tile +11.3 ps, top +21.2 ps (frozen +14.5 / +26.8) | tile +18.1 ps, top +8.8 ps (frozen +21.3 / +8.8) |
| hold at FF | met | tile +8.6 ps, top +8.4 ps (frozen +8.9 / +8.3) | tile +8.1 ps, top +11.5 ps (frozen +8.1 / +11.5) |
| hold at SS | met | tile +32.8 ps, top +38.6 ps | tile +31.5 ps, top +31.4 ps |
| shift mode, `scan_en` into the tiles | timed at 10 ns at SS and FF | setup +7,475 ps at SS, hold +239.4 ps at FF (frozen top) | setup +7,350 ps at SS, hold +168.9 ps at FF (frozen top) |
| SRAM checks | 50 ps derated by 10% | timed at 55 ps; worst hold into an SRAM +17.9 ps at FF | timed at 55 ps; worst hold into an SRAM +17.9 ps at FF |
| flat timing across the levels | met, tiles' port registers within 30 ps of the top's mean | setup +9.9 ps at SS, hold +8.4 ps at FF, within 18.8 ps (frozen +13.5 / +8.3) | setup +8.9 ps at SS, hold +8.5 ps at FF, within 19.7 ps (frozen +7.0 / +8.5) |
| complex MACs a cycle | 32 at two CMACs a tile; one to three accepted, throughput in proportion | 48 (16 tiles x 3 CMACs) | 48 |
| Gram matrix, 16 users, 64 antennas | at most 373 cycles (560 at 32 MACs, in proportion at 48) | 319 cycles, 288.4 ns | 319 cycles, 259.6 ns |
| matched filter, K = 42, P = 2 | at most 7KP + 80 = 668 cycles (the specification's rate) | 664 cycles, 600.4 ns | 664 cycles, 540.4 ns |
| output range | -32767 to 32767: a part of 0x8000 leaves as 0x8001 | the directed saturation case passes in sign-off's bench on the RTL and in its gate-level simulation | the same |
| tile starting utilization | 58% | 57.9%, spare cells 0.63% more | 59.2% (same outline), spares 0.63% more |
| tile outline | at most 6,061 um2 | 6,059 um2 (77.4 x 78.3 um, aspect 1.012) | the same |
| cluster outline | at most 146,100 um2 (fast grade's limit) | 354.3 x 412.3 um (sign-off's die area 1.4609e+05 um2) | the same |
| plain channels between tiles | at most 12 um | 8.1 um | 8.1 um |
| static IR drop | 1.0% tile, 2.0% top | tile 0.37%, top 1.37% (SRAMs at 5 mW) | tile 0.44%, top 1.42% |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | 0% at every stage of both levels |
| RVT share after leakage recovery | at least 30% | tile 87.7% (70.8% before), top 95.1% (88.8% before) | tile 88.3% (74.9% before), top 93.4% (83.6% before) |
| leakage at hot idle (SS, 100 C) | at most 2.0398 mW standard, 2.0728 mW fast (1% above release 1.3) | tile 0.0805 to 0.0590 mW; top with tiles and SRAMs 2.390 to 2.0344 mW, met | tile 0.0804 to 0.0619 mW; top 2.394 to 2.0816 mW, missed |
| leakage at TT, no switching | recovered | tile 0.0075 to 0.0052 mW; top 1.158 to 1.119 mW | tile 0.0075 to 0.0055 mW; top 1.158 to 1.124 mW |
| logic power over the workload window at TT | at least 10% below release 1.3 (158.133 / 178.485 mW) | 135.205 mW, 14.5% below (tile 0 7.886, tile 8 7.412, top's own 12.818 mW) | 153.312 mW, 14.1% below (tile 0 8.976, tile 8 8.424, top's own 14.111 mW) |
| scan | full scan, 100 MHz shift | 2 chains a tile of 2,124 flops, 16 at the top of 4,630 to 4,631, each shifted in simulation | the same chain lengths, each shifted in simulation |
| coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | lines 100% at both levels, branches 100% (tile) and 99.1% (top); mutants 100% of all at both, 100% (tile) and 95% (top) in control, by the design's own bench | the same |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 18,921 a tile and 14,898 of the top after synthesis, and 288 spare cells at each level | 19,492 a tile and 14,923 of the top, and 288 spares at each level |
| spare cells for a metal-only change | about 1.5% of each level's cells, enough by the output data registers for a planned change | 16 groups a level; readiness for release 1.3's change NOT READY at SS and FF (below) | the same; readiness NOT READY at SS and FF (below) |

The requirements' throughput figure is the Gram matrix's. The matched
filter's rate is set by the broadcast of two SRAM words a cycle, not by the
CMACs (design review DR-17). Sign-off times the top with the tile's views
as the router writes them, without leakage, so sign-off's leakage figure
for the top leaves the tiles out; the leakage report and the hand-off
Liberty count each tile from the tile's own report, and the SRAMs at their
typical view at every corner (1.031 mW of the top's 2.020 mW at hot idle).

## Hand-off

`make handoff` builds the hand-off set of the standard grade (the
recovered tile and top) into `build/handoff/`, and `make GRADE=fast
handoff` the fast grade's into `build/handoff_fast/`, each with
`manifest.tsv` giving each file's size, SHA-256, the commit and the
sign-off run that judged its layout. Each grade's set holds:

| view | tile | top |
|---|---|---|
| GDS | `vdsp_tile.gds` | `vdsp_cluster.gds` (tiles merged, SRAMs as empty cells) |
| LEF | `vdsp_tile.lef` | `vdsp_cluster.lef` |
| Liberty | SS, TT, FF | SS, TT, FF |
| netlist | `vdsp_tile.v` | `vdsp_cluster.v` |
| SPEF | SS, TT, FF | SS, TT, FF (one extraction: the kit has one set of rules) |
| SDC | `func`, `shift` | `func`, `shift` |

| grade | folder | committed views (revision B) | manifest of revision B (run 58) | manifest of release 1.3 (run 50) |
|---|---|---|---|---|
| standard, 1,105.92 MHz | `build/handoff/` | `views/vdsp_tile/`, `views/vdsp_cluster/` | `runs/reports/handoff_manifest_revb.tsv` | `runs/reports/handoff_manifest_1.3.tsv` |
| fast, 1,228.8 MHz | `build/handoff_fast/` | `views/vdsp_tile_fast/`, `views/vdsp_cluster_fast/` | `runs/reports/handoff_manifest_fast_revb.tsv` | `runs/reports/handoff_manifest_fast_1.3.tsv` |

Release 1.2's sets built in run 50 hold the same files, byte for byte, as
run 43's manifests (`runs/reports/handoff_manifest.tsv` and
`handoff_manifest_fast.tsv`). Revision B's LEF abstracts of both levels
and both grades are release 1.3's byte for byte (run 58); its Liberty
views carry setup and hold on `scan_en`.

Each Liberty view carries its level's leakage at its own corner (SS at
100 C, TT, FF at 0 C) from its grade's leakage report with no switching,
the top's with its sixteen tiles and eight SRAMs, and `make handoff`
checks every view against the report. The committed LEF and Liberty are
generated by `make views-update` (with `GRADE=fast` for the fast grade),
and the recovered levels' sign-off compares them with the rebuilt ones.
The LEF abstracts of the two grades are the same files byte for byte at
both levels, so a chip floorplan takes either grade with one abstract; the
Liberty views differ in timing and leakage.

The Iwakiite-VDSP integration notes in `doc/` say how to place, supply,
clock and connect one cluster, and what differs in the fast grade.

## Open items

Revision B (release 1.4, not yet released; records r19 and r20):

- The fast grade's hot-idle leakage is 2.0816 mW against at most
  2.0728 mW (run 57). Its recovered tile leaks 0.0619 mW (standard
  0.0590, release 1.3's fast tile 0.0599): from the same frozen leakage
  (0.0804 mW) the fast tile's recovery keeps 15 ps of setup and 8 ps of
  hold, against 13 and 5 in the standard grade.
- The fast top's setup at SS is +8.8 ps, frozen and recovered, on
  `s_axis_tvalid` into the input buffer's ready register, which is
  clocked ahead of the top's mean; below the 20 ps floor, its recovery
  leaves that path alone. The fast pair's flat setup is +7.0 ps frozen and
  +8.9 ps recovered, against at least 5 ps.
- The standard top is a new draw since the tiles' views changed (its
  frozen setup +26.8 ps against +77.5 ps in run 53). Hold repair at the
  top now keeps 20 ps of setup; without that rule the same layout flow
  read -16.0 ps (record r20).
- `make readiness`, part of `make signoff`, still trials release 1.3's
  metal-only change and reads NOT READY at SS and FF on revision B (run
  57): the output data registers keep 7.9 to 28.3 ps of setup at SS since
  the 170 ps reserve left main, against a trial cost of 42 to 95 ps, and
  part 1 has no NOR3 within 15 um. Revision B carries that function in
  the RTL and plans no metal-only change; its spare groups stand by count,
  mix and place.
- Downsizing by slack is not in the flow: it saved 0.4% of a tile and took
  the room that the leakage recovery needs, and at the top it left negative
  slack on the extraction that the recovery reads.
- The tile's new clock gate is `ICGx8DC` in LVT; the recovery leaves clock
  cells in their flavour.
- `make signoff` at `5d8c524` (run 58) exits 2 on the two items above
  that are not met (the fast grade's leakage and the readiness trial);
  every sign-off run in it passed. Both stand in `signoff/pending`.

Release 1.3:

- The sequencer's surviving control mutant (`first_slot` held at 0 after a
  descriptor's first cycle) is argued equivalent, not proved. Its extra
  products fall into accumulators that are cleared before any keep. A proof
  from reset on the flat cluster with the equivalence tool ended undecided
  in both directions after about 29 minutes each (run 20, and Tools of the
  flow, Mutant proofs).
- Flat setup across the standard grade's pair is +0.8 ps at SS with the
  1.3 top (+2.5 ps with 1.2's, +14.1 ps in the fast grade). The worst path
  runs from an output data register to `m_axis_tdata[2]` through its port
  buffers, which the recovery put in RVT; the register's gated clock
  arrives some 30 ps after the top's mean. The frozen pair reads +19.4 ps.
  The change's new wires, routed up to M7, took it to -0.9 ps by loading
  the clock trunks, so they run on M2 to M4.
- The standard 1.3 top's worst setup is +11.0 ps (+21.7 ps in 1.2), on
  the collector's write pointer path, which the change does not touch but
  whose nets run among its new wires.
- The SRAMs have a typical view only: timing into and out of them (hold at
  FF +17.8 ps against the derated 55 ps), the top's power, its drop and the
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
- The standard grade's hold at FF is the closest figure: top +5.6 ps in
  its own sign-off and +5.5 ps flat (the fast grade's rose to +7.2 and
  +7.0 ps in release 1.2).
- The top's recovery saves little at the top itself (own cells 90.0% RVT
  before it); at hot idle its leakage lies in the SRAMs (1.031 mW, typical
  view) and the tiles (0.930 mW after their recovery).
- The readiness report's prediction of the change rested on placement
  estimates and was up to 30 ps optimistic against sign-off (standard part
  2); the fast grade's part 5 missed by 31 ps as the trial built it and
  needed its bits read ahead of hold buffers and inverters (record r18).
- The bench runs the directed saturation case in place of one reset run,
  since sign-off allows twelve bench runs. In release 1.3 sign-off's
  mutant draw put none into the new function, and 36 hand-made mutants of
  it were all caught (run 46).
- The top holds 288 spare cells, 1.9% of its synthesized cells against the
  1.5% first planned, so that each 16-bit part of the output has a whole
  group within 15 um of its registers.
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
constraints, the generated cases and the power windows are up to date,
runs the self-tests of the power profile and the leakage bar, the testbench with
coverage and mutants on the RTL, beside the tile's bench, the tile's flow
through placement and scan stitching with its checks, the equivalence
proof of that netlist (guided by synthesis's inner stages), the self-tests
of the flow check (one unconstrained endpoint), the view pin check, the
floorplan check and the views' leakage writer, and the early
sign-off of both levels of both grades, for which each grade's tile is
routed to its hand-off views. It took 8 min 39 s in a clean clone at
`7d0645b` with an empty home (21 min 26 s at `1c9f03f` beside two
top-level sign-off runs and the own checks). The cluster's
mutants are its longest
part. The floorplan check's self-test includes a tile without spare cells
and one with a group missing.

`make vdsp_tile-final` and `make vdsp_cluster-final` build a level to GDS
and views, `make vdsp_tile-eco` and `make vdsp_cluster-eco` run the leakage
recovery on a frozen layout. `make handoff` builds the hand-off set,
`make leakage-report` the leakage of each level before and after its
recovery, `make sram-paths` the SRAM paths on sign-off's extraction, `make
readiness` the spare cells' readiness on the recovered top, `make
clock-report` the frozen top's clock buffers, insertion delay and clock
power, and `make check-views` requires setup and hold on every data input
of both levels' timing views, `scan_en` included. `make leakage-check` holds the recovered cluster's hot-idle leakage
to its bar against release 1.3, `make power-report` gives the logic's power
with tile 8's run, the Gram part and the tail beside the recovered levels'
sign-off runs and requires 10% below release 1.3 (`runs/reports/power/`),
and `make power-baseline` measures release 1.3 again from its commit.
`make signoff` does all of it but the power baseline from a clean
build, both grades side by side with at most two whole sign-off runs at a
time (140 minutes for revision B's eight runs in run 58, 131 minutes for
release 1.3's ten in run 50), with every
sign-off run and the project's own checks
(outside CI); `make signoff-grade GRADE=standard` does one grade. Every
target takes `GRADE=fast` for the fast grade. `make path-classes` groups a
stage's worst setup endpoints by class. `make
vdsp_tile-feeds` and `make vdsp_cluster-bumps` rewrite the sign-off
configurations' supply sources after an outline changes.

### Earlier releases

Releases 1.3 and 1.2 are built from their own commits, each with the
flow, limits and records of its time. The command that their release
runs tested is `make signoff` from an empty build folder in a checkout
of the release commit beside the locked limits:

| release | commit | tested by |
|---|---|---|
| 1.3 | `b1d1027` | run 50, 131 minutes: all ten sign-off runs passed, and the tiles, tops and recoveries were release 1.2's byte for byte against run 43 |
| 1.2 | `d2a2e9d` | run 43, 134 minutes: all eight sign-off runs passed |

For release 1.3, for example:

    git worktree add ../vdsp-1.3 b1d1027
    cd ../vdsp-1.3 && make signoff

At `b1d1027` the same command also builds release 1.2's hand-off sets
(`build/handoff_1.2/` and `build/handoff_fast_1.2/`). Runs 50 and 43 ran
`make signoff` in such a checkout; the `git worktree` line is one way to
make it and was not itself part of either run.
