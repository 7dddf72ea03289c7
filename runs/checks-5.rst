==============================================
checks-5: own checks on the route-5 layouts
==============================================

``make own-checks CHECK_RUN=checks-5`` ran the scan shift simulation, the
flat timing across the hierarchy and the targets that the sign-off command
does not measure, on the netlists and parasitics that the route-5 runs
extracted. Every check passed.

Every one of the 16 chains shifted clean at 100 MHz (banks 364 and 364
flops, engine 3,106 and 3,107, top clk 1,391 to 1,392, top hclk 105).

Flat timing read the top's netlist with each partition's netlist and SPEF
per instance, in func mode::

    check  corner     wns ps       tns ps violations
    setup  slow         49.9          0.0          0
    hold   slow         30.7          0.0          0
    hold   fast          7.5          0.0          0

The clock figures across the hierarchy, over every flip-flop and macro
clock pin, were as follows (skew with the common clock path credited).

===== ======= ========== ========== ======== ======================
clock corner  earliest   latest     skew     worst boundary pair
===== ======= ========== ========== ======== ======================
clk   SS      317.1 ps   426.0 ps   94.7 ps  37.5 ps
clk   FF      192.6 ps   258.3 ps   57.7 ps  23.8 ps
hclk  SS      132.1 ps   158.3 ps   12.9 ps
===== ======= ========== ========== ======== ======================

The insertion delay at SS by partition, from the table that
scripts/flat_clock.tcl writes for the hand-off (excerpt, mean of early and
late arrival, ps):

=================================== ====== ====== ======
sinks                               min    mean   max
=================================== ====== ====== ======
u_bank0 input port registers        354.8  357.2  359.4
u_bank0 output port registers       355.5  360.0  361.5
u_bank0 macro clock pins            355.7  361.9  366.5
registers facing u_bank0            348.4  356.0  376.8
u_engine input port registers       347.2  352.9  358.8
=================================== ====== ====== ======

The other targets: starting utilization 53.89% (bank) and 54.37%
(engine), channels 11.87 to 11.89 um, SLVT 3.79% of the flat design's
cells (engine 4.90%), hold buffers 3.79% of the flat cell area (bank
4.37%). No SDC sets a clock-path slew limit, so clock slew was read (worst
84.0 ps at SS) but not judged.

Skew is the one tight figure. It is 94.7 ps against the 100 ps limit with
the common path credited. Without that credit the figure was 106.7 ps on
the route-4 layouts; it was not computed for these.
