Iwakiite-VDSP interface
=======================

The cluster has one clock, one synchronous reset, one 128-bit AXI4-Stream
input, one 128-bit AXI4-Stream output and sixteen scan chains. This document
gives what is seen at those ports and in the registers, fully enough to verify
from. The behaviour behind it is in the Iwakiite-VDSP specification.

Ports of ``vdsp_cluster``
-------------------------

================= ===== ===== ==================================================
port              dir   width use
================= ===== ===== ==================================================
``clk``           in    1     core clock, 904.2 ps
``rst_n``         in    1     synchronous reset, active low, at least 16 cycles
``s_axis_tdata``  in    128   four complex values, lane j in bits 32j+31..32j
``s_axis_tvalid`` in    1     AXI4-Stream valid
``s_axis_tready`` out   1     AXI4-Stream ready
``s_axis_tuser``  in    1     high on the first beat of a configuration packet
``s_axis_tlast``  in    1     last beat of a packet
``m_axis_tdata``  out   128   four results, same packing
``m_axis_tvalid`` out   1     AXI4-Stream valid
``m_axis_tready`` in    1     AXI4-Stream ready
``m_axis_tlast``  out   1     last beat of a result block
``scan_en``       in    1     scan shift enable, 0 in functional mode
``scan_in``       in    16    scan chain inputs
``scan_out``      out   16    scan chain outputs, defined in mode ``shift`` only
================= ===== ===== ==================================================

A lane holds I in bits 15 to 0 and Q in bits 31 to 16 of its 32 bits. Both
streams follow AXI4-Stream: a beat transfers in a cycle where valid and ready
are both high, and a source holds its beat stable while valid is high and
ready low. The cluster never lowers ``m_axis_tvalid`` without a transfer.

Each 16-bit part of ``m_axis_tdata`` is a result in two's complement:

======= =============== ==================================================
release range           built from
======= =============== ==================================================
1.4     -32767 to 32767 the RTL
1.3     -32767 to 32767 release 1.2's RTL, with the top changed by metal
                        and vias
1.0-1.2 -32768 to 32767 the RTL of the release
======= =============== ==================================================

From release 1.3 no part leaves as 0x8000, so the detector can conjugate
every result. A result that release 1.2 gives as 0x8000 leaves as 0x8001,
and every other value is unchanged.

Stream pins lie on the south edge, from the west end: ``s_axis_tdata[0]`` to
``[127]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
``s_axis_tlast``, then ``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tvalid``,
``m_axis_tready``, ``m_axis_tlast``. ``clk``, ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` lie on the west edge within the south band.

Ports of ``vdsp_tile``
----------------------

============= ===== ===== =====================================================
port          dir   width use
============= ===== ===== =====================================================
``clk``       in    1     core clock
``rst_n``     in    1     synchronous reset from the top's reset pipe
``tile_id``   in    4     tile number, tied at the top
``bc_valid``  in    1     the operation word is valid
``bc_op``     in    36    decoded operation (``bc_op_t``)
``bc_data``   in    128   four complex lanes
``res_valid`` out   2     one bit per result
``res_data``  out   64    two results, the first in bits 31 to 0
``scan_en``   in    1     scan shift enable
``scan_in``   in    2     two scan chains
``scan_out``  out   2
============= ===== ===== =====================================================

Every ``bc_*`` input meets a register at the pin and every ``res_*`` output
leaves a register. All signal pins are on the tile's west edge.

Registers
---------

A configuration beat holds four writes, one a lane: bits 31 to 24 the
register number, bits 23 to 0 the value. Fields not listed are ignored.

======== ============ ====== ============ ======================================
number   name         side   reset        fields
======== ============ ====== ============ ======================================
0x00     ``WR_CTRL``  write  0x010000     1:0 target (0 channel, 1 samples,
                                          2 direct, 3 discard); 3:2 direct pair;
                                          15:8 base; 23:16 stride
0x10     ``SEQ_CTRL`` read   0            2:0 D-1 descriptors; 10:3 R-1
                                          repeats; 23 start
0x11     ``CH_ADDR``  read   0x000400     7:0 ``CH_BASE``; 15:8 ``CH_STRIDE``
0x12     ``SMP_ADDR`` read   0x010400     7:0 ``SMP_BASE``; 15:8
                                          ``SMP_KSTRIDE``; 23:16 ``SMP_GSTRIDE``
0x20+d   ``DESCd``    read   0            descriptor d, d = 0 to 7
======== ============ ====== ============ ======================================

The descriptor fields are given in the specification (Configuration). The
start bit reads as a command: it arms the shadow and is not stored.

Contention and ordering
-----------------------

Wherever two requests meet on one address or resource, the outcome is:

==================================================== ==============================================
case                                                 outcome
==================================================== ==============================================
write and read of one SRAM pair in one cycle         the write goes first; the read and its
                                                     operation issue one cycle later and see the
                                                     written data at that address
direct write to a pair that a descriptor is reading  allowed; whether each read sees the old or the
                                                     new word is free, except as in the row above
channel or sample packet while no pair of its class  the first beat waits; nothing is overwritten
is free
read-side register write while the shadow is armed   that beat waits until the running sequence ends
write-side register write during a sequence          applies at once, to the packets that follow
a configuration packet with only ``WR_CTRL`` writes  never waits
descriptor whose buffers are not loaded              waits before its first read
output back-pressure                                 readouts wait for FIFO room, compute continues
                                                     until a result buffer is full, then waits
keeping clear of an entry and a readout in one       the readout takes only values kept by earlier
operation                                            operations
two tiles named by the two readout fields            both are read, west results first
unlisted register number                             ignored
packet of more than 256 beats                        addresses wrap modulo 256
``s_axis_tuser`` changing inside a packet            ignored after the first beat
descriptor with K = 1 or P = 1                       allowed; the schedule is the same
reset during a transfer                              a beat that transfers in the first cycle with
                                                     ``rst_n`` low is dropped, and so are beats still
                                                     waiting in the input buffer; ``s_axis_tready``
                                                     and ``m_axis_tvalid`` are low from the second
                                                     reset cycle until the cluster leaves reset. The
                                                     first beat after reset starts a packet.
==================================================== ==============================================

Allowed orders. A beat that waits holds back every beat behind it. A channel
or sample packet may be sent while a pair of its class is free, or when the
configuration and data that make a descriptor release one are ahead of it in
the stream. A beat that writes read-side registers while the shadow is armed,
later beats of the arming packet included, must not be sent ahead of data
that the running sequence still needs. Direct packets and ``WR_CTRL`` writes
may be sent at any time.
