=====================================================================
handoff-6: top's read-back closed, gate inputs timed one at a time
=====================================================================

Run handoff-5 left 11 hold arcs of the top's abstract, at SS from hclk
to ``ahb_hrdata[31:16]``, 12.4 to 15.3 ps pessimistic against flat
timing. This run finds the cause and closes them.

Cause
=====

The router's timer models a gate whose inputs carry one signal as if
they switch together. This is on by default, and it shortens the falling
delay of an AND gate (both pull-up devices of its NAND stage turn on at
once) and lengthens rising ones. The view writer applies it on the paths
from ``u_ahb_regs.phase[1]``, where the timer of the same session does
not, so the view's falling arc to ``ahb_hrdata[16]`` was 16.3 ps shorter
than the session's path. The 15-cell case of tools/README.rst (section 6)
shows the same with the model on and none with it off:

.. code-block:: text

   joint 1 and_chain_port: router's timer 244.68 ps (a1 26.99), its view 221.84 ps, OpenSTA 244.68 ps (a1 26.99)
   joint 0 and_chain_port: router's timer 244.68 ps (a1 26.99), its view 244.68 ps, OpenSTA 244.68 ps (a1 26.99)

OpenSTA, and so the sign-off command's timing, has no such model. A tile
that reads the views times a gate's inputs one at a time as well.

Fix
===

The hand-off view sessions and both sides of the read-back source a timer
hook (``VIEW_TIMING_HOOKS``, tools/README.rst section 1) that turns the
model off. The layout flow and the own flat timing check keep the
router's default, which is pessimistic both ways. Setting it in the view
sessions alone is not enough: views written without the model, read back
against a flat side with it, read up to 18.5 ps optimistic at hold
(``ahb_hrdata[2]`` at SS) and 11.9 ps at setup (``ahb_hreadyout``), in a
scratch read-back of the eco-2 build.

Run
===

``make handoff`` ran in the build of runs eco-2 and release-4 (clean
clone of commit 7dde44f) with the clone at commit 30507a2, whose only
changes that ``make handoff`` uses are the timer hook (tools/, Makefile,
flow/lib/run_abstract.tcl, scripts/port_timing.tcl). Every timing view
was written again, and the command ended with exit 0 after 64 s::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

The LEF files and both modes' SDC files came out byte for byte those of
run handoff-5; the Liberty views differ. Abstract less flat slack over
the judged arcs (limits 5 ps optimistic and 10 ps pessimistic):

============ ========= ======================== ========================
level        arcs      handoff-5                handoff-6
============ ========= ======================== ========================
grout_bank   1,204     +0.8 / -1.3 ps           +0.8 / -1.3 ps
grout_engine 4,796     +0.9 / -1.1 ps           +0.9 / -1.1 ps
grout_dir    3,480     +2.1 / -15.3 ps          +2.1 / -1.9 ps
============ ========= ======================== ========================

The partitions' port slacks did not move on either side. At the top, 83
flat and 115 abstract slacks of the SS table moved (82 and 117 at FF),
every one of them upward: up to +18.5 ps of hold slack at SS and +9.4 ps
at FF, and up to +12.9 ps of setup slack at SS. The hold arcs to
``ahb_hrdata[31:16]`` at SS now agree within 0.1 ps.

Given the bank's slow view as its fast one, the bank's read-back failed
again with 602 misses, so the check still sees a view that carries the
wrong corner.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.

The own flat timing check keeps the model on. Run once with it off in a
scratch session on the changed assembly of eco-2 (scripts/flat_timing.tcl
with the model turned off after loading, not a make target), its worst
figures were:

====== ====== ============ =============
check  corner model on     model off
====== ====== ============ =============
setup  SS     +36.9 ps     +36.9 ps
hold   SS     +37.0 ps     +37.6 ps
hold   FF     +12.8 ps     +12.8 ps
====== ====== ============ =============
