======================================
release-5: release 1.2 at commit 30507a2
======================================

``make release`` ran in the build of run eco-3 (clean clone of commit
30507a2), right after its ``make signoff``: the partitions side by side,
then grout_dir and grout_dir_eco side by side, each as ``signoff run
CONFIG --release``. It ended with exit 0 after 87.9 minutes::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grout_dir_eco: 31 passed; not applicable: antenna, rebuilt, faults

The layouts are those of run release-4, byte for byte, and so are the
verdicts. The hand-off views of the same build are run handoff-7.
