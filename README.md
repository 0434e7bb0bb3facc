# Iwakiite-VDSP

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex samples, 48 complex multiply-accumulates a cycle, at 1,105.92 MHz in
ASAP7. It is built as 16 copies of one hardened tile, `vdsp_tile`, with three
complex MACs each, placed in the top level `vdsp_cluster`, which also holds
eight 256x64 SRAMs, a 128-bit AXI4-Stream input and output, and the
descriptor sequencer.

![Routed and recovered top level: 16 tiles around two spines, SRAM row in the south band](runs/pictures/cluster_eco_final.png)

## Release 1.0

Release 1.0 is commit `76e96b3`, on the RTL frozen at `7dd673c`. The
accepted design at each level is its leakage-recovered layout: the routed
tile and top with cells swapped to RVT by slack, every place and wire kept.
`make signoff` from a clean build at the release commit (run 22, 51
minutes) rebuilt both levels and both recoveries, gave SIGNOFF PASS for
`vdsp_tile` and `vdsp_cluster`, and SIGNOFF PASS at the release bars
(`--release`, nothing open) for `vdsp_tile_eco` and `vdsp_cluster_eco`. Every
own check passed, the flat timing of the recovered pair included, and the
hand-off set was built with its manifest. No item is pending.

Closed in this release: the floorplan and clocking chapters of the
specification, the integration notes, the hand-off views of the recovered
levels (LEF and Liberty committed and compared by sign-off), leakage at hot
idle for each level with the top's breakdown, one common sign-off
configuration for each level's base and recovery runs, and a comparison of
the tile's placement density (0.70 kept). What stays open is listed under
Open items. The history of the work is in `runs/`.

## Targets and results

Figures are of the recovered design unless the row says otherwise, from the
runs named in `runs/runs.rst`. Slack is in mode `func` with 5% derate and
27 ps setup uncertainty, on extracted parasitics. The SRAMs have a typical
view only, so figures that rest on them (the top's hold into the SRAMs, its
power, drop and leakage) are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 904.2 ps, met | tile +12.8 ps, top +19.3 ps | 22 |
| hold at SS and FF | met | tile +31.7 / +8.5 ps, top +27.8 / +4.9 ps | 22 |
| flat timing across the levels | met, tiles' port registers within 30 ps of the top's mean | setup +4.9 ps at SS, hold +8.3 ps at FF, within 26.1 ps | 20, 22 (own check) |
| complex MACs a cycle | 32 at two CMACs a tile; one to three accepted, throughput in proportion | 48 (16 tiles x 3 CMACs) | 9 |
| Gram matrix, 16 users, 64 antennas | at most 373 cycles (560 at 32 MACs, in proportion at 48) | 319 cycles | bench run `workload`, 22 |
| matched filter, K = 42, P = 2 | at most 7KP + 80 = 668 cycles (the specification's rate) | 664 cycles | bench run `mf_rate`, 22 |
| tile starting utilization | 58% | 58.0% | 9, own floorplan check |
| tile outline | at most 6,061 um2 | 6,059 um2 (77.4 x 78.3 um, aspect 1.012) | 22 |
| plain channels between tiles | at most 12 um | 8.1 um | own floorplan check, 22 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.24%, top 1.36% (SRAMs at 5 mW) | 22 |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | own Vt check, 22 |
| RVT share after leakage recovery | at least 30% | tile 90.6% (68.6% before), top 96.6% (91.0% before) | own Vt check, 22 |
| leakage at hot idle (SS, 100 C) | recovered | tile 0.0829 to 0.0557 mW; top with tiles and SRAMs 2.425 to 1.980 mW | 20, 22, leakage report |
| leakage at TT, no switching | recovered | tile 0.0078 to 0.0049 mW; top 1.162 to 1.114 mW | 20, 22, leakage report |
| power over the workload at TT | reported | tile 6.27 mW, top 174.81 mW (SRAMs at 5 mW) | 22 |
| scan | full scan, 100 MHz shift | 2 chains a tile of 2,120 flops, 16 at the top of 4,622 to 4,623, each shifted in simulation | own scan check, 22 |
| coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | lines 100% at both levels, branches 100% (tile) and 99.1% (top); mutants 100% of all and 95% in control at both, at the release bars | 22 |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 18,952 a tile and 14,802 of the top after synthesis | 9, 13 |

The requirements' throughput figure is the Gram matrix's. The matched
filter's rate is set by the broadcast of two SRAM words a cycle, not by the
CMACs (design review DR-17). The tile's timing views carry no leakage, so
sign-off's leakage figure for the top leaves the tiles out; the leakage
report counts each tile from the tile's own report, and the SRAMs at their
typical view at every corner (1.031 mW of the top's 1.980 mW at hot idle).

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

The LEF and Liberty of both levels are also committed in `views/` (generated
by `make views-update`), and the recovered levels' sign-off compares them
with the rebuilt ones. The GDS, netlists, SPEF and SDC files of run 22 are
byte for byte those built in run 20 in another build folder, the GDS
included, since the stream has no date in its header.
`runs/reports/handoff_manifest.tsv` is run 22's manifest.

The Iwakiite-VDSP integration notes in `doc/` say how to place, supply,
clock and connect one cluster.

## Open items

- The sequencer's surviving control mutant (`first_slot` held at 0 after a
  descriptor's first cycle) is argued equivalent, not proved. Its extra
  products fall into accumulators that are cleared before any keep. A proof
  from reset on the flat cluster with the equivalence tool ended undecided
  in both directions after about 29 minutes each (run 20, and Tools of the
  flow, Mutant proofs).
- Flat setup across the recovered pair is +4.9 ps at SS, against +20.4 ps
  before the recovery. The worst path lies inside a tile, whose own
  sign-off reads it at +12.8 ps.
- The SRAMs have a typical view only: the top's hold into them (+4.9 ps at
  FF), its power, its drop and the SRAMs' leakage at hot idle are
  estimates. The top's GDS holds the SRAMs as empty cells.
- The tile's timing views carry no leakage, so sign-off's leakage figure for
  the top (1.037 mW at TT) counts its own cells and SRAMs only. The leakage
  report counts the tiles from their own report.
- The top's recovery saves little at the top itself (own cells 91.0% RVT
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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, placement, scan, clock, routing, GDS, leakage-recovery, hand-off and leakage-report scripts |
| `views/` | committed LEF and Liberty of the recovered levels (generated) |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing, Vt mix |
| `signoff/`, `designs/` | sign-off configurations (a common part for each level), locked limits, open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | run table, run records, pictures and report excerpts |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst`) and the
sign-off command `signoff`, which judges every level. The test command is

    make ci

which runs the model's tests, the testbench with coverage and mutants on
the RTL (the tile's bench beside the cluster's), the tile's flow through
placement and scan stitching with its checks, the equivalence proof of that
netlist (guided by synthesis's inner stages), and the early sign-off of both
levels, for which the tile is routed to its hand-off views. It took 8 min
39 s in a clean clone at commit `fbd1e78` on an otherwise idle machine
(10 min 42 s at `c451ff7` beside a whole sign-off run); the cluster's
mutants are its longest part.

`make vdsp_tile-final` and `make vdsp_cluster-final` build a level to GDS
and views, `make vdsp_tile-eco` and `make vdsp_cluster-eco` run the leakage
recovery on a frozen layout, `make handoff` builds the hand-off set and
`make leakage-report` the leakage of each level before and after its
recovery. `make signoff` does all of it from a clean build, with every
sign-off run and the project's own checks (outside CI). `make
vdsp_tile-feeds` and `make vdsp_cluster-bumps` rewrite the sign-off
configurations' supply sources after an outline changes.
