bench_mutants_3: survivor 95 and the shipped configurations in CI
=================================================================

Control mutant 95 of the 1.1 GHz grade's draw survived the patched bench at
909 ps (signoff_4), while the same bench at 1.0 GHz caught it in the run
reset_bus, seed 6. CI ran mutants only on revision 0, which is no longer
shipped, and did not run the grade's top configuration at all.

Cause
-----

The draw names it as::

    note: survivor 95 (control): build/1g1/src/rtl/txmap_load.sv:81: u_load.raise stuck at 1 as the condition of 'if (raise) begin', in the logic of u_load.held_data

With the mutant, ``held_data`` copies ``hwdata[9:0]`` at every ``hclk``
edge instead of holding the write's data. That matters only when ``hresetn``
drops a pending TDATA write that the core then still carries out, which the
interface allows (Where requests meet). The request data are held stable
while the request is high (specification, Crossings), so the entry must end
with its old value or the written one. The bench drives random ``hwdata``
during the bus reset, so the mutant writes a third value.

The window is narrow. ``hresetn`` must fall in the second ``hclk`` cycle of
the write's data phase, and the core must execute the request after the next
``hclk`` edge but before the synchronized bus reset stops it. Measured from
the last rising ``clk`` edge before the falling ``hclk`` edge at which the
bench drives ``hresetn``, the mutant shows for about 336 to 573 ps at 909 ps
and 245 to 755 ps at 1.0 GHz. reset_bus tried each ``hclk`` offset once, at
whatever ``clk`` phase the seed gave, so the catch at 1.0 GHz was luck.

Fix
---

reset_bus (eco/tb.patch, so tb/ stays as released) now ends with a sweep. A
muted TDATA write is dropped by ``hresetn`` in each of the first eight
``hclk`` cycles of its data phase (a muted write takes five to eight), and
each of these in every eighth of the ``clk`` period, 64 points. The phase is
picked from the recorded edge times, not left to the seed. During the reset
``hwdata`` carries the complement of the written value, so old, written and
any third value differ. The table model, which already allowed either the
old or the written entry for a dropped write, checks the entry through the
link outputs, and the entry is restored after each point. The bench keeps
its 12 runs.

Runs
----

All on 4 threads under ``nice``, beside the layout builds of signoff_5.
The mutant was also applied by hand (``held_data`` loaded at every edge)
and built with the command's own Verilator and make lines.

================================ ========== ======================== ========================
bench                            design     909 ps                   1.0 GHz
================================ ========== ======================== ========================
before, reset_bus seed 6         mutant 95  BENCH PASS               BENCH FAIL (291 errors)
after, reset_bus seed 6          mutant 95  BENCH FAIL (720 errors)  BENCH FAIL (1605 errors)
after, reset_bus seed 6          unmutated  BENCH PASS               BENCH PASS
after, reset_bus seeds 1 to 25   mutant 95  25 of 25 fail            25 of 25 fail
after, reset_bus seeds 1 to 25   unmutated  25 of 25 pass            25 of 25 pass
================================ ========== ======================== ========================

Seeds 1 to 25 start ``hclk`` at each of its 25 phases. A diagnostic copy of
the bench, not committed, printed the points that catch the mutant: the
second cycle of the data phase, eighths 3 and 4 at 909 ps and 2 to 5 at
1.0 GHz, as worked out above.

The sign-off command on the patched sources (coverage: lines 100%, branches
98.438% in both)::

    signoff run signoff/txmap_1g1.toml --only design,bench,coverage
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 137 s
    signoff run signoff/txmap_rev1.toml --only design,bench,coverage
    PASS  bench        16 of 16 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 131 s
    signoff run signoff/txmap_1g1.toml --only mutants
    PASS  mutants      2 of 2 items passed, 644 s
    mutants.csv: 95,control,caught,"test=reset_bus,seed=6",...

============================ ======================== ========================
txmap_1g1 draw               before (signoff_4)       after
============================ ======================== ========================
all modules                  28 of 30 (93%)           28 of 30 (93%)
control logic                18 of 20 (90%)           19 of 20 (95%)
survivors                    6, 30, 95, 111           6, 30, 111
============================ ======================== ========================

Revision 1's draw at 1.0 GHz ran in a fresh clone, as CI runs it, with
``signoff run signoff/txmap_rev1.toml --only lock,design,bench,coverage,mutants``
on 4 threads under ``nice`` beside the layout builds (54 minutes, most of
it waiting)::

    PASS  mutants      2 of 2 items passed, 3160 s
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    mutants.csv: 95,control,caught,"test=reset_bus,seed=6",...

The bench's simulation time at 909 ps was 16.5 s for all runs together
(limit 40 s). Survivors 6 and 30 and survivor 111 stand as in
bench_mutants_2.

CI
--

scripts/ci.sh now runs lock, design, bench, coverage and mutants on
signoff/txmap_rev1.toml (revision 1 at 1.0 GHz) and signoff/txmap_1g1.toml
(the grade's top at 909 ps, after ``make GRADE=1g1 eco-src``). Revision 0
(signoff/txmap.toml) keeps its bench and coverage there, and its draw runs
in ``make signoff``.
