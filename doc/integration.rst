.. ===========================================================================
.. integration.rst : datasheet for placing GROUT-DIR in the tile
.. ===========================================================================

================================
GROUT-DIR integration datasheet
================================

1 Block
=======

GROUT-DIR is delivered as one hardened top, ``grout_dir``, which contains
four copies of the bank partition ``grout_bank`` and one release engine
partition ``grout_engine``. It sits between the tile's mesh stop on the
west, the scratchpad and the mesh injection port on the east, and the AHB
fabric on the north. Its ports, messages, credits and resets are defined
in the interface specification, and its floorplan and clocking in the
design specification.

The levels are listed below.

============== ====== ================ ===========================================
level          copies outline (um)     layers
============== ====== ================ ===========================================
grout_dir      1      225.99 x 338.85  routing up to M7, supply mesh on M8 and M9
grout_bank     4      105.246 x 120.42 routing up to M6
grout_engine   1      135.27 x 74.25   routing up to M6
============== ====== ================ ===========================================

The releases are listed below. Each is rebuilt from its commit by
``make signoff``, ``make release`` and ``make handoff``.

======= ======== ==========================================================
release commit   change
======= ======== ==========================================================
1.0     672c758  first signed-off release
1.1     7e9c490  spare cells in every level, hold margin, RTL unchanged
1.2     30507a2  a store with no byte enable marks no line (metal-only ECO
                 of the top of release 1.1)
2.0     8e0e8cc  the 1066.7 MHz speed grade: one new layout per level,
                 signed off at 937.5 and 1066.7 MHz, with the change of
                 release 1.2 in the RTL
2.1     eae6d78  gated SRAM clocks in the banks and a -20 ps partition
                 hold budget: lower power, every level laid out again
2.2     2862006  the SRAM macros' setup and hold checks derated by 10%
                 as their delays are, every level laid out again; the
                 workload run measures the packet rate at a 5-cycle
                 credit return; RTL unchanged
======= ======== ==========================================================

Release 1.2 changes one behaviour at the ports. A store whose 32 byte
enables are all low still passes to the east pins four cycles later with
its credit, order and STORES count, but it marks no line, so its line
gets no packet at the release unless another store of the epoch marked it
(interface specification, sections 5.2 and 6.1). No port, pin, budget,
outline or view format changed.

Release 2.0 keeps the function, ports, pins, outline and budgets of
release 1.2 and adds the 1066.7 MHz grade. Every level was laid out again,
so its views replace those of release 1.2. The engine is 2.5 um wider
inside the top, which keeps its channels. The design is signed off at
every level at both grades. A first build of release 2.0 at commit
deae3b4 (runs route-8 and handoff-8) had the same partitions and a top
laid out without a timing repair at placement; its views were replaced by
those of commit 8e0e8cc (runs route-9 and handoff-9).

Release 2.1 keeps the function, ports, pins, outline and port budgets of
release 2.0 and lowers the block's power. Each SRAM clock pin of a bank
is gated by its own enable, the partitions' internal hold budget is
-20 ps, and every level was laid out again, so its views replace those of
release 2.0.

Release 2.2 keeps the function, ports, pins, outline, budgets and RTL of
release 2.1. The constraints now derate the setup and hold checks of the
typical-only SRAM macros by 10%, as they derate the macros' delays, so
every macro input needs 55 ps of setup and of hold at every corner, and
every level was laid out again under them; its views replace those of
release 2.1.

Release 2.3 keeps the function, ports, pins, outline, budgets, RTL and
partition layouts of release 2.2, and lays the top out again: its port
registers lie within 15 ps of its mean clock arrival, and its static drop
at 1066.7 MHz is 1.55% of VDD. Its views replace those of release 2.2;
the partitions' views are unchanged but for the date stamps of their
SPEF and GDS files. The figures of this
datasheet come from the layouts of release 2.3 (runs route-13, checks-13
and handoff-13) unless another run is named beside them.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clocks. Each enters at one pin of the top, from which
the block builds its own tree.

====== ============================ ========= ======= ===========================================
pin    edge, layer and position     func      shift   shared with
====== ============================ ========= ======= ===========================================
clk    west, M4, y = 211.98 um      1066.6 ps 10 ns   mesh stop, scratchpad, mesh injection port
                                    or 937.5
                                    ps
hclk   north, M5, x = 117.85 um     4000 ps   10 ns   AHB fabric, asynchronous to clk
====== ============================ ========= ======= ===========================================

From release 2.0 the block is sold in two speed grades, 937.5 MHz (clk
period 1066.6 ps) and 1066.7 MHz (937.5 ps), which differ in the clk
period alone. One layout serves both and is signed off at both. Port
budgets are the same absolute figures at both grades.

Both clocks carry 32 ps of setup uncertainty and 8 ps of hold uncertainty
in both modes. In scan shift ``scan_en`` and ``scan_mode`` are high.

2.2 Arrival for the neighbours
------------------------------

The port budgets count from the mean clock arrival at the top's own
registers, not from the clock pin. The neighbours' registers that launch
into or capture from the ports must therefore be clocked at that arrival,
which is given below in ps after the edge at the pin (hand-off constraints
of run handoff-13, the same at both grades).

====== ======= =======
clock  SS      FF
====== ======= =======
clk    334.0   200.6
hclk   156.8   92.0
====== ======= =======

The port registers of each level lie within 15 ps of its mean arrival
at SS and at FF, as the design specification plans (section 6.3): the
top's -7.3 to +13.6 ps at SS and -9.4 to +10.0 ps at FF, the partitions'
within -10.5 to +4.6 ps (run checks-13). A neighbour clocked later loses setup time from its own share of
the budget. A neighbour clocked earlier eats into the block's hold margin,
because the minimum delays at the ports are 0 ps. The top's Liberty views
carry this latency in their arcs, so a tile timed with them sees the
alignment directly.

2.3 Insertion delay
-------------------

.. clock table, written by scripts/clock_table.tcl from run checks-13

The insertion delay from each clock pin to its flip-flops and macro clock
pins is given below in ps, as read on the flat assembly in run checks-13
(functional mode). Skew is taken with the common clock path credited.

====== ====== ====== ========== ========== ========
clock  corner sinks  earliest   latest     skew
====== ====== ====== ========== ========== ========
clk    SS     16195  293.1      384.7      76.6
clk    FF     16195  177.3      233.6      49.4
hclk   SS     107    143.5      170.9      14.8
hclk   FF     107    82.9       105.1      15.8
====== ====== ====== ========== ========== ========

.. end of clock table

The specification limits the insertion delay to 595 ps and the skew to
100 ps. Section 7 breaks the insertion delay down by partition.

3 Resets
========

3.1 Minimum lengths
-------------------

Each reset must stay low for the time given below, with both clocks
running. The lengths are those of the interface specification (section
8.4), and the last column gives them at the functional clocks.

========= =============================== ==============
reset     minimum low time                at func clocks
========= =============================== ==============
rst_n     16 clk cycles and 4 hclk cycles 17.1 ns
hresetn   4 hclk cycles and 4 clk cycles  16.0 ns
========= =============================== ==============

``rst_n`` and ``hresetn`` can be asserted alone or together and released
in either order. In scan mode the reset synchronizers pass the reset pins
straight through.

3.2 One domain in reset
-----------------------

A reset of one domain alone has the effect below at the ports, as the
interface specification defines it (sections 8.1 to 8.3).

========= ============================= =============================================
reset     ports                         effect
========= ============================= =============================================
rst_n     ``w_st_credit``,              No credit is pulsed. Once the block is ready,
          ``w_ln0_credit``,             the initial credits are pulsed one per
          ``w_ln1_credit``              cycle. With hclk running, it is ready at
                                        most 300 clk cycles after the later of
                                        the rises of ``rst_n`` and ``hresetn``.
rst_n     ``e_st_valid``,               Held low until the block is ready.
          ``e_pk0_valid``,
          ``e_pk1_valid``
rst_n     ``ahb_*``                     Writes complete at once into the hclk
                                        registers. Reads of STATUS and the counters
                                        answer ERROR, and reads of CTRL and POLICY
                                        answer as usual. The configuration is sent
                                        across before the block is ready.
hresetn   ``ahb_hreadyout``,            High and OKAY while ``hresetn`` is low.
          ``ahb_hresp``                 After it rises, every transfer waits with
                                        ``ahb_hreadyout`` low until the hclk
                                        registers are loaded from the clk side.
                                        When ``hresetn`` rises while ``rst_n`` is
                                        low, there is no load: transfers wait at
                                        most until 6 hclk cycles after ``hresetn``
                                        rises, and then behave as in the
                                        ``rst_n`` row above.
hresetn   ``w_*``, ``e_*``              Unchanged. The clk domain keeps running with
                                        its copy of the configuration.
========= ============================= =============================================

A configuration transfer in progress when either reset is asserted is
abandoned on both sides.

The east valids and the west credits are also gated by ``rst_n`` directly,
through the asynchronous assert of its synchronizer. At SS they fall at
most 314.1 ps (east) and 456.1 ps (west) after ``rst_n`` falls at the pin,
without waiting for a clk edge (run handoff-1). Every receiver of these
pins must therefore be in reset whenever ``rst_n`` is low. The mesh stop
and the scratchpad share ``rst_n`` with the block, and the mesh injection
port must be held in reset with it too. ``hresetn`` drives
``ahb_hreadyout`` and ``ahb_hresp`` within 391.7 ps at SS in the same way.

The mesh stop and the scratchpad send nothing while ``rst_n`` is low, and
traffic starts only from the credits that the block grants once it is
ready.

3.3 Reset pin timing
--------------------

``rst_n`` must reach its synchronizer within one clk period, and
``hresetn`` within one hclk period, counted without clock latency. Neither
has a hold requirement, because the release is resynchronized inside. The
Liberty views model each bound as a setup arc to the reset's clock, and
that arc holds the insertion delay of the synchronizer's clock. A tile
that bounds these pins with ``-ignore_clock_latency`` must take that delay
off its bound, since the views otherwise read optimistic by the amounts
below (run handoff-1).

========= ======== ========
reset     SS       FF
========= ======== ========
rst_n     326.7 ps 201.2 ps
hresetn   120.8 ps 76.6 ps
========= ======== ========

4 Port budgets
==============

The budgets of the top's ports are given below, in ps from the mean
arrival of section 2.2. They are the same in func and shift mode, where
only the clock periods of section 2.1 change.

===== ===================================== ===== =============== ===============
edge  ports                                 clock input max, min  output max, min
===== ===================================== ===== =============== ===============
west  ``w_*``                               clk   375, 0          375, 0
east  ``e_*``                               clk   530, 0          530, 0
north ``ahb_*``                             hclk  2200, 0         2200, 0
north ``scan_in[14:0]``, ``scan_out[14:0]`` clk   375, 0          375, 0
north ``scan_in[15]``, ``scan_out[15]``     hclk  375, 0          375, 0
===== ===================================== ===== =============== ===============

Every input is driven by BUFx2_ASAP7_75t_R and every output carries 10 fF.
``scan_en`` and ``scan_mode`` are held by case analysis, at 0 in func mode
and at 1 in shift mode, and have no budget. The reset pins are bounded as
section 3.3 gives. Cells and wires are derated by 5% early and late, and
the SRAM macros by 10% because they have a typical view only: their delay
arcs by 0.90 early and 1.10 late, and their setup and hold checks by 1.10,
which widens each window from the view's 50 ps to 55 ps.

Inside the block every partition port has a maximum delay of 562.5 ps and
a minimum of -20 ps, in both modes, counted from the partition's own mean
register arrival. That arrival is 163.5 ps at SS and 91.9 ps at FF in a
bank, and 223.9 ps and 135.4 ps in the engine (run handoff-11). The design
specification derives these budgets (section 7.2).

5 Credits and obligations
=========================

The initial credit counts of every channel are fixed in the interface
specification (section 5.1). The scratchpad must hold 16 entries, because
the block's initial store credits stand for them. The store channel and
the west lanes sustain one message per cycle under the credit round trips
of the interface specification (sections 5.2 and 5.3).

Each east packet lane has 8 credits. The block takes a returned credit
into use three cycles after its pulse on ``e_pk0_credit`` or
``e_pk1_credit``: it registers the pulse, then updates the lane's credit
count and open flag, and then selects the packet that the east output
register puts on the pins. A lane therefore sustains one packet per cycle
when the injection port pulses the credit for each packet at most 5
cycles after the packet was on the pins; at a 6-cycle return a lane
carries 8 packets in 9 cycles. The workload run confirms this figure with
that return delay.

The mesh stop and the cores must keep the rules of the interface
specification (section 9). They cover the order of a core's release after
its stores, a registration before the tile reads the line, one release in
flight per tile, one ACK per packet, and no message during reset or
without a credit. The block cannot detect a broken rule, and a broken rule
can leave a stale copy unnotified.

6 Power
=======

6.1 Bumps
---------

The block has one supply pair, VDD and VSS at 0.7 V. The chip feeds it
through bumps straight above the die, on a square grid with VDD and VSS
alternating along every row and column. The grid is fixed to the die as
follows, with positions measured from the die's origin, its south-west
corner, to the centres of the pads.

=============== ==================================================
item            value
=============== ==================================================
pitch           40 um in x and in y
pad             16 x 16 um, centred on its bump
columns         x = 13 + 40 i um, i = 0 to 5
rows            y = 9.4 + 40 j um, j = 0 to 8
VDD bumps       where i + j is even, 27 in all
VSS bumps       where i + j is odd, 27 in all
=============== ==================================================

The bump map that follows is listed below, north at the top, with x and
y in um.

============ ====== ====== ====== ====== ====== ======
y \\ x        13     53     93     133    173    213
============ ====== ====== ====== ====== ====== ======
329.4        VDD    VSS    VDD    VSS    VDD    VSS
289.4        VSS    VDD    VSS    VDD    VSS    VDD
249.4        VDD    VSS    VDD    VSS    VDD    VSS
209.4        VSS    VDD    VSS    VDD    VSS    VDD
169.4        VDD    VSS    VDD    VSS    VDD    VSS
129.4        VSS    VDD    VSS    VDD    VSS    VDD
89.4         VDD    VSS    VDD    VSS    VDD    VSS
49.4         VSS    VDD    VSS    VDD    VSS    VDD
9.4          VDD    VSS    VDD    VSS    VDD    VSS
============ ====== ====== ====== ====== ====== ======

6.2 Pad landing
---------------

The block draws nothing above M9, so the pads and their cuts down to M9
are the chip's. M9 runs north and south in straps of 1.5 um at a pitch of
5.0 um, VDD centred at x = 1.75 + 5 k um and VSS at x = 4.25 + 5 k um.
Each pad therefore covers three straps of each rail, and its cuts must
land on the three straps of its own rail alone. The block's supply pins
in its DEF and LEF are exactly these landings, three M9 rectangles of
1.5 x 16 um under each pad. A bump grid placed otherwise on the die misses
that pattern, and the floorplan stage stops when a pad does not cover
three straps of its rail.

6.3 Drop and current
--------------------

The specification limits static IR drop to 3% per rail from the bumps to
the cells. The block takes 2% of it at the top, from the pads to the
partitions' pins, and 1% inside each partition, so a drop in the package,
the bumps or the pad layer is outside this limit. The analysis counts each
partition at the power of its own run (a bank at 29.4 mW at 937.5 MHz,
of which 17.5 mW are the specification's 4 mW per fakeram_256x128 and
1.5 mW per fakeregfile_64x64, and 33.4 mW at 1066.7 MHz with 4.56 and
1.71 mW) and the top's own cells in its store phase. The
figures at the bumps of section 6.1 are listed below for both grades.

========= ================================ =========== ========== ==========
level     window                           power       VDD        VSS
========= ================================ =========== ========== ==========
top       store phase, 937.5 MHz           131.8 mW    1.37%      1.07%
top       store phase, 1066.7 MHz          149.7 mW    1.55%      1.21%
bank      sustained phase, 937.5 MHz       29.4 mW     0.53%      0.30%
bank      sustained phase, 1066.7 MHz      33.4 mW     0.60%      0.35%
engine    packet phase, 937.5 MHz          5.06 mW     0.16%      0.15%
engine    packet phase, 1066.7 MHz         5.74 mW     0.18%      0.17%
========= ================================ =========== ========== ==========

At 149.7 mW each rail carries 214 mA, 7.9 mA a bump on average (runs
route-11 and route-13). The bank's worst drop lies at the root buffer of a gated clock
(``clkbuf_0__1312_``, VDD) and at its dirty macro (VSS), and the top's at
the output buffers of the east edge near y = 218 um (VDD) and in bank 1
(VSS). At 1066.7 MHz the top's drop is 0.45% under its 2% (run
route-13).
A bump grid other than that of section 6.1 needs the analysis repeated.

7 Clock insertion delay
=======================

.. insertion-delay table, written by scripts/clock_table.tcl from run checks-13

The insertion delay at each group of sinks is given below in ps, as min,
mean and max of the mean of early and late arrival, from run checks-13. The
registers facing a partition are the top's registers at the other end of
its port paths.

======================================== ======================= ======================= ======
sinks                                    SS min / mean / max     FF min / mean / max     count
======================================== ======================= ======================= ======
u_bank0 input port registers             347.3 / 349.6 / 352.6   208.4 / 210.5 / 212.0   78
u_bank0 output port registers            347.2 / 351.8 / 355.1   204.6 / 209.6 / 212.2   217
u_bank0 macro clock pins                 347.4 / 350.0 / 353.6   209.7 / 211.7 / 214.1   6
u_bank0 all flip-flops                   346.1 / 350.5 / 355.1   204.6 / 209.6 / 212.2   732
registers facing u_bank0                 323.9 / 338.8 / 342.7   193.5 / 208.8 / 213.4   295
u_bank1 input port registers             349.5 / 351.8 / 354.8   212.7 / 214.9 / 216.3   78
u_bank1 output port registers            349.4 / 354.0 / 357.3   208.9 / 213.9 / 216.5   217
u_bank1 macro clock pins                 349.6 / 352.2 / 355.8   214.0 / 216.0 / 218.4   6
u_bank1 all flip-flops                   348.4 / 352.7 / 357.3   208.9 / 213.9 / 216.5   732
registers facing u_bank1                 329.2 / 341.4 / 351.8   201.9 / 209.8 / 216.0   295
u_bank2 input port registers             331.1 / 333.3 / 336.4   199.3 / 201.4 / 202.8   78
u_bank2 output port registers            330.9 / 335.5 / 338.9   195.5 / 200.4 / 203.0   217
u_bank2 macro clock pins                 331.1 / 333.8 / 337.3   200.5 / 202.6 / 205.0   6
u_bank2 all flip-flops                   329.9 / 334.3 / 338.9   195.5 / 200.5 / 203.0   732
registers facing u_bank2                 323.6 / 337.9 / 342.6   193.3 / 208.4 / 213.2   295
u_bank3 input port registers             348.9 / 351.1 / 354.2   212.8 / 215.0 / 216.4   78
u_bank3 output port registers            348.8 / 353.4 / 356.7   209.0 / 214.0 / 216.6   217
u_bank3 macro clock pins                 349.0 / 351.6 / 355.1   214.1 / 216.1 / 218.5   6
u_bank3 all flip-flops                   347.7 / 352.1 / 356.7   209.0 / 214.0 / 216.6   732
registers facing u_bank3                 328.4 / 338.9 / 342.6   197.4 / 209.8 / 214.4   295
u_engine input port registers            328.7 / 339.1 / 342.6   205.9 / 210.3 / 214.0   983
u_engine output port registers           328.8 / 338.8 / 342.6   205.9 / 211.1 / 214.4   204
u_engine all flip-flops                  328.7 / 339.2 / 343.5   204.6 / 211.0 / 216.7   6252
registers facing u_engine                326.9 / 346.3 / 357.3   193.8 / 208.6 / 216.6   1187
top flip-flops on clk                    318.7 / 334.0 / 354.1   191.2 / 200.6 / 216.0   6991
top flip-flops on hclk                   154.1 / 156.8 / 158.9   88.7 / 92.0 / 98.3      107
======================================== ======================= ======================= ======

The worst pair of port registers across a boundary is 28.7 ps apart at SS and
18.7 ps at FF.

.. end of insertion-delay table

8 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``scan_mode`` on the north edge. Their assignment to
the levels is given in the interface specification (section Clocks,
resets and scan). The chains shift at 100 MHz, and their lengths are
listed below.

========= ====== ================ ==================
chains    clock  flops per chain  shift time
========= ====== ================ ==================
0 to 5    clk    1,042            10.42 us
6 to 14   clk    1,101 and 1,102  11.02 us
15        hclk   105              1.05 us
========= ====== ================ ==================

The longest chain holds 1,102 flip-flops, so a pattern load takes
11.02 us. From release 1.1 the chains include the 85 spare flip-flops
(design specification, section 8.8), which shift like the others and
capture 0 while unused. A bank's chains are reached only as segments of chains 6 to 14,
and the stitched netlist tells which chain holds each. ASAP7's scan
flip-flop has an inverted output only, so a chain may invert the data
between its input and output. The parity of each chain is taken from the
stitched netlist.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes the views of every level into
``build/handoff/LEVEL/``, from the level's final layout and from its own
sign-off run, which must have read the same DEF. The views are listed
below.

=========== ====================== =============================== ==================================
view        file                   made from                       leaves out
=========== ====================== =============================== ==================================
layout      LEVEL.gds              final.def merged with the kit's the layout of the SRAM macros,
                                   cells, and at the top with the  which the kit does not ship
                                   partitions' GDS
netlist     LEVEL.v                the sign-off run's netlist of   fill, tap and decap cells, and the
                                   final.def, scan stitched        supply connections
parasitics  LEVEL.slow.spef,       the sign-off run's extraction   nothing
            LEVEL.typical.spef,    of final.def
            LEVEL.fast.spef
abstract    LEVEL.lef              final.odb                       the inside, since every layer in use
                                                                   is blocked over the die, and
                                                                   antenna figures
timing      LEVEL.slow.lib,        final.odb with the sign-off     shift mode, ``scan_en`` and
            LEVEL.typical.lib,     parasitics of the corner and    ``scan_mode``, unread inputs,
            LEVEL.fast.lib         the func constraints, in one    constant outputs, and exceptions
                                   session a corner                with ``-through`` or ``-to``
constraints LEVEL.func.sdc,        the mode's constraints on       the written reasons of the
            LEVEL.shift.sdc,       final.odb with the sign-off     exceptions, which stand in the
            LEVEL.func_1067.sdc,   parasitics at SS and FF, at     project's constraints
            LEVEL.shift_1067.sdc   each grade's clk period
=========== ====================== =============================== ==================================

The files without a suffix are those of the 937.5 MHz grade, and those
ending in ``_1067`` of the 1066.7 MHz grade. The two differ in the clk
period and in the top's reset and crossing bounds of one clk period. The
layout, netlist, parasitics, abstract and timing views serve both grades,
since a timing view's arcs do not depend on the period.

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT
at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The kit has one set of RC
rules, so the three SPEF files of a level hold the same extraction.

The timing views are written without the input driving cells, because a
timing model writer can count the clock port's driver into every arc. The
exceptions that the timing views leave out are the bounds between clk and
hclk, which lie inside the top. In the constraints the reference pin of
each budget is written by name, as picked on the layout at SS and FF
together, and each file ends with the mean arrivals of section 2.2 as
comments.

The bank's timing views are estimates at every corner, because
fakeram_256x128 and fakeregfile_64x64 have a typical view only, which the
bank is timed with at every corner under the 10% derate of its delays and
checks. No port arc of a
bank passes a macro pin (bank 0 at SS, run handoff-1), so the estimate
lies in the bank's minimum period and inside timing.

9.2 Use of the timing views
---------------------------

The top's LEF and Liberty, read under an empty wrapper, agree with flat
timing of the assembly at every timed port arc, within 2.6 ps optimistic
and 6.9 ps pessimistic at SS and FF (run handoff-1). The reset bounds of
section 3.3 are the one exception.

A tile applies its own 5% derates to the block as to any cell. The delay
arcs of the views are nominal, while their setup and hold arcs already
hold the derates of the paths inside, so a ``-cell_check`` derate must not
be set on the block.

The views of run handoff-2 were built from the layouts of run route-6,
and the read-back of the top's abstract agreed with flat timing within
+2.0 and -8.3 ps over 3,480 port arcs.

The top's views of releases 1.1 and 1.2 as first written (runs handoff-3
to handoff-5) read 12.4 to 15.3 ps less hold slack than flat timing on
the arcs at SS from hclk to ``ahb_hrdata[31:16]``, outside the 10 ps that
``make handoff`` allows. The router's timer models the inputs of a gate
that carry one signal as switching together, and its view writer applied
this on those paths where its own timer did not. From run handoff-6 the
views are written, and read back, with every gate input timed on its
own, as the sign-off timer and OpenSTA time them. Every port arc of the
three levels then agrees with flat timing within +2.1 and -1.9 ps at SS
and FF (grout_bank 1,204 arcs, grout_engine 4,796, grout_dir 3,480). A
tile timer that models switching inputs together reads some arcs inside
the top differently, and not those of the views.

Each partition's views are read back under an empty wrapper against the
partition's own netlist and sign-off parasitics, and each corner's view
in a session of its own.

10 Configuration and rebuild
============================

The number of release contexts is set by ``GROUT_RELEASE_CONTEXTS`` in
``rtl/grout_defs.vh`` (32, with 8 to 32 accepted). It is a build-time
choice that changes the netlist and every view, and the partitions are
instantiated with no parameter override. STATUS reports the free contexts
in a 6-bit field, which holds the full range.

The views and the tables of this datasheet are rebuilt by the commands
below, in this order. ``BUILD`` names the build folder (``build`` unless
given) and ``CHECK_RUN`` the run of the own checks.

========================================== ==================================================
command                                    effect
========================================== ==================================================
``make signoff``                           every level from the committed files to GDS, the
                                           sign-off command on each level at both grades and
                                           the own checks at both (runs final-937 and
                                           final-1067)
``make handoff``                           the views of section 9, their check, and the
                                           read-back of every level's abstract
``make clock-tables CLOCK_TABLE_RUN=NAME`` the tables of sections 2.3 and 7, from the flat
                                           clock reports of the own checks of run NAME
========================================== ==================================================

``make handoff`` runs no layout stage, and fails when a view is missing,
empty, cut off or older than its database, when a sign-off run read
another layout, or when a level's abstract and flat timing differ by more
than 5 ps optimistic or 10 ps pessimistic at a port.
