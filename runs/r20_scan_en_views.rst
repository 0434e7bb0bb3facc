Timing views with scan_en, one unconstrained endpoint, and both grades signed off
===================================================================================

Two checks were weaker than the design review claims. The hand-off timing
views of both levels were written under the functional constraints, which
hold ``scan_en`` at 0, so in every view the ``scan_en`` pin had no setup
or hold group. The top's shift mode therefore timed nothing from the top's
``scan_en`` tree into the tiles, although that pin drives the scan enable
of 4,240 flops and the test enable of every clock gate in a tile. And the
stage reports counted unconstrained endpoints from the timer's plural
message only, so a single one read as none. This record covers runs 55 to
58. Setup is in ps at SS and hold in ps at FF in mode ``func`` unless a line
says otherwise.

Views and the pin check
-----------------------

Both levels' views are now written with ``scan_en`` free: the case analysis
is lifted while the model is written and set again for the report and the
constraints file. On a tile database the two models differ only in the
``scan_en`` pin, which gains setup and hold, and in the ``scan_in`` arcs,
which now follow the scan path of shift mode (a few ps either way).

``checks/view_pins.py`` requires setup and hold on every data input of a
view (``make check-views`` on both levels, frozen and recovered). On the
twelve views committed before this change it fails on each::

    FAIL views/vdsp_tile/vdsp_tile_ss.lib: 1 of 173 inputs without setup or hold: scan_en (setup and hold)
    FAIL views/vdsp_cluster/vdsp_cluster_ss.lib: 1 of 150 inputs without setup or hold: scan_en (setup and hold)

and passes on all 24 built views of run 57 and on the twelve views now
committed. CI's self-test runs it on the tile's views and on a copy whose
``scan_en`` timing groups are cut out, which must fail.

In the standard top's shift mode (run 57, sign-off's extraction) the path
from the cluster's ``scan_en`` into the 16 tiles reads:

================================ ============ ============
shift mode                       SS           FF
================================ ============ ============
setup into tile ``scan_en``      +7,475 ps    +8,447 ps
hold into tile ``scan_en``       +464.7 ps    +239.4 ps
hold into the top's own SE pins  +57.6 ps     +41.3 ps
================================ ============ ============

The top's tree delay keeps ``scan_en`` well behind the tiles' clocks, so
nothing failed and nothing was mended for it. The fast top reads +7,350 ps
of setup at SS and +168.9 ps of hold at FF into the tiles, and +16.6 ps of
hold at FF into its own SE pins.

One unconstrained endpoint
--------------------------

The timer words the case of one as "There is 1 unconstrained endpoint."
The count now reads both forms. CI's self-test reads the stitched tile
again with ``scan_out[0]`` left without its output delay
(``flow/vdsp_tile/stage_reports.tcl``) and the flow check must fail
(``runs/reports/run55/one_unconstrained.txt``)::

    Warning: There is 1 unconstrained endpoint.
      scan_out[0]
    before: ok   .../stitch_figures.txt: unconstrained_endpoints 0    (exit 0)
    after:  FAIL .../stitch_figures.txt: unconstrained_endpoints 1    (exit 1)

The case uses the stitched tile, because before stitching ``scan_out`` is
not yet driven by a register and is no endpoint.

The fast tile's clock slew (run 55)
-----------------------------------

The tile flow gives a ``BUFx4`` of the tree that drives more than 24
register clock pins the next size, ``BUFx8``. In the fast tile nine such
buffers drove 32 to 40 registers each, in the standard tile two drove 32;
all of them are gate outputs that the tree builder left unbuffered and the
flow's single buffer served. The fast tile's worst clock slew at TT went
from 65.5 ps (run 53, over sign-off's 60 ps) to 42.9 ps, and the frozen
fast tile passes sign-off (+21.3 / +8.1).

The standard top after the new tile views (runs 55 and 56)
----------------------------------------------------------

With the new views the standard top was a different draw. Its sign-off
slack run failed setup (``runs/reports/run55/vdsp_cluster_slack.txt``)::

    FAIL  slack        35 of 36 items passed, 178 s
            fail setup/func/SS: -0.016016 ns (at least 0), m_axis_tready to u_collect.rd_row[3]$_SDFFE_PP0P_/D; 2 of 15654 endpoints miss, by 0.01891 ns in all

The path ran through three hold buffers (``BUFx4``, about 130 ps at SS)
that hold repair at global route had put on the shared stretch after
``m_axis_tready``'s NOR gate. On the routed top the hold slack through them
was +60 ps at FF, but at global route they had left the path at 9.7 ps of
setup, and the routes and sign-off's extraction took 26 ps more. The
collector's gate and its ``rd_row`` registers are clocked some 120 ps before
the top's mean, from which the port's 360 ps budget counts, so the path has
little room.

Builds of the standard top on the same scripts, only the tile changing
(finish stage, router's extraction):

=================================================== ============= ======== ============
tile (views)                                        clock stage   finish   hold buffers
=================================================== ============= ======== ============
release 1.4 base, main before this work             +35.8         +61.3    6,406
views with ``scan_en`` free                         +21.3         +29.4    7,092
overloaded tree buffers upsized                     +10.5         +70.0    7,313
both (run 55)                                       +9.8          -7.8     10,455
=================================================== ============= ======== ============

The top's own scripts were the same in all four; the tile's arcs moved its
synthesis, its tree and from there its hold repair. Hold repair at the top
now never takes a path's setup below the top's 20 ps floor, the same floor
at which its leakage recovery stops:

=================================================== ================= =================
hold repair keeps 20 ps of setup                    standard top      fast top
=================================================== ================= =================
at global route and on the routes                   +42.0 / +9.1      +6.4 / +10.4
also after the tree (kept)                          +26.8 / +8.3      +8.8 / +11.5
=================================================== ================= =================

(sign-off's ``--only slack``, setup SS / hold FF). The rule applies to
every hold repair of the top, after the tree as well; the flow keeps it
there though the first variant read better in the standard grade.

Sign-off of both grades (run 57)
--------------------------------

A development build at ``932fba6`` with the regenerated views committed
(``13c6582`` and ``1c9f03f``): every level of both grades through
layout and recovery, and all eight sign-off runs, the frozen tops and the
recoveries with ``--record`` (the standard frozen tile's run of run 55 is
on the same layout and passed its record).

================================= ======================= =======================
run 57                            standard                fast
================================= ======================= =======================
tile frozen / recovered           +14.5 / +8.9,           +21.3 / +8.1,
                                  +11.3 / +8.6            +18.1 / +8.1
top frozen / recovered            +26.8 / +8.3,           +8.8 / +11.5,
                                  +21.2 / +8.4            +8.8 / +11.5
flat pair frozen / recovered      +13.5 / +8.3,           +7.0 / +8.5,
                                  +9.9 / +8.4             +8.9 / +8.5
tiles' port registers from mean   18.8 ps                 19.7 ps
clock slew at TT, tile / top      29.0 / 27.2 ps          42.9 / 34.3 ps
top clock buffers, clock at TT    523, 3.98 mW            504, 4.37 mW
RVT after recovery, tile / top    87.7% / 95.1%           88.3% / 93.4%
hot-idle leakage, cluster         2.0344 mW (bar 2.0398)  2.0816 mW (bar 2.0728)
recovered tile at hot idle        0.0590 mW               0.0619 mW
IR drop, tile / top               0.37% / 1.37%           0.44% / 1.42%
================================= ======================= =======================

Each sign-off run ended in SIGNOFF PASS, for example::

    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vdsp_cluster_fast_eco: 31 passed; not applicable: antenna, faults, record

The frozen fast tile's first run on this layout failed only its record,
which still held release 1.3's figures (power 9.0387 against 7.1181 mW);
it was run again with ``--record``. The standard top's clock tree has 523
buffers against 675 in run 53, and the fast top's 504 against 860; both
are new draws of the same script. The scan chains now hold 2,124 flops a
tile chain and 4,630 or 4,631 a cluster chain (revision B has 4,248
registers a tile), and every chain of both grades shifted clean.

``make power-report`` on the standard grade gave a logic figure of
135.205 mW, 14.50% below release 1.3's 158.133 mW (tile 0 7.886 mW,
tile 8 7.412 mW, the top's own cells 12.818 mW; Gram part 137.686 mW,
matched filter 130.327 mW), within 0.04% of run 53's
(``runs/reports/power/revb_run57_standard.txt``). The worst hold into an
SRAM at FF is +17.9 ps (``make sram-paths``).
The fast grade's figure, from run 58 on the same layouts, is 153.312 mW,
14.10% below release 1.3's 178.485 mW (tile 0 8.976 mW, tile 8 8.424 mW,
the top's own cells 14.111 mW; Gram part 156.177 mW, matched filter
147.681 mW; ``runs/reports/power/revb_run58_fast.txt``), and its worst
hold into an SRAM at FF is +17.9 ps.

Release run (run 58)
--------------------

``make -k signoff`` from an empty build folder at ``5d8c524``, in a
checkout beside the locked limits, took 140 minutes. All eight sign-off
runs gave SIGNOFF PASS with the lock check passing in each, the frozen
levels against the records of run 57 and the recoveries with
``--release``. Every layout (the eight final DEFs) is byte for byte run
57's, and so are the sign-off figures and the standard power profile. The
own checks passed (floorplan and scan targets, scan shift of every chain,
four-state reset on RTL and netlists, flat timing of the frozen and
recovered pairs, Vt mix, view pins, the hand-off views' leakage against
the report) but two, and the run exited 2 on them::

    FAIL hot-idle leakage 2.081633 mW against at most 2.0728 mW (release 1.3: 2.052325 mW)
    readiness at slow: NOT READY        (both grades, at SS and FF)

Both hand-off sets were built; their manifests are
``runs/reports/handoff_manifest_revb.tsv`` and
``handoff_manifest_fast_revb.tsv``. The LEF abstracts of both levels and
both grades have release 1.3's checksums.

.. image:: pictures/r20_cluster_eco_final.png

The recovered standard top of run 57. The recovered fast tile, with its
nine upsized tree buffers, is ``pictures/r20_tile_fast_eco_final.png``.

Not done or left open
---------------------

* The fast grade's hot-idle leakage is 2.0816 mW against at most 2.0728 mW
  (0.4% over; run 53 read 2.1041). Its recovered tile leaks 0.0619 mW
  against the standard tile's 0.0590 from the same frozen figure
  (0.0804 mW), because its recovery keeps 15 ps of setup and 8 ps of hold.
  Nothing was changed for it here.
* The fast top reads +8.8 ps at SS, frozen and recovered, on
  ``s_axis_tvalid`` into the input buffer's ready register; the fast pair
  reads +7.0 and +8.9 ps flat, against at least 5 ps.
* The scan_en paths were timed in the top's shift mode only through the
  views; no flat timing of mode shift was run.
* The hold repair floor was judged on two variants, each built once; the
  trials of the top's draw are single builds.
* ``make readiness`` trials release 1.3's metal-only change on the
  recovered top and reads NOT READY at SS and FF on revision B: the output
  data registers keep 7.9 to 28.3 ps of setup at SS since the 170 ps
  reserve left main, against a trial cost of 42 to 95 ps, and part 1 has no
  NOR3 within 15 um. Revision B carries the function in the RTL and plans
  no such change; the check was left as it is. The fast grade's trial
  reads the same (4.9 to 54.0 ps before it, parts 3 and 7 without a NOR3
  within 15 um).
