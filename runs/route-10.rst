============================================================================
route-10: release 2.1, gated SRAM clocks and a -20 ps hold budget, of record
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
eae6d78 with an empty build folder. Against release 2.0 (route-9, commit
8e0e8cc) that commit gates each of the bank's six macro clock pins by its
own enable (design specification, section 6.8), sets the partition hold
budget to -20 ps at inputs and outputs (section 7.2), swaps SLVT cells
back to LVT on the routed database of every level, bars SLVT clock gates
in the bank, keeps the row ends beside the dirty macro free, aims the
engine's setup repair at 45 ps and orders the engine's scan chains by
clock gate (section 10). The run synthesized every level, took each one
from the committed files to GDS at 937.5 ps, ran the sign-off command
whole on the four partition configurations side by side (the top's
layout beside them), then on the two tops side by side, and then the own
checks at both grades (the figures called checks-10 below, in
build/checks/final-937 and final-1067). It ended with exit 0 after 170.9
minutes::

    SIGNOFF PASS grout_bank_1067: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine_1067: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    own checks passed

The partition runs shared the machine with the release runs of the
partitions (run release-8) and a CI run, and the top runs with the
release runs of the tops. ``--record`` wrote the figures of all six
configurations into runs/signoff.csv. The partitions' final DEFs are byte
for byte those of the last trial on the development build.

Before and after
================

The tables below set release 2.0 (route-9 and checks-9) beside release
2.1 (route-10 and checks-10). They are the output of
``make release-table RELEASE_TABLE_BUILDS="route-9=BUILD route-10=BUILD"``
(``scripts/release_table.py``). Power is the sign-off command's, at TT,
on the same workload windows as route-9: the bank's own bench from 390.3
to 8918.3 ns at 937.5 MHz and from 343.4 to 7847.4 ns at 1066.7 MHz, the
engine's packet phase and the top's store phase, with each partition at
the power of its own run. Slacks are the sign-off command's per level and
the own flat check's for the assembly (joint-input setting). Cells, SLVT
and hold cells are those of the own target check, which counts the same
netlists at both grades.

Power at TT on the workload window, mW.

========== ============ ============= ======= ========
grade      level        group         route-9 route-10
========== ============ ============= ======= ========
937.5 MHz  grout_bank   total         35.30   29.39   
937.5 MHz  grout_bank   macros        33.58   27.57   
937.5 MHz  grout_bank   clock         0.42    0.54    
937.5 MHz  grout_bank   sequential    0.78    0.78    
937.5 MHz  grout_bank   combinational 0.52    0.50    
937.5 MHz  grout_bank   leakage       0.65    0.65    
937.5 MHz  grout_engine total         4.97    5.06    
937.5 MHz  grout_engine macros        0.00    0.00    
937.5 MHz  grout_engine clock         2.10    2.21    
937.5 MHz  grout_engine sequential    2.65    2.66    
937.5 MHz  grout_engine combinational 0.21    0.19    
937.5 MHz  grout_engine leakage       0.06    0.04    
937.5 MHz  grout_dir    total         155.69  131.84  
937.5 MHz  grout_dir    macros        146.18  122.64  
937.5 MHz  grout_dir    clock         2.77    2.58    
937.5 MHz  grout_dir    sequential    3.22    3.23    
937.5 MHz  grout_dir    combinational 3.53    3.39    
937.5 MHz  grout_dir    leakage       0.04    0.02    
1066.7 MHz grout_bank   total         40.09   33.38   
1066.7 MHz grout_bank   macros        38.13   31.31   
1066.7 MHz grout_bank   clock         0.48    0.62    
1066.7 MHz grout_bank   sequential    0.89    0.88    
1066.7 MHz grout_bank   combinational 0.59    0.57    
1066.7 MHz grout_bank   leakage       0.65    0.65    
1066.7 MHz grout_engine total         5.63    5.74    
1066.7 MHz grout_engine macros        0.00    0.00    
1066.7 MHz grout_engine clock         2.39    2.51    
1066.7 MHz grout_engine sequential    3.01    3.03    
1066.7 MHz grout_engine combinational 0.24    0.21    
1066.7 MHz grout_engine leakage       0.06    0.04    
1066.7 MHz grout_dir    total         176.81  149.71  
1066.7 MHz grout_dir    macros        166.01  139.26  
1066.7 MHz grout_dir    clock         3.14    2.92    
1066.7 MHz grout_dir    sequential    3.66    3.67    
1066.7 MHz grout_dir    combinational 4.01    3.85    
1066.7 MHz grout_dir    leakage       0.04    0.02    
========== ============ ============= ======= ========

Static IR drop per rail.

========== ============ ==== ======= ========
grade      level        rail route-9 route-10
========== ============ ==== ======= ========
937.5 MHz  grout_bank   VDD  0.68%   0.35%   
937.5 MHz  grout_bank   VSS  0.56%   0.39%   
937.5 MHz  grout_engine VDD  0.15%   0.16%   
937.5 MHz  grout_engine VSS  0.17%   0.15%   
937.5 MHz  grout_dir    VDD  1.74%   1.65%   
937.5 MHz  grout_dir    VSS  1.42%   1.35%   
1066.7 MHz grout_bank   VDD  0.78%   0.39%   
1066.7 MHz grout_bank   VSS  0.63%   0.44%   
1066.7 MHz grout_engine VDD  0.17%   0.18%   
1066.7 MHz grout_engine VSS  0.20%   0.17%   
1066.7 MHz grout_dir    VDD  1.97%   1.87%   
1066.7 MHz grout_dir    VSS  1.62%   1.54%   
========== ============ ==== ======= ========

Worst slack, ps.

========== ============ ======== ======= ========
grade      level        check    route-9 route-10
========== ============ ======== ======= ========
937.5 MHz  grout_bank   setup SS +176.9  +206.1  
937.5 MHz  grout_bank   hold SS  +54.4   +54.2   
937.5 MHz  grout_bank   hold FF  +16.8   +18.7   
937.5 MHz  grout_engine setup SS +138.5  +172.3  
937.5 MHz  grout_engine hold SS  +39.8   +43.7   
937.5 MHz  grout_engine hold FF  +15.6   +17.5   
937.5 MHz  grout_dir    setup SS +193.9  +188.4  
937.5 MHz  grout_dir    hold SS  +37.3   +35.7   
937.5 MHz  grout_dir    hold FF  +12.4   +12.1   
937.5 MHz  flat         setup SS +172.8  +177.9  
937.5 MHz  flat         hold SS  +37.3   +35.0   
937.5 MHz  flat         hold FF  +12.4   +11.8   
1066.7 MHz grout_bank   setup SS +47.8   +77.0   
1066.7 MHz grout_bank   hold SS  +54.4   +54.2   
1066.7 MHz grout_bank   hold FF  +16.8   +18.7   
1066.7 MHz grout_engine setup SS +9.4    +43.2   
1066.7 MHz grout_engine hold SS  +39.8   +43.7   
1066.7 MHz grout_engine hold FF  +15.6   +17.5   
1066.7 MHz grout_dir    setup SS +64.8   +59.3   
1066.7 MHz grout_dir    hold SS  +37.3   +35.7   
1066.7 MHz grout_dir    hold FF  +12.4   +12.1   
1066.7 MHz flat         setup SS +43.7   +48.8   
1066.7 MHz flat         hold SS  +37.3   +35.0   
1066.7 MHz flat         hold FF  +12.4   +11.8   
========== ============ ======== ======= ========

Cells of the final netlists.

============ ================== ======= ========
level        figure             route-9 route-10
============ ================== ======= ========
grout_bank   cells              3705    3477    
grout_bank   cell area um2      529.1   520.6   
grout_bank   SLVT share         0.40%   0.00%   
grout_bank   hold cells         633     359     
grout_bank   hold cell area um2 42.7    24.5    
grout_bank   hold cell share    8.07%   4.71%   
grout_bank   utilization        54.9%   54.8%   
grout_engine cells              41760   39831   
grout_engine cell area um2      5647.8  5500.7  
grout_engine SLVT share         6.86%   2.03%   
grout_engine hold cells         4570    2566    
grout_engine hold cell area um2 345.0   194.3   
grout_engine hold cell share    6.11%   3.53%   
grout_engine utilization        62.0%   60.4%   
grout_dir    cells              25693   24938   
grout_dir    cell area um2      4318.6  4283.1  
grout_dir    SLVT share         7.44%   0.96%   
grout_dir    hold cells         3042    2443    
grout_dir    hold cell area um2 183.3   148.7   
grout_dir    hold cell share    4.24%   3.47%   
grout_dir    utilization        85.2%   85.2%   
flat         cells              82273   78677   
flat         cell area um2      12083.0 11866.1 
flat         SLVT share         5.88%   1.33%   
flat         hold cells         10144   6445    
flat         hold cell area um2 699.1   441.2   
flat         hold cell share    5.79%   3.72%   
============ ================== ======= ========

Flat clock arrivals and skew, ps.

========== ====== =================== ======= ========
grade      corner figure              route-9 route-10
========== ====== =================== ======= ========
937.5 MHz  SS     earliest            288.8   301.6   
937.5 MHz  SS     latest              372.1   386.0   
937.5 MHz  SS     skew                68.0    71.7    
937.5 MHz  SS     worst boundary pair 22.9    23.1    
937.5 MHz  FF     earliest            170.2   179.3   
937.5 MHz  FF     latest              229.2   242.8   
937.5 MHz  FF     skew                50.8    56.7    
937.5 MHz  FF     worst boundary pair 13.8    26.8    
1066.7 MHz SS     earliest            288.8   301.6   
1066.7 MHz SS     latest              372.1   386.0   
1066.7 MHz SS     skew                68.0    71.7    
1066.7 MHz SS     worst boundary pair 22.9    23.1    
1066.7 MHz FF     earliest            170.2   179.3   
1066.7 MHz FF     latest              229.2   242.8   
1066.7 MHz FF     skew                50.8    56.7    
1066.7 MHz FF     worst boundary pair 13.8    26.8    
========== ====== =================== ======= ========


With each gate input timed on its own, the flat check gave +48.9 ps of
setup at 1066.7 MHz and +35.7 and +12.0 ps of hold at SS and FF.

The targets of release 2.1 and what was reached are listed below.

=================================== =============================== ==============================
target                              limit                           route-10
=================================== =============================== ==============================
bank power, 937.5 / 1066.7 MHz      at most 30.0 / 34.1 mW           29.39 / 33.38 mW (-16.7%)
top power, 937.5 / 1066.7 MHz       at most 137.0 / 155.6 mW         131.84 / 149.71 mW (-15.3%)
top static drop at 1066.7 MHz       at most 1.80% per rail           VDD 1.87%, VSS 1.54% (missed)
hold cells, flat                    at most 4.5% of cell area        3.72%
hold cells per level                at most bank 8.07%, engine       4.71%, 3.53%, 3.47%
                                    6.11%, top 4.24%
engine setup at SS, 1066.7 MHz      at least +25 ps                  +43.2 ps
flat setup at SS, 1066.7 MHz        at least +40 ps                  +48.8 ps (+48.9 ps)
SLVT per level                      no level above release 2.0       0.00%, 2.03%, 0.96%
                                    (0.40%, 6.86%, 7.44%)
=================================== =============================== ==============================

Each sharer macro's clock pin now rises on 41.0 to 44.9% of the edges,
the share of cycles in which its ``ce`` is high (run power-2), and the
macro takes 1.18 to 1.28 mW at 937.5 MHz against 2.70 to 2.75 mW. The
dirty macro's two clock pins run in every cycle of the bank's window, as
its bench marks and walks in every cycle, and it stays at 5.19 mW. The
bank's clock power rose from 0.42 to 0.54 mW, which is the six new
gates. The engine's power rose by 2% (4.97 to 5.06 mW), almost all of it
clock power of its changed tree.

The sharer enables keep +144.8 ps at the gates at SS at 937.5 ps (from
``u_sreq_queue.count[0]``) and the dirty macro's enables +654.9 ps. The
macro clock pins' mean arrival lies 1.1 to 1.2 ps after that of each
bank's flip-flops at SS and 0.7 ps at FF, and the worst macro input holds
by +20.8 ps at FF.

The worst path of each level at 0.9375 ns is listed below (SS).

========= ========= ============================================================
level     slack     path
========= ========= ============================================================
bank      +77.0 ps  ``mark_index[2]`` to its input register (the input budget)
engine    +43.2 ps  ``ack0_context[3]`` to its input register; the worst inside
                    the engine is an acknowledgment counter, +49.0 ps
top       +59.3 ps  ``w_st_be[21]`` to ``u_store_pipe.enables_high``
========= ========= ============================================================

The top's drop at 1066.7 MHz fell from 1.97% to 1.87% of VDD and misses
the 1.80% target. Its worst nodes are the east edge's output buffers
(13.09 mV at ``output3801``, x = 225.6 um, y = 217.9 um), and all 1,362
nodes above 1.80% lie within 1 um of the east die edge, between y = 217
and 339 um, at the ends of rows that run past the last strap. Release 2.1
made one attempt, the lower power of the banks. The next would be a strap
pair along the east edge of the top's grid, as the bank's dirty macro
needed for its row ends.

What failed on the way
======================

The layouts were tried on a development build before the run of record.
Each trial is listed below with what it showed and what was taken.

- The first bank with gated macro clocks passed every check but one: the
  VSS drop at 1066.7 MHz was 1.09% against the partition's 1%. The worst
  node was the dirty macro's new write gate, an SLVT ICGx8DC that the
  tree builder had put at the end of a row beside the macro's halo, 5 um
  past the last via of the row's 0.018 um rails (7.6 mV). Row ends beside
  the dirty macro are now kept free for one strap pitch. The first form
  of that blockage covered the end caps at the halo and stopped the
  detailed placement (DPL-0033, 216 fixed cells under a blockage), so it
  now stops at the end caps. The bank then read 0.39% and 0.44%.
- The tree builder gave 21 of the bank's 22 clock gates the SLVT flavor
  (0.67% of its cells, against 0.40% in route-9). The bank now bars SLVT
  clock gates, and its LVT gates keep +144.8 ps on the sharer enables.
- The engine's worst path with the -20 ps budget moved from its inputs to
  the acknowledgment counters (+25.3 ps in the router's timer with a
  10 ps repair aim), which would have held the flat assembly under its
  40 ps. The engine's setup repair now aims at 45 ps.
- A last hold repair on the top's extracted wires, for the seven ends
  under 14 ps, added 1,348 hold buffers and was dropped. The top's hold
  at FF stays as its global-route repair leaves it.
- Three ways to cut the hold cells were tried on the router's extraction
  (own target and flat checks, ``CHECK_STAGE=route``), on top of the
  -20 ps budget, which alone took the flat share from 5.79% to 5.00%:

  ============================================== ========== ========== ========== ============
  trial                                          bank       engine     top        flat
  ============================================== ========== ========== ========== ============
  -20 ps budget alone                            4.71%      5.62%      4.31%      5.00%
  tree skew limit 10 ps at every level           4.71%      5.14%      5.58%      5.23%, flat
                                                                                  setup +34.9,
                                                                                  hold FF +7.9
  scan links by clock gate at every level        5.12%      3.53%      1.21%      2.99%, flat
                                                                                  setup +18.3
  scan links by clock gate in the engine alone   4.71%      3.53%      3.47%      3.72%, flat
                                                                                  setup +43.9,
                                                                                  hold FF +12.6
  ============================================== ========== ========== ========== ============

  The tighter skew limit lengthened the top's tree and its worst boundary
  pair reached 36.9 ps, over the plan's 30 ps. Ordering the top's chains by
  clock gate left the store pipe's S0 payload registers 50 ps after the
  reference of the west budgets at FF, and the hold cells on the west
  inputs (five in series) took the flat setup slack to +18.3 ps. The last
  row was taken.

Not run
=======

- Only one layout of each level was signed off whole. The trials above
  were judged on the router's extraction by the own checks, and the bank's
  by sign-off runs of its own on the development build.
- The top's drop at 1066.7 MHz was not attacked beyond the lower power.
- The dirty macro's gates save nothing in any window of the benches,
  which all mark and walk in every cycle, so their saving is not
  measured.
- The flat check's annotation classes were read at 1066.7 MHz: 1,955
  unconnected spare outputs, 4 tie cells, 119 unloaded switching drivers,
  and no loaded switching driver without parasitics, at SS and FF.
