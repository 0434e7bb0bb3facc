Top to GDS and sign-off
=======================

The top was taken from placement to GDS with the routed tile of run 4 as
its macro, and ``signoff run signoff/vdsp_cluster.toml`` ran three times in
full (20 to 30 minutes each). The third ran on the layout of commit
``09a2244`` and ended SIGNOFF OPEN: every check passed but ``equiv``,
``rtl`` and ``record``, which stood in ``signoff/pending``. Its check lines
are in ``runs/reports/vdsp_cluster_signoff.txt``.

================== ============ ============ ============
figure             first run    second run   third run
================== ============ ============ ============
setup at SS        +93.5 ps     +84.4 ps     +46.3 ps
hold at FF         +6.3 ps      +3.5 ps      +8.3 ps
hold at SS         --           +31.4 ps     +30.7 ps
IR drop            1.59%        1.59%        1.59%
clock skew         40 ps        61 ps        69 ps
port skew          23 ps        35 ps        42 ps
power              173.2 mW     173.3 mW     173.4 mW
drc                pass         1 marker     pass
verdict            FAIL         FAIL         OPEN
================== ============ ============ ============

The second run's figures: 14,607 cells after synthesis, 20,723 placed,
72.1% utilization, 404.6 mm of signal wire, 486 ps clock latency, and
215,997 cells in both levels together. Of the 173 mW, the eight SRAMs at
5 mW and the sixteen tiles at their own run's power make 162.9 mW.

Lines of the second run's report:

.. code-block:: text

   equiv  macros  32 of 3416 macro inputs differ from the synthesised netlist:
                  u_tile_9/scan_in[0], u_tile_9/scan_in[1], ... and 27 more
   rtl    macros  32 of 3416 macro inputs differ from the RTL (the same pins)
   drc    rule/V0.M1.AUX.3  1 of 'V0 must exactly be the same width as M1 along
                  the direction perpendicular to the M1 length' at (79.14, 71.14)
   record run     runs/signoff.csv has no row for vdsp_cluster

Diagnosis and what follows:

- ``equiv`` and ``rtl``: the RTL ties every tile's ``scan_in`` low and the
  layout stitches those pins into the top's chains. With ``scan_en`` at 0
  no tile reads them. A hold of ``u_tile_*/scan_in*`` at 0 under
  ``[[inserted]]`` made ``equiv`` pass alone (6 of 6 items); an entry naming
  those pins under ``ports`` is refused, since they are no ports of the top.
- ``drc``: the deck samples windows of the die, and only the second run drew
  the one at (79.14, 71.14), at the foot of the west spine below tile 0.
  The marker concerns a V0 cut against M1. The third run, on a layout whose
  finishing stage had changed, found no marker in its windows; whether that
  window is now clean was not checked.
- ``record``: written by a whole run with ``--record`` once the others pass.

Every other check passed in both runs, among them ``slack``, ``clocks``,
``electrical``, ``lvs``, ``routing``, ``gatesim``, ``ir``, ``levels`` and
``bench``. The drop is judged with 28 micro-bumps a rail on a 40 um array
as feed points, as ``signoff/vdsp_cluster.toml`` says.

The project's own checks then ran on the routed layouts of both levels:

.. code-block:: text

   chain 0: length 3340, first known after 3340 shifts, 0 mismatches in 128 bits: PASS
   ...
   scan shift: PASS                      (16 top chains, 2 tile chains)
   reset xcheck: PASS                    (routed netlist, four states)
   vdsp_tile/final      14204    28.8    71.2     0.0  PASS
   vdsp_cluster/final   21846     7.1    92.9     0.0  PASS
   flat slow setup_wns_ps 18.9
   flat fast hold_wns_ps 8.7
   flat timing slow: FAIL (a tile's port register stands 71.6 ps from the top's mean arrival, over 30.0)

Flat slack is met at every corner, but the tiles' port registers arrive
71.6 ps (SS), 50.6 ps (TT) and 39.6 ps (FF) before the mean arrival of the
top's registers, so the top's tree is not yet balanced on the tiles'
register arrivals as the plan asks; this stays open under the key
``flat_timing`` in ``signoff/pending``.

Fourth run
----------

The tile clock pins then moved to their own buffers on taps aimed at the
mean register arrival, less the tile's least insertion delay (133 ps, from
its Liberty), and a post-route ECO added hold buffers on the extracted
parasitics; M1 carries pin access only, after the V0.M1.AUX.3 marker. The
fourth whole run, with the tiles' ``scan_in`` pins held under
``[[inserted]]``, ended ``SIGNOFF OPEN vdsp_cluster: 29 passed; open:
record``: setup +75.9 ps at SS, hold +33.0 ps at SS and +12.0 ps at FF,
clock skew 47 ps, port skew 27.9 ps, IR drop 1.59%, 173.6 mW. Its check
lines replace the third run's in ``runs/reports/vdsp_cluster_signoff.txt``.

The flat timing check on that layout passes at every corner: setup +19.0 ps
at SS, hold +8.7 ps at FF, tile port registers 25.0, 20.6 and 18.6 ps from
the top's mean at SS, TT and FF. Only ``record`` stays open, for a whole run
with ``--record``.
