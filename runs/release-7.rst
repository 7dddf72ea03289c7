=====================================================================
release-7: release bars of release 2.0 at commit 8e0e8cc
=====================================================================

The release bars ran on the layouts and sign-off runs of route-9 (clean
clone of commit 8e0e8cc, empty build folder), with the rules of
``make release``: the four partition configurations side by side
(``release-grout_bank``, ``release-grout_bank_1067``,
``release-grout_engine``, ``release-grout_engine_1067``), started once
route-9's layouts were built and while its partition runs were going,
then the two tops side by side (``release-grout_dir``,
``release-grout_dir_1067``, 6 jobs each), started once route-9's
partitions had passed, beside route-9's top runs. The partitions took
94.7 minutes and the tops 63.4, and every run ended in PASS::

    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run adds ``record`` to the checks of route-9. It compared each
run's main figures with runs/signoff.csv as route-9 wrote it (the top's
rows at 00:29, before the top release runs reached that check), every
figure equal, and allows no open item.

The two groups were started by hand in the order of ``make release``
rather than by one ``make release`` command, so that they could use the
cores left free by route-9's runs. The partition group ran with two jobs
a configuration where ``make release`` gives three; the commands, build
and checks are otherwise those of ``make release``.

make release as one command
===========================

``make release`` then ran as one command on the same build and commit,
with its output in a folder of its own (``BUILD`` set to a scratch folder
beside the build, so the runs above were kept; the configurations read
route-9's layouts and sign-off reports from the build as always), beside
a CI run for its first 50 minutes. It ended with exit 0 after 151.5
minutes, the partitions with three jobs each and the tops with six, and
gave the same six verdicts::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
