Second clean rebuild and sign-off, both recoveries included (make signoff)
==========================================================================

``make signoff`` ran from a clean build of both levels on commit
``a8edd10`` (RTL ``7dd673c``) and took 116 minutes, part of it beside two
clean-clone CI runs. It rebuilt the tile and the top to GDS and views, ran
the whole sign-off of the tile, the top, the tile's leakage recovery and
the top's leakage recovery (on the recovered tile's views and GDS), and the
project's own checks on the routed layouts. It ended with exit status 0,
every level SIGNOFF PASS, ``record`` included: each level gave the figures
recorded in runs 11, 13, 16 and 17.

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   vdsp_tile: FLOORPLAN PASS
   vdsp_cluster: FLOORPLAN PASS
   scan shift: PASS            (tile, then top)
   reset xcheck: PASS          (RTL, then netlists)
   flat timing slow: PASS
   flat timing typical: PASS
   flat timing fast: PASS
   flat timing of stage final: PASS
   vt mix: PASS                (every stage, then frozen and recovered, both levels)
   make signoff exit 0 after 6949 s

================ =========== =========== ============== ==============
figure           tile        top         tile recovered top recovered
================ =========== =========== ============== ==============
setup at SS      +15.5 ps    +86.4 ps    +12.8 ps       +19.3 ps
hold at FF       +8.3 ps     +4.9 ps     +8.5 ps        +4.9 ps
power            6.34 mW     175.96 mW   6.27 mW        174.81 mW
RVT share        68.6%       91.0%       90.6%          96.6%
================ =========== =========== ============== ==============

The commits that follow ``a8edd10`` make synthesis write its inner stages
for the equivalence proof. Its netlists were compared byte for byte with
those of this run, for the tile and for the top, and are the same, as are
the tile's views built from them in a clean-clone CI run; the layouts, whose
stages rebuild only when their inputs' content changes, are therefore those
of this run.
