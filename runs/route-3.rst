================================
route-3: first routed top level
================================

The top was floorplanned on the abstracts of the routed partitions and
routed on M2 to M7 in 2 minutes. Global routing ended inside the real
capacity, the detailed route left no violation, and the final report with
the extracted SPEF read 121 ps of setup and 5.7 ps of hold slack. The GDS
merge first stopped on the partitions' SRAM cells, which it had renamed
as private cells of the partition and so no longer took as the allowed
empty cells. Names that match the empty-cell pattern are now kept.

The whole sign-off run was stopped after 748 s, during drc, because the
partitions had been rebuilt under it. Up to then slack (42 items), clocks,
bench, coverage, mutants, power, ir, routing and lvs had passed. The
layout failure was the slew on the top's scan_en tree::

    fail slew/func/SS: 101 pins over; worst load_slew5410/A 0.3996 ns (at most 0.32), rebuffer4739/Y 0.3944 ns (at most 0.32)

The branch started at an HB1xp67 delay cell that the repair on global
routes had used as a buffer, since the HB cells were freed for the whole
stage. They are now freed only for hold repair, and the scan_en tree is
repaired with its case analysis lifted (see route-2). After the rebuild the
final report reads the figures below (flow figures, not sign-off's).

==================== ============ ============
figure               route-3      route-3b
==================== ============ ============
setup slack (SS)     0.121 ns     0.119 ns
hold slack (FF)      0.0057 ns    0.0097 ns
hold cell area       252.3 um2    187.6 um2
router violations    0            0
==================== ============ ============

The other failures are not the layout's. Structure lists 84 unread inputs
(AHB write data bits and htrans[0] among them), crossings finds the reset
synchronizers and the configuration handshake with no [[crossing]] entry,
and gatesim fails from the all-ones start on the assertion at
bank_dirty.v line 106. drc, levels, goals and record were not reached. The
top's slack is timed on the partitions' views and is not flat timing.
