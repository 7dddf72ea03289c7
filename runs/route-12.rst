==========================================================================
route-12: release 2.2 signed off whole by one make signoff at 31045c5
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
31045c5 with an empty build folder, with the locked files beside the
clone from the start. Against 2862006 (route-11) that commit changes no
RTL, testbench, constraint, flow script or sign-off configuration: it
changes runs/signoff.csv (route-11's figures) and the text of
signoff/pending, adds two report targets to the Makefile and
scripts/checks.mk (``make release-table`` reading committed records,
``make macro-window``), restores the ECO scripts of release 1.2 (outside
the build), and adds documents and run records. The run
synthesized every level, laid each one out from the committed files at
937.5 ps, ran the sign-off command on the four partition configurations
side by side (the top's layout beside them), then on the two tops side by
side, then the own checks at both grades (checks-12: build/checks/final-937
and final-1067). It started at 02:20:50 and ended at 05:45:17, after 204
minutes, with exit 0::

    SIGNOFF PASS grout_bank_1067: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine_1067: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    own checks passed

Every configuration ran the lock check, and each passed it ("0 of 13
locked files are missing or changed", "0 pending rows are not on the
locked list"). This is the whole sign-off that route-11 lacked: there the
top's 937.5 MHz run was killed for memory and the four partition runs
found no locked files.

============================= ============= ============= ==========
step                          start         end           minutes
============================= ============= ============= ==========
synthesis and layouts         02:20:50      02:27:51      7
grout_bank, grout_bank_1067   02:21:33      02:36:21      15
grout_engine(_1067)           02:24:21      04:32:36      128
grout_dir, grout_dir_1067     04:32:36      05:43:23      71
own checks, both grades       05:43:23      05:45:17      2
============================= ============= ============= ==========

The engine's runs are the longest because of their timing audit, which
runs on one core for each mode (about 77 minutes for the functional mode
at SS).

What ran beside it
==================

- The four partition release runs of release-10 started at 02:36:40, once
  both bank runs had ended, and ran beside the two engine runs; the last
  of them (``release-grout_engine_1067``) ended at 04:39:51, seven minutes
  into the top runs.
- The two top release runs started at 05:43:30, once both top runs had
  ended, beside the last two minutes of the own checks.
- No other top run shared the machine with the top runs. The memory in
  use, read every 30 s from 02:40 on, peaked at 29.8 GB (03:30, engine and
  release runs) and at 25.7 GB while the top runs ran (04:36), of 47 GB.

Same layouts and figures as route-11
====================================

The layouts are those of route-11: the routed DEF and netlist of each of
the three levels are byte for byte the files of route-11's build (the
flow is deterministic at its pinned thread counts), and so are the 127
stage reports of the flow (timing summaries of each stage, placement
included). Every figure of the
six sign-off reports equals route-11's (the top's 937.5 MHz figures from
its second run there), except the wall time of the RTL simulation;
``--record`` therefore left runs/signoff.csv unchanged. The own checks'
reports equal those of checks-11 but for the folder named in their
second line. The hand-off views of handoff-12 equal those of handoff-11
byte for byte. The figures, tables and report excerpts of route-11 and
checks-11 therefore stand for route-12 and checks-12 unchanged.

SRAM macro windows
==================

``make macro-window PNR=openroad`` on route-12's bank (the timer that the
sign-off command runs) gives route-11's figures: 55.0 ps of setup and
hold at sharer macro 0's ``we_in`` at SS and FF; worst of the 694 macro
inputs +111.2 ps setup and +89.3 ps hold at SS, +458.4 ps setup and
+18.2 ps hold at FF. Route-11's figures came from the same command; its
record names only ``make macro-window``, whose default timer, the
router's, reads on the same inputs +102.6 ps setup and +90.0 ps hold at
SS, +453.6 ps setup and +18.8 ps hold at FF, with the same 55.0 ps
windows.

Port register spread
====================

``make port-spread PNR=openroad`` (new, scripts/port_spread.tcl) lists the
top's port registers by clock arrival at SS from the flow's routed DEF
and the sign-off run's SS extraction, with the clock path of the latest.
On route-12's top it reproduces the sign-off figure (385.1 ps against a
mean of 363.6 ps, +21.5 ps) and shows the cause::

    # port registers on clk at SS, latest first; mean of all its flip-flops 363.6 ps
     arrival  - mean side       x_um     y_um  clock driver                 cell
       385.1   +21.5 input      3.40   166.86  clkbuf_leaf_0__08272_        BUFx6f_ASAP7_75t_L  (u_store_pipe.u_s0.out_payload[298])
       383.3   +19.7 input     38.61   154.17  clkbuf_leaf_1__08272_        BUFx4_ASAP7_75t_L   (u_store_pipe.u_s0.out_payload[289])
       379.1   +15.5 output   108.92   238.95  clkbuf_leaf_4__08289_        BUFx6f_ASAP7_75t_L  (u_register_queue1 entry 7 bit 15)

    # clock path of u_store_pipe.u_s0.out_payload[298], port first
     arrival      x_um     y_um  cell                 instance
        42.3     10.15   200.88  BUFx12f_ASAP7_75t_L  clkbuf_0_clk
        91.6    103.57   217.08  BUFx12f_ASAP7_75t_L  clkbuf_1_0__f_clk
       139.0    174.74   207.63  BUFx12f_ASAP7_75t_L  clkbuf_2_1_0_clk
       182.4    112.16   220.59  BUFx12f_ASAP7_75t_L  clkbuf_3_1__f_clk
       220.1    134.14   209.52  BUFx8_ASAP7_75t_L    clkbuf_leaf_3_clk
       247.6    133.92   209.79  ICGx5_ASAP7_75t_SL   u_store_pipe.u_s0.u_payload_gate.u_icg
       282.8    101.25   207.90  BUFx6f_ASAP7_75t_L   clkbuf_1_0_0__08272_
       328.0     43.47   187.38  BUFx6f_ASAP7_75t_L   clkbuf_2_0_0__08272_
       355.2     35.10   159.84  BUFx6f_ASAP7_75t_L   clkbuf_3_0__f__08272_
       383.3      7.02   159.57  BUFx6f_ASAP7_75t_L   clkbuf_leaf_0__08272_

    # registers behind u_store_pipe.u_s0.u_payload_gate.u_icg: 301, by x in 25 um bins
         0 um: 10
        25 um: 2
       175 um: 194
       200 um: 95

(Register names are shortened in the first table.) Eleven of the twelve
port registers more than 15 ps after the mean are stage-0 payload
registers of the store pipe (bits 289 to 300), placed at the west edge
beside their input pins. Their clock gate sits among its other 289
registers, 100 um east, so their clock runs from the west clock port east
to the gate and back west through four buffers. The row
``top_port_spread`` of signoff/pending now gives this cause; the layout
was not changed for it. The report fails on a clock with no flip-flop
(``PORT_CLOCK=nope``: "port_spread: no flip-flop on clock port nope").

Report excerpts
===============

From route-12's sign-off reports (report.json, items quoted as
printed)::

    grout_engine    lock    files: 0 of 13 locked files are missing or changed
    grout_engine    lock    pending: 0 pending rows are not on the locked list
    grout_dir       record  27 figures were written to runs/signoff.csv, not compared
    grout_dir_1067  ir      drop/VDD 1.9091 % (at most 2), 13.4 mV at output3916 (225.531, 217.89)
    grout_dir_1067  ir      drop/VSS 1.486 % (at most 2), 10.4 mV at output3917 (225.612, 218.16)
    grout_dir       ir      drop/VDD 1.6803 % (at most 2), 11.8 mV at output3916 (225.531, 217.89)
    grout_bank      ir      drop/VDD 0.52814 % (at most 1), 3.7 mV at clkbuf_0__1312_ (50.382, 31.05)
    grout_dir_1067  clocks  port_skew/func/SS/clk 0.021517 ns (at most 0.046875), u_store_pipe.u_s0.out_payload[298]$_DFF_P_/CLK at 0.3851, mean 0.3636; 0 of 787 port registers over
    grout_dir_1067  mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    grout_engine_1067 mutants all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

These are the lines of route-11, as the figures are equal.

CI (``.ci/run`` with an empty HOME) on a clean clone of b8111e9, with
route-12's records and the new report: 13 passed, 0 failed (47 minutes,
alone on the machine).

Not run
=======

- No layout trial and no change of the design: the run repeats release
  2.2 to have its sign-off whole in one command.
- Nothing was done on the top's drop at 1066.7 MHz (1.91%).
