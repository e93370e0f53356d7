Dipper-TXMAP interface
======================

This note gives what is seen at the block's ports and registers. The data
formats, the mapping and the filter are in the specification; the rules here
are the ones a testbench or a driver needs on top of them.

Top ports
---------

================= ====== ===== ======== ====================================================
port              width  dir   clock    description
================= ====== ===== ======== ====================================================
``clk``           1      in             core clock, 1.0 GHz
``rst_n``         1      in    clk      core reset, active low, synchronous
``hclk``          1      in             AHB-Lite clock, 400 MHz, asynchronous to ``clk``
``hresetn``       1      in    hclk     bus reset, active low, synchronous
``lbl_data``      416    in    clk      32 labels, label j in bits [13j+12:13j]
``lbl_valid``     1      in    clk      label word valid
``smp_data``      1536   out   clk      48 samples x 4 dimensions x 8 bits
``smp_valid``     1      out   clk      sample word valid
``wlink_in``      48     in    clk      west neighbour's symbols 29 to 31
``wlink_out``     48     out   clk      own symbols 0 to 2
``elink_in``      48     in    clk      east neighbour's symbols 0 to 2
``elink_out``     48     out   clk      own symbols 29 to 31
``hsel``          1      in    hclk     AHB-Lite slave select
``haddr``         12     in    hclk     byte address
``htrans``        2      in    hclk     IDLE, BUSY, NONSEQ, SEQ
``hwrite``        1      in    hclk     write
``hsize``         3      in    hclk     only 3'b010 (word) is supported
``hburst``        3      in    hclk     ignored
``hprot``         4      in    hclk     ignored
``hmastlock``     1      in    hclk     ignored
``hwdata``        32     in    hclk     write data
``hready``        1      in    hclk     previous transfer complete
``hrdata``        32     out   hclk     read data
``hreadyout``     1      out   hclk     transfer done
``hresp``         1      out   hclk     0 OKAY, 1 ERROR
``scan_en``       1      in             scan shift enable; also the clock gates' test enable
``scan_in``       21     in             scan chain inputs
``scan_out``      21     out            scan chain outputs
================= ====== ===== ======== ====================================================

Link words hold three 16-bit symbols, the earliest in bits [15:0]. In the RTL the
scan outputs are tied low; the chains are stitched in the layout.

Tile ports
----------

================= ====== ===== ==============================================================
port              width  dir   description
================= ====== ===== ==============================================================
``clk``           1      in    core clock
``rst_n``         1      in    core reset from the top's reset register, active low, synchronous
``lbl_in``        26     in    labels 2i ([12:0]) and 2i+1 ([25:13]) from the input register
``sym_out``       32     out   symbols 2i ([15:0]) and 2i+1 ([31:16]), stage 3 register
``win_in``        128    in    window symbols 2i-3 ([15:0]) to 2i+4 ([127:112]), stage 9
``smp_out``       96     out   slot s, dimension d in bits [8(4s+d)+7:8(4s+d)], stage 13 register
``bc_we``         1      in    table write strobe, one cycle
``bc_sel``        1      in    0 permutation table, 1 coefficient table
``bc_addr``       8      in    entry address
``bc_data``       10     in    entry data (permutation: [5:0])
``scan_en``       1      in    scan shift enable, clock gate test enable
``scan_in``       4      in    scan chain inputs
``scan_out``      4      out   scan chain outputs
================= ====== ===== ==============================================================

The tile registers the broadcast bus at its pins and writes the table at the
next edge. Permutation entries use addresses 0 to 63; coefficient entry (s, k, m)
uses address 64 s + 8 k + m. A write to an address outside these changes
nothing. Only the strobe register has a reset.

Register map
------------

Word registers on ``haddr[11:0]``. Reset values are those after ``hresetn``,
except where a field lives in the core, whose values follow ``rst_n``. The
table gives revision 1 (release 1.1). Revision 0 (release 1.0) is the same but
for STATUS[2], which reads 0, and INFO[23:16], which reads 0.

======== ======== ====== ========= ====================================================
address  name     access reset     fields
======== ======== ====== ========= ====================================================
0x000    CTRL     RW     0x1       [0] mute, [1] west_wrap, [2] east_wrap (core fields)
0x004    STATUS   RO     0x3       [0] output muted, [1] core in reset (both
                         during    follow the core, not ``hresetn``),
                         ``rst_n`` [2] label_gap (core field, sticky)
0x008    TADDR    RW     0x0       [8] table select (0 permutation, 1 coefficients),
                                   [7:0] entry address
0x00C    TDATA    WO     \-        [9:0] entry data; reads return 0
0x010    INFO     RO     0x011007  [7:0] taps per phase (T), [15:8] tiles,
                                   [23:16] revision
======== ======== ====== ========= ====================================================

CTRL reads return the core's own values through synchronizers, so a CTRL read
shows the mute that the core acts on, including a mute set by either reset. The
reset value 0x1 holds once the synchronizers have settled after a core reset.
A read of CTRL or STATUS shows a change of a core field within three ``hclk``
cycles of the core edge that made it. The three ``hclk`` cycles run to the edge
at which the master samples ``hrdata``; an earlier read may show either value.
STATUS[0] is set while the output register row is muted (it clears 17 cycles
after an unmute, plus the synchronizer). STATUS[1] is set while the bus side sees
``rst_n`` low. TADDR[7:0] increments by one, wrapping from 255 to 0, after each
TDATA write that gets OKAY; TADDR[8] does not change. Unused bits read as 0 and
are ignored on writes.

STATUS[2] is set when the input register holds a word with ``lbl_valid`` low
while the commanded mute is clear, and stays set until the core executes a CTRL
write with mute 0 or ``rst_n`` is asserted. If both happen at one edge it stays
set. A mute, ``hresetn`` and STATUS reads leave it as it is. The specification
(Label gap flag) gives the edges and what a read shows around each reset.

Transfers
---------

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers, and cycles without ``hsel``,
get a zero-wait OKAY.

======================================== ============================================
transfer                                 response
======================================== ============================================
read of any mapped register              OKAY, no wait state
write of TADDR                           OKAY, no wait state
write of CTRL                            wait states until the core has executed it,
                                         then OKAY
write of TDATA, core muted               wait states until the core has written the
                                         entry, then OKAY
write of TDATA, core not muted           wait states until the core has judged it,
                                         then ERROR; no table changes
write of CTRL or TDATA while the bus     ERROR at once
side sees the core in reset
write of CTRL or TDATA pending when the  ERROR
bus side sees the core reset begin
write of STATUS or INFO                  ERROR, no wait state
any access with ``hsize`` other than     ERROR, no wait state
word, or ``haddr[1:0]`` not 0
any access to an unmapped address        ERROR, no wait state
======================================== ============================================

ERROR is the two-cycle AHB-Lite response: ``hreadyout`` low with ``hresp`` high,
then ``hreadyout`` high with ``hresp`` high. A write that waits for the core takes
at most 16 ``hclk`` cycles in its data phase. ``hrdata`` is valid in the data
phase of a read with OKAY and is zero otherwise.

Where requests meet
-------------------

- CTRL and TDATA writes reach the core through one request path and are executed
  one at a time, in bus order. The bus holds each one until the core's verdict,
  so no second request can overtake or overlap it.
- A TDATA write is judged at the core's edge against the commanded mute, not the
  output's mute. A TDATA write that follows an unmute is refused with ERROR,
  however soon it follows.
- A CTRL read that follows a CTRL write returns the written value, and a
  STATUS read that follows a CTRL write with mute 0 shows ``label_gap`` clear
  unless the input register has held a word with ``lbl_valid`` low since.
- A TADDR write takes effect for the next TDATA write. TADDR increments only on
  OKAY, so a refused write can be retried without rewriting TADDR.
- The same table entry written twice keeps the later value.
- A table write and the datapath's read of the same entry meet only while the
  output is muted, so the order is free: no sample read during a table write
  leaves the block.
- A CTRL write and a reset of either domain: the reset wins, and the mute ends
  set. The write is answered ERROR if the bus side sees the core reset before the
  acknowledge, and OKAY if it sees the acknowledge first or both at the same
  ``hclk`` edge. An OKAY always means that the core carried the write out.
- A CTRL or TDATA write pending when ``hresetn`` falls is dropped without a
  response. The core may still carry it out if its request had already been
  seen, so a table entry can change although the transfer was dropped; the mute
  ends set either way.
- The link outputs are never muted. A neighbour's table load is seen in this
  block's window, so the integrator mutes every block of the row before any
  table load and unmutes after the last.
