signoff_5: both grades rebuilt from a clean clone
=================================================

``make signoff`` from a fresh clone of commit dba6098 (release 1.2's
records) with an empty build/, the two grades side by side as in signoff_4
(``GRADES=release`` and ``GRADES=1g1``, 8 threads each), from 04:24. It
gave the databases on which the new checks of scan_enable_2 and
structure_bits_1 ran. While the tiles were placed and repaired, the machine
also ran two bench and mutant runs of 4 threads each under ``nice``
(bench_mutants_3) from 04:30 to 06:05, which signoff_4 did not have beside
it.

Release 1.1 did not repeat
--------------------------

The 1.0 GHz tile's detailed placement mirrored 8,980 cells in the repair
stage, against 8,981 in release 1.1 and signoff_4, and the router then took
another course::

    release 1.1, signoff_4: 11,800, 1,863, 1,374, 155, 35, 12, 12, 0
    signoff_5:              11,726, 1,851, 1,466, 237, 107, 59, 30, 17, 17, 3, 3, 3, 3, 2, 5, 1, 1, 1, 0

``sha256sum -c runs/release_1_1.sha256`` at that point::

    build/tile/1_synth.v: OK
    build/tile/txmap_tile.def: FAILED
    build/top/2_synth.v: OK

The synthesized netlists repeat and the placement does not. The mirroring
step depends on how the threads are scheduled, and the extra load is the
one difference from signoff_4 that we know of. So this 1.0 GHz build is a
layout of its own, not release 1.1's. Its tile's detailed routing ran from
04:34 to about 07:24, with the router at up to 24 GB.

The 1.1 GHz grade repeated
--------------------------

The grade's tile mirrored 9,554 cells, as in signoff_4, and its sign-off
run matched every recorded figure::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txmap_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The grade's top build ended at 09:12. Its sign-off run was still going
when the results of scan_enable_2 and structure_bits_1 were taken.

What was not finished
---------------------

The run was not finished when this record was written. By 10:11 the
1.0 GHz top was built (10:01) and the ECO of release 1.1's shipped top was
being built, and the 1.0 GHz tile's sign-off run had failed::

    FAIL  slack        28 of 30 items passed, 113 s
            fail hold/func/FF: -0.000712 ns (at least 0), u_coef.coefficient[1040]$_DFF_P_/QN to g_column[11].coordinate[20]$_DFF_P_/SI; 2 of 7416 endpoints miss, by 0.001234 ns in all
    SIGNOFF FAIL txmap_tile (not signed off): 26 passed; failed: slack

That tile is not release 1.1's (above), whose sign-off run passes hold at
FF with +2.6 ps (signoff_3, signoff_4). No other verdict of this run is
claimed beyond the grade's tile above.
