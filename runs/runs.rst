Runs
====

The RTL was frozen at commit ``7dd673c``, the three-CMAC design. Runs 9 to
50 are on that RTL (the release 1.3 tops of runs 45 to 50 on a patched copy
of it). Revision B (runs 52, 53 and 55 to 58) changes it for two reasons: release
1.3's saturation, and CMAC 1's discarded Gram work, which the power profile
of run 51 put at a fifth of the logic's power.

The first freeze, at commit ``97230c2`` (runs 4 to 8), held the two-CMAC
design. It was lifted for DR-16 of the design review: the trial synthesis
counted 12,591 cells a tile with two CMACs against an estimate of 26,000,
three CMACs fit the 16-entry bank with two own values and a shared read
port, and the requirements accept three. The Gram goal became 373 cycles.

One line per run that decided something. Slack is worst setup slack at SS
(5% derate, 27 ps uncertainty) and hold is worst hold slack at FF, both in
ps in mode ``func``; placement runs use ideal clocks and estimated wires.
Overflow is global-route overflow, DRC the router's count, area the cell area
in um2 without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 2,007
     - Trial synthesis
   * - 2
     - tile
     - placement
     - +13.1
     - 0
     - +2.4
     - not run
     - not run
     - 2,309
     - Tile placement
   * - 3
     - cluster
     - placement
     - +84.0
     - 0
     - -7.5
     - not run
     - not run
     - 75,134
     - Cluster placement
   * - 4
     - tile
     - sign-off (PASS)
     - +22.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,398
     - Tile to GDS and sign-off
   * - 5
     - cluster
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - Coverage and surviving mutants
   * - 6
     - cluster
     - sign-off (FAIL)
     - +84.4
     - 0
     - +3.5
     - 0
     - 1
     - 3,658
     - Top to GDS and sign-off
   * - 7
     - cluster
     - sign-off (OPEN)
     - +46.3
     - 0
     - +8.3
     - 0
     - 0
     - 3,737
     - Top to GDS and sign-off
   * - 8
     - cluster
     - sign-off (OPEN, record only)
     - +75.9
     - 0
     - +12.0
     - 0
     - 0
     - 3,684
     - Top to GDS and sign-off
   * - 9
     - tile
     - synthesis, three CMACs
     - --
     - --
     - --
     - --
     - --
     - 3,012
     - Trial synthesis
   * - 10
     - tile
     - sign-off preview (FAIL, drc)
     - +14.7
     - 0
     - +8.1
     - 0
     - 0
     - 3,576
     - Three-CMAC tile to GDS and sign-off
   * - 11
     - tile
     - sign-off (PASS)
     - +15.5
     - 0
     - +8.3
     - 0
     - 0
     - 3,576
     - Three-CMAC tile to GDS and sign-off
   * - 12
     - cluster
     - placement
     - +36.2
     - 0
     - -1.0
     - not run
     - not run
     - 106,201
     - Three-CMAC top to GDS and sign-off
   * - 13
     - cluster
     - sign-off (PASS)
     - +86.4
     - 0
     - +4.9
     - 0
     - 0
     - 3,740
     - Three-CMAC top to GDS and sign-off
   * - 14
     - tile
     - leakage recovery, partial sign-off
     - +12.8
     - 0
     - +8.5
     - --
     - --
     - 3,576
     - Leakage recovery
   * - 15
     - both
     - make signoff, clean rebuild (tile PASS, top PASS)
     - +15.5 / +86.4
     - 0
     - +8.3 / +4.9
     - 0
     - 0
     - 3,576 / 3,740
     - Clean rebuild and sign-off
   * - 16
     - tile
     - recovered, sign-off (PASS)
     - +12.8
     - 0
     - +8.5
     - 0
     - 0
     - 3,576
     - Leakage recovery
   * - 17
     - cluster
     - recovered, sign-off (PASS)
     - +19.3
     - 0
     - +4.9
     - 0
     - 0
     - 3,740
     - Leakage recovery
   * - 18
     - both
     - make signoff, clean rebuild with both recoveries (all four PASS)
     - +15.5 / +86.4
     - 0
     - +8.3 / +4.9
     - 0
     - 0
     - 3,576 / 3,740
     - Second clean rebuild and sign-off
   * - 19
     - tile
     - density 0.70, 0.60 and 0.59 to GDS, timing sign-off (0.70 kept)
     - +15.5 / +21.1 / +8.9
     - 0
     - +8.3 / +6.4 / +8.5
     - 0
     - 0
     - 3,576 at 0.70
     - Tile placement density
   * - 20
     - both
     - recovered levels at the release bars (both PASS), leakage report, flat timing of the recovered pair, mutant proof (undecided)
     - +12.8 / +19.3
     - 0
     - +8.5 / +4.9
     - 0
     - 0
     - 3,576 / 3,740
     - Release 1.0
   * - 21
     - both
     - make signoff at d229158, clean rebuild (all four PASS, recoveries at the release bars), hand-off set; its committed views still carried the writing tool's stamp
     - +15.5 / +86.4 / +12.8 / +19.3
     - 0
     - +8.3 / +4.9 / +8.5 / +4.9
     - 0
     - 0
     - 3,576 / 3,740
     - Release 1.0
   * - 22
     - both
     - make signoff at the release commit 76e96b3, clean rebuild (all four PASS, recoveries at the release bars), hand-off set
     - +15.5 / +86.4 / +12.8 / +19.3
     - 0
     - +8.3 / +4.9 / +8.5 / +4.9
     - 0
     - 0
     - 3,576 / 3,740
     - Release 1.0
   * - 23
     - top
     - timing sign-off (``--only timing``) of release 1.0's frozen top with the SRAM checks derated to 55 ps
     - +86.4
     - 0
     - +4.9 (into an SRAM +10.7, was +15.7)
     - 0
     - 0
     - 3,740
     - SRAM checks derated
   * - 24
     - top
     - top rebuilt with the derated checks, whole sign-off with ``--record`` (PASS)
     - +40.9
     - 0
     - +8.2 (into an SRAM +17.5)
     - 0
     - 0
     - 3,853
     - SRAM checks derated
   * - 25
     - top
     - recovery on the router's extraction, whole sign-off: one endpoint misses by 0.1 ps
     - -0.1
     - -0.1
     - +8.2
     - 0
     - 0
     - 3,853
     - SRAM checks derated
   * - 26
     - top
     - recovery on OpenROAD's extraction, whole sign-off with ``--record`` (PASS)
     - +20.5
     - 0
     - +8.2
     - 0
     - 0
     - 3,853
     - SRAM checks derated
   * - 27
     - both
     - make signoff at dad38f0: all four sign-offs PASS (recoveries at the release bars), own flat timing check failed (a tile's port registers 30.6 ps from the top's mean at FF)
     - +15.5 / +40.9 / +12.8 / +20.5
     - 0
     - +8.3 / +8.2 / +8.5 / +8.2
     - 0
     - 0
     - 3,576 / 3,853
     - SRAM checks derated
   * - 28
     - both, fast
     - fast grade trial: period and budgets only, to GDS (tile placement +51.0, no endpoint failing; top placement -10.1 on one spine merge)
     - +12.8 / +15.8 (flow)
     - 0
     - -- / +12.4 (flow)
     - 0
     - 0
     - --
     - Fast grade
   * - 29
     - tile, fast
     - tile with 8 ps hold margin, whole sign-off: die-area goal missed (6,156.1 um2), outline sized by its own netlist
     - +22.7
     - 0
     - +9.0
     - 0
     - 0
     - --
     - Fast grade
   * - 30
     - both, fast
     - both levels in the shared outlines to GDS and recovery; tile whole sign-off (all but record), timing sign-off of the others, flat timing frozen and recovered, own checks
     - +26.8 / +44.9 / +18.4 / +20.5
     - 0
     - +5.0 / +4.7 / +4.7 / +4.7
     - 0
     - 0
     - 3,600
     - Fast grade
   * - 31
     - tile, fast
     - fast tile, whole sign-off with ``--record`` (PASS)
     - +26.8
     - 0
     - +5.0
     - 0
     - 0
     - 3,600
     - Fast grade
   * - 32
     - tile, fast
     - fast tile's recovery, whole sign-off with ``--record`` (PASS, goal at most 0.0080 mW met)
     - +18.4
     - 0
     - +4.7
     - 0
     - 0
     - 3,600
     - Fast grade
   * - 33
     - top, fast
     - fast top, whole sign-off with ``--record``: levels failed (the fast tile's runs not found under the macro's name); rows not kept
     - +44.9
     - 0
     - +4.7
     - 0
     - 0
     - 3,836
     - Fast grade
   * - 34
     - both
     - make signoff at the release commit 666c01a, clean rebuild (all four PASS, recoveries at the release bars, every own check), hand-off set
     - +15.5 / +40.5 / +12.8 / +20.7
     - 0
     - +8.3 / +6.4 / +8.5 / +6.4
     - 0
     - 0
     - 3,576 / 3,853
     - SRAM checks derated
   * - 35
     - top, fast
     - fast top after the tile clock fix, whole sign-off with ``--record`` (PASS)
     - +44.3
     - 0
     - +5.7
     - 0
     - 0
     - 3,836
     - Fast grade
   * - 36
     - top, fast
     - fast top's recovery, whole sign-off with ``--record`` (PASS, goal at most 1.043 mW met)
     - +20.5
     - 0
     - +5.7
     - 0
     - 0
     - 3,836
     - Fast grade
   * - 37
     - both
     - standard grade rebuilt at 84e7a48 after the fast grade's changes: tile, top and both recoveries byte for byte those of run 34
     - --
     - --
     - --
     - 0
     - 0
     - 3,576 / 3,853
     - Fast grade
   * - 38
     - both, fast
     - both fast recoveries at the release bars (``--release``, both PASS)
     - +18.4 / +20.5
     - 0
     - +4.7 / +5.7
     - 0
     - 0
     - 3,600 / 3,836
     - Fast grade
   * - 39
     - both, both grades
     - make signoff at the release commit 8c1c070, clean rebuild of both grades (all eight PASS, recoveries with ``--release``, lock not found from that checkout; every own check), both hand-off sets
     - +15.5 / +40.5 / +12.8 / +20.7; fast +26.8 / +44.3 / +18.4 / +20.5
     - 0
     - +8.3 / +6.4 / +8.5 / +6.4; fast +5.0 / +5.7 / +4.7 / +5.7
     - 0
     - 0
     - 3,576 / 3,853; fast 3,600 / 3,836
     - Release 1.1
   * - 40
     - both, both grades
     - the four recoveries of run 39's build at the release bars from a checkout beside the limits (lock checked)
     - +12.8 / +20.7; fast +18.4 / +20.5
     - 0
     - +8.5 / +6.4; fast +4.7 / +5.7
     - 0
     - 0
     - 3,576 / 3,853; fast 3,600 / 3,836
     - Release 1.1
   * - 41
     - both, both grades
     - spare-cell base trials from the floorplan to the recovered top and the readiness report, at commits 4d54e80 to bbbe0c3; the top's tree at 45 ps skew tried on release 1.1's placement from the clock stage on
     - frozen top +81.8 (standard) and +28.1 (fast) at the last trial
     - 0
     - --
     - 0
     - 0
     - --
     - Spare-cell base
   * - 42
     - both, both grades
     - all eight configurations on the spare-cell base, whole runs with ``--record`` on the layouts of bbbe0c3's flow, which the later commits to d2a2e9d do not change (all PASS; the four recoveries again after the disk filled)
     - +15.1 / +81.8 / +12.4 / +21.7; fast +23.1 / +28.1 / +18.6 / +16.3
     - 0
     - +9.1 / +5.6 / +8.9 / +5.6; fast +9.5 / +7.2 / +9.5 / +7.2
     - 0
     - 0
     - 3,619 / 3,753; fast 3,651 / 3,761
     - Spare-cell base
   * - 43
     - both, both grades
     - make signoff at the release commit d2a2e9d from a checkout beside the limits, clean rebuild of both grades (all eight PASS with the lock check passing, recoveries with ``--release``; every own check; readiness READY at SS and FF in both grades), both hand-off sets
     - +15.1 / +81.8 / +12.4 / +21.7; fast +23.1 / +28.1 / +18.6 / +16.3
     - 0
     - +9.1 / +5.6 / +8.9 / +5.6; fast +9.5 / +7.2 / +9.5 / +7.2
     - 0
     - 0
     - 3,619 / 3,753; fast 3,651 / 3,761
     - Release 1.2
   * - 44
     - top, both grades
     - the top rebuilt from synthesis to its recovery at cb23158, where the reserve for the planned change adds to the setup uncertainty that the constraints set, in a folder of its own; the DEF and database of the frozen and recovered tops of both grades byte for byte those of run 43
     - as run 43
     - 0
     - as run 43
     - 0
     - 0
     - as run 43
     - Release 1.3
   * - 45
     - top, both grades
     - saturation stage trials on the recovered tops, routed up to M7, per-part slack on the router's extraction; the fast grade's part 5 from the trial table (-31.1), detect gates in ``output_6`` with the OR in ``output_8`` (-37.6) or ``output_7`` (-12.6), its far bits on a gate of ``output_6`` (-23.3), and read ahead of hold buffers and inverters (+46.0)
     - standard parts +50.5 to +164.9; fast +14.9 to +133.3 with part 5 at +46.0
     - 0
     - parts +20.1 (standard), +36.9 (fast)
     - 0
     - 0
     - --
     - Release 1.3
   * - 46
     - top, RTL
     - patched copy: bench of both grades' saturation configurations PASS (Gram 319 cycles), the patched bench on release 1.2's RTL FAIL as it must (11 of 15 runs), coverage and mutants at the release bars, 36 of 36 hand-made detect mutants caught; ``make ci`` 613 s on a loaded machine
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.3
   * - 47
     - top, both grades
     - whole sign-off of both changed tops routed up to M7, ``--record`` (both PASS), then the own checks: the standard pair's flat setup -0.9 ps (FAIL; the new wires beside the clock trunks moved the output data registers' clock by some 5 ps); routing trials for the standard top, flat setup and least part slack: M7 with twice the spacing on M4 to M7 +1.0 / +25.1, M5 with twice the spacing +1.7 / +24.4, M4 +0.8 / +33.8, M3 +1.3 / +0.3
     - +15.6; fast +15.2
     - 0
     - +5.7; fast +6.7
     - 0
     - 0
     - --
     - Release 1.3
   * - 48
     - top, both grades
     - the two changed tops routed on M2 to M4 at dd3ae0a, whole sign-off with ``--record`` (both PASS, 220 and 222 nets rerouted, no cell added, removed, moved or resized), per-part slack on sign-off's extraction, every own check of the 1.3 tops and the self-test of the new checks (all PASS)
     - +11.0; fast +17.7
     - 0
     - +5.8; fast +7.2
     - 0
     - 0
     - 3,753; fast 3,761
     - Release 1.3
   * - 49
     - top, both grades
     - both changed tops at the release bars (``--release``) on run 48's layouts: SIGNOFF PASS with the lock and record checks; ``make signoff`` of all ten configurations from an empty build in a checkout beside the limits at 5fc67ea gave SIGNOFF PASS for both grades' tiles and was stopped during the frozen tops' sign-off, for lack of session time (not a release run)
     - +11.0; fast +17.7
     - 0
     - +5.8; fast +7.2
     - 0
     - 0
     - 3,753; fast 3,761
     - Release 1.3
   * - 50
     - both, both grades
     - make signoff at the release commit b1d1027 from an empty build in a checkout beside the limits, both grades side by side (131 minutes, exit 0): all ten PASS with the lock check passing (recoveries and both 1.3 tops with ``--release``), every own check of both grades and the release 1.3 checks' self-test, hand-off sets of 1.3 and 1.2; every layout byte for byte run 43's or, for the 1.3 tops, run 48's
     - +15.1 / +81.8 / +12.4 / +21.7 / +11.0; fast +23.1 / +28.1 / +18.6 / +16.3 / +17.7
     - 0
     - +9.1 / +5.6 / +8.9 / +5.6 / +5.8; fast +9.5 / +7.2 / +9.5 / +7.2 / +7.2
     - 0
     - 0
     - 3,619 / 3,753 / 3,753; fast 3,651 / 3,761 / 3,761
     - Release 1.3
   * - 51
     - both, both grades
     - release 1.3's power measured again on run 50's build: tile 0, tile 8 and the top over the workload window, its Gram part and the idle tail, 18 power-only runs; the committed baseline
     - --
     - --
     - --
     - --
     - --
     - --
     - r19
   * - 52
     - both, both grades
     - revision B trials: CMAC 1's hold on discarded Gram products on a trial tile (tile 0 9.067 to 7.950 mW, tile 8 9.100 to 7.464 mW); downsizing by slack (tile 0.4%, taken out); the output registers' tap and the tiles' lead; recovery variants against the flat check and the leakage bar
     - --
     - --
     - --
     - --
     - --
     - --
     - r19
   * - 53
     - both, both grades
     - revision B at a698be3 in a development build: standard tile, top and recovered tile SIGNOFF PASS with --record, recovered top SIGNOFF PASS with --record; fast tile FAIL (clock slew at TT); own checks: flat timing of all four pairs, Vt mix, leakage (standard met, fast missed); power report of both grades: 135.151 mW standard (-14.53%), 153.936 mW fast (-13.75%)
     - +18.6 / +77.5 / +15.9; fast +20.1
     - 0
     - +9.6 / +2.5 / +10.2; fast +5.0
     - 0
     - 0
     - --
     - r19
   * - 54
     - both, both grades
     - make power-baseline: release 1.3's recovered tiles and tops rebuilt from b1d1027 with the power patch, 18 power runs; logic figures 158.133 and 178.485 mW, equal to run 51's (the fast top's runs repeated by hand after the target's two path fixes)
     - --
     - --
     - --
     - --
     - --
     - --
     - r19
   * - 55
     - both, both grades
     - development build from empty with both levels' views written with scan_en free and the tile's overloaded tree buffers upsized: standard tile SIGNOFF PASS (+14.5 / +8.9), fast tile passes every check but its old record (clock slew at TT 42.9 ps); standard top's sign-off slack run FAIL, setup -16.0 ps on m_axis_tready into the collector; view pin check fails on every view committed before; one unconstrained endpoint counted
     - +14.5 / -16.0; fast +21.3
     - --
     - +8.9 / +8.4; fast +8.1
     - 0
     - 0
     - --
     - r20
   * - 56
     - top, both grades
     - trials of the top on the same scripts with each tile change alone (finish +29.4 and +70.0 ps against +61.3 before and -7.8 with both) and with hold repair keeping the top's 20 ps setup floor at global route and the routes (sign-off +42.0 / +9.1 standard, +6.4 / +10.4 fast) and also after the tree (+26.8 / +8.3, +8.8 / +11.5; kept)
     - --
     - --
     - --
     - --
     - --
     - --
     - r20
   * - 57
     - both, both grades
     - development build at 932fba6 with the regenerated views (13c6582, 1c9f03f): all eight sign-off runs SIGNOFF PASS (fast tile, tops and recoveries with --record, records at 5d8c524); own checks of both grades: floorplan and scan targets, scan shift, four-state reset, flat timing of frozen and recovered pairs, Vt mix, view pins, clock report; leakage standard met, fast missed; power report
     - +14.5 / +26.8 / +11.3 / +21.2; fast +21.3 / +8.8 / +18.1 / +8.8
     - 0
     - +8.9 / +8.3 / +8.6 / +8.4; fast +8.1 / +11.5 / +8.1 / +11.5
     - 0
     - 0
     - --
     - r20
   * - 58
     - both, both grades
     - make -k signoff from an empty build at 5d8c524 beside the locked limits, 140 minutes: all eight sign-off runs SIGNOFF PASS with the lock (recoveries with --release), layouts byte for byte run 57's; own checks pass but the fast grade's hot-idle leakage (2.0816 mW, bar 2.0728) and the readiness trial of release 1.3's change (NOT READY, both grades); exit 2; power 135.205 / 153.312 mW (-14.50% / -14.10%); hand-off sets with manifests
     - +14.5 / +26.8 / +11.3 / +21.2; fast +21.3 / +8.8 / +18.1 / +8.8
     - 0
     - +8.9 / +8.3 / +8.6 / +8.4; fast +8.1 / +11.5 / +8.1 / +11.5
     - 0
     - 0
     - --
     - r20
