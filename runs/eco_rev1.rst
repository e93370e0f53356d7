eco_rev1: the label gap flag as a functional ECO on the released top
====================================================================

Revision 1 of the register map (specification, Label gap flag) was applied
to the released top's routed database with ``make eco`` (flow/eco.mk,
flow/eco/), on 4 threads, from an empty build/eco, on copies of the signoff_1
databases of both levels. The tiles did not change. The sign-off command then
ran on the ECO's own configuration, signoff/txmap_rev1.toml, with ``--record``
(4 threads)::

    PASS  frozen       10 of 10 items passed, 74 s
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  crossings    10 of 10 items passed, 317 s
    PASS  slack        30 of 30 items passed, 360 s
    PASS  bench        16 of 16 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 2350 s
    PASS  drc          3 of 3 items passed, 3404 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS txmap_rev1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable outside the project's workspace and ``record``
because the run wrote its figures to runs/signoff.csv. The run before it
differed only in failing ``record``, before the rows existed.

The change
----------

eco/rtl.patch adds the flag register in ``u_load``, its synchronizer
``u_regs.u_sync_label_gap``, STATUS[2] and INFO[23:16] = 1. eco/tb.patch
models both in the bench and adds the run label_gap. ``make eco-src`` applies
both to a copy in build/eco/src; rtl/ and tb/ are never edited. The command
allows at most twelve bench runs, so in designs/txmap_rev1.json the new run
takes the place of the second seed of reset_core (seed 12); reset_core seed 5
stays. Seed 12 passed with the patched bench in a local run but is not in the
ECO's sign-off run.

The bench run label_gap was seen to fail on the unpatched RTL (``INFO
revision 0, expected 1`` among 26 errors) and on hand-made faulty copies: a
set that loses to the clear at the re-arm's edge, a flag cleared by any mute,
by ``hresetn``, set one edge early or with the mute after the edge. Of 15
single faults planted by hand in the new logic, 14 failed the run; the one
that passed reads STATUS[2] without its synchronizer, which shows the flag
two ``hclk`` cycles earlier than the specification's bound and is a matter
for the crossings check. The command's own draw placed no mutant in the new
logic; its survivors are those of release 1.0 (6, 30 and 111, now at line 118
of the patched txmap_load.sv).

Netlist comparison
------------------

No tool computes a functional patch, so flow/eco/netlist_diff.py compares the
released synthesized netlist with the patched one by simulation: every
source (input port bit, flop output by instance name, tile output pin) gets
the same 8,192 biased random patterns in both, and every flop input, output
port and tile input pin is compared. It is a comparison, not a proof; the
command's equivalence check on the final netlist is the proof. It was first
checked on the start database's own netlist against the released one (16,617
points, all equal)::

    added registers:
      u_load.label_gap$_SDFF_PN0_
      u_regs.u_sync_label_gap.first_stage$_DFF_P_
      u_regs.u_sync_label_gap.q$_DFF_P_
    changed registers and outputs:
      port:hrdata[16]
      port:hrdata[2]
    cells added: 16 (3 flops, 12 gates, 1 port buffers)
    cells removed: 5

In release 1.0 ``hrdata[16]`` was a NOR2 fed from the tie-low net, without a
port buffer (design review E2). In revision 1 it carries the same function as
``hrdata[12]`` (both are set only by an INFO read), so the patch gives it a
port buffer fed from the net ahead of ``hrdata[12]``'s buffer.

Layout
------

- Scan: the three flops are SDFHx1 scan flops. ``label_gap`` joins chain 17
  (1,381 to 1,382 flops) and the synchronizer pair chain 20, the ``hclk``
  chain (54 to 56), first stage then second; no chain ends on a first stage.
  The scan check now counts every flop of both levels against the chains and
  fails on one that is on no chain and not listed; it failed on the ECO's
  netlist before stitching (``3 of 63534 flops on no chain and not listed``).
- Connections: each new connection to an existing signal is taken from the
  copy of that signal with a pin nearest the new load, and each clock from
  the nearest existing leaf buffer (``clknet_leaf_14_clk_south_7_net_regs``,
  two ``hclk`` leaves). A first trial took the nearest driver instead and cost
  24.7 ps on a critical ``rst_n`` path.
- Placement: every start cell locked; the three flops are sited first clear
  of held M2 wires (3.8 to 9 um from their estimates), the gates within 0.5 um.
  No start cell moved.
- Routing: only the 39 changed nets are routed, in a scratch session read
  from the DEF with every other net made special wiring; the routed nets are
  spliced back into the database and every one of the 22,876 nets is compared
  with the router's or the start's DEF. A DRC pass after each splice released
  two held wires that broke spacing rules at the new cells, so 41 nets were
  routed in all.
- Repair: hold and slew repair on the changed nets, unchanged cells locked,
  found nothing to do (no buffer).

============================== ==================== ====================
figure                         release 1.0          ECO
============================== ==================== ====================
cells added / removed / moved  \-                   16 / 5 / 0
nets rerouted (command)        \-                   45
setup, ``func`` SS             +79.5 ps             +72.5 ps
hold, FF                       +7.0 ps              +6.7 ps
flat ``func`` SS setup         +79.6 ps             +72.6 ps
flat ``func`` FF hold          +4.5 ps              +4.5 ps
flat ``shift`` FF hold         +5.1 ps              +5.1 ps
insertion / skew, both levels  537.6 / 68.4 ps      537.7 / 68.5 ps
static drop, top               1.013%               1.013%
power                          214.90 mW            214.91 mW
scan shift                     14,589 bits          14,586 bits, 63,534 flops counted
synchronizer collection        8 pins               9 pins
============================== ==================== ====================

The setup loss (7.0 ps) is the new path from ``rst_n`` through the request
execution to ``label_gap``'s input. The [frozen] table keeps ports, pins, pin
order, outline, placement and the clock tree, with the five dead cells and the
three new sinks listed with their reason, and M8, V8 and M9 unchanged. Its
goals: at most 16 cells added, 5 removed, 0 moved or resized, 48 nets
rerouted, and setup and hold within 10 and 2 ps of release 1.0's at worst.
In this run setup lost 7.0 ps in ``func`` at SS, 9.0 ps in ``shift`` at SS,
6.5 ps in ``shift`` at TT and under 1 ps elsewhere; hold lost 0.4 ps at FF
and nothing at SS and TT (the command's figures of each mode and corner
against signoff_1's). The goals now bound every mode and corner as well
(release_1_1).

What failed on the way
----------------------

- Routing in the database's own session crashed at write-back, and the router
  empties the wires of nets it holds, so routing moved to a scratch session.
- The router checked neither the new flops' M2 shapes nor end-of-line rules
  against held wires; the command's routing and LVS checks found 18 shorts.
  The flops are now sited clear of held M2 wires and every round is checked.
- Extracting in the session that writes the database dropped the router's
  patches, and the frozen check counted 14,533 rerouted nets. Extraction now
  runs in its own session.

Own checks on the ECO'd top
---------------------------

Besides the flat timing, insertion at SS and scan shift in the table above,
the remaining own checks were run by hand on the ECO's outputs with the
committed scripts::

    FOURSTATE PASS: 0 unknown in 304 control output samples, from the second edge of each minimum-length reset to 200 cycles after, smp_data zero while muted
    CHANNELS PASS: widest channel 1.728 um (g_tile\[0\].u_tile to g_tile\[1\].u_tile) of 15, limit 12.0 um; 16 tiles in one row, R0
    VT_SHARE PASS: SLVT 57 of 19695 placed standard cells (0.3%), limit 28%; fill, tap, decap and hardened blocks not counted
    CLOCK_INSERTION PASS: insertion (latest arrival) 402.0 ps (limit 600); skew (latest minus earliest arrival) 73.6 ps (limit 100), earliest 328.4, mean 361.0; 63478 flops of both levels at FF, ...; early arrivals 289.9 to 352.0 ps, ...
    SCAN_ENABLE PASS: corner SS, 67247 scan-enable pins (top flops 6062, top gates 1, tile flops 57472, tile gates 3712, 0 tied): latest arrival 810.2 ps at g_tile[4].u_tile/u_coef.coefficient[78]$_DFF_P_/SE (limit 5000 ps); ...
    SCAN_ENABLE PASS: corner FF, 67247 scan-enable pins (...): earliest arrival 112.5 ps at u_window.own[1286]$_DFF_P_/SE; ...

The four-state run used the patched RTL in build/eco/src. The clock-gate
check and the proof of mutant 111 were not run on the patched RTL in this
run; they are in ``make signoff`` since, with the results in
runs/release_1_1.rst.

Not done in this run
--------------------

- ``make signoff`` did not yet build or sign off the ECO; the figures above
  come from ``make eco`` and ``make eco-signoff`` on the signoff_1 databases.
- No hand-off views of the ECO'd top, and no check that its LEF is unchanged.
- No clean-checkout run, no release 1.1 record.

All three were done afterwards in release 1.1's run (runs/release_1_1.rst).
