=============================================================
classes-1: the release 1.2 RTL laid out at 937.5 ps, by class
=============================================================

Release 2.0 starts from the RTL of release 1.2 with its store rule folded
in, laid out with the constraints of the 1066.7 MHz grade (clk period
937.5 ps, every other figure as before, partition budgets 562.5 ps
outside). The layouts are those of the run of record route-8, built from
commit d74d757 on a clean checkout. Each endpoint's worst setup path at SS
was put into the class of its start and end by ``make path-classes``
(scripts/path_classes.tcl) in the router's timer: after detailed placement
with estimated wires and ideal clocks, with scan flops, clock gates, OCV
and uncertainty in, and on the final database with its extraction and the
built clock trees.

The named classes came out as follows, in ps of setup slack at SS.

=========== ============================================ ========== ==========
level       class (start to end)                         placed     final
=========== ============================================ ========== ==========
engine      acknowledgment counter, count to count       +74.6      +46.1
engine      input registers to the counters              +103.0     +41.8
engine      expander, inside                             +51.6      +35.6
engine      bank inputs to the expander queues           +155.9     +12.0
bank        registration queue to the sharer macros      +93.1      +75.8
bank        sharer pipe, read merge and bypass           +219.4     +182.7
bank        sharer pipe to the macros' write data        +505.5     +467.6
bank        outputs (``sresp_``, ``dirty_``)             +118.0     +53.4
top         bank to engine, through the abstracts        +376.3     +324.9
top         engine to bank, through the abstracts        +424.2     +400.4
top         west store inputs to S0                      -259.6     +92.7
top         epoch table, inside                          -7.6       +178.7
top         scan ports to the partitions                 -47.7      +76.1
=========== ============================================ ========== ==========

Every class inside a partition met at placement, the counter with 74.6 ps
to spare, so the partitions' placed timing stood within 5% of the period
(46.9 ps) before the clock trees were built. The top's did not: one west
data bit missed by 259.6 ps into S0, two store pipe paths into the
steering by 129.5 ps, two scan ports by 47.7 ps and 26 epoch table
endpoints by up to 7.6 ps. The top's flow repairs only slew and load at
placement and leaves timing repair to the clock stage, which mended every
one of them (+76.1 ps at the end), as in release 1.2. A timing repair at
the top's placement stage was not tried. The
worst path of each level on the final database is a port path: the
engine's bank inputs, which carry two hold cells each (about 210 ps at SS)
for the -40 ps hold budget, the bank's ``sreq_valid`` input at +45.3 ps,
and the top's scan input to bank 3 at +76.1 ps.

No class called for an RTL change, and the RTL stays that of release 1.2.
The counter is updated and tested for zero in one cycle with 46.1 ps to
spare in the router's timer.

A restructured counter was tried in synthesis alone, before these layouts
were read. Its update XORs the count with one of four flip masks, whose
carry and borrow chains are computed from the registered count and kept
through synthesis, and the cycle's issue and retire counts only select the
mask. At 937.5 ps it took the counter's worst path in synthesis from
-45.6 to +36.5 ps from the acknowledgment registers and from -43.6 to
-0.85 ps from the count itself, for 2.9% more engine cells (34,544 against
33,572). It was proved equal to the release 1.2 RTL from reset by the
equivalence checker, on the engine and on the counter module alone, and a
copy in which lane 1 also takes the last packet at a count of one failed
both proofs. The engine's part of the bench passed with it. It was not
taken, because the layout of the release 1.2 RTL met with the margins
above and the restructure would only add cells and a kept-net structure
that synthesis must honour. The same trial showed that the bench catches
the bad copy only indirectly (the ordering run stops as not idle after
8,000 cycles). The statement first made here, that no directed case has
both lanes acknowledge a count of one, was wrong: the ordering run has
had such a case since its first commit, and what is indirect is how the
fault shows (run mutants-1).

The figures are the router's. The sign-off command's figures for the same
layouts are in route-8.
