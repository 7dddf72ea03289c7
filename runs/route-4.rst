=========================================
route-4: all three levels, whole sign-off
=========================================

All three levels were rebuilt from the same scripts and given whole
sign-off runs, the partitions first. Every layout and timing check passed
at every level: placement, grid, routing (no router violation), lvs, drc,
ir, slack in both modes at SS, TT and FF, clocks, electrical, sdc and
constraints. What still fails lies in the sign-off configuration, the
testbench and the partitions' RTL, and is listed in the pending file.

The top's drop had been 2.14% (route-3 and a second whole run) and its DRC
had failed on the stacked vias from the M5 straps to M8::

    fail drop/VDD: 2.1416 % (at most 2), 15 mV at u_bank3 (171.561, 60.663)
    fail rule/M6.W.2: 216 of 'Max. vertical width of M6 : 640nm' at (32.70, 155.20) in grout_dir
    fail rule/V6.S.1-2-3: 14554 of 'Min. spacing between V6 : 45nm' at (38.33, 157.40) in grout_dir

Each bank takes 34 mW through the vias from the top's M7 straps to its
M6 pins, and only 220 such via arrays served bank3. The M7 straps now
stand at 5.4 um, the partitions' own pitch. The stacked vias use the
partition vias' cut pitch and at most six rows, which keeps their M6
landing under 0.64 um. The denser M7 then put a stack landing beside an
engine west pin, and the detailed route left one violation there (a short
on M7, then an M6 spacing to VDD). An ECO round that rerouted the two nets
gave the same short, and a second that rerouted the 350 nets within 2 um
moved it to M6. The partitions' grid halo of 1 um now keeps the top's M5
straps and their stacks clear of the partition edges, and the top routes
with no violation. No level needs an ECO round at present.

The figures of the whole runs are listed below.

===================== ============ ============ ============
figure                grout_bank   grout_engine grout_dir
===================== ============ ============ ============
setup slack           0.122 ns     0.034 ns     0.141 ns
hold slack            0.0087 ns    0.0090 ns    0.0085 ns
router violations     0            0            0
drc violations        0            0            0
static drop           0.49%        0.18%        1.53%
clock latency         0.153 ns     0.218 ns     0.316 ns
clock skew            0.014 ns     0.021 ns     0.027 ns
port register skew    0.005 ns     0.007 ns     0.018 ns
clock slew            29.3 ps      29.4 ps      27.1 ps
placed cells          3,210        33,062       27,413
cell area             496.9 um2    4,806.8 um2  4,430.6 um2
utilization           54.6%        61.6%        83.6%
power                 34.1 mW      3.0 mW       139.6 mW
verdict               FAIL         FAIL         FAIL
===================== ============ ============ ============

The insertion delay at SS, from each level's extracted layout, is given
below in ps. A partition's flat figure is the top's arrival at its clock
pin plus its own delay. The banks' pins are reached at 177.7 to 182.1 ps
(mean 179.6 ps), the engine's at 100.5 ps.

========================== ============ ============ ==================
sinks                      own, mean    flat, mean   flat, range
========================== ============ ============ ==================
bank port registers        153.9        333.5        326.1 to 338.8
bank macro clock pins      155.8        335.4        328.1 to 341.4
engine port registers      217.4        317.9        312.4 to 324.3
top port registers (clk)   305.9        305.9        303.9 to 320.7
all top flops (clk)        312.0        312.0        300.4 to 327.2
========================== ============ ============ ==================

Across the hierarchy the clk sinks span 300.4 to 341.4 ps, a window of
41 ps. The flat sums are estimates, because they add two separately extracted
levels. Flat timing across the hierarchy was not run here. The top's slack
is timed on the partitions' views, and the top's IR drop uses ideal
supplies on its 11 M9 pin shapes, not the bump map. DRC ran on 157 of the
top's 782 windows. The partition runs were made with the route stage
before extraction learned to keep a faulty route, a change that alters no
clean layout.
