Three-CMAC top to GDS and sign-off
==================================

The top was rebuilt around the three-CMAC tile of run 11. Its floorplan
follows from the tile's abstract (77.4 x 78.3 um), so the die grew to
354.3 x 412.3 um with the same plan: four rows of four tiles, two 16.2 um
spines, an 8.1 um plain channel and 8.1 um row gaps, and the 70.2 um south
band with the SRAM row. ``flow/vdsp_cluster/bumps.py`` wrote the sign-off
configuration's supply sources from the floorplan's M9 straps: 80 bumps on
a 40 um array, VDD and VSS alternating, 360 source points a rail. The
flow took about four minutes from synthesis to GDS and views.

``signoff run signoff/vdsp_cluster.toml --record`` then took 43 minutes on
the layout of commit ``4f4a9b2``, with the RTL of ``7dd673c``, and ended
SIGNOFF PASS. Its check lines are in ``runs/reports/vdsp_cluster_signoff.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   figures: ... power_mw=176.0 period_ns=0.9042 setup_slack_ns=0.086441 hold_slack_ns=0.004866
   SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A preview before it (``--only logic,layout,timing``) stopped on ``power``,
``ir`` and ``macros``, whose simulations could not build the tile's RTL:
Verilator refused the Gram keep-count assertion's implication with a delayed
consequent. The assertions were rewritten with ``$past`` in the antecedent
(commit ``7dd673c``), and the layout was unchanged by that.

================== ============ ============
figure             placement    sign-off
================== ============ ============
setup at SS        +36.2 ps     +86.4 ps
hold at FF         -1.0 ps      +4.9 ps
hold at SS         +23.9 ps     +24.3 ps
clock skew         --           59 ps
port skew          --           29.6 ps
IR drop            --           1.36%
power              --           176.0 mW
cells, own         18,131       14,802 synthesized, 21,573 placed
================== ============ ============

Placement's hold miss at FF is repaired by the later stages, the last time
after detailed routing on the extracted routes. The top's own flat timing
check on this layout gives setup +20.4 ps at SS and hold +8.3 ps at FF
across both levels, with the tiles' port registers within 26.1 ps of the
top's mean arrival.

Coverage is 100% of lines and 99.1% of branches, and the mutant draw caught
every mutant over all modules and 95% in control logic. One control mutant
survived: in the sequencer, the hold of ``first_slot`` after a descriptor's
first cycle stuck at 0, so that the first slot multiplies in its cycles 1
to 3. Those products land in accumulators that slot 1 clears before any
value is kept, and the buffer wait at cycle 0 still sees ``first_slot``, so
no port shows a difference. This is argued, not proved.

The SRAMs have a typical view only, so hold into them, the power and the
drop are estimates. The deck ran on 303 of the die's 1,512 windows.

.. image:: pictures/cluster_final.png
