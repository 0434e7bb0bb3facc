Cluster placement
=================

``make vdsp_cluster`` placed the top with the tile's abstract from run 2 in
about 70 s on 8 threads.

The die is 300.3 x 356.4 um, derived from the tile's size: four tiles, two
16.2 um spines and an 8.1 um plain channel across, a 70.2 um south band,
four tiles and three 8.1 um channels up. The 16 tiles sit in columns c0 (MY),
c1 (R0), c2 (MY), c3 (R0), so every tile's pins face a spine. The SRAM pairs
face each other across logic columns in the south band, and the 263 stream
pins run along the south edge in the stated order. The top has 13,866 cells
after synthesis and 21,250 after placement (7,400 of them repair and port
buffers). ``make vdsp_cluster-check`` passed:

.. code-block:: text

   plain channel 8.10 um, row gaps 8.13 8.12 8.13
   chains 3334 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333 3333
   vdsp_cluster: FLOORPLAN PASS

Placed setup at SS met with +84.0 ps, the worst path being an ``m_axis``
output register to its port. Hold at FF read -7.5 ps on SRAM write-data
inputs with an ideal clock; the SRAMs' early clock tap and hold buffers are
for the clock tree stage.

This run still had a setup false path on ``scan_out`` in mode ``func``,
because each chain ended inside its tile, about 560 um from the pins. That
exception had no proof, so it was removed; the chains are to end on a top
flop beside the scan outputs instead, and the next top run will show that
path timed.

Not run: clock tree, routing, IR drop, sign-off.

.. image:: pictures/cluster_place.png
