Tile placement
==============

``make vdsp_tile`` took the tile from the RTL through floorplan, scan flop
swap, first global placement, scan stitching and placement in about 80 s on
8 threads.

The core was sized for 58% from the synthesized area plus the scan swap's
growth (2,007 + 216 um2), which gives a 63.9 x 64.3 um die (aspect 1.006).
All 2,956 flops became scan flops in two chains of 1,478. Every signal pin
is on the west edge on M4 or M6. ``make vdsp_tile-check`` passed on the scan
and stitched databases:

.. code-block:: text

   die 63.882 x 64.260 um, aspect 1.006
   utilization 58.0% of 3833 um2
   chains 1478 1478
   vdsp_tile: FLOORPLAN PASS

Placed timing at SS with scan flops, clock gates, 5% derate and 27 ps
uncertainty met with +13.1 ps. The worst path runs from ``rst_n`` through
the result port's reset logic:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: buffer.res_data[2]$_SDFF_PP0_
                           570.18  570.18 ^ input external delay
                                   832.41   data arrival time
                                   845.46   data required time
                                    13.06   slack (MET)

The worst path between registers is the 33-bit product adder of a CMAC,
23 cells and +23.5 ps. No SLVT cell was needed (LVT 31%, RVT 69%).

Not run: clock tree, routing, sign-off.

.. image:: pictures/tile_place.png
