# Iwakiite-VDSP

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex samples, 32 complex multiply-accumulates a cycle, at 1,105.92 MHz in
ASAP7. It is built as 16 copies of one hardened tile, `vdsp_tile`, placed in
the top level `vdsp_cluster`, which also holds eight 256x64 SRAMs, a 128-bit
AXI4-Stream input and output, and the descriptor sequencer.

![Placed top level: 16 tiles around two spines, SRAM row in the south band](runs/pictures/cluster_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size with scan; clock trees, routing, GDS and the sign-off runs are the
next work.

## Targets and results

Figures are from commit `d2a4a47` (flow) and `8cbe4c9` (RTL and bench), in
the runs named. Slack is in mode `func` with 5% derate and 27 ps setup
uncertainty; placed figures use ideal clocks.

| target | required | measured | run |
|---|---|---|---|
| core clock | 904.2 ps at SS, 0.63 V, 100 C | tile +13.1 ps, top +84.0 ps after placement | Tile placement, Cluster placement |
| hold | met at SS and FF | not yet measured behind a clock tree | -- |
| Gram matrix, 16 users, 64 antennas | at most 560 cycles | 546 cycles (`FIGURE gram_cycles`) | bench run `workload` |
| complex MACs a cycle | 32 | 16 tiles x 2 CMACs | Trial synthesis |
| tile starting utilization | 58% | 58.0% | Tile placement |
| tile aspect | 1:1 to 1.25:1 | 1.006 (63.9 x 64.3 um) | Tile placement |
| plain channels between tiles | at most 12 um | 8.1 um | Cluster placement |
| SLVT share | at most 35% of cells | 0% in both levels | Tile placement, Cluster placement |
| RVT share after leakage recovery | at least 30% | recovery not done (69% tile, 91% top after placement) | -- |
| static IR drop | 1.0% tile, 2.0% top | not run | -- |
| scan | full scan, 100 MHz shift | 2 chains a tile, 16 at the top, shift setup +2,975 ps in the tile | Tile placement |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 12,591 a tile, 13,866 of the top, after synthesis | Trial synthesis |

The runs are recorded in `runs/`, one table and a short record each.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking cluster testbench, simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model in Python and its tests |
| `tests/` | case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, placement, scan and clock scripts by level |
| `checks/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst`) and the
sign-off command `signoff`, which judges every level. The test command is

    make ci

which runs the model's tests, the testbench with mutants on the RTL, the
tile's flow through placement and scan stitching with its checks, the
equivalence proof of that netlist, and the early sign-off of both levels.
`make vdsp_tile` and `make vdsp_cluster` build each level through placement.
