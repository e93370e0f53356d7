signoff_exit_1: make signoff fails on a level that is not signed off
====================================================================

The sign-off command exits 0 on an open run and on a partial one, and
scripts/signoff.sh took a level's step as passed on that exit status alone.
It printed each level's verdict line at the end, but ``make signoff`` still
exited 0 after a SIGNOFF OPEN run. A block owner reads the exit status, so a
level must count as failed unless its last verdict line reads SIGNOFF PASS.

Fix
---

Each level's run is now a step of its own (``tile_signoff``, ``top_signoff``)
through ``signoff_level`` in scripts/steps.sh. It keeps the command's output
in the step's log, adds a ``verdict:`` line and fails unless the command
exited 0 and its last verdict line is SIGNOFF PASS. ``make signoff`` exits
non-zero if any step fails, so it now fails on an open, partial or failed
level as well as on any own check.

Seen failing
------------

A clone of the working tree on the signoff_1 tile database, with a goal set
below the tile's area (die area at most 5,000 um2 against 6,177.5) and a
pending row for it, so that the command ends the whole run OPEN. The step
was run through the same functions that scripts/signoff.sh uses, on 4
threads::

    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6177.5 (at most 5000) [open: demonstration of an open run: a goal set below the tile's area]
    SIGNOFF OPEN txmap_tile (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    verdict: SIGNOFF OPEN txmap_tile (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL tile_signoff
    exit 1

The command itself exited 0 on that run, which the old step took as a pass.

Other changes to the script
---------------------------

- The own checks run beside the top's sign-off run, at most two at a time,
  since each is one thread and a flat session holds about 5.5 GB. signoff_1
  ran them one after another for 32 minutes after the top's run.
- ``clock_insertion`` runs at SS and at FF (``clock_insertion_SS``,
  ``clock_insertion_FF``), and the script also gives early arrivals with the
  early derate, for hold between abutting blocks (runs/insertion_ff_1.rst).

Not checked here: the whole ``make signoff`` with the new step order, which
signoff_2 ran.
