Release 1.0
===========

Release 1.0 is commit ``76e96b3`` (RTL ``7dd673c``). The accepted design at
each level is the leakage-recovered layout, so the hand-off views, the
leakage report and the release bars are all taken on the recovered tile
and top.

Release runs (run 20)
---------------------

On the build of commit ``e8986e4``, whose layouts are those of run 18, we
ran the recovered configurations at the release bars, where nothing may be
open and an extra bench does not count::

   signoff run signoff/vdsp_tile_eco.toml --release --out build/signoff/vdsp_tile_eco_release
   signoff run signoff/vdsp_cluster_eco.toml --release --out build/signoff/vdsp_cluster_eco_release

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 572 s
           note: survivor 90 (control): rtl/vdsp_tile.sv:379: kept_shift_gate.enable inverted
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 780 s
           note: survivor 107 (control): rtl/vdsp_sequencer.sv:240: the value after 'else if (slot_end) begin' stuck at 0 ...
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults

Without the tile's own bench the tile's kept-shift-gate mutant survives,
and the tile's draw still catches 100% of all mutants and 95% in control
logic. The whole check lists are in the report excerpts of both runs. On
the same build, ``make check-flat-timing-eco`` timed the recovered pair
flat and ``make leakage-report`` wrote the leakage of each level.

The sequencer's survivor 107 went to the equivalence tool
(``make vdsp_cluster-mutant-first_slot_hold``, on the flat cluster from 16
cycles of reset). Each netlist was proved against its own RTL, and both
cross proofs ended undecided (exit 2 after 1,745 s and 1,706 s of a
2,400 s budget, no difference found). The control mutant
``first_slot_start``, which changes the ports, ended with exit 1 in both
directions. The survivor stays argued, not proved.

Clean rebuilds (runs 21 and 22)
-------------------------------

``make signoff`` ran in a fresh checkout with an empty build folder, first
at ``d229158`` (run 21, 3,251 s) and then at the release commit
``76e96b3`` (run 22, 3,087 s, 51 minutes). Both rebuilt both levels and
both recoveries, ran the four whole sign-off runs (the recoveries with
``--release``), every own check, the hand-off set, the leakage report and
the pictures, and ended with exit status 0. Between the two, the committed
LEF and Liberty lost their first line, the stamp of the tool that wrote
them, and sign-off now compares them with stamp-free copies in
``build/views``. Run 22's output:

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults
   vdsp_tile: FLOORPLAN PASS
   vdsp_cluster: FLOORPLAN PASS
   scan shift: PASS            (tile 2 x 2,120 flops, top 16 chains of 4,622 to 4,623)
   reset xcheck: PASS          (RTL, then netlists)
   flat timing of stage final: PASS   (frozen pair, then recovered pair)
   vt mix: PASS
   handoff: 22 files in build/handoff, commit 76e96b3e559c
   handoff: vdsp_tile: build/signoff/vdsp_tile_eco PASS
   handoff: vdsp_cluster: build/signoff/vdsp_cluster_eco PASS
   same as committed: (all eight LEF and Liberty views)
   make signoff exit 0 after 3087 s

=============================== ============= ============= ============== ==============
figure                          tile          top           tile recovered top recovered
=============================== ============= ============= ============== ==============
setup at SS                     +15.5 ps      +86.4 ps      +12.8 ps       +19.3 ps
hold at SS / FF                 +28.7 / +8.3  +24.3 / +4.9  +31.7 / +8.5   +27.8 / +4.9
static IR drop                  0.24%         1.36%         0.24%          1.36%
power over the workload, TT     6.34 mW       175.96 mW     6.27 mW        174.81 mW
clock arrival at SS             172.6 ps      536.5 ps      172.5 ps       536.5 ps
=============================== ============= ============= ============== ==============

The own flat timing check gave setup +20.4 ps at SS and hold +8.3 ps at FF
on the frozen pair, and +4.9 ps and +8.3 ps on the recovered pair, with
the tiles' port registers within 26.1 ps of the top's mean in both. The
recovered pair's worst setup path lies inside ``u_tile_12`` (``op[16]`` to
a CMAC register), which the tile's own sign-off reads at +12.8 ps.

Every figure equals that of runs 11, 13, 16 and 17 in runs 21 and 22, and
``record`` passed in all four runs of each. In run 22's hand-off set the
GDS, netlists, SPEF and SDC files have the same sizes and SHA-256 as those
built in run 20 in another build folder, GDS included, since the GDS is now
streamed without a date. Its LEF and Liberty equal the committed views.
``runs/reports/handoff_manifest.tsv`` is run 22's manifest.

The base and recovery runs read one common configuration for each level.
In each run's constraints as read (every mode and corner), the clocks,
uncertainty, derates, drivers, loads and the 729 (tile) and 899 (top)
budget lines are the same between base and recovery, apart from the
register that serves as reference pin: it is the register nearest the
mean arrival, and the tile's recovered flops load its tree differently.

Leakage at hot idle
-------------------

``make leakage-report`` reads each level's final database with no clock
and no switching, at SS (0.63 V, 100 C) and at TT. The tile's timing view
carries no leakage, so the top's report counts each tile from the tile's
own. The SRAM has a typical view only, which serves every corner. The four
reports are in ``runs/reports/`` (leakage of each level, frozen and
recovered).

============================= ============ ============ ========= =========
leakage (mW)                  hot frozen   hot recov.   TT frozen TT recov.
============================= ============ ============ ========= =========
tile                          0.0829       0.0557       0.0078    0.0049
top's own cells               0.0668       0.0574       0.0058    0.0048
16 tiles                      1.3268       0.8913       0.1248    0.0777
8 SRAMs (typical view)        1.0312       1.0312       1.0312    1.0312
top in all                    2.4248       1.9799       1.1618    1.1137
============================= ============ ============ ========= =========

Sign-off's leakage figure for the top (1.039 and 1.037 mW, at TT over the
workload) is the SRAMs' 1.031 mW and the top's own cells. It leaves the
tiles out, which is why it barely moved with the tiles' recovery.

The leakage summary stops with exit 1 on a report with its last line cut
off, and the hand-off script on a missing file, as tried by hand.

Not checked
-----------

The SRAMs' leakage at 100 C, their hold at FF and their layout are not in
the kit's view. The DRC deck sampled 36 of the tile's 64 windows and 303
of the top's 1,512. The sequencer's survivor is argued, not proved.
