=====================================================================
release-11: release bars of release 2.3 on the build of route-13
=====================================================================

The release bars ran on the layouts and sign-off runs of route-13 (clean
clone of commit 35b283e, empty build folder), by the two make commands
that ``make release`` runs one after the other:

- ``make -k -j 3 SIGNOFF_JOBS=3 release-grout_bank release-grout_engine
  release-grout_bank_1067 release-grout_engine_1067`` at 15:08:43, once
  the layouts were built, beside route-13's partition runs; it ended at
  17:27:28 (139 minutes) with exit 0. The partitions' layouts and figures
  are route-12's, so runs/signoff.csv held their rows already.
- ``make -k -j 2 SIGNOFF_JOBS=6 release-grout_dir
  release-grout_dir_1067`` at 18:36:22, after route-13 had written the
  top's figures; it ended at 19:55:38 (79 minutes) with exit 0, with
  ``make handoff`` beside it for its first three minutes.

(``make release`` gives the partitions four jobs at once; three were
given here so that the machine's 15 cores were not oversubscribed beside
the engine runs.) Every run passed, with the lock::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check held every main figure within 2% of runs/signoff.csv:
22 of 22 items for each bank configuration, 28 of 28 for each engine
configuration and 29 of 29 for each top configuration. The project's
own rows of signoff/pending carry no sign-off key, so they hold nothing
open.
