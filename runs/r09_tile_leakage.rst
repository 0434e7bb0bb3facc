Leakage recovery
================

``make vdsp_tile-eco`` runs ``flow/vdsp_tile/leakage.tcl`` on the frozen,
routed tile of run 11 (``build/vdsp_tile/final.odb`` with its own
extraction). Every LVT or SLVT cell off the clock tree is a candidate, in
order of the setup slack through it. Groups of 256 swap to the RVT cell of
the same footprint, and a group that takes setup at SS under 10 ps or hold
at FF under 5 ps is split in halves until the cells that break the floor
are found and left as they were. The stage took about three minutes.

.. code-block:: text

   Leakage recovery: setup floor 10.0 ps at slow, hold floor 5.0 ps at fast
   Leakage recovery: 4674 of 6334 candidates swapped to RVT, setup 10.0 ps, hold 8.1 ps
   before   LVT  31.4%  RVT  68.6%  SLVT   0.0%
   after    LVT   9.4%  RVT  90.6%  SLVT   0.0%

The recovery's sign-off configuration, ``signoff/vdsp_tile_eco.toml``, holds
the same limits, a ``[frozen]`` table (ports, logic, placement, clock tree,
pins, outline, and every wire and via on M1 to M6 and V0 to V5) and its own
target, leakage at TT of at most 0.0078 mW. Its whole run with
``--record`` (19 minutes, on the tile of the clean rebuild, run 15) gave:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  goals        1 of 1 items passed
   figures: ... power_mw=6.2682 period_ns=0.9042 setup_slack_ns=0.012823 hold_slack_ns=0.008471
   SIGNOFF PASS vdsp_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

================ ============ ============
figure           frozen       recovered
================ ============ ============
RVT share        68.6%        90.6%
leakage at TT    0.0098 mW    0.0061 mW
power            6.34 mW      6.27 mW
setup at SS      +15.5 ps     +12.8 ps
hold at FF       +8.3 ps      +8.5 ps
cells resized    --           4,674
cells moved      --           0
nets rerouted    --           0
================ ============ ============

The RVT share already met the requirements' 30% before the recovery, so the
stage is run for leakage, as far as slack allows.

The top's stage, ``flow/vdsp_cluster/leakage.tcl`` (``make
vdsp_cluster-eco``), does the same on the frozen top with the recovered
tile's views as its macro, keeping 20 ps of setup at SS for the paths into
the tiles and the frozen top's hold at FF, since hold into the typical-only
SRAMs reads a few picoseconds lower at sign-off than in the flow. Its
layout merges the recovered tile's GDS.

.. code-block:: text

   Leakage recovery: setup floor 20.0 ps at slow, hold floor 8.3 ps at fast
   Leakage recovery: 1202 of 1243 candidates swapped to RVT, setup 20.1 ps, hold 8.3 ps
   before   LVT   8.7%  RVT  91.3%  SLVT   0.0%
   after    LVT   3.4%  RVT  96.6%  SLVT   0.0%

A partial sign-off run of the recovered top (``--only
frozen,power,slack,equiv``) passed all four: 24 frozen items, 1,202 cells
resized and none moved or rerouted, setup +19.3 ps and hold +4.9 ps, and
leakage 1.037 mW against the frozen top's 1.039 mW. The top's own cells were
91% RVT before, and most of its leakage lies in the SRAMs and tiles, so the
top's stage gains little. Its target is only that leakage does not rise.
The recovered top's whole run with ``--record`` then took 46 minutes and
ended ``SIGNOFF PASS vdsp_cluster_eco: 30 passed; not applicable: antenna,
rebuilt, faults, record``, with setup +19.3 ps, hold +4.9 ps, drop 1.36%
and 174.8 mW.
