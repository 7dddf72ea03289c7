=====================================================================
release-8: release bars of release 2.1 at commit eae6d78
=====================================================================

The release bars ran on the layouts and sign-off runs of route-10 (clean
clone of commit eae6d78, empty build folder), with the targets that
``make release`` runs: the four partition configurations side by side
(``release-grout_bank``, ``release-grout_bank_1067``,
``release-grout_engine``, ``release-grout_engine_1067``), started once
route-10's partition layouts were built and while its partition runs were
going, then the two tops side by side (``release-grout_dir``,
``release-grout_dir_1067``), started ten minutes after route-10's top runs,
once its partitions had passed. The partitions took 126.8 minutes and the
tops 92.2, and every run ended in PASS::

    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run adds ``record`` to the checks of route-10. It compared each
run's main figures with runs/signoff.csv as route-10 wrote it, every
figure equal, and allows no open item. The project's own rows of
signoff/pending (bank mutant 94 and the clock gate that never closes)
carry no sign-off key, so they hold nothing open.

The two groups were started by hand in the order of ``make release``
rather than by one ``make release`` command, so that they could use the
cores left free by route-10's runs. The partitions ran with two jobs a
configuration and the tops with four, where ``make release`` gives three
and six; the commands, build and checks are otherwise those of
``make release``. ``make release`` was not run again as one command on
this build.
