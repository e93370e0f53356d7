tile_place_6: table groups unfenced, cells padded
=================================================

The detailed router never converged on the tile (tile_route_1, tile_route_2).
Global routing put three quarters of the wire on the vertical layers, and M3
alone at 70% of its tracks, with the phase fences' top rows packed to 96%.
We placed five variants from the same ``6_slices.odb``, each with the trial
global route of the placement stage (no layer adjustment), to find where the
wire comes from.

The net spans on the old database pointed at the fences: 2,181 nets over
20 um tall carry 96 of the 150 mm of vertical half-perimeter, most of them
repair buffers between the south band and the table fences' top rows, where
the placer had pulled the product logic against the columns.

================================== ========= ======= ======= ========= =========
variant                            wire, mm  M3      M5      worst bin WNS, SS
================================== ========= ======= ======= ========= =========
fences as before (tile_place_5)    262       69.6%   37.6%   95.8%     +35.3 ps
one site of padding                254       68.6%   36.9%   87.8%     +27.4 ps
padding, table groups unfenced     201       56.2%   21.4%   80.5%     +167.7 ps
padding 2 global, tables unfenced  203       58.3%   19.2%   87.8%     +162.9 ps
padding, no fences at all          166       45.1%    4.5%   74.5%     +153.8 ps
================================== ========= ======= ======= ========= =========

Bins are one column (3.24 um) by ten rows. The last variant routes most
easily but leaves the adder-tree registers free to leave their columns,
which the bit-slice rule forbids, so we kept the column fences and took the
third: table groups unfenced, one site of padding on each side of every cell
in global and detailed placement (and in every later legalization). Each
phase's table still lies under its own four columns:

::

    phase 0: x 10%..90% 0.4..10.6 um (median 4.9), y 11.3..99.9 um
    phase 1: x 10%..90% 11.3..22.8 um (median 16.8), y 13.0..107.2 um
    phase 2: x 10%..90% 25.8..37.4 um (median 31.0), y 11.9..105.3 um

.. image:: tile_place_6.png
   :width: 120

The chosen variant, rebuilt with ``make tile-grt`` (8 threads) together with
the clock-tree change of tile_route_3:

::

    cells 24601, SLVT 0 (0.0%)
    worst slack max 167.7
    worst slack min -7.9
    Design area 3385 um^2 56% utilization.
    [INFO GRT-0018] Total wirelength: 201006 um

Bit-slice check
---------------

The specification's rule covers the adder-tree, rounding and output
registers, and the check had looked at the output registers only. It now
measures the sum, carry and sample registers of every column (372) and that
the output bits stand in order. On this placement:

::

    BITSLICE PASS: worst 0.945 um from its column centre over 372 registers, limit 2.0 um

On a copy with one sum register moved 3 um east it fails:

::

    BITSLICE FAIL: 1 registers over the limit, worst 3.945 um from its column centre
    (g_column\[4\].u_slice.sum_q\[5\]$_DFF_P_) over 372 registers, limit 2.0 um
