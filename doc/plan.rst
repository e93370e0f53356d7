Dipper-TXMAP specification
==========================

Dipper-TXMAP is the 4D symbol mapper and pulse-shaping interpolator of a
coherent optical transmitter. Each cycle it takes 32 13-bit labels from the FEC
encoder, maps each label to a point of a four-dimensional Voronoi constellation,
and interpolates the resulting symbol stream with a polyphase root-raised-cosine
filter at 3/2 samples per symbol. The output is 48 samples in each of the four
dimensions (XI, XQ, YI, YQ), 8 bits each, for the DAC serializers. The block runs
at 1.0 GHz on ASAP7 and maps 32 symbols every cycle with no stall. Four blocks
side by side map a 128-GBd dual-polarization stream.

The block is built from sixteen identical hardened tiles (``txmap_tile``) in one
row and a control top (``txmap``). Tile *i* maps labels 2i and 2i+1 and
produces samples 3i to 3i+2 of every dimension. The top holds the AHB-Lite
slave, the configuration registers, the table-load path, mute, the registers at
the block's edges and the window exchange between tiles.

Throughout, times are counted in cycles of ``clk`` and symbols in symbol
periods. Edge *E* is a rising edge of ``clk``; a register "after *E*" holds
what it captured at *E*.

Data formats
------------

Labels
~~~~~~

Label *j* (0 to 31, 0 earliest in time) of a word is ``lbl_data[13j+12:13j]``.
Tile *i* takes labels 2i and 2i+1. ``lbl_valid`` travels with its word through
the pipeline and leaves as ``smp_valid``. The datapath maps every word, valid
or not; only the flag differs.

Symbols
~~~~~~~

A symbol coordinate is a half-integer in the range -7.5 to +7.5, held as a sign
bit and a 3-bit magnitude index *m*. Its value is (+/-)(m + 0.5), with the sign
bit set for a negative value. A symbol is 16 bits:

========== ======== =========================
bits       field    coordinate index *d*
========== ======== =========================
[3:0]      XI       0
[7:4]      XQ       1
[11:8]     YI       2
[15:12]    YQ       3
========== ======== =========================

Within each 4-bit field, bit 3 is the sign and bits 2:0 are *m*.

Samples
~~~~~~~

Sample *k* (0 to 47, time order) of dimension *d* is
``smp_data[8(4k+d)+7 : 8(4k+d)]``, an 8-bit two's-complement value. This
interleaved order is the serializers' bit order. Tile *i* produces k = 3i to
3i+2, so its 96 sample bits are ``smp_data[96i+95:96i]`` and leave straight
above it. Within a tile, slot *s* (0, 1, 2) and dimension *d* sit at tile output
bits ``[8(4s+d)+7 : 8(4s+d)]``.

Label mapping
-------------

Permutation
~~~~~~~~~~~

The permutation table *P* has 64 entries of 6 bits. It replaces the six low
label bits:

    p = { label[12:6], P[label[5:0]] }

The table is loaded by software and has no reset. Software normally loads a
permutation; the hardware does not check that it is one. The identity table
(P[a] = a) makes p equal to the label.

Base point
~~~~~~~~~~

The permuted label *p* gives a half-integer base point *a*:

============ =========== ======= =========== ===================
coordinate   bits of p   width   offset      range of a
============ =========== ======= =========== ===================
a0 (XI)      p[3:0]      4       -7.5        -7.5 to +7.5
a1 (XQ)      p[6:4]      3       -3.5        -3.5 to +3.5
a2 (YI)      p[9:7]      3       -3.5        -3.5 to +3.5
a3 (YQ)      p[12:10]    3       -3.5        -3.5 to +3.5
============ =========== ======= =========== ===================

so a0 = p[3:0] - 7.5 and, for example, a1 = p[6:4] - 3.5. The base points are
one representative of each of the 8,192 cosets of the shaping lattice 8·D4 in
the half-integer coding lattice Z^4 + (1/2, 1/2, 1/2, 1/2), because the cosets
are fixed by the first coordinate modulo 16 and the others modulo 8.

Lattice encoder
~~~~~~~~~~~~~~~

The constellation point is the base point minus its nearest point of 8·D4,
x = a - 8·Q(a/8), where Q is the nearest point of D4 (integer vectors with an
even sum) found as follows:

1. Round each coordinate: r_j = round(a_j / 8), ties to the lower integer. A tie
   cannot arise from a half-integer a_j (it would need a_j = 8n + 4), so the
   rule only fixes the behaviour of the rounding circuit.
2. If the sum of r_j is even, Q = r.
3. Otherwise take the rounding errors e_j = a_j - 8 r_j, choose the coordinate
   j* with the largest \|e_j\|, ties to the lower coordinate index, and move
   r_j* one step toward a_j*: r_j* + 1 if e_j* > 0, else r_j* - 1. An error is
   never zero, so the direction is always defined.
4. x = a - 8 Q.

Every point lies in the closed Voronoi region of 8·D4 (\|x_i\| + \|x_j\| <= 8
for all pairs), so every coordinate is within +/-7.5. Points on the region's
boundary are chosen by the tie rule of step 3. The mapping from label to point
is one to one for any table that is a permutation of 0 to 63.

With the offsets above, \|a1\|, \|a2\|, \|a3\| <= 3.5, so only r0 can be
non-zero in step 1. The parity fix therefore happens exactly when \|a0\| >= 4.5,
and it either clears r0 or replaces one other coordinate a_j by a_j - 8 sign(a_j).
Only XI reaches +/-7.5, because the tie rule gives it the boundary points, so
XQ, YI and YQ stay within +/-6.5.

Worked labels, identity table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================ =============================== ====================================
label            base point a                 decision                        point x
================ ============================ =============================== ====================================
0x0008           (0.5, -3.5, -3.5, -3.5)      r = 0, even                     (0.5, -3.5, -3.5, -3.5)
0x0000           (-7.5, -3.5, -3.5, -3.5)     r0 = -1, odd; \|e\| = (0.5,
                                              3.5, 3.5, 3.5), tie to j = 1    (0.5, 4.5, -3.5, -3.5)
0x000C           (4.5, -3.5, -3.5, -3.5)      r0 = 1, odd; \|e\| = (3.5, 3.5,
                                              3.5, 3.5), tie to j = 0         (4.5, -3.5, -3.5, -3.5)
0x1C0F           (7.5, -3.5, -3.5, 3.5)       r0 = 1, odd; \|e\| = (0.5, 3.5,
                                              3.5, 3.5), tie to j = 1         (-0.5, 4.5, -3.5, 3.5)
0x1FFF           (7.5, 3.5, 3.5, 3.5)         r0 = 1, odd; tie to j = 1       (-0.5, -4.5, 3.5, 3.5)
0x0078           (0.5, 3.5, -3.5, -3.5)       r = 0, even                     (0.5, 3.5, -3.5, -3.5)
================ ============================ =============================== ====================================

For label 0x0000, the alternative without the tie rule, moving YQ instead,
gives (0.5, -3.5, -3.5, 4.5); both lie on the region's boundary, so the tie rule
decides which one is sent. The model's unit tests hold these rows.

Pulse shaping
-------------

Sample positions and taps
~~~~~~~~~~~~~~~~~~~~~~~~~

Within a 32-symbol word, symbol *n* lies at time *n* (symbol periods), and
sample slot *s* of tile *i* lies at t = 2i + 2s/3, so slot *s* always uses
phase *s* of the polyphase filter. Each sample is a sum of T products, one per
tap *k* = 0 to T-1, and tap *k* of slot *s* reads symbol

    n = 2i + off(s) + k

where the taps are the T symbols nearest to *t*, a tie going to the earlier
symbol (off(s) = ceil(2s/3 - T/2)):

=========== ========== ========== ==========
T           off(0)     off(1)     off(2)
=========== ========== ========== ==========
5           -2         -1         -1
6           -3         -2         -1
7           -3         -2         -2
=========== ========== ========== ==========

Tap 0 reads the earliest symbol. Every tap lies in the window 2i-3 to 2i+4, three
symbols on each side of the tile's own two. T = 8 would need symbol 2i+5 for
slot 2 (and 2i-4 for slot 0), which the 48-bit links do not carry, so 5 to 7 are
the allowed values. The design is built with **T = 7** (see Sizing).

Symbols -3 to -1 of a word are the west neighbour's symbols 29 to 31, and
symbols 32 to 34 the east neighbour's symbols 0 to 2 (see Window and links).

Coefficient-times-level table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table *C* holds, for each phase *s*, tap *k* and magnitude index *m*, the
product of the tap's coefficient and the level m + 0.5, as a 10-bit two's
complement integer. It has 3 x T x 8 entries (168 at T = 7, 1,680 bits) and is
shared by the four dimensions. The sign of a coordinate is applied afterwards
(odd symmetry), so the table stores positive levels only. Entry (s, k, m) has
table address 64 s + 8 k + m.

For each slot *s* and dimension *d*, with W[n] the symbols of the window:

    P_k = C[s][k][m_k]   if the sign of W[2i + off(s) + k], dimension d, is 0
    P_k = -C[s][k][m_k]  otherwise, computed exactly (11 bits, so -(-512) = 512)

    S = P_0 + ... + P_(T-1)                 (13 bits for T up to 7)
    y = clamp( floor((S + 2) / 4), -128, 127 )

where m_k is the magnitude index of that coordinate. The entries therefore carry
two fraction bits below the sample's LSB, and the output is rounded half up
(toward plus infinity at exactly one half) and saturated.

Default coefficients
~~~~~~~~~~~~~~~~~~~~

The tables are loaded by software. The default contents, which the tests use,
come from model/coef_gen.py and are committed in tests/cases/:

- g is a root-raised-cosine pulse with roll-off 0.2, normalized to g(0) = 1.
- The transmitter pre-emphasis is a symbol-spaced three-tap high boost with
  alpha = 0.1: h(t) = (1 + 2 alpha) g(t) - alpha g(t - 1) - alpha g(t + 1).
- Tap *k* of phase *s* sits at distance tau = 2s/3 - off(s) - k from its
  symbol, and C[s][k][m] = clamp(floor(48 h(tau) (m + 0.5) + 0.5), -512, 511).

The tests load the permutation P[a] = a XOR (a >> 1), a 6-bit Gray code. It is
a test setting, not a requirement.

The largest default entry is 436 (phase 0, tap 3, m = 7). A full-scale symbol
sequence can exceed the output range, and then saturates.

Pipeline
--------

Register stages count from the top's input register (stage 0) to its output
register (stage 14).

======= ======= =============================================================
stage   level   register
======= ======= =============================================================
0       top     input register for labels and valid, under each tile
1       tile    permuted label
2       tile    lattice encoder, first half (rounding, errors, parity)
3       tile    lattice encoder, second half; symbol register at the south pins
4       top     symbol collect under each tile; link output registers
5 to 8  top     own symbols delayed; link input registers (5) and link delays
9       top     window registers
10      tile    window input register, eight symbols
11      tile    table read and sign
12      tile    carry-save tree
13      tile    final add, rounding and saturation; sample register
14      top     output register row, with mute
======= ======= =============================================================

A word captured in the input register at edge *E* leaves the output register
after edge *E* + 14. The latency is 14 of the 16 cycles allowed, the same in
every block of the row. ``smp_valid`` after edge E + 14 is ``lbl_valid`` as
captured at edge *E*, unless the output is muted.

Window and links
----------------

For the word captured at edge *E* (group *t*), the window register (stage 9,
captured at edge E + 9) holds 38 symbols W[-3] to W[34]: the block's own 32
symbols of group *t* and three link symbols on each side. Tile *i* captures
W[2i-3] to W[2i+4] at edge E + 10 as its window input ``win_in``, with W[2i-3]
in bits [15:0].

``wlink_out`` carries the block's own symbols 0 to 2 and ``elink_out`` symbols
29 to 31, each as three 16-bit symbols in time order (the earliest in bits
[15:0]), after edge E + 4. ``wlink_in`` carries the west neighbour's symbols 29
to 31 and ``elink_in`` the east neighbour's symbols 0 to 2, in the same layout.

Each link input has a delay line: an input register D0 and three more, D1 to D3,
captured at every edge. The window register takes:

========================= ==================================================
window symbols            source at edge E + 9
========================= ==================================================
W[0] to W[31]             own symbols, delayed to stage 8
W[-3] to W[-1]            ``west_wrap`` = 0: west D3; ``west_wrap`` = 1: west D2
W[32] to W[34]            ``east_wrap`` = 0: east D3; ``east_wrap`` = 1: east D0
========================= ==================================================

Between abutting blocks the link is a direct wire, so the neighbour's link
output register (after E + 4) is captured in D0 at E + 5 and reaches D3 after
E + 8, in step with the own symbols. Four blocks carry one 128-symbol group a
cycle; block 0's west neighbour is block 3 and block 3's east neighbour is
block 0, over the wrap route, which the integrator builds with exactly two
``clk`` registers in each direction. Block 0 runs with ``west_wrap`` = 1 and
needs block 3's symbols 29 to 31 of the previous group *t* - 1; block 3 runs
with ``east_wrap`` = 1 and needs block 0's symbols 0 to 2 of the next group
*t* + 1.

Cycle walk of the link registers, for group *t* captured at edge *E* in every
block. The entries give the group whose symbols each register holds after edge
E + 8, just before the window register captures at E + 9:

======================= ================== ====================
register                direct link        wrap route with two
                                           registers
======================= ================== ====================
neighbour link output   t + 4              t + 4
route register 1        (none)             t + 3
route register 2        (none)             t + 2
D0                      t + 3              t + 1
D1                      t + 2              t
D2                      t + 1              t - 1
D3                      t                  t - 2
======================= ================== ====================

A direct link reads D3 (group *t*), the west wrap reads D2 (block 3's group
*t* - 1) and the east wrap reads D0 (block 0's group *t* + 1).

A block therefore has the same latency wherever it sits in the row, and only
its two configuration bits differ.

Mute and table load
-------------------

The output is muted at reset. While muted, ``smp_data`` is zero and
``smp_valid`` is low. Tables may be written only while the core is muted, and
the output stays muted long enough after an unmute that no sample computed with
an old or half-written table leaves the block.

Table writes and mute changes reach the core through one ordered request path
from ``hclk`` to ``clk`` (see Crossings). The core executes one request at a
time, in the order the bus issued them:

- A CTRL write sets the commanded mute and the two wrap bits at the executing
  edge.
- A table write is judged at its executing edge against the commanded mute. If
  the core is muted, the entry is written and the write gets OKAY; otherwise the
  table is unchanged and the write gets ERROR. Because the commanded mute clears
  at the edge that executes an unmute, a table write issued after an unmute is
  always refused, however soon it follows.

An unmute is a CTRL write with mute 0 executed while the commanded mute is set.
A CTRL write with mute 0 while it is clear sets the wrap bits and re-arms
``label_gap``, and leaves the output and any wait in progress as they are.

Table entries change at edge X + 3 after the executing edge *X* (a broadcast
register in the top and one at the tile's pins). Mute acts on the output
register row as follows, for a mute executed at edge *M* and an unmute executed
at edge *U*:

- the output register captures zeros and a low valid at every edge from M + 3
  on, while the block stays muted;
- after an unmute it captures zeros up to and including edge U + 16, and live
  data from edge U + 17 on. The first live word is the one captured in the input
  register at edge U + 3, whose permutation read (edge U + 4) and coefficient
  read (edge U + 14) both follow the last table change (at most edge U - 10,
  since the handshake of the unmute request alone takes more than 13 cycles).

The links are not muted. A block reads its neighbours' boundary symbols, so
every block of the row must be muted before any block's table load and unmuted
only after the last block's load is done. Otherwise an unmuted block puts out
samples built from a neighbour's half-loaded permutation table.

Label gap flag
--------------

The block never stalls and maps every word, whether ``lbl_valid`` is high or
not. A word sent with ``lbl_valid`` low during live traffic therefore corrupts
the samples around it, since the filter's taps reach three symbols into the
neighbouring words, while ``smp_valid`` flags only that word's own samples.
Revision 1 of the register map adds a sticky flag, ``label_gap`` (STATUS[2]),
so that software can tell that this happened. Revision 0 (release 1.0) has no
flag and reads STATUS[2] as 0.

The flag is a core register beside the CTRL execution, clocked by ``clk``:

- It is set at an edge *E* at which the input register holds a word with valid
  low (the ``lbl_valid`` captured at *E* - 1 was low) while the commanded mute
  is clear.
- It is cleared at the edge that executes a CTRL write whose mute bit is 0,
  that is an unmute, or a write of the live value during traffic, which
  re-arms the flag.
- A set and a clear at the same edge leave it set.
- It is cleared at every edge at which ``rst_n`` is low.

Nothing else changes it. A mute does not clear it, nor does ``hresetn``, which
only sets the commanded mute, so a gap seen just before a mute for a table load
can still be read after the load. A STATUS read does not clear it.

STATUS[2] reads the flag through a two-flop synchronizer into ``hclk``, so a
read shows a change within three ``hclk`` cycles of the core edge that made it,
counted to the edge at which the master samples ``hrdata``.
Around the usual events a STATUS read shows:

====================================== ==========================================
event                                  STATUS[2]
====================================== ==========================================
unmute executed at edge *U*            cleared at *U*; set again from *U* + 1 on
                                       by any word with valid low, so software
                                       unmutes once the encoder sends valid words
mute executed at edge *M*              unchanged; a word with valid low in the
                                       input register at *M* still sets it,
                                       none after
CTRL write of the live value           a re-arm: cleared at its edge, unless a
(mute 0) during traffic                word with valid low stands in the input
                                       register at that edge
``rst_n`` alone                        cleared at the first edge of the reset
                                       and 0 throughout it; 0 in the first
                                       cycle after it, and until a gap after
                                       the next unmute
``hresetn`` alone                      unchanged. The bus reset sets the
                                       commanded mute through a synchronizer,
                                       at the third or fourth ``clk`` edge after
                                       ``hresetn`` falls, and a gap at an edge
                                       up to then still sets the flag. The
                                       first read after the reset shows the
                                       flag as the core holds it
both resets                            as ``rst_n`` alone; a read in the first
                                       cycle after ``hresetn`` shows 0 once
                                       ``rst_n`` has been low for three ``hclk``
                                       cycles
====================================== ==========================================

The synchronizer has no reset of its own, so ``hresetn`` alone never changes
what STATUS[2] shows. INFO[23:16] gives the register map's revision: 0 in
release 1.0 and 1 from release 1.1.

Resets
------

================ ========== ======================================================
reset            minimum    what it does
================ ========== ======================================================
``rst_n`` alone  16 clk     Core side: commanded mute set, wraps cleared, valid
                 cycles     pipeline cleared, request path returned to idle and
                            disarmed. Tables keep their contents. Bus side (seen
                            through a synchronizer): a pending CTRL or table write
                            ends with ERROR, and every CTRL or table write during
                            the reset gets ERROR at once, without wait states.
                            Reads and TADDR writes go on normally.
``hresetn``      8 hclk     Bus side: all bus registers to their reset values,
alone            cycles     any transfer dropped. Core side (seen through a
                            synchronizer): commanded mute set and the request
                            handshake cleared. Wraps and tables are unchanged.
both             each its   Both of the above, overlapping in any order.
                 own
================ ========== ======================================================

Each reset is asserted and released in step with its own clock and is timed as
an input of its domain. It is used directly, as a synchronous reset, in its own
domain, so a transfer in the first cycle after release is handled normally:
an AHB access in the first ``hclk`` cycle after ``hresetn`` rises, and a label
word in the first ``clk`` cycle after ``rst_n`` rises. No port accepts a
transfer while the logic behind it is in reset:

- during ``hresetn`` the slave ignores ``hsel`` and drives ``hreadyout`` high
  and ``hresp`` OKAY;
- during ``rst_n`` the valid pipeline is cleared and the output is muted, and
  CTRL and table writes are refused as above.

After leaving reset the core ignores the request line until it has seen it low,
so a request that the bus answered with ERROR during a core reset is never
carried out afterwards. A request that the bus had already raised when
``rst_n`` fell is never carried out after the reset, however short the reset.
The minimum lengths cover the rest: 16 ``clk`` cycles let the
bus side see the core reset (up to three ``hclk`` cycles) and drop the request,
and the core see the request low (up to three ``clk`` cycles), before the core
leaves reset; 8 ``hclk`` cycles let the core see the bus reset, drop its
acknowledge, and the bus side's acknowledge synchronizer return to low before
the bus can issue the next request. A request that was carried out in the same
cycles as the core reset began may still be answered ERROR; its effect on the
mute is then undone by the reset, and software reloads the tables after any core
reset.

After ``rst_n`` has been low for two edges, ``smp_data`` is zero and
``smp_valid`` is low. A bus reset reaches the core's mute through a
two-flop synchronizer, so the output is zero from at most seven ``clk`` edges
after ``hresetn`` falls. The symbol pipeline and the links have no reset, so
``wlink_out`` and ``elink_out`` carry defined symbols only for words captured
after ``rst_n`` is high. CTRL and STATUS reads show a reset's effect on the
core within three ``hclk`` cycles of the change on the core side, counted the
same way. After ``hresetn`` has been low for one edge, ``hreadyout`` is high
and ``hresp`` is OKAY.

Crossings
---------

``clk`` and ``hclk`` are asynchronous. Everything crosses through these paths:

================================ ============================================
signal                           scheme
================================ ============================================
request (hclk to clk)            two-flop synchronizer; the request data
                                 (kind, table select, address, data) are
                                 held stable while the request is high
acknowledge (clk to hclk)        two-flop synchronizer; the verdict is held
                                 stable while the acknowledge is high
``rst_n`` into hclk              two-flop synchronizer (core in reset)
``hresetn`` into clk             two-flop synchronizer (bus in reset)
mute, wraps, output mute,        two-flop synchronizers for CTRL and STATUS
label gap (revision 1) into hclk reads, one bit each
================================ ============================================

The request path is a four-phase handshake: the bus raises the request, the
core executes it and raises the acknowledge with the verdict, the bus drops the
request and answers the AHB transfer, and the core drops the acknowledge. The
bus issues the next request only after it has seen the acknowledge low.

Clocking
--------

================ ========== =========== ===========================================
clock            port       ``func``    ``shift``
================ ========== =========== ===========================================
core             ``clk``    1.000 ns    10 ns
bus              ``hclk``   2.500 ns    10 ns, asynchronous to ``clk`` in both
================ ========== =========== ===========================================

The core clock comes from the transmit clock divider at the die's south-west
corner. The top's tree is a trunk on M6 eastward along the south strip, where no
tile lies, to the centre of the row, and a balanced tree of M6 bars in the strip
to a tap under each tile. From each tap one branch feeds the tile's clock pin,
one the top's registers under the tile, and one climbs the channel beside it on
M7 to the north output row. M7 is vertical, so no clock wire runs east and west
on it.

Arrivals are balanced at the flops, not at the taps. Each tile pin is fed
earlier by the tile's own pin-to-flop insertion, taken from its Liberty view,
and the top's clusters are delayed to match.

================================== ====================
insertion at SS                    budget
================================== ====================
port to tile pin                   about 330 ps
tile pin to flops                  at most 200 ps
margin to the 600 ps limit         about 70 ps
================================== ====================

The far end of the row is about 830 um of repeated wire from the port, about
310 ps at 0.37 ps/um, which sets the first line. Skew over both levels stays
within 100 ps.

Skew over both levels is the spread of the core clock's arrival at every flop
of the design: the latest minus the earliest arrival of the rising edge of
``clk`` at the clock pins of the top's flops and of the flops inside the
sixteen tiles (63,477 in all), counted from the edge at the ``clk`` port with
the port's driving cell, at SS on the routed parasitics of both levels. Each
arrival carries the 5% late derate, as the 600 ps insertion limit does, so the
spread holds no early-against-late term and no common-path credit. On-chip
variation between launch and capture is left to the setup and hold checks.
The scan lockup latches are level-sensitive and are not counted. The project's
insertion script measures this figure on the flat netlists (98.0 ps, 521.7 to
619.7 ps, on top_route_2).

The sign-off command's clock skew is a different figure. It covers the top's
own registers only, since the tiles are macros there, and takes each
register's latency at its active edge, midway between the early (0.95) and
late (1.05) derated arrivals. Its set holds the 48 lockup latches, which open
on the falling edge, and at SS the falling edge reaches them about 50 ps after
the rising edge reaches the flops beside them, because the tree's buffers fall
more slowly than they rise. On top_route_2 it read 106.1 ps, from 489.3 ps
(``u_outreg.smp_data[1213]``, rising edge) to 595.5 ps (``scan_lockup_7_4``,
falling edge), and 57.4 ps over the top's 6,005 flops alone. It is thus 8.1 ps
above the specification's figure on the same layout, all of it from the
latches, and the command holds no limit on it. Its limit at the clock is the
port registers' spread around their mean arrival, at most 50 ps (34.9 ps on
top_route_2).

Clock gates (ICG with its test enable on ``scan_en``) gate each table entry on
its write strobe, and the core-side configuration registers. A gated register
with a reset value is enabled by its strobe or by its domain's reset, because a
synchronous reset needs a clock edge. The tables have no reset, and the pipeline
is not gated.

Floorplan
---------

Tile
~~~~

The tile is W wide and 4W tall, sized from its cell area at 56% utilization.
From south to north it holds its pins and input registers, the permutation
table and the two encoders, the window input registers, the three table groups
(one per phase) and the twelve sample columns. Column c = 4s + d (slot *s*,
dimension *d*) is W/12 wide and holds that slice's adder tree, rounding and
output register, bits in order, under its own eight north pins. Each column sits
over its phase's table group, so each table group feeds four adjacent columns.
The slices' table reads and sign logic stay in their phase's table group rather
than in the columns. Each slice reads 70 table bits per tap position from the
group, so with the reads in the columns some 5,760 wires would have to climb
into the columns, and global routing overflowed (run tile_place_2).
A placement script fences each column's cells in its column, and after
routing every adder-tree, rounding and output register must lie within 2 um of
its column's centre. The table groups are not fenced. Fenced, their top rows
packed against the columns and the trial global route needed 262 mm of wire;
unfenced, 201 mm, with each phase's table still under its own four columns
(run tile_place_6).

Tile pins: samples on the north edge in slice order, everything else on the
south edge, on M5. The tile routes signals on M1 to M6.

Top
~~~

The sixteen tiles sit in one row, all R0, with channels of at most 12 um. The
top's logic lies in a strip along the south edge (input, collect and window
registers under their tiles, the bus slave and load path at the centre, link
registers at the west and east ends) and its output registers in a row along the
north edge, over their tiles' sample pins.

============ =============================================================
edge         pins
============ =============================================================
south        ``lbl_data`` (26 bits under each tile), ``lbl_valid``, AHB-Lite
             and ``hclk`` at the centre, ``clk`` and ``rst_n`` at the west corner,
             scan
north        ``smp_data`` in index order west to east, ``smp_valid``
west         ``wlink_in``, ``wlink_out``
east         ``elink_in``, ``elink_out``
============ =============================================================

North and south pins are on M5, west and east on M4 and M6. The top routes
signals up to M7; M8 and M9 carry power.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, with pins on M6. The
top adds M7 straps, which land on the tiles' M6 pins, and an M8 and M9 mesh fed
from flip-chip bump sites on a 50 um pitch for each rail. Static IR drop at SS,
0.63 V, with the workload's activity is shared: 0.8% in the tile and 1.2% in the
top, 2.0% in all. The top's share runs from the bumps to its own cells and to
the tiles' M6 pins, so it carries the tiles' current as well as its own: 16 x
12.22 mW and 19.5 mW, 215 mW in all, or 341 mA a rail (the tile's and the
top's sign-off runs, tile_route_3 and top_route_2).

Bumps
~~~~~

Each rail's bumps lie on a 50 um square, and the VSS square is offset from the
VDD square by 25 um in x and y. The bumps thus form a checkerboard whose
nearest neighbours are of the other rail, 35.4 um apart. We assume a pad of 16
um. On the 25 um grid the die (660.1 x 169.3 um) holds 26 columns and 7 rows of
sites with the whole pad on the die, and the sites are centred on it:

====== ====== ======================== ========================
rail   bumps  x (um)                   y (um)
====== ====== ======================== ========================
VDD    52     17.548 + 50i, i = 0..12  9.645 + 50j, j = 0..3
VSS    39     42.548 + 50i, i = 0..12  34.645 + 50j, j = 0..2
====== ====== ======================== ========================

The die is 13.2 pitches wide, so each rail's outer columns stand 17.5 um from
one end and 42.5 um from the other (VDD near the west end, VSS near the east
end). The lowest VDD row lies over the south strip, the lowest VSS row 35 um
from it. A VDD bump carries 6.6 mA and a VSS bump 8.7 mA.

Top grid
~~~~~~~~

M8 and M9 have 0.40 ohm a square. The mesh first planned, 1.6 um straps on a
25 um pitch for each net, left about 6% of each layer to a net, and with the
tiles' power counted it read 6.6% of drop on VDD and 4.5% on VSS (run
top_pdn_1). The mesh is therefore dense:

- M8 and M9 straps of 1.5 um with 1.0 um between them, the wide-metal spacing,
  on a 5.0 um pitch for each net, which is 60% of each layer. The pitch is a
  tenth of the bump pitch, so every pad covers three by three crossings of its
  net's straps, and those crossings are its feed points in the sign-off
  configuration. The first M8 pair lies over the south strip.
- M7 strap pairs centred in each quarter of a tile, from the strip to the
  north row.
- M5 straps 5.4 um apart for each net in the strip and the north row, with
  both nets' outer straps within 0.2 um of the core's ends. One more pair
  stands at the strip's west end, among the clock root and the west link
  registers.
- The rows end at the tiles' halo, and the grid's halo is one row smaller, so
  the edge rails of the strip and the north row meet every M5 strap.

With this grid in the routed top's database in place of the old one, the
sign-off command read 0.88% on VDD and 0.98% on VSS with the tiles counted
(run top_pdn_1). With the tile's 0.834%, the two levels add to 1.82%.

Scan
----

Full scan with synchronous reset. ASAP7's scan flop (SDFH, output QN only) is
swapped in after synthesis and the chains are stitched by location. The tile has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has 21 chains: chains
0 to 15 are tile chains joined through lockup latches in groups of four tiles
along the row (chain 4g + c runs through chain c of tiles 4g to 4g+3), chains 16
to 19 hold the top's own ``clk`` registers and chain 20 its ``hclk`` registers.
The scan ports stand in the RTL, with outputs tied low until stitching.
``scan_en`` reaches its 3,800 loads in a tile through a tree that the flow
builds per unit, leaves of at most 24 pins. In
``shift`` both clocks run at 100 MHz. No chain ends on a synchronizer's first
stage.

Sizing and budgets
------------------

Tile cells
~~~~~~~~~~

T is set from the first synthesis of the tile with the flow's own script
(``make tile-synth``, run tile_synth in runs/):

============ ========== ========== ===========================
T            cells      flops      coefficient flops
============ ========== ========== ===========================
5            18,707     2,804      1,200
6            21,910     3,220      1,440
7            24,974     3,592      1,680
============ ========== ========== ===========================

T = 7 comes nearest the planned 24,000 cells and is used. At T = 7 the tile
holds 1,680 coefficient flops, 384 permutation flops and 232 clock gates, the
window and pipeline registers, two encoders and twelve slices. Each slice
selects seven 10-bit entries from eight, negates them, and adds them in a
carry-save tree and a 13-bit adder. The slices hold 18,432 cells, more than
the 14,000 of the plan, and the rest of the tile fewer.

Tile outline
~~~~~~~~~~~~

The scan netlist's cells take 3,372 um2. At 56% utilization that gives a
core of 38.88 x 156.60 um (580 rows) and a die of 39.31 x 157.14 um (1:4.00),
with columns of 3.24 um (60 sites). After placement and repair the cells take
3,404 um2. The plan's estimate was 42 x 168 um.

Tile ports
~~~~~~~~~~

The tile's port budgets count from the mean clock arrival and leave the top
its share of the cycle:

================================ ========= =======================================
ports                            budget    reason
================================ ========= =======================================
``lbl_in``, ``bc_*``, ``rst_n``  300 ps    top register right under the tile, about
                                           70 ps clock to output and 40 um of wire
``win_in``                       400 ps    window register up to two tiles away,
                                           about 100 um along the strip
``sym_out``, ``smp_out``         300 ps    wire to the collect or output row and the
                                           top register's setup
``scan_in``, ``scan_out``        300 ps    chain link to the next tile or to a
                                           lockup latch in the strip
================================ ========= =======================================

Top and die
~~~~~~~~~~~

The tile is 39.31 x 157.14 um. Tile origins step on 41.04 um, a multiple of
0.432 um (the common multiple of the site width and the M5 pitch), so the
tiles' M5 pins stay on the top's tracks, and the channels are 1.73 um. A
channel holds no cells; it carries the clock leg to the north row on M7 at
double width and spacing and the five nets that join the north row to the rest
(row mute, reset, valid, scan enable and the muted flag), which need 1.43 um
with the router's access space. The window symbols that a tile takes from its
neighbours run east and west in the south strip, not through the channels.
With the broadcast bus and the reset copies, 117 nets cross every slice
boundary, and half of the M4 and M6 tracks for them sets the strip at 24 rows
(6.48 um). The north row's 784 um2 of cells at 50% give 9 rows. The die is
660.1 x 169.3 um (run top_place_3).

The top's own logic is 14,255 cells after synthesis, of which 6,059 are flops:
1,537 output registers, 417 input registers, 2,560 symbol collect and delay
registers, 608 window registers, 480 link registers and the broadcast and
reset copies. The plan's estimate was about 12,000 cells. The difference is
some 6,000 inverters behind the flops, because the only flop with a scan twin
has an inverted output alone.

Timing
~~~~~~

The period is 1,000 ps. 30 ps of setup uncertainty and 5% OCV on clock and data
leave about 920 ps of logic and wire in a stage. Port budgets are 450 ps input on
the labels, 500 ps output on the samples, 550 ps each way on the links and 1.1
ns each way on AHB-Lite, all counted from the mean clock arrival at the port
registers. ``rst_n`` gets 250 ps, because the reset controller sits beside the
clock divider at the south-west corner and the reset reaches the seventeen
row-mute copies along the north row, about 820 um away, in one cycle.

================ ======================
item             plan
================ ======================
latency          14 of 16 cycles
clock insertion  about 530 of 600 ps
skew             within 100 ps
SLVT cells       at most 28%, LVT first
IR drop          0.8% tile, 1.2% top
================ ======================

1.1 GHz grade
-------------

The block is also built in a second speed grade whose core clock runs at
1.1 GHz, 909 ps in ``func``, so that a row of four blocks maps 140.8 GBd. The
grade is a new implementation of release 1.1's design, not an ECO of its
layout, and only the core clock's period in ``func`` changes. Everything else
is release 1.1's:

- the RTL with revision 1 of the register map, T = 7 and a latency of 14
  cycles
- the outlines of the tile and the top, and every pin's side, position and
  order
- the clock entry at the south-west corner and the structure of both clock
  trees
- the structure of the power grid, where only the tile's M6 straps may
  change (see below)
- the scan architecture, with four chains in a tile and 21 in the top
- ``hclk`` at 400 MHz in ``func``, and both clocks at 100 MHz in ``shift``
- every other target: 30 ps of setup and 8 ps of hold uncertainty, 5% OCV,
  setup and power at SS, hold at FF, and each port budget in time

``make GRADE=1g1`` builds the grade in build/1g1 from a copy of the RTL with
the revision 1 patches applied. Its designs give ``clk`` 0.909 ns for the
target and the bench alike.

====== =============== ================================ ==============
level  module          sign-off configuration           build folder
====== =============== ================================ ==============
tile   ``txmap_tile``  signoff/txmap_tile_1g1.toml      build/1g1/tile
top    ``txmap``       signoff/txmap_1g1.toml           build/1g1/top
====== =============== ================================ ==============

The constraints take the core period from the flow (1,000 ps when no grade
is set), and every bound of one core period follows it. At 909 ps the
crossings into the synchronizers and from the held request and verdict data
are bounded to 909 ps, and ``rst_n`` to its synchronizer into ``hclk`` to
1,818 ps. The ``hresetn`` bound stays at one bus period.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Every port budget keeps its value in time, so the integrator's side of each
port path is unchanged and the block's own share loses the 91 ps. The share
is the period less the outside budget and the 30 ps of setup uncertainty,
counted from the mean clock arrival at the port registers.

========================================= ====== ======== =========== ===========
port path                                 clock  outside  inside at   inside at
                                                          1.0 GHz     1.1 GHz
========================================= ====== ======== =========== ===========
``lbl_data``, ``lbl_valid`` in            clk    450 ps   520 ps      429 ps
``smp_data``, ``smp_valid`` out           clk    500 ps   470 ps      379 ps
edge links, each way                      clk    550 ps   420 ps      329 ps
``rst_n`` in                              clk    250 ps   720 ps      629 ps
AHB-Lite, each way                        hclk   1.1 ns   1.37 ns     1.37 ns
tile ``lbl_in``, ``bc_*``, ``rst_n`` in   clk    300 ps   670 ps      579 ps
tile ``win_in``                           clk    400 ps   570 ps      479 ps
tile ``sym_out``, ``smp_out``             clk    300 ps   670 ps      579 ps
========================================= ====== ======== =========== ===========

Setup is checked at SS with 30 ps of uncertainty and hold at FF with 8 ps,
both with the 5% derate (late 1.05, early 0.95) on cells and nets. The
period itself is not derated, so a stage holds (909 - 30) / 1.05 = 837 ps of
logic and wire, against 924 ps at 1.0 GHz, and every single-cycle path of a
given layout loses exactly 91 ps of setup slack. Release 1.1's layout would
miss setup at 909 ps:

======= =========== ========== ==============================================
level   setup at    same       worst path at 1,000 ps
        1,000 ps    layout at
                    909 ps
======= =========== ========== ==============================================
tile    +86.6 ps    -4.4 ps    ``g_column[0].coordinate[8]`` through an
                               inverter and two BUFx5 (43 and 61 loads) into
                               the product logic of every column, 244 of its
                               830 ps
top     +72.5 ps    -18.5 ps   ``rst_n`` (250 ps outside) to ``label_gap``,
                               and to the row-mute registers along the north
                               row
flat    +72.6 ps    -18.4 ps   as the top
======= =========== ========== ==============================================

The slack at 1,000 ps is release 1.1's (signoff_3), and the slack at 909 ps
is that figure less 91 ps. Hold compares launch and capture at the same
edge, so the period does not move it. In signoff_3 hold at FF is +2.6 ps in
the tile, +6.7 ps in the top and +4.5 ps in flat timing (+5.1 ps in
``shift``). What closes setup can move hold, since SLVT cells and stronger
drivers also speed up the short paths.

The clock trees are built as in release 1.1, and insertion and skew do not
depend on the period:

================= ======== =================== ==========
figure at SS      limit    release 1.1         margin
                           (signoff_3)
================= ======== =================== ==========
insertion         600 ps   537.7 ps            62.3 ps
skew              100 ps   68.5 ps             31.5 ps
================= ======== =================== ==========

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, by 1,000 / 909 = 1.100. Scaled so,
release 1.1's figures give the estimates below. The scale is slightly high
for leakage, which does not follow the clock (0.39 mW of the tile's 12.2 mW
in signoff_3), and it leaves out the SLVT cells that setup will take. SLVT
leaks about six times as much as LVT (top_cts_3), so a tenth of the tile's
cells in SLVT would add about half of its leakage, some 0.2 mW.

=================== =========== ========= =========== ========= =======
level               power,      scaled    static      scaled    share
                    signoff_3   to        drop,       to
                                909 ps    signoff_3   909 ps
=================== =========== ========= =========== ========= =======
tile                12.2 mW     13.4 mW   0.773%      0.85%     0.8%
top, tiles counted  214.9 mW    236 mW    1.013%      1.11%     1.2%
both levels                               1.79%       1.96%     2.0%
=================== =========== ========= =========== ========= =======

At 0.63 V the tile would read about 5.35 mV against the 5.04 mV of its
share, so its grid must lower the drop by about 6% while carrying 10% more
current. The top would read about 7.02 mV against 7.56 mV and keeps its grid.

SLVT share
~~~~~~~~~~

SLVT is limited to 28% of a level's placed cells. Both clock trees are SLVT
in release 1.1 and stay so. With an LVT top tree, insertion over both levels
was 619.7 ps (top_route_2), and with an LVT tile tree the tile's latest flop
came 261 to 269 ps after its pin at global route (tile_route_2). Repair may
take SLVT only on cones with negative slack, and we keep SLVT below 10% of
cells, trees included. At release 1.1's cell counts (signoff_3) that leaves
repair about 2,100 cells a tile and 1,900 in the top:

======= ============= ============= ============= ============
level   placed cells  SLVT in the   10% of cells  28% limit
                      clock tree
======= ============= ============= ============= ============
tile    26,152        479 (1.8%)    2,615         7,322
top     19,695        57 (0.3%)     1,969         5,514
======= ============= ============= ============= ============

Tile area in a fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's tile has a die of 39.312 x 157.14 um and a core of 38.88 x
156.6 um (6,088.6 um2), with 12 columns of 60 sites and 580 rows. The
floorplan sizes the columns from the scan netlist's cell area *A* at 56% and
1:4, as ceil(sqrt(A / 0.56 / 4) / 12 / 0.054 um) sites. A column of 60 sites
therefore holds at most 0.56 x 4 x 38.88 x 38.88 = 3,386 um2 of scan
netlist. The release's took 3,372.3 um2 (55.39% of the core at the
floorplan stage, signoff_3), 14 um2 or 0.4% below that bound. A 909 ps
netlist just over it would take 61 sites:

================== ======================= ===========================
figure             60 sites (release 1.1)  61 sites
================== ======================= ===========================
tile die           39.312 x 157.14 um      39.96 x 159.84 um
tile area          6,177.5 um2             6,387 um2 (limit 6,200)
utilization        55.4% at 3,372.3 um2    53.8% at 3,386 um2
top die            660.1 x 169.3 um        about 666.4 x 172.0 um
top die area       111,748 um2             about 114,600 um2 (limit
                                           113,000)
================== ======================= ===========================

Every pin of both levels would move as well. The grade therefore fixes the
columns at 60 sites (``fixed_column_sites`` in its tile settings) and keeps
release 1.1's die and core. The outline check allows 56% plus or minus one
point at the floorplan stage, so the grade's scan netlist must lie between
3,349 and 3,470 um2 (55% and 57% of 6,088.6 um2). That is 98 um2, or 2.9%,
above the release's. Vt swaps keep the footprint, and sizing and buffering
after placement give the rest of the speed.

Closing the grade
~~~~~~~~~~~~~~~~~

The released layout at 909 ps misses setup by about 4 ps in the tile and
18 ps in the top, and the tile's drop would exceed its share. We close these gaps
as follows. The row names are those of the design review (section 1.1 GHz
grade).

- Tile outline (G1). The tile takes release 1.1's die and core as fixed
  figures, and synthesis at 909 ps keeps the scan netlist within the band
  above.
- Vt (G2). Flops come from LVT and data cells from LVT first. Both clock
  trees stay SLVT as the release builds them, and repair takes SLVT only on
  cones with negative slack, within the 10% above.
- Tile setup. The window registers' bits reach up to three columns through
  an inverter and gates that synthesis shares between those columns, with
  50 to 90 loads a net. After global placement each such net gets one
  buffer for each group of at most 16 loads in a column, and each driver,
  the register included, moves to the centroid of what it then drives. The
  registers are not duplicated, because the RTL does not change. At global
  route this gained 19 ps (tile_1g1_place_1).
- Top setup. The row-mute gate, which synthesis shares among the 17 copies,
  is cloned beside each copy, so that ``rst_n`` climbs at the port over the
  west tile and runs east along the north row through SLVT repeaters every
  60 um, and every copy lies on a monotone path from the port. A second
  line of repeaters runs along the south strip to ``label_gap`` and the
  other loads. The main global route assigns layers to the most critical
  nets with their resistance in view, which takes the climb and the north
  line off M2 and M3 (top_1g1_place_1). The 250 ps outside budget stays.
- Tile drop (G4). The M5 straps stay on every second column boundary, since
  the pins lie on the tracks between them. The M6 pairs, which carry no
  signal pins and hold 1.1 mm of the tile's 185.7 mm of signal wire
  (signoff_3), go from a 5.4 um to a 4.32 um pitch. On release 1.1's routed
  tile with its grid rebuilt, the drop at 909 ps falls from 0.85% to 0.63%,
  while wider straps changed nothing (tile_1g1_ir_1). The top's grid does
  not change.
- Tile views and flat timing. In release 1.1 the views that the top's flow
  read were 11.6 ps optimistic in hold at SS (handoff_3), because their
  check arcs carry no derates and their clock-to-output arcs are the late
  ones. The grade's top flow reads views written as the hand-off views are,
  which lie within the hand-off distances of flat timing (setup 19 ps
  optimistic, hold 3 ps, either 5 ps pessimistic) at SS, TT and FF on
  release 1.1's tile, as ``make top-view-check`` shows. On the grade's own
  top, setup out of the tiles' ``scan_out`` reads 21.4 ps optimistic at SS,
  2.4 ps over that distance, with +114.9 ps of flat slack (signoff_1g1_1).
  The hand-off adds a late twin of each tile view for setup; read as a pair,
  setup out of a tile reads within 7.6 ps of flat timing, and the hand-off's
  view checks allow 10 ps for it (late_views_1). The grade's top flow still
  reads one view a corner. Flat timing had lost every coupling
  capacitor at a tile port, about 4 ps on such a net, and now reads each
  tile's extraction with its couplings kept and compares every net across
  a tile edge with the sum of both extractions.
- Release build (G5). The period is a variable of the constraints and the
  flow, and every other change above is a grade setting (flow/grades/) whose
  default is release 1.1's value. The 1.0 GHz build from the grade's commit
  must give release 1.1's netlists and DEFs. ``make signoff`` runs the
  command without ``--record``, so its ``record`` check compares each
  configuration with runs/signoff.csv.
- Bench and workload (G3). The grade's designs give ``clk`` 0.909 ns for
  the target and the bench, so the power workload and the drop are taken at
  the grade's period. The top's design reads revision 1's patched sources.

The grade's own figures come from its runs and are recorded there.
