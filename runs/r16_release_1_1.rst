Release 1.1: both grades from one clean build
=============================================

Release 1.1 is built from commit ``8c1c070`` (RTL ``7dd673c``). Figures
are in ps; setup at SS, hold at FF, mode ``func``.

``make signoff`` at the release commit (run 39)
-----------------------------------------------

In an empty build folder, ``make signoff`` ran ``signoff-grade`` for the
standard grade and then for the fast grade: each tile and top from
synthesis to GDS, both leakage recoveries, the eight sign-off runs, every
own check, both hand-off sets, both leakage reports and the SRAM path
reports. It started at 09:01:39 and ended at 11:04:07 UTC (122 minutes),
exit status 0::

   SIGNOFF PASS vdsp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 29 passed; not applicable: lock, macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 31 passed; not applicable: lock, antenna, faults
   SIGNOFF PASS vdsp_tile_fast: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_fast_eco: 29 passed; not applicable: lock, macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_fast_eco: 31 passed; not applicable: lock, antenna, faults

The four recoveries ran with ``--release``. Their lock check found no
locked limits beside the build's checkout and compared nothing (not
applicable). A release run cannot take ``--only``
("a release runs every check: drop --only"), so the four recoveries were
judged again whole on the same build folder from a checkout of the same
commit beside the limits (run 40, below).

Sign-off figures of run 39:

====================== ========= ========= ========= ========= ========== =========
run                    setup SS  hold FF   hold SS   drop      power TT   cells
====================== ========= ========= ========= ========= ========== =========
vdsp_tile              +15.5     +8.3      +28.7     0.24%     6.34 mW    18,952
vdsp_tile_eco          +12.8     +8.5      +31.7     0.24%     6.27 mW    18,952
vdsp_cluster           +40.5     +6.4      +30.4     1.36%     176.20 mW  14,802
vdsp_cluster_eco       +20.7     +6.4      +33.5     1.36%     175.04 mW  14,802
vdsp_tile_fast         +26.8     +5.0      +28.6     0.32%     7.01 mW    19,424
vdsp_tile_fast_eco     +18.4     +4.7      +27.1     0.32%     6.93 mW    19,424
vdsp_cluster_fast      +44.3     +5.7      +15.5     1.41%     190.54 mW  14,926
vdsp_cluster_fast_eco  +20.5     +5.7      +21.2     1.41%     189.21 mW  14,926
====================== ========= ========= ========= ========= ========== =========

Cells are after synthesis. Every figure equals that of the recorded run of
its configuration (runs 31, 32, 34, 35, 36).

Own checks of run 39, both grades passing:

============================== ======================== ========================
check                          standard                 fast
============================== ======================== ========================
floorplan and scan targets     tile 58.0%, channel 8.1  tile 58.9%, channel 8.1
scan shift                     2 x 2,120 a tile, 16     2 x 2,120 a tile, 16
                               of 4,622 to 4,623        of 4,622 to 4,623
four-state reset               RTL and netlists         RTL and netlists
flat timing, frozen pair       +20.4 / +6.3, within     +22.9 / +5.8, within
                               25.5                     20.5
flat timing, recovered pair    +4.9 / +6.3, within      +9.9 / +5.8, within
                               25.5                     20.4
Vt mix, every stage            no SLVT                  no SLVT
RVT after recovery             tile 90.6%, top 95.7%    tile 88.3%, top 96.1%
RVT before recovery            tile 68.6%, top 88.7%    tile 66.5%, top 79.4%
============================== ======================== ========================

Flat timing reads setup at SS and hold at FF on both netlists with each
copy's parasitics; "within" is the largest distance of a tile's port
registers from the top's mean arrival (limit 30).

SRAM paths on sign-off's extraction, recovered top (``make sram-paths``):

========================= ================== ==================
path                      standard SS / FF   fast SS / FF
========================= ================== ==================
into the SRAMs, setup     +85.5 / +450.0     +175.6 / +407.0
into the SRAMs, hold      +92.4 / +15.9      +89.4 / +13.6
out of the SRAMs, setup   +340.1 / +500.6    +291.0 / +437.2
out of the SRAMs, hold    +114.1 / +148.2    +98.8 / +134.2
========================= ================== ==================

The fast top's tightest SRAM path is hold at FF into ``wd_in[25]`` of
``u_sram_smp1_a`` (+13.6 against the derated 55 ps check).

Leakage with no clock and no switching (``make leakage-report``), mW, each
figure equal to the committed report:

================================= =============== =============== ===============
level, before / after recovery    hot idle        TT 25 C         FF 0 C
================================= =============== =============== ===============
standard tile                     0.0829 / 0.0557 0.0078 / 0.0049 0.0047 / 0.0033
standard cluster, tiles and SRAMs 2.429 / 1.982   1.162 / 1.114   1.110 / 1.086
fast tile                         0.0871 / 0.0584 0.0082 / 0.0051 0.0049 / 0.0034
fast cluster, tiles and SRAMs     2.513 / 2.025   1.171 / 1.118   1.115 / 1.088
================================= =============== =============== ===============

Hand-off. Both sets were built with their manifests
(``runs/reports/handoff_manifest.tsv`` and ``handoff_manifest_fast.tsv``,
now run 39's). Every file of both grades has the SHA-256 of the recorded
runs' sets (run 34's standard manifest, and the fast manifest built on runs
31 to 36); only the commit column changed. Each Liberty view agreed with
its grade's leakage report, and the committed views equalled the rebuilt
ones.

Release runs beside the limits (run 40)
---------------------------------------

From a checkout of ``8c1c070`` beside the locked limits, with its build
folder linked to run 39's, ``signoff lock`` passed and each recovery ran
whole with ``--release`` into a folder of its own. Excerpts are in
``runs/reports/vdsp_*_eco_release.txt``::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS vdsp_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_tile_fast_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS vdsp_cluster_fast_eco: 32 passed; not applicable: antenna, faults

The first attempt ran the two tile recoveries and the standard top's at
once; the top's run was killed with exit status 137 (memory) and was run
again beside the fast top's alone, two at a time. Figures of every run 40
equal run 39's.

Pictures. ``runs/pictures/{tile,cluster}_eco_final.png`` and
``{tile,cluster}_fast_eco_final.png`` are run 39's pictures of the four
recovered layouts (``make pictures-eco``). The layouts are the recorded
runs' byte for byte; the image files' bytes differ from the earlier ones', and
their pixels were not compared.
