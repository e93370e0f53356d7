top_route_2: the top on the routed tile's views
===============================================

The top rebuilt from its abstract stage on the views of the routed tile
(tile_route_3), read with the tile's SPEF, through ``make top-eco top-gds``
on 8 threads. Changes in the top's flow since top_route_1:

- a buffer at each switching port that met logic directly, at the end of
  placement (552; the scan ports get theirs from the stitch stage);
- setup repair after the tree keeps buffers (``-skip_buffer_removal``). With
  buffer removal the incremental global route stopped twice with an edge
  usage wrapped below zero (GRT-0229, usage 65534);
- slew repair at global route with a 20% margin, and hold in an incremental
  round of its own;
- the ECO loads the typical corner as well, and reroutes only when its
  repairs changed a net.

The tile's SPEF moved the views: the tile's tree reads 121.5 to 176.8 ps at
SS, against 140.5 to 205.8 ps on estimated parasitics, and the balance target
fell from 576.2 to 552.2 ps.

::

    place: WNS 43.7 ps, TNS 0.0 ps, hold WNS 12.7 ps
    balance round 2: branch means 535.5 to 561.2 ps, target 552.2, 0 delay cells added or removed
    11_repair: WNS 1.7 ps, TNS 0.0 ps, hold WNS 12.0 ps, 19845 top cells, 3203.8 um2
    12_grt: WNS -21.0 ps, TNS -60.6 ps, hold WNS 12.0 ps, 19934 top cells, 3214.3 um2
    violations by pass: 9239, 1685, 1104, 77, 7, 7, 0 (23.5 minutes)
    14_final: WNS 49.8 ps, TNS 0.0 ps, hold WNS 1.6 ps, 19934 top cells, 3214.3 um2

The worst path at global route was ``rst_n`` to the row mute registers, the
one-cycle path of the specification. On the extracted routes the worst
slack is +49.8 ps.

Sign-off groups on 14_final
---------------------------

A run of the timing groups on ``14_final.odb`` (a copy of the configuration
with that database) passed clocks, sdc, constrained, exceptions, corners and
parasitics, and failed two:

::

    fail slew/func/SS: 2 pins over; worst u_window._4717_/Y 0.3328 ns (at most 0.32)
    fail hold/func/TT: -0.040569 ns (at least 0), scan_in[4] to g_tile[4].u_tile/scan_in[0]; 265 of 15023 endpoints miss

The TT miss came from a stale view: ``make top-eco`` had not rebuilt the
tile's typical view, which still came from an earlier tile, with a hold
time of 137 ps at that pin against 59 ps in the current one. The ECO stage
now depends on the typical view and times that corner. The two slew pins go
to the ECO.

Insertion and skew over both levels
-----------------------------------

The own insertion script on the 14_final netlist and SPEF with the routed
tile's netlist and SPEF, at SS:

::

    top     6005 flops  min  519.4  max  583.4  mean  557.2 ps
    tiles  57472 flops  min  546.7  max  617.9  mean  573.2 ps
    CLOCK_INSERTION FAIL: insertion max 617.9 ps (limit 600), min 519.4, mean 571.7; skew 98.5 ps (limit 100)

Insertion is 20 ps better than in top_route_1 (638 ps) and still over. The
latest flops are the tiles' latest, 36 ps after their tile's mean, on top of
a balance that matches branch means. Lowering it needs the top's trunk and
bars faster or the tile's spread smaller; both mean another tree and route.
