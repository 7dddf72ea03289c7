=====================================================================
handoff-8: hand-off of release 2.0 at commit deae3b4, both grades
=====================================================================

``make handoff`` ran in the build of run route-8 (clean clone of commit
deae3b4, empty build folder), beside the top runs of ``make release``. It
wrote every view of the three levels, 13 a level with the constraints of
each mode at each grade, and ended with exit 0 after 90 s::

    grout_bank     13 views whole
    grout_engine   13 views whole
    grout_dir      13 views whole
    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

The views come from each level's layout and its sign-off run of the
1066.7 MHz configuration, whose parasitics are those of the 937.5 MHz run
of the same layout. ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` hold the
1066.6 ps clk period, ``LEVEL.func_1067.sdc`` and ``LEVEL.shift_1067.sdc``
937.5 ps, and each ends with the mean arrivals (top, clk: 369.4 ps at SS,
213.1 ps at FF).

Abstract less flat slack over the judged arcs (limits 5 ps optimistic and
10 ps pessimistic), with each gate input timed on its own on both sides:

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.3 ps          -0.7 ps
grout_engine 4,796     +2.4 ps          -2.9 ps
grout_dir    3,480     +1.7 ps          -1.7 ps
============ ========= ================ ================

The read-back is timed at the layout's grade (937.5 ps). The differences
do not depend on the period, since both sides are timed at the same one.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
