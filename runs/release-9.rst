=====================================================================
release-9: release bars of release 2.2 at commit 2862006
=====================================================================

The release bars ran on the layouts and sign-off runs of route-11 (clean
clone of commit 2862006, empty build folder). ``make release`` was started
as one command once the top's layout was built, beside route-11's
partition runs. That first start had no locked files beside the clone; it
was stopped after 35 minutes and started again once they were there. It
ran the four partition configurations side by side and then the two tops
side by side, and every partition run passed, with the lock::

    SIGNOFF PASS grout_bank_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine_1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir_1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``release-grout_dir`` was stopped by hand in that command: route-11's run
of ``grout_dir`` had been killed for want of memory before it wrote its
figures, so runs/signoff.csv still held route-10's figures for that
configuration, and the release run's ``record`` check, which holds each
main figure within 2% of that file, would have compared the new layout
with the old (the top's hold slack moved from 12.1 to 11.7 ps, 3.3%).
``make release-grout_dir`` was started again ten minutes after the second
run of ``grout_dir``, which wrote the configuration's figures (00:37)
before the release run wrote its report (00:44); the release run
took 62 minutes and its record check passed 29 of 29 figures::

    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first ``make release`` command ended in error because of the stopped
run; the six release runs that stand are the five of that command and the
second ``release-grout_dir``. A release run adds ``record`` to the checks
of route-11 and allows no open item. The project's own rows of signoff/pending carry no sign-off
key, so they hold nothing open.
