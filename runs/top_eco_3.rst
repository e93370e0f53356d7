top_eco_3: ECO routed again from the kept guides
================================================

The ECO stage of top_eco_1 on the same ``14_final.odb`` (tile by its views
from the repaired tile of tile_route_2), with one change: after the repairs
and legalization every signal net's wire is destroyed and the detailed
router routes the whole top again from the kept global-route guides. The
clock nets keep their wires. Run directly on six threads, outside make.

::

    nets changed: 615
    signal nets to reroute: 22695
    [INFO DRT-0199]   Number of violations = 9203.
    [INFO DRT-0199]   Number of violations = 1344.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:54:59, elapsed time = 00:44:24
    15_eco: WNS 100.5 ps, TNS 0.0 ps, hold WNS 5.9 ps, 21360 top cells, 3308.6 um2
    15_eco: 5 slew misses, 0 hold misses

No DRT-1231 stop this time. Five pins in the load path and one top-level
net came back 6 to 22 ps over the 320 ps slew limit once their nets had
real routes, so the slew repair's margin goes from 10% to 20%.

=============================== ============== =============== ===============
figure (flow's own timing)      14_final       top_eco_1       top_eco_3
=============================== ============== =============== ===============
setup WNS, SS                   82.5 ps        stopped         100.5 ps
hold WNS, FF                    -4.5 ps        stopped         5.9 ps
slew misses at SS               259            stopped         5
router violations               0              1,007, stopped  0
=============================== ============== =============== ===============

The 14_final column is sign-off's; the others are the flow's on its own
extraction. This database is not the one to sign off: the top is rebuilt on
the routed tile's views.
