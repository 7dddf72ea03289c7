======================================================================
handoff-11: hand-off of release 2.2 at commit 2862006, both grades
======================================================================

``make handoff`` ran in the build of run route-11 (clean clone of commit
2862006, empty build folder), after route-11's own checks, beside the top
runs of release-9 and the second run of ``grout_dir``. It wrote every view
of the three levels, 13 a level with the constraints of each mode at each
grade, and ended with exit 0 after 131 s::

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
grout_bank   163.5         91.9
grout_engine 223.9         135.4
grout_dir    363.7         220.4         167.4           100.8
============ ============= ============= =============== ===============

Against handoff-10 the bank's mean arrival fell from 172.5 to 163.5 ps at
SS and the top's rose from 340.9 to 363.7 ps; the engine's is unchanged.

Abstract less flat slack over the judged arcs (limits 5 ps optimistic and
10 ps pessimistic), with each gate input timed on its own on both sides:

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.7 ps          -1.3 ps
grout_engine 4,796     +3.9 ps          -3.8 ps
grout_dir    3,480     +3.9 ps          -4.5 ps
============ ========= ================ ================

The bank's widest are ``close_count[3]`` (+0.7 ps, setup at FF) and
``dirty_data[15]`` (-1.3 ps, setup at SS). The engine's and the top's
widest are on the scan input into the engine, ``scan_in[4]`` (engine
+3.9 ps hold and -3.8 ps setup at FF; top +3.9 ps hold and -4.5 ps setup
at SS). The read-back is timed at the layout's grade (937.5 ps).

No port arc of a bank passes a macro pin (integration notes, section 9.1,
read in run handoff-1 and not again here), so the macro check derate of
release 2.2 reaches no arc of the bank's views.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
