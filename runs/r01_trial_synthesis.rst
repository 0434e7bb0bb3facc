Trial synthesis
===============

We synthesized the tile at the slow corner with LVT and RVT cells, before any
layout, with one, two and three CMACs. The counts for one and two come from
the two-CMAC RTL of commit 5bee8d7 (one CMAC from a scratch copy of the
package with ``MACS_PER_TILE`` = 1). The count for three comes from the
three-CMAC RTL of this record's commit, by ``make vdsp_tile-synth``.

=============== ======= ========= ============ =========
MACS_PER_TILE   cells   registers area (um2)   commit
=============== ======= ========= ============ =========
1               6,916   1,804     1,124        5bee8d7
2               12,591  2,956     2,007        5bee8d7
3               18,952  4,240     3,012        this one
=============== ======= ========= ============ =========

Three CMACs come nearest the requirements' estimate of 26,000 cells a tile,
and the requirements accept one to three, so ``MACS_PER_TILE`` is 3. The
earlier choice of two rested on the claim that three CMACs need 24 bank
entries. That holds only for a schedule in which every CMAC reads its own
entry with one own value. With two own values (users t and t+8) and read
port 0 feeding two CMACs, three CMACs fit the 16-entry, two-port bank and
the Gram matrix takes one pass (specification, Gram matrix).

The planned size is corrected to about 18,500 cells a tile and about 15,000
of the top's own, some 310,000 in all. Nothing was added to reach a size and
no function was cut.

At 58% starting utilization the floorplan stage, which sizes the core from
the netlist's cell area and the area that the scan swap will add, gives a
core of 5,726 um2 (3,012 um2 of cells and 309 um2 of scan swap) in 282 rows
of 1,393 sites, and a die of 77.4 x 78.3 um, aspect 1.01:1.

The synthesized netlist's own timing estimate (ideal clocks, wires by
fanout, before repair) reads -157.7 ps, on the reset into the result port
registers. The first trial read -173.4 ps from ``tile_id`` into the bank read
select, since that port carries the 65% input budget of the broadcast. The
tile number is tied at the top, so the tile now registers it at the pin.
