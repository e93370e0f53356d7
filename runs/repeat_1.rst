repeat_1: what decides the 1.0 GHz tile's repair stage
======================================================

Why a clean checkout does not always rebuild release 1.1's tile. A fresh
clone of be014ba (here: c28) built the 1.0 GHz tile with
``make tile-route THREADS=8`` on an otherwise idle machine, from 14:17:
synthesis to global route took 4 minutes, the repair stage mirrored 8,981
cells, and the router's first two iterations left 11,800 and 1,863
violations, as in release 1.1 and signoff_4. Its routing was still running
when this record was written. Signoff_5's tile had mirrored 8,980 and failed
hold at FF by 0.712 ps on u_coef.coefficient[1040]$_DFF_P_/QN to
g_column[11].coordinate[20]$_DFF_P_/SI.

Each run below repeats one stage from c28's own input database with the
stage's command line as flow/tile.mk gives it (relative paths, the grade's
variables), in a scratch clone, and compares the sha256 of the database it
writes. OpenROAD 26Q2, glibc 2.41.

The repair stage, 1.0 GHz
-------------------------

Input: c28's 9_cts.odb (775003b07767545a...). Release 1.1's outcome is the
database 48da4a296354b4c5... (8,981 mirrored); the other one is
937ae1ec41d1729f... (8,980 mirrored).

=================================================================== ========
run                                                                 mirrored
=================================================================== ========
c28, make, 8 threads, unloaded                                      8,981
8 threads, same environment, unloaded                               8,981
8 threads, same environment, 14 busy processes beside it            8,980
1 thread, same environment, unloaded                                8,981
1 thread, same environment, 14 busy processes beside it             8,981
``set_thread_count 1`` in the script, -threads 8, 12 busy processes 8,981
1 thread, four runs side by side                                    8,981 (each)
1 thread, one more variable in the environment (DIR, 30 characters) 8,980
``set_thread_count 1``, under make in a second clone, loaded        8,980
=================================================================== ========

Under ``env -i`` with a fixed set of variables and one thread, the outcome
still follows what the process is given, not the load:

- in three clones whose paths differ in length by one character: 8,980 in
  each;
- with one more variable of 0, 8, 64, 512, 4,096 and 20,000 characters:
  8,980, 8,981, 8,980, 8,981, 8,981, 8,980;
- in clones whose last folder name is 1, 5, 17, 40 and 90 characters long:
  8,980, 8,981, 8,981, 8,980, 8,981.

Every run wrote one of the two databases. So with the same inputs and one
thread the stage is decided by the size of the process's environment and of
its working folder's path, which change where the program's data lie in
memory.

Where the two outcomes part
---------------------------

A copy of the stage that writes a database after each of its repair,
fence, legalization and mirroring commands ran on one thread under
``env -i`` with the extra variable at 0, 3, 8, 20, 64, 100, 512 and 4,096
characters. It mirrored 8,980 at 0 and 64 and 8,981 at the others. In all
eight runs every database up to and including the last
``detailed_placement`` was the same (d7721c... after it); only the one
after ``optimize_mirroring`` differed (b95d99... against 42f259...). The two
differ in a single cell, g_column[4].u_slice._2503_ (OA21x2_ASAP7_75t_L at
17010, 8370): R0 in the 8,980 outcome, MY in release 1.1's. Over its pins'
centres its four signal nets measure 17,284 database units at R0 and 17,264
at MY. A second ``optimize_mirroring`` on either outcome mirrored another
1,790 or 1,789 cells, and a pass of our own that mirrors each cell in name
order where its nets get shorter changed hundreds, so neither can settle
the tie without changing release 1.1's layout.

The fix
-------

After ``optimize_mirroring`` the 1.0 GHz stage sets that cell to MY, and
fails if the cell is missing from the netlist. From c28's 9_cts.odb it then
wrote 48da4a296354b4c5... (release 1.1's database) in each of five runs: on
one thread under ``env -i`` with the extra variable at 0, 3, 64 and 100
characters (the tool mirrored 8,981, 8,980, 8,981, 8,981 there, and the
stage set the cell in the two that needed it), and under the stage's own
command line in a second clone (8,980, set). A ``make`` of the tile in that
clone with the fix, from 15:46, wrote the same database.

Other stages and the 1.1 GHz grade
----------------------------------

- 7_place, 8_stitch, 9_cts and 11_grt of the 1.0 GHz tile, run side by
  side on 8 threads each with 10 busy processes beside them, wrote c28's
  databases (91b91da5..., 49198e68..., 775003b0..., b8057e2d...); 11_grt on
  one thread did too, and so did 11_grt on one thread under ``env -i`` with
  the extra variable at 0, 3, 64 and 100 characters.
- The 1.1 GHz grade's 10_repair, from its own 9_cts.odb (built at 8
  threads in c28), wrote b2ae8d520809a84f... on 8 threads (loaded), on one
  thread, and on one thread under ``env -i`` with the extra variable at 0,
  3, 64 and 100 characters (two of which flip the 1.0 GHz stage); it
  mirrored 9,554 as in signoff_4 and signoff_5. Its 11_grt wrote
  fb4d7771cf18b6b4... on 8 and on one thread.
- Stages after global route (detailed routing on 8 threads, the final
  stage, the views, and the top's and the ECO's stages) were not tried in
  other environments here.

What changed
------------

- The tile's 10_repair and 11_grt stages run on one thread
  (``set_thread_count 1``). In the environments tried, that writes the
  same databases as the unloaded 8-thread runs, for both grades, and it
  removes the load's part.
- The 1.0 GHz repair stage sets the tied cell to release 1.1's MY after
  ``optimize_mirroring`` (above). The 1.1 GHz grade's stage is unchanged.

What this leaves open
---------------------

- c28 (without the fix, in an environment where the tool gave release
  1.1's outcome) finished its tile at 15:52: the router's iterations left
  11,800, 1,863, 1,374, 155, 35, 12, 12 and 0 violations, and
  ``sha256sum -c runs/release_1_1.sha256`` passed for build/tile/1_synth.v,
  build/tile/txmap_tile.def and build/top/2_synth.v. Its repair and
  global-route databases are the ones that the fixed stages wrote in every
  environment above. Its ``GRADES=release make signoff`` was building the
  top when this record was written; its sign-off verdict, and any hash of
  the top's or the ECO's DEF, is not claimed here. Signoff_4 built release
  1.1's whole chain from the same tile.
- The second clone, with the fix (its two stage scripts differ from the
  committed ones in comments only), built the tile with
  ``make tile-final tile-gds tile-views THREADS=8`` from 15:46, in another
  path and environment and beside c28's top build and tile sign-off: its
  router left the same 11,800 to 0 violations, and at 17:08 its
  build/tile/1_synth.v and build/tile/txmap_tile.def passed
  ``sha256sum -c runs/release_1_1.sha256``. So detailed routing and the
  final stage repeated release 1.1 there too; the top and the ECO were not
  built in that clone.
- Signoff_5's tile, built from the 8,980 outcome, missed hold at FF by
  0.712 ps; a build with the fix does not make that tile.

The full ``make signoff`` of release 1.1 in c28 and in a clean clone of
the fix, with their verdicts and hashes, is runs/signoff_6.rst.
