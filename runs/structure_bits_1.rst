structure_bits_1: AHB structure waivers bit by bit
==================================================

The three top configurations (signoff/txmap.toml, signoff/txmap_rev1.toml,
signoff/txmap_1g1.toml) allowed ``unread_input`` on all of ``hwdata`` and
``htrans`` and ``constant_output`` on all of ``hrdata``. In the sign-off
command a bus's name means every bit, so the structure check would have
passed a CTRL, STATUS or TADDR read bit left constant, or a register or
table bit of ``hwdata`` left unread. Revision 1 turned ``hrdata[16]`` from a
constant into a driven output, and the check reported the same before and
after.

Each configuration now names the waived bits one by one, with a reason that
is true of those bits. The command has no wildcard but ``*``, and
``hwdata[1*]`` would also take the read bit ``hwdata[1]``.

=================== ===================================== ======================================
port                revision 0 (txmap)                    revision 1 (txmap_rev1, txmap_1g1)
=================== ===================================== ======================================
``htrans`` unread   [0]                                   [0]
``hwdata`` unread   [31:10]                               [31:10]
``hrdata`` constant [11:9], [31:13]                       [11:9], [15:13], [31:17]
=================== ===================================== ======================================

``hburst``, ``hprot`` and ``hmastlock`` stay listed whole, since no bit of
them is read. The read data bits driven are [8:0] (CTRL, STATUS, TADDR and
INFO's tap count) and [12] (INFO's tile count, 16), and in revision 1 also
[16] (INFO's revision, 1).

Runs
----

``signoff run --only structure`` with the new configurations, each with its
own ``--out``, on the final databases of signoff_5 (a clean-clone build on
8 threads, runs/signoff_5.rst)::

    txmap_1g1
    PASS  structure    7 of 7 items passed, 42 s
            note: latches that are listed: 48
            note: constant outputs that are listed: 21
            note: unread inputs that are listed: 31

    txmap (revision 0, on signoff_5's 1.0 GHz top, whose synthesized
    netlist equals release 1.0.1's while its layout does not)
    PASS  structure    7 of 7 items passed, 37 s
            note: latches that are listed: 48
            note: constant outputs that are listed: 22
            note: unread inputs that are listed: 31

In the grade's run the 21 constant outputs are the 21 waived ``hrdata`` bits
(22 in revision 0), and the 31 unread
inputs are ``hburst`` (3), ``hprot`` (4), ``hmastlock``, ``htrans[0]`` and
the 22 waived ``hwdata`` bits.

Seen failing
------------

A copy of the grade's final database with the input buffer of ``hwdata[5]``
moved onto ``hwdata[6]``'s net, so that ``hwdata[5]`` is read by nothing,
and a copy of the configuration that points at it::

    moved 1 sinks of hwdata[5] to hwdata[6]
    FAIL  structure    6 of 7 items passed, 43 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": hwdata[5]

The copy was not run against release 1.2's whole-bus waivers.

Not run
-------

signoff/txmap_rev1.toml reads the 1.0 GHz ECO's database, which signoff_5
had not built when this record was written (runs/signoff_5.rst), so its
structure check with the new waivers has not run. Its bit lists equal the
grade's, which passed on the same revision.
