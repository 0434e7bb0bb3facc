Coverage and surviving mutants
==============================

We ran ``signoff run signoff/vdsp_cluster.toml --only bench,coverage,mutants``
on the finished RTL of commit ``97230c2``. All twelve bench runs pass in
20.6 s of simulation, and coverage passes:

========= ================= =================
          lines             branches
========= ================= =================
cluster   99.72% (721/723)  98.16% (213/217)
========= ================= =================

The points not reached are the second entry of the readout group queue and
the else arm of ``if (!done[s])`` in ``vdsp_readout``. Both are dead logic
(see survivors 100 and 109), so no stimulus reaches them, and no exclusion
was written.

The mutants check caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. Earlier draws on older RTL left other survivors; every one
was answered as below. None of them can change an output under any input
sequence, so no test can catch them. We showed this by reading the RTL and
by proofs with the open formal tools (SymbiYosys, k-induction, each with a
cover task that shows the case is reached). Those proofs ran in a scratch
setup outside the repository and are not kept, so they cannot be repeated
from this checkout.

- ``vdsp_readout``, chunk bit 0 stuck at 0 in the west readiness test. A
  single-value west chunk is always the last value of a tile, and it is
  kept in the same operation as the value before it, which the walker must
  already have read. Proved by k-induction with the sequencer's keep order.
- ``vdsp_arbiter``, ``rd_issue`` stuck at 1 in ``read_hit``. It adds SRAM
  reads in idle cycles only; write enables, write data and every issued
  read are unchanged (proved on two copies), and the read-data register
  takes SRAM data only after a read the sequencer issued (by reading the
  RTL).
- ``vdsp_readout``, the ``done`` condition stuck at 1. Both spines always
  finish a group in the same step (proved), so the per-spine ``done`` never
  acts while a group is walked.
- ``vdsp_sequencer``, ``first_slot`` cleared after the first cycle (drawn
  twice on two versions of the RTL). It adds products in cycles 1 to 3 of
  slot 0, which only land on accumulators whose next operation is a clear
  that keeps nothing (proved by 2-induction on two copies of the sequencer;
  the tile step by reading the CMAC RTL).
- ``vdsp_readout``, ``queue_count == 0`` stuck at 1. A group can never be
  pushed while another is queued, because each group puts 8 values into
  tile 0's buffer and the next group's first keep waits for room (proved
  by k-induction).

The tile's own sign-off (Tile to GDS and sign-off) drew one more survivor,
``kept_shift_gate.enable`` inverted in ``vdsp_tile``. The gated register
holds the rounding shift of the kept stage, and every keeping operation
follows operations of its own descriptor with the same shift, so loading it
on the wrong cycles leaves the same value. This one was argued from the RTL
only and not proved; it stays listed as a weakness.
