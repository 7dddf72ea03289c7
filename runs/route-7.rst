=====================================================================
route-7: release 1.1, spare cells in the base, the run of record
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
7e9c490 with an empty build folder. It synthesized every level, took each
one from the committed files to GDS, ran the sign-off command whole on
each level (the two partitions side by side, then the top) and then the
own checks (run checks-7, in build/checks/final). It ended with exit 0
after 69.0 minutes::

    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed

The longest checks were drc and ir: 8.8 minutes for the bank, 27.3 for the
engine and 37.4 for the top. ``record`` is not applicable in a run with
``--record``, which wrote the figures of all three levels into
runs/signoff.csv.

Spare cells
===========

The placement stage logs (``FLW-0061``) give the spares of each level.
Every cluster holds the 25 cells of the design specification, section
8.8.

============ ========= ===== ========== ==================== ================
level        clusters  cells area       mean nearest cluster spare flops
============ ========= ===== ========== ==================== ================
bank (x4)    4         100   11.0 um2   30.9 um              4
engine       39        975   106.9 um2  13.8 um              39
top          30        750   82.2 um2   20.6 um              30
all levels   85        2,125 233.1 um2                       85
============ ========= ===== ========== ==================== ================

The spare flip-flops are on the scan chains. The scan check names each of
them by chain (build/checks/final/scan/grout_dir/chains.txt), for example::

    chain  flops spares inverts  through
        9   1101      4       1  u_bank0/0
       10   1102      5       0  u_bank2/0 u_bank2/1 u_bank0/1
       11   1102      7       0  u_bank1/1
    spare flops of chain 11: spare_00_flop_0 spare_02_flop_0 spare_04_flop_0 spare_27_flop_0 spare_28_flop_0 spare_29_flop_0
    spare flops of grout_bank chain 1: spare_03_flop_0

No check of the sign-off command needed an entry for the spares: the
structure, equivalence and RTL checks passed on the netlists that hold
them, and placement found them legal.

Hold
====

Two changes raise hold at FF. The repairs ask 16 ps of margin instead of
8, and the partitions repair hold once more on their extracted wires (an
ECO stage, ``flow/LEVEL/eco.tcl``). That stage found 5 endpoints under the
margin in the bank and 71 in the engine and rerouted 42 and 410 nets,
with no router violation. Without it a trial engine kept 9.5 ps, lost
between the repair on global routes and extraction on the bank inputs.

Before and after
================

The figures of route-6 and checks-6 (release 1.0) against this run are
listed below.

================================ ================= =================
figure                           route-6, checks-6 route-7, checks-7
================================ ================= =================
verdicts bank, engine, top       PASS              PASS
hold slack FF bank, engine, top  5.8, 8.3, 8.9 ps  17.9, 15.2, 12.8 ps
flat hold SS, FF                 +24.2, +8.4 ps    +37.0, +12.8 ps
setup slack bank, engine, top    138, 33, 154 ps   91, 35, 159 ps
flat setup SS                    +32.3 ps          +36.9 ps
hold buffer area bank, engine    4.17%, 4.04%      5.72%, 5.73%
hold buffer area top, flat       2.10%, 3.36%      3.67%, 4.98%
SLVT share, flat                 2.84%             3.26%
clk skew SS, FF                  74.2, 48.9 ps     70.0, 49.2 ps
skew without credit, SS          84.5 ps           80.9 ps
insertion delay SS               289.6 to 374.1 ps 279.4 to 360.2 ps
insertion delay FF               169.7 to 226.2 ps 167.7 to 222.5 ps
longest scan chain, mean         1,097, 1,012      1,102, 1,017
pattern load at 100 MHz          10.97 us          11.02 us
static drop bank VDD, VSS        0.39%, 0.38%      0.35%, 0.30%
static drop engine VDD, VSS      0.15%, 0.17%      0.19%, 0.22%
static drop top VDD, VSS         1.59%, 1.28%      1.69%, 1.29%
power bank, engine, top (TT)     35.3, 4.9, 155.5  35.3, 5.1, 155.7 mW
cell area bank, engine, top      499, 5,308, 4,173 514, 5,554, 4,314 um2
utilization at floorplan         53.89%, 54.36%    53.89%, 54.36%
final utilization bank, engine   54.66%, 59.64%    54.79%, 62.39%
mutants bank, engine, top        29/30, pass, pass 29/30, 90%, 90%
================================ ================= =================

Hold at FF is now 12.8 ps or more at every level and flat, against at
least 10 ps asked for this release. The hold cells take 5.7% of the cell
area in a partition, under the 10% limit. Setup stays met everywhere. The
bank's setup slack fell from 138 to 91 ps with the added hold cells and
spares on its input paths, and the engine's utilization rose from 59.6%
to 62.4% with its spares (106.9 um2) and hold cells.

The top's worst VDD point is still an output buffer at the east edge
(225.5, 217.9). With the bank's 0.35% the two levels add to 2.04% for VDD
and 1.59% for VSS, against 3% a rail. The IR feed points now come from
the bump rule (flow/grout_dir/bumps.tcl) through scripts/bump_sources.py.
Before the spares went in, the generated points were checked against the
hand-typed ones on the route-6 layout: the same 324 points, and the IR
check read the same 1.5941% VDD and 1.2824% VSS.

Not run
=======

The four-state check (``make xcheck``) and the protocol models (``make
model``) are not part of ``make signoff`` and were not run on this commit;
the RTL is that of release 1.0, on which xcheck-2 passed. The release bars
and the hand-off views of this release are recorded in release-2 and
handoff-3.
