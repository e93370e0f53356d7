release_1_2: Dipper-TXMAP 1.2, two speed grades
===============================================

Release 1.2 ships revision 1 of the register map in two grades: 1.0 GHz,
which is release 1.1 rebuilt unchanged, and 1.1 GHz (``GRADE=1g1``), the
same design built anew with the core clock at 909 ps in ``func``. Both have
release 1.1's outlines, pin sides, pin positions and pin order.

Release 1.2 is commit 6e292c0, at which ``make handoff`` and ``make
GRADE=1g1 handoff`` ran. ``make signoff`` ran in a fresh clone with an empty
build/ on 8 threads (signoff_4), the grades side by side, from 16:32 to
20:41. It started at commit bb2b82f; at 17:24, while both tiles were in
detailed routing, the clone was moved forward to 6e292c0, which adds the
tile's late views to the hand-off (late_views_1) and touches no file that a
layout stage, a sign-off configuration or scripts/signoff.sh reads. The
commits after 6e292c0 add records and documents only.

Sign-off
--------

From signoff_4 (runs/signoff_4.rst)::

    tile: SIGNOFF PASS txmap_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    top: SIGNOFF PASS txmap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    eco: SIGNOFF PASS txmap_rev1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    1g1_tile: SIGNOFF PASS txmap_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    1g1_top: SIGNOFF PASS txmap_1g1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed on all five against runs/signoff.csv, and every own check
passed on both grades (39 and 22 steps, 0 failed). The six hashes of
runs/release_1_1.sha256 (synthesized netlists and final DEFs of tile, top
and ECO) are equal, so the 1.0 GHz grade is release 1.1's layout. The
grade's tile and top netlists and DEFs equal signoff_1g1_1's.

=============================== ========================= =========================
figure                          1.0 GHz (shipped top:     1.1 GHz
                                txmap_rev1)
=============================== ========================= =========================
setup at SS, tile / top         +86.6 / +72.5 ps          +39.0 / +40.6 ps
hold at FF, tile / top          +2.6 / +6.7 ps            +4.3 / +10.3 ps
flat ``func``, setup SS         +72.6 ps                  +38.3 ps
flat hold at FF, func / shift   +4.5 / +5.1 ps            +4.6 / +6.2 ps
insertion / skew at SS          537.7 / 68.5 ps           534.4 / 51.3 ps
static drop, tile + top         0.773% + 1.013% = 1.79%   0.499% + 1.145% = 1.64%
power, top with tiles           214.9 mW                  239.7 mW
SLVT, tile / top                1.8% / 0.3%               1.8% / 0.4%
=============================== ========================= =========================

Views
-----

``make handoff`` (release 1.1's tile and shipped top, build/handoff/) and
``make GRADE=1g1 handoff`` (the grade's tile and top, build/1g1/handoff/)
ran in the clone at 6e292c0 on the build of signoff_4. Each was first
started with ``make -j1`` at the end of its grade's sign-off part, then
stopped by hand at 20:42 (the tile's SS view and the grade's top TT view
were being written; make deleted the first, the second had not been
written, and both orphaned sessions were ended) and run again at 20:43
with ``make -k -j2 THREADS=2``, the grade's after release 1.1's abstracts
were written, since its LEF checks compare with them. Both exited 0
(release 1.1's at 21:23, the grade's at 21:26) and started no layout stage.
Every view was written: GDS, LEF, Liberty at SS, TT and FF (for the tile
also the late twins), routed netlists, SPEF, the ``func`` and ``shift``
SDC and the pin orders of both levels. Every check passed:

::

    1.0 GHz (release 1.1)
    LEF_UNCHANGED PASS: build/handoff/txmap.lef equals build/handoff/checks/txmap_released.lef byte for byte (372975 bytes, 2289 pins)
    LIBERTY PASS: txmap: ... clk earliest 397.5 ps as flat, clk latest 518.7 ps as flat (SS) ...
    LIBERTY PASS: txmap_tile: ... txmap_tile_SS_late.lib: 264 clock-to-output tables 8.4 to 11.5 ps above txmap_tile_SS.lib, every other line equal (TT 6.0 to 8.3, FF 4.9 to 6.3)
    PIN CHECK PASS: txmap: 2289 LEF pins with 2550 shapes; GDS 2550 pin shapes and 2289 labels, all matched
    PIN CHECK PASS: txmap_tile: 315 LEF pins with 370 shapes; GDS 370 pin shapes and 315 labels, all matched
    CLOCK_INSERTION PASS at SS, TT and FF: 537.7, 449.1 and 402.0 ps
    VIEW_TIMING PASS, func:  flat minus views setup -7.0 to +0.0 (SS), -5.1 to +0.2 (TT), -4.0 to +0.5 ps (FF); hold -1.3 to +3.3, -1.1 to +2.2, -0.9 to +1.5 ps
    VIEW_TIMING PASS, shift: the same ranges; 44, 44 and 46 figures (one group off in the mode at SS and TT)

    1.1 GHz
    LEF_PINS PASS: txmap: build/1g1/handoff/txmap.lef against build/handoff/txmap.lef, SIZE 660.096 x 169.29 um and 2287 signal pins with 2287 shapes equal; 2 supply pins and OBS not compared
    LEF_PINS PASS: txmap_tile: build/1g1/handoff/txmap_tile.lef against build/handoff/txmap_tile.lef, SIZE 39.312 x 157.14 um and 313 signal pins with 313 shapes equal; 2 supply pins and OBS not compared
    LIBERTY PASS: txmap: ... clk earliest 404.2 ps as flat, clk latest 514.1 ps as flat (SS) ...
    LIBERTY PASS: txmap_tile: ... txmap_tile_SS_late.lib: 264 clock-to-output tables 8.8 to 13.2 ps above txmap_tile_SS.lib, every other line equal (TT 6.7 to 9.7, FF 5.2 to 7.8)
    PIN CHECK PASS: txmap: 2289 LEF pins with 2550 shapes; GDS 2550 pin shapes and 2289 labels, all matched
    PIN CHECK PASS: txmap_tile: 315 LEF pins with 385 shapes; GDS 385 pin shapes and 315 labels, all matched
    CLOCK_INSERTION PASS at SS, TT and FF: 534.4, 444.9 and 396.8 ps
    VIEW_TIMING PASS, func:  flat minus views setup -7.6 to +0.0 (SS), -8.4 to +0.0 (TT), -6.3 to +0.0 ps (FF); hold -1.1 to +3.1, -0.8 to +2.1, -0.7 to +1.4 ps
    VIEW_TIMING PASS, shift: the same ranges; 46 figures at each corner

The view checks time setup on the tile's late views and hold on its views,
within 10 ps of setup optimism (late_views_1). The grade's tile LEF has 385
pin shapes against release 1.1's 370: the extra shapes are supply pins on
the M6 straps at the grade's 4.32 um pitch; the signal pins are equal.

Against release 1.1's hand-off (release_1_1), the 1.0 GHz views are:
the tile's Liberty views, both LEFs and both netlists equal byte for byte;
both GDS equal record for record but for the library and structure dates;
the top's Liberty views differ on 65 lines at SS (65 at TT, 59 at FF), by at
most 0.49 ps, on ``scan_out[12]``, since flat timing now keeps the tiles'
coupling capacitors at their ports (flat_views_1); the tile's late views are
new.

Release bars
------------

With the release bars (``signoff run ... --release -j 4``, each into its own
folder, CLK_PERIOD=909, on the clean build), beside the hand-offs::

    SIGNOFF PASS txmap_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txmap_1g1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The grade's tile took 14 minutes and its top 57, of which DRC took
3,399 s. Release 1.1's three configurations were not run with the bars
again; release 1.1 passed them on the same layouts.

Not run
-------

- ``make top-view-check`` on the grade's top flow was not run in signoff_4.
  On signoff_1g1_1's top, whose netlist and DEF the clean build repeats byte
  for byte, it fails at SS: setup out of the tiles' ``scan_out`` reads
  21.4 ps optimistic against the 19 ps allowed for a view alone (flat slack
  +114.9 ps). The grade's top flow reads one view a corner; reading the
  pairs there would change the grade's layout.
- The whole-die DRC (the command samples windows), a parent design reading
  the views, and a row of four blocks beyond the RTL (row_1).
- The release bars on release 1.1's three configurations, which passed them
  in release 1.1 on the same layouts (release 1.0.1's top only in release
  1.0).
- A better test for control mutant 95, which survives the grade's bench at
  909 ps and is caught at 1.0 GHz (runs/signoff_4.rst).
