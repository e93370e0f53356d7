insertion_ff_1: clock insertion at FF, with early arrivals
==========================================================

The integration notes gave insertion at SS only, from late arrivals. Hold
between abutting blocks depends on how early the clock reaches the flops at
the fast corner, so scripts/checks/clock_insertion.tcl now also takes each
flop's early rise arrival (early derate) and prints its range, and
``make signoff`` runs it at SS and at FF. The limits (600 ps insertion,
100 ps skew) stay on the late arrivals at each corner.

Run on the signoff_1 databases (commit 14bcf19), one sta session a corner,
4 minutes 20 seconds and 5.5 GB each::

    CLOCK_INSERTION PASS: insertion (latest arrival) 537.6 ps (limit 600); skew (latest minus earliest arrival) 68.4 ps (limit 100), earliest 469.2, mean 499.1; 63477 flops of both levels at SS, late arrivals, late derate 1.05 on cells and nets; early arrivals 412.1 to 468.7 ps, mean 434.7, early derate 0.95 on cells and nets
    CLOCK_INSERTION PASS: insertion (latest arrival) 401.9 ps (limit 600); skew (latest minus earliest arrival) 73.5 ps (limit 100), earliest 328.5, mean 361.0; 63477 flops of both levels at FF, late arrivals, late derate 1.05 on cells and nets; early arrivals 289.9 to 352.0 ps, mean 316.6, early derate 0.95 on cells and nets

============ ============================ ============================
corner       late arrivals (ps)           early arrivals (ps)
============ ============================ ============================
SS           469.2 to 537.6, mean 499.1   412.1 to 468.7, mean 434.7
FF           328.5 to 401.9, mean 361.0   289.9 to 352.0, mean 316.6
============ ============================ ============================

The SS late figures are those of signoff_1, unchanged. The earliest early
arrival at FF, 289.9 ps, is a west-edge register of the top
(``u_window.west[97]``), which is the figure a neighbour's hold budget
needs.
The late spread at FF (73.5 ps) is wider than at SS (68.4 ps); its cause
was not traced.
