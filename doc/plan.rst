.. ===========================================================================
.. plan.rst : GROUT-DIR specification, floorplan and clocking
.. ===========================================================================

==============================
GROUT-DIR design specification
==============================

1 Design
========

GROUT-DIR is the remote-store write-tracking directory of one tile in a
128-tile many-core. It guards the tile's 256 KiB scratchpad, which holds
4,096 lines of 64 bytes. Remote stores pass from the west edge to the
scratchpad at the east edge on a fixed four-cycle pipe, and each store
marks its line dirty in the open release epoch. Sharer registrations set
one bit of a 128-bit sharer vector per line. A release closes the open
epoch, and the release engine walks the epoch's dirty lines and sends an
INVALIDATE or UPDATE packet to every sharer of each line. The release
completes once all its packets have been acknowledged. Ports, messages,
credits, ordering and registers are fixed in the interface specification
and are not repeated here.

1.1 Levels
----------

The design has three levels. The bank partition is placed four times and
the release engine partition once, inside the top.

=============== ============ ============ ============== ======================================
level           module       instances    planned cells  memories per instance
=============== ============ ============ ============== ======================================
top             grout_dir    1            12,000         none
bank            grout_bank   u_bank0..3   19,000 each    4 fakeram_256x128, 1 fakeregfile_64x64
release engine  grout_engine u_engine     21,000         none
=============== ============ ============ ============== ======================================

The plan holds 109,000 cells and 20 macros in all. The planned cell
counts are the requirements' estimates, and the first synthesis is
compared with them in section 8.1. The number of release contexts
(``GROUT_RELEASE_CONTEXTS`` in ``rtl/grout_defs.vh``, 16 planned, 8 to 32
accepted) was expected to move the size most, and the number of releases
in flight follows it. It is set to 32, which brings the measured total
nearest 109,000 cells (section 8.1). The top instantiates the partitions with no parameter
override.

2 Units
=======

2.1 Top
-------

The top's units and their functions are listed below.

==================== ===========================================================
unit                 function
==================== ===========================================================
west ingress         input registers of the store channel and both lanes,
                     decode by message type, lane credit return
store pipe           registers S0 (west edge) to S3 (east edge), and the store
                     credit path from ``e_st_credit`` to ``w_st_credit``
epoch table          open epoch, state and touched-word summary of the four
                     epochs, free release contexts, registration counts per bank
release queue        one entry per requester tile (128), bypassed when empty
registration queues  32 entries per bank, filled from both lanes in pin order
bank steering        one registered hop for marks, registrations and closes
egress               buffers for the engine's two packet streams and its
                     completions, east packet lane credit counters
register file        AHB-Lite slave on hclk, configuration copy in clk, counters
reset                reset synchronizers and the partition reset pipeline
==================== ===========================================================

The epoch table stands at the ingress. Stores are tagged with their epoch
there, and releases are admitted in the order in which they reached the
west pins.

2.2 Bank
--------

A bank covers the 1,024 lines whose line number ends in its bank number.
It logs one store per cycle into the dirty macro and answers one
dirty-word read per cycle. Each sharer macro access is a read, a merge
and a write back on alternate cycles of a single-port macro. Registration
merges and the engine's sharer operations share these slots. The bank
holds a sharer operation of a closed epoch until it has started as many
merges as the close counted for it (the registration fence). After reset
the bank writes zeros to all words of its sharer macros before it
reports ready.

2.3 Release engine
------------------

The engine's units and their functions are listed below.

==================== ===========================================================
unit                 function
==================== ===========================================================
contexts             RELEASE_CONTEXTS entries in a ring, each with requester
                     tile, tag, epoch, state and a 20-bit outstanding count
walker               reads the touched dirty words of the oldest pending walk,
                     one word per bank per cycle
line finders         one per bank, turn a dirty word into line indices and
                     issue sharer operations when the expander has room
expander             turns returned sharer vectors into two packets per cycle
ack counters         add packets issued and subtract acknowledgments retired,
                     and test for zero, in one cycle
completion           completes contexts in ring order and sends COMPLETE
==================== ===========================================================

The outstanding count is 20 bits wide because one release can send at
most 128 packets for each of 4,096 lines, which is 2^19 packets.

3 Memories and address map
==========================

The fields that select bank, line index, sharer macro, dirty word and
region are given in the interface specification (section Address map).
The memories of one bank are listed below.

================ ================= ========================= ===============================
memory           wrapper           macro                     contents
================ ================= ========================= ===============================
sharer vectors   grout_sram_sharer 4 x fakeram_256x128       one 128-bit vector per line
dirty bitmaps    grout_sram_dirty  1 x fakeregfile_64x64     4 epochs x 16 words x 64 lines
================ ================= ========================= ===============================

Consecutive line indices of a bank fall in different sharer macros, so a
walk or a run of registrations over neighbouring lines spreads over all
four. Each macro clock pin, the dirty macro's read and write clocks
apart, is gated by the pin's own enable (section 6.8). The dirty macro's
write port serves store marks alone. A mark that is the first of its word in an epoch writes the
whole word with one bit set, and later marks write one bit through the
write mask. The touched-word summary in the top (4 epochs x 64 bits)
tells which words are valid. Reopening an epoch clears its summary, and
the macro needs no clearing write.

The sharer macros power up with random contents. After reset the four
macros of a bank are written with zeros in parallel, one word per macro
per cycle, which takes 256 cycles.

The kit ships no usable model of fakeregfile_64x64. The project keeps
one in ``models/fakeregfile_64x64.v`` with the LEF's ports. Both
macros have a typical view only, with 218 ps from clock to read data and
50 ps of setup and of hold on each input. Timing figures through a macro
are therefore estimates.

4 Pipelines and cycle budgets
=============================

In the tables below, a step in cycle n is registered at the clock edge
that ends cycle n. A message on the pins in cycle 0 is therefore captured
at the end of cycle 0.

4.1 Store
---------

A store and its mark take the following cycles.

====== ========================================= ===============================================
cycle  store pipe                                mark
====== ========================================= ===============================================
0      west pins, S0
1      S1                                        open epoch tagged, summary tested and set,
                                                 steering register of the bank
2      S2                                        bank input register
3      S3, the east output register              written into the dirty macro
4      east pins
====== ========================================= ===============================================

The store is on the east pins in cycle 4, against the specification's
limit of 5.

4.2 Release
-----------

The table counts cycles from a RELEASE on the west lane pins in cycle 0,
with no contention.

====== ============= ================================================================
cycle  level         step
====== ============= ================================================================
0      top           lane input register
1      top           decode, epoch close, ``rel_`` and ``close_`` output registers
2      engine        input register
3      engine        context allocated, first touched word of each bank to ``walk_``
4      bank          input register
5      bank          dirty macro read
6      bank          ``dirty_`` output register
7      engine        input register
8      engine        line finder, ``sreq_`` output register
9      bank          input register
10     bank          sharer macro read, or in cycle 11 when the slot is taken
11     bank          read register, which drives ``sresp_``
12     engine        input register
13     engine        expander, packet output register
14     top           egress input register
15     top           east output register
16     top           first packet on the east pins, or cycle 17 after a slot wait
====== ============= ================================================================

The first packet leaves in cycle 16 or 17, against the specification's
limit of 18, whatever word holds the first dirty line. A store on the west
pins in the same cycle as the release is written into the dirty macro at the end
of cycle 3 and read by the walk at the end of cycle 5. This two-cycle
margin is a design invariant, and an assertion in the bank checks it.

4.3 Sharer macro slots
----------------------

The macros of a bank use fixed slots for their reads and writes, as
follows.

=========== ===================== =====================
macro       read captured on      write captured on
=========== ===================== =====================
0 and 2     even edges            odd edges
1 and 3     odd edges             even edges
=========== ===================== =====================

A read captured at edge 2k is registered at 2k+1, merged and registered
again at 2k+2, and written at 2k+3. The next read of the same macro at
2k+2 misses that write. A one-deep bypass therefore takes the pending write data
when the word matches. A bank therefore starts at most one operation per
cycle, and one macro at most one every other cycle. Merges and sharer
operations alternate priority on a macro, except that merges take every
slot while an operation waits on the fence.

4.4 Acknowledgment counter loop
-------------------------------

Each context's counter adds the packets issued (0 to 2) and subtracts the
acknowledgments retired (0 to 2), and tests the result for zero, in one
cycle. This loop cannot be pipelined without delaying completions. The
counters therefore sit beside the engine's acknowledgment input registers,
and the ``ack0_`` and ``ack1_`` pins face the ingress.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The design has two clocks, listed below. The part is sold in two speed
grades that differ only in the clk period, and one layout per level is
closed at the faster grade and judged at both.

======= ======== ============ ==================================================
clock   pin edge period       source
======= ======== ============ ==================================================
clk     west     1066.6 ps    937.5 MHz grade, the LPDDR5X-7500 command clock,
                              shared with the mesh
clk     west     937.5 ps     1066.7 MHz grade, the LPDDR5X-8533 command clock
hclk    north    4000 ps      250 MHz fabric clock, asynchronous to clk
======= ======== ============ ==================================================

The constraints take the grade's clk period in ps from ``CLK_PERIOD`` and
stop when it is missing. The layout flow and the early checks run at
937.5 ps. The port delays, the partition budgets and the uncertainty are
the same absolute figures at both grades. Only the bounds of the top's
resets and clock crossings, one clk period each, follow the grade.

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS
and FF. The uncertainty is 32 ps for setup and 8 ps for hold. Paths
between clk and hclk carry a maximum delay of one clk period with clock
latency ignored, and no hold check. They pass only through the
synchronizers of the configuration handshake and of the reset states.

5.2 Modes
---------

There are two modes, set by the scan ports as follows.

======= ======== ========== ============== ==============
mode    scan_en  scan_mode  clk period     hclk period
======= ======== ========== ============== ==============
func    0        0          grade's        4000 ps
shift   1        1          10000 ps       10000 ps
======= ======== ========== ============== ==============

The design has full scan and clock gating throughout. The clock gates
(``grout_clock_gate``) have their test enable on ``scan_en``.

5.3 Resets
----------

Because ASAP7 scan flip-flops have no asynchronous reset, each functional
register has a synchronous reset or none. Only the two reset synchronizers
(``grout_reset_sync``) use asynchronous-assert flip-flops, and they stay
off the scan chains. In scan mode their outputs follow the reset pins.
Each partition receives rst_n from the top through two register stages.

The behaviour of each reset and the minimum reset lengths are given in
the interface specification (section Resets). Those lengths follow from
the stages below.

========== ======================================== ==========================
reset      stage                                    delay
========== ======================================== ==========================
rst_n      reset synchronizer and first top flops   3 clk cycles
rst_n      partition reset pipeline                 2 clk cycles
rst_n      rst_n state into hclk                    3 hclk cycles
hresetn    reset synchronizer and AHB slave         3 hclk cycles
hresetn    hresetn state into clk                   3 clk cycles
========== ======================================== ==========================

All clk registers are therefore in reset 5 cycles after rst_n falls and
the hclk side knows it after 3 hclk cycles. The specification's 16 clk
and 4 hclk cycles for rst_n, and 4 hclk and 4 clk cycles for hresetn,
cover these stages with margin.

6 Clock tree
============

6.1 Structure
-------------

The clk tree has one root at the clk pin. A trunk runs in the store
channel from the west edge to a tap above the centre of the engine. From
the tap, branches run to the five partition clock pins and to the roots of
the top's regions. Each partition builds a tree from its clock
pin to its flip-flops and clock gates. Each macro clock pin is driven by
a clock gate of its own (section 6.8), whose clock pin hangs on the
register tree of the bank and not on a separate macro tree, so the banks'
macros are clocked with the flip-flops around them. The trunk and
branches are routed on M5 and M7 with BUFx12 buffers.

A port register sits beside its pin, which may lie far from its clock
gate and from the gate's other registers; the tree would then reach it
through a long branch after the gate. Before the tree is built, the
registers of each clock gate are grouped, two registers within 30 um of
each other sharing a group. The largest group keeps the gate, and every
other group that holds a port register and whose centre lies more than
60 um from the gate gets a copy of the gate with the same inputs, placed
at the group's centre. At the top this gives the store pipe's stage-0
payload bits 289 to 300, which sit at the west edge beside their
``w_st`` pins, a gate of their own; the other 289 payload registers keep
theirs. No clock gate of the bank or the engine has such a group.

6.2 Insertion delay budget
--------------------------

The insertion delay is budgeted per level as follows. The three segment
figures are estimates.

============================================== =========== ===================
segment                                        budget      figure
============================================== =========== ===================
clk pin to the tap above the engine            130 ps      estimate
tap to each partition clock pin or top region  130 ps      estimate
partition clock pin to its sinks               250 ps      estimate
total at any flip-flop or macro clock pin      510 ps      sum
specification's limit                          595 ps
margin                                         85 ps
============================================== =========== ===================

The top's tree balances each partition clock pin against the internal
insertion delay of the partition's timing view. The view gives the latest
internal arrival with the late derate, which lies above the partition's
mean arrival by half its internal spread and by the derate. Balanced to
that figure, the top's flip-flops came 10 to 15 ps after the banks' mean
and 19 ps after the engine's at SS (run checks-5). Each partition clock pin
is therefore driven through one BUFx12f, inserted after the tree is built,
which delays the partition's sinks by about 15 ps at SS. The sinks of all
five partitions and the top's sinks then share one mean arrival
(section 6.7).

6.3 Skew budget
---------------

Skew is limited to 100 ps across the flat design, port registers on both
sides of every boundary included, and is measured as section 6.6
defines. It is shared as follows (estimates).

=============================================== ==========
spread                                          budget
=============================================== ==========
sinks inside a partition                        40 ps
alignment of the partitions' mean arrivals      20 ps
top sinks about the common mean                 40 ps
left for OCV and the difference between corners 40 ps
=============================================== ==========

Partition sinks then lie within 30 ps and top sinks within 20 ps of the
common mean arrival, a window of 60 ps. The skew budget is an absolute
figure and does not change with the grade. At 937.5 ps a boundary path
leaves 219.5 ps for wire and the clock difference of its two registers
(section 7.2), against 245.4 ps at 1066.6 ps, so the 30 ps allowed between
the two port registers still fits with a wide margin. Boundary paths are flip-flop to
flip-flop with only wire between. Each level therefore also places its port
registers within 15 ps of its mean arrival. Both port registers of a
boundary path are then within 30 ps of each other. The project's check
``make check-port-spread`` holds every port register of each level, early
or late, to 15 ps of the mean arrival of its clock's flip-flops, at SS
and at FF, with the sign-off command's extraction. A port register here
is a flip-flop whose D pin an input port reaches through buffers and
inverters alone, or whose output reaches an output port so.

6.4 Reference of the port budgets
---------------------------------

Port budgets count from the mean clock arrival at this block's registers,
not from the clock pin. At the faster grade an east output must therefore
be valid 937.5 - 530 - 32 = 375.5 ps after that mean arrival (504.6 ps at
the slower grade). The east port register (S3) takes about 80 ps from
clock to output at SS and about 40 ps more to drive its pin (estimates),
which leaves about 255 ps. The tree's insertion delay is not subtracted
from the budget. Counted from the clock pin instead, the 510 ps of
insertion alone would exceed the 375.5 ps.

The budgets hold only if the neighbours' registers are clocked at the
same mean arrival. This is an integration rule (see the integration
notes). West hold then needs only the skew of the port registers above the
mean, at most 15 ps, plus the hold time and the 8 ps of uncertainty, and
not the whole insertion delay.

6.5 Clock slew
--------------

The tree is built at the slow corner to meet the clock pin slew that
sign-off checks at typical for ASAP7 (60 ps). The macro clock pins and the
clock gates are leaves of the same tree.

6.6 Skew measurement
--------------------

Skew and insertion delay are measured on the flat design by the project's
flat clock check (``make check-clock``). The top's netlist is read with the
netlist of each partition, each instance takes its partition's extracted
parasitics, and the top's functional constraints are applied with
propagated clocks. Each corner is timed in a session of its own. The
figures are taken as follows.

======================= ===================================================
item                    definition
======================= ===================================================
sinks                   every register clock pin and every clock pin of the
                        macros, in the top and in all five partitions
arrivals                rising-edge arrival at each sink from the clock
                        pin, early (minimum) and late (maximum)
derates                 those of the constraints, 0.95 early and 1.05 late
                        on cell and net delays
insertion delay         the latest late arrival, against 595 ps
skew                    the largest, over all pairs of sinks, of the late
                        arrival at one less the early arrival at the
                        other, less the credit of their common path,
                        against 100 ps
common-path credit      the late less the early arrival at the output of
                        the last tree cell that both sinks share
skew without credit     the latest late less the earliest early arrival
skew without derates    the same as skew without credit, timed with the
                        derates removed
mean arrival            half the sum of the early and late arrivals, used
                        for the partition table and the boundary pairs
======================= ===================================================

Skew is judged at SS and at FF, and the figures without credit and without
derates are reported beside it. Note that the early and late arrivals still
differ without derates, by about 5% of the insertion delay at SS. The
boundary pairs compare the mean arrivals of the two registers of every path
that crosses a partition boundary, and are held to the same 100 ps.

6.7 Measured insertion delay and skew
-------------------------------------

The figures below were taken on the routed layouts with the sign-off
command's extraction. Run checks-5 measured the route-5 layouts, and run
clock-1 the top of route-5 with its tree built again as section 6.2
describes, on the same placement and the same partitions.

======= ========= ========== ========== ========= ============= ==============
corner  run       earliest   latest     skew      without       without
                                                  credit        derates
======= ========= ========== ========== ========= ============= ==============
SS      checks-5  317.1 ps   426.0 ps   94.7 ps   108.9 ps      71.9 ps
SS      clock-1   332.7 ps   423.6 ps   76.6 ps   90.9 ps       53.2 ps
FF      checks-5  192.6 ps   258.3 ps   57.7 ps   65.7 ps       43.3 ps
FF      clock-1   201.2 ps   257.5 ps   48.0 ps   56.2 ps       33.4 ps
SS      checks-6  289.6 ps   374.1 ps   74.2 ps   84.5 ps       51.5 ps
FF      checks-6  169.7 ps   226.2 ps   48.9 ps   56.5 ps       36.8 ps
SS      checks-8  331.4 ps   421.0 ps   75.1 ps   89.6 ps       52.1 ps
FF      checks-8  186.2 ps   245.1 ps   49.3 ps   58.9 ps       37.5 ps
SS      checks-9  288.8 ps   372.1 ps   68.0 ps   83.3 ps       50.4 ps
FF      checks-9  170.2 ps   229.2 ps   50.8 ps   59.0 ps       39.1 ps
SS      checks-10 301.6 ps   386.0 ps   71.7 ps   84.4 ps       50.2 ps
FF      checks-10 179.3 ps   242.8 ps   56.7 ps   63.6 ps       42.5 ps
SS      checks-11 320.9 ps   413.7 ps   75.5 ps   92.7 ps       56.2 ps
FF      checks-11 197.4 ps   256.8 ps   52.4 ps   59.4 ps       36.8 ps
SS      checks-13 293.1 ps   384.7 ps   76.6 ps   91.6 ps       57.8 ps
FF      checks-13 177.3 ps   233.6 ps   49.4 ps   56.3 ps       35.8 ps
======= ========= ========== ========== ========= ============= ==============

The mean arrivals at SS moved as follows.

=================== ====================== ======================
sinks               checks-5               clock-1
=================== ====================== ======================
banks, mean         358.1 to 363.1 ps      372.9 to 377.9 ps
engine, mean        354.3 ps               371.0 ps
top flip-flops      358.8 to 399.4 ps,     362.0 to 397.2 ps,
                    mean 373.3 ps          mean 374.5 ps
worst boundary pair 37.5 ps                19.0 ps
=================== ====================== ======================

The top's own tree now sets the skew. Its latest sinks are small
clock-gated groups of one to eight flip-flops behind ICGx2 and ICGx3 gates,
driven by BUFx4 leaf buffers. The latest of them, a flip-flop of entry 22
of bank 2's registration queue (``u_register_queue2``), has a mean arrival
of 397.2 ps, against 361.6 ps at the engine's earliest flip-flop.

Timing held at every level. The sign-off command's slack check gave the top
147.1 ps of setup slack at SS and 9.0 ps of hold slack at FF (148 ps and
9.1 ps in route-5). The flat timing check gave 49.9 ps of setup slack at SS
and 26.8 ps and 8.9 ps of hold slack at SS and FF (49.9, 30.7 and 7.5 ps in
checks-5). The partitions were not rebuilt. Run checks-6 repeated the
measurement on the layouts of the run of record (route-6), with the
rebalanced scan placement and every level rebuilt, and gave 74.2 ps at SS
and 48.9 ps at FF, with the worst boundary pair at 24.5 ps. Run checks-8
measured the layouts of release 2.0 (route-8), closed at 937.5 ps. The
tree's arrivals at SS lie 52 to 61 ps later than in release 1.1 (279.4 to
360.2 ps in checks-7), a change not analysed further, and the skew is
75.1 ps at SS and 49.3 ps at FF, with the worst boundary pair at 20.9 ps.
Run checks-9 measured the layouts of route-9, whose partitions are those
of route-8 and whose top repairs setup at its placement (section 8.4).
The top's tree came out shorter: the mean arrival of its registers at SS
fell from 369.4 to 323.6 ps, the flat arrivals lie 288.8 to 372.1 ps at
SS, the skew is 68.0 ps at SS and 50.8 ps at FF, the worst boundary pair
22.9 ps, and the top's port registers lie within 8.1 ps of its mean
(16.3 ps in route-8, against the 15 ps of section 6.3). Run checks-10
measured the layouts of release 2.1 (route-10), with gated macro clocks
and the engine's chains ordered by clock gate. The flat arrivals lie 301.6
to 386.0 ps at SS, the skew is 71.7 ps at SS and 56.7 ps at FF, and the
worst boundary pair is 23.1 ps at SS and 26.8 ps at FF, between the top's
``u_ingress`` and the engine's acknowledgment inputs. The macro clock pins'
mean arrival lies 1.1 to 1.2 ps after that of their bank's flip-flops at
SS, and the top's port registers lie within 14.8 ps of its mean. Run
checks-11 measured the layouts of release 2.2 (route-11), whose bank and
top were laid out again under the macros' derated checks. The flat
arrivals lie 320.9 to 413.7 ps at SS, the skew is 75.5 ps at SS and
52.4 ps at FF, and the worst boundary pair is 24.8 ps at SS and 21.7 ps at
FF. The macro clock pins' mean arrival lies 0.5 ps before that of
their bank's flip-flops at SS and 2.1 ps after it at FF. Run checks-13
measured the layouts of release 2.3 (route-13), whose top gives the far
stage-0 payload registers a copy of their clock gate (section 6.1) and
orders its scan chains by clock gate (section 10); the partitions are
route-12's. The flat arrivals lie 293.1 to 384.7 ps at SS and 177.3 to
233.6 ps at FF, the skew is 76.6 ps at SS and 49.4 ps at FF, and the
worst boundary pair is 28.7 ps at SS (``u_register_queue0`` to bank 0's
``reg_valid_q``) and 18.7 ps at FF. The port registers lie -7.3 to
+13.6 ps about their level's mean at SS and -9.4 to +10.0 ps at FF at the
top, within -10.5 to +4.6 ps in the partitions.

6.8 Macro clock gates
---------------------

The macros' Liberty views charge each clock pin on every rising edge,
whatever the macro's enables, and the six macro clock pins of a bank took
about 2.5 mW each at TT and 937.5 MHz in release 2.0. From release 2.1 each
macro clock pin has a clock gate of its own (``grout_clock_gate``), whose
enable is the enable of the port that the pin clocks. The clock runs only
in the cycles in which that port reads or writes, and the enable pins of
the macros stay connected as before, so every access is unchanged. The
gates and their enables are listed below.

========================================= ============== =========================================
gate                                      macro pin      enable
========================================= ============== =========================================
``u_sharer_pipe.g_macro[N].u_clock_gate`` sharer ``clk`` the macro's ``ce``: the sweep, a start on
                                                         the macro in its read slot, or a write to
                                                         the macro in its write slot
``u_dirty.u_read_gate``                   dirty ``rclk`` the ``walk_valid`` input register
``u_dirty.u_write_gate``                  dirty ``wclk`` the ``mark_valid`` input register
========================================= ============== =========================================

Every enable comes from the bank's own registers in the cycle before the
edge that it gates, and none from a pin. The dirty macro's two enables are
input registers. The sharer enable is decoded in the start stage from the
queue heads, the arbiter's phase and fence state, the write stage
registers and the sweep counter, the same logic that drove the macro's
``ce`` in release 2.0. The gate is a latch that is open while clk is low,
so the enable must settle before the rising edge at the gate's clock pin,
less the gate's setup time. That pin lies one gate delay ahead of the
macro pin in the tree. At 937.5 ps the enable therefore has the period
less the 32 ps of uncertainty, the gate's setup time and the difference
between the launching register's clock and the gate's clock.

In scan shift the test enable (``scan_en``) holds every gate open, as for
every other gate of the design (section 5.2). The macros are then clocked
in every shift cycle and take whatever their enables show, so their
contents are not kept through a shift, as in release 2.0. In reset the
sweep counter is held at word 0 and reports a sweep, so the four sharer
gates stay open and the macros write zeros to word 0 until the reset ends
and the sweep runs. The dirty macro's input registers are cleared in
reset, so both dirty gates stay closed.

The gates' clock pins are sinks of the bank's register tree, and the tree
builder balances the gated branches, gate delay included, against the
flip-flops. The macro clock pins therefore keep their place next to the
bank's flip-flops (section 11.2). The bank's flow bars SLVT clock gates
(section 11.1), and the tree builder sizes the LVT gates. The rows that
end at the dirty macro's halo stay free of cells for one strap pitch,
because a gate placed at such a row end dropped 7.6 mV of VSS in a trial.

In the bank's workload window each sharer macro reads or writes in 41 to
45% of the cycles (run power-2), so its gate should save about 1.5 mW of
its clock pin's 2.5 mW at 937.5 MHz, and about 5.9 mW a bank. In that
window the bench marks and walks in every cycle, so the two dirty gates
save nothing there. They save only when fewer stores or walks reach the
bank.

7 Port budgets
==============

7.1 Top
-------

The top's port budgets are the specification's and count from the mean
clock arrival of the port's clock.

============ ======== ========== ========== ============== ==============
ports        clock    max delay  min delay  left at        left at
                                            1066.7 MHz     937.5 MHz
============ ======== ========== ========== ============== ==============
``w_*``      clk      375 ps     0 ps       530.5 ps       659.6 ps
``e_*``      clk      530 ps     0 ps       375.5 ps       504.6 ps
``ahb_*``    hclk     2200 ps    0 ps       1768 ps        1768 ps
============ ======== ========== ========== ============== ==============

Each budget applies to inputs and outputs alike, and is the same at both
grades because it comes from wires and the neighbours' registers. The
figure left inside the top is the period less the budget and the 32 ps of
setup uncertainty.

7.2 Partitions
--------------

Each partition has one set of budgets, derived from the top at the faster
grade and kept in absolute time at the slower one. A partition input is
captured by a flip-flop right behind its pin, and an output comes straight
from a flip-flop. A boundary path therefore holds a clock-to-output or
pin-to-setup part on each side, and wire between. Each side is given 40%
of the 937.5 ps period (375 ps), so the outside share is 562.5 ps.

============ ========== ========== ====================================
ports        max delay  min delay  reference
============ ========== ========== ====================================
inputs       562.5 ps   -20 ps     mean clock arrival of the partition
outputs      562.5 ps   -20 ps     mean clock arrival of the partition
============ ========== ========== ====================================

Each side then keeps 937.5 - 32 - 562.5 = 343 ps inside the partition at
the faster grade, and 472.1 ps at the slower one. The flat path leaves
937.5 - 32 - 2 x 343 = 219.5 ps for the wire between the pins and the
difference between the two port registers' clocks. The widest gap between
partition pins is the 12 um store channel and the offset of facing pin
groups, well inside that figure. Release 1.2 used 640 ps, 40% of its
1066.6 ps period.

For hold, each partition delays its inputs so that data changing 20 ps
before its mean arrival is still captured safely, and delays its outputs
so that they change no earlier than 20 ps after it. A boundary path from
partition A to partition B launches at A's port register, whose clock
the partition's own check places against A's mean arrival, and is
captured at B's port register, placed against B's mean arrival in the
same way. The path therefore holds as long as B's mean arrival lies at
most 20 + 20 = 40 ps after A's. The clock plan keeps the two port
registers of a boundary path within 30 ps of each other (section 6.3),
and the 10 ps left cover the derate on the top's branches from the tap
to the two partition clock pins, which neither partition's check sees
(5% each way on about 100 ps at FF). Release 2.0 used 40 ps on each side,
80 ps in all, which cost hold cells at every partition pin
(section 11.2). Route-9 measured at most 22.9 ps at SS and 13.8 ps at FF
between the mean arrivals of the two registers of a boundary path, and
flat timing at SS and FF with extracted parasitics checks the result at
both grades.

8 Floorplan
===========

8.1 Cell area
-------------

The RTL was frozen at commit f37fab3 with 32 release contexts. Its
synthesis at 937.5 MHz gave the figures below (run synth-2). Flip-flops
are counted before the scan swap, and the area is the Liberty area of the
standard cells alone.

============ ============= ============= =========== =============
level        planned cells cells         flip-flops  cell area
============ ============= ============= =========== =============
bank         19,000        2,230         728         356 um2
engine       21,000        32,508        6,213       4,397 um2
top own      12,000        15,031        7,066       2,879 um2
============ ============= ============= =========== =============

The whole design holds 56,459 synthesized cells against the 109,000
estimated. The bank's logic is the sharer read, merge and write registers,
the dirty path and small queues, and its area is set by its five macros.
The release-context count adds about 100 cells a context, so 32 contexts,
the most accepted, bring the total nearest the estimate. Logic is not added
to reach a size. The engine grew by 6,100 cells when its expander learned
to pair packets across sharer vectors, which the packet rate needs.

8.2 Partition areas
-------------------

The starting utilization of 54% counts cells and macros over the core
area at the floorplan, after the scan swap. The macro areas come from the
LEF sizes, fakeram_256x128 at 16.72 x 84 um (1,404.5 um2) and
fakeregfile_64x64 at 8.36 x 28 um (234.1 um2), 5,852.0 um2 per bank. The
measured figures of the frozen RTL are listed below (run route-5).

============ ============= ============ ============ =============== ==============
level        cell area at  macro area   core         outline         utilization at
             floorplan                                               floorplan, final
============ ============= ============ ============ =============== ==============
bank         about 468 um2 5,852.0 um2  11,717.5 um2 105.2 x 120.4   53.9%, 54.6%
engine       4,850 um2     none         8,983.6 um2  132.8 x 74.25   54.0%, 60.6%
============ ============= ============ ============ =============== ==============

The bank is bounded by its macros. Its core must be at least 84 + 28 +
4 x 1 = 116 um high for a sharer macro, the dirty macro and their halos,
and at least 4 x 16.72 + 2 x 16 + 2 = 100.9 um wide for two facing pairs
with their merge channels, which at 54% gives a core of 100.9 x 116.1 um
and, with a margin of 2.16 um on each side, the outline. The engine's
height is the engine row of the die, and its width follows from its cell
area at 54%: 4,850 / 0.54 / 69.93 = 128.5 um of core. Timing repair, the
clock tree and hold repair take the final utilization above the start.

8.3 Outline
-----------

The die is a rectangle 1.5 times taller than wide, so the long west and
east edges carry the wide channels. From south to north it holds a row of
two banks, a channel, the engine row, the store channel and a second row
of two banks. A channel separates the two banks of a row. The width is
set by the bank columns: W = 2 x 105.25 + 11.88 + 2 x 1.8 = 226.0 um. The
height is then H = 1.5 W = 339.0 um, and the engine row takes what the
bank rows and channels leave: 338.85 - 2 x 120.42 - 2 x 11.88 = 74.25 um.
The die is 225.99 x 338.85 um (76,577 um2, aspect 1.499). The channels are
11.87 to 11.89 um wide, set to whole rows under the 12 um limit.

The engine sits at the centre of its row. The top's own cells take the
two regions beside it, 46.6 x 74.25 um each, and the channels. The top's
own cell area is 4,846 um2 in the final layout, in 6,920 um2 of regions
and about 10,400 um2 of channels, so the top is denser than the partitions
(its utilization, partitions counted as macros, is 85.4%). The top has no
utilization target of its own.

8.4 Placement
-------------

The floorplan follows the data flow. Stores enter at the west, cross in
the store channel and leave at the east. Walks and sharer operations run
between the engine and the banks straight across a channel.

::

                        north: AHB, scan, hclk
        +-------------------------+----+-------------------------+
        | bank0 (R0)              |    |              bank1 (MY) |
        | sharer macros on north  |    |  sharer macros on north |
        | ports on south          |    |          ports on south |
        +-------------------------+----+-------------------------+
   west |  store channel, S1 and S2, 12 um                        | east
   pins +-----------+----------------------------+---------------+ pins
        | ingress   | engine (centre)            | egress and    |
        | S0        | bank ports north and south | register file |
        |           | ack ports west             | S3            |
        +-----------+----------------------------+---------------+
        |  south channel, 12 um                                  |
        +-------------------------+----+-------------------------+
        | ports on north          |    |          ports on north |
        | sharer macros on south  |    |  sharer macros on south |
        | bank2 (MX)              |    |            bank3 (R180) |
        +-------------------------+----+-------------------------+

The placements in die coordinates (um, origin at the south-west corner)
are listed below.

============== ============= =================== =============
object         orientation   lower left          size
============== ============= =================== =============
u_bank2        MX            (1.82, 0)           105.25 x 120.42
u_bank3        R180          (118.94, 0)         105.25 x 120.42
south channel  none          (0, 120.42)         225.99 x 11.87
ingress region none          (0, 132.29)         45.36 x 74.25
u_engine       R0            (45.36, 132.29)     135.27 x 74.25
egress region  none          (180.63, 132.29)    45.36 x 74.25
store channel  none          (0, 206.54)         225.99 x 11.89
u_bank0        R0            (1.82, 218.43)      105.25 x 120.42
u_bank1        MY            (118.94, 218.43)    105.25 x 120.42
============== ============= =================== =============

The banks are one hardened block in four orientations. The mirrored
copies bring each bank's engine-facing ports to the side nearer the die's
centre line. The engine, centred on that line, then meets each bank
across a channel over 60 um of its north or south edge. A bank places
its engine groups on the inner 44 um of its port edge, which is the east
end in its own coordinates, and its top groups on the rest. The ingress
holds about 69% of the top's flip-flops (lanes, registration queues,
release queue and epoch table), so the west region is the denser one.
The engine is centred on the die's width; release 2.0 widened it from
132.79 to 135.27 um (synthesis at 0.9375 ns gave it 2.3% more cell area at
the same 54% starting utilization), and the ingress and egress regions
narrowed to 45.36 um each.

Placed timing is judged at SS after detailed placement, with ideal clocks
and with the scan flops, clock gates, OCV and uncertainty in, and is to
stand within about 5% of the period (46.9 ps at 0.9375 ns) before the
clock trees are built. Inside the partitions every path class met at
placement without a timing repair there (worst classes +51.6 ps in the
engine and +93.1 ps in the bank, run classes-1). The top's long wires
from the west ports and from the store pipe to the steering and the epoch
table did not (-259.6 ps), so the top's detailed placement stage repairs
setup with ideal clocks; every class of the top then met, the worst at
+55.1 ps (run place-3). The partitions leave that repair out, since it
changes their layouts with nothing to mend.

8.5 Macros inside a bank
------------------------

Each bank places its four sharer macros upright along its far edge in two
facing pairs, the left one of each pair MY and the right one R0. The
macro pins are all on one long edge (M4), so each pair faces its pins
into a 16 um merge channel that holds the read, merge and write registers
of both macros. The dirty macro sits at the middle of the port edge,
because its read data goes straight to ``dirty_``. The macros keep a 1 um
halo.

8.6 Pins
--------

Pin counts follow from the port tables of the interface specification.

======================= ================================ ======== ==============================
edge                    ports                            pins     span and layers
======================= ================================ ======== ==============================
top west                ``w_*``, clk, rst_n              444      86.2 um on M4 and M6
top east                ``e_*``                          435      86.2 um on M4 and M6
top north               ``ahb_*``, hclk, hresetn, scan   122      M5 and M7
bank, engine side       walk, dirty, sreq, sresp         243      inner 44 um, M5
bank, top side          mark, reg, close, status, clock, 61       rest of the same edge, M5
                        reset, scan
engine north and south  one ``bb_`` group per bank       4 x 243  facing each bank, M5
engine west             rel, ack, cfg, clock, reset,     135      M4 and M6
                        scan
engine east             pk, cpl, epoch, sts              204      M4 and M6
======================= ================================ ======== ==============================

The top's west and east pins are kept to the span of the engine row and
the store channel (86.2 um), where the top owns the die edge. At every
third track of M4 (0.144 um) and M6 (0.192 um) that span offers 1,047 pin
sites for 444 pins. A bank's engine group of 243 pins takes 35 um at every
third M5 track, inside its 54 um.

8.7 Channels
------------

The store channel is the densest part of the top, because horizontal top
wires can only pass through a channel (M7 over the partitions runs north
and south only). It carries the store bus (302 wires) and the steering of
bank1 (53 wires), 355 in all, against 250 tracks of M4 and 187 of M6 in
12 um, which is 81%. M2 takes the local wiring of the S1 and S2 stages.
The top's channels therefore carry M5 straps only and no M6 straps. The
south channel carries the steering of bank3 and the counter reads to the
register file, about 100 wires. Both horizontal channels stay at the
12 um limit, and so does the channel between the banks of a row.

8.8 Spare cells
---------------

From release 1.1 every level carries spare cells, so that a functional
change after tape-out can be made in metal only. The mix follows the
changes that this design can expect: gating a valid or an enable, a
reduction or decode of a field such as the 32 byte enables or a 13-bit
address, inverting a reset value or a polarity, muxing a field, and
retiming one bit. Every flip-flop of the kit has only an inverted output,
so a reduction often has to be built on complemented signals. Five
four-input gates reduce 16 signals to one, so a cluster holds five of each
sense. The mix of one cluster is listed below. The cells are RVT, like
most of the logic, and none is an xp cell, which the flow bars everywhere
because they crowd the pins.

=============== ===== ============================================ ==========
cell            count use                                          area
=============== ===== ============================================ ==========
INVx2           2     polarity, reset value                        0.117 um2
BUFx2           2     driving a long new wire                      0.146 um2
NAND2x1         2     gating, AND4 from NAND2 and NOR2             0.175 um2
NOR2x1          2     gating, OR4 from NOR2 and NAND2              0.175 um2
AND4x1          5     all-high reduction of up to 16 signals       0.510 um2
OR4x1           5     any-high reduction of up to 16 signals       0.510 um2
AOI22x1         1     two-way select, inverted                     0.146 um2
OAI22x1         1     two-term gating, inverted                    0.146 um2
OA21x2          1     valid gated by an OR term                    0.102 um2
AO22x1          1     two-way select (a mux with an inverter)      0.131 um2
XOR2x1          1     conditional inversion, compare               0.175 um2
SDFHx1          1     one retimed bit                              0.365 um2
TIELOx1         1     ties every input of the cluster low          0.044 um2
=============== ===== ============================================ ==========

A cluster holds 25 cells in 2.74 um2, 10.2 um of row, placed as two rows
of about 5.6 um, so every cell lies within 6 um of the cluster's centre.
The spares take 2% of each level's final cell area in release 1.0
(sign-off placement figures of route-6), which gives the cluster counts
below.

============ ============= ========= ========== ============ ================
level        cell area 1.0 clusters  spare area nearest      utilization at
                                                cluster      floorplan, spares
============ ============= ========= ========== ============ ================
bank         499.1 um2     4         11.0 um2   30.9 um      53.89%, 53.98%
engine       5,307.7 um2   39        106.9 um2  13.8 um      54.36%, 55.55%
top          4,173.1 um2   30        82.2 um2   20.6 um      own cells only
============ ============= ========= ========== ============ ================

The clusters follow the logic. Candidate sites stand every 3 um on every
tenth row, where two rows are free of macros, partitions, taps and hard
blockages. The placement script weighs each candidate with the root of
the logic area in the 25 um square around it at global placement, and picks the
sites one at a time as the candidate farthest from those already taken in
that weighted measure, starting at the densest. Each cluster then serves
about the same logic area, and dense logic gets closer clusters. The
column "nearest cluster" is the mean distance from a cluster to its
nearest neighbour. At the top the clusters fall in the ingress and egress
regions and the three channels, where the store path, the lanes, the
steering and the egress sit.

The core of each partition is sized for the functional design at 54%, as
in section 8.2, and the spares come on top. The clusters are placed after
the first global placement, ahead of scan stitching, and fixed, so the
placer moves the logic around them. Every spare but the flip-flop is kept
from repair and resizing. The spare flip-flop is clocked from the level's
clk port and sits on a scan chain like any other flip-flop, with its D
input tied low. It is left free of the keep attribute because the clock
tree builder stops on a kept sink. On a chain it is tested for shift like
the rest, the full-scan target keeps every flip-flop on a chain, and a
later ECO that uses it keeps the chain as it is. The 85 spare flip-flops
(16 in the banks, 39 in the engine, 30 at the top) add to the chain
lengths of section 10.

9 Power
=======

9.1 Grid
--------

The power grid is built per level as follows.

=========== ================================================ ======================
level       grid                                             supply pins
=========== ================================================ ======================
partitions  M1 and M2 rails, M5 and M6 straps at 5.4 um,      M6 straps
            macro pins joined from M4 to M5
top         M1 and M2 rails in the regions and channels, M5  M9 straps under the
            straps, M7 straps over the partitions' M6 pins,  bumps
            M8 and M9 mesh
=========== ================================================ ======================

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power alone. The vias from M6 to M7 need a cut pitch of 0.34 x
0.08 um to pass the kit's V6 spacing rules. The top's straps above M6 are
listed below, where a pitch holds one VDD and one VSS strap.

======= ============ ========= ========= =========================================
layer   direction    width     pitch     extent
======= ============ ========= ========= =========================================
M7      vertical     0.544 um  5.4 um    whole die
M8      horizontal   1.6 um    5.4 um    over the partitions
M8      horizontal   1.6 um    10.8 um   regions beside the engine
M8      horizontal   1.6 um    21.6 um   elsewhere, except the two channels
M9      vertical     1.5 um    5.0 um    whole die, VDD centred at 1.75 + 5k um
======= ============ ========= ========= =========================================

The M5 straps stand at a 5.4 um pitch beside the partitions, and one more
M5 pair runs along the east edge over the whole height, VDD centred at
225.516 um. The rows of the 1.8 um side strips east of the two east banks
end past the last regular M5 strap of the engine row and lie under no M8
strap, so without that pair they were fed only from the far end of a
120 um M5 piece, and the output buffers of the ``e_st`` ports placed at
their south ends held the top's worst drop. The pair reaches the M8
straps of the engine row.

No M8 set crosses the store channel or the south channel, because each
strap there would bring a stacked via from every M5 strap into the store
bus's M6 tracks. Over the partitions M8 takes the pitch of the M7 straps,
which keeps the M7 spans from a partition's pins to the mesh short. M9
repeats eight times in the bump pitch, so that every pad covers three
straps of its own rail.

9.2 Bump feed
-------------

The chip feeds the block through a square array of bumps at a pitch of
40 um with 16 um pads, VDD and VSS alternating along every row and
column. The array and the landing of each pad are defined in the
integration notes, section 6. The kit's M8 and M9 are thin, 0.401 ohm per
square in the sign-off's resistance model, so the tile is fed through a
fine-pitch array and not through a coarse one spread by thick metal. The
block's supply pins are the three M9 strap pieces of 1.5 x 16 um under
each pad of the pin's rail. The sign-off analysis feeds each rail at two
points on each of these pieces, 4 um either side of the pad's centre.
From release 1.1 the bump rule (pitch, pad size, first pad, straps and
feed offsets) is written once in the top's flow settings. The power grid
script places the supply pins from it, and a project script writes the
324 feed points of the sign-off configuration from it, which a CI step
compares with the committed list.

9.3 Workload windows
--------------------

The power and IR checks of each level take the activity of the
testbench's workload run, within a window between two of its FIGURE
lines. The run holds three sustained phases of 1,000 cycles, which the
testbench marks in ns as follows.

=============== ===================================== ============ ======================================
phase           traffic                               window (ns)  FIGURE lines
=============== ===================================== ============ ======================================
stores          a store and two registrations a cycle 506 to 1572  ``store_start_ns``, ``store_end_ns``
packets         two packets a cycle, ACKs held        2143 to 3209 ``packet_start_ns``, ``packet_end_ns``
acknowledgments two ACKs a cycle                      3763 to 4829 ``ack_start_ns``, ``ack_end_ns``
=============== ===================================== ============ ======================================

Each level is judged on its heaviest sustained phase. The windows and the
power measured in them at TT are listed below.

========= ============================== ============ ===========================
level     window                         power        estimate (section 9.4)
========= ============================== ============ ===========================
bank      whole run, 0 to 31,829 ns      34.05 mW     18.7 mW
engine    packets                        4.93 mW      9.3 mW
top cells stores                         10.0 mW      11.7 mW
all       top window, partitions at      151.2 mW     96 mW
          their own runs' power
========= ============================== ============ ===========================

Releases 2.0 and 2.1 take the bank on its own bench's sustained phase.
Their power at TT on the same windows is listed below (runs power-2 and
route-10).

========= ================ ================ ================ ================
level     2.0, 937.5 MHz   2.1, 937.5 MHz   2.0, 1066.7 MHz  2.1, 1066.7 MHz
========= ================ ================ ================ ================
bank      35.30 mW         29.39 mW         40.09 mW         33.38 mW
engine    4.97 mW          5.06 mW          5.63 mW          5.74 mW
all       155.69 mW        131.84 mW        176.81 mW        149.71 mW
========= ================ ================ ================ ================

The bank keeps the whole run until its own testbench gives it a window.
Its macros take 33.37 mW of its 34.05 mW, from their Liberty views. The
top's own cells draw 10.1 mW in the store phase and 2.5 mW in the packet
phase (route-5 layout). The acknowledgment phase carries the lane traffic
of the store phase without the stores, so it was not measured. The
engine stays below its estimate, because the estimate clocks every
flip-flop in every cycle. In the packet phase 2,227 of its 6,213
flip-flops draw more than 0.1 uW, and the rest stand behind closed clock
gates.

9.4 Static IR drop
------------------

The specification limits static IR drop to 3% per rail, and the drops of
the two levels add. The limit is shared as follows.

=========== ========= =============================================
level       share     at 0.7 V
=========== ========= =============================================
partition   1%        7 mV, from the partition's M6 pins
top         2%        14 mV, from the bumps to the partition pins
=========== ========= =============================================

For IR analysis the specification gives each fakeram_256x128 4 mW and
each fakeregfile_64x64 1.5 mW. A bank's macros then take 17.5 mW and the
20 macros 70 mW. The logic takes about 1.5 uW per flip-flop at 937.5 MHz
(clock pin, clock wire and its share of the tree, from the kit's Liberty)
and about 0.05 uW per other cell. This gives about 18.7 mW per bank
(1.5 W/mm2 over its outline), 9.3 mW for the engine and 11.7 mW for the
top's cells, about 96 mW in all, or 1.3 W/mm2 over the die (estimates).
The sign-off analysis counts each partition at the power of its own run
instead, a bank at 34.05 mW, so the top's figures below hold margin
against the specification's macro load.

The drop at the top, fed at the bumps of section 9.2, is listed below
with the figures of the route-5 grid. The third row was measured on the
route-5 partitions (run power-1), the fourth on the run of record, with
the bank at the power of its own bench.

============================ ============== ======= ======= ===================================
grid                         feed           VDD     VSS     worst node
============================ ============== ======= ======= ===================================
route-5, whole run           all M9 pins    1.52%   1.52%   u_bank3 (VDD), u_bank0 (VSS)
route-5, store phase         bumps          3.68%   3.80%   east edge (VDD), u_bank0 (VSS)
section 9.1, store phase     bumps          1.39%   1.24%   east edge (VDD), u_bank3 (VSS)
route-6, store phase         bumps          1.59%   1.28%   east edge (VDD), u_bank3 (VSS)
============================ ============== ======= ======= ===================================

The solver places each partition's current at the middle of its M6 pin
straps, so the drop to a bank gathers above the bank's centre line. There
the current climbs the M7 straps to the M8 mesh, and on the route-5 grid
those M7 spans ran 21.6 um between M8 straps. On that grid a pad covered
at most one M9 strap of its rail, and four pads of each rail covered none.
In the store phase the east region beside the engine draws 4.9 mW, which
its M5 straps carried up to 10.8 um to the nearest stacked via. The grid
of section 9.1 treats each of these, and without the second M8 set in the
engine row it read 2.07% at the east edge. The worst VDD node is now an
output buffer at the east edge (9.74 mV), and the worst VSS node the
middle of bank 3 (8.66 mV). Inside the partitions a bank reads 0.49%
(route-5, whole run) and the engine 0.18% on both rails in its packet
phase.

With the east edge pair of section 9.1, the top of route-13 reads 1.37%
(VDD) and 1.07% (VSS) at 937.5 MHz and 1.55% and 1.21% at 1066.7 MHz.
Release 2.1 set the top's drop at 1066.7 MHz to at most 1.80% on each
rail, which ``make check-drop`` holds. The worst VDD node is still an
``e_st`` output buffer at the south end of the side strip beside bank 1
(x = 225.5 um, y = 217.9 um), and the worst VSS node lies in bank 1.

10 Scan
=======

The top has 16 chains on its ports, assigned in the interface
specification (section Clocks, resets and scan). The engine's flip-flops
fill chains 0 to 5, which stay inside the engine and pass the top without
flops. The top's clk flip-flops fill chains 6 to 14, which also take the
eight bank chains as segments. The top's hclk flip-flops keep chain 15,
because they shift on the other clock and no lockup latch is used. No
chain mixes clk and hclk, and none ends on the first stage of a
synchronizer.

The longest chain must stay within 10% of the mean length of the 16
chains. The split follows from the flip-flop counts of the frozen RTL
(32 release contexts). Of 16,187 scan flip-flops, 105 are on hclk, 6,213 in the
engine, 2,912 in the banks (728 each) and 6,957 are the top's own on clk.
The engine's flip-flops cannot leave the engine, so with k of the 15 clk
chains in the engine the longest chain is the larger of 6,213/k and
9,869/(15 - k). Six engine chains give 1,036 in the engine and 1,097 at
the top, five give 1,243 and seven give 1,234, so the engine has six. The
mean is 1,011.7 flip-flops, and the longest chain, at 1,097, lies 8.4%
above it.

Chains are stitched by location after the first global placement. The
flip-flops of one clock, and at the top each bank chain as one item of
364 flip-flops placed at its ``scan_in`` pin, are cut into vertical slices
of equal flip-flop count, and each slice is ordered in a snake of 5 um
bands. A bank chain that would take a slice past its count waits for the
next slice. The engine's slices (from release 2.1) and the top's (from
release 2.3) keep the flip-flops behind one clock gate together: the
gated groups of a slice follow the snake order of their centres, and the
flip-flops of each group follow their own snake. The tree builder may skew two gated branches against each other by
up to its 20 ps limit, so a scan link between two branches needs hold
cells far more often than a link inside one. In a trial with the snake
alone, 3,756 of the engine's 6,133 links joined two branches and carried
2,388 of its 2,437 scan hold cells, against 49 on the other 2,377. At the top
the same held: with the snake, 2,555 of the 3,148 hold cells of a trial
layout (trial B of route-13) ended at a scan input, and ordered by clock
gate the top's layout of route-13 has 522 hold cells (34.2 um2), of
which 185 end at a scan input. The banks
keep the snake, because the same order cost the bank 1.9 um2 of hold
cells. The chain lengths as stitched at global placement are listed
below for release 1.1, with the spare flip-flops of section 8.8 (the
bank chains hold 366 each).

========= ====== ============================== ================
chains    clock  contents                       flops per chain
========= ====== ============================== ================
0 to 5    clk    engine                         1,042
6 to 14   clk    top, with 0 to 3 bank chains   1,101 and 1,102
15        hclk   top                            105
========= ====== ============================== ================

At 100 MHz a pattern load takes 1,102 shift cycles, or 11.02 us, and the
longest chain lies 8.4% above the mean of 1,017 (run checks-7).
``scan_en`` gets a buffer tree of its own in each level.

11 Cells
========

11.1 Threshold voltages
-----------------------

Synthesis maps to LVT and RVT cells at SS, and the flip-flops and clock
buffers are LVT. SLVT cells may be used by the layout's timing repair on
paths that miss at LVT, and by the clock gates that the tree builder
sizes. They are limited to 25% of the cells of each level, counted by a
project script on the final netlist.

At 937.5 ps no path class needed SLVT by plan (run classes-1), so none is
placed by hand. Repair takes it where a path is short of time after
placement. In the engine these are logic gates and inverters of repaired
paths, and in the top mostly the buffers that repair puts on long wires.
In release 2.0 the bank's SLVT cells were 15 of its 16 clock gates. From
release 2.1 the bank's flow bars SLVT clock gates, and the ECO stage of
every level swaps each SLVT cell off the clock tree back to LVT wherever
the setup slack through the cell and through its drivers stays above the
level's margin at 937.5 ps (30 ps in the bank, 45 ps in the engine and
60 ps at the top). The two flavors of a cell share their geometry apart
from the implant, so no wire moves. The layout is closed at 937.5 ps, so
a cell that this grade can do without is spare at 1066.6 ps too. The
measured shares are given with the targets in the README.

11.2 Hold buffers
-----------------

Hold buffers must stay under 10% of the cell area, in each level and in
the flat design. The estimate below uses the kit's HB delay cells
(HB4xp67, about 32 ps at FF for 0.102 um2), which the flow frees from its
ban on xp cells for hold repair alone. Each partition input is given 30 ps
for the -20 ps budget, each partition output 5 ps for the +20 ps it must
hold, each top west input 18 ps and one scan link in ten 20 ps.

============ ========= ========= ========= ========= ========== =========
level        inputs    outputs   scan      total     cell area  share
============ ========= ========= ========= ========= ========== =========
bank         7.5 um2   3.5 um2   4.7 um2   15.7 um2  498.7 um2  3.1%
engine       94.0 um2  4.9 um2   35.7 um2  134.6 um2 4,807 um2  2.8%
top          59.0 um2  34.6 um2  48.1 um2  141.7 um2 4,297 um2  3.2%
============ ========= ========= ========= ========= ========== =========

The share is of the cell area with the hold cells included, and the flat
design comes to 3.0% (estimates). With the -40 ps budget of release 2.0
the same estimate gave 6.5% for the bank, 4.3% for the engine and 4.3%
flat, and the layouts of route-9 came to 8.07%, 6.11%, 4.24% and 5.79%
flat, because the repair's 16 ps margin and the clock skew between the
two ends of each scan link add to the estimate. With the -20 ps budget and the
engine's chains ordered by clock gate (section 10), the layouts of
route-10 came to 4.71% in the bank, 3.53% in the engine, 3.47% at the
top and 3.72% flat. With the macros' hold windows at 55 ps (release 2.2),
route-11 came to 6.52% in the bank, 3.53% in the engine, 3.68% at the
top and 4.12% flat. With the top's scan chains ordered by clock gate
(release 2.3), route-13 comes to 0.82% at the top and 3.11% flat, the
partitions unchanged. The bank's macro inputs
need 50 ps of hold (55 ps with the 10% derate of a typical-only view,
which the constraints apply to the macros' setup and hold checks at every
corner; the worst of the 694 holds by +18.2 ps at FF in route-11).
Their clock gates are leaves of the bank's tree, balanced against its
flip-flops, so the macro clock pins are clocked with the registers that
drive the macro inputs and the 694 macro inputs need few hold cells.
Without that balance each macro pin would lie a gate delay after the
registers, and the macro inputs would need about 40 um2 of hold cells.

12 Targets and checks
=====================

The targets and the check that covers each are listed below. The
sign-off command checks each level, and the project's scripts cover
what it does not measure.

=================================== ============================ ==================================
target                              limit                        checked by
=================================== ============================ ==================================
store latency                       5 cycles                     testbench workload run
release to first packet             18 cycles                    testbench workload run
stores per 1000 cycles              1000 or more                 testbench workload run
packets per 1000 cycles             2000 or more                 testbench workload run
acknowledgments per 1000 cycles     2000 or more                 testbench workload run
registrations per 1000 cycles       2000 or more, spread evenly  testbench workload run
setup and hold in both modes        SS and FF, 5% OCV            sign-off, and flat timing script
port budgets, port register skew    sections 7 and 6.3           sign-off per level
port registers about the mean       15 ps, SS and FF (6.3)       project script, per level
insertion delay                     595 ps                       project script, flat
skew across the hierarchy           100 ps                       project script, flat
static IR drop                      1% partition, 2% top         sign-off per level
top's drop at 1066.7 MHz            1.80% per rail (9.4)         project script, from sign-off
SLVT share                          25% of cells                 project script
hold buffer area                    10% of cell area             project script
utilization, channels, pins, scan   sections 8 and 10            floorplan check script
scan shift                          all 16 chains flush          scan shift simulation
no unknown control output           after reset                  four-state simulation
=================================== ============================ ==================================

Sections 8.1 to 8.4 and 10 give measured figures with their runs. The
power, IR and hold-buffer estimates of sections 9 and 11 were made before
layout, and the measured results are in the run records (route-6 and
checks-6 for the run of record).
