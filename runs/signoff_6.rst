signoff_6: release 1.1 from clean checkouts, with the tile's repair stage settled
===================================================================================

``GRADES=release make signoff THREADS=8`` (release 1.1 at 1.0 GHz: the
tile, release 1.0.1's top and the ECO'd top, with every own check) in two
clones at different paths and in different environments. The 1.1 GHz
grade's part was not run here. OpenROAD 26Q2, on one machine of 15 cores.

- c28: a clean clone of be014ba in /var/cache/txmap_build/c28. Its tile's
  repair and global-route stages, run before the fix, wrote the databases
  that the fixed stages write (48da4a296354b4c5... and b8057e2deafc35dc...,
  runs/repeat_1.rst); be014ba and 9b91b23 differ only in those two stage
  scripts, the README and records, so every later stage and every check
  ran the code of 9b91b23. Its first ``make signoff`` (from 15:52) built
  the tile and the top up to the final stage and was stopped with the
  session; the second, from 18:27, kept those results (restamp: 43 of 43)
  and built the rest, with b's build (below) beside it the whole time, so
  that load rose to 15 to 24 on 15 cores.
- b: a clean clone of 9b91b23 (the fix) in
  /var/cache/txmap_build/i28/clean-checkout-b, with an empty build/,
  started at 18:27 beside c28's run.

c28: verdicts
-------------

``make signoff`` ended at 21:20 with exit code 0::

    tile: SIGNOFF PASS txmap_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    top: SIGNOFF PASS txmap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    eco: SIGNOFF PASS txmap_rev1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    failed steps: none
    signoff: 43 passed, 0 failed

``record`` passed against runs/signoff.csv on all three configurations (18,
19 and 33 items), without ``--record``. ``lock`` is not applicable in a
clone outside the project's workspace. The items of the failing checkout's
report, as this run gave them:

==================================== ============== ==================== =========
item                                 limit          failing checkout     c28
==================================== ============== ==================== =========
txmap_tile hold, func and shift, FF  at least 0     -0.712 ps            +2.569 ps
txmap_rev1 hold_loss_ps              at most 2      3.42                 0.355
txmap_rev1 setup_loss_shift_SS_ps    at most 10     10.618               9.001
txmap_rev1 hold_loss_func_SS_ps      at most 2      8.319                0
txmap_rev1 hold_loss_func_FF_ps      record 0.355   3.42                 0.355
txmap_rev1 hold_loss_func_TT_ps      record 0       4.856                0
==================================== ============== ==================== =========

Other figures of the reports: tile setup +86.6 ps at SS, 12.208 mW;
released top setup +79.5 ps, hold +7.0 ps; ECO'd top setup +72.5 ps, hold
+6.7 ps, setup_loss_ps 6.989. These are signoff_3's and signoff_4's; the
rows signoff_6_tile, signoff_6_top and signoff_6_rev1 of runs/runs.csv are
c28's.

``sha256sum -c runs/release_1_1.sha256`` in c28::

    build/tile/1_synth.v: OK
    build/tile/txmap_tile.def: OK
    build/top/2_synth.v: OK
    build/top/txmap.def: OK
    build/eco/2_synth.v: OK
    build/eco/txmap.def: OK

So the top's stages and the ECO, under that load, repeated release 1.1's
layouts too.

Own checks on the 1.0 GHz build
-------------------------------

Every own check of scripts/signoff.sh passed on the released top and on the
ECO'd top, among them the ones that had waited for a 1.0 GHz build:

- ``scan_enable`` on the ECO'd top, func and shift, SS and FF (67,247
  scan-enable pins, none tied): at SS, clk lead 908.2 ps (limit 1000) and
  hold 317.0 ps (limit 500), hclk lead 372.1 ps, hold -108.0 ps; at FF, clk
  lead 629.9 ps, hold 253.9 ps, hclk lead 204.0 ps, hold -53.7 ps. The
  released top gave the same within 2 ps (67,244 pins).
- Flat timing of the ECO'd top: setup +72.6 ps (func, SS), hold +4.5 ps
  (func, FF), +5.1 ps (shift, FF).
- The command's ``structure`` check passed on the ECO'd top (7 of 7 items,
  with the per-bit waivers of signoff/txmap_rev1.toml), and its ``goals``
  check 22 of 22 items.

b: the fixed checkout
---------------------

Its tile's repair stage mirrored 8,981 cells and wrote 48da4a296354b4c5...,
and its global-route stage b8057e2deafc35dc...; the tile's router left
11,800, 1,863, 1,374, 155, 35, 12, 12 and 0 violations, the top's 8,996 to
0 and the top's ECO stage 8,241 to 0, each as in c28. Its txmap_tile
sign-off run gave::

    SIGNOFF PASS txmap_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

After the ECO's build (its DEF written at 22:20), ``sha256sum -c runs/release_1_1.sha256``::

    build/tile/1_synth.v: OK
    build/tile/txmap_tile.def: OK
    build/top/2_synth.v: OK
    build/top/txmap.def: OK
    build/eco/2_synth.v: OK
    build/eco/txmap.def: OK

The 1.1 GHz grade's tile stages
-------------------------------

A third clean clone of 9b91b23 (/var/cache/txmap_build/i28/c) ran
``make GRADE=1g1 tile-grt THREADS=8`` from 22:16, beside b's build. Its
9_cts.odb equals c28's (a14e84f78807c5b5...), its repair stage mirrored
9,554 cells and wrote b2ae8d520809a84f..., and its global-route stage wrote
fb4d7771cf18b6b4..., the databases that runs/repeat_1.rst gives for the
grade on one thread and on eight. The grade's detailed routing, top and
sign-off were not run here.

The same clone, moved to 0934d21 (whose repair stage differs from
9b91b23's in a comment only), then ran ``make tile-grt THREADS=8`` for the
1.0 GHz tile from an empty build/tile, beside b's build: 1_synth.v
0257c67c..., as in runs/release_1_1.sha256; 9_cts.odb 775003b07767545a...,
as in c28; the repair stage mirrored 8,981 and wrote 48da4a296354b4c5...,
and the global-route stage b8057e2deafc35dc..., release 1.1's databases.

b's ``make signoff`` ended at 23:28 (5 hours 1 minute after its start, the
first 2 hours 53 minutes beside c28's run) with exit code 0::

    tile: SIGNOFF PASS txmap_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    top: SIGNOFF PASS txmap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    eco: SIGNOFF PASS txmap_rev1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    failed steps: none
    signoff: 43 passed, 0 failed

``record`` passed on 18, 19 and 33 items, ``goals`` on 1, 3 and 22, and
``structure`` on 6, 7 and 7. The three reports' figures lines equal c28's,
and so does the last line of the log of each of the other 39 of the 43
steps (compared with elapsed times taken out); only the logs of the three
builds and of eco_sync, which name the clone's path, differ.
