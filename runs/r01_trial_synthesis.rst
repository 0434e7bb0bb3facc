Trial synthesis
===============

We synthesized the tile at the slow corner with LVT and RVT cells, once with
two CMACs (the package value) and once with one, from a copy of the package
made by ``make vdsp_tile-trial-m1``.

=============== ======= ========= ============
MACS_PER_TILE   cells   registers area (um2)
=============== ======= ========= ============
1               6,916   1,804     1,124
2               12,591  2,956     2,007
=============== ======= ========= ============

Two CMACs come nearest the planned 26,000 cells a tile, so
``MACS_PER_TILE`` stays 2. Three CMACs would have come nearer, but they need
24 bank entries and 12 result entries to keep the throughput in proportion,
and the bank is fixed at 16 entries. We therefore corrected the planned size
instead of the design: about 13,000 cells a tile and about 14,000 of the top's
own, so the cluster holds about 225,000 cells rather than 432,000. Nothing
was added to reach a size and no function was cut.

The synthesized netlist's own timing estimate (ideal clocks, wires by fanout,
before repair) reads -148 ps. Placement with repair closed it (run 2), so no
RTL change was needed for the trial.
