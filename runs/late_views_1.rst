late_views_1: a late twin of each tile view, for setup
=====================================================

The tile's hand-off view (flow/handoff/liberty.tcl) holds one delay for each
clock-to-output arc and takes the early analysis's, so that hold into the
top reads within 3 ps of flat timing. Setup out of a tile then reads
optimistic by the spread between the two analyses: 16.6 ps at SS in release
1.1's hand-off (handoff_3), and 21.4 ps on the 1.1 GHz grade's ``scan_out``
(signoff_1g1_1), where ``make top-view-check`` fails against its 19 ps.

The views now come in pairs. flow/handoff/liberty_late.tcl writes
txmap_tile_<corner>_late.lib in a session of its own: the view's text line
for line, with the library named for the late analysis and every
clock-to-output table as write_timing_model gives it from the late analysis.
The view checks of ``make handoff`` read the pair, the view with
``read_liberty -min`` and its twin with ``-max``, so that hold is timed on
the first and setup on the second; the liberty check compares each pair.
The top flows still read one view a corner, and ``make top-view-check``
keeps the single view's 19 ps.

What was run
------------

By hand on two existing builds, with the committed scripts: release 1.1's
routed tile and shipped top (signoff_3's build) at SS, and the 1.1 GHz
grade's working build (signoff_1g1_1, views from its ``make GRADE=1g1
handoff``) at SS and FF, each in ``func``. Shift and TT were not run here;
``make handoff`` runs all six.

Late views (the writer's log and the pair check)::

    1.1 GHz, SS:  264 clock-to-output tables, up to 13.2 ps above the view's
                  LIBERTY PASS ... txmap_tile_SS_late.lib: 264 clock-to-output tables 8.8 to 13.2 ps above txmap_tile_SS.lib, every other line equal
    1.1 GHz, FF:  264 tables, up to 7.8 ps above the view's
    release 1.1, SS: 264 tables, up to 11.5 ps above the view's

Each largest figure equals the spread that liberty.tcl's log gives for the
same view (13.2, 7.8 and 11.5 ps).

Views against flat timing (flat minus views; negative means the views are
optimistic):

================ ====== ========================= ========================= ==================
build            corner setup, view alone         setup, pair               hold, pair
================ ====== ========================= ========================= ==================
1.1 GHz          SS     -21.4 to +0.0 ps          -7.6 to +0.0 ps           -1.1 to +3.1 ps
1.1 GHz          FF     not run                   -6.3 to +0.0 ps           -0.7 to +1.4 ps
release 1.1      SS     -16.6 to +0.0 ps          -7.0 to +0.0 ps           -1.3 to +3.3 ps
================ ====== ========================= ========================= ==================

The view-alone figures are signoff_1g1_1's ``make top-view-check`` and
release 1.1's hand-off (release_1_1). Hold is timed on the same view as
before and reads the same on the views' side; release 1.1's flat hold into
``sym_out`` reads 54.2 ps against 48.5 ps in release_1_1, which came before
flat_views_1 changed the flat reading; that move was not traced further.

What is left
------------

The grade's worst, ``scan_out`` at SS, timed both ways (report_checks,
full clock)::

    views: g_tile[15].u_tile/clk 350.12, scan_out[0] 729.31 (slew 139.9), wire1183/A 764.21
    flat:  ..._356_/Y (BUFx2, inside the tile) 729.60 (slew 140.9), wire1183/A 770.77

The tile's pin is reached within 0.3 ps. The net from the tile's BUFx2
(20.6 fF, about 140 ps of slew) crosses the tile's edge: flat timing runs
it as one network from the driver, and the views time the top's part from
the pin with the arc's output slew, 6.3 ps shorter to the first buffer; the
rest of the 7.6 ps is the slower slew there. The hand-off's distance for
setup optimism is now 10 ps for the pairs (Makefile, with this reason), in
place of 19 ps for a view alone.

Checks seen failing
-------------------

The pair check in flow/handoff/check_liberty.tcl, on two altered copies of
the grade's SS twin::

    LIBERTY FAIL: txmap_tile_SS_low_late.lib: scan_out[3]/rise 208.36060 ps below the view's 248.98066 ps
    LIBERTY FAIL: txmap_tile_SS_arc_late.lib line 107 differs from the view outside a clock-to-output table: ...

The unaltered pair passes (above).
