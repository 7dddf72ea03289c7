=====================================================================
handoff-7: hand-off of release 1.2 at commit 30507a2
=====================================================================

``make handoff`` ran in the build of runs eco-3 and release-5 (clean
clone of commit 30507a2, empty build folder), after ``make release``. It
wrote every view of the three levels and ended with exit 0 after 67 s::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

Abstract less flat slack over the judged arcs (limits 5 ps optimistic
and 10 ps pessimistic), as in run handoff-6:

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.8 ps          -1.3 ps
grout_engine 4,796     +0.9 ps          -1.1 ps
grout_dir    3,480     +2.1 ps          -1.9 ps
============ ========= ================ ================

Every LEF, Liberty, SDC and netlist view is byte for byte that of run
handoff-6, which was written from the eco-2 build. The SPEF files differ
only in their ``*DATE`` line. The GDS files have the same records and
differ only in the BGNLIB and BGNSTR records, which hold the time
stamps.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
