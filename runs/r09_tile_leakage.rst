Leakage recovery on the tile
============================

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
target, leakage at TT of at most 0.0078 mW. A partial run
(``--only frozen,power,goals,slack,equiv``) gave:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        1 of 1 items passed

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
stage is run for leakage, as far as slack allows. The whole sign-off run of
the recovered tile is part of ``make signoff``. The top has no recovery
stage yet; its own cells are 89.3% RVT in the frozen layout.
