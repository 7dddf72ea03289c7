======================================
release-2: release 1.1 of GROUT-DIR
======================================

Release 1.1 was made from one clean checkout of commit 7e9c490 with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` (runs route-7
and checks-7), then ``make release`` and ``make handoff`` side by side
(run handoff-3). ``make release`` runs the sign-off command with
``--release`` on every level, the two partitions side by side and then the
top. It took 69.0 minutes and ended with exit 0::

    SIGNOFF PASS grout_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS grout_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` an open item fails and the record check compares every
figure with runs/signoff.csv, which the route-7 runs had written. The
release runs took longer than those of release 1.0 (54.5 minutes) because
``make handoff`` and other runs shared the machine.

The figures of every target are those of route-7 and checks-7, listed in
that record and in the README. ``make handoff`` built and checked every
view but its read-back of the top's abstract missed on 11 AHB read-data
hold arcs by up to 5.3 ps beyond its own limit (run handoff-3), which
signoff/pending lists as handoff_readback. Release 1.1 is therefore
signed off and released with that miss of the project's own hand-off
check open.
