=====================================================
flatcheck-1: unannotated drivers of the flat timing
=====================================================

The flat timing check ended with the annotation report of its session and
printed 2,079 drivers without parasitics. Its comment said that these were
nets held constant by the mode's case analysis, so the count was not
judged. None of them turned out to be held by case analysis, and the count
covered the slow corner alone.

The check now lists every unannotated driver with its class at each corner
the run loads, puts a table of the classes into its report, and fails on
any driver of a switching net with loads that has no parasitics, or has
only part of them. It also fails when an annotation report is missing, has
a line that it does not understand, or lists a different number of
drivers than it counts. The classes come from the timer's own constant
propagation, read once with the mode's case analysis and once with the
case analysis taken off the ports that carry it (``scan_en`` and
``scan_mode`` in func mode).

Each driver is classed by its connection and by what holds its value.

============ ============================================================
class        meaning
============ ============================================================
unconnected  output pin with no net
unloaded     net with no leaf input or output port on it
loaded       net with at least one load
case         constant with the mode's case analysis, switching without it
tie          driven by a tie cell
netlist      constant with and without the case analysis
switching    not constant in the mode
============ ============================================================

The timing part of the check and its verdict on slack are unchanged.

Cause of the single corner
==========================

The annotation report, and the timer's per-pin annotation query, read the
parasitics of the first corner of the session, whichever corner is asked
for. This was seen on copies of the engine's SPEF with one net removed.
With the net removed from the FF file alone, the report listed it at
neither corner. With it removed from the SS file alone, the report listed
it at both, while ``report_net -scene`` gave it no wire at SS and 0.079 fF
at FF. Timing itself reads each corner's parasitics. The check therefore starts ``scripts/flat_annotation.tcl`` in
a session of its own for each corner, with that corner alone loaded, and
gathers the lists and verdicts from it.

Release 2.0
===========

The check ran on the route-9 build of release 2.0 (commit 8e0e8cc) with
both timer settings::

    make check-flat-timing-joint BUILD=/var/cache/grout-dir/rec22/build \
        CHECK_RUN=flatcheck-probe CLK_PERIOD=937.5 PNR_THREADS=4 THREADS=4
    make check-flat-timing-single (the same variables)

Both passed in about 18 s each, with the slacks of run checks-9 at this
grade (setup +43.7 ps joint and +44.1 ps single, hold +37.3 ps at SS and
+12.4 ps at FF). The classes were the same at both corners and in both
settings.

============ ================ ===== ===== =====
connection   held by          value SS    FF
============ ================ ===== ===== =====
unconnected  netlist constant 0     1,275 1,275
unconnected  netlist constant 1     680   680
unloaded     tie cell         0     4     4
unloaded     switching        X     120   120
loaded       switching        X     0     0
============ ================ ===== ===== =====

The drivers in each class are the following.

- The 1,955 unconnected drivers are the outputs of the spare cells, whose
  inputs are tied (690 at the top, 897 in the engine, 92 in each bank).
- The 4 tie cells are one ``TIELOx1`` in each bank whose net has no load.
- The 120 unloaded switching drivers are 84 input ports and 36 unused
  full-adder outputs (35 ``CON`` and one ``SN``: 4 at the top, 4 in each
  bank, 16 in the engine). The ports are ``w_st_src[6:0]``, bits 31:12
  and 54:45 of ``w_ln0_data`` and ``w_ln1_data``, ``ahb_hwdata[31:16]``
  and ``ahb_htrans[0]``. The interface specification states that the
  source tile is not used and that the lanes ignore fields that a message
  type does not use.

Before and after, the report's annotation lines were as follows.

============================= ================= ===============================
figure                        before            after
============================= ================= ===============================
corners examined              SS                SS and FF
unannotated drivers           2,079, not judged 2,079 at each corner, classed
held by case analysis         assumed for all   0
loaded switching, unannotated not examined      0 (the check fails above 0)
============================= ================= ===============================

Failure on a bad input
======================

A copy of the engine's parasitics in /var/cache/grout-dir/h21-flat/bad-spef
had two nets removed. ``net1``, the output of the inverter that
``scan_en`` drives (``rebuffer1``), was removed from both files. ``_20000_``,
from ``_47206_/Y`` (OA331x1) to ``_47208_/A``, was removed from the FF file
only. The check's session ran with ``PARASITICS_grout_engine`` pointed at
the copy and every other input as in the run above. It exited 1 and
printed::

    loaded       case analysis     1          1      1
    loaded       switching         X          0      1
    ...
    u_engine/_47206_/Y                                         loaded       fast
    FLAT TIMING FAIL: annotation at fast: switching nets with loads and no parasitics: 1

The held net is classed by the case analysis and passes, and the switching
net fails at the one corner that lacks it.

The failures of the report itself were shown with a test copy of the
annotation session (in /var/cache/grout-dir/h21-flat/harness). At SS it
added a line to the report, and at FF it stopped before its report. The
check exited 1 with::

    FLAT TIMING FAIL: annotation at slow: annotation report line not understood: Found 3 unannotated nets.
    FLAT TIMING FAIL: annotation at fast gave no readable result, see timing.joint.annotation.fast.log

Not examined
============

- Only func mode is loaded. Whether a driver of the case class switches
  in scan shift is not examined, and release 2.0 has no such driver.
- Case analysis is taken off the ports alone. A case value set on an
  internal pin would leave its constants in the netlist class, which
  passes as well.
- Unloaded and unconnected switching drivers are listed and do not fail
  the check, because no path is timed through them.
- The 1066.6 ps grade was not run. The annotation does not depend on the
  period.
- The bank's SPEF gives the warning "several entries for _08256_ are
  summed" at both corners. It was not examined.
