Fast grade: trial, closure and sign-off
=======================================

The fast grade runs the frozen RTL (``7dd673c``) at 1,228.8 MHz (813.8 ps)
in the standard grade's outlines and pins. ``make GRADE=fast`` builds it
into ``build/*_fast`` with the fast grade's constraints, written by
``flow/common/grades.py`` from the standard ones: the period, and the
tile's ``rst_n`` with its own 25% / 75% split (design review DR-20).
Figures are in ps; setup at SS, hold at FF.

Trial placement (run 28)
------------------------

The first build changed only the period and the budgets, with scan flops,
clock gates, OCV and uncertainty in, and the flow's settings as in the
standard grade. Synthesis maps for the clock it is given, so the fast
netlist came out faster before any layout: the tile's synthesis estimate
read -104.5 ps against the standard grade's -157.7 ps for 90 ps more
period, at 19,424 cells against 18,952 (+2.5%), and its floorplan timing
+35.6 against -92.0 ps.

After detailed placement (ideal clocks, estimated wires), no tile endpoint
failed, by class (``make GRADE=fast path-classes PATH_LEVEL=vdsp_tile
PATH_STAGE=place PATH_SLACK=150``):

.. code-block:: text

   worst setup slack 51.0 ps; 1732 endpoints under the limit
   class                                     worst_ps endpoints  failing
   multiply                                      51.0       583        0
   result buffer                                 62.2       505        0
   accumulate                                    64.9       508        0
   rounding                                      66.6         6        0
   port out                                      74.9        68        0
   reset                                         87.1        57        0
   port in                                      115.0         5        0

The top's placement had one failing endpoint, at -10.1 ps, a result merge
on the west spine (``u_bcast.g_spine[0].g_row[3].merge_data[20]`` into the
spine's ``merge_data[20]``). No bank-read, broadcast or port path of the
top failed. Both levels went on to GDS with the standard grade's flow: the
tile's route stage read +12.8 ps and the top's final stage +15.8 ps with
hold +12.4 ps, no SLVT at either level. The per-stage gain that DR-24
asked for came from synthesis mapping for the shorter period, not from
SLVT.

The tile with its own hold margin (run 29)
------------------------------------------

DR-21's fix went into the flow's grade settings (``flow/common/grade.tcl``):
the fast tile's hold repair and recovery keep 8 ps in hand (5 in the
standard grade), and its recovery keeps 15 ps of setup at SS (10). The
tile's whole sign-off failed one goal::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 6156.1 (at most 6061)

The tile's floorplan sized the core from its own netlist at 58%, so the
larger fast netlist gave a 78.1 x 78.8 um tile, and the top's die grew
with it to 357.2 x 414.7 um. Fix: both grades take the outline that the
standard netlist gives (282 rows of 1,393 sites, 77.4 x 78.3 um); the fast
tile then starts at 58.9% utilization, within the floorplan check's 58%
plus or minus 2.

Both levels in the shared outlines (run 30)
-------------------------------------------

The tile through the flow: setup +48.6 after placement, +14.6 after the
tree, +22.9 after routing, hold +9.5 at FF, 33.5% LVT, no SLVT. The top:
+40.6 after placement with the tiles' views, -30.1 after the tree (one
spine merge group), +6.2 at global route after repair, +26.6 at the end
with hold +9.6 at FF, 20.4% LVT, no SLVT. Sign-off timing:

============================ ============ ============ ============ ============
level                        setup SS     hold FF      LVT          RVT
============================ ============ ============ ============ ============
tile, frozen                 +26.8        +5.0         33.5%        66.5%
tile, recovered              +18.4        +4.7         11.7%        88.3%
top, frozen                  +44.9        +4.7         20.4%        79.6%
top, recovered               +20.5        +4.7         3.9%         96.1%
============================ ============ ============ ============ ============

The tile's frozen figures come from its whole run (every check passed but
``record``, for which it had no row yet); the others from ``--only
timing``. The flow's own hold margin of 8 ps at the tile read +5.0 ps in
sign-off.

Flat timing of the fast pair (``make GRADE=fast check-flat-timing`` and
``check-flat-timing-eco``), with the top on OpenROAD's extraction:

============================ ============ ============ ===============
pair                         setup SS     hold FF      port registers
============================ ============ ============ ===============
frozen                       +22.9        +5.4         within 25.9
recovered                    +9.9         +4.9         within 25.9
============================ ============ ============ ===============

With the top on the router's own extraction, the recovered pair had read
-3.0 ps at SS, on top-only paths to ``m_axis_tdata`` that the top's
recovery had timed on OpenROAD's extraction; the flat check now reads the
same extraction as the recovery.

The own checks on the fast grade passed: floorplan and scan targets (tile
58.9%, chains of 2,120 a tile and 4,622 to 4,623 at the top), the scan
shift through every chain of both levels, the four-state reset on the
netlists, and the Vt mix (no SLVT at any stage; RVT 88.3% and 96.1% after
the recoveries).

Recorded sign-off runs (runs 31 to 36)
--------------------------------------

Each new configuration needs one whole run with ``--record`` before a
release can compare with it. The fast tile (run 31) and its recovery (run
32) passed::

   figures: ... die_area_um2=6059 ... power_mw=7.0143 period_ns=0.8138 setup_slack_ns=0.026788 hold_slack_ns=0.004969 ...
   SIGNOFF PASS vdsp_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=6.9334 period_ns=0.8138 setup_slack_ns=0.01836 hold_slack_ns=0.00469 ...
   SIGNOFF PASS vdsp_tile_fast_eco: 29 passed; not applicable: macros, antenna, levels, faults, record

The recovery's goal, a fifth off the frozen fast tile's 0.01007 mW at TT
over the workload, passed. The fast top's first recorded run (run 33)
failed one check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail vdsp_tile: no run of its own has judged this GDS; see 'signoff help levels'

and, without the tile's run, counted the tiles' power from their Liberty
alone (78.3 mW for the top). The fast tile's runs are named
``vdsp_tile_fast``, not after the macro, so the fast top's configurations
now name them (``report`` under ``[[macro]]``); ``--only levels`` then
passed. Its record rows were not kept. Meanwhile the standard top's tile
clock fix (record r14) came into the fast top too: rebuilt from the finish
stage, its flat timing reads setup +22.9 ps at SS and hold +5.8 ps at FF
frozen, +9.9 and +5.8 ps recovered, with the tiles' port registers within
20.5 ps (25.9 before).

The fast top's recorded run on the rebuilt layout (run 35) passed::

   figures: ... cell_area_um2=3835.5 wire_length_um=4.5971e+05 power_mw=190.54 period_ns=0.8138
            setup_slack_ns=0.044291 hold_slack_ns=0.005713 ...
   SIGNOFF PASS vdsp_cluster_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The fast top's recovery (96.1% RVT from 79.6%, setup kept at +20.0 ps on
OpenROAD's extraction) passed its recorded run (run 36); a first attempt at
it had been stopped to keep the machine's memory for the standard grade's
release run::

   figures: ... power_mw=189.21 period_ns=0.8138 setup_slack_ns=0.020498 hold_slack_ns=0.005713 ...
   SIGNOFF PASS vdsp_cluster_fast_eco: 31 passed; not applicable: antenna, faults, record

All four fast configurations now have their records. Both recoveries then
passed at the release bars (run 38; excerpts in
``runs/reports/vdsp_*_fast_eco_release.txt``)::

   SIGNOFF PASS vdsp_tile_fast_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_fast_eco: 32 passed; not applicable: antenna, faults

The clean ``make signoff`` of both grades at one commit, with the fast
hand-off set from it, is run 39 (record r16, Release 1.1).

Hand-off set and leakage of the fast grade
------------------------------------------

``make GRADE=fast handoff`` on the build of runs 31 to 36 wrote
``build/handoff_fast`` (``runs/reports/handoff_manifest_fast.tsv``); it
names the recorded runs, since no release run of both grades has been
made. Every fast Liberty view agreed with the fast leakage report, and the
committed fast views equalled the rebuilt ones. Both levels' LEF
abstracts have the same checksum as the standard grade's in run 34, so a
chip floorplan takes either grade with the same abstract. Leakage with no
clock and no switching (``make GRADE=fast leakage-report``, in
``runs/reports/leakage_fast_*.txt``), mW:

================================= =============== =============== ===============
level, before / after recovery    hot idle        TT 25 C         FF 0 C
================================= =============== =============== ===============
fast tile                         0.0871 / 0.0584 0.0082 / 0.0051 0.0049 / 0.0034
fast cluster with tiles and SRAMs 2.513 / 2.025   1.171 / 1.118   1.115 / 1.088
standard tile (run 34)            0.0829 / 0.0557 0.0078 / 0.0049 0.0047 / 0.0033
standard cluster (run 34)         2.429 / 1.982   1.162 / 1.114   1.110 / 1.086
================================= =============== =============== ===============

The standard grade after the fast grade's changes (run 37)
----------------------------------------------------------

The fast grade changed scripts that the standard grade runs too (the grade
settings that the tile's setup reads, the fixed tile outline, the per-grade
Makefile). At commit ``84e7a48`` the standard tile, the top and both
recoveries were rebuilt in an empty build folder and compared with release
1.0.1's build (run 34): the tile's and the top's final DEF and GDS, both
recoveries' DEF and the tile's Liberty view have the same SHA-256. The
standard grade's layouts, and so its sign-off figures, did not move.
