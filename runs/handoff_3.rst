handoff_3: hand-off views that agree with flat timing
=====================================================

``make handoff`` on 4 threads, from an empty build/handoff, on copies of the
signoff_1 databases (commit 14bcf19), in 73 minutes, one session after
another. It exited 0 with every check passing. The layout databases were
unchanged (same checksums before and after). The figures below are from
that run unless a line says otherwise.

Top views: clock insertion
--------------------------

In handoff_2 the top's views were written with each tile as a cell of its
Liberty view. write_timing_model sets the derates aside and takes the
earliest and latest clock tree path from the register clock pins, and for a
tile's pin it leaves out the tile's own insertion. The earliest came out later
than the latest (TT: 341.3 against 269.4 ps).

The top's views are now written from the flat design, loaded as the flat
timing check loads it (both routed netlists, each tile's SPEF by instance),
one sta session a corner, scan enable free and no port drivers
(flow/handoff/liberty_flat.tcl). Each took 5 minutes 30 seconds and 5.2 GB.
The clock tree paths are then un-derated arrivals at the earliest and latest
flop of both levels from an ideal edge. Since a derate scales every delay on a
path and no slew, the early and late derate times the two attributes must
equal the flat figures taken without the port's driver, which the clock
insertion check now also writes. check_liberty.tcl compares them at every
corner within 0.1 ps, the rounding of the two files.

====== ============================= ============================ ============================
corner flat, earliest / latest (ps)  new view x derate (ps)       1.0 view x derate (ps)
====== ============================= ============================ ============================
SS     397.49 / 518.63               397.49 / 518.63              282.56 / 333.05
TT     324.23 / 436.72               324.23 / 436.72              failed the older check
FF     283.21 / 393.48               283.21 / 393.48              not compared
====== ============================= ============================ ============================

Seen failing on the 1.0 SS view::

    LIBERTY FAIL: txmap_SS.lib earliest insertion, rise: 297.43 ps x 0.9500 = 282.56 ps against flat 397.49 ps ..., difference -114.93 ps, beyond 0.1 ps; txmap_SS.lib latest insertion, rise: 317.19 ps x 1.0500 = 333.05 ps against flat 518.63 ps ..., difference -185.59 ps

Tile views: hold optimism
-------------------------

One path at SS, ``u_window.window[4]`` into tile 0's ``win_in[4]``, read
148.73 ps of hold slack through the views and 140.10 ps flat::

    views: 348.40 ^ g_tile[0].u_tile/clk, -35.93 clock reconvergence pessimism, 59.69 library hold time
    flat:  515.72 ^ g_tile[0].u_tile/g_column[1].coordinate[0]$_DFF_P_/CLK, -35.93 clock reconvergence pessimism, 6.20 library hold time

Both credit the same common path (it ends at ``clk_bar_0_3/Y``, 303.68 ps late
against 267.75 early), so reconvergence is not the cause. The cause is the
derates: write_timing_model sets them aside, so the view's 59.69 ps arc holds
no late derate on the tile's 159 ps clock path from its pin and no early
derate on its 111 ps data path. Derated at ideal edges the arc is 72.48 ps, and
67.40 ps at the path's real transitions. Out of a tile the cause differs. The
view's clock-to-output arcs come from the late analysis only, and ASAP7's pin
capacitances are ranges whose low end the early analysis takes, so early and
late differ by 6.3 (FF) to 11.5 ps (SS) even without derates.

The tile's hand-off view (flow/handoff/liberty.tcl) now has every setup and
hold arc timed again with the derates, as a 7 by 7 table over the data and
clock pin transitions (5 to 320 ps), and its clock-to-output arcs taken from
the early analysis at an ideal clock edge. With the derates off, the re-timed
arcs equal write_timing_model's 720 arcs within 0.0006 ps. One arc holds one
delay, so setup out of a tile now reads optimistic by up to the early-late
spread.

The views that the top's own flow reads (flow/top/1_abstract.tcl, equal to
the 1.0 hand-off views) are unchanged, since changing them changes the top's
layout. Their hold optimism against flat timing is 11.6 ps (SS), 8.0 (TT)
and 6.5 ps (FF); the flat timing checks of ``make signoff`` guard the top.

Views against flat timing
-------------------------

The check now runs in ``func`` and ``shift`` at SS, TT and FF, with separate
limits for optimism and pessimism (flat minus views), derived in the
Makefile: setup optimism 19 ps (the 11.5 ps early-late spread and 4.5 ps of
the ideal clock edge, late-derated, and 2 ps for pin loads), hold optimism 3 ps
(one capacitance a view pin, 0.6 ps on ``win_in``, and the flat side's lost
load at tile outputs, which the ideal edge mostly makes up; this bound is
more measured than derived), pessimism 5 ps for either. Groups whose named
path flat timing does not find under the mode's case analysis are reported
and left out (the ``scan_in`` hold group in ``shift``).

============ =================== ================= ================= ================
run          1.0 setup (ps)      1.0 hold (ps)     new setup (ps)    new hold (ps)
============ =================== ================= ================= ================
func SS      -43.9 to +5.7        -11.6 to 0        -16.6 to 0        -2.6 to +3.2
func TT      -30.8 to +3.3        -8.0 to 0         -11.5 to +0.2     -2.3 to +2.2
func FF      -24.2 to +1.9        -6.5 to 0         -9.5 to +0.5      -1.8 to +1.5
shift        as func              as func           as func           as func
============ =================== ================= ================= ================

::

    VIEW_TIMING PASS: corner SS, txmap_func.sdc: 46 figures, 0 outside, 0 groups off in this mode; flat minus views setup -16.6 to +0.0 ps (allowed -19 to +5), hold -2.6 to +3.2 ps (allowed -3 to +5); setup WNS views 79.5, flat 79.5 ps with the tiles' own paths; hold 32.4, 21.0 ps
    VIEW_TIMING PASS: corner SS, txmap_shift.sdc: 44 figures, 0 outside, 1 groups off in this mode; ...

Seen failing on the 1.0 tile SS view::

    VIEW_TIMING FAIL: corner SS, txmap_func.sdc: 46 figures, 37 outside ... setup -43.9 to +5.7 ps (allowed -19 to +5), hold -11.6 to +0.0 ps (allowed -3 to +5)

Hold into and out of a tile is therefore not exact or pessimistic, but within
3 ps, with the worst (-2.6 ps at SS) on the ``sym_out`` group.

Not checked
-----------

- The top's own views keep un-derated check arcs and late clock-to-output
  arcs; they were not compared with a parent's flat timing.
- Slew and capacitance limits in the views.
- Hold in ``shift`` where flat timing does not find the named path.
- Flat timing drops part of the load of a net driven from inside a tile
  (``tile_sym[439]``: 1.862 fF in flat timing, 2.335 fF in the tile's SPEF plus
  about 0.2 fF of the top's wire), so it reads such an output about 4 ps fast
  at SS. The sign-off flat checks share this; it was not changed.
