Release 1.2: spare-cell base
============================

Release 1.2 rebuilds both levels of both grades from the frozen RTL
(``7dd673c``) with spare cells in the base layers, so that a later fix can
be made by metal and via edits alone. The plan and its reasons are in the
specification (Floorplan, Spare cells). Figures are in ps, setup at SS and
hold at FF in mode ``func``, unless a line says otherwise.

Insertion (runs 41 and 42)
--------------------------

A stage ``spares`` between the scan flop swap and global placement fixes
groups of 18 cells on a grid, each in one row with its own tie cells. The
counts are the stage's report (``reports/spares.txt``) and the own
floorplan check on the placed layouts:

================ ====== ====== ===================================================
level            groups cells  each type
================ ====== ====== ===================================================
tile, both       16     288    ``SDFHx1`` 16, ``NOR3x1`` 64, ``NAND3x1`` 32,
grades                         ``NOR2x1`` 32, ``NAND2x1`` 16, ``AOI21x1`` 16,
                               ``OAI21x1`` 16, ``XNOR2x1`` 16, ``INVx1`` 32,
                               ``BUFx2`` 16, ``TIEHIx1`` 16, ``TIELOx1`` 16
top, both        16     288    the same; ten groups by the output data
grades                         registers, two on each spine, two in the band
================ ====== ====== ===================================================

========================== ================ ================ ================ ================
figure                     tile             tile fast        top              top fast
========================== ================ ================ ================ ================
cells before / after       18,951 / 19,207  19,423 / 19,679  14,921 / 15,177  14,939 / 15,195
the stage
netlist utilization of the 58.0%, spares     58.9%, spares    -                -
core (own check)           0.63% more       0.63% more
stage utilization before   58.5 / 59.1%     59.4 / 60.0%     74.1 / 74.1%     74.1 / 74.2%
/ after
spare share of the         1.52%            1.48%            1.93%            1.93%
synthesized cells
spare groups after the     16 LVT           16 LVT           12 LVT, 4 RVT    13 LVT, 3 RVT
recovery
========================== ================ ================ ================ ================

The top's stage utilization counts the macros. Every tile group stays in
LVT, since each has a register within 15 um with less than 200 ps of
setup. At the top the two west spine groups and the band's west group go
to RVT in both grades, and the standard grade's upper east group too; all
ten output groups stay in LVT.

The tie cells survived every later stage with their loads: the top's
placement runs ``repair_tie_fanout``, which left the spare ties alone
("28 constant output(s), such as spare_output_0_tiehi_0/H, ... were left
so"), and the final DEFs hold 288 spare cells at each level.

Timing, power and leakage against release 1.1
---------------------------------------------

Sign-off figures, release 1.1 (run 39) against the spare-cell base (run 42,
each configuration a whole run with ``--record``, all eight SIGNOFF PASS):

====================== ================ ================ ================ ================
run                    setup SS         hold FF          power TT, mW     cells placed
====================== ================ ================ ================ ================
vdsp_tile              +15.5 / +15.1    +8.3 / +9.1      6.34 / 6.30      21,237 / 21,534
vdsp_tile_eco          +12.8 / +12.4    +8.5 / +8.9      6.27 / 6.25      21,237 / 21,534
vdsp_cluster           +40.5 / +81.8    +6.4 / +5.6      176.20 / 175.20  23,310 / 21,896
vdsp_cluster_eco       +20.7 / +21.7    +6.4 / +5.6      175.04 / 174.43  23,310 / 21,896
vdsp_tile_fast         +26.8 / +23.1    +5.0 / +9.5      7.01 / 7.12      21,593 / 21,831
vdsp_tile_fast_eco     +18.4 / +18.6    +4.7 / +9.5      6.93 / 7.06      21,593 / 21,831
vdsp_cluster_fast      +44.3 / +28.1    +5.7 / +7.2      190.54 / 192.24  22,835 / 21,849
vdsp_cluster_fast_eco  +20.5 / +16.3    +5.7 / +7.2      189.21 / 191.28  22,835 / 21,849
====================== ================ ================ ================ ================

The fast grade's hold at FF rose in all four configurations (tile +4.7 to
+9.5, top +5.7 to +7.2). The standard top's fell from +6.4 to +5.6, above
the top's hold floor. IR drop is 0.32% in the standard tile (0.24% before),
0.31% in the fast tile and 1.36 / 1.41% at the tops.

Own flat timing of the pairs (``make check-flat-timing``,
``check-flat-timing-eco``), setup SS / hold FF, and the largest distance of
a tile's port registers from the top's mean arrival:

================= ============================ ============================
pair              standard, 1.1 / 1.2          fast, 1.1 / 1.2
================= ============================ ============================
frozen            +20.4 / +6.3 within 25.5;    +22.9 / +5.8 within 20.5;
                  +19.4 / +5.5 within 26.4     +19.1 / +7.0 within 24.7
recovered         +4.9 / +6.3 within 25.5;     +9.9 / +5.8 within 20.4;
                  +2.5 / +5.5 within 26.4      +14.1 / +7.0 within 24.7
================= ============================ ============================

The standard recovered pair's worst flat path at SS is no longer inside a
tile: it runs from the output data register ``u_collect.m_axis_tdata[2]``
through three port buffers, which the recovery put in RVT, to the port
(+2.5), launched at 567.9 ps against the reference register's 500.6 ps.
The recovery keeps those registers' fan-in, not their fan-out.

Leakage with no clock and no switching (``make leakage-report``), hot idle
at SS 100 C, mW, before / after the recovery:

================================= ================= =================
level                             release 1.1       release 1.2
================================= ================= =================
standard tile                     0.0829 / 0.0557   0.0771 / 0.0581
standard cluster, tiles and SRAMs 2.429 / 1.982     2.330 / 2.020
fast tile                         0.0871 / 0.0584   0.0814 / 0.0599
fast cluster, tiles and SRAMs     2.513 / 2.025     2.413 / 2.052
================================= ================= =================

The recovered levels leak 2 to 4% more than in release 1.1. The tile's 288
spares take 1.7 uW of its 58.1 uW (standard), and the top's recovery now
leaves the 3,380 cells of the output data registers' fan-in as built. RVT
after the recovery: standard tile 89.7% (90.6% before), top 94.7% (95.7%);
fast tile 88.2% (88.3%), top 92.7% (96.1%). No stage uses SLVT.

The top's clock tree
--------------------

Since release 1.0.1 the standard top's tree had 769 buffers and its
registers' clock at 624 ps at SS, against 547 buffers and 536.5 ps in
release 1.0. The sinks (6,137: 6,121 registers and 16 tile pins, with 132
clock gates), the options and the script were the same in both releases.
Rebuilding the tree from each release's placement reproduced both trees
exactly. The growth lies below the clock gates (374 to 639 buffers, the
small leaf buffers from 180 to 439). Both trees had used up their skew
target: the builder keeps back some 60 ps of ``-max_skew`` for legalizing
and routing ("63 ps are kept back ... which takes up the limit of 30 ps",
56 ps in release 1.0), so with no room of its own it padded the gated
branches to the slowest one. Release 1.0's short tree was a good draw: on
its own placement, nine small option changes at 30 ps gave mean arrivals
of 529 to 624 ps, and at 45 ps eight of nine gave 533 to 570 ps.

The fix is a skew target of 45 ps for the standard top. Tried on release
1.1's placement from the clock stage on (run 41):

================================ ============= =============
figure                           1.1           45 ps trial
================================ ============= =============
tree buffers (builder's count)   769           615
mean register arrival at SS      626.2         547.7
setup SS / hold FF, finish stage +31.3 / +8.9  +65.2 / +12.8
hold buffers of the clock stage  2,944         1,145
top's cells                      23,246        21,497
flat timing SS / FF, within      +20.4 / +6.3, +20.4 / +8.7,
                                 25.5          25.0
================================ ============= =============

In the fast grade the same target left the scan output ports 30.5 ps short
of setup at the finish stage (their budget is 450 of 813.8 ps, behind
registers clocked 42 ps after the mean), so the fast top keeps 30 ps. Its
tree in release 1.1 had 482 buffers and was not long.

On the spare-cell base, ``make clock-report`` on the frozen tops (clock
buffers on the final database, register and macro clock pins at SS, clock
power at TT with the router's default activity) and sign-off's own
figures:

====================================== ================ ================
figure                                 standard 1.1/1.2 fast 1.1/1.2
====================================== ================ ================
buffers on clock nets                  801 / 647        509 / 532
insertion at SS, earliest to latest    476 to 719 /     475 to 693 /
                                       394 to 615       442 to 663
mean insertion at SS                   681 / 572        656 / 629
clock power at TT, default activity    4.54 / 4.13 mW   4.67 / 4.32 mW
clock-tree path of clk at SS, views    452 to 658 /     477 to 626 /
                                       412 to 554       453 to 601
sign-off clock latency                 640.0 / 537.3    616.6 / 591.7
sign-off clock skew                    87.9 / 68.4      61.4 / 60.1
sign-off port skew                     52.8 / 41.4      32.6 / 33.2
sign-off clock power over the workload 2.94 / 2.74 mW   3.06 / 3.20 mW
====================================== ================ ================

The 1.2 figures carry the spare cells and the reserved slack too, so only
the trial above isolates the tree's own gain.

Readiness for the planned change
--------------------------------

The readiness report (``make readiness``) on each grade's recovered top.
"extracted" is the worst setup into the part's registers at SS on the
top's extraction; "predicted" adds the change's cost, the difference of
two timings on placement estimates before and after the trial rewiring;
"farthest" is the largest distance of a trial gate from its part's nearest
register (um). Run 43, the release run (run 41's last trial on the same
layouts gave the same table); the whole reports are
``runs/reports/readiness_ss.txt``, ``readiness_ff.txt`` and
``readiness_fast_ss.txt``, ``readiness_fast_ff.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - standard extracted
     - standard predicted
     - standard farthest
     - fast extracted
     - fast predicted
     - fast farthest
   * - 0 (bits 15-0)
     - +285.4
     - +120.5
     - 5.2
     - +242.7
     - +135.8
     - 6.3
   * - 1
     - +272.3
     - +117.8
     - 7.2
     - +253.1
     - +121.3
     - 2.6
   * - 2
     - +232.2
     - +89.7
     - 9.7
     - +215.5
     - +58.3
     - 4.9
   * - 3
     - +250.0
     - +167.4
     - 2.6
     - +236.1
     - +115.3
     - 5.1
   * - 4
     - +229.5
     - +88.7
     - 8.0
     - +128.6
     - +33.7
     - 3.3
   * - 5
     - +218.4
     - +128.5
     - 4.6
     - +144.8
     - +18.0
     - 8.6
   * - 6
     - +256.6
     - +150.3
     - 7.5
     - +236.1
     - +102.4
     - 2.6
   * - 7 (bits 127-112)
     - +280.6
     - +174.2
     - 2.7
     - +224.4
     - +64.9
     - 3.3

Both grades read READY at SS and at FF: every part is built within 15 um
from one group matched to it, and hold at FF after the change stays at or
above the part's hold before it, since the change only lengthens the paths
into bit 0 (predicted hold at FF at least +21.6 in the standard grade and
+36.7 in the fast one). 180 spare cells lie within 15 um of some output data register in
each grade, ten whole groups: 40 ``NOR3``, 20 ``NAND3``, 20 ``NOR2``, 10
``NAND2``, 10 ``AOI21``, 10 ``OAI21``, 10 ``XNOR2``, 20 inverters, 10
buffers, 10 flops and their ties. Eight groups build the change, so two
stay free. The trial gates that feed register bit 0 are the spares'
flavour, LVT in every output group. The prediction rests on placement
estimates for the new wires; the change itself is release 1.3's, with its
own sign-off.

``make signoff`` at the release commit (run 43)
-----------------------------------------------

From an empty build folder in a checkout of ``d2a2e9d`` beside the locked
limits, ``make signoff`` ran both grades: each tile and top from synthesis
to GDS, both recoveries, the eight sign-off runs, every own check, both
hand-off sets, the leakage reports, the SRAM path reports and the
readiness report. It started at 20:16:10 and ended at 22:30:19 UTC (134
minutes), exit status 0::

   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS vdsp_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_fast_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_fast_eco: 32 passed; not applicable: antenna, faults

The lock check passed in all eight ("PASS lock"), and the four recoveries
ran with ``--release``. Excerpts are in ``runs/reports/vdsp_*_signoff.txt``
and ``vdsp_*_eco_release.txt``. Every sign-off figure equals run 42's, and
the recovered layouts' GDS and DEF files have run 42's checksums. The
structure check passed in all eight runs with no exception listed for the
spare cells (DR-27). Every own check of both grades passed: floorplan and
scan targets with the spare count and spread, scan shift through every
chain (2 x 2,120 a tile, 16 of 4,622 to 4,623), four-state reset on the RTL
and the netlists, flat timing of the frozen and the recovered pairs as in
the table above, and the Vt mix with no SLVT and RVT over 30% after the
recovery. The readiness report read READY at SS and FF in both grades.

SRAM paths on sign-off's extraction, recovered top, mode ``func``
(``make sram-paths``):

========================= ================== ==================
path                      standard SS / FF   fast SS / FF
========================= ================== ==================
into the SRAMs, setup     +175.1 / +438.7    +153.3 / +432.1
into the SRAMs, hold      +116.5 / +17.8     +104.5 / +23.0
out of the SRAMs, setup   +353.3 / +497.1    +296.6 / +441.9
out of the SRAMs, hold    +140.2 / +166.7    +131.9 / +153.5
========================= ================== ==================

Hand-off. Both sets were built with their manifests
(``runs/reports/handoff_manifest.tsv`` and ``handoff_manifest_fast.tsv``).
The LEF abstracts of both levels have release 1.1's checksums in both
grades, each Liberty view agreed with its grade's leakage report, and the
committed views equalled the rebuilt ones (``rebuilt`` passed in the four
recoveries).

Continuous integration. ``.ci/run`` in a clean clone at ``d2a2e9d``, with
an empty home, ended with exit status 0 in 646 s, run beside the release
run's standard grade.

Pictures. ``runs/pictures/tile_eco_spares.png`` and
``cluster_eco_spares.png`` show run 43's recovered standard levels with the
spare groups highlighted; ``tile_eco_final.png`` and
``cluster_eco_final.png`` are its routed pictures.

What failed on the way
----------------------

* The top's clock stage stopped at its first run on the spare flops, whose
  clock pins have no arrival ("can't use empty string as operand"). The
  flow now takes registers by their clock (``all_registers -clock``) in
  the clock and finish stages, the arrival report and the flat timing
  check.
* The recovery's first flavour setting of the spares stopped on
  ``ODB-0368`` (a dont-touch cell cannot change master). The setting now
  lifts the mark for the swap and puts it back.
* The first readiness trial found the base not ready. Seven groups lay
  within 15 um of the registers against eight parts, and three gate
  levels cost 110 to 290 ps against 63 to 118 ps of slack after the
  recovery, with the RVT spares of the first flavour rule (under 100 ps).
  The fixes, each seen in the next trial: ten output groups placed up the
  east spine and beside the SRAM row, the flavour threshold at 200 ps,
  170 ps of setup reserved on the output data registers during setup
  repair, their fan-in kept out of the recovery, and the trial's inverter
  and ``OAI21`` taken beside bit 0.
* With the reserve also on during hold repair, the fast top's finish stage
  read -30.1 ps; without it, -30.5 ps. The cause was the fast grade's
  45 ps skew target (scan output ports), not the reserve, so the fast top
  keeps 30 ps; hold repair runs without the reserve all the same.
* The own scan shift check failed on the spare flops, which are on no
  chain by design; it now leaves them out and fails on a spare flop found
  on a chain.
* The disk filled during run 42, and the four recovery runs stopped with
  exit status 120. They were run again whole after old build folders were
  removed; the four frozen runs had finished before.

Not done: the bench runs of the patched design (DR-25's test) belong to
release 1.3. The readiness prediction is not a sign-off of the change.
