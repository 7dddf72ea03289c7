=====================================================================
handoff-9: hand-off of release 2.0 at commit 8e0e8cc, both grades
=====================================================================

``make handoff`` ran in the build of run route-9 (clean clone of commit
8e0e8cc, empty build folder), after route-9 and the release runs of
release-7. It wrote every view of the three levels, 13 a level with the
constraints of each mode at each grade, and ended with exit 0 after
96 s::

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
937.5 ps, and each ends with the mean arrivals (top, clk: 323.6 ps at SS,
193.7 ps at FF; hclk 153.6 and 95.1 ps). The partitions' read-back
figures equal handoff-8's, since their layouts and sign-off runs are
unchanged.

Abstract less flat slack over the judged arcs (limits 5 ps optimistic and
10 ps pessimistic), with each gate input timed on its own on both sides:

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.3 ps          -0.7 ps
grout_engine 4,796     +2.4 ps          -2.9 ps
grout_dir    3,480     +3.4 ps          -3.7 ps
============ ========= ================ ================

The top's widest differences are on scan ports into the engine
(``scan_in[5]``: +3.4 ps hold at SS, -3.7 ps setup at FF), against +1.7
and -1.7 ps in handoff-8. The read-back is timed at the layout's grade
(937.5 ps).

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
