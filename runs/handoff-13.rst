=====================================================================
handoff-13: hand-off of release 2.3 from run route-13, both grades
=====================================================================

``make handoff`` ran in the build of run route-13 (clean clone of commit
35b283e, empty build folder) after route-13's own checks, beside the top
runs of release-11, from 18:36:27 to 18:39:50. It wrote every view of the
three levels, 13 a level with the constraints of each mode at each
grade, and ended with exit 0::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

An earlier start of the target at 15:25, while the top's sign-off runs
had not yet begun, stopped for want of the top's sign-off netlist; its
folder was deleted before this run.

The bank's and the engine's views are those of handoff-12 (route-12's
build): their Liberty views, abstracts, netlists and constraints are
byte for byte the same, and their SPEF and GDS files differ only in
date stamps (the SPEF ``*DATE`` line and the GDS structures' time
stamps); their read-back tables are equal. The top's views are new but
for its LEF abstract, which is unchanged. The
mean arrivals that the constraints end with (ps):

============ ============= ============= =============== ===============
level        clk, SS       clk, FF       hclk, SS        hclk, FF
============ ============= ============= =============== ===============
grout_bank   163.5         91.9
grout_engine 223.9         135.4
grout_dir    334.0         200.6         156.8           92.0
============ ============= ============= =============== ===============

The top's mean arrival fell from 363.7 to 334.0 ps at SS (220.4 to
200.6 ps at FF). Abstract less flat slack at the top over its 3,480
judged arcs (limits 5 ps optimistic and 10 ps pessimistic) lies within
+4.0 ps (hold of ``scan_in[4]`` at SS) and -3.7 ps (setup of
``scan_in[4]`` at SS); handoff-11 gave +3.9 and -4.5 ps on the same pin.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
