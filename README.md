# Iwakiite-VDSP

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex samples, 48 complex multiply-accumulates a cycle, at 1,105.92 MHz in
ASAP7. It is built as 16 copies of one hardened tile, `vdsp_tile`, with three
complex MACs each, placed in the top level `vdsp_cluster`, which also holds
eight 256x64 SRAMs, a 128-bit AXI4-Stream input and output, and the
descriptor sequencer.

![Routed top level: 16 tiles around two spines, SRAM row in the south band](runs/pictures/cluster_final.png)

Both levels are signed off at their targets. `vdsp_tile` and `vdsp_cluster`
each give SIGNOFF PASS in whole sign-off runs with their figures recorded in
`runs/signoff.csv`. The leakage recovery has run on the frozen databases of
both levels, and the recovered tile and top give SIGNOFF PASS as well
(top: setup +19.3 ps, hold +4.9 ps, drop 1.36%). The last `make signoff`
(run 18) rebuilt everything from a clean build and ended with all four
SIGNOFF PASS, `record` included, and every own check passing on the routed
layouts.

## Targets and results

The RTL is frozen at commit `7dd673c`. Figures come from the runs named,
recorded in `runs/` (run table and records). Slack is in mode `func` with 5%
derate and 27 ps setup uncertainty, with extracted parasitics at sign-off.
The SRAMs have a typical view only, so figures that rest on them (the top's
hold into the SRAMs, its power and drop) are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 904.2 ps, met | tile +15.5 ps, top +86.4 ps | Three-CMAC tile to GDS and sign-off, Three-CMAC top to GDS and sign-off |
| hold at SS and FF | met | tile +28.7 / +8.3 ps, top +24.3 / +4.9 ps | same |
| complex MACs a cycle | 32 at two CMACs a tile; one to three accepted, throughput in proportion | 48 (16 tiles x 3 CMACs) | Trial synthesis |
| Gram matrix, 16 users, 64 antennas | at most 373 cycles (560 at 32 MACs, in proportion at 48) | 319 cycles | bench run `workload` |
| matched filter, K = 42, P = 2 | at most 7KP + 80 = 668 cycles (the specification's rate) | 664 cycles, 27.4 MACs a cycle at K = 64 | bench run `mf_rate` |
| tile starting utilization | 58% | 58.0% | Trial synthesis, own floorplan check |
| tile aspect | 1:1 to 1.25:1 | 1.012 (77.4 x 78.3 um) | own floorplan check |
| plain channels between tiles | at most 12 um | 8.1 um | own floorplan check |
| static IR drop | 1.0% tile, 2.0% top, SRAM at 5 mW | tile 0.24%, top 1.36% (an estimate, with the SRAMs at 5 mW) | Three-CMAC tile to GDS and sign-off, Three-CMAC top to GDS and sign-off |
| SLVT share | at most 35% of cells | 0% at every stage of both levels | own Vt check |
| RVT share after leakage recovery | at least 30% | tile 90.6% (68.6% before), top 96.6% (91.0% before) | Leakage recovery, own Vt check |
| scan | full scan, 100 MHz shift | 2 chains a tile (2,120 flops each), 16 at the top (4,622 to 4,623), flushed in simulation | own scan check |
| flat timing across the levels | met, port registers within 30 ps | setup +20.4 ps at SS, hold +8.3 ps at FF; tile port registers within 26.1 ps of the top's mean | own flat timing check |
| coverage | 90% of lines and branches | 100% of lines and 99.1% of branches; mutants 100% of all and 95% in control logic | Three-CMAC top to GDS and sign-off |
| cells | 26,000 a tile, 16,000 of the top (estimate) | 18,952 a tile and 14,802 of the top after synthesis, about 318,000 in all | Trial synthesis, Three-CMAC top to GDS and sign-off |

The requirements' throughput figure is the Gram matrix's. The matched
filter's rate is set by the broadcast of two SRAM words a cycle, not by the
CMACs (design review DR-17).

## Open items

- The top's recovery saves little: its own cells were 91% RVT before it,
  and most of its leakage lies in the SRAMs and tiles (1.039 to 1.037 mW at
  TT in its recorded run). The tile's recovery cut its leakage from 0.0098 to
  0.0061 mW.
- One control mutant survives in the sequencer (`first_slot` held at 0 after
  a descriptor's first cycle). Its extra products fall into accumulators
  that are cleared before any keep, so no port shows it; this is argued, not
  proved. The two-CMAC design's survivors were shown equivalent outside the
  repository; those proofs are not here and count as argued.
- The bench's matched-filter rate run has 4 cycles to spare (664 against
  668).
- The DRC deck samples windows of the die (36 of 64 in the tile, 303 of
  1,512 at the top); a marker in an unsampled window would not be seen.
- The broadcast timing and Gram keep-count checks are RTL assertions. The
  mutant simulations run without assertions, so those checks do not count
  toward the mutant score.
- The locked planned sizes (52,000 cells a tile, 32,000 of the top) are
  twice the requirements' estimates; nothing fails under them.
- The first `make signoff` (run 15) left the recovered tile OPEN on
  `record` alone, since it had no recorded row yet, and did not include the
  top's recovery. The second (run 18, 116 minutes) included both and ended
  with every level SIGNOFF PASS.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking cluster testbench, tile testbench, simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model in Python and its tests |
| `tests/` | case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, placement, scan, clock, routing, GDS and leakage-recovery scripts by level |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing, Vt mix |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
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
levels, for which the tile is routed to its hand-off views. It took 11 min
38 s in a clean clone at commit `454f875` on an otherwise idle machine
(17 min beside a sign-off run); the cluster's mutants are its longest part.
`make vdsp_tile-final` and `make vdsp_cluster-final` build a
level to GDS and hand-off views, and `make vdsp_tile-eco` and
`make vdsp_cluster-eco` run the leakage recovery on a frozen layout.
`make signoff` rebuilds both levels and both recoveries from a clean build
and runs their sign-off and the project's own checks (outside CI). `make vdsp_tile-feeds` and
`make vdsp_cluster-bumps` rewrite the sign-off configurations' supply
sources after an outline changes.
