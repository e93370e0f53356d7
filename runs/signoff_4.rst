signoff_4: both grades from one clean checkout
==============================================

``make signoff`` for release 1.2: release 1.1 at 1.0 GHz (three
configurations) and the 1.1 GHz grade (two), built and judged from a fresh
clone with an empty build/, on 8 threads. It started at commit bb2b82f at
16:32 and ran the two grades side by side, each as
``GRADES=<grade> make signoff THREADS=8`` in the same clone (scripts/signoff.sh
runs one grade's part when GRADES names it). At 17:24, while both tiles were
in detailed routing, the clone was moved forward to 6e292c0, which adds the
late tile views to the hand-off (late_views_1) and changes only the
Makefile's hand-off rules, flow/top.mk's view check, the hand-off scripts,
documents and a record; no file that a layout stage, a sign-off
configuration or scripts/signoff.sh reads. The grade's part ended at 20:23
(3 hours 51 minutes) and release 1.1's at 20:41 (4 hours 10 minutes). The
machine ran nothing else beside it but the single-thread sessions of
late_views_1 (16:33 to 17:22, the first five of them not under ``nice``), a
memory sampler, and from 20:37 the grade's release-bar runs and the
hand-off (runs/release_1_2.rst).

Verdicts
--------

::

    tile: SIGNOFF PASS txmap_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    top: SIGNOFF PASS txmap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    eco: SIGNOFF PASS txmap_rev1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    failed steps: none
    signoff: 39 passed, 0 failed

    1g1_tile: SIGNOFF PASS txmap_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    1g1_top: SIGNOFF PASS txmap_1g1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    failed steps: none
    signoff: 22 passed, 0 failed

``lock`` is not applicable in a clone outside the project's workspace.
``record`` ran on all five configurations, without ``--record``, and passed
against runs/signoff.csv (18, 19 and 33 items for release 1.1's tile, top
and ECO; 18 and 19 for the grade's). Each of the 97 figures that
runs/signoff.csv holds for the five configurations equals the report's, to
the six significant digits that the file keeps: release 1.1's are
signoff_3's and the grade's signoff_1g1_1's.

Release 1.1 unchanged
---------------------

``sha256sum -c runs/release_1_1.sha256`` in the clone::

    build/tile/1_synth.v: OK
    build/tile/txmap_tile.def: OK
    build/top/2_synth.v: OK
    build/top/txmap.def: OK
    build/eco/2_synth.v: OK
    build/eco/txmap.def: OK

The tile's router repeated release 1.1's violation counts (11,800, 1,863,
1,374, 155, 35, 12, 12, 0) and its repair stage mirrored 8,981 cells, as in
release 1.1. The grade's tile mirrored 9,554, as in signoff_1g1_1. So the
1.0 GHz build is release 1.1's, with the two grades built side by side.

The 1.1 GHz grade against signoff_1g1_1
---------------------------------------

The grade's synthesized tile, routed tile netlist and DEF, and its top's
routed netlist and DEF equal the working build's of signoff_1g1_1 byte for
byte; the top's SPEF differs only in its date line. That build had its reset
repeaters' supplies connected on the final database by hand; the committed
flow connects them at placement (runs/signoff_1g1_1.rst), and its logs now
lack the 17 warnings of skipped connections, with the same layout.

============================ ====================== ======================
figure                       txmap_tile_1g1         txmap_1g1
============================ ====================== ======================
setup, SS                    +39.0 ps               +40.6 ps
hold, FF                     +4.3 ps                +10.3 ps
power                        13.6 mW                239.7 mW
static drop                  0.499%                 1.145%
mutants                      97% (29 of 30)         93% (28 of 30), 90% in control logic
lines, branches              100%, 100%             100%, 98.4%
cells (synthesis)            24,962                 14,266; 390,803 over both levels
============================ ====================== ======================

The top's draw left mutants 6 and 30 (a gated clock inverted, as in
release 1.1) and control mutants 95 and 111. Mutant 111 is the one that
scripts/checks/mutant111.sh proves equivalent. Mutant 95 (``u_load.raise``
stuck at 1 as the condition that loads ``u_load.held_data``, line 81 of the
patched txmap_load.sv) survives the grade's bench at 909 ps, while revision
1's run at 1.0 GHz catches it with reset_bus, seed 6. It was not analysed
further and no better test was written: a listed weakness of the grade's
bench.

Own checks
----------

Every own check passed on both grades. Release 1.1's figures are
signoff_3's (runs/release_1_1.rst); the grade's, at 909 ps:

=================== ============================================================
check               1.1 GHz grade
=================== ============================================================
fourstate           0 unknown in 304 control output samples (patched RTL)
clkgate             2 runs, 0 clock-gate errors (patched bench)
outline, tile       1:3.9973, 55.39% at the floorplan (columns fixed)
bit slices          0.945 um over 372 registers, routed
SLVT                tile 497 of 27,110 (1.8%), top 81 of 19,514 (0.4%)
channels            1.728 um
insertion, SS       534.4 ps, skew 51.3 ps (483.1 to 534.4 ps, 63,478 flops)
insertion, FF       396.8 ps, skew 58.2 ps; early 298.9 to 348.4 ps
``scan_en``         latest 793.1 ps at SS, earliest 113.7 ps at FF (67,247 pins)
flat ``func`` SS    setup +38.3 ps, hold +20.2 ps
flat ``func`` FF    setup +156.1 ps, hold +4.6 ps
flat ``shift`` SS   setup +689.5 ps, hold +29.7 ps
flat ``shift`` FF   setup +780.2 ps, hold +6.2 ps
scan shift, tile    4 chains, 3,592 flops counted, 512 bits, 0 mismatches
scan shift, top     21 chains, 63,534 flops counted, 14,586 bits, 0 mismatches
static drop, all    0.499% + 1.145% = 1.644% (at most 2.0%)
=================== ============================================================

Release 1.1's own checks repeated signoff_3's figures, with the flat
reading of flat_views_1: flat ``func`` at SS +79.6 ps (release 1.0.1's top)
and +72.6 ps (revision 1), hold +4.5 ps at FF; insertion 537.6 and 537.7 ps
at SS; ``scan_en`` 810.3 and 810.2 ps; scan shift 63,531 and 63,534 flops;
the synchronizer check 8 pins before and 9 after.

Memory
------

With both grades' sign-off runs and own checks side by side, the machine
had 5.3 GB of its 47 GB free at the lowest (19:45), sampled every 20 s.
