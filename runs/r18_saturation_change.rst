Release 1.3: symmetric saturation by metal and vias
===================================================

Release 1.3 makes the change planned with the spare cells: every 16-bit
part of ``m_axis_tdata`` that would leave as 0x8000 leaves as 0x8001. It is
made on release 1.2's recovered top of each grade with spare gates, metal
and vias alone, beside release 1.2's recovered tile. The RTL on main stays
frozen. The RTL, model and testbench changes are patches in
``eco/saturation/`` that ``make saturation-copy`` applies to a copy. The
method is in the specification (Spare cells, Symmetric saturation).
Figures are in ps, setup at SS and hold at FF in mode ``func``, unless a
line says otherwise.

Small finding first (run 44)
----------------------------

The top's reserve of 170 ps on the output data registers wrote the setup
uncertainty as a literal 27. It now reads the uncertainty from the
constraints and fails unless they set it exactly once. The top was rebuilt
from synthesis through its recovery in a folder of its own, for both
grades. The DEF and the database of the frozen and the recovered top were
byte for byte run 43's in both grades.

Function (run 46)
-----------------

``rtl.patch`` adds one function to ``vdsp_collect`` and wraps the load of
the output data register in it, and ``model.patch`` maps the model's output
beats the same way. The testbench needed no patch. It reads its expected
beats from the case folder, which the copy writes again with the patched
model. Against main's cases, only parts of 0x8000 change: 827 in
``extremes``, 618 in ``random``, 255 in ``mf_small``, 19 in ``alternating``
and 304 in the new case.

The directed case ``saturation`` runs matched filters over a diagonal,
weighted channel at shifts 0, 1, 2, 7 and 12. Its generator fails unless
each of the eight parts carries 0x8000 from a value below the range, from
exactly -32768 and from a value rounded to -32768, and each value one bit
away (0x0000, and 0x8000 with one of bits 0 to 14 set).

========================================== =====================================
run                                        result
========================================== =====================================
patched bench, both grades                 design 14 of 14, bench 15 of 15, Gram
                                           319 cycles, matched filter 664
patched bench on release 1.2's RTL         FAIL as it must: 11 of 15 runs pass,
                                           ``extremes``, ``mf_small``,
                                           ``random`` and ``saturation`` fail
coverage and mutants, patched RTL          lines 100%, branches 99.1%, mutants
                                           30 of 30 and 19 of 20 in control
hand-made mutants of the detect            36 of 36 caught
========================================== =====================================

The frozen RTL's first miss in the new case::

    expected tlast 0 tdata 0000a000810080088001900080808004
    got      tlast 0 tdata 0000a000810080088000900080808004
    BENCH FAIL: output beat 0 differs from the case file

Sign-off's draw of mutants put none into the new function, so a script of
our own (``make saturation-detect-mutants``) runs the saturation case
against mutants of it: each bit of the compared constant inverted, each of
bits 1 to 15 left out of the compare, either end of the loop over parts
cut, the OR made an AND, the compare inverted and the next part compared.
The control survivor is release 1.2's (``first_slot`` in the sequencer).
Sign-off allows twelve bench runs, so the saturation designs run the new
case in place of ``reset`` with seed 7; seed 13 stays.

The change as a stage (runs 45, 47 and 48)
------------------------------------------

The tables start from the readiness trial, which ``make readiness`` now
writes as ``MAPPING_FILE``. The stage rewires the table's spares on the
recovered database, and only the changed nets are routed. In a scratch
session every other net is held as special wiring, so the router can
neither move nor reroute it. The routes are then written into the edited
database, which never passes through DEF. Its LEF abstract equals release
1.2's byte for byte, and outside the ``NETS`` section its DEF equals
release 1.2's line for line.

Fast part 5. As the trial built it, its setup missed by 31.1 ps. Its bits
5, 9 and 15 are registered some 50 um south of the others, behind
inverters that stand by the rest of the part. Their long data nets to the
detect gates, on INVx1 drivers, took 90 ps, and bits 1 to 14 pass two hold
buffers (about 60 ps) first. Three mappings from other groups were tried
before the taps:

================================================================ ============
part 5 of the fast top, routed up to M7                            setup at SS
================================================================ ============
trial table: detect in ``output_7``, OR in ``output_8``            -31.1
detect in ``output_6``, OR in ``output_8``                         -37.6
detect in ``output_6``, OR in ``output_7``                         -12.6
bits 5, 9 and 15 on a NOR3 of ``output_6``, rest as the trial      -23.3
bits 1 to 14 ahead of the hold buffers, bits 5, 9 and 15 ahead     +46.0
of their inverters, a NAND2 and two inverters more from
``output_7``
================================================================ ============

Routing layers. Routed up to M7, as the top itself is, both tops passed
sign-off (run 47), but the standard pair's flat setup fell from +2.5 to
-0.9 ps. The worst flat path is the known one, the output data register
of ``m_axis_tdata[2]`` to its port. Its launch clock came 5.6 ps later.
The new wires ran beside the clock trunks in the east spine, and the clock
nets from ``clkbuf_1_0_0_clk`` to the register gained 0.1 to 1.0 fF each.
Trials on the standard top, with the flat setup and the least part setup
on the router's extraction:

=============================================== ============ =============
routing of the changed nets                     flat setup   least part
=============================================== ============ =============
M2 to M7                                        -0.9         +50.5
M2 to M7, twice the spacing on M4 to M7         +1.0         +25.1
M2 to M5, twice the spacing on M4 and M5        +1.7         +24.4
M2 to M4                                        +0.8         +33.8
M2 to M3                                        +1.3         +0.3
=============================================== ============ =============

M2 to M4 was kept for both grades. The standard top then changes only M1
to M4 and V1 to V3, and the fast top's parts gained setup (least +17.8
against +14.9 at M7). The fast top also removes the M5 to M7 wires of the
three nets that part 5 now reads ahead of its inverters, so its masks are
M1 to M7 and V1 to V6 (``make check-gds-saturation``).

Mapping and timing by part
--------------------------

Predicted is the readiness report of release 1.2 (run 43). Routed is the
part report on the router's extraction, and sign-off is the same report on
sign-off's own extraction of run 48 (``make
vdsp_cluster-saturation-parts-signoff``). The least of the sixteen
registers of a part is given. It is bit 0's in every part at SS.

Standard grade:

====== ================ ======= ======= ======== ======= ======= ========
part   groups, detect / setup   setup   setup    hold    hold    hold
       inverter / OR    predict routed  sign-off predict routed  sign-off
====== ================ ======= ======= ======== ======= ======= ========
0      6 / 4 / 4        +120.5  +100.1  +117.7   +35.3   +35.5   +33.7
1      5 / 7 / 7        +117.8  +98.5   +116.8   +37.4   +34.9   +33.9
2      8 / 7 / 8        +89.7   +33.8   +59.8    +32.2   +33.3   +31.3
3      9 / 9 / 9        +167.4  +128.7  +148.1   +31.0   +31.9   +30.2
4      0 / 0 / 0        +88.7   +76.8   +95.2    +27.1   +28.2   +26.9
5      2 / 2 / 2        +128.5  +119.8  +135.5   +26.9   +27.5   +25.6
6      3 / 3 / 3        +150.3  +149.5  +166.7   +23.7   +22.7   +20.4
7      1 / 1 / 1        +174.2  +165.6  +178.9   +21.6   +21.2   +19.9
====== ================ ======= ======= ======== ======= ======= ========

Fast grade:

====== ================ ======= ======= ======== ======= ======= ========
part   groups, detect / setup   setup   setup    hold    hold    hold
       inverter / OR    predict routed  sign-off predict routed  sign-off
====== ================ ======= ======= ======== ======= ======= ========
0      0 / 0 / 0        +135.8  +130.3  +145.4   +39.9   +41.2   +40.1
1      1 / 0 / 1        +121.3  +108.0  +120.9   +36.9   +38.2   +37.3
2      4 / 5 / 5        +58.3   +20.8   +32.7    +39.6   +42.1   +41.1
3      5 / 6 / 6        +115.3  +78.3   +94.4    +36.7   +37.7   +36.7
4      8 / 9 / 9        +33.7   +17.8   +34.3    +47.4   +48.0   +49.5
5      7 / 8 / 8        +18.0   +45.5   +60.7    +45.4   +52.6   +52.5
6      2 / 3 / 3        +102.4  +126.2  +139.8   +38.9   +39.5   +38.1
7      3 / 3 / 2        +64.9   +74.9   +91.7    +37.4   +36.6   +35.5
====== ================ ======= ======= ======== ======= ======= ========

Against sign-off's figure the prediction, on placement estimates, lay
between 30 ps optimistic (standard part 2) and 37 ps pessimistic (fast
part 6). Fast part 5 now stands 43 ps
above its prediction, by the taps that the trial did not use.

Figures before and after (run 48)
---------------------------------

============================ ============================== ==============================
figure                       standard, 1.2 / 1.3            fast, 1.2 / 1.3
============================ ============================== ==============================
setup at SS, sign-off        +21.7 / +11.0                  +16.3 / +17.7
hold at FF                   +5.6 / +5.8                    +7.2 / +7.2
hold at SS                   +33.1 / +33.1                  +36.0 / +37.9
flat setup / hold            +2.5 / +5.5 to +0.8 / +5.7     +14.1 / +7.0 to +14.1 / +7.0
power over the workload      174.43 / 174.44 mW             191.28 / 191.29 mW
leakage at TT (sign-off)     1.0378 / 1.0377 mW             1.0385 / 1.0384 mW
clock latency                537.3 / 537.8                  591.7 / 592.0
port skew                    41.4 / 40.9                    33.2 / 33.0
nets rerouted                220 (bound 236)                222 (bound 236)
cells added, removed,        0, 0, 0, 0                     0, 0, 0, 0
moved, resized
wire length                  456,838 / 459,659 um           458,777 / 461,235 um
vias                         275,887 / 278,075              277,973 / 280,056
spare gates used             72 of 256                      74 of 256
masks that change            M1 to M4, V1 to V3             M1 to M7, V1 to V6
============================ ============================== ==============================

The standard top's worst setup moved to ``merge_valid`` into
``u_collect.wr_ptr[6]``, a path that the change does not touch. Its nets
run among the new wires round the collector and lost 10.6 ps to their
coupling. Leakage is that of release 1.2, since no cell changed. The own
checks of the 1.3 top passed in both grades: scan shift through all 16
chains (4,622 and 4,623 flops), four-state reset of the netlist against
the 0x8001 cases, flat timing of the released recovered tiles with the 1.3
top, Vt mix (RVT 94.7% standard, 92.7% fast), the floorplan and scan
check with the spares counted as used and free (no tie cell feeds a
used gate), the GDS layer comparison,
and the self-test of the new checks (the layer comparison fails on a box
added on the active layer and on a tile moved by a site).

The reports of the 1.3 tops (``make leakage-report sram-paths-saturation
handoff-1.2 handoff``, on run 48's extraction): leakage at hot idle
2.020 mW with tiles and SRAMs in the standard grade, the recovered top's
to the microwatt, since no cell changed; into the SRAMs, hold at FF
+18.3 ps (standard, 1.2 +17.8) and +23.0 ps (fast, unchanged) against the
derated 55 ps, setup at SS +175.6 and +153.4 ps. Both hand-off sets were
built with the 1.3 top, its LEF release 1.2's byte for byte and every
kept view the same as committed, and release 1.2's sets beside them
(development build at b1f04f4 with document changes; manifests in
``runs/reports/``, ``handoff_manifest_saturation.tsv`` and
``handoff_manifest_fast_saturation.tsv``).

Sign-off excerpt (run 48, standard grade)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS vdsp_cluster_saturation: 31 passed; not applicable: antenna, faults, record

![Standard top after the change: changed nets and spare groups highlighted in the east spine](pictures/cluster_saturation_changes.png)

Release bars (run 49)
---------------------

Both changed tops then passed at the release bars, with the lock check and
the record check against run 48 (``vdsp_cluster_saturation_release.txt``
and ``vdsp_cluster_fast_saturation_release.txt`` in ``runs/reports/``)::

    PASS  lock         2 of 2 items passed
    PASS  frozen       17 of 17 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS vdsp_cluster_saturation: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vdsp_cluster_fast_saturation: 32 passed; not applicable: antenna, faults

``make signoff`` now runs both grades side by side. A run from an empty
build in a checkout beside the locked limits, at 5fc67ea, passed both
grades' tiles in 40 minutes and was stopped during the frozen tops'
sign-off, since it would not have ended within the session: three
top-level runs a grade take some 45 minutes each, most of it DRC. Release
1.3 was therefore not yet released at run 49.

Release run (run 50)
--------------------

``make signoff`` ran from an empty build folder at b1d1027 in a checkout
beside the locked limits, both grades side by side, and ended with exit 0
after 131 minutes. All ten sign-off runs passed with the lock check
passing in each (sign-off lines in ``runs/reports/run50/``)::

    SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vdsp_cluster_saturation: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vdsp_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdsp_cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vdsp_tile_fast_eco: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS vdsp_cluster_fast_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vdsp_cluster_fast_saturation: 32 passed; not applicable: antenna, faults

The recoveries and both 1.3 tops ran with ``--release``. Every own check
of both grades passed: the floorplan and scan targets (1.3 tops: 72 and 74
of 256 spare gates and flops used), scan shift through all chains,
four-state reset, flat timing of the frozen, recovered and 1.3 pairs, Vt
mix, the GDS layer comparison and the self-test of the release 1.3
checks, which failed as it must on an Active box, a moved tile and an open
spare input. Both grades' hand-off sets of 1.3 and of 1.2 were built; the
1.3 top's LEF is release 1.2's byte for byte, and each Liberty view agrees
with the leakage report.

The run rebuilt what was judged before. The DEF and GDS of both grades'
tiles, tops and recoveries have run 43's checksums, the 1.3 tops' DEF, GDS
and database those of runs 48 and 49, and the hand-off files those of the
earlier manifests (``handoff_manifest_1.3.tsv`` and
``handoff_manifest_fast_1.3.tsv`` for this run's 1.3 sets). Every
sign-off figure and the parts' slack on sign-off's extraction equal
runs 48 and 49's:

==================================== ================ ================
run 50                               standard         fast
==================================== ================ ================
1.3 top setup at SS / hold at FF     +11.0 / +5.8     +17.7 / +7.2
1.3 top hold at SS                   +33.1            +37.9
flat pair with the 1.3 top           +0.8 / +5.7      +14.1 / +7.0
hold into an SRAM at FF (1.3 top)    +18.3            +23.0
leakage at hot idle, top with tiles  2.020 mW         2.052 mW
power over the workload at TT        174.44 mW        191.29 mW
==================================== ================ ================

Release 1.3 is released at b1d1027 with this run. The commits after it
add the patched model tests (below) and change documents and records.

What failed on the way
----------------------

* The edit first stopped on a dont-touch spare (ODB-0369): the mark is now
  lifted before a gate's output is connected.
* The first database was read back from the spliced DEF. Its LEF abstract
  listed the supply pins first, so it was not release 1.2's byte for byte.
  The routes are now encoded into the edited database instead.
* The synthesis of the patched copy found no copy, because the top's rules
  were read before the patch rules. The include order changed.
* A first run of the new checks rebuilt the top's stages under the
  recovered tile's LEF path while two sign-off runs were going, because a
  recursive make overrode the tile LEF variable. It was stopped and the
  checks now pass the tile's LEF in a variable of their own. The rebuilt
  stages gave the same DEF, GDS and synthesized netlist checksums.
* The layer comparison first flagged the new V1 vias, which carry M1 pads,
  as moved placements. M1 is now among the layers that may change.
* A keep-out of obstructions beside the clock wires left 23,734 router
  markers against held nets that already stood there, and was dropped.
* Routed up to M7, the standard pair failed its flat timing (run 47).
* The first release run of ``make signoff`` did not fit its session
  (above); run 50 did.

Not done or left open
---------------------

* ``make signoff`` of all ten configurations from an empty build at a
  release commit, and with it the README's target table from that run.

* The flat setup of the standard pair is +0.8 ps, 1.7 ps below release
  1.2's, on the same output port path.
* The standard top's worst setup fell from +21.7 to +11.0 ps by coupling
  onto the collector's write pointer path.
* The readiness report's prediction rests on placement estimates and was
  up to 30 ps optimistic (standard part 2).
* The new case replaces one reset run of the saturation designs because
  sign-off allows twelve bench runs. The saturation bench ran 40 to 54 s
  on a loaded machine against the 40 s that the design description gives.
* Up to run 49 the model's own tests were not patched: 27 of them expect
  0x8000 and fail on the patched model, which was checked through the
  bench alone. After run 49 they are patched in the copy as well
  (``make saturation-model-tests``, in CI): all 91 pass on the patched
  model and 27 fail on release 1.2's model. The copy's RTL, testbench and
  cases are unchanged by it.
* Unchanged from release 1.2: the sequencer survivor argued, not proved;
  the SRAMs' typical view; sign-off's top leakage without the tiles; the
  router's against OpenROAD's extraction; the matched-filter rate's 4
  cycles of margin; the DRC deck's window sampling; RTL assertions outside
  the mutant simulations; the locked planned sizes; one RC set.
