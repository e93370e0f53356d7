release_1_0_1: Dipper-TXMAP 1.0.1
=================================

Release 1.0.1 is commit 50a274a. ``make signoff`` ran in a fresh clone of
its parent 473cc73 with an empty build/, on 8 threads (signoff_2), and
``make handoff`` at 50a274a in a second checkout on that same build, on 2
threads with two jobs (``make -j2``), in 39 minutes. Between the two commits
only the hand-off views and their checks change, and the clock insertion
script gains an option that writes figures for the view check; no file that
builds a layout or judges it changes. The handoff run was watched for any
layout stage and started none. The layout is release 1.0's, so the release
changes no RTL, testbench or layout: only how the block is judged and what
the integrator receives.

Sign-off
--------

::

    tile: SIGNOFF PASS txmap_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    top: SIGNOFF PASS txmap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    failed steps: none
    signoff: 22 passed, 0 failed

``make signoff`` now fails unless both levels end SIGNOFF PASS
(signoff_exit_1). The own checks, 20 of the 22 steps, all passed
(runs/signoff_2.rst): four-state reset, the clock-gate check, the proof of
mutant 111, the tile's outline, bit slices, SLVT at both levels, channels,
insertion and skew at SS and FF with early arrivals (insertion_ff_1), the
scan enable's settling at SS and FF (scan_enable_1), flat timing in both
modes at SS and FF, and scan shift through every chain of both levels.

Views
-----

GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, the ``func`` and
``shift`` SDC and the pin order of each edge, for the tile and the top.
``make handoff`` exited 0 and every check passed::

    LIBERTY PASS: txmap: txmap_SS.lib 2287 ports, ..., clk earliest 397.5 ps as flat, clk latest 518.6 ps as flat; txmap_TT.lib ..., clk earliest 324.2 ps as flat, clk latest 436.7 ps as flat; txmap_FF.lib ..., clk earliest 283.2 ps as flat, clk latest 393.5 ps as flat
    LIBERTY PASS: txmap_tile: txmap_tile_SS.lib 313 ports, 180 setup, 180 hold, 132 clock-to-output arcs, ...
    PIN CHECK PASS: txmap: 2289 LEF pins with 2550 shapes; GDS 2550 pin shapes and 2289 labels, all matched
    PIN CHECK PASS: txmap_tile: 315 LEF pins with 370 shapes; GDS 370 pin shapes and 315 labels, all matched
    VIEW_TIMING PASS: corner SS, txmap_func.sdc: 46 figures, 0 outside, ...; flat minus views setup -16.6 to +0.0 ps (allowed -19 to +5), hold -2.6 to +3.2 ps (allowed -3 to +5); ...
    VIEW_TIMING PASS: corner TT, txmap_func.sdc: 46 figures, 0 outside, ...; flat minus views setup -11.5 to +0.2 ps, hold -2.3 to +2.2 ps; ...
    VIEW_TIMING PASS: corner FF, txmap_func.sdc: 46 figures, 0 outside, ...; flat minus views setup -9.5 to +0.5 ps, hold -1.8 to +1.5 ps; ...
    VIEW_TIMING PASS: corner SS, txmap_shift.sdc: 44 figures, 0 outside, 1 groups off in this mode; ...
    VIEW_TIMING PASS: corner TT, txmap_shift.sdc: 44 figures, 0 outside, 1 groups off in this mode; ...
    VIEW_TIMING PASS: corner FF, txmap_shift.sdc: 46 figures, 0 outside, 0 groups off in this mode; ...

The six Liberty views are byte for byte those of handoff_3, which was built
on the signoff_1 databases.

Against release 1.0
-------------------

================================= ============================ ============================
item                              1.0                          1.0.1
================================= ============================ ============================
make signoff on an open level     exit 0                       exit 1
top's Liberty insertion, SS       282.6 / 333.1 ps (derated),  397.5 / 518.6 ps, equal to
                                  earliest after latest at TT  flat timing at every corner
hold, flat minus views, SS        -11.6 to 0 ps                -2.6 to +3.2 ps
setup, flat minus views, SS       -43.9 to +5.7 ps             -16.6 to 0 ps
views checked against flat        ``func`` at SS and FF        both modes at SS, TT, FF
insertion at FF                   not measured                 289.9 to 401.9 ps
``scan_en`` settling              not measured                 810.3 ps at SS
================================= ============================ ============================

Not run
-------

- The release bars (``signoff run ... --release``) were not run on this
  build; release 1.0 passed them on the same layout.
- The whole-die DRC (the command samples windows), a row of four blocks, and
  a parent design reading the views.
- A single clean clone at 50a274a for both targets: ``make signoff`` ran at
  its parent, as above.
