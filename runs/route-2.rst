=======================================
route-2: first routed engine, sign-off
=======================================

The engine (30,050 placed cells) was routed in 1.5 minutes with 8 threads.
Global routing ended with 21 tracks over the adjusted capacity on 20 gcell
edges, all with free tracks left (GRT-9010), and the detailed route closed
with no violation. The first final reports were wrong: the extractor gives
its result to the timer only through a SPEF, so the reports and the views
had timed the routed design without wires (hold -29.7 ps at FF). Every
routed session now reads the SPEF back, and the views of both partitions
were written again.

The whole sign-off run passed setup and hold in both modes, with 37.9 ps of
setup and 5.6 ps of hold slack. The slew check failed on one scan_en
branch::

    fail slew/func/SS: 10 pins over; worst u_expander.bank_queue[0].u_queue.response_vector[22]$_DFF_P_/SE 0.3263 ns (at most 0.32)

The timer holds scan_en constant in both SDC modes and computes no slew on
its tree, so repair_design never saw the INVx1 that drives ten SE pins over
53 um. A slew margin alone made it worse (0.343 ns). The repair on global
routes now lifts the case analysis on scan_en, and keeps a margin of 10%.
The same change keeps the kit's HB delay cells out of that repair and of
setup repair, because the top had used them as buffers on the scan_en tree.

The results before and after are listed below. The second column is a
trial copy of the stages from global route on, checked with the case
analysis lifted, since a whole run was not repeated.

==================== ============ ============
figure               route-2      route-2b
==================== ============ ============
SE pins over 0.32 ns 10           0
setup slack (SS)     0.038 ns     0.033 ns
hold slack (FF)      0.0056 ns    0.0073 ns
router violations    0            0
==================== ============ ============

The bench, coverage, mutants, gatesim, power and ir checks could not run,
because the engine's configuration names no SRAM macro and the bench that
tests the engine through the top does not build without them. Nine
dirty-epoch inputs are unread (structure). Both need the sign-off
configuration or the RTL, not the layout.
