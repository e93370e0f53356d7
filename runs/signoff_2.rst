signoff_2: make signoff from a clean clone, with the new verdicts
=================================================================

``make signoff`` on 8 threads, in a fresh clone of commit 473cc73 with an
empty build/, in 3 hours 20 minutes (signoff_1 took 3 hours 58 minutes). It
rebuilt the tile and the top from synthesis, ran the sign-off command on each
level with ``--record`` and the own checks, which now run beside the top's
sign-off run, two at a time. It exited 0, which now requires both levels to
end SIGNOFF PASS (runs/signoff_exit_1.rst).

Verdicts
--------

::

    tile: SIGNOFF PASS txmap_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    top: SIGNOFF PASS txmap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    failed steps: none
    signoff: 22 passed, 0 failed

``lock`` is not applicable in a clone outside the project's workspace;
``signoff lock`` passes in the workspace. ``record`` is not applicable because
the runs wrote their figures to runs/signoff.csv, which came out identical to
the committed one (no change in the clone).

Own checks
----------

=================== ======================================================================
check               result
=================== ======================================================================
fourstate           0 unknown in 304 control output samples after each minimum-length reset
clkgate             2 bench runs with the check bound to every gate, 0 errors
mutant111           proved equivalent, ideal and late synchronizers (bus reset of 8 or more)
tile_outline        1:3.9973, 55.39% at the floorplan stage
tile_slices         worst 0.945 um from its column centre over 372 registers (limit 2.0)
tile_vt             SLVT 479 of 26,152 cells, 1.8% (limit 28%)
top_vt              SLVT 57 of 19,684 cells, 0.3%
top_channels        widest channel 1.728 um (limit 12.0)
clock_insertion_SS  latest 537.6 ps (limit 600), skew 68.4 ps (limit 100); early 412.1 to 468.7 ps
clock_insertion_FF  latest 401.9 ps, skew 73.5 ps; early 289.9 to 352.0 ps
scan_enable_SS      latest arrival 810.3 ps over 67,244 pins (limit 5,000 ps)
scan_enable_FF      earliest arrival 112.5 ps
flat_func_SS        setup +79.6 ps, hold +21.0 ps
flat_func_FF        setup +238.5 ps, hold +4.5 ps
flat_shift_SS       setup +787.7 ps, hold +28.7 ps
flat_shift_FF       setup +859.5 ps, hold +5.1 ps
scan_tile           4 chains, 512 bits, each flushed at its traced length
scan_top            21 chains through the tiles, 14,589 bits, 0 mismatches
=================== ======================================================================

Every figure that signoff_1 also gave is the same: the command's recorded
figures (setup +86.6 and +79.5 ps, hold +2.6 and +7.0 ps at FF, drop, power,
cells and area at both levels) and every own check's line. The layout is
therefore the one of release 1.0. New here are the two insertion corners
with early arrivals and the scan enable's settling at SS and FF.

Time
----

The tile's build took 1 hour 12 minutes and the top's 1 hour 39 minutes,
with the tile's sign-off run beside it. The top's sign-off run, with the own
checks beside it, took 30 minutes, nearly all of it the DRC deck on the
sampled windows (1,792 s).
The machine ran other work on 4 to 8 threads throughout. A session should
plan for about 4.5 hours with ``make handoff``.

Not run here: the whole-die DRC, a row of four blocks, TT views against flat
timing (``make handoff`` does that, release_1_0_1).
