==================================================================
route-9: release 2.0 with the top's placed timing met, of record
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
8e0e8cc with an empty build folder. That commit adds a setup repair to
the top's detailed placement stage (run place-3); the RTL, constraints
and every other stage are those of route-8 (commit deae3b4). The run
synthesized every level, took each one from the committed files to GDS
at 937.5 ps, ran the sign-off command whole on the four partition
configurations side by side (the top's layout beside them), then on the
two tops side by side, and then the own checks at both grades (the
figures called checks-9 below, in build/checks/final-937 and
final-1067). It ended with exit 0 after 137.6 minutes::

    SIGNOFF PASS grout_bank_1067: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine_1067: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir_1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    own checks passed

The partition runs shared the machine with the release runs of the
partitions (run release-7) and a CI run, and the top runs with the
release runs of the tops. ``--record`` wrote the figures of all six
configurations into runs/signoff.csv; only the top's rows changed.

The floorplan, placement and final DEF of both partitions are byte for
byte those of route-8, and their sign-off figures are the same except the
simulator's run times. The top's final DEF is byte for byte that of run
place-3. The top's placed timing met in every path class, the worst at
+55.1 ps with ideal clocks, against -259.6 ps in route-8 (run place-3).

Before and after
================

Release 1.1 at 937.5 MHz (runs route-7 and checks-7) against release 2.0
as laid out here, at both grades. Slacks are the sign-off command's per
level and the own flat check's for the assembly, in ps; the flat check's
two figures are with the router's joint-input model and with each input
timed on its own. The route-8 column gives the first layout of release
2.0 at 1066.7 MHz, where it differs.

=============================== ============== ============== ============== ==============
figure                          release 1.1,   route-9,       route-9,       route-8,
                                937.5 MHz      937.5 MHz      1066.7 MHz     1066.7 MHz
=============================== ============== ============== ============== ==============
setup SS, bank                  +91            +176.9         +47.8          the same
setup SS, engine                +35            +138.5         +9.4           the same
setup SS, top                   +159           +193.9         +64.8          +74.7
setup SS, flat                  +36.9          +172.8 /       +43.7 /        the same
                                               +173.2         +44.1
hold SS, bank / engine / top    +53.5 / 45.4   +54.4 / 39.8   the same as    top +42.3
                                / 37.6         / 37.3         937.5 MHz
hold SS, flat                   +37.0          +37.3 / +37.3  the same       +39.9
hold FF, bank / engine / top    +17.9 / 15.2   +16.8 / 15.6   the same       top +14.0
                                / 12.8         / 12.4
hold FF, flat                   +12.8          +12.4 / +12.4  the same       +14.0
insertion delay SS, flat        279.4 to 360.2 288.8 to 372.1 the same       331.4 to 421.0
insertion delay FF, flat        167.7 to 222.5 170.2 to 229.2 the same       186.2 to 245.1
skew SS / FF, flat              70.0 / 49.2    68.0 / 50.8    the same       75.1 / 49.3
top port registers from the     not measured   8.1            the same       16.3
mean, SS
cells synthesized               56,347         57,537         the same       the same
cells after layout, flat        not measured   82,273         the same       81,567
starting utilization, bank /    53.89% /       53.90% /       the same       the same
engine                          54.36%         54.36%
SLVT share, flat                3.26%          5.88%          the same       5.79%
hold buffers, flat              4.98%          5.79%          the same       5.68%
IR VDD, top + bank              1.69% + 0.35%  1.74% + 0.68%  1.97% + 0.78%  1.98% + 0.78%
IR VSS, top + bank              1.29% + 0.30%  1.42% + 0.56%  1.62% + 0.63%  1.59% + 0.63%
IR VDD / VSS, engine            0.19% / 0.22%  0.15% / 0.17%  0.17% / 0.20%  the same
power at TT, bank / engine /    35.3 / 5.1 /   35.3 / 5.0 /   40.1 / 5.6 /   the same
top (mW)                        155.7          155.7          176.8
=============================== ============== ============== ============== ==============

Per level, SLVT takes 0.40% of the bank's cells, 6.86% of the engine's and
7.44% of the top's, and hold buffers 8.07%, 6.11% and 4.24% of their cell
area, against 25% and 10%. The top's channels are 11.87 to 11.89 um and
the starting utilizations 53.90% and 54.36%, as in route-8.

The top's repair at placement gave it a shorter clock tree: its
registers' mean arrival at SS fell from 369.4 to 323.6 ps, the flat
insertion delay from 331.4-421.0 to 288.8-372.1 ps at SS, and its port
registers now lie within 8.1 ps of the mean, inside the 15 ps that the
design specification plans (section 6.3; 16.3 ps in route-8). The worst
boundary pair of the flat assembly is 22.9 ps at SS and 13.8 ps at FF,
within the 30 ps allowed. The top's hold at FF came out 1.6 ps lower,
+12.4 ps on a scan shift path inside the top (``u_register_queue0`` to
``u_register_queue1``), 2.4 ps over the specification's +10 ps. The drop
at the top at 1066.7 MHz is 1.97% of VDD, 0.03% under the top's share of
2%, and 2.75% of the 3% per rail with the bank's 0.78%.

Worst paths at 0.9375 ns
========================

The worst setup path of each level at SS in the 1066.7 MHz configuration:

======== ========== =================================================================
level    slack      path
======== ========== =================================================================
bank     +47.8 ps   ``sreq_valid`` to ``sreq_valid_q``
engine   +9.4 ps    ``ack1_context[2]`` to ``ack1_context_q[2]``, through HB4xp67 and
                    HB3xp67 (212 ps at SS)
top      +64.8 ps   ``scan_in[12]`` to ``u_bank3``, through the bank's timing view
flat     +43.7 ps   inside the engine; the worst path that crosses a partition
                    edge runs from the engine's ``u_expander.pk1_line[0]`` to the
                    top's ``u_egress.u_pk1_buffer.push_data[0]`` (+50.9 ps), and
                    every path between two partitions has 337.9 ps or more
======== ========== =================================================================

On the engine's worst path the input register's clock arrives at
201.0 ps at SS (early, with the derates) and the pin that the budgets
count from at 241.5 ps (late), 19.6 ps after the mean arrival of the
engine's port registers (221.9 ps), whose spread about that mean is
9.7 ps. The -40 ps hold budget at the inputs is met with two
hold cells a bit, and those cells cost the setup side 212 ps at SS.
Route-8 had called this 40 ps ahead of the mean; it is 40.5 ps ahead of
the reference pin, OCV included.

Route-8 said that every boundary path of the flat assembly had 345 ps or
more. That held for the paths between two partitions only: the engine's
packet outputs into the top's egress buffers had +50.4 ps there, as they
have +50.9 ps here.

Mutants
=======

As in route-8, since the RTL and bench are the same:

============================ ============= =============
configuration                all           control
============================ ============= =============
grout_bank, both grades      29 of 30      19 of 20
grout_engine                 27 of 30      20 of 20
grout_engine_1067            26 of 30      20 of 20
grout_dir, both grades       27 of 30      18 of 20
============================ ============= =============

The engine's run list takes random seeds 1, 8 and 11, chosen by replaying
the drawn mutants (commit c6bac64); the faster grade catches one mutant
fewer, because the bench's traffic depends on the period. Survivors at
both grades are 6, 26 and 28, and 23 at 1066.7 MHz.

What failed on the way
======================

Nothing failed in this run. On the way to its commit (run place-3), a
repair at every level would have resized the partitions, and a repair
limited to a few cells a step turned 144 engine cells and cost the
engine 13 ps of routed slack in the router's timer, while at the top it
gave up at -168.5 ps; neither was taken.

Not run or not examined
=======================

The protocol models (``make model``), which read no RTL, ran on this
commit as run model-2. The four-state reset check ran in CI. The flat
check counts 2,079 drivers without parasitics (nets that the modes hold
constant, as in route-8) and does not judge them; they were not
examined one by one. The release bars are run release-7 and the
hand-off views run handoff-9.
