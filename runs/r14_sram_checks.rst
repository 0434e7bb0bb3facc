SRAM checks derated (release 1.0.1)
===================================

Release 1.0 derated the SRAM macro (``fakeram_256x64``, typical view only)
with ``-cell_delay`` alone. That moves its clock-to-output delay but not
its timing checks, so setup and hold into the SRAMs were timed against the
view's 50 ps, while design review DR-8, the specification and the
integration notes argue from 55 ps. Both modes of the top now add::

   set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
   set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

A check takes the early derate in hold analysis and the late one in setup
analysis, so both are 1.10. A test in the router's timing engine on the
release 1.0 top showed it: with ``-late 1.10`` alone the hold check stayed
at 50 ps and the setup check read 55 ps; with both, both read 55 ps. The RTL
stays at ``7dd673c``; the tile has no SRAM and its constraints did not
change.

Effect on the frozen top of release 1.0 (run 23)
------------------------------------------------

``signoff run signoff/vdsp_cluster.toml --only timing`` on the frozen top
of release 1.0 with the derated checks. Sign-off's path report of the worst
hold into an SRAM at FF (``timing/func/FF/hold.rpt``, ns) now reads the
check at 55 ps:

.. code-block:: text

                       0.0307    0.0070    0.3481 v u_sram_ch1_b.u_macro/wd_in[59] (fakeram_256x64)
                                 0.0080    0.2898   clock uncertainty
                                -0.0074    0.2824   clock reconvergence pessimism
                                 0.0550    0.3374   library hold time

Release 1.0's sign-off lists five paths a check, and this one was not
among them. The same path on the same extraction with release 1.0's
constraints, from the SRAM path report below (ps), reads the check at 50 ps
and the required time 5 ps earlier:

.. code-block:: text

      8.00  289.77   clock uncertainty
     -7.35  282.42   clock reconvergence pessimism
     50.00  332.42   library hold time

The SRAM paths' worst slacks, in ps, on sign-off's own extraction (into:
endpoints at an SRAM input; out: paths from an SRAM's clock through its
read data), from ``flow/vdsp_cluster/sram_paths.tcl``; the figures into the
SRAMs equal sign-off's own endpoint list within 0.4 ps:

============================== ============== ============== ============== ==============
path                           SS, 50 ps      SS, 55 ps      FF, 50 ps      FF, 55 ps
============================== ============== ============== ============== ==============
into the SRAMs, setup          +302.4         +297.4         +560.8         +555.8
into the SRAMs, hold           +83.1          +78.1          +15.7          +10.7
out of the SRAMs, setup        +379.3         +379.3         +530.6         +530.6
out of the SRAMs, hold         +123.6         +123.6         +142.2         +142.2
============================== ============== ============== ============== ==============

Every check of the group passed (slack, electrical, corners, parasitics,
clocks, constrained, sdc, exceptions). The worst hold into an SRAM,
``u_arbiter.sram_wdata[123]`` to ``u_sram_ch1_b.u_macro/wd_in[59]`` at FF,
falls by the 5 ps of the check. The top's worst hold at FF in release 1.0,
+4.9 ps, is not an SRAM path: it is a scan path on the west spine, from
``row_data[106]`` into a ``merge_data[26]`` scan input.

The top rebuilt (run 24)
------------------------

The derated checks enter the top's flow from synthesis on, so the top was
rebuilt through every stage with the tile's views unchanged. Timing-driven
global placement read the SRAM paths 5 ps tighter, and the layout moved
from there: 23,247 cells against 21,509, the clock tree's repair adding
4,644 hold buffers where release 1.0 had 3,099. The flow's own figures at
the end: setup +31.2 ps at SS (+71.1 before), hold +11.8 ps at FF (+8.3).
Its whole sign-off run (with ``--record``, since the figures moved beyond
the 2% of release 1.0's record) ended::

   figures: ... cell_area_um2=3853.4 wire_length_um=4.5122e+05 power_mw=176.21 period_ns=0.9042
            setup_slack_ns=0.040937 hold_slack_ns=0.008197 timed_endpoints=37855 ...
   SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt at this run, in a build folder without the tile's own
sign-off runs, failed ``levels`` ("no run of its own has judged this GDS")
and, lacking them, counted the tiles' power from their Liberty alone
(74.77 mW for the top); the tile's runs of release 1.0, which judged the
same tile files, were put in the folder and the run repeated. The worst
hold at FF is now a scan input in the collector (``slot[29]``, +8.2 ps),
and the worst hold into an SRAM at FF is +17.5 ps against 55 ps.

The recovery missed on the router's extraction (run 25)
-------------------------------------------------------

The top's leakage recovery, timed as before on the router's own extraction
with a 20 ps setup floor, took the top's cells from 89.0% to 95.7% RVT
and ended at +20.1 ps of setup at SS by the router's figures. Its sign-off
run failed one endpoint::

   FAIL  slack        35 of 36 items passed, 169 s
           fail setup/func/SS: -0.000109 ns (at least 0), u_bcast.g_spine[0].g_row[0].merge_data[3]$_SDFF_PP0_/QN
           to u_bcast.g_spine[0].merge_data[3]$_SDFF_PP0_/D; 1 of 15654 endpoints miss, by 0.000109 ns in all

The path runs along the west spine from a row's merge register through two
``BUFx2`` on long wires. Timed in the router's engine on the same netlist,
it read +25.6 ps on the router's extraction and 0.0 ps on sign-off's: the
router's extraction gives the long spine nets some 9% less capacitance
(24.7 against 26.9 fF on the first buffer's net), which the RVT buffers'
slews then amplify. Setting the kit's via resistance on the router's
extraction did not move it. In the frozen top the same endpoint had
+89.8 ps, so the recovery spent the margin that the router's figures
showed.

Fix: the top's recovery is timed on OpenROAD's own extractor with the
kit's rules and via resistance (``flow/common/extract.tcl``, make target
``build/vdsp_cluster/final_rcx.spef``), which the recovery may use since a
flavour swap moves no wire. The flat timing check reads the same
extraction for the top. The tile's recovery, whose short nets read within
a few picoseconds on both, was left as it was.

The recovery on OpenROAD's extraction (run 26)
----------------------------------------------

The same floors, now on OpenROAD's extraction, swapped 1,643 of 1,730
candidates, again to 95.7% RVT, and kept setup at +20.2 ps at SS by its
own timing. ``--only timing``
read +20.5 ps, and the whole run (with ``--record``) ended::

   figures: ... power_mw=175.05 period_ns=0.9042 setup_slack_ns=0.020533 hold_slack_ns=0.008197 ...
   SIGNOFF PASS vdsp_cluster_eco: 31 passed; not applicable: antenna, faults, record

with the recovery's leakage goal met (1.0377 mW at TT over the workload,
at most 1.039). The recovered top's cells are 95.7% RVT (89.0% before).

SRAM paths of release 1.0.1
---------------------------

On the sign-off runs' own extraction (``make sram-paths`` in run 34), in
ps, all at 55 ps checks, mode ``func``:

============================== ========== ========== ========== ==========
path                           frozen SS  frozen FF  recovered  recovered
                                                     SS         FF
============================== ========== ========== ========== ==========
into the SRAMs, setup          +186.3     +482.5     +85.5      +450.0
into the SRAMs, hold           +92.4      +15.9      +92.4      +15.9
out of the SRAMs, setup        +340.2     +500.6     +340.1     +500.6
out of the SRAMs, hold         +114.1     +148.2     +114.1     +148.2
============================== ========== ========== ========== ==========

The worst hold into an SRAM at FF is the write enable of
``u_sram_smp1_a`` from ``u_arbiter.sram_we[3]``. Mode ``shift`` gives the
same hold figures and setup at its 10 ns period. The recovery moved the
write-data path's setup at SS from +186.3 to +85.5 ps and left the rest.
Run 26's layout, before the tile clock fix below, read within 9 ps of
these.

Release runs (runs 27 and 34)
-----------------------------

``make signoff`` at commit ``dad38f0`` from an empty build folder (run 27,
88 minutes beside other runs) rebuilt both levels and both recoveries.
Every sign-off run passed, the recoveries at the release bars::

   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults

but the own flat timing check of the frozen pair failed::

   flat timing slow: PASS
   flat timing typical: FAIL (a tile's port register stands 30.2 ps from the top's mean arrival, over 30.0)
   flat timing fast: FAIL (a tile's port register stands 30.6 ps from the top's mean arrival, over 30.0)

The tile was ``u_tile_4`` (24.9 to 29.3 ps late at SS, 27.0 to 30.6 at
FF). The top's finish stage had found its clock 14.0 ps ahead of the top's
mean on the routes and put the extra clock buffer (about 40 ps) in front
of it, which turned it 30 ps late. The rule added that buffer to any tile
over 12 ps ahead. Fix: only a tile over 20 ps ahead, half the buffer's
delay, takes it; and a tile over 12 ps late would move its clock buffer to
the tree's tap whose routed arrival is earlier by about as much (no tile
needed that here). Rebuilt from the finish stage, the frozen pair's flat
timing read at most 25.5 ps at SS, 18.6 at TT and 19.2 at FF, with setup
+20.4 ps at SS and hold +6.3 ps at FF; the recovered pair +4.9 ps and
+6.3 ps within the same 25.5 ps.

``make signoff`` at the new release commit ``666c01a`` (run 34) followed.
Every sign-off run passed again, the recoveries at the release bars, and
every own check passed (run 34, 77 minutes, ``make signoff exit 0``)::

   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults

===================================================================== ==================== ======================
figure                                                                release 1.0 (run 22) release 1.0.1 (run 34)
===================================================================== ==================== ======================
top setup at SS, frozen / recovered                                   +86.4 / +19.3        +40.5 / +20.7
top hold at FF, frozen / recovered                                    +4.9 / +4.9          +6.4 / +6.4
worst hold into an SRAM at FF, recovered                              +15.7 at 50 ps       +15.9 at 55 ps
flat timing of the recovered pair, setup SS / hold FF                 +4.9 / +8.3          +4.9 / +6.3
tiles' port registers from the top's mean                             within 26.1          within 25.5
top's cells after synthesis / laid out                                14,802 / 21,509      14,802 / 23,246
top power over the workload at TT                                     174.81 mW            175.04 mW
top leakage at hot idle with tiles and SRAMs, before / after recovery 2.425 / 1.980 mW     2.429 / 1.982 mW
tile                                                                  as built             unchanged
===================================================================== ==================== ======================

The tile's GDS, LEF, netlist, SPEF and SDC files in the hand-off set have
the checksums of release 1.0's (run 22); its Liberty views differ only by
the leakage lines. Every hand-off Liberty view agreed with the leakage
report (``build/handoff/view_leakage.txt``), and the committed views
equalled the rebuilt ones.
