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
wins. A beat waits for the shadow only if it writes register 0x10 to 0x12 or
0x20 to 0x27. A sequence ends when its last flush operation has been
produced; an armed shadow is then taken, and the next sequence issues about
three cycles later. Only a descriptor's first operation waits for its
buffers.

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
fifth edge after ``rst_n`` is first sampled low (the port register and four
pipe stages), and every valid bit, result register and merge stage clears at
its first reset edge. The merge stages and the collector, reset from the port
register, must still be in reset when the last results that the tiles sent
before their own reset arrive, so at least 5 cycles are needed; a run with 4
cycles left stale results. The 16 cycles cover this with margin.

After ``rst_n`` is first sampled high, ``s_axis_tready`` rises at the fifth
edge, once every tile has left reset, so the first beat can transfer at the
sixth.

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

A descriptor reads one sample pair, so 3PK is at most 256 words. The bench
measures a matched filter of K = 42 and P = 2 (24 vectors, 252 words) the same
way as the Gram matrix, from the last beat of its sample packet. The count is
7KP for the load slots, 8 for the drain and flush slots, 49 for the last
pass's 48 readout steps after its first flush (one cycle for the group queue
and four for credits, less the four flush cycles) and 19 for the pipeline,
input buffer and loaded flag, about 7KP + 76 (664). The bench requires at
most 7KP + 80 cycles (668).
