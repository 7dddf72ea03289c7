============================================================================
route-13: release 2.3 laid out and signed off by one make signoff at 35b283e
============================================================================

Release 2.3 lays the top out again so that its port registers lie within
15 ps of its mean clock arrival (design specification, section 6.3) and
its static drop at 1066.7 MHz falls back under release 2.1's 1.80%, and
adds an own check for each. Against release 2.2 (31045c5) it changes no
RTL, testbench, constraint or sign-off configuration. The flow changes
are:

- Before the tree is built, a clock gate whose registers include a group
  of port registers far from the gate and from its other registers gets a
  copy of the gate beside that group (flow/lib/gate_copies.tcl, design
  specification, section 6.1). At the top this is the store pipe's
  stage-0 payload gate, whose bits 289 to 300 sit at the west edge beside
  their ``w_st`` pins: ``u_store_pipe.u_s0.u_payload_gate.u_icg_port0``
  at (8.1, 163.4) um clocks those 12 registers, the gate at (185.5, 172.1)
  um the other 289. No gate of the bank or the engine has such a group.
- The top's scan chains keep the flops behind one clock gate together,
  as the engine's do (section 10).
- An M5 strap pair runs along the top's east edge over the whole height
  (section 9.1), so that the side strips beside the east banks are fed
  from the M8 straps of the engine row.

The own checks gain ``check-port-spread`` (every port register of each
level within 15 ps of its clock's mean flip-flop arrival, at SS and FF,
on the sign-off extraction) and ``check-drop`` (the top's drop at
1066.7 MHz at most 1.80% on each rail, from the sign-off run of that
grade).

The run
=======

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
35b283e with an empty build folder, with the locked files beside the
clone. It synthesized every level, laid each one out at 937.5 ps, ran the
sign-off command on the four partition configurations side by side (the
top's layout beside them), then on the two tops side by side, then the
own checks at both grades (checks-13: build/checks/final-937 and
final-1067). It started at 14:56:09 and ended at 18:19:19, after 203
minutes, with exit 0::

    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_bank_1067: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine_1067: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    own checks passed

Every configuration ran the lock check and passed it ("0 of 13 locked
files are missing or changed", "0 pending rows are not on the locked
list").

============================= ============= ============= ==========
step                          start         end           minutes
============================= ============= ============= ==========
synthesis and layouts         14:56:09      15:04:37      8
grout_bank, grout_bank_1067   about 14:57   15:13:05      16
grout_engine(_1067)           about 15:00   17:06:01      126
grout_dir, grout_dir_1067     17:06:01      18:16:52      71
own checks, both grades       18:16:52      18:19:19      2
============================= ============= ============= ==========

Start times marked "about" are the end of the level's GDS, after which
make started the runs; the log has no time stamps.

What ran beside it
==================

- The four partition release runs of release-11 started at 15:08:43 and
  ran beside the bank and engine runs; the last ended at 17:27:28, 21
  minutes into the top runs.
- CI (``.ci/run`` with an empty HOME) on a clean clone of 35b283e, the
  commit of the flow and check changes: 13 passed, 0 failed, from 15:10
  to 15:57.
- The two top release runs started at 18:36, after the own checks, and
  ``make handoff`` ran beside them from 18:36:27 to 18:39:50 (handoff-13).
  An earlier ``make handoff`` at 15:25, before the top runs existed,
  stopped for want of the top's sign-off netlist; its folder was deleted
  and the whole target ran again.
- Development runs in another build (the probes below) ended by 15:10;
  no other top run shared the machine with the top runs.
- The memory in use, read every 30 s from 14:56 on, peaked at 31 GB
  (15:19, release runs, engine runs and CI), and at 27 GB while the top
  runs ran (17:09), of 47 GB.

Layouts
=======

The bank's and the engine's routed DEF are byte for byte route-12's (the
SHA-256 of each equals the one in route-12's sign-off reports), so their
six sign-off figures and their own-check figures are route-12's. The
top's layout is new: 23,085 cells (24,783 in route-12), 4,158.5 um2 of
cell area (4,278.3), of which 522 hold cells and 34.2 um2 (157.6 um2 in
route-12), 311 SLVT
cells (1.35%), and 284,044 um of wire (287,134).

The top's sign-off figures beside route-12's:

============================== ================= =================
top                            route-12          route-13
============================== ================= =================
setup, SS, 937.5 MHz grade     +187.5 ps         +190.6 ps
setup, SS, 1066.7 MHz grade    +58.4 ps          +61.5 ps
hold, SS                       +38.1 ps          +25.1 ps
hold, FF                       +11.7 ps          +11.2 ps
power, TT, 937.5 / 1066.7 MHz  131.83 / 149.70   131.82 / 149.69 mW
drop, 937.5 MHz, VDD / VSS     1.68% / 1.31%     1.37% / 1.07%
drop, 1066.7 MHz, VDD / VSS    1.91% / 1.49%     1.55% / 1.21%
port skew (sign-off), SS / FF  21.5 / 13.2 ps    13.5 / 10.0 ps
mutants, both grades           27/30, 18/20      27/30, 18/20
============================== ================= =================

The top's worst hold at FF is now ``w_st_valid`` to the enable of the
payload gate's copy (+11.2 ps), which sits near that pin at the west
edge. The own checks (checks-13) give flat setup +177.9 ps at 937.5 MHz
and +48.8 ps at 1066.7 MHz (+178.0 and +48.9 ps with each gate input on
its own), flat hold +28.3 ps at SS and +12.9 ps at FF (+13.1 ps), flat
arrivals 293.1 to 384.7 ps at SS and 177.3 to 233.6 ps at FF, skew
76.6 ps at SS and 49.4 ps at FF, the worst boundary pair 28.7 ps at SS
and 18.7 ps at FF, hold cells 3.11% of the flat cell area (top 0.82%),
SLVT 1.45% (top 1.35%), and 16 scan chains that shift clean.

Port registers about the mean
=============================

``make check-port-spread`` at both grades (identical reports, as the
layouts are the same), on the sign-off extraction::

    # port registers about their clock's mean arrival at SS, limit 15 ps
    clk         750      -7.3     +13.6
    hclk          1      +1.0      +1.0
    PORT SPREAD PASS (grout_dir, SS)
    # port registers about their clock's mean arrival at FF, limit 15 ps
    clk         750      -9.4     +10.0
    hclk          1      -0.3      -0.3
    PORT SPREAD PASS (grout_dir, FF)

The bank gives -3.4 to +4.6 ps at SS and -5.0 to +2.6 ps at FF over its
293 port registers, the engine -10.5 to +3.4 ps and -5.0 to +3.5 ps over
1,172. The check counts as a port register every flip-flop whose D pin an
input reaches through buffers and inverters alone, through chains of any
length, or whose output reaches an output so; route-12's report, which
stopped at six buffers, counted 602 at the top. The sign-off command's
own port skew (its limit 5% of the period) reads 13.5 ps at SS and
10.0 ps at FF over its 787 port registers.

The top's drop at 1066.7 MHz
============================

``make check-drop`` at both grades::

    VDD   1.5546%  1.5546 % (at most 2), 10.9 mV at output3895 (225.531, 217.89)
    VSS   1.2126%  1.2126 % (at most 2), 8.49 mV at u_bank1 (171.561, 277.803)
    DROP PASS

The worst VDD node is still an output buffer at the south end of the
side strip beside bank 1, now fed from the engine row through the east
pair; the worst VSS node moved into bank 1.

The new checks fail on release 2.2
==================================

Both new checks were run on route-12's build (its sign-off reports and
extraction) before the layout changed, and fail there:

- ``make check-port-spread``: 12 misses at the top at SS, the store
  pipe's stage-0 payload bits 289 to 295, 297 to 300 (+19.7 to +21.6 ps)
  and ``u_register_queue1`` entry 7 bit 15 (+15.5 ps): "PORT SPREAD FAIL:
  12 misses (grout_dir, SS)". The top at FF (-7.6 to +13.1 ps) and both
  partitions at both corners (within -10.5 to +4.6 ps) passed.
- ``make check-drop``: "MISS VDD drop 1.9091% over 1.80%", "DROP FAIL:
  1 misses"; with ``DROP_LIMIT=2.0`` it passes, and with a build that has
  no sign-off report it fails ("no IR check in ...").

Trials before the run
=====================

Each trial laid the top out with ``make final-grout_dir`` in a development
build started from route-12's synthesis and layouts (the bank and the
engine came out byte for byte route-12's in every trial). The figures
are the flow's (its own extraction, the router's timer at 937.5 ps), and
the spread is ``make check-port-spread CHECK_STAGE=route`` on that
extraction; route-12's spread is the same check on its sign-off
extraction.

=========================== ============ ============= ============= =============
top                         route-12     trial A       trial B       route-13
=========================== ============ ============= ============= =============
clock gate copy             no           yes           yes           yes
east edge M5 pair           no           no            yes           yes
scan order                  snake        snake         snake         clock gate
setup WNS at SS             +60.9 ps     +59.7 ps      +61.0 ps      +58.0 ps
hold WNS (flow)             +13.3 ps     +5.0 ps       +12.4 ps      +11.3 ps
hold cells                  157.6 um2    144.8 um2     198.4 um2     34.2 um2
port registers at SS        +21.6 ps     -7.2/+5.6 ps  -11.0/+8.7 ps -6.6/+10.6 ps
port registers at FF        +13.1 ps     -5.3/+5.2 ps  -8.4/+8.4 ps  -8.1/+7.5 ps
=========================== ============ ============= ============= =============

- Trial A, the gate copy alone, brought the spread under 15 ps, but its
  new tree left one scan link of the release queue (entry 78 to entry
  80, bit 11) at +5.0 ps of hold at FF, the capture clock 24.6 ps after
  the launch clock.
- Trial B added the east strap pair. Its hold held, but the top's hold
  cells came to 4.58% of its cell area, over release 2.0's 4.24% that
  release 2.1 set as the bound for each level; 2,555 of its 3,148 hold
  cells ended at a scan input (counted from the netlist, through chains
  of hold cells).
- Route-13 orders the top's chains by clock gate. The top had kept the
  snake because that order, in a release 2.0 trial, left the store
  pipe's stage-0 payload 50 ps late at FF; with the copy, that stage's
  registers lie within the spread above. Of the top's 522 hold cells, 185
  end at a scan input.

Probes of the route-13 layout in the development build, before the run:
``make check-scan-grout_dir CHECK_STAGE=route`` (SCAN PASS, 16 chains);
``make check-flat-timing CHECK_STAGE=route CLK_PERIOD=937.5`` (setup
+43.9 ps, hold +28.0 ps at SS and +13.2 ps at FF, both settings within
0.3 ps); ``signoff run signoff/grout_dir.toml --only equiv`` (PASS, 6 of
6; the registers behind the copy are proved with the others) and
``--only timing`` (the same figures as the run below); and a static IR
solve of the top with route-12's powers at 1066.7 MHz matched by
instance name (VDD 1.57%, VSS 1.21%).

Report excerpts
===============

From route-13's sign-off reports (report.json, items quoted as
printed, the build folder's path shortened)::

    grout_dir       lock    files: 0 of 13 locked files are missing or changed
    grout_dir       equiv   registers: 7090 of 7090 registers' next states proved equal to the synthesised netlist
    grout_dir       rtl     registers: 7090 of 7090 registers' next states proved equal to the RTL
    grout_dir       drc     deck: ran 258 rules; markers in build/signoff/grout_dir/drc/violations.txt
    grout_dir       slack   hold/func/FF: 0.011172 ns (at least 0), w_st_valid to u_store_pipe.u_s0.u_payload_gate.u_icg_port0/ENA
    grout_dir_1067  ir      drop/VDD: 1.5546 % (at most 2), 10.9 mV at output3895 (225.531, 217.89)
    grout_dir_1067  ir      drop/VSS: 1.2126 % (at most 2), 8.49 mV at u_bank1 (171.561, 277.803)
    grout_dir_1067  clocks  port_skew/func/SS/clk: 0.013547 ns (at most 0.046875), u_epoch_table.g_count[1].count[8]$_DFF_P_/CLK at 0.3474, mean 0.3339; 0 of 787 port registers over
    grout_dir_1067  mutants all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)

``--record`` rewrote 12 rows of runs/signoff.csv, the top's cell area,
hold and setup slack, power, timed endpoints and wire length at both
grades.

Not run
=======

- No change to the bank or the engine: their port registers lie within
  -11.3 to +4.6 ps of their means, and no clock gate of theirs has a far
  group of port registers.
- No hold repair on the extracted wires: the top's +11.2 ps at FF is
  over the specification's +10 ps.
- The top's placement before its repair (-866.5 ps of setup slack after
  global placement, -84.8 ps in route-12) was not analysed; the repair at
  detailed placement brings it to +90.4 ps.
