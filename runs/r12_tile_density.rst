Tile placement density
======================

The routed tile shows its north-east and south-east corners empty while the
west pin edge is dense, so we placed the frozen tile (commit ``e8986e4``,
RTL ``7dd673c``) at three target densities in a separate build folder and
took each to GDS and a timing sign-off run (``--only timing``). Only
``set density`` in the tile's global placement changed. The placer raised
0.55 to 0.59, its floor for this core (GPL-0302), so the third point is
0.59. A second build at 0.70 was identical to the first in every stage
report.

Setup and TNS are at SS, hold at FF, in ps. Wire length is the half
perimeter after global placement and the routed length at the end.

====================================== ============ ============ ============
figure                                 0.70         0.60         0.59
====================================== ============ ============ ============
wire length after global placement     73,941 um    80,375 um    80,307 um
setup / hold after detailed placement  +17.8 / +1.3 +24.1 / -1.5 +23.3 / -1.5
first global route overflow (tracks)   558          378          190
final overflow, router DRC             0, 0         0, 0         0, 0
routed wire length                     98,913 um    99,893 um    98,816 um
cells (no taps or fill)                21,236       21,447       21,219
sign-off setup at SS                   +15.5        +21.1        +8.9
sign-off hold at FF                    +8.3         +6.4         +8.5
sign-off clock skew                    39.9         30.7         28.2
====================================== ============ ============ ============

The core is sized for 58% starting utilization, so cells cover about 60% of
it at any density. At 0.60 the north-west corner filled, but the free area
moved into holes among the cells, and the far north-east and south-east
stayed mostly empty. Congestion at the first global route fell with
density, yet every point routed with no overflow and no router DRC, at
about 23.5% track usage. Setup moved by 12 ps between 0.60 and 0.59 in
opposite directions, which is placement noise rather than a trend, and
hold did not improve. The lower densities also added up to 211 cells.

We kept 0.70, with the reason written in the tile's global placement
script. The incremental placement after scan stitching keeps its own
density of 0.70 and was not varied. The sign-off runs covered timing only.
