=================================================================
handoff-5: hand-off views of release 1.2, every level read back
=================================================================

``make handoff`` ran in the build of runs eco-2 and release-4 (clean
clone of commit 7dde44f). It wrote the 11 views of each level, with the
top's from the changed layout and the grout_dir_eco sign-off run, and
the view check passed::

    grout_bank     11 views whole
    grout_engine   11 views whole
    grout_dir      11 views whole
    VIEWS PASS: build/handoff

On 7dde44f the read-back covered the top alone and failed on the same 11
arcs as runs handoff-3 and handoff-4. The clone was then brought to
commit a64ca66, whose only changes that ``make handoff`` uses are the
read-back of every level (Makefile, scripts/port_timing.tcl,
scripts/compare_ports.tcl); the views were up to date and were not
written again, and ``make handoff`` ended with exit 2 after 17 s::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: MISS slow ahb_hrdata[16] hold_register: abstract 15.3 ps pessimistic
    ...
    grout_dir: MISS slow ahb_hrdata[31] hold_register: abstract 12.4 ps pessimistic
    grout_dir: READBACK FAIL: 11 misses

Abstract less flat slack over the judged arcs (the limits are 5 ps
optimistic and 10 ps pessimistic):

============ ========= ================ ================
level        arcs      most optimistic  most pessimistic
============ ========= ================ ================
grout_bank   1,204     +0.8 ps          -1.3 ps
grout_engine 4,796     +0.9 ps          -1.1 ps
grout_dir    3,480     +2.1 ps          -15.3 ps (11 arcs beyond -10)
============ ========= ================ ================

A partition's flat side is its own netlist and sign-off parasitics, with
nothing around it, and each corner's view is read in a session of its
own. Given the bank's slow view as its fast one (the trap of a fast view
that carries slow delays), the bank's read-back failed with 602 misses,
so the check sees that case.

The top's misses are those of runs handoff-3 and handoff-4. A probe in
the build of run eco-1 (sessions of the view writer on the changed top,
not flow steps) found that the view's falling arc from hclk to
``ahb_hrdata[16]`` is 16.3 ps shorter than the session's own shortest
path, which starts at ``u_ahb_regs.phase[1]``; with that path disabled in
the session the arc follows the next path (from
``u_cfg_cross.read_done``) to within 0.1 ps, and the rising arc agrees
too. Derates, the clock port's slew, the clock-domain exceptions and
case analysis were each ruled out. Loads set on single nets of the path:
5 fF on the register's clock leaf moved the session's path and the
view's arc both by 4.15 ps, and 3 fF on each net after the first AND gate
moved both by the same amount within 1 ps; 3 fF on the QN net of
``u_ahb_regs.phase[1]`` (``_06921_``) moved the path by 26.9 ps and the
arc by 6.4 ps, where the same load on the QN net of
``u_cfg_cross.read_done`` moved both by 39.8 ps. Cutting loads off
``_06921_`` before the parasitics were read (the next flop's scan
input, two OA222 inputs, an AND2 input) moved both alike and left the
16 ps. Assigning single arcs of the path the timer's delay
(``set_assigned_delay``) closed 9.5 ps of the 16 at the first AND gate
after the register (``_15801_``, B to Y) and 1.3 ps at the second
(``_15802_``), and none at the register's clock-to-output or the inverter
between; the register's output slews are 56.6 ps rising and 53.0 ps
falling, so an edge mix-up there would not explain it. A netlist of 15
cells with the same shape (tools/README.rst, section 6) shows a view arc
22.8 ps shorter than the router's timer and OpenSTA's when the first AND
gate's side input comes from a port. Why the writer times these paths
shorter was not found. The miss stays in signoff/pending as
handoff_readback, and ``make handoff`` fails.

Not compared: the reset pins' arcs, the TT views, minimum-period and
pulse-width arcs, the LEF geometry and shift-mode timing.
