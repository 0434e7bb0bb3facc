Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below held for the plan. The fix is in
the specification, and the last column names the bench run (``+test=NAME``) or
flow run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Every clear wrote the old accumulator into the 8-entry result buffer, so
       the first Gram matrix after reset filled it with unknown values, and
       lower-triangle values of tiles 9 to 15 were never read. The final flush
       then waited for credits for ever.
     - high
     - A clear discards or keeps as the operation says, a flush keeps, and a
       Gram matrix keeps only columns at or above the tile number. Credits
       count kept values only.
     - ``after_reset_back_to_back``; result-buffer overflow assertions in the
       tile
   * - DR-2
     - The second Gram phase issues a multiply every cycle, so the 100 values of
       the first phase had no issue cycles for their readouts (about 571
       cycles).
     - high
     - Every operation word carries a readout field, so readouts ride beside
       multiplies.
     - ``workload`` (``FIGURE gram_cycles``, at most 560)
   * - DR-3
     - Two-entry readouts of odd counts left beats half empty, and with tiles 0
       to 7 on one spine the tail took 20 beats.
     - medium
     - A valid bit per result, packing four valid results a beat in the
       collector, and tile numbers placed so each spine holds 18 of the last
       36 values.
     - every run checks beat contents and ``m_axis_tlast`` against the model
   * - DR-4
     - A tile's gated result register kept its value, so reading tile A and
       then tile B of one row gave A OR B in the row register.
     - high
     - Result registers and every merge stage load on a result and on the cycle
       after it, so they return to zero, and they are reset.
     - ``extremes`` (its alternating reads); the four-state reset simulation
   * - DR-5
     - A reset while a result buffer held entries never reached its pointers,
       because no valid opened their clock gate.
     - high
     - A register with a reset sits on an ungated clock, or its gate's enable
       includes the reset.
     - ``reset`` (mid-traffic, minimum length, results checked from the first
       beat)
   * - DR-6
     - With output back-pressure, a third channel matrix overwrote a buffer in
       use and a second configuration overwrote the shadow.
     - high
     - Loaded flags, packets that wait at their first beat, write-side
       settings that apply at once and read-side settings at the end of the
       running sequence.
     - ``backpressure``
   * - DR-7
     - Three CMACs a tile need 24 bank entries and 12 result entries for
       throughput in proportion, against the 16-entry bank.
     - medium
     - Reversed by DR-16. The two-CMAC schedule was built first and the trial
       synthesis recorded one and two CMACs.
     - trial synthesis record in runs
   * - DR-8
     - The SRAMs' typical view has 50 ps hold (55 ps derated), which an LVT
       register next to it misses by about 12 ps at FF when SRAMs and
       registers are balanced.
     - high
     - SRAM clock pins on an early tap of the register tree, with room for
       hold buffers beside their inputs, and port registers within 30 ps of
       the mean arrival. Since release 1.0.1 both modes of the top derate the
       macro's delays and its setup and hold checks by 10% (DR-22), so the
       55 ps is what is timed and repaired.
     - hold at FF and SS in sign-off at the top, with the SRAM's hold read at
       55 ps in the path report (run 23, record r14); the flat timing script
   * - DR-9
     - A scan flop at SS takes 97 ps clock-to-Q and 36 ps setup in RVT, and 25
       gate levels took about 740 ps, so the first multiply stage missed.
     - medium
     - About 18 gate levels a stage, flop overhead per Vt from the Liberty, and
       the multiply in three stages.
     - placed timing at SS within 5% of the period at the trial netlist
   * - DR-10
     - Port budgets of 60% on each side of a tile boundary added to 120% of
       the period, so both levels could close while the flat path failed.
     - medium
     - The two sides add to the period less uncertainty, 65% outside the tile
       and 35% inside.
     - the flat timing script at every corner

Second review
-------------

A second reading of the plan found five more cases. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-11
     - Sample pairs had no loaded flag, so a new sample packet overwrote
       samples that a matched filter was still reading, and a sequence that
       started before its samples arrived read old ones.
     - high
     - Sample pairs are double-buffered with loaded flags like the channel
       pairs. A matched filter waits for its sample pair, a release bit frees
       it, and a sample packet waits while its pair is loaded.
     - ``buffers``
   * - DR-12
     - A configuration packet that only changed the write target waited behind
       an armed shadow, while the running sequence waited for the data behind
       it, so the input stalled for ever.
     - high
     - A beat that writes only write-side registers never waits. The interface
       specification states which packet orders are allowed while a sequence
       runs.
     - ``buffers``
   * - DR-13
     - A keeping operation that waited for result-buffer room stopped the
       readouts that would free it, because readouts rode only on issued
       operations.
     - high
     - The readout part of the operation word is issued independently. While
       compute waits, readout-only operations drain the buffers.
     - ``mf_small``
   * - DR-14
     - The plan did not say which read of a channel buffer is the last, so a
       two-descriptor detection sequence either lost its matrix or never moved
       to the next buffer.
     - medium
     - Release bits in each descriptor. Only the last read of a descriptor with
       the bit set clears the flag and moves the read pointer.
     - ``buffers``
   * - DR-15
     - ``scan_en`` was held constant in both modes, so its setup and hold to
       scan flops and clock-gate test enables were never timed.
     - high
     - In mode ``shift`` ``scan_en`` is left free with its port budget, so its
       paths are timed at 10 ns at SS and FF at both levels. Both levels'
       timing views are written with ``scan_en`` free, so its pin carries
       setup and hold, and the top's shift mode times the path from the
       cluster's pin into every tile's flops and clock gates (run 55).
     - ``shift`` mode in sign-off timing at both levels; ``make
       check-views`` (setup and hold on every data input of every view)

Review of the three-CMAC amendment
----------------------------------

The trial synthesis counted 6,916 cells a tile with one CMAC and 12,591 with
two, against the requirements' estimate of 26,000, and the requirements accept
one to three. The amended plan was read again against the requirements and
the whole plan. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-16
     - DR-7 held only for the row-per-tile schedule, in which every CMAC reads
       its own bank entry with one own value. The tile was built below the
       size that its parameter allows.
     - high
     - ``MACS_PER_TILE`` = 3 with own values A and B, read port 0 shared by
       CMACs 0 and 1, operand role exchange, the one-pass Gram schedule and
       the 12-vector matched-filter pass. The Gram goal is 373 cycles and the
       planned size about 18,500 cells a tile. The plan's read order for a
       Gram matrix is kept, at the cost of a two-bit adder in each tile,
       because a read by lane would make every tile's result order depend on
       its number.
     - trial synthesis record in runs (three counts); ``workload``
       (``FIGURE gram_cycles``, at most 373, kept counts nine on tiles 0 to 7
       and eight on 8 to 15, asserted in the tile); ``mf_small`` (matched
       filters of one and several passes); the model's tests
   * - DR-17
     - A 12-vector pass over 64 antennas does 12,288 MACs in 64 slots of seven
       cycles, 27.4 a cycle, because each slot carries the channel row and
       three sample groups.
     - medium
     - None in the hardware. The specification states the matched filter's
       rate, since a third broadcast word would add 128 pins a tile and a bus
       on each spine.
     - ``mf_rate`` (``FIGURE mf_cycles``, at most 7KP + 80 for K = 42 and
       P = 2)
   * - DR-18
     - The overview argued from 128 accumulators and two passes of about 547
       cycles, above the new limit of 373.
     - low
     - The overview argues from 192 accumulators and one pass. Two values a
       cycle would take 512 cycles, so the broadcast carries two SRAM words.
     - ``workload`` (``FIGURE gram_cycles``)
   * - DR-19
     - "Operand register" named both the tile's input register and the
       register after the bank read, so a check of the five-cycle bound could
       measure 7 to 13 cycles from the SRAM address to the multiplier.
     - low
     - The five-cycle bound ends at the tile's input register. The register
       after the bank read is the multiplier input register, and the slot that
       a value waits in the bank is part of the schedule.
     - the bench's check, in every run, that each operation reaches every
       tile's input register five cycles after the issue register that holds
       its read address

Review of the fast grade
------------------------

The plan's section on the fast grade (1,228.8 MHz, 813.8 ps, on the same RTL
and outlines) was reviewed by reading, with the requirements, the locked
limits of the grade and the measured figures of release 1.0. DR-22 holds for
the released standard grade as well and is covered by release 1.0.1; the
others are covered by release 1.1, whose runs the last column names.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-20
     - ``rst_n`` enters the tile's logic with no register at the pin. Its
       inside path took 262.2 ps in a first placement, against the inside
       share of 0.35 x 786.8 = 275.4 ps at 813.8 ps, so it arrives at about
       773.6 ps against 755.1 ps required.
     - medium
     - ``rst_n`` gets its own split in the fast tile's constraints and
       sign-off file (about 25% outside, 75% inside, still adding to the
       period less uncertainty), derived in the specification (Speed grades).
       The top's side starts at a reset register beside the row.
     - the fast tile's port paths in its sign-off (reset +87.1 ps at
       placement; the tile's sign-off passed with ``rst_n`` at 0.1967 ns);
       the flat timing check of the fast pair at SS, +22.9 ps frozen and
       +9.9 ps recovered (runs 28 and 30, record r15)
   * - DR-21
     - Tile hold repair keeps 5 ps, but hold inside a tile reads 4 to 6 ps
       worse in flat timing, and an SLVT scan flop's clock-to-Q at FF is
       32.5 ps against 38.2 ps in LVT, so short paths between SLVT flops lose
       7 to 20 ps.
     - medium
     - The fast tile's hold repair and its recovery keep 8 ps in hand, or
       hold is repaired against the flat timing.
     - the flat timing check of the fast pair at FF: hold +5.4 ps frozen,
       +4.9 ps recovered (run 30, record r15)
   * - DR-22
     - Both SDCs of the top derated the SRAM macro with ``-cell_delay`` only,
       so its 50 ps setup and hold were timed at 50 ps, not the 55 ps that
       DR-8 and the specification argue from. The top's worst hold at FF
       (+4.9 ps) is a scan path on the west spine, not an SRAM path; the worst
       hold into an SRAM at FF was +15.7 ps against 50 ps, about +10.7 ps
       against 55 ps.
     - low
     - Both modes of the top derate the macro's checks by 10% beside its
       delays (``-cell_check``, early and late), in both grades; hold into the
       SRAMs is repaired against 55 ps; in the fast grade the registers that
       feed an SRAM stay out of SLVT. The standard grade is rebuilt and
       released as 1.0.1.
     - the top's sign-off at SS and FF with the SRAM checks read at 55 ps in
       the path report, and the SRAM path report on sign-off's extraction
       (runs 23 to 27 and 34, record r14); the fast grade in release 1.1
   * - DR-23
     - The tile's port budgets are absolute numbers (0.5702 ns) in its common
       sign-off file, and its SDC sets 904.2 ps, so a fast configuration that
       included them would fail sign-off's constraint check or leave 216.6 ps
       inside the tile.
     - low
     - The fast grade has its own common sign-off file and its own period in
       the constraints, with the budgets derived from the period.
     - the fast configurations' sign-off reading the budgets that the
       specification derives: the fast tile's constraint checks passed with
       0.5114 ns at every port but ``rst_n`` (0.1967 ns) (runs 29 and 30)
   * - DR-24
     - From the recovered tile's +12.8 ps, a fast tile that keeps +7.9 ps in
       its own sign-off needs 90.4 - 12.8 + 7.9 = 85.5 ps a critical stage; at
       75 ps it ends near -2.6 ps alone and -10.5 ps flat.
     - low
     - About 86 ps a stage, with whole critical cones in SLVT, since SLVT
       saves only 17 to 19% of an LVT cell's delay.
     - the fast tile's first placement with the worst paths read: no
       endpoint failed, worst +51.0 ps in the multiply, since synthesis
       maps for the shorter period; its sign-off +26.8 ps (runs 28 and 30,
       record r15)

Review of the spare-cell plan
-----------------------------

The plan's section on spare cells and metal-only changes (release 1.2 and
the change planned for release 1.3) was reviewed by reading, with the
rounding and saturation of the result path (Arithmetic) and the fast
tile's measured slack. The last column names the runs of releases 1.2 and
1.3 that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-25
     - The plan detected the one 18-bit shifted value pair that rounds to
       -32768. The rounding stage returns 0x8000 for any negative value out
       of range, for any in-range value at or below -65,538, and for -65,537
       and -65,536, so a kept value of -40,000 at shift 0 saturates to 0x8000
       without firing the detect. 65,537 in-range values give 0x8000.
     - high
     - The change is made once at the top, on the path into the output data
       register, where every 16-bit field of ``m_axis_tdata`` is a result
       part and a part equal to 0x8000 becomes 0x8001 whatever made it. The
       tiles do not change.
     - release 1.2: the readiness report's trial builds the detect of
       0x8000 on the top's output data register inputs from spares (runs 41
       and 43). Release 1.3: the directed case ``saturation`` puts 0x8000
       into each of the eight parts from below the range, from exactly
       -32768 and from a value rounded to -32768, beside 0x0000 and 0x8000
       with each of bits 0 to 14 set. The patched bench passes on the
       patched RTL in both grades and fails on release 1.2's RTL (11 of 15
       runs pass), and 36 hand-made mutants of the detect are all caught
       (run 46). Sign-off's equivalence, RTL match and gate-level bench
       pass on both changed tops (run 48), and again in release 1.3's
       release run from an empty build (run 50)
   * - DR-26
     - The OR into bit 0 after the saturation select, the latest signal of
       the tile's result buffer write path, keeps about 36 ps in the fast
       tile before the recovery. Two RVT gates with 15 um of wire and the
       extra load take about 90 ps at SS, so a metal-only change there ends
       near -53 ps.
     - high
     - The change goes to the top's output register path (DR-25). The 1.2
       record shows that path's setup at SS on the recovered top of both
       grades and the spares within 15 um of the output data registers. The
       first trial showed three gate levels through spares cost 110 to
       290 ps there, against 63 to 118 ps of slack, so the base now keeps
       170 ps of setup on those paths and the recovery leaves their fan-in
       alone (specification, Spare cells).
     - the readiness report at SS and FF on both grades' recovered tops
       (runs 41 and 43, record r17); release 1.3: every part of both
       changed tops meets setup at SS and hold at FF, beside the prediction
       (runs 45 and 48, record r18; the same figures in the release run,
       run 50). The fast grade's part 5, predicted at +18.0 ps, missed by
       31 ps as the trial built it and now reads its bits ahead of hold
       buffers and inverters
   * - DR-27
     - Sign-off's structure check reports constant output ports, unread
       input ports, latches, loops and badly driven nets. Spare cells with
       tied inputs and open outputs give no finding, so an exception naming
       ``spare_*`` would match nothing and fail the check.
     - low
     - No exception is listed for the spare cells. Should a check flag
       them, the finding is read first and the exception written for what
       it names, with its reason.
     - the structure check of all eight sign-off configurations on the
       spare-cell base, with no exception listed (runs 42 and 43)

Review of the power recovery plan
---------------------------------

The plan's section on revision B (release 1.4: the saturation in the RTL
and dynamic power recovery) was reviewed by reading, with the requirements,
the RTL, the bench, the sign-off configurations, the SRAM's timing view and
the records of releases 1.2 and 1.3. The first target, 10% of a figure
that held the SRAMs' model power less a fixed 40 mW, was judged unfounded
and replaced before any measure was chosen.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-28
     - Sign-off adds each SRAM's typical-view power to the limits' 5 mW, and
       that view charges every clock edge whatever the enable: about 24 mW
       beyond the 40 mW at 1,105.92 MHz. Gating the SRAM clocks would cut
       more than the whole target with no saving in the logic, and would
       move them off the early tap that holds their hold margin.
     - high
     - The target is judged on the tiles and the top's own cells alone,
       every SRAM term apart; the SRAMs stay clocked as built.
     - the SRAM rows of release 1.3's power runs reported apart (24.946 mW
       standard, 27.581 mW fast, run 51) and of revision B's (run 53)
   * - DR-29
     - Without a window the figure averages in the bench's 500 idle cycles,
       about a quarter of the run, which dilutes every saving in compute.
     - medium
     - A fixed window from the first read address to the last output beat,
       set as times in the configurations and written by a probe run; the
       tail runs apart.
     - windowed runs of release 1.3 (run 51: tail 10.921 mW standard,
       12.740 mW fast) and revision B (run 53); ``checks/power_window.py
       --check`` in CI, seen failing on a moved window
   * - DR-30
     - The top counts tile 0's power for all 16 tiles, and CMAC 1 keeps
       different work on tiles 0 to 7 and 8 to 15.
     - medium
     - Eight tiles at tile 0's power and eight at tile 8's, each from its
       own power run.
     - tile 0 and tile 8 of release 1.3 (9.067 and 9.100 mW standard, run
       51) and of revision B (run 53)
   * - DR-31
     - +10 ps of flat setup needs slack that downsizing and the recovery
       spend; paths inside a tile read up to 8 ps worse flat than alone.
     - medium
     - The pair keeps at least 5 ps flat at SS; the tile's floor is 13 ps
       (standard) and 15 ps (fast), the top's 20 ps, and the recovery stops
       there. The flat check requires the 5 ps.
     - flat timing of the frozen and recovered pairs (run 53: standard
       +23.3 and +13.0 ps, fast +9.8 and +9.8 ps; the port path of release
       1.3's +0.8 ps now above them)
   * - DR-32
     - The bar "not above release 1.3's" left 0.44 uW of room in the
       standard grade and was already missed in the fast one.
     - medium
     - At most 1% above release 1.3's unrounded figure (2.0398 and
       2.0728 mW), compared unrounded by ``make leakage-check``; each
       measure lists the cells it adds and their flavour.
     - run 53: standard 2.0230 mW, met; fast 2.1041 mW, missed (open)
