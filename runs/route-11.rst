============================================================================
route-11: release 2.2, derated SRAM macro checks and a 5-cycle credit return
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
2862006 with an empty build folder, on a new machine whose build cache was
empty. Against release 2.1 (route-10, commit eae6d78) that commit changes
two files. The constraints derate the setup and hold checks of the
typical-only SRAM macros (``fakeram_256x128``, ``fakeregfile_64x64``) by
10% at every corner, ``-late 1.10 -cell_check`` and ``-early 1.10
-cell_check``, beside the 10% on their delays that they already had. The
top's testbench (the locked copy) returns each packet-lane credit 5 cycles
after its packet in the workload run's packet phase, where it returned it
after 2. The RTL is unchanged. The run synthesized every level, laid each
one out from the committed files at 937.5 ps, ran the sign-off command on
the four partition configurations side by side (the top's layout beside
them), then on the two tops side by side, then the own checks at both
grades (the figures called checks-11 below, in build/checks/final-937 and
final-1067). It ended after 243 minutes with exit 2, because the run of
``grout_dir`` was killed by the kernel's out-of-memory killer; every
other step passed::

    SIGNOFF PASS grout_bank_1067: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine_1067: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    make[1]: *** [flow/flow.mk:194: signoff-grout_dir] Killed
    SIGNOFF PASS grout_dir_1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    own checks passed

Two things went wrong in the run itself, and both were repeated on the
same build and layouts:

- The lock check was not applicable in the four partition runs: the
  clone's parent folder held no copy of the locked files when they
  started, so the sign-off command found nothing to compare. The copy was
  put in place while they ran, and every later run includes the lock. The
  two bank configurations were run again whole by their make targets
  (``make signoff-grout_bank signoff-grout_bank_1067 SIGNOFF_FLAGS=--record``,
  19 minutes)::

      SIGNOFF PASS grout_bank_1067: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  The two engine configurations were not run again whole. Their lock was
  checked on its own (``make lock-configs``: one item passed for each of
  the six configurations), and the release runs of the engine on the same
  layout, which repeat every check of a sign-off run and add ``record``,
  passed with the lock (run release-9). A whole second run of each engine
  configuration was started and stopped, to leave memory to the tops.
- The run of ``grout_dir`` (937.5 MHz grade) was killed part way, while
  four top runs (this run's two and the two release runs of the tops) and
  two engine runs shared the 47 GB machine. Its layout export and
  extraction were complete, and the own checks at 937.5 MHz read them;
  the second run below wrote the same netlist and the same parasitics
  (equal but for the date line). The configuration was then signed off alone by the same
  command into its own folder (``signoff run signoff/grout_dir.toml -j 6
  --record --out build/signoff/grout_dir.rerun``)::

      SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures of all six configurations into
runs/signoff.csv: the banks' from their second runs, the engine's and the
top's 1066.7 MHz figures from the run of record, and the top's 937.5 MHz
figures from its second run. The second top run took 65 minutes and ended
in exit 0.

The engine's figures are those of route-10 to the tenth of a picosecond
and the microwatt (its constraints have no macro, so its layout did not
change). The bank and the top were laid out again under the wider macro
windows.

SRAM macro windows
==================

The own report ``make macro-window`` (run as ``make macro-window
PNR=openroad``, the timer that the sign-off command runs; the default,
the router's timer, reads a few ps apart, see route-12) times the bank's
routed netlist with its sign-off extraction under one SDC and gives the
library setup and hold requirement at one macro input and the worst
slack into all 694
macro inputs (clock pins left out). On route-11's bank at 937.5 ps, under
the committed constraints and under those of bc51d56 (release 2.1)::

    constraints   corner pin u_sharer_pipe.g_macro[0].u_sram.u_ram/we_in    worst of 694 macro inputs
    2862006       SS     setup 55.0 ps, hold 55.0 ps                         setup +111.2 ps (macro 1 ce_in), hold +89.3 ps
    2862006       FF     setup 55.0 ps, hold 55.0 ps                         setup +458.4 ps, hold +18.2 ps (macro 1 wd_in[74])
    bc51d56       SS     setup 50.0 ps, hold 50.0 ps                         setup +116.2 ps, hold +94.3 ps
    bc51d56       FF     setup 50.0 ps, hold 50.0 ps                         setup +463.4 ps, hold +23.2 ps

Each window grew by 5 ps at both corners, and every slack into a macro
moved by exactly 5 ps on the same layout. On its own layout, release 2.1's
worst macro input held by +20.8 ps at FF (route-10); the new bank holds by
+18.2 ps, with 527 hold cells against 359 (6.52% of its cell area against
4.71%). The report fails on a pin that is not found (``MACRO_PIN=u_nope/we_in``:
``MACRO WINDOW FAIL: pin u_nope/we_in not found``).

Workload run and mutants
========================

The workload run's packet phase now returns each credit 5 cycles after its
packet. Every figure of the run is as in route-10, at both grades and in
both benches that run it (the top's and the engine's, which is the top's
bench with the engine judged):

============================= =============== ===============
figure                        937.5 MHz       1066.7 MHz
============================= =============== ===============
``bench_packet_per_kcycle``   2000            2000
packet window, ns             2143 to 3209    1898 to 2836
``bench_cycles``              5371            5384
============================= =============== ===============

The mutant bars did not move:

============ ============== ============== ==============
level        937.5 MHz      1066.7 MHz     route-10
============ ============== ============== ==============
grout_bank   30/30, 19/20   30/30, 19/20   the same
grout_engine 27/30, 20/20   26/30, 20/20   the same
grout_dir    27/30, 18/20   27/30, 18/20   the same
============ ============== ============== ==============

Each pair is all mutants, then control mutants (bars 85% and 70%). The
engine's 26 of 30 at 1066.7 MHz is still exactly its bar. Coverage is
unchanged in lines and branches.

Before and after
================

The tables below set release 2.1 (route-10 and checks-10, read from the
committed record, since its build folder is gone with the old machine)
beside release 2.2 (route-11 and checks-11). They are the output of
``make release-table RELEASE_TABLE_RECORDS=route-10=runs/route-10.rst
RELEASE_TABLE_BUILDS=route-11=BUILD`` (``scripts/release_table.py``), with
the top's 937.5 MHz figures read from the second run of that
configuration. Power is the sign-off command's, at TT, on the workload
windows of route-10.

Power at TT on the workload window, mW.

========== ============ ============= ======== ========
grade      level        group         route-10 route-11
========== ============ ============= ======== ========
937.5 MHz  grout_bank   total         29.39    29.37   
937.5 MHz  grout_bank   macros        27.57    27.57   
937.5 MHz  grout_bank   clock         0.54     0.49    
937.5 MHz  grout_bank   sequential    0.78     0.78    
937.5 MHz  grout_bank   combinational 0.50     0.53    
937.5 MHz  grout_bank   leakage       0.65     0.65    
937.5 MHz  grout_engine total         5.06     5.06    
937.5 MHz  grout_engine macros        0.00     0.00    
937.5 MHz  grout_engine clock         2.21     2.21    
937.5 MHz  grout_engine sequential    2.66     2.66    
937.5 MHz  grout_engine combinational 0.19     0.19    
937.5 MHz  grout_engine leakage       0.04     0.04    
937.5 MHz  grout_dir    total         131.84   131.83  
937.5 MHz  grout_dir    macros        122.64   122.56  
937.5 MHz  grout_dir    clock         2.58     2.70    
937.5 MHz  grout_dir    sequential    3.23     3.24    
937.5 MHz  grout_dir    combinational 3.39     3.34    
937.5 MHz  grout_dir    leakage       0.02     0.02    
1066.7 MHz grout_bank   total         33.38    33.36   
1066.7 MHz grout_bank   macros        31.31    31.31   
1066.7 MHz grout_bank   clock         0.62     0.56    
1066.7 MHz grout_bank   sequential    0.88     0.89    
1066.7 MHz grout_bank   combinational 0.57     0.60    
1066.7 MHz grout_bank   leakage       0.65     0.65    
1066.7 MHz grout_engine total         5.74     5.74    
1066.7 MHz grout_engine macros        0.00     0.00    
1066.7 MHz grout_engine clock         2.51     2.51    
1066.7 MHz grout_engine sequential    3.03     3.03    
1066.7 MHz grout_engine combinational 0.21     0.21    
1066.7 MHz grout_engine leakage       0.04     0.04    
1066.7 MHz grout_dir    total         149.71   149.70  
1066.7 MHz grout_dir    macros        139.26   139.17  
1066.7 MHz grout_dir    clock         2.92     3.06    
1066.7 MHz grout_dir    sequential    3.67     3.68    
1066.7 MHz grout_dir    combinational 3.85     3.79    
1066.7 MHz grout_dir    leakage       0.02     0.02    
========== ============ ============= ======== ========

Static IR drop per rail.

========== ============ ==== ======== ========
grade      level        rail route-10 route-11
========== ============ ==== ======== ========
937.5 MHz  grout_bank   VDD  0.35%    0.53%   
937.5 MHz  grout_bank   VSS  0.39%    0.30%   
937.5 MHz  grout_engine VDD  0.16%    0.16%   
937.5 MHz  grout_engine VSS  0.15%    0.15%   
937.5 MHz  grout_dir    VDD  1.65%    1.68%   
937.5 MHz  grout_dir    VSS  1.35%    1.31%   
1066.7 MHz grout_bank   VDD  0.39%    0.60%   
1066.7 MHz grout_bank   VSS  0.44%    0.35%   
1066.7 MHz grout_engine VDD  0.18%    0.18%   
1066.7 MHz grout_engine VSS  0.17%    0.17%   
1066.7 MHz grout_dir    VDD  1.87%    1.91%   
1066.7 MHz grout_dir    VSS  1.54%    1.49%   
========== ============ ==== ======== ========

Worst slack, ps.

========== ============ ======== ======== ========
grade      level        check    route-10 route-11
========== ============ ======== ======== ========
937.5 MHz  grout_bank   setup SS +206.1   +217.6  
937.5 MHz  grout_bank   hold SS  +54.2    +52.6   
937.5 MHz  grout_bank   hold FF  +18.7    +18.2   
937.5 MHz  grout_engine setup SS +172.3   +172.3  
937.5 MHz  grout_engine hold SS  +43.7    +43.7   
937.5 MHz  grout_engine hold FF  +17.5    +17.5   
937.5 MHz  grout_dir    setup SS +188.4   +187.5  
937.5 MHz  grout_dir    hold SS  +35.7    +38.1   
937.5 MHz  grout_dir    hold FF  +12.1    +11.7   
937.5 MHz  flat         setup SS +177.9   +177.9  
937.5 MHz  flat         hold SS  +35.0    +37.6   
937.5 MHz  flat         hold FF  +11.8    +11.7   
1066.7 MHz grout_bank   setup SS +77.0    +88.5   
1066.7 MHz grout_bank   hold SS  +54.2    +52.6   
1066.7 MHz grout_bank   hold FF  +18.7    +18.2   
1066.7 MHz grout_engine setup SS +43.2    +43.2   
1066.7 MHz grout_engine hold SS  +43.7    +43.7   
1066.7 MHz grout_engine hold FF  +17.5    +17.5   
1066.7 MHz grout_dir    setup SS +59.3    +58.4   
1066.7 MHz grout_dir    hold SS  +35.7    +38.1   
1066.7 MHz grout_dir    hold FF  +12.1    +11.7   
1066.7 MHz flat         setup SS +48.8    +48.8   
1066.7 MHz flat         hold SS  +35.0    +37.6   
1066.7 MHz flat         hold FF  +11.8    +11.7   
========== ============ ======== ======== ========

Cells of the final netlists.

============ ================== ======== ========
level        figure             route-10 route-11
============ ================== ======== ========
grout_bank   cells              3477     3603    
grout_bank   cell area um2      520.6    527.1   
grout_bank   SLVT share         0.00%    0.00%   
grout_bank   hold cells         359      527     
grout_bank   hold cell area um2 24.5     34.4    
grout_bank   hold cell share    4.71%    6.52%   
grout_bank   utilization        54.8%    54.9%   
grout_engine cells              39831    39831   
grout_engine cell area um2      5500.7   5500.7  
grout_engine SLVT share         2.03%    2.03%   
grout_engine hold cells         2566     2566    
grout_engine hold cell area um2 194.3    194.3   
grout_engine hold cell share    3.53%    3.53%   
grout_engine utilization        60.4%    60.4%   
grout_dir    cells              24938    24783   
grout_dir    cell area um2      4283.1   4278.3  
grout_dir    SLVT share         0.96%    1.16%   
grout_dir    hold cells         2443     2532    
grout_dir    hold cell area um2 148.7    157.6   
grout_dir    hold cell share    3.47%    3.68%   
grout_dir    utilization        85.2%    85.2%   
flat         cells              78677    79026   
flat         cell area um2      11866.1  11887.3 
flat         SLVT share         1.33%    1.39%   
flat         hold cells         6445     7206    
flat         hold cell area um2 441.2    489.4   
flat         hold cell share    3.72%    4.12%   
============ ================== ======== ========

Flat clock arrivals and skew, ps.

========== ====== =================== ======== ========
grade      corner figure              route-10 route-11
========== ====== =================== ======== ========
937.5 MHz  SS     earliest            301.6    320.9   
937.5 MHz  SS     latest              386.0    413.7   
937.5 MHz  SS     skew                71.7     75.5    
937.5 MHz  SS     worst boundary pair 23.1     24.8    
937.5 MHz  FF     earliest            179.3    197.4   
937.5 MHz  FF     latest              242.8    256.8   
937.5 MHz  FF     skew                56.7     52.4    
937.5 MHz  FF     worst boundary pair 26.8     21.7    
1066.7 MHz SS     earliest            301.6    320.9   
1066.7 MHz SS     latest              386.0    413.7   
1066.7 MHz SS     skew                71.7     75.5    
1066.7 MHz SS     worst boundary pair 23.1     24.8    
1066.7 MHz FF     earliest            179.3    197.4   
1066.7 MHz FF     latest              242.8    256.8   
1066.7 MHz FF     skew                56.7     52.4    
1066.7 MHz FF     worst boundary pair 26.8     21.7    
========== ====== =================== ======== ========

With each gate input timed on its own, the flat check gave +48.9 ps of
setup at 1066.7 MHz and +38.2 and +11.7 ps of hold at SS and FF.

The targets of release 2.1 stand as follows on the new layouts:

=================================== =============================== ==============================
target                              limit                           route-11
=================================== =============================== ==============================
bank power, 937.5 / 1066.7 MHz      at most 30.0 / 34.1 mW           29.37 / 33.36 mW
top power, 937.5 / 1066.7 MHz       at most 137.0 / 155.6 mW         131.83 / 149.70 mW
top static drop at 1066.7 MHz       at most 1.80% per rail           VDD 1.91%, VSS 1.49% (missed)
hold cells, flat                    at most 4.5% of cell area        4.12%
hold cells per level                at most bank 8.07%, engine       6.52%, 3.53%, 3.68%
                                    6.11%, top 4.24%
engine setup at SS, 1066.7 MHz      at least +25 ps                  +43.2 ps
flat setup at SS, 1066.7 MHz        at least +40 ps                  +48.8 ps (+48.9 ps)
SLVT per level                      no level above release 2.0       0.00%, 2.03%, 1.16%
                                    (0.40%, 6.86%, 7.44%)
=================================== =============================== ==============================

The worst path of each level at 0.9375 ns is listed below (SS).

========= ========= ============================================================
level     slack     path
========= ========= ============================================================
bank      +88.5 ps  ``close_count[13]`` to its input register (the input budget)
engine    +43.2 ps  ``ack0_context[3]`` to its input register, as in route-10
top       +58.4 ps  ``scan_in[3]`` to the engine's scan input (the scan-in budget,
                    timed in both modes); the worst functional path is
                    ``w_st_be[21]`` to ``u_store_pipe.enables_high``, +60.8 ps
========= ========= ============================================================

Placed timing before the clock tree (flow summaries of the detailed
placement, ideal clocks, SS, 0.9375 ns): bank +50.4 ps, engine +69.4 ps,
top +69.4 ps after its placement repair (-84.8 ps after global
placement), all within 5% of the period.

What changed beside the windows
===============================

- The top's port registers lie within 21.5 ps of their mean arrival at SS
  (``u_store_pipe.u_s0.out_payload[298]``, 385.1 ps against a mean of
  363.6 ps), 13.2 ps at FF. The sign-off command's limit at 1066.7 MHz is
  46.9 ps and passes, but the design specification plans 15 ps (section
  6.3), and route-10 had 14.8 ps. The top's mean arrival rose from 340.9
  to 363.7 ps at SS, and the new bank's views give 163.5 ps of insertion
  at SS against 172.5 ps; what lengthened the top's tree and widened the
  spread was not examined. The
  worst boundary pair is 24.8 ps at SS and 21.7 ps at FF (23.1 and 26.8),
  inside the plan's 30 ps and the 40 ps that the hold budget tolerates.
- The bank's VDD drop rose from 0.35% to 0.53% at 937.5 MHz (0.39% to
  0.60% at 1066.7 MHz), at the root buffer of a gated clock
  (``clkbuf_0__1312_``, x = 50.4 um, y = 31.1 um), inside its 1%.
- The top's VDD drop at 1066.7 MHz is 1.91% (1.87%), at the east edge's
  output buffers as before (``output3916``, x = 225.5 um, y = 217.9 um),
  inside its 2% and still over release 2.1's 1.80% target.

Report excerpts
===============

From the sign-off reports of route-11 (report.json of each run, items
quoted as printed)::

    grout_dir_1067  ir      drop/VDD 1.9091 % (at most 2), 13.4 mV at output3916 (225.531, 217.89)
    grout_dir_1067  ir      drop/VSS 1.486 % (at most 2), 10.4 mV at output3917 (225.612, 218.16)
    grout_dir       ir      drop/VDD 1.6803 % (at most 2), 11.8 mV at output3916 (225.531, 217.89)
    grout_dir       ir      drop/VSS 1.3079 % (at most 2), 9.15 mV at output3917 (225.612, 218.16)
    grout_bank      ir      drop/VDD 0.52814 % (at most 1), 3.7 mV at clkbuf_0__1312_ (50.382, 31.05)
    grout_dir_1067  clocks  port_skew/func/SS/clk 0.021517 ns (at most 0.046875), u_store_pipe.u_s0.out_payload[298]$_DFF_P_/CLK at 0.3851, mean 0.3636; 0 of 787 port registers over
    grout_dir_1067  mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    grout_engine_1067 mutants all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    grout_dir_1067  bench   power total 149.7 mW on the run test=workload, mode func, corner TT

CI (``.ci/run`` with an empty HOME) on clean clones: b4c72e6, the last
commit that changes a file CI reads, 13 passed, 0 failed (49 minutes,
beside route-11's partition runs); 4d0424e, with the records of this
run, 13 passed, 0 failed (43 minutes).

What failed on the way
======================

- The partition runs found no locked files beside the clone, and the
  top run of the 937.5 MHz grade ran out of memory; both are described
  above with what was run again.
- ``make release`` was first started before the locked files were beside
  the clone and stopped after 35 minutes; it was started again once they
  were. Its ``release-grout_dir`` was stopped as well, because the figures
  of that configuration in runs/signoff.csv were still route-10's, and was
  run again after the second top run had recorded them (run release-9).

Not run
=======

- No layout trial: the constraints were changed and the levels laid out
  once, in this run.
- The engine's two configurations were not signed off whole a second
  time with the lock; see above.
- Nothing was done on the top's drop or on the port register spread.
