======================================
release-4: release 1.2 of GROUT-DIR
======================================

``make release`` ran in the build of run eco-2 (clean clone of commit
7dde44f), right after its ``make signoff``: the partitions side by side,
then grout_dir and grout_dir_eco side by side, each as ``signoff run
CONFIG --release``. It ended with exit 0 after 86.3 minutes::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_eco: 31 passed; not applicable: antenna, rebuilt, faults

This is the first release run of grout_dir_eco that ended: run release-3
was stopped with it unfinished. With it, all four configurations of
release 1.2 pass the sign-off command's release bars on one build. The
hand-off views of the same build are run handoff-5.
