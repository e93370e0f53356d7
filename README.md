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

**Status: signed off, release 1.2 (commit 6e292c0), in two speed grades.**
Release 1.2 offers revision 1 of the register map (a sticky `label_gap` flag
in STATUS[2] that records a word sent with `lbl_valid` low during live
traffic, and a revision field in INFO[23:16]) at 1.0 GHz and at 1.1 GHz, on
the same outlines, pin sides, pin positions and pin order, so that either
grade fits one floorplan (doc/integration.rst, Speed grades).

- 1.0 GHz is release 1.1 unchanged: a functional ECO on release 1.0.1's
  routed top (`make eco`: 16 cells added, 5 removed, none moved, 45 nets
  rerouted, the tiles unchanged). The synthesized netlists and final DEFs
  of tile, top and ECO rebuild byte for byte equal to release 1.1's
  (runs/release_1_1.sha256). The tile's repair stage sets the one cell
  whose mirroring the tool decided by memory layout to release 1.1's
  orientation, so that this holds in every environment tried
  (runs/repeat_1.rst, runs/signoff_6.rst).
- 1.1 GHz is the same design built anew with the core clock at 909 ps in
  `func` (`make GRADE=1g1`, in build/1g1/), with the tile's columns fixed
  at 60 sites, fanout trees for the tile's window registers, M6 straps at a
  4.32 um pitch in the tile, a routed timing ECO of 17 Vt swaps in the
  tile, a cloned row mute gate and SLVT repeater lines for `rst_n` in the
  top, resistance-aware layer assignment for the top's most critical nets,
  and tile views for the top's flow written as the hand-off views are
  (doc/plan.rst, section 1.1 GHz grade).

One `make signoff` from a clean clone with an empty build/ on 8 threads
(run signoff_4, the two grades side by side) gave SIGNOFF PASS on all five
configurations: release 1.1's tile, release 1.0.1's top and the ECO'd top
(signoff/txmap_rev1.toml, with a frozen table and goals), and the grade's
tile and top (signoff/txmap_tile_1g1.toml, signoff/txmap_1g1.toml). Each
`record` check passed against runs/signoff.csv, and every own check passed
on both grades. `make handoff` and `make GRADE=1g1 handoff` then built both
grades' views on that build, and every view check passed, among them the
grade's abstracts against release 1.1's (same outlines and signal pins) and
the top timed on the tiles' views against flat timing at SS, TT and FF.
Release 1.1's part of `make signoff` (`GRADES=release`) then passed again
in clean clones at two paths, with all six hashes of
runs/release_1_1.sha256 equal (signoff_6); there the
command's `structure` check passed on the 1.0 GHz ECO with the per-bit
waivers, and the `scan_en` check passed on it at SS and FF. The
grade's two configurations also pass the command's release bars
(runs/release_1_2.rst). The figures below are
the 1.0 GHz grade's from signoff_3, which signoff_4 repeated, unless the
table names another run; the 1.1 GHz column is signoff_4's. Release
1.0.1's figures are in runs/signoff_2.rst. What stays open is listed under
Open items.

## Targets and results

| target | specification | measured | run | 1.1 GHz grade (signoff_4) |
|---|---|---|---|---|
| throughput | 32 symbols a cycle, no stall | 32; 128 a cycle in a row of four blocks at RTL | signoff_3, bench workload; row_1 | 32 (bench at 909 ps) |
| latency, input register to output register | at most 16 cycles | 14, the same in every place of a row | signoff_3, bench workload; row_1 | 14 |
| bit-exact against the model | every sample | every bench run passes, RTL and routed netlists (label_gap among them in revision 1) | signoff_3 | every bench run passes at 909 ps, RTL and routed netlists |
| tile size | about 24,000 cells, T = 5 to 8 | 24,974 at T = 7 | signoff_3 | 24,962 at T = 7 |
| top size, own cells | about 12,000 | 14,266; 390,995 over both levels | signoff_3 | 14,266; 390,803 over both levels |
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +86.6 ps, top +72.5 ps (tile by its views; 7.0 ps below release 1.0.1) | signoff_3 | at 1.1 GHz: tile +39.0 ps, top +40.6 ps |
| hold, every corner | no miss | tile +2.6 ps, top +6.7 ps, both at FF | signoff_3 | tile +4.3 ps, top +10.3 ps, both at FF |
| flat timing over both levels, `func` and `shift`, SS and FF | no miss | `func`: setup +72.6 ps at SS, hold +4.5 ps at FF; `shift`: hold +5.1 ps at FF | signoff_3 | `func`: setup +38.3 ps at SS, hold +4.6 ps at FF; `shift`: hold +6.2 ps at FF |
| clock insertion over both levels | at most 600 ps | 537.7 ps at SS (469.2 to 537.7 ps over 63,478 flops) | signoff_3 | 534.4 ps at SS (483.1 to 534.4 ps) |
| clock arrival at FF, both levels (for hold between blocks) | no limit | late 328.4 to 402.0 ps, early 289.9 to 352.0 ps | signoff_3 | late 338.7 to 396.8 ps, early 298.9 to 348.4 ps |
| `scan_en` settling, both levels | at most half a shift period (5 ns) | latest 810.2 ps at SS over 67,247 pins, earliest 112.5 ps at FF; the tester changes it 1.0 ns before the next edge and 0.5 ns after the last | signoff_3 | latest 793.1 ps at SS, earliest 113.7 ps at FF; lead needed 898.0 ps, hold needed 306.5 ps, both at SS (scan_enable_2) |
| clock skew over both levels | at most 100 ps | 68.5 ps at SS, latest minus earliest late arrival; the sign-off command's figure for the top's own registers, which counts the lockup latches' falling edge, is 83.8 ps | signoff_3 | 51.3 ps at SS |
| tile pin-to-flop insertion (tile target) | at most 200 ps | 180.5 ps to the latest flop (135.2 to 180.5 ps, without the port driver or derate); the command's mean latency 163.4 ps | signoff_1 | not measured |
| tile outline | 56%, 1:4, at most 6,200 um2 | 6,177.5 um2, 1:3.997; 58.1% utilization routed | signoff_3 | 6,177.5 um2, 1:3.997, 55.4% at the floorplan (columns fixed) |
| top outline | at most 113,000 um2 | 111,747.7 um2 (660.1 x 169.3 um) | signoff_3 | same die as release 1.1 |
| channels between tiles | at most 12 um | 1.73 um | signoff_3 | 1.73 um |
| SLVT share | at most 28% | tile 1.8% (479 of 26,152 cells, the clock tree), top 0.3% (57 of 19,695, the designed tree) | signoff_3 | tile 1.8% (497 of 27,110), top 0.4% (81 of 19,514) |
| bit-slice registers from column centre | at most 2 um, routed | 0.945 um over 372 registers, routed | signoff_3 | 0.945 um over 372 registers |
| static IR drop, SS, workload activity | tile 0.8%, top 1.2%, 2.0% in all | tile 0.773%, top 1.013% with the tiles' 195 mW counted; 1.79% in all | signoff_3 | tile 0.50%, top 1.15%; 1.64% in all |
| coverage | 90% lines and branches | 100% lines, 98.4% branches (revision 1's bench on its RTL) | signoff_3 | passed (tile and top runs) |
| mutants | 85%, 70% in control logic | top 93% (28 of 30), 95% (19 of 20) in control logic; tile 97% (29 of 30) | signoff_3, bench_mutants_2 | tile 97% (29 of 30) (signoff_4), top 93% (28 of 30), 95% (19 of 20) in control logic (bench_mutants_3) |
| equivalence, RTL against layout | proved | both levels, the ECO'd top against the patched RTL | signoff_3 | both levels |
| DRC, LVS | clean | both levels clean (the decks on the windows that the command samples: 36 of 64 in the tile, 228 of 1,139 in the top) | signoff_3 | both levels clean on the sampled windows |
| scan shift through every chain | every chain flushes | tile 4 chains (512 bits), top 21 chains through its tiles (63,534 flops, every one on a chain), each flushed at its traced length | signoff_3 | tile 4 chains (512 bits), top 21 chains (63,534 flops counted) |

The table's figures are at SS unless it says otherwise. runs/release_1_1.rst
has signoff_3's verdict lines and every own check on both tops; runs/runs.csv lists every run and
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
  clock rules by scripts/checks/mutant111.sh (on revision 1 with the flag
  compared too), and the draw still counts it (runs/bench_mutants_2.rst,
  runs/release_1_1.rst).
- Repeatability of the 1.0 GHz build rests on two settings in the tile's
  stages: the repair and global-route stages run on one thread, and after
  `optimize_mirroring` the repair stage sets g_column[4].u_slice._2503_ to
  MY, since the tool's choice for that one cell follows the process's
  memory layout (runs/repeat_1.rst). With them, release 1.1's part of
  `make signoff` repeated all six hashes and passed in clean clones at two
  paths, each with another build beside it (signoff_6). Other machines
  were not tried; a tie of the same kind
  in another stage would show as a mismatch in runs/release_1_1.sha256.
  The 1.1 GHz grade's part of `make signoff` has not run since its repair
  and global-route stages went to one thread; those stages wrote the same
  databases on one thread as on eight, also under `make` in a clean clone
  (runs/repeat_1.rst, signoff_6).
- The tile's hand-off view holds one clock-to-output delay an output, the
  early one, so that hold into the top is within 3 ps of flat timing. Each
  view now has a late twin (txmap_tile_<corner>_late.lib) for setup; read
  as a pair (`read_liberty -min` and `-max`), setup out of a tile reads at
  most 7.6 ps better than flat timing at SS, against 16.6 ps (release 1.1)
  and 21.4 ps (1.1 GHz grade) on the view alone (runs/late_views_1.rst).
  The top flows read one view a corner. Release 1.1's top flow reads tile
  views 11.6 ps optimistic in hold at SS, which flat timing in
  `make signoff` guards, and keeps them so that it rebuilds unchanged; the
  1.1 GHz grade's top flow reads views written as the hand-off views are,
  and on its routed top `make top-view-check` fails at SS: setup out of the
  tiles' `scan_out` reads 21.4 ps optimistic against the 19 ps allowed for
  a single view, on paths with +114.9 ps of flat slack
  (runs/signoff_1g1_1.rst). Reading the pairs in the grade's top flow
  would change its layout and was not done for release 1.2.
- The sign-off command allows twelve bench runs, so in revision 1's
  configuration the new run label_gap takes the place of reset_core's second
  seed (seed 12); seed 5 stays (runs/eco_rev1.rst).
- The bump plan assumes a 16 um pad, whose nine mesh crossings feed each bump
  in the drop analysis. With one feed point a bump the top reads about 1.3%
  on VDD and 1.6% on VSS (runs/top_pdn_1.rst).
- The sign-off command runs DRC on sampled windows (36 of 64 in the tile, 228
  of 1,139 in the top). A full-die run of the deck was not made.
- A row of four blocks is simulated at RTL only, with one set of tables
  (runs/row_1.rst). It found that the single-block testbench passes a link
  output register clocked on the falling edge, since it samples the links at
  that edge; the row check fails on it.
- The reset crossings are listed as `other` in the top's configuration,
  which the sign-off command takes on their reason.

## Layout of the repository

| path | contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model, table generator, unit tests |
| tb/ | self-checking testbench and its reference model |
| tests/ | generated default tables and golden vectors (cases/), the four-state, clock-gate, mutant 111 and row-of-four benches |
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
| `make ci` | the test command: model tests, four-state run, the tile's and revision 0's benches with coverage, the revision 1 patches with four-state, the shipped revision 1's bench with coverage and mutants at 1.0 GHz and, on the 1.1 GHz grade's top, at 909 ps, a row of four blocks on both revisions' RTL, both levels through placement with early sign-off and floorplan checks, and the 1.1 GHz grade's tile through placement with its outline and early checks (24 steps; passed in a fresh clone with an empty HOME at 4431a73 in 70 min 36 s on 8 threads, on a machine that was also running `make signoff` of both grades, where the two shipped configurations' bench steps took 9.8 and 13.5 min; the landing's CI run gives the time on its own machine) |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-final`, `make top-eco` | a level through routing (the top's last stage is its timing ECO) |
| `make eco` | release 1.1: revision 1 as a functional ECO on the released top's routed database, in build/eco/ (patches in eco/ applied to a copy of rtl/ and tb/) |
| `make signoff` | release 1.1 (both levels to GDS, the ECO, the sign-off command on the tile, the released top and the ECO'd top, the own checks on both tops) and the 1.1 GHz grade (both levels, the command on each, the own checks at 909 ps); the command runs without `--record`, so its `record` check compares every configuration with runs/signoff.csv; exits non-zero unless all five end SIGNOFF PASS and every own check passes. Run as `GRADES=release` and `GRADES=1g1` side by side in one clean clone on 8 threads each, the parts took 4 h 10 min and 3 h 51 min (signoff_4) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (for the tile also a late view of each corner, for setup), netlists, SPEF, SDC of both modes and pin orders of the tile and the shipped (ECO'd) top in build/handoff/, with the views' checks and a check that the top's LEF equals the released top's |
| `make GRADE=1g1 ...` | the same targets for the 1.1 GHz grade in build/1g1/ (settings in flow/grades/): `tile-final`, `top-eco`, `handoff` (whose LEF checks compare outlines and signal pins with release 1.1's hand-off in build/handoff/) |
| `GRADES=1g1 make signoff` | one grade alone (`release` or `1g1`); without GRADES both, release 1.1 first |
| `make top-view-check` | the routed top timed on the tile views its flow read, against flat timing of both levels at SS, TT and FF |
| `python3 -B model/make_cases.py` | regenerates tests/cases/ |

Build results go to build/, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

