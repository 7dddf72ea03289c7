=====================================================================
release-6: release bars of release 2.0 at commit deae3b4
=====================================================================

The release bars ran on the layouts and sign-off runs of route-8 (clean
clone of commit deae3b4, empty build folder), with the rules of
``make release``: the four partition configurations side by side
(``release-grout_bank``, ``release-grout_bank_1067``,
``release-grout_engine``, ``release-grout_engine_1067``, 4 jobs each),
started while route-8's engine runs were still going, then the two tops
side by side (``release-grout_dir``, ``release-grout_dir_1067``), started
once route-8's partitions had passed, beside the end of route-8 and run
handoff-8. The partitions took 69.7 minutes and the tops 73.1, and every
run ended in PASS::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run adds ``record`` to the checks of route-8, which compared
each run's main figures with runs/signoff.csv as route-8 wrote it, and
allows no open item.

The two groups were started by hand in the order of ``make release``
rather than by one ``make release`` command, so that they could use the
cores left free by route-8's runs. The commands and build are
those of ``make release``.
