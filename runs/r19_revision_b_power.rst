Revision B: saturation in the RTL and dynamic power recovery
============================================================

Release 1.4 is a new base of both levels in both grades (revision B). It
carries release 1.3's symmetric saturation in the RTL and recovers dynamic
power. The method, the figure and the measures are in the specification
(Power). Power is in mW at TT over the workload window, setup in ps at SS
and hold in ps at FF in mode ``func``, unless a line says otherwise. This
record covers runs 51 to 53. The release run of ``make signoff`` from an
empty build has not been made.

Saturation in the RTL
---------------------

The collector's function, the model's mapping, the model's tests and the
cases are release 1.3's patches, now on main. Against release 1.2's case
files only parts of 0x8000 change
(827 in ``extremes``, 618 in ``random``, 255 in ``mf_small``, 19 in
``alternating``, 304 in ``saturation``). All twelve bench runs of both
grades print BENCH PASS. On the collector without the change the
``saturation`` run fails on its first output beat (0x8000 where the case
file has 0x8001). The cluster's bench with coverage and mutants passed on
the new RTL (100% of the drawn mutants caught and 95% in control; the one
survivor is the sequencer's known ``first_slot`` mutant). The 170 ps reserve on the output
data registers, ``eco/saturation/``, the saturation configurations, views,
stage and checks left main.

Baseline (run 51)
-----------------

Release 1.3 was measured on run 50's own build with
``signoff/power/baseline_1.3.patch`` applied to a checkout of ``b1d1027``:
the windows, and tile 8's power run. Eighteen ``--only power`` runs gave
tile 0, tile 8 and the top over the workload window, its Gram part and the
idle tail, for each grade. ``checks/power_profile.py`` wrote the committed
baselines (``runs/reports/power/baseline_1.3_standard.json`` and
``_fast.json``, with their text tables). The window moves tile 0 from
6.30 mW (whole run, sign-off's figure) to 9.07 mW.

=============================== ================ ================
release 1.3                     standard         fast
=============================== ================ ================
tile 0 / tile 8                 9.067 / 9.100    10.226 / 10.262
top's own cells                 12.801           14.580
logic figure                    158.133          178.485
Gram part / matched filter      172.0 / 130.8    194.3 / 147.3
idle tail                       10.921           12.740
SRAM Liberty rows (apart)       24.946           27.581
=============================== ================ ================

Tile 8 reads 0.3% above tile 0 in release 1.3: CMAC 1 works the same on
both and only its keep differs. ``make power-baseline`` repeats run 51 from
the commit in a folder of its own (run 54): it built release 1.3's levels
of both grades from ``b1d1027`` with the patch and gave the committed
figures, 158.133 and 178.485 mW, to the last digit. Its first pass wrote
the power runs outside the build folder and found no tile run for the
fast top, whose configuration names it; after both fixes the fast top's
three runs and the fast profile were run again by hand.

Profile
-------

The three CMACs' multiply stages are 20% of the standard figure each, the
tiles' input registers 6.0%, each CMAC's accumulators about 5%, the
register bank 3.3%, and each spine's broadcast at the top 2.4%. By class:
clock tree 15.6%, registers 38.7%, logic 45.8%. The Gram part is 1,026 of
the window's 1,548 cycles and holds 768 of its 1,024 multiplies. The
multiplier's registers change about half their bits when clocked, as
random data does. Above that stand the own operand register (87.5% of its
clocked edges without a change) and the operation register (84.8%).

Measures, predicted and measured
--------------------------------

=================================== ============ ===================================
measure                             predicted    measured
=================================== ============ ===================================
CMAC 1 holds on discarded Gram      about 20 mW  22.0 mW on the trial tile (run 52),
products                                         21.9 mW of CMAC 1's units (run 53)
downsizing by slack, tile           under 1%     0.4% of tile 0 (run 52), taken out
downsizing by slack, top            a few tenths not measured, taken out
=================================== ============ ===================================

The hold of CMAC 1 costs one clock gate and eight reset flops a tile. The
downsizing cost 1.8 uW of a recovered tile's hot-idle leakage, and at the
top -2.8 to -60.7 ps at SS on the extraction that the recovery reads
(below).

Power (run 53)
--------------

``make power-report`` on the recovered levels of each grade, beside their
sign-off runs (the standard ones recorded, the fast ones power-only runs
since the fast tile did not pass sign-off):

=============================== ===================== =====================
logic's power, mW at TT         standard (1.3)        fast (1.3)
=============================== ===================== =====================
tile 0 / tile 8                 7.880 / 7.401         8.955 / 8.399
                                (9.067 / 9.100)       (10.226 / 10.262)
top's own cells                 12.906 (12.801)       15.108 (14.580)
logic figure                    135.151 (158.133)     153.936 (178.485)
change                          -14.53%               -13.75%
Gram part                       137.5 (172.0)         156.7 (194.3)
matched-filter part             130.5 (130.8)         148.5 (147.3)
idle tail                       10.954 (10.921)       13.625 (12.740)
SRAM Liberty rows (apart)       24.937 (24.946)       27.593 (27.581)
=============================== ===================== =====================

By unit in the standard grade, CMAC 1's multiply stages fall from 31.255
to 12.326 mW (-60.6%) and its accumulators from 8.192 to 5.250 mW, 21.9 mW
together against the 20 mW predicted. By class the clock tree falls 8.8%,
the registers 14.8% and the logic 16.2%. The top's own cells rise by
0.1 mW (standard) and 0.5 mW (fast, whose top has 860 buffers on clock
nets), and the fast grade's idle tail by 0.9 mW. The full tables
are ``runs/reports/power/revb_run53_standard.txt`` and ``_fast.txt``,
written by ``make power-report``, beside the baselines. The fast grade's
tile 0 and top runs are power-only runs, since the fast tile did not pass
sign-off; the top then counted its tiles at their Liberty's power (none),
which ``checks/power_profile.py`` now reads as such.

Timing (run 53)
---------------

=============================================== ================== ==================
sign-off, setup at SS / hold at FF              standard           fast
=============================================== ================== ==================
tile, frozen                                    +18.6 / +9.6       +20.1 / +5.0 (FAIL: clock slew)
tile, recovered                                 +15.9 / +10.2      not signed off
top, frozen                                     +77.5 / +2.5       not signed off
top, recovered                                  +20.4 / +2.5       not signed off
flat pair, frozen (setup / hold, skew)          +23.3 / +1.5, 22.9 +9.8 / +4.5, 20.3
flat pair, recovered                            +13.0 / +1.5, 22.9 +9.8 / +4.5, 20.3
release 1.3 flat pair (frozen; 1.3 top)         +19.4; +0.8        +19.1; +14.1
hold into the SRAMs at FF (55 ps derated)       +31.3              not run
=============================================== ================== ==================

The standard frozen top's setup rose from +21.7 to +77.5 ps without the
170 ps reserve, which had pulled the repair's effort onto the output data
registers. Its hold at FF fell from +5.6 to +2.5 ps. The flat pairs' worst
paths are now inside the tiles (standard) and on ``rst_n`` into a tile
(fast); the output port path that limited release 1.3 is above them.

Leakage and cells (run 53)
--------------------------

=============================================== ================ ================
hot idle, mW                                    standard         fast
=============================================== ================ ================
recovered tile (release 1.3)                    0.0584 (0.0581)  0.0629 (0.0599)
recovered cluster, tiles and SRAMs              2.0230           2.1041
bar (1% above release 1.3)                      2.0398           2.0728
verdict                                         met              missed
RVT after recovery, tile / top                  88.5 / 94.2%     86.9 / 92.1%
SLVT at every stage                             0%               0%
=============================================== ================ ================

Added by the measures: in each tile one clock gate (``ICGx8DC`` in LVT,
as repair sized it for its 32 registers) and eight reset flops (the
control pipeline's step flops are 40, 6 LVT and 34 RVT after the standard
recovery, against 32 in release 1.3); at the top one ``BUFx12`` in LVT for
the output registers' gate. The standard top has 675 buffers on clock nets
(release 1.3: 647) and 4.35 mW of clock power at TT; the fast top 860 and
5.52 mW (``make clock-report``).

Pictures
--------

.. image:: pictures/revb_tile_eco_final.png

.. image:: pictures/revb_cluster_eco_final.png

The fast grade's recovered tile and top are in
``pictures/revb_tile_fast_eco_final.png`` and
``pictures/revb_cluster_fast_eco_final.png``.

What failed on the way
----------------------

* The router's own power recovery in its timing repair took back every step on
  the tile and changed nothing, so the downsizing was written as a script.
* Timed on placement estimates, the downsizing held its floor there and
  left the tile at -5.5 ps on the global routes. Without new estimates
  after each change, a change and its undoing did not time alike (worst
  setup 11.0 to 8.0 ps over a pass that kept nothing). The script estimated
  the routes again after every group.
* By drive name alone the downsizing took ``XOR2x2`` to ``XOR2x1`` (763
  cells), which is wider and loads its inputs more: cell area rose. Only a
  narrower cell now counts as smaller.
* At the top the downsizing to its 20 ps floor on the global routes left
  the frozen layout at -2.8 ps on the extraction that its recovery reads,
  and at -60.7 ps once hold repair ran after it. The recovery took the
  negative slack as its floor and the recovered pair fell to -60.4 ps flat.
  The top keeps its sizes.
* In the tile the downsizing left fewer paths above the floor for the
  leakage recovery: the recovered standard tile leaked 0.0602 mW against
  0.0584 mW without it, over the hot-idle bar. It was taken out.
* After the first layout the tiles' port registers stood up to 30.5 ps from
  the top's mean at TT (limit 30) and the output registers' tap loaded the
  tiles' nets after they were hung. The output gate is now hung first, and
  the tiles 10 ps ahead of the mean.
* The fast top's recovery passed a swap that left ``s_axis_tready`` at
  -36.6 ps in flat timing. The cells between ports and registers keep their
  flavour.
* The fast pair read +4.9 ps flat after recovery, on rst_n into a tile's
  result register behind a row reset register whose clock arrives 130 ps
  after the top's mean. The fast tile's recovery leaves the cells behind
  rst_n alone; +9.8 ps.
* A fast tile floor of 13 ps (the derived one) recovered 59 cells more and
  left the fast pair at +2.5 ps flat; the fast tile keeps 15 ps.

Not done or left open
---------------------

* The fast grade's hot-idle leakage is 2.1041 mW against at most 2.0728 mW
  (1.5% over). Its recovered tile leaks 0.0629 mW (release 1.3: 0.0599),
  because the frozen fast tile came out with 6,276 recovery candidates and
  4.5 ps of hold against 5,452 and 9.5 ps in release 1.3, and 15.4 ps of
  setup against 19.1. The standard grade passes (2.0230 mW).
* A trial in a scratch build that gives a smallest-size tree buffer
  driving more than 24 registers the next size passed the frozen fast
  tile's clock and slack checks (``--only clocks,slack``: setup +21.4 ps,
  hold +8.9 ps). It is not in the flow yet, since it moves the standard
  tile too, whose sign-off of run 53 would then have to be repeated.
* Downsizing is not in the flow (above), so the plan's sizing measure is
  not applied; the figure meets its target without it.
* The standard pair's flat hold at FF is +1.5 ps, on the input
  ``s_axis_tdata[0]`` (release 1.3: +5.7).
* The release run of ``make signoff`` from an empty build at a release
  commit, and the README's target table from it.
