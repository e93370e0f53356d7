scan_enable_2: the tester window for scan_en as a verdict
=========================================================

The integration notes (Scan chains) ask the tester to change ``scan_en`` at
least 1.0 ns before the first edge of the new mode and to hold it at least
0.5 ns after the last edge of the old one. scripts/checks/scan_enable.tcl
printed both figures but judged only the latest arrival against half a
shift period (5,000 ps). A build whose ``scan_en`` tree reached one flop
some 200 ps sooner, or whose clock reached it that much later, would have
broken the hold window while the check passed.

Change
------

The check now gives a verdict on both figures, for each clock that clocks a
scan-enable pin (``clk`` and ``hclk``, both required):

- lead: the latest ``scan_en`` arrival at the clock's pins, the largest setup
  time among them and the clock's setup uncertainty, with no credit for the
  clock's insertion, against LEAD_LIMIT (1,000 ps);
- hold: the largest, over the clock's pins, of the late clock arrival plus
  the pin's hold time less the earliest ``scan_en`` arrival there, plus the
  hold uncertainty, against HOLD_LIMIT (500 ps).

The uncertainties are read back from the constraints by clock, and an
uncertainty line that the check cannot parse fails it. MODE selects the
constraints: ``func`` reads constraints/txmap.sdc with ``scan_en`` left
free, and ``shift`` reads constraints/txmap_shift.sdc and lifts its case
analysis on ``scan_en``, so the change is timed with the shift mode's clocks,
derates and uncertainty as well. ``make signoff`` runs it in both modes at SS
and FF on each grade's flat design (scripts/signoff.sh).

Runs
----

The 1.1 GHz grade's routed tile and top of signoff_5, which repeated
signoff_4's grade (runs/signoff_5.rst), one sta session a mode and corner,
two at a time beside signoff_5's own runs (12 to 14 minutes and 7.5 GB
each). The first shift session at SS was ended by the kernel for memory
(signal 9, with our sessions marked to go first) and was run again alone:

===== ====== ===== ========= ========== =======
mode  corner clock lead      hold       verdict
===== ====== ===== ========= ========== =======
func  SS     clk   898.0 ps  306.5 ps   PASS
\            hclk  373.5 ps  -111.7 ps
func  FF     clk   622.9 ps  248.0 ps   PASS
\            hclk  216.0 ps  -55.6 ps
shift SS     clk   898.0 ps  306.5 ps   PASS
\            hclk  373.5 ps  -111.7 ps
shift FF     clk   622.9 ps  248.0 ps   PASS
\            hclk  216.0 ps  -55.6 ps
===== ====== ===== ========= ========== =======

Limits: lead 1,000 ps, hold 500 ps. 67,191 pins on ``clk`` and 56 on
``hclk``, none tied. The two modes give the same figures, since both sets of
constraints carry 30 ps of setup and 8 ps of hold uncertainty and the same
derates, and the tree is the same. One verdict line::

    SCAN_ENABLE PASS: mode func, corner SS, 67247 scan-enable pins (top flops 6062, top gates 1, tile flops 57472, tile gates 3712, 0 tied): clk lead 898.0 ps (limit 1000), hold 306.5 ps (limit 500); hclk lead 373.5 ps (limit 1000), hold -111.7 ps (limit 500); ...

The lead binds at SS on a coefficient register of tile 4 (793.1 ps latest
arrival, 74.8 ps setup time, 30 ps uncertainty), 102 ps inside the 1.0 ns.
The hold binds on the top's window registers, whose clock comes late while
``scan_en`` reaches them early. The ``hclk`` flops (chain 20) are reached
before their clock arrives, so their hold figure is negative.

Seen failing
------------

The same FF session with LEAD_LIMIT=600 and HOLD_LIMIT=200::

    SCAN_ENABLE FAIL: clk lead 622.9 ps over 600 ps; clk hold 248.0 ps over 200 ps: mode func, corner FF, 67247 scan-enable pins (...): clk lead 622.9 ps (limit 600), hold 248.0 ps (limit 200); hclk lead 216.0 ps (limit 600), hold -55.6 ...

Not run
-------

The 1.0 GHz grade's databases of signoff_5 were not finished in time
(runs/signoff_5.rst), and release 1.1's own databases were not rebuilt, so
the new verdict has not run on the 1.0 GHz grade. Its figures from
signoff_3, by the same sums at SS, are a lead of 908 ps (810.2 ps latest
arrival, 68 ps setup time, 30 ps uncertainty) and a hold of about 315 ps
(307.0 ps and 8 ps), both inside the window; that is arithmetic on an older
report, not a run of this check. TT was not run.
