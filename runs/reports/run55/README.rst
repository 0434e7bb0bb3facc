Run 55 excerpts
===============

* ``vdsp_cluster_slack.txt``: the standard top's sign-off slack run on the
  first build with the new tile views, which failed setup by 16.0 ps.
* ``view_pins_before.txt``: the view pin check on the twelve views
  committed before the views were written with ``scan_en`` free.
* ``one_unconstrained.txt``: the flow check on the stitched standard tile
  with ``scan_out[0]`` left without its output delay, with the stage
  reports' count before and after it read the singular message.

Build paths are given from the project's folder (record r20).
