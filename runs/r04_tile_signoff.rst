Tile to GDS and sign-off
========================

``make vdsp_tile-final`` took the tile from the RTL of commit ``97230c2`` and
the flow of commit ``8e6ebb3`` to GDS and hand-off views in about two
minutes, and ``signoff run signoff/vdsp_tile.toml --record`` then took 20
minutes. Its verdict is SIGNOFF PASS, with the figures recorded in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=6.1257 period_ns=0.9042 setup_slack_ns=0.022036 hold_slack_ns=0.008124
   SIGNOFF PASS vdsp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The whole report's check lines are in ``runs/reports/vdsp_tile_signoff.txt``.

The first whole run on the same layout failed ``gatesim`` in all 24 runs
from three of four start states. An assertion in the top's collector was
disabled only by the top's registered reset, which holds its random start
value at the first edge, so it judged registers that reset had not reached.
Every assertion now reads the state a few cycles after its start (commit
``97230c2``), and ``gatesim`` passed. The same first run had shown that the
scan-enable tree gave nets the names of their buffers, which stopped the
netlist from being read; the stitching stage now renames those nets.

================ ============ ============
figure           placement    sign-off
================ ============ ============
setup at SS      +13.1 ps     +22.0 ps
hold at FF       +2.4 ps      +8.1 ps
cells            13,284       14,203
cell area        2,309 um2    2,398 um2
overflow         --           0
router DRC       --           0
IR drop         --           0.32% (VSS)
================ ============ ============

Global routing overflowed by 456 tracks at first, and five rip-up rounds
brought that to zero. SLVT stayed at 0% at every stage. Clock skew is 42 ps
and the port registers lie 35.9 ps from the mean arrival, within the 45.2 ps
that sign-off allows at ASAP7.

Two things are still open. The mutants check passed its bars with one
survivor in the tile (``kept_shift_gate.enable`` inverted, in
``vdsp_tile.sv``), which needs a better test. The drop was judged with feed
points at the crossings of the top's M7 straps, as the top will feed the
tile; the flat drop of both levels together is for the top's run.

.. image:: pictures/tile_final.png
