=====================================================================
release-10: release bars of release 2.2 on the build of route-12
=====================================================================

The release bars ran on the layouts and sign-off runs of route-12 (clean
clone of commit 31045c5, empty build folder), by the two make commands
that ``make release`` runs one after the other, each started as soon as
its inputs were complete:

- ``make -k -j 3 SIGNOFF_JOBS=3 release-grout_engine
  release-grout_engine_1067 release-grout_bank release-grout_bank_1067``
  at 02:36:40, once route-12's bank runs had ended, beside its engine
  runs; it ended at 04:39:54 (123 minutes) with exit 0.
- ``make -k -j 2 SIGNOFF_JOBS=6 release-grout_dir
  release-grout_dir_1067`` at 05:43:30, once route-12's top runs had
  written their figures; it ended at 06:50:57 (67 minutes) with exit 0.

(``make release`` gives the partitions four jobs at once; three were
given here so that the machine's 15 cores were not oversubscribed beside
the engine runs.) Every run passed, with the lock::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run adds ``record`` to the checks of a sign-off run and allows
no open item. The record check held every main figure within 2% of
runs/signoff.csv: 22 of 22 figures for each bank configuration, 28 of 28
for each engine configuration and 29 of 29 for each top configuration.
The project's own rows of signoff/pending carry no sign-off key, so they
hold nothing open.
