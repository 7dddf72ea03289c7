==================================================
route-5: the frozen RTL through whole sign-off runs
==================================================

The frozen RTL (commit f37fab3, 32 release contexts) was taken through the
flow to GDS at every level, and each level was given a whole sign-off run
with the figures recorded, the partitions first. The layout stages of all
three levels took 3.6 minutes. The engine's run ended in SIGNOFF PASS. The
bank's ended in SIGNOFF OPEN, with its mutant bar as the only open item::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF OPEN grout_bank (not signed off): 26 passed; open: mutants
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run followed, on the partitions' routed views, and ended in
SIGNOFF OPEN with only the levels check open, because the bank's own run
is open::

    SIGNOFF OPEN grout_dir (not signed off): 28 passed; open: levels

Its figures: setup slack 0.148 ns at SS, hold slack 0.0091 ns, no router
violation, a static drop of 1.52% (limit 2%, fed along the M9 pin shapes),
clock latency 0.373 ns, skew 0.041 ns over the top's own registers, port
register skew 0.014 ns, power 143.0 mW on the workload at TT, and 56,263
cells over all levels. Every goal passed (the six workload figures).

The six bank survivors change no output for any input that the top can
give a bank (signoff/pending gives each one's reason). They stay open,
because the bank is tested only where it stands in the top.

The following table gives the partitions' figures from these runs.

===================== ============ ============
figure                grout_bank   grout_engine
===================== ============ ============
setup slack (SS)      0.122 ns     0.037 ns
hold slack            0.0087 ns    0.0105 ns
router violations     0            0
static drop           0.49%        0.18%
clock latency         0.153 ns     0.242 ns
clock skew            0.014 ns     0.020 ns
port register skew    0.005 ns     0.007 ns
clock pin slew        29.3 ps      28.7 ps
synthesized cells     2,225        32,508
placed cells          3,210        38,743
cell area             496.9 um2    5,414.1 um2
utilization           54.6%        60.6%
power (workload, TT)  34.1 mW      3.2 mW
verdict               OPEN         PASS
===================== ============ ============

The bank's power includes the 17.5 mW that the specification assigns to
its macros. Coverage, mutants, gatesim, equivalence and the RTL check ran
in both runs. DRC ran the kit's deck on the whole GDS of each partition.
