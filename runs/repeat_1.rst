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
its working folder's path: what they change is where the program's data lie
in memory, and the hold repair or the legalization breaks a tie by that
(inferred from these runs; the tie was not found in the tool's source). A
version of the stage that wrote a database after each command gave 8,980
both unloaded and loaded, so the command at which the two outcomes part was
not isolated. On 8 threads, the threads' scheduling adds a second
dependence.

Other stages and the 1.1 GHz grade
----------------------------------

- 7_place, 8_stitch, 9_cts and 11_grt of the 1.0 GHz tile, run side by
  side on 8 threads each with 10 busy processes beside them, wrote c28's
  databases (91b91da5..., 49198e68..., 775003b0..., b8057e2d...); 11_grt on
  one thread did too. These were run in one environment only.
- The 1.1 GHz grade's 10_repair, from its own 9_cts.odb (built at 8
  threads in c28), wrote b2ae8d520809a84f... on 8 threads (loaded) and on
  one thread, mirroring 9,554 as signoff_4 and signoff_5; its 11_grt wrote
  fb4d7771cf18b6b4... on both. Not tried under other environments or paths.

What changed
------------

The tile's 10_repair and 11_grt stages now run on one thread
(``set_thread_count 1``). In the environment tried, that writes the same
databases as the unloaded 8-thread runs, for both grades, and it removes the
load's part. It does not remove the environment's and the path's part:
a clean checkout still rebuilds release 1.1's 1.0 GHz tile only where they
happen to give 8,981, and elsewhere it builds signoff_5's tile.

What this leaves open
---------------------

- The tile built in the other outcome misses hold at FF by 0.712 ps
  (signoff_5). Its top and ECO were not built to the end here, so their
  figures in that outcome were not measured.
- The ECO's frozen start, its goals (against release 1.0.1's figures) and
  runs/signoff.csv's records are bound to release 1.1's layout, which a
  build in the other outcome does not have; they can't hold there.
