======================================
release-3: release 1.2 of GROUT-DIR
======================================

The release bars of release 1.2 ran in the build of run eco-1. ``make
release`` is the partitions side by side, then grout_dir and
grout_dir_eco side by side; its steps were started as make targets of
their own as soon as each configuration's sign-off run had ended
(``release-grout_bank`` and ``release-grout_engine`` on commit ea5a1a0,
``release-grout_dir`` on ea5a1a0 and ``release-eco`` on 5919f83, whose
base is the same)::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of grout_dir_eco (``make release-eco``) was still running
when this record was written. Every check it had finished had passed
(lock, placement, size, structure, frozen, design, lvs, crossings,
routing, parasitics, electrical, slack, corners, rtl, grid, constrained,
exceptions, clocks, sdc, equiv, power, macros, bench, coverage, ir); its
verdict is not recorded here,
so release 1.2 is not yet released under the sign-off command's release
bars at grout_dir_eco. The hand-off views are recorded in run handoff-4.
