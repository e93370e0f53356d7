row_1: a row of four blocks
===========================

Until now the block was only simulated alone, with its neighbours emulated
by the testbench. tests/row/txmap_row_tb.sv places four ``txmap`` instances
of the RTL side by side. The links between abutting blocks are plain wires,
and each wrap route carries exactly two ``clk`` registers (block 3's
``elink_out`` to block 0's ``wlink_in``, block 0's ``wlink_out`` to block 3's
``elink_in``). Each block has its own AHB master, which waits for the core to
leave reset, writes CTRL with the mute set and its wrap bits (block 0
``west_wrap``, block 3 ``east_wrap``), loads the default tables and reads
CTRL back. The four blocks are unmuted only after the last load, as the
integration notes require.

The row then takes 128 random labels a cycle, block b getting labels 32b to
32b+31. The expected samples come from the serial symbol stream
n = 128 group + 32 b + k, through the reference functions of the single-block
testbench, never from the link wiring. Every sample word of the four blocks
is compared at latency 14, together with ``smp_valid``. One word in the
middle of the run is sent with ``lbl_valid`` low, so that the latency of
``smp_valid`` is seen in every block. scripts/checks/row.sh builds the bench
with Verilator and runs 3,000 live cycles.

Results
-------

::

    ROW PASS: 4 blocks, 3000 live cycles, samples checked per block 576384 576384 576384 576384, 0 mismatches, smp_valid rose at edge 4638 in every block (unmutes posted at edge 4612), latency 14 in every block (lbl_valid low at edge 6139, smp_valid low at edge 6153), 2 wrap registers each way

The same line came out on the release RTL and on revision 1 (the patched
copy in build/eco/src/rtl, with the release bench and with the patched one).
Seeds 2 (3,000 cycles) and 3 (20,000 cycles, 3,840,384 samples a block) also
passed on the release RTL. A run takes about 100 s on 3 threads, nearly all
of it the build. The check is in ``make ci`` for both RTL copies.

Bad inputs
----------

================================== ================================================
input                              verdict
================================== ================================================
one register on each wrap route    FAIL, 44,021 and 54,850 samples off in blocks 0
                                   and 3
three registers on each wrap route FAIL, blocks 0 and 3
block 0's ``west_wrap`` clear      FAIL, 44,020 samples off in block 0 only
block 3's ``east_wrap`` clear      FAIL, 54,993 samples off in block 3 only
west wrap tap at the first delay   FAIL, block 0
register instead of the second
link output register on the        FAIL, about 99,000 samples off in every block
falling ``clk`` edge
missing RTL folder or file         FAIL, named
================================== ================================================

The falling-edge fault (``posedge`` changed to ``negedge`` on the link output
register of txmap_window.sv, in a copy) passed all twelve runs of the
single-block testbench, which samples the link outputs at the falling edge,
before such a register updates. In a row the neighbour's first delay
register then takes the next group's symbols. This is a weakness of the
single-block testbench, which the row check covers. The wrong wrap tap is
also caught by the single-block run wrap_west.

Not run
-------

- Different tables in different blocks, a table reload of the row, staggered
  unmutes and resets during traffic.
- Netlists of the row, and timing between blocks (the link budgets are
  checked at each block's ports by the sign-off command).
