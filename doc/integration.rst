Integration notes
=================

Four Dipper-TXMAP blocks sit side by side in the transmitter and together map
one 128-symbol group a cycle. Block *b* takes symbols 32b to 32b+31 of each
group on ``lbl_data``. A block is 660.1 x 169.3 um (run top_place_3), with its
sixteen tiles in one row, its control logic in a strip along the south edge
and its output registers in a row along the north edge.

.. figure:: ../runs/signoff_1_top.png
   :width: 100%

   The routed block (run signoff_1) with its clock tree. The south strip and
   the north row are drawn 14 times taller than the tiles.

Figures below name the run that measured them, and change when the block is
rebuilt.

Row connections
---------------

- Abutting blocks connect their links directly: block *b*'s ``elink_out`` to
  block *b+1*'s ``wlink_in``, and block *b+1*'s ``wlink_out`` to block *b*'s
  ``elink_in``. No register may be added on these links.
- Block 0 is configured with ``west_wrap`` = 1, block 3 with ``east_wrap`` = 1,
  and blocks 1 and 2 with both clear. Every block then has the same 14-cycle
  latency from ``lbl_data`` to ``smp_data``.
- All four blocks must see the same label group in the same cycle.

The wrap route joins block 3's ``elink_out`` to block 0's ``wlink_in`` and
block 0's ``wlink_out`` to block 3's ``elink_in``. It runs the length of the
row, about 2.6 mm, and must carry exactly two ``clk`` registers on each of its
48 bits in each direction, no more and no fewer, because the window taps of
blocks 0 and 3 count on that delay.

The link ports leave 550 ps of the cycle outside the block at each end. Less
about 50 ps for the route register's setup or clock-to-output, that is some
500 ps of wire, or about 1.1 mm of repeated wire at 0.44 ps/um at SS. Each
register therefore sits within about 1.1 mm of route from the block edge it
faces, and the span between the two, which has a whole cycle, can be up to
about 2 mm.

============================================== ===================== =====================
route                                          register 1 near       register 2 near
============================================== ===================== =====================
block 3 ``elink_out`` to block 0 ``wlink_in``  block 3's east edge   block 0's west edge
block 0 ``wlink_out`` to block 3 ``elink_in``  block 0's west edge   block 3's east edge
============================================== ===================== =====================

The route registers must be clocked at about the blocks' mean clock arrival
(see Clock), as the port budgets assume.

Clock
-----

``clk`` enters on M5 at the south-west corner (south pin 0, x = 0.49 um),
from the transmit clock divider shared with the west neighbour. The port drives
one root buffer 2 um away. From there a trunk runs east along the strip to the
centre of the row, bars feed each quarter, and each tile has a driver for its
clock pin, a cluster for the strip registers under it and a leg up the channel
to the north row. Arrivals are balanced at the flops of both levels, not at the
tile pins. ``hclk`` enters near the centre of the south edge (x = 311.7 um) and
is asynchronous to ``clk``.

We measured insertion from the ``clk`` port with our own script on the routed
netlists and SPEFs of both levels:

================= ======== ========== ========== ========== =============
flops at SS       count    earliest   latest     mean       run
================= ======== ========== ========== ========== =============
top               6,005    469.2 ps   515.8 ps   497.6 ps   signoff_1
tiles             57,472   477.2 ps   537.6 ps   499.2 ps   signoff_1
both levels       63,477   469.2 ps   537.6 ps   499.1 ps   signoff_1
================= ======== ========== ========== ========== =============

Skew over both levels is 68.4 ps (limit 100 ps) and insertion 537.6 ps (limit
600 ps), signoff_1.

Hold between abutting blocks depends on the earliest arrival at the fast
corner. The same script gives early arrivals, with the early derate, at both
corners (insertion_ff_1, on the signoff_1 databases):

====== ============================ ============================
corner late arrivals, both levels   early arrivals, both levels
====== ============================ ============================
SS     469.2 to 537.6 ps            412.1 to 468.7 ps
FF     328.5 to 401.9 ps            289.9 to 352.0 ps
====== ============================ ============================

The earliest flop at both corners is a west-edge window register of the top
(``u_window.west[97]``).

Every port budget counts from the mean clock arrival at the block's registers.
The integrator's registers on a port path must be clocked at about that time.
Any difference comes out of the setup budget where the outside register is
late, and out of the hold side, which is zero, where it is early. The Liberty
views time each port against the ``clk`` pin with the tree inside the arc, so
a parent timed on them sees this directly.

Between abutting blocks the two link budgets add up to 1,100 ps of a 1,000 ps
cycle, and both minimum budgets are zero. Neighbouring blocks must therefore
see the same mean clock arrival. A sender clocked more than 100 ps (less the
abutment wire) after its receiver misses setup. A sender clocked before its
receiver has only the real clock-to-output of its link registers as hold
margin, which the budgets do not promise.

Resets
------

Both resets are synchronous and active low, and each is used directly in its
own domain.

- ``rst_n`` enters beside ``clk`` (south pin 1). It must be released in step
  with ``clk`` and held low for at least 16 ``clk`` cycles. Inside, it reaches
  the seventeen row-mute copies along the north row within one cycle.
- ``rst_n`` is timed with at most 250 ps and at least 0 ps after the mean
  clock arrival. The release must not reach the port before the block's mean
  arrival (497.6 ps after the ``clk`` port for the top's flops at SS,
  signoff_1). A reset register clocked straight from the divider, ahead of
  the block's tree, changes its output about one insertion too early, so it
  must be clocked with about the block's own insertion.
- ``hresetn`` must be released in step with ``hclk`` and held low for at least
  8 ``hclk`` cycles. It is timed with the AHB-Lite inputs (1,100 ps).
- The tables have no reset, and a table write in flight when ``rst_n`` falls
  may or may not land. Reload the tables after any core reset.

Table load and mute
-------------------

The links are never muted, and each block reads three symbols from each
neighbour. A table load in one block therefore changes the samples of its
neighbours, and the row is loaded as follows:

1. Write CTRL = 0x3, 0x1, 0x1 and 0x5 in blocks 0 to 3 (mute set, with each
   block's wrap bits), before any table write in any block.
2. In each block, write TADDR and then the entries through TDATA. Every TDATA
   write must be answered OKAY.
3. After the last block's load, write CTRL = 0x2, 0x0, 0x0 and 0x4 in blocks
   0 to 3.
4. The samples are live 17 ``clk`` cycles after each block executes its unmute
   (STATUS[0] clears).

A TDATA write answered ERROR changed nothing and did not advance TADDR. It is
refused while the block is unmuted and while the core is in reset.

Every CTRL write sets the mute and both wrap bits together. ``rst_n`` clears
the wrap bits, so the next CTRL write after a core reset must carry them.

Port budgets
------------

A budget is the part of the cycle outside the block, counted from the mean
clock arrival at the block's registers. Inputs are assumed to be driven by a
BUFx2_ASAP7_75t_R and outputs to carry 5 fF. Both modes use 30 ps of setup and
8 ps of hold uncertainty and a 5% derate.

=================== ========================================= ======= ================= =================
interface           ports                                     clock   ``func``          ``shift``
                                                                      (max / min)       (max / min)
=================== ========================================= ======= ================= =================
core reset          ``rst_n`` in                              clk     250 / 0 ps        250 / 0 ps
label word          ``lbl_data``, ``lbl_valid`` in            clk     450 / 0 ps        450 / 0 ps
sample word         ``smp_data``, ``smp_valid`` out           clk     500 / 0 ps        500 / 0 ps
edge links          ``wlink_in``, ``elink_in`` in;            clk     550 / 0 ps        550 / 0 ps
                    ``wlink_out``, ``elink_out`` out
AHB-Lite            ``hresetn``, ``hsel``, ``haddr``,         hclk    1,100 / 0 ps      1,100 / 0 ps
                    ``htrans``, ``hwrite``, ``hsize``,
                    ``hburst``, ``hprot``, ``hmastlock``,
                    ``hwdata``, ``hready`` in; ``hrdata``,
                    ``hreadyout``, ``hresp`` out
core scan chains    ``scan_in[19:0]`` in, ``scan_out[19:0]``  clk     100 / 0 ps        5,000 / 0 ps
                    out
bus scan chain      ``scan_in[20]`` in, ``scan_out[20]`` out  hclk    100 / 0 ps        5,000 / 0 ps
scan enable         ``scan_en`` in                            none    held at 0         held at 1
=================== ========================================= ======= ================= =================

``clk`` has a period of 1.000 ns and ``hclk`` 2.500 ns in ``func``. In
``shift`` both run at 10 ns from the tester and stay asynchronous. The
functional budgets also apply in ``shift``, so each port sees the same
conditions in both modes. ``scan_en`` has no budget, because each mode holds
it constant; its settling time is given under Scan chains.

Power and bumps
---------------

The block is fed from above through flip-chip bumps on the M9 straps of its
M8 and M9 mesh. Each rail's bumps lie on a 50 um square, and the VSS square is
offset from the VDD square by 25 um in x and y, so the nearest neighbours are
of the other rail, 35.4 um apart. The sites are centred on the die with the
whole of an assumed 16 um pad on it. Coordinates are from the die's
south-west corner:

====== ====== ======================== ========================
rail   bumps  x (um)                   y (um)
====== ====== ======================== ========================
VDD    52     17.548 + 50i, i = 0..12  9.645 + 50j, j = 0..3
VSS    39     42.548 + 50i, i = 0..12  34.645 + 50j, j = 0..2
====== ====== ======================== ========================

The list is generated from the mesh in the database by scripts/bumps.tcl, and
the sign-off configuration takes the three by three mesh crossings under each
pad as its feed points. The block draws about 215 mW at SS with the
workload's activity (sixteen tiles of 12.2 mW and the top's 19.5 mW), about
6.6 mA a VDD bump and 8.7 mA a VSS bump.

Static IR drop at SS, 0.63 V, is limited to 2.0% per rail, of which 0.8% is
the tile's and 1.2% the top's, the top's figure carrying the tiles' current
from the bumps to their M6 pins. It is measured from the bumps as ideal
sources, so the drop in the package and the bumps is the integrator's and lies
outside these figures.

============ ======= ============= =====================================
level        limit   static drop   run
============ ======= ============= =====================================
tile         0.8%    0.773%        signoff_1
top, both    1.2%    1.014%        signoff_1, the tiles' 195 mW counted
============ ======= ============= =====================================

Scan chains
-----------

The block has 21 chains. In shift, ``scan_en`` is 1, both clocks run at
100 MHz and both resets are held high. We traced the chains on the routed
netlists and shifted every chain in simulation (run top_route_2; signoff_1
shifted every chain again, 14,589 bits):

========= ======= ====================================== ============ ======== ==========
chains    clock   contents                               scan flops   lockup   output
                                                         each         latches
========= ======= ====================================== ============ ======== ==========
0 to 15   clk     chain 4g+c runs through chain c of     3,592        3        upright
                  tiles 4g to 4g+3, west to east
16, 19    clk     top flops over and under tiles 4g      1,632        0        upright
                  to 4g+3 (g = chain - 16)
17        clk     as chain 16                            1,381        0        inverted
18        clk     as chain 16                            1,360        0        upright
20        hclk    the top's ``hclk`` flops               54           0        upright
========= ======= ====================================== ============ ======== ==========

That is 63,531 scan flops, and the longest chain takes 3,592 shift cycles
(35.9 us at 100 MHz). Each tile contributes four chains of 898 flops. A lockup
latch (DLLx1, open while ``clk`` is low) follows every tile of a group but the
last, in the strip just west of the channel east of that tile. The latches add
no shift cycle, and every chain flushed in exactly its flop count. Chain 17 has
an odd number of inversions (ASAP7's scan flop has only a QN output), so
``scan_out[17]`` gives the complement of the bit shifted in.

Revision 1 (the ECO'd top of release 1.1) adds three scan flops: the label
gap register ends up in chain 17, which then holds 1,382 flops and is no
longer inverted, and the two stages of its synchronizer in chain 20, which
holds 56. The other chains are unchanged, 63,534 scan flops in all
(eco_rev1).

``scan_en`` also drives every clock gate's test enable, 67,244 pins in all.
Neither mode times its change, since each holds it constant, so we measured
its arrival at every scan flop and clock gate of both levels on the flat
design (scan_enable_1, on the signoff_1 databases), from a change at the input
of the port's driving cell:

====== ================= ================= ==========================================
corner latest arrival    earliest arrival  farthest pin
====== ================= ================= ==========================================
SS     810.3 ps          215.5 ps          a coefficient register of tile 4 (latest)
FF     559.1 ps          112.5 ps          a window register of the top (earliest)
====== ================= ================= ==========================================

The tester must change ``scan_en`` at least 1.0 ns before the first ``clk``
edge in the new mode. That covers the latest arrival at SS, the largest setup
time (68 ps) and the clock uncertainty, and takes no credit for the clock's
own insertion. It must also hold ``scan_en`` for at least 0.5 ns after the
last edge of the old mode, because the window registers of the top are
clocked about 500 ps after the edge at the port while ``scan_en`` reaches them
in 215 ps (307 ps needed at SS with the hold time). At the 100 MHz shift clock
a change half way between two edges meets both with several ns to spare.

``make signoff`` holds both figures (scripts/checks/scan_enable.tcl). For
each clock, with the constraints of each mode and at SS and FF, it fails when
the lead needed (latest arrival, largest setup time and setup uncertainty)
exceeds 1.0 ns or the hold needed (clock arrival and hold time less the
earliest ``scan_en`` arrival, per pin, and the hold uncertainty) exceeds
0.5 ns, and when the latest arrival exceeds half a shift period (5 ns).
The 1.1 GHz grade's figures are in runs/scan_enable_2.rst.

Views and pin orders
--------------------

``make handoff`` builds the views of both levels into build/handoff/, from the
routed tile and the shipped top. Since release 1.1 the shipped top is
revision 1, the functional ECO that ``make eco`` builds on release 1.0.1's
routed top (its database after the timing ECO stage). The ECO keeps the
top's outline, pins, pin order and power layers, so the top's abstract must
not change: ``make handoff`` writes the released top's abstract the same way
and fails unless the two are equal byte for byte. The pin order files are
generated there by the same target and are not kept in the repository.

==================== =============================== ================================ ================================
view                 tile                            top                              notes
==================== =============================== ================================ ================================
GDS                  txmap_tile.gds                  txmap.gds                        the top's GDS includes the tiles
LEF                  txmap_tile.lef                  txmap.lef                        abstract, supply pins on M6
                                                                                      (tile) and M9 (top)
Liberty              txmap_tile_SS.lib, _TT, _FF     txmap_SS.lib, _TT, _FF           one corner a session, from the
                                                                                      layout and its SPEF, without
                                                                                      port drivers
Liberty, late        txmap_tile_SS_late.lib, _TT,    none                             the tile views' twins for setup
                     _FF                                                              (``read_liberty -max``)
netlist              txmap_tile.v                    txmap.v                          routed and scan-stitched; txmap.v
                                                                                      holds sixteen ``txmap_tile``
SPEF                 txmap_tile.spef                 txmap.spef                       each level's own nets
SDC                  txmap_tile_func.sdc,            txmap_func.sdc,                  ``func`` and ``shift``
                     txmap_tile_shift.sdc            txmap_shift.sdc
pin order            txmap_tile.north.csv, .south    txmap.north.csv, .south,         generated
                                                     .west, .east
==================== =============================== ================================ ================================

The Liberty views keep the shift arcs (``scan_en`` free). The top's views are
written from the flat design of both levels, so their clock tree path
attributes are the un-derated arrivals at the earliest and latest flop of both
levels, without a port driver; times the early and late derate they equal
the flat insertion figures (397.5 and 518.7 ps at SS, 283.2 and 393.6 ps at
FF for the shipped top, release_1_1). The tile's views have their setup and hold arcs timed with the
derates, and their clock-to-output arcs taken from the early analysis, so that
hold across a tile's edge is at most 3 ps optimistic against flat timing.
One Liberty arc holds one delay, so each tile view has a late twin,
txmap_tile_<corner>_late.lib: the same text line for line, but with every
clock-to-output table from the late analysis (8.8 to 13.2 ps above the
view's at SS on the 1.1 GHz grade's tile; ``make handoff`` checks the pair).
Read each corner's pair into the parent's timing with
``read_liberty -min txmap_tile_SS.lib`` and
``read_liberty -max txmap_tile_SS_late.lib`` (or the parent tool's
equivalent for early and late libraries): setup out of a tile then reads at
most 10 ps optimistic against flat timing, and 7.6 ps at worst was measured
(late_views_1). A tool that reads one view a corner should read the view
itself; setup out of a tile may then read up to 19 ps optimistic (handoff_3),
21.4 ps on the 1.1 GHz grade (signoff_1g1_1).

A pin order file holds one edge, one line per signal pin
(``position,pin,direction,layer,x_um,y_um,sample,dimension,bit``), numbered
west to east on the north and south edges and south to north on the west and
east edges. The last three fields name a ``smp_data`` bit and are empty for
other pins. The top has 2,287 signal pins: 1,537 on the north edge, 558 on the
south edge and 96 each on the west and east edges. North and south pins are on
M5, west and east pins on M4 and M6. ``smp_data`` leaves the north edge in the
serializers' bit order, so each tile's 96 sample bits leave straight above it.

Speed grades
------------

The block comes in two grades, shipped together as release 1.2. Both
are revision 1 of the register map with seven taps per phase and 14 cycles
of latency, and they
differ only in the core clock's period in ``func``. Each grade's views are
the set listed under Views and pin orders, with the same file names:

========== ============== ===================================================
grade      ``clk`` in     views
           ``func``
========== ============== ===================================================
1.0 GHz    1.000 ns       release 1.1's, from ``make handoff`` in
                          build/handoff/
1.1 GHz    0.909 ns       from ``make GRADE=1g1 handoff`` in
                          build/1g1/handoff/
========== ============== ===================================================

Both grades have the same outline (660.1 x 169.3 um) and the same pin sides,
pin positions and pin order, so either grade can be placed in the same
floorplan. Supply shapes may differ only where the 1.1 GHz grade changes the
tile's grid, which is limited to the tiles' M6 straps, the tile's supply
pins. Every block of a row runs on the row's clock, so a row at 1.1 GHz is
built from 1.1 GHz blocks.

Only the ``clk`` period in ``func`` changes in the constraints. ``hclk`` stays
at 2.500 ns in ``func``, and both clocks shift at 10 ns. The port budgets
above hold for both grades with the same values in time, so the integrator's
side of each port path is unchanged and the block's own side is 91 ps shorter
at 1.1 GHz. Between abutting blocks the two link budgets then add up to 1,100
ps of a 909 ps cycle, so a sender may be clocked up to 191 ps (less the
abutment wire) after its receiver. On the wrap route each register still sits
within about 1.1 mm of the block edge that it faces, while the span between
the two loses the same 91 ps, about 1.8 mm of repeated wire instead of 2 mm.
Latency (14 cycles), the unmute delay (17 cycles) and the minimum reset
lengths (16 ``clk`` and 8 ``hclk`` cycles) are counted in cycles and are the
same in both grades. The figures measured elsewhere in these notes (insertion,
arrivals, drop, power, ``scan_en`` settling) are the 1.0 GHz grade's; the
1.1 GHz grade's are in runs/signoff_4.rst (insertion 534.4 ps at SS, clock
arrival at FF late 338.7 to 396.8 ps and early 298.9 to 348.4 ps,
``scan_en`` latest 793.1 ps at SS and earliest 113.7 ps at FF, 239.7 mW,
static drop 1.64% in all).

Open items and what was not checked
-----------------------------------

- Setup from a tile's output, timed through the tile's view alone, reads up
  to 16.6 ps better than flat timing at SS (handoff_3), 21.4 ps on the
  1.1 GHz grade, since one Liberty arc carries one delay and the view keeps
  the early one for hold. With the late views for setup it reads up to
  7.6 ps better (late_views_1); the rest is the split of a net that crosses
  the tile's edge, which a view times from the pin.
- The top's own flow repairs hold against tile views written the 1.0 way,
  which read hold into a tile up to 11.6 ps (SS), 8.0 (TT) and 6.5 ps (FF)
  better than flat timing. Flat timing of both levels in ``make signoff``
  guards the result (hold +4.5 ps at FF, signoff_1).
- Flat timing took the load of a net driven from inside a tile from the
  tile's SPEF alone and dropped its coupling capacitors at the tile's port
  (1.86 against 2.61 fF on one output net). Since flat_views_1 it keeps them
  and compares every net across a tile's edge with both SPEFs; release 1.1's
  figures above are from before that fix (signoff_3), and release 1.1's
  flat checks repeated them with it.
- No row of four blocks was simulated or timed. The testbench emulates the
  neighbours and the two-register wrap route (bench runs wrap_west and
  wrap_east), and the timing between blocks rests on the port budgets above.
- The hand-off views were not read into a parent design: no parent has placed
  the LEF, timed the Liberty or merged the GDS.
