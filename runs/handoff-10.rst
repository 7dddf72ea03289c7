======================================================================
handoff-10: hand-off of release 2.1 at commit eae6d78, both grades
======================================================================

``make handoff`` ran in the build of run route-10 (clean clone of commit
eae6d78, empty build folder), after route-10, beside the top runs of
release-8. It wrote every view of the three levels, 13 a level with the
constraints of each mode at each grade, and ended with exit 0 after
about 90 s::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

The views come from each level's layout and its sign-off run of the
1066.7 MHz configuration, whose parasitics are those of the 937.5 MHz run
of the same layout. ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` hold the
1066.6 ps clk period, ``LEVEL.func_1067.sdc`` and ``LEVEL.shift_1067.sdc``
937.5 ps, and each ends with the mean arrivals, as listed below (ps).

============ ============= ============= =============== ===============
level        clk, SS       clk, FF       hclk, SS        hclk, FF
============ ============= ============= =============== ===============
grout_bank   172.5         101.8
grout_engine 223.9         135.4
grout_dir    340.9         202.0         169.3           102.6
============ ============= ============= =============== ===============

The top's mean arrival at SS rose from 323.6 to 340.9 ps against
handoff-9, with the new partitions' views that its tree balances.

Abstract less flat slack over the judged arcs (limits 5 ps optimistic and
10 ps pessimistic), with each gate input timed on its own on both sides:

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.2 ps          -0.6 ps
grout_engine 4,796     +3.9 ps          -3.8 ps
grout_dir    3,480     +2.9 ps          -4.0 ps
============ ========= ================ ================

The engine's widest differences are on its scan inputs (``scan_in[4]``:
+3.9 ps hold and -3.8 ps setup at FF), and its input ports' widest on
``cfg_home[0]`` (+2.8 ps hold and -2.6 ps setup at FF). The top's widest
are on its scan inputs into the engine (``scan_in[4]``: +2.9 ps hold and
-4.0 ps setup at SS). The read-back is
timed at the layout's grade (937.5 ps).

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
