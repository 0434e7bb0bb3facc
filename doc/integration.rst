Iwakiite-VDSP integration notes
===============================

One Iwakiite-VDSP cluster is a hard macro, ``vdsp_cluster``, of 354.3 x
412.3 um in ASAP7. It holds sixteen copies of the tile ``vdsp_tile``, eight
SRAMs in a row in its south band and the descriptor sequencer. It has one
clock, one synchronous reset, two 128-bit AXI4-Stream ports and sixteen scan
chains, with every signal pin on the south and west edges, and it takes its
supply from micro-bumps over its whole area. The behaviour is given in the
Iwakiite-VDSP specification and the ports in the Iwakiite-VDSP interface.

The accepted layout at each level is the leakage-recovered one. The
recovery swaps cells to RVT on the routed layout and moves no cell or wire,
so the outline, pins, grid and clock trees below are those of the layouts it
started from.

Outline and layers
------------------

The die is 354.348 x 412.290 um (146,094 um2, run 13, Three-CMAC top to GDS
and sign-off) and the core lies 2.16 um inside it on every side. Its
derivation is in the specification (Floorplan, Top floorplan).

======== =====================================================================
layer    use in the cluster
======== =====================================================================
M1       cell pins and rails only, no routed wire
M2 to M6 signals, and the cluster's and tiles' supply rails and straps
M7       signals and clock (over the tiles too), supply straps 10.8 um apart
         for each net
M8, M9   supply mesh only, 1.6 um straps 5.4 um apart for each net, the M9
         straps being the supply pins
V9, Pad  not used
======== =====================================================================

No signal of the cluster runs above M7, but M8 and M9 carry its supply mesh
over the whole die, so no layer above M7 is free for chip signals across the
cluster. Chip wiring passes round it, and the bumps land on its M9 straps.

Pins
----

All signal pins are on the south and west edges. The north and east edges
have none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement and order
   * - south
     - M5
     - 263
     - 1.29 um pitch from 8.0 um to 346.3 um off the west edge. From the
       west: ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tlast``, then
       ``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``
   * - west
     - M4
     - 35
     - 1.95 um pitch from 4.16 um to 70.36 um off the south edge, within the
       south band. From the south: ``scan_in[i]``, ``scan_out[i]`` for
       chains 0 to 7, then ``rst_n``, ``clk``, ``scan_en``, then
       ``scan_in[i]``, ``scan_out[i]`` for chains 8 to 15

``clk`` is the 18th west pin, about 37.3 um off the south edge. The port
list and the stream protocol are in the interface specification
(Iwakiite-VDSP interface, Ports of ``vdsp_cluster``).

Supplies and bumps
------------------

The cluster has one supply, VDD and VSS, with no switched or separate
domain. Its supply pins are the vertical M9 straps, 1.6 um wide and 5.4 um
apart for each net. The kit's corners take VDD at 0.63 V (SS), 0.70 V (TT)
and 0.77 V (FF).

Sign-off judges the drop with an area array of micro-bumps at a 40 um pitch,
centred on the die in 8 columns and 10 rows (80 bumps). VDD and VSS
alternate in a checkerboard, with VDD at the south-west bump (37.2,
26.1 um). Each bump's
16 um pad lands on the three M9 straps of its rail beneath it. With that
array the top's static drop is 1.36% against the requirements' 2.0% (run 13,
and the recovered top in run 17), and a tile's own drop is 0.24% against
1.0% (run 11, Three-CMAC tile to GDS and sign-off). The top's figure is an
estimate with the SRAMs at 5 mW each. A chip with another bump array must
judge the drop again, since the figure holds for this array only.

Clock
-----

``clk`` enters on the west edge. The constraints take it as driven by a
``BUFx4`` (RVT). Inside, one tree reaches the top's registers, the SRAM
pairs about 75 ps early and each tile on a tap of its own set for the
tile's insertion delay of 173 ps (run 11). That delay is balanced inside the
cluster and does not concern the chip.

The port budgets below count from the mean clock arrival at the cluster's
own registers. The chip must therefore clock the registers that meet the
cluster's ports at that time, which is the arrival at ``clk`` plus the
cluster's insertion delay. The cluster's Liberty views carry that delay as
the clock-tree path of ``clk``. The own flat timing check of the recovered
pair (run 43, Release 1.2) gives the mean arrival at the top's registers.

======= ======================== ==================================
corner  clock-tree path of clk   mean arrival at the top's registers
======= ======================== ==================================
SS      412 to 554 ps            537 ps
TT      306 to 417 ps            397 ps
FF      245 to 341 ps            317 ps
======= ======================== ==================================

Release 1.2's tree is shorter than release 1.1's (452 to 658 ps at SS),
since the standard top's tree builder now has a skew target of 45 ps
(Iwakiite-VDSP specification, Top clock tree).

The clock-tree paths are the views' rising-edge figures at a clock slew of
0 ps, shortest and longest over the cluster's registers and macros.

Port timing
-----------

The budgets are the external delays that the chip may use, counted from the
mean clock arrival at the cluster's registers (taken at the register nearest
that mean). The cluster keeps the rest of the period less 27 ps of setup
uncertainty. The same budgets apply in mode ``shift`` against its 10 ns
period. Inputs are timed with a ``BUFx2`` (RVT) driver and outputs with a
10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - chip's budget
     - cluster's share at 904.2 ps
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``m_axis_tready``
     - in
     - 360 ps
     - 517.2 ps
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - out
     - 400 ps
     - 477.2 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 450 ps
     - 427.2 ps
   * - ``scan_out``
     - out
     - 450 ps
     - 427.2 ps

Every port is also timed with a minimum external delay of 0 ps. The chip's
inputs must not change before the reference edge, and the chip's capturing
registers must meet their own hold from the pin on.

Reset
-----

``rst_n`` is synchronous and active low and must be held low for at least
16 cycles (specification, Reset). It must reach the pin within the budget
above, so it must come from a register on ``clk``. The cluster registers
it once at the pin and pipes it to the tiles. ``s_axis_tready`` and
``m_axis_tvalid`` stay low while any part of the cluster is in reset. After
``rst_n`` is first sampled high (that edge counted as edge 0),
``s_axis_tready`` rises at the fifth edge, so the first input beat can
transfer at the sixth.

Scan
----

The cluster is full scan, with 16 chains shifted at 10 ns (100 MHz) in
mode ``shift``. Chain i runs from ``scan_in[i]`` through a segment of the
top's flops, tile i's chain 0 and chain 1, and the last flop of the segment
to ``scan_out[i]``. In revision B each tile chain holds 2,124 flops, half
of the tile's 4,248 registers (release 1.3: 2,120 of 4,240), and each
cluster chain 4,630 or 4,631. The top's flops are split over the 16
segments, which differ by one flop at most. The own scan check shifted
every chain of both levels' routed netlists of both grades in simulation
and passed in run 57.

* The kit's scan flop has only an inverted output, so the data inverts at
  each flop along a chain.
* ``scan_out`` is defined in mode ``shift`` only.
* ``scan_en`` also opens every clock gate through its test-enable pin.
* ``scan_en`` is held at 0 in mode ``func`` and is timed only at the 10 ns
  shift period, with the 450 ps budget. A capture that switches ``scan_en``
  within a 904.2 ps cycle is not timed.
* The cluster's timing views carry setup and hold on ``scan_en``, from its
  pin into every flop and clock gate, the tiles' included. The chip's
  shift mode times it through them, and its mode ``func`` must hold
  ``scan_en`` at 0.

SRAM macro
----------

The eight SRAMs are the kit's ``fakeram_256x64``, 256 words of 64 bits,
16.72 x 42.0 um, with their pins and supply bars on M4. They sit inside the
cluster and reach none of its pins. The kit's model of this macro limits
what the cluster's figures mean:

* It has a typical timing view only, which every corner reads. Since
  release 1.0.1 the constraints derate its delays by 10% either way and its
  setup and hold checks by 10% more, so the view's 50 ps checks are timed
  as 55 ps at every corner in both modes, and the flow repairs hold into
  the SRAMs against 55 ps. Timing into and out of the SRAMs at SS and FF is
  still an estimate. The SRAM clocks stand about 75 ps ahead of the nearby
  registers, and every SRAM input has room for hold buffers.
* The SRAM paths' worst slacks on the recovered top, on sign-off's own
  extraction, mode ``func`` (run 43, ``make sram-paths``), in ps:

  ========================= ========== ==========
  path                      SS         FF
  ========================= ========== ==========
  into the SRAMs, setup     +175.1     +438.7
  into the SRAMs, hold      +116.5     +17.8
  out of the SRAMs, setup   +353.3     +497.1
  out of the SRAMs, hold    +140.2     +166.7
  ========================= ========== ==========

  The tightest is hold at FF into the write enable of ``u_sram_smp0_a``.
  The top's worst hold at FF overall, +5.6 ps, is a broadcast path on the
  east spine (``row_data[84]`` from row 0 into row 2), not an SRAM path.
* It has no layout in the kit, so the cluster's GDS holds each SRAM as an
  empty cell of that name. Chip integration must merge the real SRAM layout,
  and the cluster's DRC ran on a GDS with the SRAMs empty.
* Its power is taken as 5 mW a macro in the top's power and drop figures.

Power and leakage
-----------------

Sign-off gives the recovered cluster 174.43 mW at TT over the bench's
sustained workload, with each SRAM at 5 mW (run 43, Release 1.2).
Leakage is reported by ``make leakage-report`` from the router's power
engine with no clock and no switching, at SS (0.63 V, 100 C, the kit's
only hot corner: hot idle), at TT and at FF (0.77 V, 0 C) (run 43):

=============================== ============== ============== ==============
term (mW)                       hot idle       TT 25 C        FF 0 C
=============================== ============== ============== ==============
the top's own cells             0.058          0.005          0.003
16 tiles                        0.930          0.082          0.054
8 SRAMs, typical view           1.031          1.031          1.031
cluster                         2.020          1.118          1.088
=============================== ============== ============== ==============

The spare cells are counted in these figures (a tile's 288 take 1.7 uW of
its 58.1 uW at hot idle).

* Each hand-off Liberty view carries its level's figure at its own corner
  as ``cell_leakage_power`` (the cluster's with its tiles and SRAMs), and
  ``make handoff`` checks it against the report. The tile's views as the
  router writes them, which sign-off's top run reads, carry none, so
  sign-off's leakage figure for the top counts its own cells and the SRAMs
  only.
* The SRAM has a typical view only, so its term is its leakage at 25 C at
  every corner. Its leakage at 100 C is not in the view and will be higher.

Views and corners
-----------------

The corners are the kit's SS, TT and FF. Setup is judged at SS, hold at FF
(and at SS in the top), and TT serves the views and power. The modes are
``func`` (904.2 ps) and ``shift`` (10 ns).

``make handoff`` builds the views of both recovered levels, the tile's into
``build/handoff/vdsp_tile/`` and the cluster's into
``build/handoff/vdsp_cluster/``:

======== ======================= ============================================
view     corners or modes        notes
======== ======================= ============================================
GDS      one file                the cluster's holds the tiles' layout and
                                 empty SRAM cells
LEF      one file                abstract
Liberty  SS, TT, FF              carries the clock-tree path of ``clk``,
                                 and setup and hold on every input,
                                 ``scan_en`` included
netlist  one file                routed, with the level's scan chains
SPEF     SS, TT, FF              one extraction, since the kit has one set
                                 of extraction rules
SDC      ``func``, ``shift``     the constraints as sign-off reads them on
                                 the recovered layout
======== ======================= ============================================

``build/handoff/manifest.tsv`` lists every file with its size, its SHA-256,
the commit and the run it came from. The LEF and Liberty of both levels are
also committed under ``views/vdsp_tile/`` and ``views/vdsp_cluster/``. They
are generated files, and sign-off compares them with those rebuilt from the
layouts. Two builds in separate folders (runs 20 and 22, Release 1.0)
gave the same GDS, netlists, SPEF and SDC files byte for byte, and the
tile's files of release 1.0.1 (run 34) have release 1.0's checksums but for
the leakage lines in its Liberty. The tile's
three SPEF files come from one set of extraction rules and differ only in
the order of their coupling capacitances, and the top's three are copies
of one extraction.

================================ ==============================================
target                           builds
================================ ==============================================
``make vdsp_tile-final``         the tile to GDS and views
                                 (``build/vdsp_tile``)
``make vdsp_tile-eco``           the recovered tile (``build/vdsp_tile_eco``)
``make vdsp_tile-eco-views``     the recovered tile's LEF and Liberty
``make vdsp_cluster-final``      the cluster to GDS and views
                                 (``build/vdsp_cluster``)
``make vdsp_cluster-eco``        the recovered cluster
                                 (``build/vdsp_cluster_eco``)
``make vdsp_cluster-eco-views``  the recovered cluster's views
``make handoff``                 the hand-off set in ``build/handoff``
``make signoff``                 both levels and both recoveries of both
                                 grades from a clean build, with sign-off,
                                 the own checks, the hand-off sets and the
                                 power report (140 minutes in run 58)
================================ ==============================================

Fast grade
----------

The fast grade (1,228.8 MHz, 813.8 ps) is the same design in the same
outlines, pins, supplies and bumps, so a chip floorplan takes either grade
(Iwakiite-VDSP specification, Speed grades). What integration sees differ:

* Mode ``func`` at 813.8 ps. The chip's port budgets are the same (360 ps
  in and 400 ps out on the streams, 450 ps on reset and scan), so the
  cluster keeps 426.8, 386.8 and 336.8 ps of the period less uncertainty.
  Mode ``shift`` is the same 10 ns.
* The clock. The fast top's own tree gives these clock-tree paths of
  ``clk`` in its views and mean arrivals at its registers in the own flat
  timing check of the recovered fast pair (run 43):

  ======= ======================== ==================================
  corner  clock-tree path of clk   mean arrival at the top's registers
  ======= ======================== ==================================
  SS      453 to 601 ps            592 ps
  TT      339 to 451 ps            440 ps
  FF      273 to 364 ps            353 ps
  ======= ======================== ==================================

* Views. ``make GRADE=fast handoff`` builds the fast set into
  ``build/handoff_fast/`` with its own manifest; the fast levels' LEF and
  Liberty are committed under ``views/vdsp_tile_fast/`` and
  ``views/vdsp_cluster_fast/``. The LEF abstracts of the two grades are
  the same files byte for byte at both levels (runs 34 and 36); the
  Liberty views differ in timing and leakage.
* Leakage. The fast grade's recovered cluster, with its tiles and SRAMs,
  leaks 2.052 mW at hot idle (SS, 100 C) and 1.121 mW at TT with no
  switching (``make GRADE=fast leakage-report``, run 43); the standard
  grade's figures are under Power and leakage. Sign-off gives the
  recovered fast cluster 191.28 mW at TT over the bench's workload, with
  each SRAM at 5 mW (run 43).
* SRAM paths. The recovered fast top's worst slacks on sign-off's
  extraction, mode ``func`` (run 43, ``make GRADE=fast sram-paths``), in
  ps: into the SRAMs setup +153.3 at SS and hold +23.0 at FF (``wd_in[43]``
  of ``u_sram_ch0_b``, against the derated 55 ps check), out of them setup
  +296.6 at SS and hold +131.9 at FF.

Spare cells
-----------

From release 1.2 both levels of both grades carry spare cells in their
base layers for a later metal-only change: sixteen groups of 18 cells in
the tile and sixteen at the top, ten of them by the output data registers
(Iwakiite-VDSP specification, Spare cells). Each group holds a scan flop,
NAND, NOR, AOI, OAI, XNOR, inverter and buffer cells and its own tie cells.
Every input is tied and every output open, and none is connected to the
function. The instances are named ``spare_*`` in the netlists, DEF and GDS.

* The outlines, pins, supply pins and LEF abstracts are those of release
  1.1 byte for byte, so a chip floorplan built for release 1.1 takes
  release 1.2 unchanged.
* The spare flops are in no scan chain and on no clock net; the chain
  lengths are unchanged.
* A metal-only change keeps the ports, placement, base layers, pins and
  outline; one that uses a spare flop also changes the clock tree, and its
  sign-off says so.

Release 1.3: symmetric saturation
---------------------------------

Release 1.3 changes the top of each grade by metal and vias alone, on
release 1.2's recovered top, and keeps release 1.2's tile. Every 16-bit
part of ``m_axis_tdata`` now lies in -32767 to 32767: a result that
release 1.2 sent as 0x8000 leaves as 0x8001, and every other value is
unchanged (Iwakiite-VDSP interface, Ports of ``vdsp_cluster``). Spare gates
by the output data registers detect 0x8000 and set bit 0 of each part
(Iwakiite-VDSP specification, Symmetric saturation). Both grades' 1.3
tops passed sign-off at the release bars in release 1.3's release run
(run 50), beside the tiles and recoveries of release 1.2, which it rebuilt
byte for byte.

* Masks. In the standard grade M1 to M4 and V1 to V3 change, and in the
  fast grade M1 to M7 and V1 to V6, where some rerouted nets lose their
  old wires on M5 to M7. The base layers, V0, V7, V8, M8 and M9 are
  release 1.2's in both. The new wires lie in the east spine and over the
  east end of the SRAM row.
* Unchanged. Outline, pins, supply pins, the LEF abstract (byte for byte),
  the cells and their places, the fill, the clock tree, the scan chains and
  their lengths, and the tile's GDS, LEF, Liberty and netlist.
* Changed views. The top's GDS, netlist, SPEF and Liberty at SS, TT and FF
  are 1.3's; the hand-off set of each grade carries them. Release 1.3's
  commit (``b1d1027``) builds release 1.2's set beside its own with
  ``make handoff-1.2``.

The chip team must re-verify:

* chip DRC and LVS with the 1.3 top's GDS, on the changed masks at least;
* chip timing with the 1.3 top's Liberty and SPEF, which are written again
  from the changed top's own extraction and differ from 1.2's in small
  amounts throughout; inside the top, the paths into the output data
  registers lose part of their slack;
* scan test patterns, since 128 output data registers (bit 0 of each part)
  now load through new logic; the chains and their order are unchanged;
* chip-level simulation and equivalence with the 1.3 netlist, and any test
  vectors or detector models that expect 0x8000 on ``m_axis_tdata``.

Known limits
------------

* The DRC deck samples windows of the die, 36 of 64 in the tile (run 11)
  and 303 of 1,512 in the cluster (run 13). A marker in a window that was
  not sampled would not be seen.
* The SRAMs' typical-only view makes the cluster's hold into them, its power
  and its drop estimates (see SRAM macro).
* One control mutant survives in the sequencer (``first_slot`` held at 0
  after a descriptor's first cycle). Its extra products land in accumulators
  that are cleared before any value is kept, so no port shows it. A
  sequential proof from reset with the equivalence tool ran out of its
  budget undecided, so the survivor is argued, not proved (run 13, run 20).
* The matched-filter rate has 4 cycles of margin. The bench run ``mf_rate``
  measured 664 cycles against the specification's 668 for K = 42 and P = 2
  (run 13).
* The broadcast timing and Gram keep-count checks are RTL assertions, which
  do not run in the mutant simulations, so they do not count toward the
  mutant score.
* Flat setup across the recovered pair is +2.5 ps at SS (+19.4 ps before
  the recovery), with hold +5.5 ps at FF (run 43); with the 1.3 top it is
  +0.8 ps, hold +5.7 ps (run 50). The worst path runs from the output data
  register of ``m_axis_tdata[2]`` through its port buffers to the port,
  against the 400 ps that the chip is given there.