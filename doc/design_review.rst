Design review
=============

Each row below is a fault found in the plan before design work, with the
fix that the specification now carries and the test or run that covers it. A
row is closed only when its test or run has passed. Status is as of the
clean-checkout sign-off run signoff_1 (commit 14bcf19), which rebuilt both
levels and ran the bench, coverage, mutants, the sign-off command and the own
checks. On that layout insertion over both levels is 537.6 ps and skew
68.4 ps at SS, which closes R7 (the tile's latest flop is 180.5 ps after its
pin, within its 200 ps target). R6 and R8 were closed on top_route_2 and hold
on signoff_1.

================ ======== ==================================================== ==================================================== ============================================== ==========
row              severity failing case                                         fix                                                  covered by                                     status
================ ======== ==================================================== ==================================================== ============================================== ==========
R1 wrap links    high     The wrap route from block 3's east edge to block     Two ``clk`` registers on the wrap route in each      Bench runs wrap_west (block 0) and wrap_east   closed
                          0's west edge is about 3.3 mm, 1.2 to 1.5 ns of      direction. Own symbols delayed to stage 8, window    (block 3) with the route emulated as two
                          repeated wire, against 100 ps left by the 550 ps     registers at stage 9; taps: direct link D3, west     registers, bit-exact; the cycle walk in the
                          port budgets. Registers added by the integrator      wrap D2, east wrap D0. Latency 14 in every block.    specification, Window and links.
                          would make the end tiles read the wrong group.
R2 reset         high     ``rst_n`` alone left a table write waiting for an    Each domain sees the other's reset through a         Bench runs reset_core, reset_bus and           closed
reach                     acknowledge that never came; ``hresetn`` alone       synchronizer. Writes get ERROR at once while the     reset_both, each in mid-traffic and swept
                          left the core unmuted while the bus side read        core is in reset. A bus reset sets the core's        over the cycles of a transfer.
                          muted.                                               mute. Software reads the core's mute.
R3 first access  high     A two-flop synchronized ``hresetn`` dropped a        Each reset is released in step with its own clock    Bench: an AHB write and read in the first      closed
after reset               NONSEQ in the first cycle after release and          and used directly in its own domain.                 cycle after ``hresetn``; a label word in the
                          answered it OKAY.                                                                                         first cycle after ``rst_n``.
R4 reset behind  high     A synchronous reset never reached the control        A gated group with a reset value is enabled by its   Four-state Icarus run (no control output       closed
clock gates               register behind its clock gate, so mute could        strobe or by its domain's reset.                     unknown after reset); gate-level runs from
                          power up clear.                                                                                           random and all-ones starts.
R5 neighbour's   high     A muted neighbour's permutation reload reached an    The links are not muted; every block of the row is   Bench run neighbour: the emulated neighbour's  closed
table load                unmuted block over the links for about 1,000         muted before any block's table load and unmuted      table changes while muted; the first unmuted
                          cycles.                                              after the last. Stated in the integration notes.     word is bit-exact.
R6 clock         high     Equal clock leaves put top registers about 140 ps    Balance at the flops: each tile pin is fed early     Own insertion and skew script on the routed    closed
balance                   ahead of tile flops: skew over 100 ps and about      by the tile's pin-to-flop insertion from its         top with tiles; flat timing, hold at FF, on
                          2,800 hold misses at FF.                             Liberty view, the top's clusters delayed to match.   top-to-tile paths.
R7 insertion     medium   A north-row leaf put tile flops at about 615 ps,     Tile pins on the shortest leaves, tile pin-to-flop   Tile run: pin-to-flop insertion at SS. Top     closed
budget                    over 600.                                            insertion at most 200 ps as a tile target.           run: the insertion script.
R8 clock trunk   medium   The trunk was planned east-west on M7, a vertical    Trunk and bars on M6 in the south strip, M7 only     Top clock tree and global route with no        closed
layer                     layer that also carries power straps.                for vertical legs in the channels.                   clock overflow; routing and DRC at sign-off.
S1 label         high     The plan did not say which label bits the table      The specification fixes the permuted bits            Model unit tests on the worked labels and      closed
mapping                   permutes or how the 13 bits form the coordinates.    (label[5:0]), each coordinate's bits, width and      the bijection; golden bench run against the
                          Two readings both pass range and uniqueness tests    offset, and gives worked labels with a parity fix    model's vectors.
                          and give different points for label 8.               and its tie.
S2 tap alignment high     At T = 6 slot 0 lies on a symbol and its taps        Taps are the T symbols nearest the sample, ties to   Model unit tests (rounding, saturation);       closed
and scale                 could start at 2i-3 or 2i-2; the sum's binary        the earlier; a table of offsets for T = 5 to 7;      golden and random bench runs.
                          point was open (a sum of 100 gives 25 or 3).         entries carry two fraction bits; rounding half up
                                                                               and saturation given as one expression.
S3 write after   high     A table write just after an unmute was accepted      The core judges each table write in request order    Bench run tables: a TDATA write right after    closed
unmute                    while the output was still muted, and reached the    against its commanded mute, which clears at the      an unmute gets ERROR and changes nothing.
                          core when the output was live.                       unmute; the AHB response waits for the verdict.
S4 minimum reset high     A three-cycle ``rst_n`` made the bus answer ERROR    Minimum lengths (16 ``clk``, 8 ``hclk`` cycles);     Bench run reset_core sweeps the reset over     closed
length                    while the core, already out of reset, still          after either reset the core ignores the request      every cycle of a CTRL transfer at the
                          carried out the unmute.                              until it has seen it low.                            minimum length.
================ ======== ==================================================== ==================================================== ============================================== ==========

Revision 1: label gap flag
--------------------------

These rows were found by reading the label gap change against the
specification, the RTL and the sign-off tool's documentation before the ECO
was built. Status is as of the ECO's sign-off run eco_rev1.

================ ======== ==================================================== ==================================================== ============================================== ==========
row              severity failing case                                         fix                                                  covered by                                     status
================ ======== ==================================================== ==================================================== ============================================== ==========
E1 flag cleared  high     Clearing the flag on any mute erased a gap that      Only an executed CTRL write with mute 0, or          Bench run label_gap: a gap, then a mute and a  closed
by a mute                 had already reached the output before a table-load   ``rst_n``, clears it; a mute and ``hresetn`` leave   table load, the flag still set; ``hresetn``
                          mute, and a bus reset (which sets the mute) erased   it as it is.                                         alone with the flag set. Seen failing on a
                          it too.                                                                                                   copy that clears on any mute.
E2 cones and     medium   Copying only the changed registers' fan-in cones     The ECO compares the two synthesized netlists by     The netlist comparison lists two changed       closed
lost flops                can miss output logic, and the 1.0 netlist had       simulation at every register input and output, so    outputs and three added registers; the scan
                          tied ``hrdata[16]`` to a constant, so the ECO could  ``hrdata[2]`` and ``hrdata[16]`` are patched; every  check counts 63,534 flops on the chains and
                          add a flop that nothing names or stitches.           added flop is a scan flop stitched into a chain.     was seen to fail on an unstitched flop.
E3 synchronizer  medium   A synchronizer placed in ``txmap`` itself, outside   The synchronizer is ``u_regs.u_sync_label_gap``;     The collection grows from 8 to 9 pins; the     closed
outside u_*               any ``u_*`` instance, is missed by the               the constraints are unchanged.                       command's crossings check passes on the ECO.
                          constraints' collection and timed with a hold
                          check.
E4 reroute       medium   Adding a pin to a long net and rerouting it whole,   New connections are taken from the nearest existing  The command's frozen check: no start cell      closed
reach                     or letting the router move neighbours and the        driver, buffer or clock leaf of each net; only new   moved, clock tree kept but for the listed
                          clock bars, reopens timing and skew far from the     and changed nets are routed, every other wire held   sinks, 45 nets rerouted; skew 68.5 ps and
                          change.                                              as special wiring and checked after the splice.      setup 7.0 ps below release 1.0.1.
E5 repair after  medium   An ECO without a repair step leaves hold on the      A hold and slew repair on the new and changed nets,  Hold +6.7 ps at FF in the ECO's sign-off run;  closed
the ECO                   new scan links and flops unrepaired.                 unchanged cells locked, then a routing pass.         flat hold at FF +4.5 ps in ``func``.
================ ======== ==================================================== ==================================================== ============================================== ==========

1.1 GHz grade
-------------

These rows were found by working the 1.1 GHz grade's plan through its budgets
and through the released scripts, constraints and run records, before the
grade was built. A row is closed when its check has passed on the grade's
build (signoff_1g1_1 unless another run is named). G5 closed on the
release run of both grades from a clean checkout (signoff_4).

================ ======== ==================================================== ==================================================== ============================================== ==========
row              severity failing case                                         fix                                                  covered by                                     status
================ ======== ==================================================== ==================================================== ============================================== ==========
G1 tile outline  high     Sized again from its scan netlist, the grade's tile  The grade's tile keeps release 1.1's die and core as Outline check on the grade's floorplan, the    closed
                          takes 61 sites a column as soon as the netlist       fixed figures (60 sites a column). Synthesis at 909  die-area goals of both levels, and the grade's
                          passes 3,386 um2, 0.4% above release 1.1's 3,372     ps keeps the scan netlist within about 3,470 um2     top LEF (outline and signal pins) compared
                          um2. The tile then becomes 39.96 x 159.84 um (6,387  (57% of the core). Vt swaps, sizing and buffering    with release 1.1's.
                          um2, over 6,200) at 53.8% utilization, the top's die after placement give the rest of the speed.
                          about 114,600 um2 (over 113,000), and every pin
                          moves.
G2 clock tree Vt medium   The grade's plan counted both clock trees as LVT.    Both trees stay SLVT as the release builds them and  Own insertion and skew script at SS and FF on  closed
                          They are SLVT in the release (479 cells a tile, 57   are counted in the SLVT share with repair, which     the grade, and the SLVT share of each level.
                          in the top). With LVT the top's tree gave 619.7 ps   takes SLVT only on cones with negative slack, below
                          of insertion over both levels (top_route_2), and the 10% of cells in all.
                          tile's latest flop came 261 to 269 ps after its pin
                          (tile_route_2), against 600 and 200 ps.
G3 bench period  medium   The designs give ``clk`` 1.0 ns, so every bench run, The grade has its own designs, with ``clk`` at 0.909 Power and static drop of both grade            closed
                          the power workload among them, runs at 1.0 GHz. The  ns for target and bench. The top's reads revision    configurations, with the workload at 909 ps.
                          power check wants the workload at the constraints'   1's patched sources.
                          period within 1%, so with the constraints at 909 ps
                          it fails at both levels and static drop gets no
                          figure.
G4 M5 straps     medium   A tighter M5 strap pitch in the tile, to win back    M5 straps stay where they are. Only the M6 straps    Tile drop at 909 ps on a placed trial, and the closed
                          the drop, puts strap pairs inside the columns. The   (5.4 um pitch, no signal pins) are tightened or      grade's tile LEF signal pins compared with
                          pairs sit on every second column boundary (6.48 um)  widened, until a placed trial shows the tile's drop  release 1.1's.
                          and the pins use the free tracks between them, so    within 0.8%.
                          every tile pin would move.
G5 shared flow   medium   The grade's changes land in scripts that the 1.0 GHz The period is a variable of the constraints and the  The 1.0 GHz build rebuilt at the grade's       closed
                          build also runs (the tile's straps, the top's Vt     flow (1,000 ps without a grade). Every other change  commit, with netlists and DEFs equal to
                          choice in repair). The release's levels would then   is a grade setting whose default is release 1.1's    release 1.1's and ``record`` passing on its
                          rebuild as another layout, the ECO's start would     value. ``make signoff`` runs the command without     three configurations.
                          move, and ``make signoff --record`` would rewrite    ``--record``.
                          runs/signoff.csv instead of comparing with it.
================ ======== ==================================================== ==================================================== ============================================== ==========
