tile_route_3: the tile routed
=============================

Stages 7 to 13 on the placement of tile_place_6 (table groups unfenced, one
site of padding), with three more changes:

- the clock tree's buffers and the 232 clock gates in SLVT, the gates as
  ICGx2 (stage 9);
- a buffer on each input port that met logic directly (165 at placement);
- M3 holds back 30% of its tracks at global route, and hold is repaired once
  more after the last setup round, whose rerouted clock leaves had put fast
  hold at -15.8 ps on 79 endpoints.

All on 8 threads with ``make tile-final tile-gds tile-views``.

Global and detailed route
-------------------------

::

    M3              197828        131610           66.53%             0 /  0 /  0
    M5              178648         97777           54.73%             0 /  0 /  0
    slow: setup WNS 111.2 ps, TNS 0.0 ps, hold WNS 13.2 ps
    fast: setup WNS 352.2 ps, TNS 0.0 ps, hold WNS 6.0 ps
    Design area 3536 um^2 58% utilization.

    violations by pass: 11815, 1869, 1539, 187, 37, 14, 13, 13, 0
    [INFO DRT-0267] cpu time = 08:19:35, elapsed time = 01:06:58

.. image:: tile_route_3.png
   :width: 120

Parasitics in the final reports and views
-----------------------------------------

The final stage's report first read hold -8.9 ps at FF, and the views gave
a clock tree of 75 to 104 ps at SS, both on the extraction left in the
session. Read back from the SPEF for each corner, the same database has no
hold miss (+2.5 ps at FF) and a tree of 121.5 to 176.8 ps, in line with the
arrivals at the flops in a separate session (135.7 to 185.7 ps with the 5%
derate). The final stage, the tile's views and the top's views now all read
the SPEF.

Sign-off
--------

``signoff run signoff/txmap_tile.toml`` (whole, 6 threads) on this tile.
Every check but three passed at the first try, and rows of the open list that
no longer failed were taken out. The three:

::

    fail gds/cells: 119578 cells differ between the GDS and the database
    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
    fail drop/VDD: 0.83444 % (at most 0.8), 5.26 mV at clkbuf_0_clk (19.764, 0.54)

- The GDS was streamed from the DEF with the technology LEF only, so every
  flipped cell stood a cell height or width off its place. The stream now
  reads the cells' LEFs (and the tile's, at the top). Structure, LVS and DRC
  then passed.
- The scan ports had budgets in the constraints but none in the
  configuration. The specification's port table now lists them (300 ps, as
  the constraints have).
- The static drop peaks at the tree's two root buffers, which stand beside
  the clock pin 3.2 um from the nearest VDD strap. On a copy with both
  moved onto that strap (no rerouting), power and ir read 0.779%. As an ECO
  on the routed database the move touched 3 nets, but the router, which
  swept the whole tile again, stayed at 5,222, 5,205 and 5,205 violations in
  three passes and was stopped. The fix belongs in the tree stage's root
  placement and needs a new route; it stays open.

=============================== =================== ===================
figure                          tile_route_2        tile_route_3
=============================== =================== ===================
router violations               28,052, stopped     0
setup WNS, SS                   +11.5 ps (grt)      +95.3 ps (sign-off)
hold WNS, FF                    -4.0 ps (grt)       +2.5 ps (sign-off)
clock latency, mean (sign-off)  not run             163 ps
latest flop after the pin, SS   261 to 269 ps (grt) 185.7 ps
clock skew (sign-off)           not run             46 ps
cells, utilization              26,911, 59%         26,168, 58.1%
SLVT share                      0.2%                1.8%
static drop, VDD                not run             0.834%
power (workload)                not run             12.2 mW
=============================== =================== ===================

Own checks on this tile: the bit-slice check passes (372 registers, worst
0.945 um), SLVT 479 of 26,168 cells (1.8%), and the scan shift simulation
flushes all four chains of the routed netlist (898 flops each, 0
mismatches).

Root buffers on the strap, in the tree stage
--------------------------------------------

The same move was then made where the tree is built (stage 9 places the
root buffers centred on the VDD strap nearest the pin), in a separate
checkout and build folder, and stages 9 to 13 were run again on the same
placement (6 threads). The router reached 0 violations, and sign-off's
power, ir, slack and clocks on that tile read:

::

    ir_drop_pct 0.7725 (at most 0.8), clock_latency_ns 0.1634
    setup_slack_ns 0.086555, hold_slack_ns 0.002569

That tile is not in this release: its views differ, so the top would have
to be rebuilt on them, which did not fit.
