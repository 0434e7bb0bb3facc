Three-CMAC tile to GDS and sign-off
===================================

The tile with three CMACs (RTL of commit ``7dd673c``) went from synthesis to
GDS and hand-off views with ``make vdsp_tile-final`` in about two and a half
minutes, and ``signoff run signoff/vdsp_tile.toml --record`` then took 19
minutes. Its verdict is SIGNOFF PASS, with the figures recorded in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=6.34 period_ns=0.9042 setup_slack_ns=0.015534 hold_slack_ns=0.008302
   SIGNOFF PASS vdsp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The whole report's check lines are in ``runs/reports/vdsp_tile_signoff.txt``.

Two earlier runs on this RTL decided something. The trial synthesis read
-173 ps from ``tile_id`` into the bank read select, because that port carries
the broadcast's 65% input budget while the number is tied at the top. The
tile now registers its number at the pin (-158 ps before repair, on the
reset into the result port, which placement repair closes). The first
sign-off preview on the routed tile (``--only logic,layout,timing,decks``)
passed everything but ``drc``:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
        the direction perpendicular to the M1 length' at (7.53, 20.66) in vdsp_tile

This is the marker that the top's second run showed. The tile's global and
detailed routes now start on M2, as the top's do, so M1 carries only the
cells' pins. ``drc`` then passed alone and in the whole run, with no wire on
M1.

================ ============ ============ ============
figure           placement    preview      sign-off
================ ============ ============ ============
setup at SS      +17.8 ps     +14.7 ps     +15.5 ps
hold at FF       +1.3 ps      +8.1 ps      +8.3 ps
cells            19,986       --           18,952 synthesized
cell area        3,453 um2    3,576 um2    3,576 um2
overflow         --           0            0
router DRC       --           0            0
deck markers     --           1            0 judged
IR drop          --           --           0.24%
================ ============ ============ ============

Clock skew is 39.9 ps, the port registers lie 34.7 ps from the mean arrival,
and the insertion delay is 173 ps. Power over the workload is 6.34 mW, of
which 0.0098 mW is leakage at TT. SLVT stayed at 0% at every stage, and
RVT holds 68.6% of the cells. The mutant draw caught every mutant, and the
cluster bench covers every line and branch of the tile.

The deck ran on 36 of the die's 64 windows, so a marker in the other
windows would not have been seen. The drop was judged with feed points at
the crossings of the top's M7 straps, as the top feeds the tile.

.. image:: pictures/tile_final.png
