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

ECO and sign-off
----------------

The ECO stage put a buffer on no port (the placement stage had), resized 29
cells for slew and added one hold buffer, then routed every signal net again
from the kept guides:

::

    15_eco_input: 2 slew misses, 0 hold misses
    nets changed: 60
    signal nets to reroute: 21923
    violations by pass: 11800, 8717, 1181, 882, 127, 51, 13, 12, 12, 0
    15_eco: WNS 57.1 ps, TNS 0.0 ps, hold WNS 7.7 ps, 19935 top cells, 3214.8 um2
    15_eco: 0 slew misses, 0 hold misses

``signoff run signoff/txmap.toml --record`` (whole, 8 threads) on
``15_eco.odb`` and the merged GDS. Every check that ran passed except ir
and the rows of the open list that no longer fail, which were taken out:
slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, placement, grid, routing, antenna, macros, structure, equiv,
rtl, crossings, bench, gatesim, coverage, mutants, power and LVS.

The ir check stopped first on the bump list, whose points no longer lay on
the mesh's M9 straps (the straps had moved 3.2 um since the list was
written). On the current straps (``--only power,ir``):

::

    fail drop/VDD: 2.0268 % (at most 1.2), 12.8 mV at hold4679 (659.043, 6.75)
    fail drop/VSS: 41.494 % (at most 1.2), 261 mV at clk_tile_5 (227.961, 7.02)

The VSS drop covers the whole south strip, from 84 mV at the west end to
261 mV under tiles 4 to 11, and 3,885 cell pins are over 50 mV. The
strip's VDD and VSS have the same shapes and vias in count (one M6 strap,
128 M6 to M7 vias each), but the solver's currents show where VSS differs.
The worst pins all sit on the strip's top rail (y = 7.02 um), a VSS rail,
and the M2 to M3 stacks on that rail carry up to 0.42 mA each at three or
four places along the strip, against at most 0.05 mA in any VDD stack:

::

    VSS M2-M3 stacks, largest: x 330.05, 535.23, 124.87 um at y 7.02, 0.423, 0.372, 0.313 mA
    VDD M2-M3 stacks, largest: x 330.25 um at y 4.05, 0.050 mA

So the M5 straps' stacks reach that rail at only a few points, and the top
row's cells draw their ground along the 18 nm M1 and M2 rails. The grid
stage must carry the stacks to the strip's top rail, and the top be routed
again.

Own checks on the routed netlists and SPEFs of both levels:

================================ ======================================================
check                            result
================================ ======================================================
flat timing, func, SS            pass: setup +36.0 ps, hold +19.5 ps
flat timing, func, FF            pass: setup +229.7 ps, hold +4.1 ps
flat timing, shift, SS           pass: setup +780.7 ps, hold +28.6 ps
flat timing, shift, FF           pass: setup +853.3 ps, hold +3.4 ps
insertion and skew, SS           fail: 619.7 ps (limit 600), skew 98.0 ps (limit 100)
scan shift, top with its tiles   pass: 21 chains, 14,589 bits, 0 mismatches
channels                         pass: 1.728 um
SLVT share                       pass: top 0 of 19,935 cells; tile 1.8%
================================ ======================================================
