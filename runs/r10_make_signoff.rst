Clean rebuild and sign-off (make signoff)
=========================================

``make signoff`` ran from a clean build of both levels on commit
``f6337b8`` (RTL ``7dd673c``) and took 73 minutes. It rebuilt the tile
and the top to GDS and views, ran the whole sign-off of the tile, the top
and the tile's leakage recovery, and the project's own checks. It ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN vdsp_tile_eco (not signed off): 28 passed; open: record; not applicable: macros, antenna, rebuilt, levels, faults
   vdsp_tile: FLOORPLAN PASS
   vdsp_cluster: FLOORPLAN PASS
   scan shift: PASS            (tile, then top)
   reset xcheck: PASS          (RTL, then netlists)
   flat timing of stage final: PASS
   vt mix: PASS                (every stage, then the recovery)

The tile and the top now passed ``record`` as well: the rebuilt layouts
gave the same figures as the recorded runs 11 and 13 (setup +15.5 ps and
+86.4 ps, hold +8.3 ps and +4.9 ps, 6.34 mW and 176.0 mW). The rebuilt
tile's database also hashed the same as the one before the clean rebuild,
so the recovery stage, whose stamp holds that hash, was not redone. The recovered tile was open only on
``record``, since ``runs/signoff.csv`` had no row for it yet (the pending
row said so). The top's recovery was added to ``make signoff`` while this
run went, so it did not run here.
