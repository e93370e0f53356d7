# Dipper-TXMAP

Dipper-TXMAP is the 4D symbol mapper and pulse-shaping interpolator of a
coherent optical transmitter. Each 1.0 GHz cycle it maps 32 13-bit labels to
points of a Voronoi constellation (half-integer coding lattice, shaping
lattice 8·D4) and interpolates them with a polyphase root-raised-cosine filter
with pre-emphasis, at 3/2 samples per symbol, into 48 8-bit samples in each of
the four dimensions. It is built on ASAP7 from sixteen hardened tiles
(`txmap_tile`, seven taps per phase) in one row and a control top (`txmap`)
with the AHB-Lite slave, the table-load path, mute and the window exchange.

![Routed top: the sixteen tiles, the south strip and the north row, with the clock trunk, bars, quarter nets, legs and tile pin drivers drawn apart (signoff_1)](runs/readme.png)

**Status: signed off, release 1.0.1 (commit 50a274a).** One `make signoff`
from a clean clone with an empty build/ (run signoff_2, commit 473cc73, whose
successor 50a274a changes only the hand-off views, their checks and the
clock insertion script's figures for them) gave SIGNOFF PASS for the tile and
for the top, and every own check passed; `make signoff` now fails unless both
levels are signed off. `make handoff` at 50a274a on that build passed every
view's check, the top's clock insertion attributes included
(runs/release_1_0_1.rst). The layout is release 1.0's: every recorded figure
and own check line of signoff_1 came out the same. The figures below come
from signoff_2 unless the table names another run. What stays open is listed
under Open items.

Release 1.1, revision 1 of the register map (a sticky `label_gap` flag in
STATUS[2] and a revision field in INFO), is built as a functional ECO on the
released top with `make eco`: 16 cells added, 5 removed, none moved, 45 nets
rerouted, and SIGNOFF PASS on its own configuration, signoff/txmap_rev1.toml,
with a frozen table (runs/eco_rev1.rst). It is not yet part of `make signoff`
and has no clean-checkout run, views or release record; the top shipped is
release 1.0.1's.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 32 symbols a cycle, no stall | 32 | signoff_2, bench workload |
| latency, input register to output register | at most 16 cycles | 14 | signoff_2, bench workload |
| bit-exact against the model | every sample | every bench run passes, RTL and routed netlists | signoff_2 |
| tile size | about 24,000 cells, T = 5 to 8 | 24,974 at T = 7 | signoff_2 |
| top size, own cells | about 12,000 | 14,255; 390,984 over both levels | signoff_2 |
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +86.6 ps, top +79.5 ps (tile by its views) | signoff_2 |
| hold, every corner | no miss | tile +2.6 ps, top +7.0 ps, both at FF | signoff_2 |
| flat timing over both levels, `func` and `shift`, SS and FF | no miss | `func`: setup +79.6 ps at SS, hold +4.5 ps at FF; `shift`: hold +5.1 ps at FF | signoff_2 |
| clock insertion over both levels | at most 600 ps | 537.6 ps at SS (469.2 to 537.6 ps over 63,477 flops) | signoff_2 |
| clock arrival at FF, both levels (for hold between blocks) | no limit | late 328.5 to 401.9 ps, early 289.9 to 352.0 ps | signoff_2 |
| `scan_en` settling, both levels | at most half a shift period (5 ns) | latest 810.3 ps at SS over 67,244 pins, earliest 112.5 ps at FF; the tester changes it 1.0 ns before the next edge and 0.5 ns after the last | signoff_2 |
| clock skew over both levels | at most 100 ps | 68.4 ps at SS, latest minus earliest late arrival; the sign-off command's figure for the top's own registers, which counts the lockup latches' falling edge, is 83.8 ps | signoff_2 |
| tile pin-to-flop insertion (tile target) | at most 200 ps | 180.5 ps to the latest flop (135.2 to 180.5 ps, without the port driver or derate); the command's mean latency 163.4 ps | signoff_1 |
| tile outline | 56%, 1:4, at most 6,200 um2 | 6,177.5 um2, 1:3.997; 58.1% utilization routed | signoff_2 |
| top outline | at most 113,000 um2 | 111,747.7 um2 (660.1 x 169.3 um) | signoff_2 |
| channels between tiles | at most 12 um | 1.73 um | signoff_2 |
| SLVT share | at most 28% | tile 1.8% (479 of 26,152 cells, the clock tree), top 0.3% (57 of 19,684, the designed tree) | signoff_2 |
| bit-slice registers from column centre | at most 2 um, routed | 0.945 um over 372 registers, routed | signoff_2 |
| static IR drop, SS, workload activity | tile 0.8%, top 1.2%, 2.0% in all | tile 0.773%, top 1.014% with the tiles' 195 mW counted; 1.79% in all | signoff_2 |
| coverage | 90% lines and branches | 100% lines, 98.4% branches | signoff_2 |
| mutants | 85%, 70% in control logic | top 93% (28 of 30), 95% (19 of 20) in control logic; tile 97% (29 of 30) | signoff_2, bench_mutants_2 |
| equivalence, RTL against layout | proved | both levels | signoff_2 |
| DRC, LVS | clean | both levels clean (the decks on the windows that the command samples: 36 of 64 in the tile, 228 of 1,139 in the top) | signoff_2 |
| scan shift through every chain | every chain flushes | tile 4 chains (512 bits), top 21 chains through its tiles (14,589 bits), each flushed at its traced length | signoff_2 |

The table's figures are at SS unless it says otherwise. runs/signoff_2.rst has
the run's verdict lines and every own check; runs/runs.csv lists every run and
runs/signoff.csv the figures the command recorded.

## Open items

- Inside a tile the flops are clocked from 135.2 to 180.5 ps after the pin
  (routed, signoff_1). The tree builder's register H-tree on the tile's 1:4
  outline leaves last-level buffers far from their leaves, and four designed
  trees judged at the tree stage did no better (runs/tile_cts_3.rst). The
  limits over both levels are met with margin, since the top's trunk, bars
  and legs are now SLVT and its balance target follows the tree
  (runs/top_cts_3.rst).
- Mutants 6 and 30 (a table entry's gated clock inverted) survive the
  command's draw. An own check binds a clock-gate assertion to every gate and
  fails on both, but the command forbids a bench that reaches into the
  design, so the check runs beside the bench (scripts/checks/clkgate.sh).
  Survivor 111 is proved equivalent under the specification's reset and
  clock rules by scripts/checks/mutant111.sh, and the draw still counts it
  (runs/bench_mutants_2.rst).
- Setup from a tile's output, timed through the tile's hand-off view, reads
  up to 16.6 ps better than flat timing at SS: one Liberty arc holds one
  delay, and the view keeps the early one so that hold is within 3 ps
  (runs/handoff_3.rst). The tile views that the top's own flow reads are
  still 11.6 ps optimistic in hold at SS, which flat timing in `make signoff`
  guards.
- Flat timing takes the load of a net driven from inside a tile from the
  tile's SPEF alone and drops part of it, about 4 ps fast at SS on such an
  output (runs/handoff_3.rst).
- Release 1.1: `make signoff` does not yet build and sign off the ECO, whose
  own checks were run by hand (runs/eco_rev1.rst; the clock-gate check and
  the proof of mutant 111 not on the patched RTL), and it has no views, no
  clean-checkout run and no release record. The bench's twelve-run limit made
  the new run take the second seed of reset_core (runs/eco_rev1.rst).
- The bump plan assumes a 16 um pad, whose nine mesh crossings feed each bump
  in the drop analysis. With one feed point a bump the top reads about 1.3%
  on VDD and 1.6% on VSS (runs/top_pdn_1.rst).
- The sign-off command runs DRC on sampled windows (36 of 64 in the tile, 228
  of 1,139 in the top). A full-die run of the deck was not made.
- Not run: a row of four blocks.
- The reset crossings are listed as `other` in the top's configuration,
  which the sign-off command takes on their reason.

## Layout of the repository

| path | contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model, table generator, unit tests |
| tb/ | self-checking testbench and its reference model |
| tests/cases/ | generated default tables and golden vectors; tests/fourstate/ |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| scripts/ | CI driver, floorplan check, own sign-off checks (scripts/checks/) |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table, run records and layout pictures |

## RTL freeze

The RTL is frozen at commit 9bf2956 (with taps per phase set in 8c4cbdf).
Coverage over the bench's twelve runs is 100% of lines and 98.4% of branches
(the one branch left is the implicit else of the core's configuration update at
rtl/txmap_load.sv line 152). From here on CI runs coverage too, and an RTL
change needs a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command (sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (used where
it lies).
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, four-state run, bench with coverage and mutants, the revision 1 patches with four-state and the patched bench, both levels through placement with early sign-off and floorplan checks (17 steps, about 20 minutes on 4 threads in a fresh clone) |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-final`, `make top-eco` | a level through routing (the top's last stage is its timing ECO) |
| `make eco` | release 1.1: revision 1 as a functional ECO on the released top's routed database, in build/eco/ (patches in eco/ applied to a copy of rtl/ and tb/) |
| `make signoff` | both levels to GDS, the ECO of release 1.1, the sign-off command on the tile, the released top and the ECO'd top, and the own checks in scripts/checks/ on both tops; exits non-zero unless all three end SIGNOFF PASS and every own check passes |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes and pin orders of the tile and the shipped (ECO'd) top in build/handoff/, with the views' checks and a check that the top's LEF equals the released top's |
| `python3 -B model/make_cases.py` | regenerates tests/cases/ |

Build results go to build/, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

