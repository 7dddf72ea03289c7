=================================================
power-2: power and its groups in release 2.0
=================================================

Release 2.1 starts from the figures of release 2.0, read from the sign-off
runs of route-9 (commit 8e0e8cc, build of record). Nothing was run again.
Each level is measured on the same workload window as in route-9: the
bank on its own bench's sustained phase (390.3 to 8918.3 ns at 937.5 MHz,
343.4 to 7847.4 ns at 1066.7 MHz), the engine on the packet phase and the
top on the store phase of the top's workload. The top counts each
partition at the power of that partition's own run.

The power at TT by group is listed below. The table is the first part of
the output of ``scripts/release_table.py --build route-9=BUILD`` on the
route-9 build.

========== ============ ============= =======
grade      level        group         route-9
========== ============ ============= =======
937.5 MHz  grout_bank   total         35.30  
937.5 MHz  grout_bank   macros        33.58  
937.5 MHz  grout_bank   clock         0.42   
937.5 MHz  grout_bank   sequential    0.78   
937.5 MHz  grout_bank   combinational 0.52   
937.5 MHz  grout_bank   leakage       0.65   
937.5 MHz  grout_engine total         4.97   
937.5 MHz  grout_engine macros        0.00   
937.5 MHz  grout_engine clock         2.10   
937.5 MHz  grout_engine sequential    2.65   
937.5 MHz  grout_engine combinational 0.21   
937.5 MHz  grout_engine leakage       0.06   
937.5 MHz  grout_dir    total         155.69 
937.5 MHz  grout_dir    macros        146.18 
937.5 MHz  grout_dir    clock         2.77   
937.5 MHz  grout_dir    sequential    3.22   
937.5 MHz  grout_dir    combinational 3.53   
937.5 MHz  grout_dir    leakage       0.04   
1066.7 MHz grout_bank   total         40.09  
1066.7 MHz grout_bank   macros        38.13  
1066.7 MHz grout_bank   clock         0.48   
1066.7 MHz grout_bank   sequential    0.89   
1066.7 MHz grout_bank   combinational 0.59   
1066.7 MHz grout_bank   leakage       0.65   
1066.7 MHz grout_engine total         5.63   
1066.7 MHz grout_engine macros        0.00   
1066.7 MHz grout_engine clock         2.39   
1066.7 MHz grout_engine sequential    3.01   
1066.7 MHz grout_engine combinational 0.24   
1066.7 MHz grout_engine leakage       0.06   
1066.7 MHz grout_dir    total         176.81 
1066.7 MHz grout_dir    macros        166.01 
1066.7 MHz grout_dir    clock         3.14   
1066.7 MHz grout_dir    sequential    3.66   
1066.7 MHz grout_dir    combinational 4.01   
1066.7 MHz grout_dir    leakage       0.04   
========== ============ ============= =======

The banks carry the top. Of the top's 155.7 mW at 937.5 MHz, 141.2 mW are
the four banks and 5.0 mW the engine. Of a bank's 35.3 mW, 33.6 mW are its
macros: 17.5 mW of fixed macro power that the IR analysis adds (4.0 mW a
sharer macro and 1.5 mW the dirty macro), and 16.1 mW from the macros'
Liberty views, almost all of it the internal power of the six macro clock
pins, as listed below for 937.5 MHz (``power/instances.tsv`` of the bank's
run).

================================ ========== ========== ========== ========
macro                            internal   switching  leakage    total
================================ ========== ========== ========== ========
sharer macro 0                   2.541 mW   0.073 mW   0.129 mW   2.743 mW
sharer macro 1                   2.541 mW   0.079 mW   0.129 mW   2.749 mW
sharer macro 2                   2.541 mW   0.030 mW   0.129 mW   2.701 mW
sharer macro 3                   2.541 mW   0.030 mW   0.129 mW   2.700 mW
dirty macro (two clock pins)     5.047 mW   0.007 mW   0.129 mW   5.183 mW
================================ ========== ========== ========== ========

The internal power does not move with the macros' enables, because their
views charge the clock pins on every edge. The share of the window's
cycles in which each macro port reads or writes is taken from the
activity that the sign-off command annotates (the duty of the port's
enable pin in ``activity/activity.tcl``), and is the same at both grades
to within 0.01%.

================ ============ ===============================================
macro            enable       share of cycles with a read or write
================ ============ ===============================================
sharer macro 0   ``ce_in``    41.1%
sharer macro 1   ``ce_in``    41.0%
sharer macro 2   ``ce_in``    42.9%
sharer macro 3   ``ce_in``    44.9%
dirty, read      ``ren_in``   100% (a walk in every cycle of the window)
dirty, write     ``wen_in``   100% (a mark in every cycle of the window)
================ ============ ===============================================

The static drop per rail is listed below (same script).

========== ============ ==== =======
grade      level        rail route-9
========== ============ ==== =======
937.5 MHz  grout_bank   VDD  0.68%  
937.5 MHz  grout_bank   VSS  0.56%  
937.5 MHz  grout_engine VDD  0.15%  
937.5 MHz  grout_engine VSS  0.17%  
937.5 MHz  grout_dir    VDD  1.74%  
937.5 MHz  grout_dir    VSS  1.42%  
1066.7 MHz grout_bank   VDD  0.78%  
1066.7 MHz grout_bank   VSS  0.63%  
1066.7 MHz grout_engine VDD  0.17%  
1066.7 MHz grout_engine VSS  0.20%  
1066.7 MHz grout_dir    VDD  1.97%  
1066.7 MHz grout_dir    VSS  1.62%  
========== ============ ==== =======

The steps of release 2.1 should recover the following (estimates).

=============================== ==============================================================
step                            expected
=============================== ==============================================================
gated SRAM clocks               each sharer clock pin runs in 42% of the cycles, which saves
                                2.54 mW x 0.58 = 1.47 mW a macro at 937.5 MHz, 5.9 mW a bank
                                (35.3 to 29.4 mW, -17%) and 6.7 mW at 1066.7 MHz (40.1 to
                                33.4 mW). The dirty macro saves nothing in this window, since
                                both its ports work in every cycle. The top falls by the four
                                banks' 23.5 mW to about 132 mW (-15%) and 150 mW at 1066.7 MHz,
                                and its static drop at 1066.7 MHz by about as much, to about
                                1.7% of VDD
partition hold budget -20 ps    20 ps less hold delay at each partition input and output,
                                about 19 um2 of hold cells a bank and 76 um2 in the engine
                                (section 11.2 of the design specification), so about 150 um2 of
                                the flat design's 699 um2 (5.79% to about 4.6%). The engine's
                                worst path at 1066.7 MHz, an input register behind 212 ps of
                                hold cells at SS, gains about 35 ps
SLVT back to LVT                cells off the critical paths: not estimated
=============================== ==============================================================
