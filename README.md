# Iwakiite-VDSP

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex samples, 32 complex multiply-accumulates a cycle, at 1,105.92 MHz in
ASAP7. It is built as 16 copies of one hardened tile, `vdsp_tile`, placed in
the top level `vdsp_cluster`, which also holds eight 256x64 SRAMs, a 128-bit
AXI4-Stream input and output, and the descriptor sequencer.

![Placed top level: 16 tiles around two spines, SRAM row in the south band](runs/pictures/cluster_place.png)

The design is **not signed off**. The tile passes its whole sign-off run
(SIGNOFF PASS). The top level is routed to GDS and its last whole sign-off
run ended SIGNOFF OPEN with only `record` open, which needs a whole run with
`--record`; the project's own checks pass on the routed layouts.

## Targets and results

The RTL is frozen at commit `97230c2`. Figures come from the runs named,
recorded in `runs/`. Slack is in mode `func` with 5% derate and 27 ps setup
uncertainty, with extracted parasitics at sign-off.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 904.2 ps, met | tile +22.0 ps, top +75.9 ps | Tile to GDS and sign-off, Top to GDS and sign-off |
| hold at SS and FF | met | tile +25.8 / +8.1 ps, top +33.0 / +12.0 ps | same |
| Gram matrix, 16 users, 64 antennas | at most 560 cycles | 546 cycles | bench run `workload` |
| complex MACs a cycle | 32 | 16 tiles x 2 CMACs | Trial synthesis |
| tile starting utilization | 58% | 58.0% | Tile placement |
| tile aspect | 1:1 to 1.25:1 | 1.006 (63.9 x 64.3 um) | Tile placement |
| plain channels between tiles | at most 12 um | 8.1 um | Cluster placement |
| static IR drop | 1.0% tile, 2.0% top, SRAM at 5 mW | tile 0.32%, top 1.59% | Tile to GDS and sign-off, Top to GDS and sign-off |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | own Vt check |
| RVT share after leakage recovery | at least 30% | recovery not done yet (tile 71.2%, top 92.9% of cells before it) | own Vt check |
| scan | full scan, 100 MHz shift | 2 chains a tile, 16 at the top, flushed in simulation; shift setup +7.9 ns at the top | own scan check |
| flat timing across the levels | met, port registers within 30 ps | setup +19.0 ps, hold +8.7 ps; tile port registers within 25.0 ps | own flat timing check |
| coverage | 90% of lines and branches | 99.7% and 98.2% | Coverage and surviving mutants |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 12,591 a tile and 14,607 of the top after synthesis, 216,000 in all | Trial synthesis, Top to GDS and sign-off |

## Open items

- Top: `record` waits for a whole run with `--record`.
- Leakage recovery to 30% RVT and its ECO database are not done.
- `make signoff` has not been run end to end from a clean build.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking cluster testbench, simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model in Python and its tests |
| `tests/` | case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, placement, scan, clock, routing and GDS scripts by level |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing, Vt mix |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | run table, run records, pictures and report excerpts |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst`) and the
sign-off command `signoff`, which judges every level. The test command is

    make ci

which runs the model's tests, the testbench with coverage and mutants on
the RTL, the tile's flow through placement and scan stitching with its
checks, the equivalence proof of that netlist, and the early sign-off of
both levels. `make vdsp_tile-final` and `make vdsp_cluster-final` build a
level to GDS and hand-off views; `make signoff` rebuilds both levels from a
clean build and runs their sign-off and the project's own checks (about an
hour, outside CI).
