scan_enable_1: settling time of the scan enable
===============================================

In ``shift`` the constraints hold ``scan_en`` at 1 and in ``func`` at 0, so
no run timed its change to the farthest scan flop and clock gate, and the
tester had no figure for the wait between the last shift edge and the
capture edge. scripts/checks/scan_enable.tcl measures it on the flat design
of both levels (routed netlists and SPEFs), one sta session a corner, and
``make signoff`` runs it at SS and FF.

The script reads the functional constraints with ``scan_en`` left free (the
flow's own switch), whose derates, port driver and load equal the shift
constraints'. A virtual clock launches ``scan_en`` at 0 ps at the input of its
driving cell, so no input delay is counted and the driver's 13.7 ps is. It
takes the latest arrival at SS and the earliest at FF at every ``SE`` pin of
every scan flop and clock gate, fails on a pin that ``scan_en`` does not reach
unless the pin is tied (listed and counted), and fails when the latest
arrival exceeds half a shift period (5,000 ps).

Run on the signoff_1 databases, about 4 minutes 45 seconds and 6.0 GB a
corner::

    top   scan flops (SDFH*/SE)      6059 pins, 0 tied; latest 536.7 ps at u_outreg.smp_data[1364]$_SDFF_PP0_/SE, earliest 215.5 ps at u_window.own[1774]$_DFF_P_/SE
    top   clock gates (ICG*/SE)         1 pins, 0 tied; latest 258.6 ps at u_load.u_cfg_clkgate.u_icg/SE, earliest 217.9 ps at u_load.u_cfg_clkgate.u_icg/SE
    tiles scan flops (SDFH*/SE)     57472 pins, 0 tied; latest 810.3 ps at g_tile[4].u_tile/u_coef.coefficient[78]$_DFF_P_/SE, earliest 304.6 ps at g_tile[7].u_tile/g_label[0].u_lattice.symbol[12]$_DFF_P_/SE
    tiles clock gates (ICG*/SE)      3712 pins, 0 tied; latest 779.9 ps at g_tile[4].u_tile/u_coef.g_phase[0].g_tap[0].g_level[3].u_clkgate.u_icg/SE, earliest 350.0 ps at g_tile[7].u_tile/u_perm.g_row[36].u_clkgate.u_icg/SE
    relative to the rising clk edge at its port, setup and hold times counted: scan_en must change 441.3 ps before it (g_tile[4].u_tile/u_coef.coefficient[78]$_DFF_P_/SE) and 307.0 ps after it (u_window.own[1260]$_DFF_P_/SE); 67190 pins
    SCAN_ENABLE PASS: corner SS, 67244 scan-enable pins (...): latest arrival 810.3 ps at g_tile[4].u_tile/u_coef.coefficient[78]$_DFF_P_/SE (limit 5000 ps); earliest arrival 215.5 ps at u_window.own[1774]$_DFF_P_/SE; ...
    SCAN_ENABLE PASS: corner FF, 67244 scan-enable pins (...): earliest arrival 112.5 ps at u_window.own[1774]$_DFF_P_/SE; latest arrival 559.1 ps at g_tile[4].u_tile/u_coef.coefficient[78]$_DFF_P_/SE (limit 5000 ps); ...

The latest pin is reached through the top's south scan-enable tree (448.5 ps
at its last buffer), the tile's branch buffer of ``u_coef`` and a leaf buffer
with a fanout of 24; the slew there is 177.6 ps at SS. It was not compared
with the library's transition limit here.

Seen failing
------------

- LIMIT=100: ``SCAN_ENABLE FAIL: corner SS, ... latest arrival 810.3 ps ... (limit 100 ps)``.
- The shift constraints: ``SCAN_ENABLE FAIL: scan_en is held at 1 by constraints/txmap_shift.sdc, so it has no transition to time``.
- A tile netlist with one clock gate's ``SE`` on an undriven wire: ``SCAN_ENABLE FAIL: 16 of 67244 scan-enable pins have no arrival from scan_en and are not tied, first g_tile[0].u_tile/u_coef.g_phase[0].g_tap[0].g_level[0].u_clkgate.u_icg/SE``.

With one scan flop's ``SE`` tied to 0 in the tile netlist the check passed and
listed the 16 tied pins. A tie cell driving ``SE`` was not tried, nor was TT.

Tester wait
-----------

The integration notes ask for ``scan_en`` to change at least 1.0 ns before
the next ``clk`` edge (810.3 ps plus the largest setup time, 68.0 ps, and the
30 ps uncertainty, with about 90 ps spare, no credit taken for the clock's
insertion), and to stay for at least 0.5 ns after the last edge of the old
mode (307.0 ps at SS with the hold time and the 8 ps hold uncertainty,
rounded up). The hold side matters because the top's window registers are
clocked about 500 ps after the port edge while ``scan_en`` reaches them in
215 ps.
