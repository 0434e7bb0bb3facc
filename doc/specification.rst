Iwakiite-VDSP specification
===========================

Iwakiite-VDSP is the complex vector DSP cluster of a massive-MIMO baseband
chip. It computes Gram matrices (H^H H) and matched filters (H^H y) on 16-bit
complex data for one third of a 100 MHz carrier. It is built in ASAP7 at
1,105.92 MHz as 16 copies of one logic-only tile, ``vdsp_tile``, placed in a
top level, ``vdsp_cluster``, that also holds eight SRAMs, the two streams and
the descriptor sequencer. The requirements estimate 26,000 cells per tile and
16,000 of the top's own. The trial synthesis counted about 18,500 cells a tile
with three CMACs, the most that the requirements accept, so the planned size
is about 18,500 cells a tile and 15,000 of the top's own, some 310,000 in all.

The ports and programmer-visible registers are tabled in the interface
specification (Iwakiite-VDSP interface). This document gives the behaviour,
the schedules, the pipeline and the physical plan.

Overview
--------

Configuration and data arrive on one 128-bit AXI4-Stream input. A beat carries
four complex values (lanes 0 to 3). Lane j occupies bits 32j+31 to 32j, with I
in the low 16 bits and Q in the high 16 bits, both two's complement.
Configuration packets write registers. Data packets fill the SRAM buffers.

The sequencer walks a list of descriptors. For every cycle of a descriptor it
reads one SRAM pair (two 64-bit words, four complex values) and broadcasts the
data with one decoded operation word to all 16 tiles. Each tile loads the
values it needs into its register bank, multiplies and accumulates in three
complex MAC units (CMACs), rounds and saturates the kept accumulator values
into its result buffer, and returns them when an operation's readout field
names it. The top merges the results onto the 128-bit output stream, four
results a beat.

Numbers used below:

* M = ``MACS_PER_TILE`` = 3 CMACs per tile, 48 in the cluster. The trial
  synthesis that chose three is recorded in the run table.
* Tiles t = 0 to 15. Users are fixed at 16. Antennas K = 1 to 64.
* A matched-filter pass covers 12 vectors.

The Gram matrix sets the bandwidth. Its 136 distinct values fit in the 192
accumulators of one pass over H, and two SRAM words a cycle (one pair) carry
a 64-antenna channel matrix in 256 cycles, so one Gram matrix takes about 319
cycles. Two values a cycle would take 512.

Clock, reset and modes
----------------------

* ``clk`` is the only functional clock, 1,105.92 MHz (904.2 ps), nine times the
  122.88 MHz sample rate. Every register of both levels is on it.
* Mode ``func``: ``scan_en`` held at 0, 904.2 ps. Mode ``shift``: ``scan_en``
  held at 1, scan shift at 10 ns (100 MHz).
* ``rst_n`` is synchronous and active low. The top registers it once and pipes
  it with the broadcast to every tile (see Reset below).

The clock trees are described under Clocking, and the placement of the tiles,
SRAMs and pins under Floorplan.

Data packets and buffers
------------------------

The eight SRAMs (256 words of 64 bits) form four pairs, ``ch0``, ``ch1``,
``smp0`` and ``smp1``, each as ``_a`` and ``_b``. A pair holds 256 words of
128 bits: lanes 0 and 1 (input bits 63 to 0) in ``_a``, lanes 2 and 3 (bits
127 to 64) in ``_b`` at the same address. Pair numbers are ch0 = 0, ch1 = 1,
smp0 = 2, smp1 = 3.

The channel pairs form one double buffer and the sample pairs another. Each
pair has a loaded flag. Each class has a write pointer (the pair that the next
packet of that class fills) and a read pointer (the pair that descriptors
read), both 0 after reset.

* Beat b of a data packet (b = 0 for the beat after a packet's end) is written
  at address ``WR_BASE + b * WR_STRIDE`` modulo 256 of the target pair. A
  packet of more than 256 beats wraps and overwrites its own start.
* Target ``channel`` or ``samples``: the packet fills the pair at the class's
  write pointer. Its first beat waits (``s_axis_tready`` falls once the input
  buffer is full) while that pair's loaded flag is set. Its last beat sets the
  flag and toggles the write pointer.
* Target ``direct``: the packet writes the pair named in ``WR_CTRL`` and never
  waits. It changes no flag or pointer. A direct write may meet a read of the
  same pair (see Bank conflicts).
* Target ``discard``: the beats are accepted and dropped.
* A direct write lands before every read of a sequence armed after it in the
  stream. An SRAM word that was never written reads as an undefined value.
* A descriptor waits before its first read until the pairs it reads are loaded:
  the channel pair at the channel read pointer, and for a matched filter also
  the sample pair at the sample read pointer. When the last read of a
  descriptor issues, a set release bit clears that class's flag and toggles
  its read pointer.

Channel layout. Antenna k, user u of a channel matrix H lies at address
``CH_BASE + k * CH_STRIDE + floor(u/4)``, lane u mod 4. With the reset values a
64-antenna matrix fills one pair, antenna k at addresses 4k to 4k+3.

Sample layout. Antenna k of sample vector v lies at address
``SMP_BASE + k * SMP_KSTRIDE + floor(v/4) * SMP_GSTRIDE``, lane v mod 4.

All address sums are modulo 256.

Configuration
-------------

A packet whose first beat has ``s_axis_tuser`` high is a configuration packet;
``s_axis_tuser`` of its later beats is ignored. Each lane of a configuration
beat is one register write: bits 31 to 24 give the register number, bits 23 to
0 the value. Lanes are applied in order 0 to 3. A write to an unlisted number
(0xFF by convention) does nothing.

Write-side registers (``WR_CTRL``) apply at once, to the data packets that
follow. Read-side registers (``SEQ_CTRL``, ``CH_ADDR``, ``SMP_ADDR``,
``DESC0`` to ``DESC7``) are written to a shadow copy. Setting the start bit of
``SEQ_CTRL`` arms the shadow. An armed shadow is copied to the active set and
its sequence starts as soon as no sequence runs. A beat that writes any
read-side register waits while the shadow is armed. A beat that writes only
write-side registers never waits, so data that a running sequence needs can
always follow it.

The start bit takes effect after all four lanes of its beat. The shadow keeps
its values after it is copied, so a later packet changes only the registers
it writes.

A sequence runs descriptors 0 to D-1 in order, R times over. Descriptors of a
sequence run back to back, each waiting only for its buffers. A Gram matrix
reads no samples, so it neither waits for a sample pair nor acts on
``release_y``.

Where several lanes of one beat write the same register, the highest lane
wins, and a start bit in any of those writes arms the shadow. A beat waits for
the shadow only if it writes register 0x10 to 0x12 or 0x20 to 0x27. A sequence
ends when its last flush operation has been produced; an armed shadow is then
taken, and the next sequence issues about three cycles later. Only a
descriptor's first operation waits for its buffers.

Descriptor fields (24 bits):

======== ============ =========================================================
bits     name         meaning
======== ============ =========================================================
0        op           0 Gram matrix, 1 matched filter
6:1      ants         K - 1 (antennas 1 to 64)
11:7     shift        rounding shift s, 0 to 31
12       release_h    release the channel pair after the last read
13       release_y    release the sample pair (matched filter only)
17:14    passes       P - 1; a matched filter covers N = 12P vectors
18       conj_own     conjugate the tile's own value (1 for H^H)
19       conj_data    conjugate the data operand
20       swap_data    exchange I and Q of the data operand
21       neg          negate the product
23:22    --           ignored
======== ============ =========================================================

Arithmetic
----------

For an own value a and a data value d, with the descriptor's operand bits:

* a' = conj(a) if ``conj_own``, else a.
* d' = (d.Q + j d.I) if ``swap_data``, else d; then d'' = conj(d') if
  ``conj_data``.
* p = a' d'' exactly (real and imaginary parts each fit 33 bits), and p = -p if
  ``neg``.

A CMAC multiplies an own value by a bank value. It normally applies the rules
above with the own value as a and the bank value as d. Where a Gram schedule
exchanges the roles, the bank value is a and the own value is d, so every
Gram value follows the definition above whatever the operand bits.

An accumulator part is a 40-bit two's complement value. A product adds to it
modulo 2^40. A kept value x (each part separately) becomes

* r = x if s = 0, else r = floor((x + 2^(s-1)) / 2^s) (round half up), on the
  exact value of x,
* then saturated to -32768 to 32767.

A result word is one complex value packed as a lane (I in bits 15 to 0, Q in
bits 31 to 16).

Every result part leaves the cluster in -32767 to 32767. The tiles still
round and saturate to -32768 to 32767, and the collector maps a part of
-32768 (0x8000) to -32767 (0x8001) on its way into the output data
register, so the detector that follows can conjugate any result
(Symmetric saturation).

Operations
----------

Gram matrix
~~~~~~~~~~~

The result is the upper triangle of G, with G[i][c] = sum over k of
p(H[k][i], H[k][c]) for the 16 x 16 users, i <= c: 136 values in one pass.

Tile t holds the eight users t to t+7 (all user numbers modulo 16) and two
own values, A (user t) and B (user t+8). CMAC 0 multiplies own A by user
t+c, CMAC 1 own B by user t+c and CMAC 2 own A by user t+4+c, each into its
accumulator c (c = 0 to 3). The products of user t with users t to t+7 cover
the diagonal and every pair whose distance is 1 to 7 exactly once over the 16
tiles. CMAC 1's product of accumulator 0 on tiles 0 to 7 is the pair (t,
t+8), the missing distance of 8. Its other products are not kept.

A pair whose second user wraps (t + d above 15 for distance d) belongs to the
upper-triangle value G[t+d-16][t], whose row is the bank value. The CMAC then
exchanges the operand roles, so that the row's value takes ``conj_own`` and
the column's takes ``conj_data`` and ``swap_data``. CMAC 1 always exchanges,
because its kept value is G[t][t+8]. A tile keeps:

======== ======== =========================================================
CMAC     accs     kept value of accumulator c
======== ======== =========================================================
0        0 to 3   G of users t and t+c, exchanged where t + c > 15
1        0        G[t][t+8] on tiles 0 to 7 only
2        0 to 3   G of users t and t+4+c, exchanged where t + 4 + c > 15
======== ======== =========================================================

Tiles 0 to 7 keep nine values and tiles 8 to 15 keep eight.

Matched filter
~~~~~~~~~~~~~~

The result is z[v][u] = sum over k of p(H[k][u], y[v][k]) for N = 12P
vectors and all 16 users: 16N values. With the default ``conj_own`` this is
H^H y. Pass n covers vectors 12n to 12n+11 in three sample groups of four
(group q holds vectors 12n+4q to 12n+4q+3 on lanes 0 to 3).

Tiles t and t+8 (t below 8) share users t and t+8. Each tile's own A is user
t and own B user t+8 for tile t, and the other way round for tile t+8. With
r = 0 for tiles 0 to 7 and r = 2 for tiles 8 to 15:

======== ============ ==============================================
CMAC     bank value   kept value of accumulator c
======== ============ ==============================================
0        group r      z[12n+4r+c][own A]
1        group r      z[12n+4r+c][own B]
2        group 1      z[12n+4+c][own A]
======== ============ ==============================================

Every tile keeps 12 values a pass and no product is repeated.

Schedule
--------

A descriptor is a sequence of slots. Slots 0 to NL-1 load one antenna each:
NL = K for a Gram matrix and PK for a matched filter (pass n = floor(s/K),
antenna k = s mod K). Slot s from 1 to NL also multiplies the data that slot
s-1 loaded. Slot NL (the drain slot) only multiplies, and slot NL+1 (the
flush slot) keeps the last accumulator values. Bank half h(s) = s mod 2.

The bank has two halves of eight entries. Entry 8h + 4b + j is loaded from
lane j, so a load needs write enables only. Cycles of a load slot (Gram: 4
cycles, matched filter: 7 cycles):

* Cycle g = 0 to 3 reads the channel pair at antenna k, group g (users 4g to
  4g+3 on lanes 0 to 3). Tile t captures lane t mod 4 as own A when g =
  floor(t/4) and as own B when g = floor(((t+8) mod 16)/4).
* Gram: in cycle g, tile t loads user u = 4g + j from lane j when d = (u - t)
  mod 16 is below 8, into entry 8h(s) + 4 floor(d/4) + j.
* Matched filter: cycle 4 + q (q = 0 to 2) reads the sample pair at antenna
  k, group 3n + q. Tiles 0 to 7 load group 0 into entries 8h(s) + j and group
  1 into 8h(s) + 4 + j. Tiles 8 to 15 load group 2 into 8h(s) + j and group 1
  into 8h(s) + 4 + j.

Cycles 0 to 3 of slot s from 1 to NL+1, with c = the cycle:

* Slots 1 to NL: read port 0 returns entry 8h(s-1) + j and read port 1 entry
  8h(s-1) + 4 + j, with j = (t + c) mod 4 for a Gram matrix and j = c for a
  matched filter. CMACs 0 and 1 take port 0, CMAC 2 port 1, each into
  accumulator c. At cycle 0 the own values captured in slot s-1 become
  current.
* When slot s-1 loaded antenna 0, the product clears the accumulator first.
  In a Gram matrix and a matched filter's pass 0 the old value is discarded,
  otherwise it is kept.
* Slot NL+1 multiplies nothing and keeps every accumulator (a flush).

The CMACs keep the values tabled above. Kept values of one cycle enter the
result buffer in CMAC order, so tile t's buffer takes, for a Gram matrix,
the values of CMAC 0, CMAC 1 (tiles 0 to 7) and CMAC 2 of accumulator 0, then
CMACs 0 and 2 of accumulators 1, 2 and 3. The values kept by one pass form a
group, and the values of one descriptor run form a result block.

The plan's read order for a Gram matrix, users t+c on port 0 and t+4+c on
port 1, is kept. A read by lane would save a two-bit adder in each tile but
would make every tile's result order depend on its number.

Result order
~~~~~~~~~~~~

Each spine reads its tiles in a fixed order: west 0, 3, 5, 6, 8, 11, 13, 14 and
east 1, 2, 4, 7, 9, 10, 12, 15. For each group in turn, each spine walks its
tiles in that order and takes each tile's values of the group in the order
they entered the buffer, two at a time (one for the last of an odd count).
Step i of a group reads chunk i of the west walk and chunk i of the east walk
in the same operation. The output stream of a group is, for i = 0, 1, ...,
chunk i of the west walk followed by chunk i of the east walk.

Each spine holds four tiles of each kind, so a Gram block is 136 results in
34 beats, 36 readout steps a spine (four of them carry one value a spine). A
matched-filter block is 192P results in 48P beats, 48 steps a pass. Results
fill lanes 0 to 3 of each output beat in stream order, and the last beat of a
block has ``m_axis_tlast`` high. Every block size is a multiple of four, so no
beat is padded.

Readout issue
~~~~~~~~~~~~~

The sequencer keeps, for each tile, the number of values that the operations
issued so far have put into its result buffer and not read out. A readout step
issues when both tiles hold their chunk and the output FIFO has room for every
result in flight. An operation that keeps values issues only when each tile's
buffer has room for them (16 entries). While it waits, and whenever no compute
operation can issue, the sequencer still issues readout steps, so the buffers
drain.

Bank conflicts
~~~~~~~~~~~~~~

A write and a read of one SRAM pair in the same cycle conflict. The write goes
ahead and the read, with its whole operation, issues one cycle later. A read
that follows a write of the same address returns the new data. The tiles see
an empty cycle (``bc_valid`` low, or a readout-only operation) and no stall
signal.

Tile
----

Operation word
~~~~~~~~~~~~~~

``bc_op`` is the packed structure ``bc_op_t`` of the RTL package, 36 bits,
most significant field first:

============== ===== ==========================================================
field          bits  meaning
============== ===== ==========================================================
ro_west_tile   4     tile read by the west spine
ro_west_count  2     0 none, 1 or 2 results
ro_east_tile   4     tile read by the east spine
ro_east_count  2     0 none, 1 or 2 results
shift          5     rounding shift of values kept by this operation
mac_en         1     the CMACs multiply
acc_sel        2     accumulator c
rd_half        1     bank half of the operands
clear          1     clear accumulator c before adding
keep           1     a cleared value is kept
gram           1     Gram rules for load, read order, exchange and keep
conj_own       1     operand bits
conj_data      1
swap_data      1
neg            1
wr_en          1     load lanes into bank half ``wr_half``
wr_half        1
wr_quad        2     lane group g (Gram) or sample group q (matched filter)
own_cap        1     capture own A when own_grp = floor(tile_id/4), own B
                     when own_grp = floor(((tile_id+8) mod 16)/4)
own_grp        2
own_swap       1     the captured own values become current
============== ===== ==========================================================

``bc_valid`` qualifies the word. A word with ``mac_en``, ``clear``, ``wr_en``,
``own_cap`` and ``own_swap`` low and a readout count is a readout-only
operation; its other compute fields, and the tile field of a spine with count
0, are don't-care. A flush is ``clear`` and ``keep`` with ``mac_en`` low.
``keep`` acts only together with ``clear``.

A readout names a tile by number. A tile pops the count named by the field
that names it (only one can) from its result buffer and drives the values on
``res_data`` (first value in bits 31 to 0), with one ``res_valid`` bit each.
A readout pops only values kept by earlier operations.

Pipeline
~~~~~~~~

====== ==============================================================
stage  register
====== ==============================================================
T      input register (every ``bc_*`` input, no logic ahead of it)
T+1    bank write, own capture, multiplier input registers (bank read,
       own select, Booth digits)
T+2    multiply stage 1: partial products
T+3    multiply stage 2: carry-save compression
T+4    product register (33-bit carry-propagate add)
T+5    accumulator (select, clear and 40-bit add only)
T+6    kept value, shifted
T+7    rounded and saturated into the result buffer; readout to ``res_*``
====== ==============================================================

``res_valid`` and ``res_data`` are registers that load on a readout and on the
cycle after one, so they return to zero one cycle after the last readout, and
they are reset. Every register group is clock-gated through
``vdsp_clock_gate`` by its own valid or enable. A register with a reset is on
an ungated clock, or its gate's enable includes the reset.

Top
---

Broadcast path. The operation and the read address leave the issue stage in
the same cycle (edge 0). The SRAM takes the address at edge 1, the read-data
register with its pair select loads at edge 2, one spine-foot register per
spine at edge 3, one row register per tile row and spine at edge 4 (each
drives two tiles) and the tile input register at edge 5. Every tile sees an
operation in the same cycle.

Result path. The row registers OR the ``res_*`` outputs of their two tiles, the
spine stage ORs its four rows, and the collector takes up to four results a
cycle (west then east, first then second), packs them four to a beat into a
64-result output FIFO, and drives the ``m_axis`` register. Every merge stage
loads on a result and on the cycle after one, and is reset.

Reset
-----

The top registers ``rst_n`` once. That register resets the top's control
registers and feeds a pipe to the tiles that follows the broadcast stages, so
every tile leaves reset in the same cycle. ``s_axis_tready`` and
``m_axis_tvalid`` stay low while any part of the cluster is in reset. After
reset the registers hold their reset values, every loaded flag is clear, both
pointers of each class are 0, no sequence is armed or running and the SRAM
contents are unchanged.

The minimum low time of ``rst_n`` is 16 cycles. The tiles enter reset at the
fifth edge after ``rst_n`` is first sampled low (that edge counted as edge 0),
behind the port register and four pipe stages, and every valid bit, result
register and merge stage clears at its first reset edge. The merge stages and
the collector, reset from the port register, must still be in reset when the
last results that the tiles sent before their own reset arrive, so at least 5
cycles are needed; a run with 4 cycles left stale results. The 16 cycles cover
this with margin.

After ``rst_n`` is first sampled high (that edge counted as edge 0),
``s_axis_tready`` rises at the fifth edge, once every tile has left reset, so
the first beat can transfer at the sixth. The first beat after reset starts a
packet.

Gram cycle count
----------------

The bench measures one Gram matrix (K = 64) from the cycle after the last beat
of its channel packet is accepted to the cycle in which its last output beat
is accepted, with ``m_axis_tready`` high. This includes the input buffer and
the wait for the loaded flag, so it is at least the count from the first read
address. The requirement is 560 cycles at 32 MACs a cycle, which is 373 cycles
at the 48 MACs a cycle built here, the throughput in proportion.

================================================== =======
term                                               cycles
================================================== =======
load slots, 64 antennas x 4 cycles                 256
drain slot and flush slot                          8
last readouts after the first flush (see below)    36
operation to tile register                         5
tile stages to ``res_*`` (T to T+7)                7
row, spine, collector, ``m_axis`` register         4
input buffer and loaded flag                       3
total                                              about 319
================================================== =======

The readout walker takes a group two cycles after its first flush cycle (the
group queue, then the walker), and its 36 steps then lose three cycles to
output FIFO credits, since 64 results cover 16 full steps and a credit takes
about 18 cycles to return. The bench run ``workload`` measured 319.

Matched-filter rate
-------------------

The broadcast, not the CMACs, sets the matched filter's rate. Each slot must
carry the channel row (four cycles) and three sample groups, so a pass of 12
vectors over 64 antennas does 12,288 complex MACs in 448 cycles, 27.4 a cycle
(21.3 with two CMACs). A third broadcast word would add 128 pins a tile and a
bus on each spine, so the broadcast keeps two words.

A descriptor reads one sample pair. Where 3PK is above 256, its sample
addresses wrap modulo 256 and words are read again. The bench measures a
matched filter of K = 42 and P = 2 (24 vectors, 252 words) the same way as the
Gram matrix, from the last beat of its sample packet. The count is 7KP for the
load slots, 8 for the drain and flush slots, 49 for the last pass's 48 readout
steps after its first flush (one cycle for the group queue and four for
credits, less the four flush cycles) and 19 for the pipeline, input buffer and
loaded flag, about 7KP + 76 (664). The bench requires at most 7KP + 80 cycles
(668).

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is sized from its own netlist. The floorplan stage adds the area
that the scan flop swap will add to the cell area of the synthesized netlist
and divides the sum by the starting utilization of 58%. It cuts that core
into an even number of 0.27 um rows, as near a square as the rows allow, each
a whole number of 0.054 um sites long, and puts a 1.08 um margin round it.
The three-CMAC netlist of run 9 (Trial synthesis) gives:

======================== ================================================
quantity                 value
======================== ================================================
cells after synthesis    18,952, of which 4,240 registers
cell area                3,012 um2
scan swap growth         309 um2
core needed at 58%       5,726 um2
core                     282 rows of 1,393 sites, 75.222 x 76.14 um
die                      77.382 x 78.3 um (77.4 x 78.3 um), 6,059 um2
aspect                   1.012
======================== ================================================

The requirements allow an aspect of up to 1.25:1. After routing, the cells
take 3,576 um2 (run 11, Three-CMAC tile to GDS and sign-off), 62% of the
core.

Every signal pin is on the west edge. In the mirrored columns of the top
that edge faces east, so every tile's pins face a spine. The 242 pins are
spread evenly from 1 um above the core's south edge to 1 um below its north
edge, 0.31 um apart, and alternate between M4 and M6. An M6 pin that would
meet a supply strap moves to M4. From the south they follow the broadcast:

* ``bc_valid``, ``bc_op[0]`` to ``[35]``, ``bc_data[0]`` to ``[127]``
* ``res_valid[0]`` and ``[1]``, ``res_data[0]`` to ``[63]``
* ``rst_n``, ``tile_id[0]`` to ``[3]``
* ``scan_en``, ``scan_in[0]`` and ``[1]``, ``scan_out[0]`` and ``[1]``

``clk`` is placed in the middle of that list, between ``bc_data[82]`` and
``bc_data[83]``, about 39.0 um from the south edge.

The power grid has rails under the rows and two layers of straps. The M6
straps are the tile's supply pins.

======= =========== ========= ================= ==========================
layer   direction   width     pitch (each net)  use
======= =========== ========= ================= ==========================
M1, M2  along rows  0.018 um  0.54 um           cell rails
M5      vertical    0.12 um   5.4 um            straps, VDD and VSS
                                                0.072 um apart
M6      horizontal  0.288 um  5.4 um            straps and supply pins,
                                                VDD and VSS 0.096 um apart
======= =========== ========= ================= ==========================

The top's M7 straps cross the tile every 10.8 um for each net, VDD and VSS
5.4 um apart, and land on the M6 pins. Tap cells, also used as end caps,
stand 25 um apart in every row.

The tile routes signals on M1 to M6 and its clock on M4 to M6, and leaves M7
and above to the top. M1 carries only the ways into the cells' pins. Global
and detailed routes start on M2, because the DRC deck's rule V0.M1.AUX.3
flagged a router wire on M1 that merged with a cell pin around its V0 (run
10, Three-CMAC tile to GDS and sign-off). Global routing holds back 25% of
each layer's tracks. Global placement is timing-driven at a target density
of 0.70, first without the scan chains and again, incrementally, once they
are stitched.

Top floorplan
~~~~~~~~~~~~~

The top is planned around the tile's abstract. Four rows of four tiles stand
on a south band that holds the SRAMs and the top's control logic. From the
west the columns are c0, the west spine, c1, a plain channel, c2, the east
spine and c3. Columns c0 and c2 are mirrored (MY), so that the pin edge of
every tile faces a spine. Rows are counted from the south.

====== ======== ======== ======== ========
row    c0 (MY)  c1 (R0)  c2 (MY)  c3 (R0)
====== ======== ======== ======== ========
3      13       14       12       15
2      8        11       9        10
1      5        6        4        7
0      0        3        1        2
====== ======== ======== ======== ========

The west spine holds tiles 0, 3, 5, 6, 8, 11, 13 and 14 and the east spine
the others, in the result order (see Result order).

The die follows from the tile's outline and the widths below, with a
2.16 um margin round the core. Column starts are rounded up to the 0.054 um
site, and row starts to 0.192 um, a common step of the M4 and M6 tracks, so
that the tile's pins fall on the top's tracks.

=================== ========= ==============================================
item                size      contents
=================== ========= ==============================================
spine (two)         16.2 um   broadcast row registers and result merge,
                              14 um of rows between the tiles' halos
plain channel       8.1 um    wires only, no rows
row gap (three)     8.1 um    wires only, no rows
south band          70.2 um   SRAM row, sequencer, streams, collector
core margin         2.16 um   on every side
=================== ========= ==============================================

* Width: 2 x 2.16 + 4 x 77.382 + 2 x 16.2 + 8.1 = 354.348 um.
* Height: 2 x 2.16 + 70.2 + 4 x 78.3 + 3 x 8.1 = 412.02 um, plus 0.27 um of
  track and row rounding, 412.29 um.

The die is therefore 354.3 x 412.3 um, 146,094 um2 (run 13, Three-CMAC top
to GDS and sign-off). The requirements allow plain channels of at most
12 um, and the floorplan check passed on the placed top in run 18 (Second
clean rebuild and sign-off). Tap cells keep a 1.08 um halo beside each macro
and 4.32 um above and below it (half a channel and one row), so the channels
get no rows. Row pieces shorter than 8 um are left out.

The eight SRAMs (16.72 x 42.0 um each) stand in one row, centred across the
die under the plain channel, where the read-data register sits, and centred
in the height of the band. From the west the pairs are ``ch0``, ``ch1``,
``smp0`` and ``smp1``, 2.16 um apart. In each pair ``_a`` is mirrored and
stands west of ``_b``, so that their pin edges face across a 10.8 um logic
column that holds the address logic and the hold buffers of every SRAM input.
The row is 4 x (2 x 16.72 + 10.8) + 3 x 2.16 = 183.4 um long.

The 263 stream pins run along the south edge on M5, from 8 um off the
south-west corner to 8 um off the south-east corner at an even pitch of
1.29 um, in the order given in the interface specification (Iwakiite-VDSP
interface, Ports of ``vdsp_cluster``). The 35 clock, reset and scan pins lie
on the west edge within the band, on M4 at a pitch of 1.95 um from 4.16 um
above the south edge. From the south they are the pairs ``scan_in[i]``,
``scan_out[i]`` of chains 0 to 7, then ``rst_n``, ``clk`` and ``scan_en``,
then the pairs of chains 8 to 15.

Global placement runs at a target density of 0.60. Signals route on M2 to
M7, with M7 over the tiles and M1 left to pin access as in the tile, and the
clock on M4 to M7. Global routing holds back 15% of each layer's tracks.

Top power grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~

======= =========== ========= ================= ==============================
layer   direction   width     pitch (each net)  use
======= =========== ========= ================= ==============================
M1, M2  along rows  0.018 um  0.54 um           rails of the band and spines
M5      vertical    0.12 um   5.4 um            straps, cross the SRAMs' M4
                                                supply bars
M6      horizontal  0.288 um  5.4 um            straps
M7      vertical    0.544 um  10.8 um           over the whole die, onto the
                                                tiles' M6 pins
M8      horizontal  1.6 um    5.4 um            mesh
M9      vertical    1.6 um    5.4 um            mesh and the top's supply pins
======= =========== ========= ================= ==============================

The spines' M5 and M6 straps stop at the row halo, which leaves a way in to
the tile pins on M6 that lie in line with a strap. V6 cuts stand 78 nm apart
for the deck's spacing rule. The SRAMs are the densest load on the die, and
with M8 and M9 at 10.8 um the drop under them stood above the limit. No
signal runs above M7, so the mesh was doubled to 5.4 um.

The top lies under an area array of micro-bumps at a 40 um pitch, centred
on the die in 8 columns and 10 rows (80 bumps). VDD and VSS alternate in a
checkerboard, with VDD at the south-west bump (37.2, 26.1 um). Each bump's 16 um pad lands
on the three M9 straps of its rail beneath it, and sign-off feeds each of
those straps at three points along the pad, 360 source points a rail (run
13).

The requirements limit the static drop to 1.0% in the tile and 2.0% in the
top. A tile's cells see the top's drop at the tile's M6 pins plus the tile's
own, so each level is judged from its own feed points. The tile is fed at
the crossings of the top's M7 straps over its M6 pins, and the top at the
bumps.

======= ======= ========= ====================================================
level   limit   measured  run
======= ======= ========= ====================================================
tile    1.0%    0.24%     run 11, Three-CMAC tile to GDS and sign-off
top     2.0%    1.36%     run 13, and the recovered top in run 17 (Leakage
                          recovery)
======= ======= ========= ====================================================

Added, the two come to 1.60%. The top's figure is an estimate, because the
SRAMs have a typical view only and are taken at 5 mW each.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels of both grades hold spare cells in their base
layers, so that a functional fix after tape-out can be made by metal and
via edits alone. The first such change was release 1.3's symmetric
saturation, made once at the top on the path into the output data register
(design review, DR-25 and DR-26). From release 1.4 it is part of the RTL,
and the spares of both levels serve later changes.

A spare group is 18 cells in one row, 8.316 um long:

=============== ======= =======================================
cell            count   inputs held
=============== ======= =======================================
``SDFHx1``      1       ``CLK``, ``D``, ``SI``, ``SE`` low
``NOR3x1``      4       low
``NAND3x1``     2       high
``NOR2x1``      2       low
``NAND2x1``     1       high
``AOI21x1``     1       low
``OAI21x1``     1       high
``XNOR2x1``     1       low
``INVx1``       2       low
``BUFx2``       1       low
``TIEHIx1``     1       holds the group's high inputs
``TIELOx1``     1       holds the group's low inputs
=============== ======= =======================================

The types follow the netlists' own cell histograms. Synthesis maps most
logic to inverters and non-inverting AND-OR gates, which are two stages
inside. Inverters are the most used logic cell at both levels (2,625 in
the tile, 3,567 at the top), and the inverting NAND, NOR, AOI and OAI gates
give any function in the fewest stages, so they carry a change best. The
tile's arithmetic uses 1,989 XOR and XNOR gates, hence one ``XNOR2x1``.
The flop is the scan type that the swap gives most (``SDFHx1``, 5,374 of
the top's 6,130 scan flops in release 1.1). The counts are weighted towards
the saturation change: the detect of 0x8000 in one part and its OR into bit 0
take four ``NOR3``, one ``NOR2``, two ``NAND3``, an inverter and an
``OAI21``, so one group builds one part's change. Each group has its own tie
cells, and every output is left open.

=========================== ======== ========= ===========================
level                       groups   cells     share of synthesized cells
=========================== ======== ========= ===========================
``vdsp_tile``               16       288       1.52% of 18,952 (fast 19,424)
``vdsp_cluster``            16       288       1.93% of 14,923 (fast 14,941)
=========================== ======== ========= ===========================

* Tile. A 4 x 4 grid over the core, each group centred in its grid cell as
  near as the taps allow. Groups are named ``spare_r<row>c<column>`` from
  the south-west.
* Top. Ten groups stand where the output data registers settle: two over
  the east end of the SRAM row beside the east spine
  (``spare_output_0``, ``_1``), two east of the SRAM row (``_2``, ``_3``)
  and six up the east spine beside the first tile row, 16 um apart
  (``_4`` to ``_9``). Each of the eight parts then has a whole group within
  15 um of its registers, with two groups to spare. Two more stand on each
  spine (``spare_west_1``, ``_3``, ``spare_east_2``, ``_3``, at the middle
  of tile rows 1 to 3) and two in the band (``spare_band_west``,
  ``spare_band_middle``). The share is above the 1.5% first planned
  because the parts' registers spread along some 120 um of the east spine
  and the band.

Cells are named ``spare_<group>_<type>_<index>`` and the tie nets
``spare_<group>_high`` and ``spare_<group>_low``. The flow finds the spare
cells by that name. A stage of its own places the groups after the scan
flop swap and before global placement, as fixed cells, so the placer and
legalizer work round them. The combinational cells, the ties and the tie
nets are marked dont-touch, so repair and resizing leave them alone. The
flop is not marked, because a marked flop stops the tree builder, but it
has no clock net and no load, so neither the tree nor repair sees it.
Scan stitching and the chain traces leave spare flops out, and the timing
scripts take registers by their clock, which a spare flop has not. Spare
flops therefore stay outside the chains and off the clock tree.

The base is built with the spares in LVT. The leakage recovery leaves them
out of its own swaps and sets each group's flavour from the frozen layout:
a group with a register within 15 um whose setup at SS is under 200 ps
stays in LVT, because a change through it would need the speed, and the
others go to RVT. The Vt mix and the leakage report count the spare cells
with the rest.

The own floorplan and scan check counts the spare cells at each level,
checks that each group has its 18 cells and its own ties, and judges the
spread: every cell of a 4 x 4 grid over the tile holds a group, and the
top has at least eight groups by the output data registers and two on each
spine and in the band. It fails on a level without spares. The starting
utilization is judged on the netlist's cells, with the spare share beside
it (0.63% of the tile's core).

Readiness report
^^^^^^^^^^^^^^^^

Releases 1.2 and 1.3 timed the top's 128 output data registers with
170 ps more setup uncertainty than the constraints give during setup
repair at placement, after the tree and at global route, because three
gate levels of spares with their wires cost 110 to 290 ps at SS in the
first trial (run 41, Spare-cell base) and a metal-only change cannot win
that back. From release 1.4 the saturation is in the RTL and no metal-only
change is planned there, so every stage times those registers as the
constraints do, and the leakage recovery treats their fan-in (about 3,400
cells) as any other logic.

The readiness report (``make readiness``) times the recovered top of a
grade at SS and at FF. It lists each part's worst slack into its registers
and the spares within 15 um of them, then builds release 1.3's change
from the spares in a session of its own, writing no database. Bit 0 becomes
``d0 | (d15 & !d14 & ... & !d1)``, which equals ``d0 | detect`` because a
part with ``d0`` high is not 0x8000. Four ``NOR3`` and a ``NOR2`` take
bits 1 to 14, two ``NAND3`` join them with bit 15, and an ``OAI21`` with an
inverted ``d0`` gives the new bit 0. Each part is matched to a whole group
within 15 um of its registers, with the inverter and the ``OAI21`` taken
beside bit 0. The slack after the change is the extracted slack plus the
difference between two timings on placement estimates, before and after
the rewiring. The report fails unless every part is built within 15 um
and meets setup at SS and hold at FF.

Symmetric saturation
^^^^^^^^^^^^^^^^^^^^

From release 1.4 (revision B of both grades) the collector saturates
symmetrically in the RTL. Bit 0 of each 16-bit part of the output data
register takes ``d0 | detect`` in place of ``d0``, where ``detect`` is
high when the part's data is 0x8000. A part that would leave as 0x8000
therefore leaves as 0x8001, and every other value is unchanged. The
reference model maps its output beats the same way, and the case files it
writes carry 0x8001 wherever release 1.2 gave 0x8000.

Release 1.3 made the same change by metal and vias on release 1.2's
recovered top of each grade, with the spare gates by the output data
registers, and kept release 1.2's RTL, model and testbench, patched in a
copy for its verification. Its method, gate tables and masks are in the
run record of release 1.3 (Release 1.3: symmetric saturation by metal and
vias).

The directed case ``saturation`` runs matched filters over a diagonal,
weighted channel at shifts 0, 1, 2, 7 and 12. Its generator fails unless
each of the eight parts carries 0x8000 from a value below the range, from
exactly -32768 and from a value rounded to -32768, and each value one bit
away (0x0000, and 0x8000 with one of bits 0 to 14 set). On the collector
without the change it fails on its first output beat.

Sign-off allows twelve bench runs and the list was full, so the
``saturation`` run (seed 9) takes the place of the ``reset`` run with
seed 7, as in release 1.3's verification. The ``reset`` run with seed 13
stays. In the reset runs the seed chooses whether reset falls with an input
beat or an output beat on the bus. Seed 13 cuts input beat 154 of 513, and
``after_reset_back_to_back`` still resets with an output beat on the bus,
after the last input beat, so both kinds of cut stay in the list. Seed 7
reset with an output beat on the bus while input was still arriving (beat
306 of 513). No run covers that case now.

Clocking
--------

The cluster has one functional clock, ``clk``, at 1,105.92 MHz (904.2 ps).
Every register of both levels and every SRAM is on it. Mode ``shift`` runs
the same clock at 10 ns (100 MHz) for scan shift. Both modes take 27 ps of
setup and 8 ps of hold uncertainty and derate cells and nets by 5% either
way. The SRAMs' view is typical only, so their delays are derated by 10%
either way and their setup and hold checks by 10% more: the macro's 50 ps
setup and hold are timed as 55 ps at every corner in both modes, and hold
into the SRAMs is repaired against 55 ps (design review, DR-8 and DR-22;
since release 1.0.1).

Clock gating
~~~~~~~~~~~~

Register groups are gated through ``vdsp_clock_gate``, which wraps the
kit's integrated clock gate (``ICGx1``, RVT). Synthesis adds no gates of its
own. Every instance drives the gate's test-enable pin from ``scan_en``, so in
mode ``shift`` every gate is open and every scan flop shifts. Mode ``func``
holds ``scan_en`` at 0. Mode ``shift`` leaves it free, so its paths into the
scan flops and the gates' test-enable pins are timed at 10 ns at SS and FF
(design review, DR-15). Each level's timing views are written with
``scan_en`` free, so its pin carries setup and hold, and the top's shift
mode times the path from the cluster's pin into every tile's flops and
gates.

Port budgets and register arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels count their port budgets from the mean clock arrival at their
own registers, midway between early and late, taken at the register nearest
that mean. The tile's ports get 65% of the period less the setup uncertainty
outside the tile (570.18 ps) and keep 35% (307.02 ps) inside, so the two
sides of a tile boundary add up to the period less uncertainty (design
review, DR-10). The top's budgets are given in the integration notes
(Iwakiite-VDSP integration notes, Port timing).

The tile's budgets hold in the cluster only if each tile's port registers
are clocked with the top's registers. We require the tiles' port registers
to stand within 30 ps of the mean arrival of the top's registers, the same
limit that the top's sign-off applies to the top's own port registers.
Sign-off times the top with each tile as a macro and never sees the tiles'
registers, so the project's own flat timing check reads both levels'
netlists and extracted parasitics together at SS, TT and FF and judges this
limit with setup and hold.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built after placement by the router's tree builder from
LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with ``BUFx12`` at the
root), on M4 to M6 with its wires estimated on M5 and a skew target of
30 ps. A gate output that drives more than one load and no tree buffer gets
one ``BUFx4``, because sign-off fails a gated net without a tree. A
``BUFx4`` that drives more than 24 register clock pins takes ``BUFx8``: one
such buffer on the 32 registers of a result-buffer slot read 65.5 ps of
slew at TT in the fast tile, against sign-off's 60 ps. The port
budgets are then read again from the registers' mean arrival. Hold repair
keeps 5 ps in hand, because hold inside the tile reads 4 to 6 ps worse in
flat timing than in the tile's own.

Top clock tree
~~~~~~~~~~~~~~

The top's tree runs from ``clk`` to the top's registers, its clock gates
and the sixteen tiles' clock pins, from the same LVT buffers on M4 to M7.
Its skew target is 45 ps in the standard grade and 30 ps in the fast one.
The builder keeps back some 60 ps of the target for legalizing and
routing, so at 30 ps the top's tree had no room of its own and padded its
gated branches: release 1.0.1 got 769 tree buffers against 547 in release
1.0, with the same sinks, options and script. With 45 ps the standard top
gets 647 clock buffers against 801 in release 1.1 (run 42, Spare-cell base). In the
fast grade 45 ps left the scan output ports, which have 450 of its
813.8 ps, 30 ps short of setup at the finish stage, so it keeps 30 ps. Two groups of clock pins are taken off the tree
builder and hung on taps by the flow:

* SRAM pairs. The builder would put the SRAMs on one tree with the tiles,
  clocked well apart from the registers. Each pair's clock pins, which face
  across its logic column, get a ``BUFx12`` of their own on the tap that
  brings them about 75 ps ahead of the registers within 40 um. The early
  edge gives the read path time and adds hold to every SRAM input (design
  review, DR-8).
* Tiles. The builder balanced each tile on the late end of its view's
  insertion delay, which left the tiles' port registers up to 71.6 ps ahead
  of the top's mean at SS (run 6, Top to GDS and sign-off, on the two-CMAC
  tile). Each tile's clock pin now gets a ``BUFx12`` of its own, on the tap
  that brings its clock plus the tile's least insertion delay (from the
  tile's SS view at 30 ps of slew) to the mean arrival of the top's
  registers. After detailed routing, a tile whose clock plus that delay
  still stands more than 12 ps ahead gets one ``BUFx4`` more in front of its
  pin.

Hold is repaired after the tree with 5 ps in hand, on the global routes with
10 ps and on the extracted routes with 15 ps, each time in both modes. Hold
repair leaves every path at least the top's 20 ps setup floor: without it,
hold buffers at global route left the path from ``m_axis_tready`` into the
collector at 9.7 ps, and sign-off read -16.0 ps on the routes (run 55).

Measured clocks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile insertion delay
     - 173 ps
     - run 11, Three-CMAC tile to GDS and sign-off
   * - tile clock skew
     - 39.9 ps
     - run 11
   * - tile port registers from the tile's mean arrival
     - 34.7 ps
     - run 11
   * - top clock skew
     - 59 ps
     - run 13, Three-CMAC top to GDS and sign-off
   * - top port registers from the top's mean arrival (port skew)
     - 29.6 ps
     - run 13
   * - tiles' port registers from the top's mean arrival
     - within 26.1 ps
     - run 13, own flat timing check
   * - flat setup at SS and hold at FF across both levels
     - +20.4 ps and +8.3 ps
     - run 13, own flat timing check

The recovery swaps no cell that drives a clock net and no clock gate, so
both trees stand as built in the accepted layouts. On the recovered pair
of release 1.2 (run 43) the top's clock reaches its registers 537.3 ps
after ``clk`` at SS in its sign-off (640.0 ps in releases 1.0.1 and 1.1,
536.5 ps in release 1.0), and the own flat timing check gives setup
+2.5 ps at SS and hold +5.5 ps at FF, with the tiles' port registers within
26.4 ps of the top's mean (537.2 ps at SS). A tile whose clock the
tree stage leaves more than 20 ps ahead of that mean gets one buffer more
after routing, and one more than 12 ps late moves to an earlier tap of the
tree.

Speed grades
------------

The cluster comes in two speed grades built from the same RTL (frozen at
commit ``7dd673c``): the standard grade at 1,105.92 MHz (904.2 ps), nine
times the 122.88 MHz sample rate, and the fast grade at 1,228.8 MHz
(813.8 ps), ten times it. Both have the same outlines and pin positions at
both levels, so a chip floorplan takes either. ``make`` builds the standard
grade; ``make GRADE=fast`` builds the fast one into folders of its own
(``build/*_fast``), and its sign-off configurations are
``signoff/vdsp_tile_fast.toml``, ``signoff/vdsp_cluster_fast.toml`` and their
recoveries ``*_fast_eco.toml``.

What the grades share
~~~~~~~~~~~~~~~~~~~~~

* The RTL, the cycle counts and the bench.
* The tile outline (77.4 x 78.3 um) and the cluster outline (354.3 x
  412.3 um), the pins and their order, the supply grid and bumps, and the
  floorplan of both levels.
* Mode ``shift`` at 10 ns, the uncertainty (27 ps setup, 8 ps hold), the 5%
  derate of cells and nets, and the SRAMs' derate of 10% on their delays and
  their setup and hold checks (55 ps), with their clock pins on an early tap.
* The top's stream budgets (360 ps in, 400 ps out) and its reset and scan
  budgets (450 ps).

The shift-mode constraints, the tile's driving cells and the parts of the
sign-off configurations that do not follow the period (scan ports, feed
points, the SRAM macro, the extra bench) are one file each. The fast
grade's functional constraints and design descriptions are written by
``flow/common/grades.py`` from the standard grade's, changing only what
follows the period, and CI fails if they differ from what it writes.

What differs
~~~~~~~~~~~~

=============================================== ================ ================
quantity                                        standard         fast
=============================================== ================ ================
clock                                           1,105.92 MHz     1,228.8 MHz
period                                          904.2 ps         813.8 ps
period less setup uncertainty                   877.2 ps         786.8 ps
tile ports outside the tile (65%)               570.2 ps         511.4 ps
tile ports inside the tile (35%)                307.0 ps         275.4 ps
``rst_n`` outside / inside the tile             570.2 / 307.0 ps 196.7 / 590.1 ps
tile hold repair and recovery, hold in hand     5 ps             8 ps
tile setup floor at SS (recovery)               13 ps            15 ps
Gram matrix, 319 cycles                         288.4 ns         259.6 ns
=============================================== ================ ================

Budgets. At SS a stage loses the setup uncertainty (27 ps), about 5% of its
logic to the late derate (some 35 ps), about 30 ps of skew, and a scan
flop's clock-to-Q and setup (about 100 ps in LVT, 133 ps in RVT). About
700 ps remain for logic and wire in the standard grade and about 610 ps in
the fast one, some 90 ps less a stage.

Reset into the tile. ``rst_n`` enters the tile's logic with no register at
the pin (the top registers it once and pipes it to the tiles). At the fast
period its inside path would not fit 35% (design review, DR-20), so in the
fast grade it has its own split: 25% of the period less uncertainty outside
the tile (196.7 ps) and 75% inside (590.1 ps), still adding to 786.8 ps.
The top's side of that path starts at the reset register of the tile's row
beside it and uses far less. Every other tile port keeps 65% / 35%, with the
same 30 ps limit on the tiles' port registers against the top's mean
arrival.

Vt plan. Synthesis maps to LVT and RVT for the grade's period, and timing
repair frees SLVT only where LVT and RVT leave setup missed, up to 35% of
the cells at every stage; SLVT takes 17 to 19% off an LVT cell's delay, so
where it is needed whole critical cones go to it. The registers that feed an
SRAM stay out of SLVT, whose shorter clock-to-Q would eat the SRAMs' hold.
After both levels close and freeze, each level's leakage recovery swaps
cells to RVT by slack until RVT holds at least 30% of the cells, with setup
and hold met at SS and FF.

Hold. The fast tile's hold repair and its recovery keep 8 ps in hand at FF,
since hold inside a tile reads 4 to 6 ps worse in flat timing than in the
tile's own (design review, DR-21).

Setup margin across the levels. The pair of each grade keeps at least
5 ps of setup at SS in flat timing (design review, DR-31). Paths inside a
tile read up to 8 ps worse flat than in the tile's own sign-off (+4.9
against +12.8 ps on the standard grade, release 1.0), so the tile's setup
floor is 13 ps at SS in the standard grade. The fast tile keeps the 15 ps
that it has held since release 1.1. The top keeps 20 ps at SS in both
grades for the paths into the tiles, which flat timing judges again. Each
level's leakage recovery stops at these floors (Power).

Power
-----

The radio unit is sealed and passively cooled and carries twelve clusters,
so revision B (release 1.4) recovers dynamic power as well as leakage. The
target is judged on the logic's power at TT over the workload: at least 10%
below release 1.3's, measured the same way, in each grade.

The figure
~~~~~~~~~~

The logic's power is the 16 tiles and the top's own cells. Every SRAM term
is left out and reported apart: the Liberty power of the SRAMs' typical view,
which charges each clock edge whatever the enable, and the 5 mW that the
limits add for each SRAM. No logic change reaches those terms, and the SRAMs
stay clocked as built, ungated on their early tap (design review, DR-28).

Power is taken over a fixed window of the bench's workload run, from the
clock edge that puts the first read address on the SRAM pins to the edge that
takes the last output beat: cycles 281 to 1829, 1,548 cycles. The 500 idle
cycles that the bench adds after the last beat would otherwise dilute every
saving by about a quarter, so they are run and reported apart (DR-29). The
window is set in ns for each grade (``signoff/power/``), written and checked
by ``checks/power_window.py`` from a probe run of the bench. The Gram part
runs from the window's start to the edge that issues the first
matched-filter read (1,026 cycles). The matched-filter part is the rest of
the window, and its power is the window's energy less the Gram's.

Tiles differ by ``tile_id``: in the Gram, CMAC 1 keeps accumulator 0 on tiles
0 to 7 and nothing on tiles 8 to 15. The figure therefore counts eight tiles
at tile 0's power and eight at tile 8's, each from its own power run of the
recovered tile (``-D power_tile=_8``), not sixteen at tile 0's as the top's
sign-off does (DR-30). ``make power-report`` runs tile 8, the Gram part and
the tail beside sign-off's own runs, and ``checks/power_profile.py`` adds the
parts up. It fails on a missing or short run, on runs whose windows differ,
and on a figure less than 10% below the baseline.

Baseline and profile
~~~~~~~~~~~~~~~~~~~~

Release 1.3, measured this way on its own build (run 51), is the baseline:

======================== ============ ============
release 1.3, mW at TT    standard     fast
======================== ============ ============
tile 0                   9.067        10.226
tile 8                   9.100        10.262
top's own cells          12.801       14.580
logic figure             158.133      178.485
Gram part                172.025      194.335
matched-filter part      130.830      147.331
idle tail                10.921       12.740
SRAM Liberty rows        24.946       27.581
SRAM limits (8 x 5 mW)   40.0         40.0
======================== ============ ============

The profile divides the figure by unit, by class and by register group.
Each cell without a name of its own goes to the unit of the registers that
its output reaches. In the standard grade the three CMACs' multiply stages
take 20% of the figure each (31.3 to 31.8 mW over the cluster), the tiles'
input registers 6.0%, the accumulators 5.0 to 5.2% a CMAC and the register
bank 3.3%. At the top the two spines' broadcast registers take 2.4% each.
By class the clock tree takes 15.6%, the registers 38.7% and the logic
45.8%. The multiplier's registers are clocked on 66% of the window's edges
and change about half their bits when clocked, which is what random data
gives. The own operand register is clocked on 66% of the edges and holds its
value on 87.5% of those, and the tile's operation register on 84.8%.

Measures
~~~~~~~~

Each measure is taken from the profile. No cycle count changes (Gram 319
cycles, matched filter 664), the stimulus, data and seeds are the bench's, no
register is removed or moved across logic for power, and the broadcast's
data path gets no logic.

CMAC 1's discarded Gram products. In the Gram, CMAC 1 keeps one product of
four on tiles 0 to 7 and none on tiles 8 to 15, so 56 of the 192 products of
each antenna are never read. Its own operand register moves onto a gate of
its own, whose enable is the multiply enable and CMAC 1's keep rule, both
decoded from the tile's input register one stage earlier. The control
pipeline carries one multiply valid bit a CMAC, so CMAC 1's Booth digits,
partial products, compressed sums and product hold, and its accumulators
add zero, for every product that no keep reads. The gate has ``scan_en`` as
its test enable, drives no reset register and stands among its 32
registers. Prediction: CMAC 1's multiply stages are 31.3 mW and take 768 of
the window's 1,024 multiplies in the Gram, of which 87.5% are discarded over
the cluster, so some 20 mW (13% of the figure). Cost: one clock gate and
eight reset flops a tile (the two more valid bits at each of four stages),
no timing path of note. Measured on the recovered levels (run 53): CMAC 1's
multiply stages from 31.255 to 12.326 mW and its accumulators from 8.192
to 5.250 mW; the logic figure from 158.133 to 135.151 mW in the standard
grade (-14.5%) and from 178.485 to 153.936 mW in the fast one (-13.8%).
The Gram part falls 20% and the matched-filter part stays within 1%.

Downsizing by slack, tried and taken out. After setup repair at global
route, cells on paths with setup slack above the level's floor took the
next smaller and narrower drive of their own family and flavour, group by
group, most slack first, and a group was kept only where its paths kept
the floor and hold at FF its margin. Prediction: under 1% of a tile, since
most cells with slack switch seldom. Measured on the standard tile (run
52): 1,762 steps down, cell area 0.65% less, tile 0 from 7.950 to
7.918 mW (0.4%). The downsized paths stood at the floor, where the leakage
recovery could no longer swap them: the recovered standard tile leaked
0.0602 mW against 0.0584 mW without it, and the cluster's hot-idle leakage
went over its bar. At the top the layout downsized to its 20 ps floor on
the global routes read -2.8 ps, and -60.7 ps with hold repair after it, on
the extraction that its recovery reads. The flow therefore keeps the sizes
of timing repair at both levels, and the recovery alone spends the slack
above the floors.

The setup floors (Speed grades, Setup margin across the levels) bound the
leakage recovery (DR-31): 13 ps at SS in the standard tile, 15 ps in the
fast one and 20 ps at the top. The top's recovery leaves the cells between
the ports and their registers in their flavour. The flat check counts port
budgets from the register nearest the mean of all the top's registers
after routing, and on the fast top a swap that the recovery's own session
passed left ``s_axis_tready`` 36.6 ps short in flat timing (run 52). In the
fast grade, where ``rst_n`` has its own split (DR-20), the tile's recovery
also leaves the cells behind ``rst_n`` alone: the top's side of that path
starts at a row reset register whose clock arrives some 100 ps after the
top's mean, and the recovered pair had fallen to +4.9 ps flat there.

Timing at the output port. The standard pair's flat setup had read +0.8 ps
on the path from an output data register to ``m_axis_tdata[2]``, whose gated
clock arrived some 30 ps after the top's mean, from which the output ports'
budget counts. The clock script now hangs the output registers' gate on a
tap of its own that brings the registers to the mean, before the SRAMs and
the tiles are hung, and aims the tiles 10 ps ahead of the mean, since
routed they stood on average 7 to 13 ps later than the tree's estimate.
The standard pair then reads +23.3 ps flat with the frozen levels and
+13.0 ps recovered, and the fast pair +9.8 ps (run 53).

Leakage. Hot-idle leakage of the recovered cluster, tiles and SRAMs counted
as ``make leakage-report`` counts them, may lie at most 1% above release
1.3's unrounded figure: 2.0398 mW in the standard grade (2.0196 in run 50)
and 2.0728 mW in the fast one (2.0523). ``make leakage-check`` compares it
unrounded and lists each class and flavour against release 1.3 (DR-32). The
measures add per tile one clock gate, which repair sized to
``ICGx8DC`` in LVT since it drives its 32 registers without a tree
buffer, and eight reset flops (the control pipeline's 40 step flops
are 6 LVT and 34 RVT after the standard tile's recovery, against 5 and 27
of 32 in release 1.3), and at the top one ``BUFx12`` clock buffer in LVT for
the output registers' gate. The recovery leaves clock cells in their
flavour, so the new gate stays LVT.

Not counted. Sign-off's activity comes from a simulation without cell
delays, so glitches are not counted, and moving a register for power could
move power into glitches that the figure does not see. Measures that depend
on the tile number count at their own weight through tile 0 and tile 8.
